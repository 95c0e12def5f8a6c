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
are in `runs/`. The delivered design is **release 1.3** with the mends of five port faults of the top
(section Status): release 1.3's partition (run part-bi2) and a top laid out again on the mended RTL (run
top-pf1). Both levels give SIGNOFF PASS at the head in the whole sign-off runs part-pf1 and top-rec-pf1,
whose top run wrote its figures into `runs/signoff.csv`, and at the release bars in the clean release run
rel16.
Release 1.2 (commit 57fc16f) was the top of release 1.1 changed on Metal1 to Metal3 with its spare cells
(run record *Release 1.2: the metal-only change*); its figures come from run rel13, `make signoff
SIGNOFF_FLAGS=--release` on a clean clone beside the locked limits. The limits are release 1.3's, and
the last column names the check that measures each figure.

| target | limit | release 1.2, run rel13 | head: partition part-pf1, top top-rec-pf1 | measured by |
|---|---|---|---|---|
| core clock, partition | 8.695 ns | setup +0.766 ns, hold +0.088 ns | setup +0.685 ns (rst_n recovery), hold +0.078 ns | partition sign-off |
| core clock, top (partitions by their views) | 8.695 ns | setup +0.092 ns (rst_n recovery), hold +0.079 ns; shift setup +2.601 ns | setup +0.142 ns (`rst_n` into the hclk side's synchronizer, bounded at 8.0 ns), hold +0.003 ns (frame 1's `A_BIST_ADDR[1]`, cause in *Power recovery for release 1.3*); shift setup +2.294 ns | top sign-off |
| core clock, flat across the levels | 8.695 ns | setup +0.026 ns, hold +0.080 ns; every mode and corner passes | setup +0.179 ns, hold +0.003 ns; every mode and corner passes (run own-pf1) | `make own-checks` (*Flat timing and clock trees across the levels*) |
| latency, histogram in to out | at most 8 cycles | 6, fixed on every beat | 6, fixed on every beat | bench run `workload` |
| matching, a frame every | 3,584 cycles | 3,584 with frames every 3,584 cycles; matching takes 2,048 | 3,584 | bench run `workload` |
| block power at full load, typical corner | 232.0 mW | 239.05 mW | 226.53 mW | top sign-off |
| partition power at full load, typical corner | 51.0 mW | 51.85 mW (run pb12) | 50.04 mW | partition sign-off |
| static IR at full load, partition | 0.6% | 0.067% on VDD, 0.026% on VSS | 0.052% | partition sign-off |
| static IR at full load, top | 1.0% | 0.448% on VDD, 0.273% on VSS | 0.384% on VDD, 0.263% on VSS | top sign-off |
| static IR at 1.25 x full load, top at the partition pins plus partition | 2% per rail | VDD 0.287%, VSS 0.337%; worst at the supply pins of u_partition2 on both rails | VDD 0.260%, VSS 0.338%; worst at the supply pins of u_partition2 on both rails | `make own-checks` |
| idle standard-cell power against full load | at most 11% (15% in release 1.2) | 14.1% | 8.8% (7.92 of 89.83 mW, run own-pf1) | `make own-checks` |
| matching-only block power against full load | at most 35% | 10.7% | 8.7% | `make own-checks` |
| channels between partitions | at most 30 um | 29.76 um | 29.76 um | `make own-checks` |
| partition utilization | 53% +/- 1 until the outline froze at RTL freeze, then the frozen outline | 53.9% placed, 54.9% routed | 54.08% placed in the frozen outline (55.0% routed) | floorplan check, partition sign-off |
| BIST on every macro in final-netlist simulation | all 20 pass | passes in the netlist simulation of both levels; each macro with one data bit stuck at 0 and at 1, and one macro of each size with an address alias, a stuck address bit, a lost write and a stuck cell, fails alone; a failing BIST sets `IRQ_STATUS[4]` and raises `irq` | passes in the netlist simulation of both levels | sign-off gatesim of both levels (bench run `bist`) |
| partition cells | 30,000 | 7,230 logic cells (*First synthesis and the choice of SAD_ELEMENTS*) | 7,100 logic cells (7,216 after synthesis) | synthesis of the partition |
| top cells | 32,000 | 20,699 cells after synthesis of the patched RTL | 19,971 cells after synthesis | top sign-off |
| placed standard cells, top + 4 x partition | about 76,000 planned | 76,447 (30,863 + 4 x 11,396), 4,363 of them spare and 17 used by release 1.2 | 76,627, with 42 spare clock gates (10 at the top, 8 a partition), none in use | `make own-checks` (*Placed cells by class*) |
| spare groups within reach of every placed logic cell | 150 um (partition), 250 um (top) | 140.79 um with 45 groups, 245.67 um with 112 | 142.23 um and 245.67 um | `make own-checks` (*Spare cells and decap*) |
| hand-off LEF of each level | outline and pins of release 1.2 | the top's equal to release 1.1's | outline and pins equal to release 1.2's on both levels (run handoff-pf1) | `make check-handoff` |
| coverage, lines and branches | 90% | top 99.4% / 99.0% (patched RTL), partition 100% / 100% | top 99.8% / 99.3%, partition 100% / 100% | sign-off |
| mutants, all / control logic | 26 of 30 / 14 of 20 | top 28 / 18 (patched RTL, survivors proved at commit 57fc16f), partition 30 / 20 | top 29 / 18 (survivors 13, 100, 110 proved by `make prove-mutants`), partition 30 / 20 | sign-off; survivors by `make prove-mutants` |

