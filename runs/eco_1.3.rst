Release 1.3: the ECO rehearsal
==============================

The rehearsal turns on one spare clock gate of the head's top by metal only, on its routed, filled
layout (run top-d1000s on part-g8), and measures what that costs. It is a scratch change and is not
part of any release. The runs are:

- run eco13: ``make eco-rehearsal`` (change, spliced route, final report and GDS, about 80 s), then
  ``signoff run signoff/hacc_eco_rehearsal.toml --only frozen,electrical,parasitics,clocks,goals
  --out build/signoff/eco_rehearsal_frozen -j 4``;
- run eco13-pw: ``make eco-rehearsal-power``, the power check's session on eco13's netlist and
  parasitics with every spare region of both levels turned on by itself;
- run eco13-clk: ``make eco-rehearsal-arrival``, the flat session of both levels at slow and fast;
- run eco13-goals: the same configuration with ``--only frozen,goals`` once the goals were corrected;
- ``make eco-rehearsal-fails``, every check of the rehearsal on its bad inputs (6 min).

The change
----------

The gate is chosen by rule: of the gates on ``clk``, the one whose region has the most tree cells,
then the most spare flops. Its clock should cost the most to turn on and its tree spans furthest. On the head's top that is ``spare_gate_03`` in the
south-east corner, with 17 spare flops and 22 tree cells (``build/eco_rehearsal/eco/regions.tsv``).
Run eco13-pw confirms it as the top's most costly region.

``GATE`` leaves ``spare_gate_03_enable``, which keeps the tielo's output alone and loses its wiring,
and joins the new net ``spare_gate_03_enable_high`` on the tiehi's output. The scratch route took 6.1 s
of detailed routing and laid 20 um of wire. The route's own check against the base:

::

   ok   30004 unchanged nets equal to the base, connections and wiring
   ok   2 nets with wiring changed from the patched DEF, 2 rows in the changes
   layers that differ between base and final, with wiring items added or removed: Metal1 2, Metal2 10, Metal3 3, Via1 2, Via2 2
   ok   spare_gate_03_enable: 6 items removed, 0 added, on Metal1 Metal2 Via1
   ok   spare_gate_03_enable_high: 0 items removed, 7 added, on Metal1 Metal2 Metal3 Via1 Via2
   ECO: no design rule violation in the changed region (1 boxes)
   ECO: check_antennas gives 0 violations

The flat and power sessions first stopped on the rehearsal's netlist, since the tielo's output kept a
net without wiring and so without parasitics. They now count a driver whose net has no other pin as
open, as they did an unconnected output, in line with sign-off's parasitics check, which judges
loaded nets only.

Sign-off on the rehearsal
-------------------------

=============  ======  ==================================================================================
check          result  detail
=============  ======  ==================================================================================
frozen         PASS    15 of 15 items: ports, pins, pin order, outline, placement, base layers, clock
                       tree, and Via3 to TopMetal2 with 0 changes
electrical     PASS    19 of 19 items; worst fanout 8 (limit 8), worst slew 0.447 ns of 0.595 ns at slow,
                       no port without a buffer
parasitics     PASS    0 of 29,980 loaded nets without parasitics at each corner
clocks         PASS    16 of 16 items; ``clk`` port skew 0.175 ns of 0.5 ns at slow, clock slew 44 ps
goals          FAIL    ``cells_added`` 1 against 0 (see below), and no figure for the bench, die area
                       or power goals in a partial run
=============  ======  ==================================================================================

The frozen check's figures are ``cells_added`` 1, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, and ``nets_rerouted`` 2. The added cell is the tiehi: it drove nothing in the
base, and the check counts it once it drives ``GATE``. Its place, name and master are the base's, and
the placement and base-layer items pass. Run eco13 held ``cells_added`` to 0 and failed that goal.
The configuration's goals now hold it to exactly 1 and ``nets_rerouted`` to 2, and run eco13-goals
(``--only frozen,goals --out build/signoff/eco_rehearsal_goals``) passed the five goals of the change,
7 of 11 items in all. The other four are the locked goals on the bench, die area and power, which a
partial run has no figure for.

Clock arrival of the region
---------------------------

Run eco13-clk, mode ``func``, against the 653 registers on ``clk`` within 250 um of one of the
region's flops (most of them in ``u_partition3``), rising edge, in ns:

