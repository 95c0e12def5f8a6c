# Cumbrae-HACC

Cumbrae-HACC is the motion-compensated histogram accumulator of a SPAD flash-lidar processor, in
IHP SG13G2 at 115 MHz. For each of the 16 x 8 zones the top level `hacc` matches the zone's intensity
pixels against the previous intensity frame, rounds the best offset to whole zones and looks up a keep
weight. During the histogram burst four instances of the hardened partition `hacc_partition` read the
previous accumulated histogram at that offset, scale it by the weight, add the new counts, saturate
to 16 bits and write the other bank, while the result leaves on the accumulated-out port with a fixed
latency of 6 cycles.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

Layout picture: not yet made (the first routed partition will be shown here).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 8.695 ns | placed partition WNS 0.00 ns; top not yet placed on the final netlist | partition placement, `make hacc_partition-place` |
| latency, histogram in to out | at most 8 cycles | 6 cycles, fixed on every beat | bench run `+test=workload` |
| matching throughput | 3,584 cycles a frame | 3,584 (frames every 3,584 cycles; matching takes 2,048 at 13 elements) | bench run `+test=workload` |
| partition cells | 30,000 | 7,230 logic cells | `make cell-counts`, runs/sad_elements.rst |
| top cells | 32,000 | 19,412 logic cells | `make cell-counts`, runs/sad_elements.rst |
| partition utilization | 53% +/- 1 | 53.3% | `make check-floorplan-hacc_partition` |
| idle power, matching-only power, IR drop, channels, BIST on the final netlist | see the plan | not measured yet | routing and power runs are open |

## Status

The design is not signed off. Open items with their figures are listed in `signoff/pending` and
`tb/pending`; the run table is `runs/runs.csv`.

## Building and testing

The test command, which continuous integration calls, is

    make test

It runs the reference model's cases, `signoff run --only lock,design,bench` on both levels, synthesis
of both levels, the partition through placement with the stage check and the floorplan and scan
check (each of these checks is also run on a bad input that it must reject), the equivalence proof
of the placed partition against the RTL, and `signoff run --early` on both levels.

`make` builds both levels through placement. The tools that name a vendor-neutral step here
(synthesis, the router, the simulator, equivalence) are described in [tools/README.rst](tools/README.rst).

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, and the tools listed in
tools/README.rst.