Release 1.2 was a metal-only change: no cell added, removed, moved or resized, 45 nets rerouted, and only
Metal1 to Metal3 and their vias changed against release 1.1, as its sign-off's frozen check held in run
rel13. Release 1.3 builds new base layers and has no such target. Release 1.1 is commit 768d061 and
release 1.0 commit 3eb8456; their figures stand in their run records (*Release 1.1*, *Release 1.0*).

## Status

**Release 1.3** recovers power on new base layers of both levels, with release 1.2's function, ports,
pins, outlines and spare capacity. Every spare flop is clocked through a spare clock gate
(`spare_gate_NN`, `sg13g2_slgcp_1` with a tielo of its own on `GATE` and a free tiehi), so that no spare
flop is clocked in functional mode; the top's tree was built again for the smaller root sink set; the
top's weight table, event counters and motion write buffer are clocked only when they load; and each
partition bank's SRAM data inputs see the write data only while that bank is written. The block takes
226.53 mW at full load by sign-off at the head (release 1.2: 239.05 mW), a partition 50.04 mW
(51.85 mW), and the idle ratio is 8.8% (14.1%). Both levels stay below their power goals by more than one
spare region adds (0.454 mW at the top, 0.129 mW an instance in a partition), which an ECO rehearsal
measured on the head's top by metal only, passing sign-off's frozen and electrical checks (run eco-pf1,
run record *Release 1.3: the ECO rehearsal*). Four margins are below release 1.2's, with their causes in
the run records. Commit b095afc passed a clean release run (run rel15, record *Release 1.3*); its
intensity input buffers were then moved to their pins (run top-int1).

**Port faults after release 1.3.** Five faults of the top's RTL, each shown at the ports with legal
input, are mended (run record *Port faults after release 1.3*, design review rows P1 to P5). Intensity
framing, the counters, the burst-to-set pairing and set invalidation act at the edge that takes a word,
not behind the skid buffer; a new frame never takes a macro of a matching that is due; a completing frame
invalidates every set but set N-1 and the frame store keeps frames N and N-1 only, so no 3-bit tag is
matched eight frames later; the hclk side sees `rst_n` through a two-flop synchronizer; and a first beat
on a disabling edge is counted. The bench's `faults` test and the bench `tb/hacc_request_reset_tb.sv`
fail on the RTL before the mend and pass after it, on the RTL and on the final netlists (sign-off's
netlist simulation of the bench, and `make sim-request-reset-netlist` among the own checks). The
top was laid out again (run top-pf1), and at the head both levels give SIGNOFF PASS in whole runs:
`hacc_partition` 30 checks (run part-pf1), `hacc` 30 checks with the routing check after 4,514 s and the
power goal met at 226.53 mW (run top-rec-pf1). Every own check passes on those layouts (run own-pf1),
hand-off passes `check-handoff` (run handoff-pf1), and nothing is pending in `signoff/pending`. A clean
release run of commit 6554a91 (`make signoff SIGNOFF_FLAGS=--release` on a clean clone beside the locked
limits, run rel16) exited 0 after 105 minutes: SIGNOFF PASS on both levels at the release bars (records
22 of 22 and 23 of 23) and every own check passed, with both final DEF equal byte for byte to those of
runs part-pf1 and top-pf1. The
top's routing check runs with `patience = 3` in `signoff/hacc.toml`, since a run of its rule search can
take about 30 minutes, the first time-out.

