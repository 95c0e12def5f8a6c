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
are in `runs/`. The delivered layouts are runs part-spare5 (partition) and top-spare5 (top) of release
1.1. The sign-off figures come from run rel12, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
commit 768d061 beside the locked limits (run record *Release 1.1*), which laid out the same layouts
(`make check-same-layout`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition | 8.695 ns | setup +0.766 ns, hold +0.088 ns | partition sign-off (*Sign-off of hacc_partition*) |
| core clock, top (partitions by their views) | 8.695 ns | setup +0.092 ns (rst_n recovery), hold +0.079 ns | top sign-off (*Sign-off of hacc*) |
| core clock, flat across the levels | 8.695 ns | setup +0.026 ns, hold +0.080 ns; every mode and corner passes | `make check-flat-timing` (*Flat timing and clock trees across the levels*) |
| placed timing within 5% of the period | WNS >= -0.43 ns | partition +0.233 ns, top -0.047 ns | *Placement of both levels on the real netlists* |
| latency, histogram in to out | at most 8 cycles | 6, fixed on every beat | bench run `workload` |
| matching, a frame every | 3,584 cycles | 3,584 with frames every 3,584 cycles; matching takes 2,048 | bench run `workload` |
| static IR at full load, partition | 0.6% | 0.067% on VDD, 0.026% on VSS | partition sign-off |
| static IR at full load, top | 1.0% | 0.448% on VDD, 0.273% on VSS | top sign-off |
| static IR at 1.25 x full load, top at the partition pins plus partition | 2% per rail | VDD 0.287%, VSS 0.337%; worst at the supply pins of u_partition2 on both rails | `make ir-budget` on the ir outputs of run rel12 |
| idle standard-cell power against full load | at most 15% | 14.1% (13.9 against 98.4 mW of cells) | `make check-power` on the sign-off netlists of run rel12 |
| matching-only block power against full load | at most 35% | 10.7% (25.3 against 236.6 mW) | same |
| channels between partitions | at most 30 um | 29.76 um | `make check-channels` |
| partition utilization | 53% +/- 1 at the outline | 53.9% placed, 54.9% routed | floorplan check, partition sign-off |
| BIST on every macro in final-netlist simulation | all 20 pass | passes in the netlist simulation of both levels; each macro with one data bit stuck at 0 and at 1, and one macro of each size with an address alias, a stuck address bit, a lost write and a stuck cell, fails alone (bench run `bist`) | sign-off gatesim of each level, run rel12 (*BIST with a stuck data bit*) |
| partition cells | 30,000 | 7,230 logic cells | *First synthesis and the choice of SAD_ELEMENTS* |
| top cells | 32,000 | 20,617 cells after synthesis | top sign-off |
| placed standard cells, top + 4 x partition | about 76,000 planned | 76,447 (30,863 + 4 x 11,396), 4,380 of them spare | `make placed-cells` on the final DEFs of run rel12 (*Placed cells by class*) |
| spare groups within reach of every placed logic cell | 150 um (partition), 250 um (top) | 140.79 um with 45 groups, 245.67 um with 112 | `make check-spares` (*Spare cells and decap*) |
| coverage, lines and branches | 90% | top 99.4% / 99.0%, partition 100% / 100% | sign-off run rel12 |
| mutants, all / control logic | 26 of 30 / 14 of 20 | top 29 / 18 in runs rel11 and rel12; top 28 / 18 (29 / 18 in one run of three), partition 30 / 20 | runs final_hacc_1 to 3 and final_hacc_partition_1 to 3 (*Surviving mutants of the top*) |

## Status

**Release 1.1** is commit 768d061 (run record *Release 1.1*): spare groups in the base of both levels
for a later metal-only change, decap in the partitions, partition views from each corner's own
extraction, shift-mode views, and the open items of release 1.0. On a clean clone of that commit beside
the locked limits, with an empty HOME, `make signoff SIGNOFF_FLAGS=--release` (run rel12) rebuilt both
levels to GDS in 81 minutes and gave SIGNOFF PASS on `hacc_partition` (30 checks) and on `hacc` (31
checks, its record check included), and its own checks passed. Its layouts equal those of run rel11 on
commit 60bdfb5, whose top failed only its record check on a power figure recorded without the bench's
activity. Later commits add checks and records only. `make handoff` and its check pass on run rel12's
outputs. Nothing is pending in `signoff/pending`. The top's DRC runs without the kit's extra rules, as a
release run does for a design of over 10,000 cells. **Release 1.0** is commit 3eb8456 (run record *Release 1.0*).

The project's own checks cover scan shift through all 13 chains, the four-state reset check, channels
and utilization, flat timing and the clock trees across the levels at every mode and corner, the power
ratios, the placed cells by class, the static IR of both levels at 1.25 times full load, the reach of the
spare groups and the proofs of the mutants that no port shows; each was seen to fail on its bad inputs
(`make own-checks-fails`, on run rel12's outputs).

**RTL freeze.** The RTL is frozen at commit 43bef2d (the last change to `rtl/`), and nothing in `rtl/`
has changed since. The outlines are fixed in the plan (*Cumbrae-HACC plan*, section Outlines at RTL
freeze) and held by the locked die-area goals: partition 983.04 x 1,477.98 um, die 4,979.52 x 2,494.80
um = 12,422,906 um2.

**Known limitations.** The top's rst_n budget keeps +0.092 ns at the slow corner (+0.280 ns in release
1.0), since the spare flops and the per-corner partition views made the top's clock tree later, and the
partition's hold is +0.088 ns (+0.105 ns). The top's mutant survivors (10, 12, 100 and 111) change
nothing that a port, a macro access or a register shows, and `make prove-mutants` proves each equal
wherever the design uses it; mutant 10 survives only when sign-off's own proof of it runs out of CPU time
under load. The top's Liberty models give sign-off's port budgets within 0.05 ns except for `rst_n`
(keep 1.34 ns at the slow corner, or time it flat), the hold of `hist_in_valid` and `scan_in[9]`, whose
pin carries 0.27 pF of wire to its input buffer that the model lumps on the pin (0.062 ns optimistic on
hold at slow; run record *Hand-off views of both levels*). No metal-only change has yet been made with
the spares.

## Building and testing

The test command, which continuous integration calls, is

    make test

It runs the reference model's cases, `signoff run --only lock,design,bench,coverage` on both levels
(with the partition's mutants), synthesis of both levels, the partition through placement with the
stage check and the floorplan and scan check (each of these checks is also run on a bad input that it
must reject), the equivalence proof of the placed partition against the RTL, and `signoff run --early`
on both levels.

`make` builds both levels from the sources to GDS (`build/hacc/final.gds`, the whole die).
`make signoff` does the same, runs the sign-off command on the partition and then on the top, and
runs the project's own checks on the sign-off outputs (`make own-checks`); `make own-checks-fails`
runs those checks on their bad inputs, and the vectors bench run on a copy of the model's expected beats
with one word changed. Each level's layout runs on a pinned thread count, those of the
delivered runs: `make signoff` from a clean checkout of commit b1597c5 repeated both levels' final DEF
byte for byte, and `make check-same-layout SAME_LAYOUT_OTHER=<another build folder>` compares both
levels' final DEF byte for byte and GDS record by record, less the GDS dates (release 1.1: runs rel11
and rel12 equal). Synthesis, the router, the simulator and equivalence are run by
the tools named in [tools/README.rst](tools/README.rst), which also lists their versions and which tool
runs each step.

`make handoff` writes the hand-off views of both levels into `build/handoff` (GDS, LEF, Liberty of
mode func at three corners and of mode shift at slow and fast, netlists with and without supply pins, SPEF, SDC by mode, the scan chain list and a
spare list of each level and a manifest of checksums) and holds them to each other; the integration notes in `doc/` say how to use
them. `make handoff-budgets` reads the models back against sign-off's port slacks and lists each
input's difference by its pin load; `make handoff-port-path PORT=<port>` prints one port's paths in the
netlist and in the model.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, Yosys, KLayout and
the tools listed in tools/README.rst.
