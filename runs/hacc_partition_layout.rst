Partition layout to GDS
=======================

The partition goes from placement through the clock tree, timing repair at the slow and fast corners,
global and detailed routing, fill and GDS, and then gives the top its abstract and one timing view a
corner. The delivered layout is run part-nwell in ``runs.csv``, made on commit b9810b6 with the flow
changes described here and the bank spacing of *Bank spacing and rule NW.b1*.

=====================================  =========================================================
target                                 files
=====================================  =========================================================
``make hacc_partition-route``          flow results through ``5_route.odb`` (filled)
``make hacc_partition-final``          ``build/hacc_partition/final.def``, ``final.gds``
``make hacc_partition-views``          ``build/hacc_partition/views/hacc_partition.lef`` and
                                       ``hacc_partition_{slow,typ,fast}.lib``
``make hacc_partition-picture``        ``runs/hacc_partition_routed.png``
``make hacc_partition-timing``         ``build/hacc_partition/timing/VARIANT/STAGE_CORNER.log``
=====================================  =========================================================

Results
-------

==========================================  ===================================================
figure                                      value
==========================================  ===================================================
setup slack, flow extraction, slow / fast   +0.776 / +2.745 ns
hold slack, flow extraction, slow / fast    +0.277 / +0.084 ns
setup / hold slack, sign-off                +0.729 / +0.105 ns
cell area, utilization                      176,775 um2, 54.0%
clock tree                                  380 buffers, latency 1.42 to 1.84 ns at slow
hold buffers                                446
global route overflow                       728 tracks on 528 edges, all with free tracks
detailed route                              0 violations, 863,472 um of wire, 78,688 vias
==========================================  ===================================================

``signoff run signoff/hacc_partition.toml --only slack,electrical`` passed on this layout (electrical
19 of 19, slack 42 of 42), and so did ``--only drc`` (3 of 3). No other sign-off check was run here.
The router's own report lines are in *tools/log/route.txt*.

The global-route overflow is counted against the derated capacity. By region of the partition, in
run part-outhold:

=============  ======================  ========================
region         tracks over, vertical   tracks over, horizontal
=============  ======================  ========================
west gap       274                     50
east gap       181                     0
pin channels   6                       360
over banks     0                       33
logic region   41                      0
=============  ======================  ========================

The side gaps are 97 um wide in this outline (the plan's first cut had 130 um), and the tightest
area is at the west end of pin channel 1 (113% of what detailed routing can fill in run part-nwell).
Every edge still has free tracks, and detailed routing ends with no violation. In run part-nwell its
passes left two Metal5 spacing faults, which the router's repair in small windows then cleared.

Decisions
---------

**SRAM outputs and scan ports (run part-route-a).** The first routed partition passed sign-off
slack but failed electrical: three SRAM outputs drove up to 70.65 fF against their 64 fF limit,
because sign-off extracts about a tenth more capacitance than the flow estimates, and scan_in[1] and
scan_out[0] had no port buffer, because the chains are stitched after the port buffers are placed.
The repairs now keep a fifth of the capacitance in hand (``CAP_MARGIN``), and the scan stitch puts a
buffer on every scan port.

**Hold into the banks (runs part-route-b to part-sramhold).** With ``HOLD_SLACK_MARGIN`` at 0.1 the
flow met hold by 0.19 ns at global route, but extraction left -0.019 ns at bank A lo's ``A_DIN``
pins, because the estimates put the launching registers' clock 0.17 ns later than extraction does.
A larger margin everywhere mended it at a high price, while a larger hold uncertainty at the SRAM
clock pins alone, in the flow only, mended it for 118 buffers:

==============================  ==============  ===============  =============
setting                         hold buffers    hold, slow/fast  cell area
==============================  ==============  ===============  =============
margin 0.1 (part-route-b)       306             -0.019 / +0.010  not recorded
margin 0.3 (part-hold30)        1,957           +0.287 / +0.136  202,144 um2
margin 0.2 (part-hold20)        1,260           +0.103 / +0.056  190,564 um2
margin 0.1, SRAM 0.20 (kept)    424             +0.235 / +0.080  180,280 um2
==============================  ==============  ===============  =============

**Clock tree distance (run part-buf400).** The tree builder keeps its cells at least 151 um apart.
At 400 um it built 404 buffers in place of 618, at the same latency, with more hold slack.

**Root gate at the pin (run part-rootpin, not kept).** Fixing the root gate next to the clk pin
raised the tree's latency from 1.48 to 2.17 ns to 2.03 to 2.71 ns and took 814 buffers, because the
whole gated tree then spreads from a corner of the partition. The root gate stays first in the tree
as the plan requires, and the placer chooses its place.

**Output hold for the top (run part-outhold).** The top's tree and derates bring the partition's
outputs up to 0.1 ns early against the top's own registers at the fast corner, and the top then
padded 478 of the 512 histogram outputs with hold buffers in its 21 um strip. The partition now keeps
0.2 ns of hold in hand at ``hist_out_data`` (``-min -0.2``), which costs it about 140 hold buffers
in its logic region and left the top 70 such chains.

Not checked
-----------

LVS, antenna, power, IR drop, the clock checks and the rest of sign-off were not run on this layout.
DRC is recorded in *Bank spacing and rule NW.b1*. The flow's own antenna check found no violation.