**Arming case.** A change that left the sequencer's idle count at 7 while the block is disabled passed
every bench run, since no run sent a beat within 8 cycles of an enable or the end of BIST. The bench's
`faults` test now has the case `arming`, which places one beat 0 to 9 edges after an enabling write and 7
to 9 edges after the end of BIST, and fails on that change at nine points (run record *Surviving mutants of
the top*, runs mut31-old and mut31). The RTL is unchanged. With the case, both levels give SIGNOFF PASS
in whole runs at commit d6b0b17 on layouts rebuilt from the committed sources: `hacc_partition` 29
checks (run part-rec31) and `hacc` 30 checks with the routing check after 4,531 s (run top-rec31), every
recorded figure as before (top mutants 29 of 30 and 18 of 20, with survivors 13, 100 and 110).

**Release 1.2** changes the top with the spare cells of release 1.1, on metal only: a BIST-failure
interrupt (`IRQ_STATUS[4]`, `IRQ_ENABLE[4]`), `ID` 0x4843_0101, and a spare `buf_4` at the `scan_in[9]`
pin, which now carries 0.028 pF instead of 0.27 pF. Release 1.2 is rebuilt from commit 57fc16f. The
ECO script (`flow/eco/`) connected 17 spare cells in release 1.1's routed, filled top, and the changed
nets were routed by splicing; sign-off's frozen check held every layer but Metal1 to Metal3 and their
vias, the cells, the pins and the clock tree to release 1.1. The change is now part of the base: `rtl/`,
the reference model and the bench hold release 1.2's register map, and `make signoff` runs
`hacc_partition` and `hacc`, then the own checks on the top (`make own-checks`). Nothing is pending in
`signoff/pending`. The top's DRC runs without the kit's extra rules, as a release run does for a design
of over 10,000 cells.

The project's own checks cover scan shift through all 13 chains, the four-state reset check, the
slave's request at a core reset on the final netlists (which failed on the RTL before its mend, run
old-pf), channels and utilization, flat timing and the clock trees across the levels at every mode and corner, the power
ratios, the placed cells by class, the static IR of both levels at 1.25 times full load, the reach of the
spare groups and the proofs of the mutants that no port shows; each was seen to fail on its bad inputs
(`make own-checks-fails`). At commit 57fc16f the ECO's route checks were seen to fail on their bad inputs
(`make eco-route-fails`).

**RTL freeze.** `rtl/` holds release 1.2's function and is no longer locked; release 1.2's bench is
locked in `tb/` and is release 1.3's functional reference. The RTL of release 1.1 was frozen at commit
43bef2d. The outlines are
fixed in the plan (*Cumbrae-HACC plan*, section Outlines at RTL freeze) and held by the locked die-area
goals: partition 983.04 x 1,477.98 um, die 4,979.52 x 2,494.80 um = 12,422,906 um2.

