Placement of both levels on the real netlists
=============================================

Both levels were synthesized at ``SAD_ELEMENTS`` = 13 (commit e982cc9) and taken through detailed
placement, the partition first and the top on the partition's placed views. Timing was read at the
slow corner with the func constraints, 5% OCV, the clock uncertainties, scan flops and clock gates,
ideal clocks and wires from the placement (``make LEVEL-timing STAGE=3_place CORNER=slow``). The
target was a worst slack no worse than -0.43 ns, 5% of the 8.695 ns period.

=============  ==========  ==========  =====================  ==============  ===============
level          WNS, ns     TNS, ns     hold, ns (no repair)   utilization     run
=============  ==========  ==========  =====================  ==============  ===============
partition      +0.233      0.000       -0.518                 53.3%           part-place-1
top            -0.047      -0.088      -0.600                 53.4%           top-place-1
=============  ==========  ==========  =====================  ==============  ===============

Both levels meet the target, so no RTL path needs a further pipeline stage. The worst top path is a
port budget path, not logic depth:

::

    Startpoint: intensity_valid (input port clocked by clk)
    Endpoint: u_matcher.u_intensity_in.ready$_DFF_PN0_
        4.350    4.350 ^ input external delay
        0.622    5.295 ^ _16820_/X (sg13g2_and2_2)
        ...      8.095 v u_matcher.u_intensity_in.ready$_DFF_PN0_/D
                -0.047   slack (VIOLATED)

Of its 3.7 ns after the input delay, about 2 ns are buffers on a long wire from the pin to the
register. It was repaired after the clock tree (run top-route-4 has no setup miss in the clk group).
Hold is repaired after the clock tree at both levels, so the figures above only show its size.
