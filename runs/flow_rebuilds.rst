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

Not covered by these runs: the layout flow's own stages (floorplan to route), which were still redone
by the dates that its own make compares (see the next section), and the top's final GDS, which was not
in the copied folder.

The flow's own steps
--------------------

Every step of the layout flow is now decided the same way. Our make include calls the flow's make on
the step's own ``do-`` target, which checks no dates, and only when the step's stamp (``STEP.sha256``
beside the flow's results) differs from the checksums of what the step reads, when one of its results
is missing, or when the step before it is redone. A stamp holds the router's version and thread count
and one checksum line for each input:

- the results that the step loads (for ``1_synth``, the netlist and constraints that the flow's copies
  are made from)
- the level's ``config.mk``, the platform's settings and ``setRC.tcl``, the flow's shared scripts and
  the LEF and Liberty files of every corner, which for the top include the partition's views
- the flow's script of the step and every file named by its ``PRE_`` and ``POST_`` hook settings (for
  example ``PRE_GLOBAL_PLACE_TCL`` for ``3_3_place_gp``) or by the step's other settings
  (``MACRO_PLACEMENT_TCL``, ``PDN_TCL``, ``FASTROUTE_TCL``, the merge's GDS files and so on)
- the project scripts that those hooks source, the files named by the settings that these read (the
  clock tree step reads the constraints through ``HACC_FLOW_SDC``), and the files that the project's
  constraints source

The hooks are found from the settings as the flow's make sees them, so a new hook named in a level's
``config.mk`` is keyed in its step without a change to the include. With ``PRE_GLOBAL_PLACE_TCL``
added to the partition's ``config.mk`` for a new script, that script was among the inputs of
``3_3_place_gp`` and of no other step (checked on the list of inputs, not built). The stamp is removed before a step
runs and written once it has passed. The GDS merge is the last step (``6_1_merge``) and its stamp
replaces ``6_final.gds.sha256``. The steps of a target are decided when its recipe is expanded, so
``make -n`` shows the decision, and a later target is decided after the earlier ones have run. A step
that is redone with a byte-identical result therefore leaves the next step current.

We built both levels from their netlists in our own build folder, the partition on its pinned 4
threads and the top on 4 (``FLOW_THREADS_hacc=4``) in place of its pinned 8 to stay within our share
of the machine. The top's databases are therefore not the delivered ones, and every comparison below
is between builds on 4 threads. All times are wall clock for ``make all FLOW_THREADS_hacc=4``.

=========================================================  ===========================  ========  ===========
change before ``make all``                                 flow steps redone            kept      time
=========================================================  ===========================  ========  ===========
``make flow-clean``                                        all 34                       0         2 min 30 s
none                                                       none                         34        17.5 s
both levels' build folders restored with ``cp -r``, then   none                         34        22.7 s
every file of the checkout touched
a comment in ``partition_diodes.tcl``, then every file of  top ``5_1_grt``              33        26.8 s
the build touched
the diode instances renamed in ``partition_diodes.tcl``    top ``5_1_grt`` to           28        54 s
                                                           ``6_1_merge`` (6)
the same, undone                                           the same 6                   28        57 s
``set_load`` on ``hist_out_*`` from 0.010 to 0.012 in the  top, all 17                  17        1 min 36 s
top's constraints
the same, undone                                           top, all 17                  17        1 min 33 s
a comment in ``partition_pdn.tcl``                         partition                    33        20.6 s
                                                           ``2_4_floorplan_pdn``
an ``error`` command at the head of                        make stops in top            --        --
``partition_diodes.tcl``                                   ``5_1_grt``, no stamp left
the same, undone                                           top ``5_1_grt``              33        --
=========================================================  ===========================  ========  ===========

The restored case was made with these commands, the first in the build folder and the others in the checkout::

    mv hacc hacc_partition ../moved/ && cp -r ../moved/hacc ../moved/hacc_partition .
    find . -path ./.git -prune -o -path ./build -prune -o -type f -print | xargs touch
    make -n all FLOW_THREADS_hacc=4
    make all FLOW_THREADS_hacc=4

In the restored case, synthesis still ran by date (0.8 s and 3.6 s) and wrote the same netlists, and
the flow kept every step. Each kept step prints one line, for example::

    hacc 4_1_cts: inputs unchanged, kept

Under the date rules the flow's own make would have redone ``2_2_floorplan_macro`` to ``6_report`` of
the partition and every step of the top in the restored case (``make -n finish`` of the flow at each
level). In the case of the comment with a newer build, it would have redone nothing and kept a step
whose hook had changed.

The full build through the ``do-`` targets gave every database, constraints file, DEF, netlist and
SPEF byte for byte equal to the build made just before it through the flow's date-based targets (35
files of the partition, 34 of the top). The results after the renamed diodes are byte for byte those
of a full rebuild of the top from the same sources (``rm -rf build/hacc/flow``, then ``make all``), 34
of 36 files. The two that differ are the GDS files, which the merge stamps with the time of writing.
Both undone cases returned the top to the first build byte for byte, GDS aside. For the partition's
GDS we compared the records of two merges. Only the 208 library and structure headers differ, which
hold the dates, so a redone partition GDS step also redoes the top's merge copy and GDS step (about
10 s).

``make -n`` can only see the first step whose inputs change. Every later step is listed as redone,
because its inputs are not known before the run (the comment in ``partition_diodes.tcl`` listed
``5_1_grt`` to ``6_1_merge``, and the real run redid ``5_1_grt`` only). For the same reason a dry run
shows the top as kept when the partition's steps would be redone and give new views.

A build from before these stamps has none, so ``make flow-stamps`` writes them for a build whose
results are known to belong to their sources. We used it once, after the constraint sources were added
to the stamps (16 s), and ``make -n all`` then kept all 34 steps.

Open points and weaknesses:

- A level's ``config.mk`` is keyed whole, so any setting redoes the level from ``1_synth``. The
  constraints enter at ``1_synth`` too, so a constraint change redoes every step of its level.
- Scripts sourced by a hook are found only through ``$::env(HACC_SCRIPTS)/NAME``, and the files that a
  hook reads only through a setting that it reads as ``$::env(NAME)``. A path built another way is
  not keyed.
- The installed flow is keyed in part: the step's script, ``load.tcl``, ``util.tcl``,
  ``read_liberty.tcl``, the platform's ``config.mk`` and ``setRC.tcl``, and the router's version
  string. The flow's Makefile and utilities (for example the GDS writer) are not.
- ``TYP_LIB_FILES`` is keyed in every step, although the flow's steps read only the slow and fast
  corners.
- Synthesis is still redone by date, and the stage check of each level (``check_stage.tcl``) runs on
  every call, as before. A call with nothing to redo took 17.5 s against 14.2 s under the date rules,
  mostly for the checksums of the inputs (0.9 GB at the top, 0.3 GB at the partition) and one call of
  the flow's make per level to read its settings.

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