**Known limitations.** Four margins of the head's layouts are below release 1.2's, each with its cause in
the run records: partition setup +0.685 ns (+0.766 ns; `rst_n` recovery at the port registers through a
chain of 20 buffers), partition hold +0.078 ns (+0.088 ns; between two branches of the inverter tree),
and top and flat hold +0.003 ns (+0.079 and +0.080 ns), at frame 1's SRAM input `A_BIST_ADDR[1]` at the
fast corner, where the flow's hold repair judges the path on estimated wires and adds no delay (*Power
recovery for release 1.3*); the next hold endpoint is at +0.059 ns. The top's setup margin is +0.142 ns
on the 8.0 ns bound of `rst_n` into the hclk side's synchronizer (*Port faults after release 1.3*). The
top's mutant survivors (13, 100 and 110) change nothing that a port, a macro access or a register shows,
and `make prove-mutants` proves each equal wherever the design uses it. The top's Liberty models give
sign-off's port budgets within 0.05 ns except for `rst_n`, a budget that a Liberty model can't express
(the integration notes say how to time it), the hold of `hist_in_valid`, and the setup of
`intensity_first` and hold of `intensity_valid`, where the models are 0.4 to 0.9 ns more pessimistic than
sign-off's figure at the port registers because they keep the path from these ports into the matching's
abandon logic (run handoff-pf1). The requirement names Metal5 and TopMetal1 for the partition grid, but
the partition has Metal5 straps over its banks only, and over its logic the Metal1 rails join the
TopMetal1 straps directly (*Cumbrae-HACC plan*, section Power plan).

## Building and testing

The test command, which continuous integration calls, is

    make test

It runs the reference model's cases, `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the counter bench and the slave's request bench at a core reset, synthesis of both levels, the partition through placement with the
stage check and the floorplan and scan check (each of these checks is also run on a bad input that it
must reject), the equivalence proof of the placed partition against the RTL, and `signoff run --early`
on both levels.

`make` builds both levels from the sources to GDS (`build/hacc/final.gds`, the whole die). Release
1.2's top, made by `make eco-final` on release 1.1's layout, is rebuilt from commit 57fc16f.
`make signoff` builds both, runs the sign-off command on the partition and the top, and runs the
project's own checks on the top (`make own-checks`); `make own-checks-fails`
runs those checks on their bad inputs, and the vectors bench run on a copy of the model's expected beats
with one word changed. Each level's layout runs on a pinned thread count, those of the
delivered runs: `make signoff` from a clean checkout of commit b1597c5 repeated both levels' final DEF
byte for byte, and `make check-same-layout SAME_LAYOUT_OTHER=<another build folder>` compares both
levels' final DEF byte for byte and GDS record by record, less the GDS dates (release 1.1: runs rel11
and rel12 equal). Synthesis, the router, the simulator and equivalence are run by
the tools named in [tools/README.rst](tools/README.rst), which also lists their versions and which tool
runs each step.

`make eco-rehearsal` turns on one spare clock gate of the top that `build/hacc` holds, by metal only,
into `build/eco_rehearsal`; `make eco-rehearsal-power eco-rehearsal-arrival` measure its region after
`signoff run signoff/hacc_eco_rehearsal.toml --only frozen,electrical,parasitics,clocks --out
build/signoff/eco_rehearsal_frozen`, and
`make eco-rehearsal-fails` runs the rehearsal's checks on their bad inputs. No other target reaches
them.

Release 1.2's hand-off (the top's views from the ECO's database, its LEF compared with 1.1's, the spare
list with the used spares marked, and the partition's views of 1.1) is rebuilt from commit 57fc16f.
`make handoff` writes hand-off 1.3 of both levels into `build/handoff` (GDS, LEF, Liberty of mode func at
three corners and of mode shift at slow and fast, netlists with and without supply pins, SPEF, SDC by
mode, the scan chain list and a spare list of each level, and a manifest of checksums that names the
release). It holds the views to each other, and each LEF's outline and pins to release 1.2's, which are
committed as tables in `tests/cases/handoff_1.2`; `make check-handoff-fails` runs those checks on bad
views. The integration notes in `doc/` say how to use them. `make handoff-budgets` reads the models back against sign-off's port slacks and lists each
input's difference by its pin load; `make handoff-port-path PORT=<port>` prints one port's paths in the
netlist and in the model.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, Yosys, KLayout and
the tools listed in tools/README.rst.