======  =====  ===========================  ============================  ===================
corner  edge   region (17), min/mean/max    around (653), min/mean/max    difference of means
======  =====  ===========================  ============================  ===================
slow    late   2.958 / 3.041 / 3.073        2.974 / 3.044 / 3.204         -0.003
slow    early  2.676 / 2.752 / 2.781        2.691 / 2.754 / 2.898         -0.003
fast    late   1.257 / 1.291 / 1.304        1.251 / 1.282 / 1.327         +0.009
fast    early  1.137 / 1.168 / 1.180        1.132 / 1.160 / 1.200         +0.008
======  =====  ===========================  ============================  ===================

The region's flops lie inside the spread of the flops around them at both corners. The timer saw the
same arrivals before the change, since the constraints hold every spare gate's ``GATE`` at 1.

Power of one region
-------------------

Run eco13-pw, typical corner, on the bench's activity of the head's power check (231.22 mW for the
block at full load, 10.81 mW at idle). The bench holds every spare clock still, so each region's clock
pins take the activity of its gate's clock input, one region at a time. The design's total with
``spare_gate_03`` on rose by the same 0.451 mW as its region's cells, at full load and at idle.

Added power in mW, each region on by itself. The partition's regions gave the same figures in all four
instances, and the table gives ``u_partition0``'s.

============================  =====  =====  ==========  =========  =========
region                        clock  flops  tree cells  full load  idle
============================  =====  =====  ==========  =========  =========
top ``spare_gate_00``         clk        3           5      0.092      0.092
top ``spare_gate_01``         clk       12          14      0.291      0.291
top ``spare_gate_02``         clk       18          15      0.423      0.423
top ``spare_gate_03``         clk       17          22      0.451      0.451
top ``spare_gate_04``         clk       12          14      0.292      0.292
top ``spare_gate_05``         clk       16          14      0.387      0.387
top ``spare_gate_06``         clk       15          16      0.381      0.381
top ``spare_gate_07``         clk        8          15      0.266      0.266
top ``spare_gate_08``         hclk      11          28      0.247      0.247
partition ``spare_gate_00``   clk        4           6      0.084      0.084
partition ``spare_gate_01``   clk        4           6      0.078      0.078
partition ``spare_gate_02``   clk        5           4      0.076      0.076
partition ``spare_gate_03``   clk        7           9      0.123      0.123
partition ``spare_gate_04``   clk        5           7      0.093      0.093
partition ``spare_gate_05``   clk        2           1      0.025      0.025
partition ``spare_gate_06``   clk        9           6      0.111      0.111
partition ``spare_gate_07``   clk        9           7      0.113      0.113
============================  =====  =====  ==========  =========  =========

A top region costs the same at idle as at full load, because ``clk`` runs in both windows, and so does a
partition region, whose gate hangs on the root gate's net. With ``spare_gate_03`` on, the block's
idle standard-cell power rises from 10.80 to 11.25 mW against 93.49 mW at full load, and the idle ratio
from 11.6% to 12.0%. A partition change with its largest region on adds 4 x 0.123 = 0.493 mW to the
block, and the ratio becomes 12.1%.

On the release 1.3 top (run eco13f)
-----------------------------------

The rehearsal ran again on the release candidate (part-bi2 with top-cg3, commit 8131890): ``make
eco-rehearsal ECO_THREADS=2`` (the route on two threads, beside a sign-off run), the same sign-off
run without the goals, then ``make eco-rehearsal-power
eco-rehearsal-arrival``. The rule picked ``spare_gate_03`` again, on ``clk``. The top now has 10 spare
gates (9 on ``clk``, 1 on ``hclk``), since the gates' regions follow the new placement.

- Sign-off: frozen 15 of 15, electrical 19 of 19, parasitics 3 of 3 and clocks 16 of 16 pass.
- Arrival, late edge: at slow the region's 17 flops at 2.850 / 2.885 / 2.900 ns against
  2.823 / 2.910 / 3.041 ns at the 682 registers around them (-0.025 ns between the means), at fast
  1.239 / 1.261 / 1.275 ns against 1.241 / 1.282 / 1.336 ns (-0.021 ns).
- Power: ``spare_gate_03`` adds 0.485 mW at full load and at idle (the block from 222.889 to
  223.374 mW, idle from 7.595 to 8.080 mW, the idle ratio from 8.5% to 9.1%), the other top regions
  0.092 to 0.365 mW. The largest partition region (``spare_gate_03``) adds 0.129 mW an instance,
  0.514 mW for the block.

Release 1.3 stays below its goals by more than that: the partition at 50.04 mW against 51.0 mW less
0.129 mW, and the block at 225.53 mW by sign-off's figures against 232.0 mW less 0.514 mW.

