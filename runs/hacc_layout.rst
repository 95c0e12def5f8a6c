Top layout to GDS
=================

The top is laid out on the routed partition's views: the four partitions as hardened blocks with
their LEF and one Liberty view a corner, the four top SRAMs and the top's own logic. Its clock tree
balances the partitions' clk pins, with the insertion delay of the views, against the top's registers
and SRAMs. The figures and decisions below are those of run top-antenna in ``runs.csv`` (commit
e6b498c with the flow changes described here, in *Partition layout to GDS*, in *Bank spacing and rule
NW.b1* and in *Antenna diodes at the partitions*). The delivered layout is run top-strip, which adds
the wider TopMetal2 straps (*Top supply grid and the static drop*), the top macros clear of the
TopMetal1 straps and the fixed histogram port buffers (*Top macros, the TopMetal1 straps and the strip
below the partitions*).

=====================================  =========================================================
target                                 files
=====================================  =========================================================
``make hacc-route``                    flow results through ``5_route.odb`` (filled)
``make hacc-merge-gds``                ``build/hacc/merge/``: the partition and motion-store GDS
                                       for the merge
``make hacc-final``                    ``build/hacc/final.def``, ``final.gds`` (whole die)
``make hacc-picture``                  ``runs/hacc_routed.png``
=====================================  =========================================================

Results
-------

==========================================  ===================================================
figure                                      value
==========================================  ===================================================
setup slack, flow extraction, slow / fast   +0.446 / +2.351 ns
hold slack, flow extraction, slow / fast    +0.227 / +0.079 ns
setup / hold slack, sign-off                +0.366 / +0.064 ns
cell area, utilization                      501,171 um2 (28,162 cells), 53.8%
antenna diodes                              1,062, at partition inputs and the gates they drive
clk tree                                    998 buffers, mean register latency 2.96 ns at slow
partition clk pins                          1.19 to 1.25 ns, 1.75 ns inside by the views
hold buffers                                808
global route overflow                       3 edges with more wires than free tracks
detailed route                              0 violations, 2,402,510 um of wire, 220,680 vias
channels                                    29.76 um
==========================================  ===================================================

``signoff run signoff/hacc.toml --only slack,electrical`` passed on this layout (electrical 19 of
19, slack 48 of 48), timed by the partitions' views, not flat, and so did ``--only antenna``. ``make
check-floorplan-hacc`` passes on the placement, which the diodes after the tree leave as it was.

Decisions
---------

**Clock latency and the reset bound (runs top-cts-1 to top-route-3).** The rst_n input delay counts
from the mean arrival at the top's registers, and its ``set_max_delay 8.0 -ignore_clock_latency`` does
not take that arrival out again. The reset path therefore has 8.0 - 4.35 ns, less recovery, for the
tree's mean latency and the wire together. The first tree reached a mean of 4.4 ns and missed by
1.70 ns. The path itself was 0.73 ns, so the cells on rst_n (the two reset synchronizers and the
reset bypass) are now moved to the rst_n pin after global placement, which leaves a port buffer of
0.13 ns. Moving the flops alone left the bypass mux 2 ns of wire away (-1.95 ns at sign-off, run
top-route-1). The tree itself came down with a skew bound and a longer distance between its cells:

================  ============================  ========================  ===============
run               tree                          mean latency, slow        rst_n slack
================  ============================  ========================  ===============
top-cts-1         151 um, no skew bound         4.4 ns                    -1.70 ns (flow)
top-buf400        400 um, no skew bound         3.98 ns                   -1.28 ns (flow)
top-route-2       400 um, skew 0.15 ns          3.38 ns                   -0.065 ns (sign-off)
top-route-4       600 um, skew 0.15 ns          3.04 ns                   met, +0.20 ns worst
================  ============================  ========================  ===============

**Hold at the histogram outputs (runs top-skew15 to top-lat2).** With the partitions 0.1 ns early at
the fast corner, the top padded 478 of its 512 ``hist_out_data`` ports with hold buffers. The 21 um
strip below the partitions could not hold them, so they stood up to 270 um away and one port net
reached 0.68 pF, which failed setup at those ports by 0.65 ns. A lower flow hold margin (0.05 ns,
run top-lat05) still left 478 chains. The partition now keeps 0.2 ns of output hold itself, and the
top kept 70 chains and met setup.

**Partition latency step.** After the tree, buffers can be put ahead of each partition's clk pin
until the pin arrival plus the view's insertion delay reaches the top's mean. It added one buffer in
run top-lat, none in run top-route-4 and one each at partitions 2 and 3 in run top-antenna, where
the partitions' insides stand from 0.01 ns before to 0.05 ns after the top's mean.

**Port buffers (run top-route-1).** Timing-driven placement rebuffered ``hist_in_valid`` and dropped
its port buffer, and repair after the tree rebuilt logic onto the port net, which failed electrical.
Lost port buffers are put back after global placement, and every net between a port and its buffer
is kept from later changes.

**GDS merge.** The merge reads the kit's cell GDS and then each macro GDS into one layout, and a
cell defined twice gets its shapes twice: the partition's GDS holds the 47 kit cells it uses, and the
SRAMs share sub-cells. Copies for the merge leave those cells empty. All 190 shared cells had equal
geometry in every file, and the partition cell in the merged top of run top-route-1 differed from
``build/hacc_partition/final.gds`` on none of its 34 layers.

**Antenna diodes (runs top-diode-in and top-antenna).** The partition's LEF states the gate area of
many inputs on Metal5 only, and the router's repair left a 340 um Metal4 wire from
``u_partition2/scan_en`` that sign-off failed (ratio 376.51 against 200). A diode now stands beside
every partition input and every gate that a partition drives, placed before global routing. This
added 6.6% to the wire, against 1.9% for diodes at the inputs alone. The run is recorded in
*Antenna diodes at the partitions*.

**Channels.** Rounding each partition's position to the site grid made the channels 30.24 um, over
the 30 um limit. The positions are now rounded down, which gives 29.76 um.

Not checked
-----------

DRC, LVS, power, IR drop, the clock checks and the rest of sign-off were not run on this layout,
and neither was flat timing across the levels. Only rule NW.b1 was checked, with the kit's
deck outside sign-off (*Bank spacing and rule NW.b1*). The kit's antenna deck, in a stricter form,
gave no marker on the top's GDS, but it was not seen to fail on a bad layout (*Antenna diodes at the
partitions*). Sign-off's routing check did not finish on this layout. The rst_n bound
keeps only 0.36 ns at sign-off, and a later tree with a higher mean latency would miss it again.
