# Cumbrae-HACC

Cumbrae-HACC is the motion-compensated histogram accumulator of a SPAD flash-lidar processor, in
IHP SG13G2 at 115 MHz. For each of the 16 x 8 zones the top level `hacc` matches the zone's intensity
pixels against the previous intensity frame, rounds the best offset to whole zones and looks up a keep
weight. During the histogram burst four instances of the hardened partition `hacc_partition` read the
previous accumulated histogram at that offset, scale it by the weight, add the new counts, saturate
to 16 bits and write the other bank, while the result leaves on the accumulated-out port with a fixed
latency of 6 cycles. The block holds 20 SRAMs: four 512x64 banks in each partition, three 256x64
intensity frames and one 64x64 motion store at the top.

![Routed die: the four partitions along the south edge, the top's SRAMs along the north edge](runs/hacc_routed.png)

The specification (*Cumbrae-HACC plan*), the ports and registers (*Cumbrae-HACC interface*), the
design review with its covering runs, the verification plan and the integration notes are in `doc/`.
Run records and the run table are in `runs/`.

## Targets and results

Figures at the slow corner (slow_1p08V_125C) with 5% OCV, hold also at fast_1p32V_m40C with the
SRAMs' fast_1p32V_m55C views. "Sign-off" means the `signoff` command on that level.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.695 ns | partition setup +0.663 ns, hold +0.099 ns; top +0.203 / +0.069 ns | partition sign-off; top `--only slack,electrical` (runs: *Partition layout to GDS*, *Top layout to GDS*) |
| placed timing within 5% of the period | WNS >= -0.43 ns | partition +0.233 ns, top -0.047 ns | *Placement of both levels on the real netlists* |
| latency, histogram in to out | at most 8 cycles | 6, fixed on every beat | bench run `workload` |
| matching, a frame every | 3,584 cycles | 3,584 with frames every 3,584 cycles; matching takes 2,048 | bench run `workload` |
| partition cells | 30,000 | 7,230 logic cells | *First synthesis and the choice of SAD_ELEMENTS* |
| top cells | 32,000 | 19,412 logic cells | same |
| partition utilization | 53% +/- 1 at the outline | 53.3% placed, 54.2% routed | `make check-floorplan-hacc_partition`, partition sign-off |
| channels between partitions | at most 30 um | 29.76 um | `make check-floorplan-hacc` |
| partition static IR at full load | 0.6% | 0.053% | partition sign-off |
| top static IR, idle and matching-only power ratios, BIST on the final netlist | see the plan | not measured yet | open |

## Status

The design is not signed off. The partition's whole sign-off run passed 25 checks and failed DRC
(260 markers of NW.b1 beside the banks), coverage (89.7% of branches when the partition's bench ran
only the workload; 3 of 3 since all runs are used) and the netlist simulation (an SRAM wrapper's check
fired from a random start, since fixed). Every open item stands in `signoff/pending` with its figure.

## Building and testing

The test command, which continuous integration calls, is

    make test

It runs the reference model's cases, `signoff run --only lock,design,bench,mutants` on both levels,
synthesis of both levels, the partition through placement with the stage check and the floorplan and
scan check (each of these checks is also run on a bad input that it must reject), the equivalence
proof of the placed partition against the RTL, and `signoff run --early` on both levels.

`make` builds both levels through placement; `make hacc-final` takes both to GDS. Synthesis, the
router, the simulator and equivalence are run by the tools named in [tools/README.rst](tools/README.rst),
which also lists their versions and which tool runs each step.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, Yosys, KLayout and
the tools listed in tools/README.rst.
