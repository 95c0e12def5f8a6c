Antenna diodes at the partitions
================================

The top routes into each partition through pins on Metal4 at the partition's edges. The partition's
LEF gives every input pin the gate area behind it and every output pin its driver's diffusion, each
on a layer. Of the 129 inputs, 68 state their gate area on Metal5 only, and 28 of the 135 outputs
state their diffusion on Metal5. The others state Metal4. Sign-off's antenna check (the technology
LEF's rules on the routed top) counts a partition's gate on every layer of the top's wire that reaches
the pin.

Cause
-----

On the delivered top of run top-nwell, sign-off failed the antenna check on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 32 s
           fail nets: 1 nets break an antenna rule: net10294 on Metal4 at u_partition2/scan_en
           (ratio 376.51, at most 200.00)

   Pin:   u_partition2/scan_en (hacc_partition)
     Layer: Metal4
       Partial area ratio:  376.51
       Cumulative area ratio:  376.51
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net leaves the pin on a Metal4 wire of 340 um and rises to Metal5 only there. Its driver, a
buffer of the top, and its four other loads join that wire through Metal5, so no diffusion lies on
the pin's Metal4 wire. The gate area of ``scan_en`` is stated on Metal5 in the partition's LEF. The
router's own check, run after its repair, found no violation on this layout, so it likely counts that
gate only from Metal5 up. A sign-off trial on a top that was being rebuilt at the time had shown four
such faults at partition inputs (ratios 204 to 600), two of them at pins whose gate area the current
LEF states on Metal4.

Fix
---

Before global routing, ``flow/scripts/partition_diodes.tcl`` (the flow's ``PRE_GLOBAL_ROUTE_TCL``)
places an ``sg13g2_antennanp`` beside every partition input and beside every gate that a partition
output drives, connects it to the net, and then runs ``global_connect`` and detailed placement. The
router then reaches each partition pin's diode before it leaves on a long wire. A partition's driver
joins the top's wire on Metal4 at the lowest, so the gates get diodes as well, for the top's lower
metal in the GDS. The top was laid out again from global routing (run top-antenna), on commit
e6b498c with the new script and ``flow/hacc/config.mk`` changed.

The run placed 1,062 diodes: 516 at partition inputs and 546 at gates. Most partition pins (225 of
266) face the 21 um strip below the partitions, so 788 diodes stand there. A diode at a partition
input stands a median of 20 um from its pin (57 um at most), and one at a gate 1.4 um from it.
Legalization moved cells up to 188 um and added 7% to the placed wire length (2% with the input
diodes alone).

Results
-------

==========================================  ======================  ======================
figure                                      top-nwell               top-antenna
==========================================  ======================  ======================
sign-off ``--only antenna``                 fail, 1 net             pass, 0 nets
router's own antenna check, last            0 violations            0 violations
setup slack, flow extraction, slow / fast   +0.497 / +2.340 ns      +0.446 / +2.351 ns
hold slack, flow extraction, slow / fast    +0.222 / +0.088 ns      +0.227 / +0.079 ns
setup / hold slack, sign-off                +0.358 / +0.078 ns      +0.366 / +0.064 ns
cell area (cells)                           496,728 um2 (27,246)    501,171 um2 (28,162)
hold buffers                                933                     808
global route overflow                       13 edges, free tracks   3 edges over capacity
detailed route                              0 violations            0 violations
wire, vias                                  2,253,057 um, 215,173   2,402,510 um, 220,680
==========================================  ======================  ======================

``signoff run signoff/hacc.toml --only slack,electrical`` passed on run top-antenna (electrical 19 of
19, slack 48 of 48), with 14 ps less hold slack than before. The three gcell edges over capacity after
global routing lie near (3513.6, 28.8) um, at the foot of the channel between partitions 2 and 3.
Detailed routing cleared them.

Sign-off's routing check (``--only routing``) was started on run top-antenna and stopped after 15
minutes, before it ended. The half of the die west of x = 2374 um had been checked and held 33
markers, 31 of spacing (29 on Metal2, two on Metal4) and two of Metal2 minimum width. All but two
lie between y = 1400 and 2330 um, on 26 nets without a diode. The other two are at (1586.8, 14.0) um
on ``net5393``, which has a diode in the strip below the partitions. The router itself
reported 0 violations. The routing check was never run on run top-nwell, so it is not known whether
the diodes brought these markers.

A trial with diodes at the partition inputs alone (run top-diode-in, not kept) also passed sign-off's
antenna check. It added 1.9% of wire in place of 6.6%, and its global route kept free tracks on
every edge. It leaves the gates that the partitions drive to the router's own repair.

Targets run: ``hacc-final`` from global routing, after touching ``4_cts.odb`` and with
``-o hacc_partition-views -o hacc_partition-final`` so that no partition target was remade,
``hacc-timing STAGE=6_final EXTRACT=1`` at slow and fast, ``hacc-picture`` and
``check-floorplan-hacc`` (pass, channels 29.76 um).

Not checked
-----------

The kit's antenna deck was run once on the top's GDS of run top-antenna (``final.gds``, 21 minutes),
in a stricter form that counts no diode through a higher metal. It gave no marker on any of its 31
rules. It was not run on run top-nwell, and it was not seen to fail on a bad layout, so this result
alone does not show what the diodes at the gates protect. Why the router's check passed the partition
inputs was not established beyond the layer of the stated gate area. Sign-off's routing check did not
finish (see above). The rest of sign-off (DRC, LVS and the others) was not run on this layout.
The crowding in the strip below the partitions leaves less room there for later repairs.
