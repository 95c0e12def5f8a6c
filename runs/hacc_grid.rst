Top supply grid and the static drop
===================================

The first whole sign-off of the top (on run top-antenna) passed lvs, macros, grid, power, slack and
electrical, and failed ir:

    FAIL  ir           0 of 2 items passed, 1674 s
            fail drop/VDD: 3.1067 % (at most 1), 37.3 mV at u_partition1 (1988.76, 765.45)
            fail drop/VSS: 2.2372 % (at most 1), 26.8 mV at u_partition1 (1988.76, 765.45)

The top is fed only at its six taps a rail, on the TopMetal2 straps nearest the long edges. The
partitions' own drop is 0.035% over their TopMetal1 pins, so nearly all of the 37 mV lies in the top's
mesh, between the taps at a half and a sixth of the width and the middle of partition 1. At 227 mW
(full load, typical) the mesh carries about 190 mA a rail. We widened the TopMetal2 straps from 6 to
24 um at the same 60 um pitch, which cuts the lateral resistance by four.

A first try also widened the top's TopMetal1 straps to 12 um. Their via stacks down to the Metal1
rails then took Metal2 to Metal5 in the 26 um strip below the partitions, and global routing stopped
(GRT-0116: 509 nets across an edge with 293 tracks). TopMetal1 stays at 6 um.

Run top-grid (flow variant grid, from the floorplan's grid onwards, with the partition views of run
part-nwell) routed with 0 violations and a worst slack of +0.45 ns in the flow's final report. Its
sign-off figures are in *Sign-off of hacc*.
