Spare cells and decap
=====================

Release 1.0 had no spare cells, so a functional change after tape-out would have needed new base layers,
and the partitions' rows held plain fill only. Both levels now carry spare groups, fixed before global
placement, and the partitions get decap before detailed routing. The plan's section *Spare cells and
decap* describes the group and the placement rule. This record gives the runs.

Placement and reach
-------------------

``flow/scripts/spare_cells.tcl`` runs at the start of placement (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) at
both levels, and ``flow/scripts/spare_clocks.tcl`` joins each spare flop to its clock after the first
global placement, just before the chains are stitched. ``make check-spares`` measures, on each level's
final DEF, the Manhattan distance from the centre of every placed logic cell (fill, decap, antenna and
spare cells aside) to the outline of the nearest group.

=============================  =================  =================
figure                         hacc_partition     hacc
=============================  =================  =================
groups on the grid             26                 76
groups for coverage            19                 36
spare cells                    675                1,680
logic cells measured           10,771             27,676
worst distance                 140.37 um          245.73 um
limit                          150 um             250 um
=============================  =================  =================

``make check-spares-fails`` removes from the partition's final DEF the group that serves the most cells
(group 12, 1,413 cells) and must then fail. It does::

    spare reach FAIL: 240.03 um against 150.00 um

The first grid took every grid point to the nearest free footprint within half a pitch, and points on
macros were pulled into the rows around them. That gave 35 groups a partition with a worst distance of
166.77 um at the port registers below bank A lo, and 111 at the top. Dropping the points on macros and
covering the rest by samples, as the plan now describes, gave the counts above. The plan's first
estimate (24 and 50) assumed that each group reaches a whole diamond. The pictures show the groups in
red, their reach as dark outlines, the logic cells in blue and the macros in grey:

.. image:: hacc_partition_spares.png
.. image:: hacc_spares.png

Spare clocks and the top's clock tree
-------------------------------------

At first each spare flop took the clock net of its nearest functional flop. At the top that was often a
branch behind a unit's clock gate (the matcher's), which the spares then stretched across the die. The
whole sign-off run on that layout (run top-spare1, ``--out build/signoff/top_spare1``) failed slack at
the slow corner on the rst_n budget::

    fail recovery/func/slow_1p08V_125C: -0.52991 ns (at least 0), rst_n to
      u_clock_reset.u_core_ready_sync.data_out$_DFF_PN0_/RESET_B; 4 of 725 endpoints miss

rst_n is bounded at 8 ns from an input delay of 4.35 ns that counts from the mean clock arrival of the
core registers, so every picosecond of the top's insertion delay comes off that budget. Each spare flop
now takes its clock's root net (the first net below the port that clocks flops directly: ``clk`` and
``hclk`` at the top, the root gate's output in the partitions), as the plan asks. That alone left the
recovery at -0.104 ns. The tree's trunk then still had drive 1 and drive 4 buffers at about 0.19 ns a
stage, so the top's tree now takes ``sg13g2_buf_8`` and ``sg13g2_buf_16`` only. Mean late arrival at the
top's 4,482 functional flops, slow corner, from ``--only slack`` runs of each layout:

=======================================================  ============  ============  ============
layout                                                   mean arrival  rst_n slack   hold (fast)
=======================================================  ============  ============  ============
release 1.0 (flat timing record)                         3.03 ns       +0.280 ns     +0.072 ns
no spares, per-corner partition views (top-nospare)      3.23 ns       +0.064 ns     +0.061 ns
spares on their neighbours' clocks (top-spare1)          --            -0.530 ns     --
spares on the root clocks (top-root)                     3.39 ns       -0.104 ns     +0.064 ns
spares on the root clocks, buf_8 and buf_16 (top-buf)    3.14 ns       +0.148 ns     +0.046 ns
=======================================================  ============  ============  ============

The top without spares but with the partitions' per-corner views already lost 0.2 ns of the rst_n
margin, since the tree builder's result moves by that much with small changes of its sinks. A sparser
trial grid (reach 400 um, 57 groups) gave a mean arrival of 3.09 ns, below the layout without spares. The
spare flops themselves arrive early: 2.94 ns on average against 3.14 ns for the functional flops in run
top-buf. The margins of release 1.0 are not restored: rst_n at slow keeps +0.148 ns of its +0.280 ns, and
the top's worst hold, now at a frame macro's BIST address input, +0.046 of +0.072 ns.

Decap
-----

``flow/scripts/partition_decap.tcl`` runs before detailed routing (``PRE_DETAIL_ROUTE_TCL``): a static
analysis of VDD on the placed and globally routed partition, then ``insert_decap`` with a target of
350 pF at 28 fF for ``sg13g2_decap_8`` and 14 fF for ``sg13g2_decap_4`` (an estimate from their gate
area), then the supply connections. It placed 13,056 decap cells in the partition, where 37,534 fill
cells remain. The partition's deck run passed with no marker (run part-spare1, ``drc`` 3 of 3 items, 862
KLayout rules).

Release 1.0 kept decap out of the partitions because decap added with the fill after routing was expected
to break rule M1.b. To find the cause we laid the partition out again with decap as fill after routing
and none before (variant ``decapfill``, ``FILL_CELLS`` of decap_8, decap_4, fill_2 and fill_1): 48,807
decap cells, and the deck gave no marker on any rule, M1.b included (``--only drc``, 717 s, rule M1.b
executed at 23:11:48). So the failure that release 1.0 avoided was not reproduced with this flow, whose
signal routing starts on Metal2. The decap stays before detailed routing, where the router sees it.
