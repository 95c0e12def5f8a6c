Spare cells and decap
=====================

Release 1.0 had no spare cells, so a functional change after tape-out would have needed new base layers,
and the partitions' rows held plain fill only. Both levels now carry spare groups, fixed before global
placement, and the partitions get decap before detailed routing. The plan's section *Spare cells and
decap* describes the group and the placement rule. This record gives the runs.

Placement and reach
-------------------

``flow/scripts/spare_cells.tcl`` runs at the start of placement (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) at
both levels, and ``flow/scripts/spare_clocks.tcl`` joins each spare flop to a clock after the first
global placement, just before the chains are stitched. ``make check-spares`` measures, on each level's
final DEF, the Manhattan distance from the centre of every placed logic cell (fill, decap, antenna and
spare cells aside) to the outline of the nearest group. Figures of the delivered layouts:

=============================  =================  =================
figure                         hacc_partition     hacc
=============================  =================  =================
groups on the grid             26                 76
groups for coverage            19                 36
spare cells                    675                1,680
logic cells measured           10,709             28,078
worst distance                 140.79 um          245.67 um
limit                          150 um             250 um
=============================  =================  =================

``make check-spares-fails`` removes from the partition's final DEF the group that serves the most cells
(group 12, 1,423 cells) and must then fail. It does.

The first grid took every grid point to the nearest free footprint within half a pitch, and points on
macros were pulled into the rows around them. That gave 35 groups a partition with a worst distance of
166.77 um at the port registers below bank A lo, and 111 at the top. Dropping the points on macros and
covering the rest by samples, as the plan now describes, gave the counts above. The plan's first
estimate (24 and 50) assumed that each group reaches a whole diamond. A trial of the top that placed
groups only where a trial global placement put logic and pins gave 50 groups, but the repair and
clock-tree buffers that come later stood up to 946 um from a group, so the groups cover every row. The
pictures show the groups in red, their reach as dark outlines, the logic cells in blue and the macros in
grey (``make spare-pictures``):

.. image:: hacc_partition_spares.png
.. image:: hacc_spares.png

Spare clocks
------------

Which clock net a spare flop joins decided both the top's clock tree and the idle power. Each layout was
timed with ``signoff run --only slack`` and its power measured with ``make check-power`` on the same
outputs:

=========================================  ============  ===========  ===========  ===========
spare flops' clock, tree buffers           top mean      top rst_n    top hold     idle cells
                                           arrival       (slow)       (fast)       / full load
=========================================  ============  ===========  ===========  ===========
release 1.0, no spares                     3.03 ns       +0.280 ns    +0.072 ns    10.3%
no spares, per-corner views                3.23 ns       +0.064 ns    +0.061 ns    --
nearest flop's net at both levels          --            -0.530 ns    --           --
root net at both levels                    3.39 ns       -0.104 ns    +0.064 ns    16.0%
root net at both levels, buf_8/buf_16      3.14 ns       +0.148 ns    +0.046 ns    17.2%
partition nearest, top root, buf_8/buf_16  --            +0.092 ns    +0.079 ns    14.1%
=========================================  ============  ===========  ===========  ===========

rst_n is bounded at 8 ns from an input delay of 4.35 ns that counts from the mean clock arrival of the
core registers, so the top's insertion delay comes straight off that budget. The top's layout without
spares but with the partitions' per-corner views already lost 0.2 ns of it, since the tree builder's
result moves by that much with small changes of its sinks. At the top, many groups stand where no flop is
near, and a spare that took its nearest flop's net stretched that unit's gated branch (the matcher's)
across the die. The whole sign-off run on that layout (top-spare1) failed slack at slow::

    fail recovery/func/slow_1p08V_125C: -0.52991 ns (at least 0), rst_n to
      u_clock_reset.u_core_ready_sync.data_out$_DFF_PN0_/RESET_B; 4 of 725 endpoints miss

The top's spares therefore take their clock's root net, and the tree takes ``sg13g2_buf_8`` and
``sg13g2_buf_16`` only, since drive 1 and 4 buffers in its trunk cost about 0.19 ns a stage. In the
partitions the root gate's net runs whenever the block is enabled, and spares on it kept that tree
running while the block idles, 1.78 mW a partition against 1.13 mW with the spares on their nearest
flop's branch. The partitions' spares take their nearest flop's net.

The delivered layouts are the last row (runs part-spare5 and top-spare5). The margins of release 1.0
are not all restored: rst_n at slow keeps +0.092 ns of its +0.280 ns, and the partition's worst hold,
at its ``zone_weight`` and ``hist_in_data`` port registers at fast, is +0.088 ns against +0.105 ns. The
partition's port budgets count from the register nearest its tree's mean arrival, which is now on the
output port's gated branch and reaches the clock 66 ps before the input port registers (0.808 against
0.874 ns at fast).

Decap
-----

``flow/scripts/partition_decap.tcl`` runs before detailed routing (``PRE_DETAIL_ROUTE_TCL``): a static
analysis of VDD on the placed and globally routed partition, then ``insert_decap`` with a target of
350 pF at 28 fF for ``sg13g2_decap_8`` and 14 fF for ``sg13g2_decap_4`` (an estimate from their gate
area), then the supply connections. It placed 13,067 decap cells in the partition, where 37,472 fill
cells remain. The partition's deck run passed with no marker (run part-spare1, whose layout is the
delivered one, ``drc`` 3 of 3 items, 862 KLayout rules).

Release 1.0 kept decap out of the partitions because decap added with the fill after routing was expected
to break rule M1.b. To find the cause we laid the partition out again with decap as fill after routing
and none before (variant ``decapfill``, ``FILL_CELLS`` of decap_8, decap_4, fill_2 and fill_1): 48,807
decap cells, and the deck gave no marker on any rule, M1.b included (``--only drc``, 717 s, rule M1.b
executed at 23:11:48). So the failure that release 1.0 avoided was not reproduced with this flow, whose
signal routing starts on Metal2. The decap stays before detailed routing, where the router sees it.
