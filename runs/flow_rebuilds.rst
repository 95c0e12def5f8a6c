Rebuilds on content and the partition floorplan from its rows
=============================================================

Rebuilds
--------

The final GDS of each level, the partition's views for the top and the two GDS copies for the top's
merge were redone when an input's file date was newer than the output (``-nt`` and ``find -newer`` in
the flow's make include). A restored build folder or a fresh checkout gives dates in no useful order, so
a step could be redone for nothing, or kept although its input had changed. Each of these steps now
keeps the sha256 of its inputs in a stamp beside its outputs (``6_final.gds.sha256``,
``views/inputs.sha256``, ``merge/*.sha256``) and is redone only when they differ or an output is
missing. The target names and outputs are unchanged. ``make flow-stamps`` writes the stamps for a build
whose outputs are known to belong to their inputs, such as the delivered one.

We copied the delivered partition build and the top's merge folder into a build folder of our own
(``cp -a``), ran ``make -f tools/flow.mk flow-stamps`` there and then
``make -n -f tools/flow.mk hacc_partition-views hacc-merge-gds`` after each change below. Each change was
undone before the next.

=====================================================  ==================================================
change                                                 what the dry run redoes
=====================================================  ==================================================
none                                                   nothing
dates of the views, copies and GDS set to 2020, of     nothing
``5_route.odb``, ``6_final.odb`` and ``6_final.sdc``
to now
one line added to ``6_final.sdc``                      the partition's views
one byte added to ``5_route.odb``                      the partition's finishing (and, once it has run,
                                                       whatever its new outputs change)
one byte added to the partition's ``final.gds``        the merge copy of the partition
=====================================================  ==================================================

Under the date rules the second row would have redone the partition's finishing, its views and both
merge copies. With nothing changed each step prints its decision, for example::

    echo "hacc_partition-views: final database, parasitics and constraints unchanged, views kept"

We then ran ``make -f tools/flow.mk hacc_partition-views hacc-merge-gds`` in the same folder for real, on
3 threads. The layout flow's own make redid every stage from ``2_2_floorplan_macro`` to
``5_3_fillcell`` (25 s), since it compares dates and the macro script had just been edited (below).
Every database came out byte for byte the delivered one, ``5_route.odb`` included, so the stamps kept
the finishing, the views and both merge copies, and each step printed that its inputs were unchanged.

Not covered: the layout flow's own stages (floorplan to route) are still redone by the dates that its
own make compares, and the top's final GDS was not in the copied folder, so its stamp was not tried.

Partition floorplan from the rows
---------------------------------

``flow/scripts/partition_macros.tcl`` typed the site width (0.48 um) and the row height (3.78 um). It now
reads both from the floorplan's first row, as it already found the banks and the core by query. We ran
the partition's flow from the delivered netlist (``synth.v`` of run part-nwell) through the floorplan in
a build folder of our own on 3 threads (``make -f tools/flow.mk hacc_partition-floorplan``). Every
database from ``1_synth.odb`` to ``2_floorplan.odb`` is byte for byte the delivered one, and the banks
stand where the delivered final DEF has them. The real run above, with the same script, also repeated
the routed partition byte for byte.

==========  ===========  ===================  ===========
bank        orientation  lower left, um       final DEF
==========  ===========  ===================  ===========
A lo        MX           (99.78, 616.14)      FS, same
B lo        R0           (99.78, 850.50)      N, same
A hi        MX           (99.78, 1,047.06)    FS, same
B hi        R0           (99.78, 1,281.42)    N, same
==========  ===========  ===================  ===========

The script asks for x = 99.36 um (``banks placed at x 99.36, logic region 612.4 um high`` in both logs),
and the macro placement command puts the banks at 99.78 um in both runs.
