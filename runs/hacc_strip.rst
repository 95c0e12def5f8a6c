Top macros, the TopMetal1 straps and the strip below the partitions
===================================================================

The whole top sign-off of run top-grid failed DRC on one marker:

    FAIL  drc
            rule TM1.a (TopMetal1 minimum width 1.64 um): 1 marker at (1517.40, 2491.02)

The marker is a 6.00 x 1.26 um piece of the core grid's TopMetal1 strap at x = 1517.40 um, between
frame macro 0's halo and the core's north edge. The strap ran 0.38 um into the macro's halo, so the
grid cut it at the halo and left the piece above the macro. Each top macro now moves east, a site at a
time, until both of its halo edges clear every core TopMetal1 strap by the layer's spacing
(``flow/scripts/top_macros.tcl``; the straps' width, pitch and offset are shared with the grid
script through ``flow/hacc/config.mk``). Frame macro 0 moved 2.40 um and the motion store 14.40 um,
whose east halo edge ran through the strap at x = 1157.40 um; frame macros 1 and 2 stayed.

Run top-tm1 (with that macro step, on 8 threads) then stopped in global routing:

    [WARNING GRT-1285] 507 nets must cross the edge of the area from (482.4, 0.0) to (4492.8, 28.8) um,
    but at these settings the router counts 305 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

with 2,739 overflows, all in the strip below the partitions. The congested nets were histogram ports
and their port buffers. Of the 898 histogram port buffers, global placement had left 149 outside the
strip or far along it: ``hist_in_data[372]``'s buffer stood 155 um east of its pin, beyond the east end
of partition 3, and ``hist_out_data[480]``'s 270 um. The wires back to their pins ran along the
strip. Run top-grid had routed the same floorplan (on 7 threads) with 718 first overflows, so the
strip was at its edge in both.

Each histogram port's buffer now stands straight above its pin in the strip's rows and is fixed
there, after the port buffers are put back (``flow/scripts/south_buffers.tcl``). Run top-strip:

==========================================  ===================================================
figure                                      value
==========================================  ===================================================
histogram port buffers fixed                898, in the 5 full rows and the row pieces
first global route overflow                 11 (top-grid 718, top-tm1 2,739)
tightest area after global routing          91% of what detailed routing can fill, at
                                            (2361.6, 1886.4) um, above the partitions
detailed route                              0 violations, 2,262,312 um of wire, 218,366 vias
antenna diodes                              1,059 (516 at partition inputs, 543 at gates they drive)
flow's final report, slow                   setup +0.40 ns, no hold violation
utilization                                 53.5% placed, 54% routed (6,651,814 um2)
sign-off, slack, electrical and clocks      setup +0.280 ns, hold +0.072 ns; electrical 19 of 19
                                            and clocks 16 of 16 items pass
==========================================  ===================================================

The top's threads are pinned at 8 (``tools/flow.mk``), the count of run top-strip, so that ``make``
repeats it. The whole sign-off of run top-strip is in *Sign-off of hacc*.
