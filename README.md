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
SRAMs' fast_1p32V_m55C views. "Sign-off" means the `signoff` command on that level; the run records
are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition | 8.695 ns | setup +0.729 ns, hold +0.105 ns | partition sign-off (*Sign-off of hacc_partition*) |
| core clock, top (partitions by their views) | 8.695 ns | setup +0.366 ns, hold +0.064 ns on run top-antenna; the slack check passes on run top-grid | `--only slack,electrical`, whole top sign-off (*Top layout to GDS*) |
| placed timing within 5% of the period | WNS >= -0.43 ns | partition +0.233 ns, top -0.047 ns | *Placement of both levels on the real netlists* |
| latency, histogram in to out | at most 8 cycles | 6, fixed on every beat | bench run `workload` |
| matching, a frame every | 3,584 cycles | 3,584 with frames every 3,584 cycles; matching takes 2,048 | bench run `workload` |
| static IR at full load, partition | 0.6% | 0.035% | partition sign-off |
| static IR at full load, top | 1.0% | 0.30% on VDD, 0.24% on VSS | top sign-off on run top-grid (*Top supply grid and the static drop*) |
| idle standard-cell power against full load | at most 15% | 9.8% | `make check-power` on the sign-off netlists of run top-antenna |
| matching-only block power against full load | at most 35% | 8.6% (19.5 against 227.4 mW) | same |
| channels between partitions | at most 30 um | 29.76 um | `make check-floorplan-hacc` |
| partition utilization | 53% +/- 1 at the outline | 53.3% placed, 54.0% routed | floorplan check, partition sign-off |
| BIST on every macro in final-netlist simulation | all 20 pass | passes in the netlist simulation of both levels (bench run `bist`) | sign-off gatesim of each level |
| partition cells | 30,000 | 7,230 logic cells | *First synthesis and the choice of SAD_ELEMENTS* |
| top cells | 32,000 | 19,412 logic cells | same |

## Status

`hacc_partition` signs off: SIGNOFF PASS with 28 checks. The top is not signed off. Its whole run on
run top-grid passed 28 checks (bench, netlist simulation, equivalence, crossings, slack, electrical,
clocks, antenna, routing, LVS, power, IR and mutants among them) and failed two: DRC on one TopMetal1
sliver (rule TM1.a at the north edge above frame macro 0), and levels, because the partition's PASS
predates a change to a top RTL file that its bench reads. Its DRC leaves out the kit's extra rules, as
a release run does for a design of over 10,000 cells. Flat timing across the levels misses hold by
0.802 ns and is not yet diagnosed, and the RTL is not frozen. Every open item stands in
`signoff/pending` with its figure.

## Building and testing

The test command, which continuous integration calls, is

    make test

It runs the reference model's cases, `signoff run --only lock,design,bench` on both levels (with the
partition's mutants),
synthesis of both levels, the partition through placement with the stage check and the floorplan and
scan check (each of these checks is also run on a bad input that it must reject), the equivalence
proof of the placed partition against the RTL, and `signoff run --early` on both levels.

`make` builds both levels through placement; `make hacc-final` takes both to GDS. Synthesis, the
router, the simulator and equivalence are run by the tools named in [tools/README.rst](tools/README.rst),
which also lists their versions and which tool runs each step.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, Yosys, KLayout and
the tools listed in tools/README.rst.