On the head's top (run eco-int1)
--------------------------------

The top of run top-int1 (the intensity inputs' buffers at their pins) was laid out again, so the
rehearsal ran once more on it: ``make eco-rehearsal`` (110 s), then the same sign-off run with the
goals. The rule picked ``spare_gate_03`` on ``clk`` again; the change added one cell (the tiehi's new
net) and rerouted 2 nets.

- Sign-off: frozen 15 of 15, electrical 19 of 19, parasitics 3 of 3 and clocks 16 of 16 pass. The
  goals check passed the change's own seven items and stopped as an error on the four locked goals
  whose figures a partial run does not measure, as in run eco13.
- Power (``make eco-rehearsal-power``): ``spare_gate_03`` adds 0.467 mW at full load, the other top
  regions up to 0.364 mW; the largest partition region (``spare_gate_03``) adds 0.129 mW an instance.
  The block at 226.15 mW by sign-off stays below 232.0 mW less 0.514 mW.
- Arrival, late edge (``make eco-rehearsal-arrival``): at slow the region's 17 flops at 2.768 / 2.799 /
  2.815 ns against 2.694 / 2.797 / 2.936 ns at the 682 registers around them (+0.002 ns between the
  means), at fast 1.154 / 1.175 / 1.189 ns against 1.147 / 1.204 / 1.266 ns (-0.029 ns).

On the top after the port mends (run eco-pf1)
---------------------------------------------

The top was laid out again on the mended RTL (run top-pf1, run record *Port faults after release 1.3*),
so the rehearsal ran once more: ``make eco-rehearsal``, then ``signoff run
signoff/hacc_eco_rehearsal.toml --only frozen,electrical,parasitics,clocks,goals --out
build/signoff/eco_rehearsal_frozen -j 4``. The rule picked ``spare_gate_03`` on ``clk`` again (17 flops,
22 tree cells); ``cells_added`` 1, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0,
``nets_rerouted`` 2, and the route check ended with 0 failed.

- Sign-off: frozen 15 of 15, electrical 19 of 19, parasitics 3 of 3 and clocks 16 of 16 pass. The
  goals check passed the change's own seven items and stopped as an error on the four locked goals
  whose figures a partial run does not measure, as in run eco13.
- Power (``make eco-rehearsal-power``): ``spare_gate_03`` adds 0.454 mW at full load and at idle, the
  other top regions up to 0.367 mW; the largest partition region (``spare_gate_03``) adds 0.129 mW an
  instance. The block at 226.53 mW by sign-off (run top-rec-pf1) stays below 232.0 mW less 0.454 mW.
- Arrival, late edge (``make eco-rehearsal-arrival``): at slow the region's 17 flops at 2.887 / 2.976 /
  3.011 ns against 2.886 / 2.984 / 3.120 ns at the 682 registers around them (-0.007 ns between the
  means), at fast 1.254 / 1.291 / 1.304 ns against 1.274 / 1.314 / 1.367 ns (-0.022 ns).

What was not checked
--------------------

- Only frozen, electrical, parasitics, clocks and goals ran; slack, equivalence, DRC, LVS, the power
  and IR checks and the rest of a whole sign-off run were not run on the rehearsal.
- The goals check cannot pass in a partial run, for want of the locked goals' figures; the change's
  own five goals passed in run eco13-goals.
- The power of each region comes from the bench's activity of the base with the region's clock pins
  set by hand, not from a simulation of the rehearsal's netlist. The flops' data pins stay still,
  as they are tied.
- The partition's figures come from each instance inside the block's session; no partition was
  changed, and its frozen and electrical checks were not run.
- The power session's own checks (a region adding no power, a design total that differs from the
  region's cells) and the arrival's missing-neighbour check were not seen to fail on a bad input. The
  tie checks of both sessions and every route check were (``make eco-rehearsal-fails``).
- The antenna fault of ``make eco-rehearsal-fails`` also cuts the via down to the tie, because the
  tie's diffusion on Metal1 protects every wire of its net: 1,500 um of Metal3 on the whole net gave
  no violation.
- A partition region's clock arrival, the ``hclk`` region's arrival, and the project's own checks
  (placed cells, spare list, scan shift) on the rehearsal's netlist were not run.
- ``make eco-rehearsal-fails`` ran on the rehearsals of the tops of runs top-d1000s, top-cg3 (run
  ecof13) and top-pf1 (run ecof-pf1), not on that of top-int1.
