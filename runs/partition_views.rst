Partition views by corner
=========================

The top reads the partition through its LEF and three Liberty views, one a corner. Until now all three
views were written from one SPEF, the flow's final report of the partition, which the router extracted
with the kit's nominal rules. Sign-off extracts the same rules in OpenROAD and scales the wire
capacitance by 1.12 at slow and 0.88 at fast through the SPEF's capacitance unit. The slow and fast
views therefore carried the typical wire load. All three also carried the router's own extraction,
which on the partition's final DEF gives 2.9% more capacitance than sign-off's (5.9% at the median
net, 0.5% to 17.3% from the 10th to the 90th percentile).

Fix
---

``hacc_partition-parasitics`` now extracts each corner in a session of its own, in OpenROAD, from the
partition's final DEF with the kit's rules, and writes that corner's capacitance unit into the SPEF.
``hacc_partition-views`` then writes each corner's view from its own SPEF, again one session a corner.
Both steps keep their content stamps, and the views' stamp now holds the three SPEFs. The three SPEFs
equal sign-off's own ``parasitics/CORNER.spef`` of the partition byte for byte but for the date line.

A first version extracted each corner with the router. Its views moved the top's boundary hold at fast
further from flat timing than before (table below, column "router"), which is why OpenROAD extracts.

Total wire capacitance of the partition, in pF (sum of the SPEFs' net totals, times the unit):

=================  ========  =====================  ==========
corner             sign-off  release 1.0 views      now
=================  ========  =====================  ==========
slow_1p08V_125C    140.31    128.86                 140.31
typ_1p20V_25C      125.28    128.86                 125.28
fast_1p32V_m40C    110.25    128.86                 110.25
=================  ========  =====================  ==========

The slow view's clock insertion delay (``max_clock_tree_path`` at the smallest slew) rose from 1.752 to
1.870 ns, the typical one from 1.115 to 1.158 ns and the fast one from 0.746 to 0.757 ns. The top's
flow sizes the delay ahead of each partition's ``clk`` pin from the slow figure, so the next layout of
the top will balance against the new one.

Runs
----

All runs used release 1.0's layouts of both levels (the partition of run part-nwell and the top of run
top-strip, rebuilt from main), with only ``build/hacc_partition/views`` changed between them::

    make -f tools/flow.mk hacc_partition-views
    signoff run signoff/hacc.toml --only slack -j 4 --out build/signoff/views-top-before   # release 1.0 views
    signoff run signoff/hacc.toml --only slack -j 4 --out build/signoff/views-top-after    # per-corner views
    signoff run signoff/hacc_partition.toml --only slack -j 4 --out build/signoff/views-part
    make check-flat-timing FLAT_SIGNOFF_TOP=build/signoff/views-top-after \
      FLAT_SIGNOFF_BLOCK=build/signoff/views-part CHECK_THREADS=4

Each sign-off run took about 110 s, the flat check 154 s. The partition run gave 0.729 ns setup and
0.105 ns hold, as release 1.0 did.

Worst slack of the top
----------------------

Mode func, in ns, setup / hold:

=================  ====================  ====================  ====================
corner             release 1.0 views     per-corner views      flat
=================  ====================  ====================  ====================
slow_1p08V_125C    +0.280 / +0.265       +0.280 / +0.265       +0.280 / +0.265
typ_1p20V_25C      +1.527 / +0.153       +1.527 / +0.153       +1.534 / +0.149
fast_1p32V_m40C    +2.224 / +0.072       +2.224 / +0.072       +2.232 / +0.065
=================  ====================  ====================  ====================

The worst paths lie in the top's own logic, so the views do not move them. The top's hold at fast stays
7 ps above flat timing, on the top's input path from ``intensity_valid`` (run record *Flat timing and
clock trees across the levels*). Mode shift gave the same figures in both sign-off runs (+2.956 /
+0.294, +5.032 / +0.155 and +6.171 / +0.072 ns).

Paths across the partition boundary
-----------------------------------

The flat check now also prints the worst setup and hold of the paths into and out of the partition
instances, in each clock's group (``FLAT boundary`` lines). On the sign-off side the same figures come
from ``timing/func/CORNER/sta.tsv``: the least slack of the setup, hold, output setup and output hold
rows whose end point (into) or start point (from) is a partition pin. Two kinds of row are left out
there, because flat timing has no path of that kind: ``rst_n``, whose recovery check the views carry
as a setup arc, and the gated scan outputs, which the views time from the clock while func mode holds
them at 0.

Mode func, in ns ("router" is the first version, each corner extracted by the router):

=================  ===========  ===========  ======  =========  ======
corner             check        release 1.0  router  now        flat
=================  ===========  ===========  ======  =========  ======
slow_1p08V_125C    into setup   1.495        1.472   1.498      1.493
slow_1p08V_125C    into hold    0.521        0.475   0.434      0.438
slow_1p08V_125C    from setup   2.512        2.376   2.370      2.377
slow_1p08V_125C    from hold    0.917        1.003   1.021      1.018
typ_1p20V_25C      into setup   2.493        2.493   2.526      2.529
typ_1p20V_25C      into hold    0.293        0.293   0.248      0.246
typ_1p20V_25C      from setup   3.992        3.992   3.959      3.957
typ_1p20V_25C      from hold    0.570        0.570   0.598      0.601
fast_1p32V_m40C    into setup   3.044        3.047   3.071      3.077
fast_1p32V_m40C    into hold    0.162        0.180   0.134      0.130
fast_1p32V_m40C    from setup   4.303        4.347   4.307      4.303
fast_1p32V_m40C    from hold    0.364        0.328   0.363      0.368
=================  ===========  ===========  ======  =========  ======

With the per-corner views every boundary figure lies within 6 ps of flat timing. With release 1.0's
views the boundary read up to 83 ps optimistic on hold (slow, ``hist_in_data[355]`` into partition 3)
and 135 ps optimistic on setup (slow, partition 2's ``bist_fail[2]`` to the AHB read data). None of
them bound the top.

Not checked
-----------

- The top was not laid out again with the new views. Its next layout will add fewer delay buffers
  ahead of the partitions' clock pins (see the insertion delay above), and its own sign-off is still to
  be run.
- The sign-off side of the boundary table is read from ``sta.tsv``, which keeps one path an end point.
  An end point at the top whose worst path starts elsewhere hides a partition output's path there.
- The boundary figures of mode shift were not compared with flat timing.
