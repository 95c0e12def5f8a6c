Bank spacing and rule NW.b1
===========================

The partition stacks its four SRAM banks above the logic region: A lo (MX), pin channel 1, B lo (R0),
A hi (MX), pin channel 2, B hi (R0). B lo and A hi face each other with no channel between them. The
kit's SRAM has NWell up to its north edge across its whole width, and A hi, mirrored, brings the same
well to its south edge. Each bank position is rounded down to the 3.78 um row grid, working south
from B hi, and that left B lo's north edge at y = 1045.62 um and A hi's south edge at 1047.06 um.
Between the two banks there were 1.44 um of PWell.

Sign-off checks the kit's macros as black boxes. It keeps their NWell but not the taps inside them, so
the wells of the two banks count as different nets and rule NW.b1 applies: "Min. PWell width between
NWell regions (different net) is 1.8 um". The kit's deck on the whole GDS, where each bank's own taps
join its wells to the supply, finds no marker, because the wells are then on one net.

Cause
-----

The sign-off run on the layout of run part-outhold (the whole sign-off, 25 checks passing) failed DRC
on this rule alone:

.. code-block:: text

   rule/NW.b1  fail  260 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is
                     1.8 um' at (883.87, 1046.34) in hacc_partition, (881.25, 1046.34) in
                     hacc_partition, (872.82, 1046.34) in hacc_partition and 257 more

All 260 markers lie in the strip from y = 1045.62 to 1047.06 um and from x = 99.78 to 884.26 um, which
is exactly the gap between B lo and A hi. There is one marker for each NWell column of the banks at that
edge. The marker file holds another 516 items, which are the same columns seen inside the two banks. No
marker lies at the cell rows, because the rows within the 2 um macro halo are cut and the nearest cells
stand at least 2 um from a bank edge.

Fix
---

The bank placement (``flow/scripts/partition_macros.tcl``) now keeps B lo at least ``HACC_BANK_SPACE``
below A hi before rounding it to the rows. The setting is 1.8 um in ``flow/hacc_partition/config.mk``,
which rounds to a gap of 5.22 um. B lo, pin channel 1 and A lo move one row (3.78 um) south, the pin
channels stay 43.02 um wide and the logic region shrinks from 616.1 to 612.4 um in height. The gap
holds no row, since the halo cuts it. The partition was laid out again from the floorplan (run
part-nwell), and the top from its new netlist on the new partition views (run top-nwell). Both were
made on commit b9810b6 with these two files changed. The partition netlist from the changed RTL was
identical to the one before, and the top netlist differed.

Checks
------

The kit's deck was run as sign-off runs it (``ihp-sg13g2.drc``, tables ``nwell nbulay``, deep mode,
FEOL and BEOL tables off). To see the rule on a layout of our own as sign-off does, a scratch copy of
each GDS had every kit SRAM reduced to its NWell, flattened into the top cell, so that every bank's
wells are nets of their own. That copy gives 258 markers inside the outline of every SRAM, at narrow
PWell slots between the SRAM's own well columns, in the old layout and the new one alike. Only the
markers outside any SRAM outline are counted below.

==================================================  ===================  ===================
check                                               before               after
==================================================  ===================  ===================
sign-off ``--only drc``, partition                  fail, 260 NW.b1      pass, 3 of 3, 0
kit deck on sign-off's checked copy, partition      776 NW.b1 items      0
kit deck on the whole partition GDS                 0                    0
kit deck, black-box copy, partition                 260 (in the gap)     0
kit deck, black-box copy, top (``final.gds``)       not run              0
kit deck on the whole top GDS                       not run              0
==================================================  ===================  ===================

The top's black-box copy covers the four top SRAMs, the partitions' edges against the top's own cells
and the 16 banks inside the partitions. Its 5,160 markers are all inside SRAM outlines (20 macros of
258). The top macros stand at least 2 um from any cell and far apart from each other, and the
partitions keep 29.76 um channels, so no face comes near 1.8 um.

Timing
------

==========================================  ======================  ======================
figure                                      part-outhold            part-nwell
==========================================  ======================  ======================
setup slack, flow extraction, slow / fast   +0.688 / +2.709 ns      +0.776 / +2.745 ns
hold slack, flow extraction, slow / fast    +0.293 / +0.101 ns      +0.277 / +0.084 ns
setup / hold slack, sign-off                +0.663 / +0.099 ns      +0.729 / +0.105 ns
clock tree                                  404 buffers             380 buffers
hold buffers                                448                     446
==========================================  ======================  ======================

==========================================  ======================  ======================
figure                                      top-route-4             top-nwell
==========================================  ======================  ======================
setup slack, flow extraction, slow / fast   +0.379 / +2.240 ns      +0.497 / +2.340 ns
hold slack, flow extraction, slow / fast    +0.191 / +0.065 ns      +0.222 / +0.088 ns
setup / hold slack, sign-off                +0.203 / +0.069 ns      +0.358 / +0.078 ns
hold buffers                                1,138                   933
==========================================  ======================  ======================

``signoff run --only slack,electrical`` passed at both levels (electrical 19 of 19, slack 42 of 42
for the partition and 48 of 48 for the top). The top's worst path is still the rst_n recovery to the
core reset synchronizer. ``make check-floorplan-hacc_partition`` (53.27%) and
``make check-floorplan-hacc`` (channels 29.76 um) pass.

Targets run: ``make synth``, ``hacc_partition-final`` (from the floorplan, after touching
``2_1_floorplan.odb``), ``hacc_partition-views``, ``hacc-final``, ``LEVEL-timing STAGE=6_final
EXTRACT=1`` at slow and fast, and ``LEVEL-picture`` for both levels.

Not checked
-----------

The whole sign-off was not run on these layouts, and sign-off's DRC was run on the partition only.
The top was checked for this rule with the kit's deck on our black-box copy, not by sign-off. The
markers inside the SRAM outlines in that copy were not judged further, since sign-off reports none of
them on the new partition. Density was not checked.
