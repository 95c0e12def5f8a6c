Hand-off views of both levels
=============================

``make handoff HANDOFF_VARIANT_hacc=strip`` built the views of both levels into ``build/handoff`` from
the delivered layouts, the top of run top-strip and the partition of run part-nwell, and from their
sign-off runs. The top's final database sits in flow variant ``strip``, whose DEF is the one sign-off
read. The base variant holds an older top, and ``handoff-database`` stops on it. From an empty
``build/handoff`` the target took 11 s on 3 threads (each of the top's three Liberty sessions about
3 s). A second call copied nothing and ran only the manifest and the check.

What was built
--------------

=======================  ==================================================  =================================
view                     hacc_partition                                      hacc
=======================  ==================================================  =================================
GDS                      the partition's final GDS (cells and its 4 banks)   the whole die, with the four
                                                                             partitions and the 4 top SRAMs
LEF                      the views sign-off read (router's abstract)         router's abstract of the final
                                                                             database, VDD and VSS with six
                                                                             TopMetal2 taps each
Liberty slow, typ, fast  the views sign-off read                             one router session a corner,
                                                                             that corner's sign-off parasitics
netlists                 sign-off's final.v and final.pg.v                   the same
SPEF                     sign-off's, at slow_1p08V_125C, typ_1p20V_25C and   the same
                         fast_1p32V_m40C
SDC                      func and shift as read, and the timer's resolved    the same
                         form at the slow corner
scan chains              2 chains, 736 and 735 flops, on ``clk``             13 chains
=======================  ==================================================  =================================

The manifest (``build/handoff/MANIFEST``) lists 30 files with their SHA-256 and the commit. The first
run was made before the hand-off files were committed and said ``tree modified``. It was repeated from an
empty ``build/handoff`` on commit acd8c53 with a clean tree, in 10 s, and the manifest says ``tree
clean``.

Checks
------

``make check-handoff`` passed on both levels:

    hand-off hacc_partition: 264 port bits, 8 buses, LEF 983.04 x 1477.98 um, 3 Liberty models
    PASS hand-off hacc_partition: ports, directions, buses, supplies and outline agree
    hand-off hacc: 1084 port bits, 10 buses, LEF 4979.52 x 2494.8 um, 3 Liberty models
    PASS hand-off hacc: ports, directions, buses, supplies and outline agree

``make check-handoff-fails`` broke four of the partition's views (the LEF 0.48 um wider and without
``scan_in[0]``, ``bist_done`` an input in the slow Liberty, ``zone_weight`` one bit narrower in the
supply netlist), and the check failed on each of the four. The scan list repeats the chain lengths of
the sign-off scan check (10,366 flops on 13 chains), and every flop of a chain was traced back to one
clock port.

Port budgets from the top's Liberty models
------------------------------------------

``make handoff-budgets`` reads each corner's model of ``hacc`` into OpenSTA (``sta``) with the kit's
cells, as one instance in a harness netlist, under ``constraints/hacc.func.sdc``. The worst setup and
hold slack at every port is set beside the worst slack that sign-off timed for paths from or to that
port (sign-off's ``timing/func/CORNER/sta.tsv``).

The first harness kept its clocks ideal and let ``at_mean_arrival`` answer the bare clock. The models
came out up to 0.51 ns optimistic on the inputs in ``clk``. Tracing ``hist_in_data[50]`` at the slow
corner in a rerun of sign-off's timing and in the harness showed the cause in two parts, neither of
them in the model:

- Sign-off launches the input at the late clock arrival of its reference register
  (``u_matcher.u_window.g_row[9].next_word[21]$_DFF_P_/CLK``, 3.032 ns) for setup and at the early one
  (2.743 ns) for hold, with the 5% derates and no pessimism removal between that register and the
  capture pin. The harness launched at the clock edge.
- With an ideal clock the timer treats the model's registers as ideal and takes the model's clock tree
  delay off the check: the shortest tree path (2.381 ns) for setup and the longest (2.962 ns) for
  hold. That stood in for the reference arrival, on the optimistic side of it at both checks.

With the clocks propagated and the launch at the clock edge, the model's arc for ``hist_in_data[50]``
gave 6.083 ns of setup and -2.087 ns of hold slack, which are sign-off's 3.045 and 0.663 ns shifted by
exactly the reference arrivals (within 0.006 ns). The model's arcs, with their derates and folded
latency, are right. The harness was not.

The harness now propagates its clocks, times on-chip variation, and counts each budget from the
reference register as sign-off does, late for setup and early for hold at inputs and outputs alike.
A session in ``openroad`` on the hand-off's own netlist and parasitics (``scripts/handoff_reference.tcl``),
with the abstracts loaded so that the helper leaves the macros out of the tree's mean, finds the
registers and their arrivals. Without the abstracts it picked another register, 2 ps away. At every
corner it picked the registers that sign-off named, which the comparison checks:

    REFERENCE clk at u_matcher.u_window.g_row[9].next_word[21]$_DFF_P_/CLK: early 2.7434 late 3.0322 ns
    REFERENCE hclk at u_ahb_slave.hrdata[16]$_DFFE_PN0P_/CLK: early 1.3050 late 1.4424 ns
    BUDGET func/slow: clk counts from u_matcher.u_window.g_row[9].next_word[21]$_DFF_P_/CLK, as in sign-off

``rst_n`` was wrong in the views themselves. The flow's constraints leave ``scan_en`` and ``test_mode``
free, and the model writer keeps no exception with ``-through`` (it warns LPN-0006), so it dropped the
false path through the reset bypass and timed ``rst_n`` to every core flop as in shift. The views are
now written with both pins at 0, as sign-off's func mode holds them. The other ports did not move.

Worst slack of each interface, in ns, sign-off against the model before and after the fix, and the
largest difference at any one port after it:

=============  =====  =============  ===========  ==========  ================  ===========================================
interface      check  sign-off slow  slow before  slow after  typ / fast after  largest difference after, slow / typ / fast
=============  =====  =============  ===========  ==========  ================  ===========================================
histogram in   setup  0.945          1.456        0.950       2.314 / 3.078     +0.006 / +0.005 / +0.005
histogram in   hold   0.521          0.895        0.515       0.288 / 0.156     -0.197 / -0.120 / -0.080
histogram out  setup  3.224          3.307        3.216       3.907 / 4.291     -0.011 / -0.008 / -0.007
histogram out  hold   0.917          1.139        0.922       0.574 / 0.368     +0.006 / +0.005 / +0.004
intensity      setup  1.352          1.857        1.357       2.361 / 2.925     -0.020 / -0.017 / -0.015
intensity      hold   0.294          0.672        0.291       0.152 / 0.071     +0.018 / +0.015 / +0.013
AHB            setup  6.232          6.247        6.237       7.101 / 7.556     -0.018 / -0.016 / -0.011
AHB            hold   0.364          0.338        0.348       0.186 / 0.098     -0.016 / +0.013 / -0.010
test pins      setup  1.017          1.094        1.005       2.213 / 2.900     -0.036 / -0.030 / -0.021
test pins      hold   0.812          1.186        0.805       0.428 / 0.225     +0.034 / +0.023 / +0.016
core reset     setup  0.280          -0.266       1.500       2.314 / 2.768     +1.220 / +0.787 / +0.544
=============  =====  =============  ===========  ==========  ================  ===========================================

Of 2,073 port slacks at each corner, 2 differ by more than 0.05 ns, and ``handoff-budgets`` still fails
(exit 2) on them:

    FAIL budget func/slow: hist_in_valid hold sign-off 1.388 model 1.191 ns
    FAIL budget func/slow: rst_n setup sign-off 0.280 model 1.500 ns

- ``hist_in_valid`` (hold, 0.197, 0.120 and 0.080 ns) is a fault of the reference, not of the model.
  ``sta.tsv`` keeps one path an endpoint, so a port's figure there leaves out every endpoint whose worst
  path starts elsewhere. In the rerun of sign-off's timing at slow, ``report_checks -through
  hist_in_valid -path_delay min`` gave 1.197 ns, at ``u_sequencer.idle_count[0]$_DFFE_PN0P_/D``, against
  the model's 1.191. The comparison does not yet take a port's own worst path from the netlist, so it
  can't tell this case from a real miss.
- ``rst_n`` is a budget that a Liberty model can't express. Sign-off bounds it with an 8.0 ns maximum
  delay without clock latency, while the model's recovery arc folds the capture register's clock
  latency in. The model reads 1.220 ns (slow), 0.787 ns (typical) and 0.544 ns (fast) optimistic, and
  the integration notes tell the chip team to keep 1.22 ns on ``rst_n`` or time it flat.

The tolerance is 0.05 ns. The reference session took about 11 s a corner and the whole target 55 s.
The partition's models were not read back here. Sign-off read those views at the top, and the flat
timing check holds the top against both netlists.

Shift-mode models
-----------------

The hand-off now holds a model of mode ``shift`` for each level at the slow and fast corners
(``LEVEL_shift_slow.lib`` and ``LEVEL_shift_fast.lib``). Each comes from a router session of its own,
like the top's func models: the level's final database, that corner's sign-off parasitics, and the
level's committed shift constraints less ``set_driving_cell``. Those hold ``scan_en`` and
``test_mode`` at 1. The top's sessions read the partition's views that sign-off read in both modes.

The build ran on the layouts of release 1.0 rebuilt from main, with the partition views of run record
*Partition views by corner* and with the sign-off runs of that record (``--only slack``, linked as
``build/signoff-handoff/LEVEL``)::

    make handoff-clean handoff HANDOFF_SIGNOFF=build/signoff-handoff HANDOFF_THREADS=4
    make check-handoff-fails handoff-budgets HANDOFF_SIGNOFF=build/signoff-handoff HANDOFF_THREADS=4

From an empty ``build/handoff`` the hand-off took 24 s and the manifest lists 34 files. The check
passed on both levels, and it now also requires of each shift model a setup and a hold check at every
scan input and a clock-to-output arc at every scan output:

    hand-off hacc_partition: 264 port bits, 8 buses, LEF 983.04 x 1477.98 um, 3 func and 2 shift Liberty models
    PASS hand-off hacc_partition: ports, directions, buses, supplies, scan timing in shift and outline agree
    hand-off hacc: 1084 port bits, 10 buses, LEF 4979.52 x 2494.8 um, 3 func and 2 shift Liberty models
    PASS hand-off hacc: ports, directions, buses, supplies, scan timing in shift and outline agree

The top's slow func model put in place of its shift model failed that rule at ``scan_out[0]`` to
``[4]``, the top's own chains, whose outputs func mode gates (``make check-handoff-fails``). The
partition's func views still time their scan outputs, since the flow writes them with the test pins
free, so the rule can't tell a partition shift model from a func one.

``handoff-budgets`` reads the shift models back in the same harness as the func ones, under the shift
constraints, and compares them with sign-off's ``timing/shift/CORNER/sta.tsv``. The reference session
picked sign-off's registers at both corners and both levels. Worst slack of each interface of the top,
in ns:

=============  =====  ==================  ==================  ===========================
interface      check  sign-off / model,   sign-off / model,   largest difference,
                      slow                fast                slow / fast
=============  =====  ==================  ==================  ===========================
histogram in   setup  36.150 / 36.155     38.279 / 38.283     +0.006 / +0.005
histogram in   hold   0.434 / 0.428       0.134 / 0.129       -0.197 / -0.080
histogram out  setup  38.015 / 38.007     39.092 / 39.086     -0.009 / -0.006
histogram out  hold   1.060 / 1.064       0.381 / 0.384       +0.005 / +0.004
intensity      setup  37.007 / 37.012     38.576 / 38.580     -0.020 / -0.015
intensity      hold   0.294 / 0.291       0.072 / 0.071       +0.018 / +0.013
AHB            setup  37.232 / 37.237     38.551 / 38.556     -0.018 / -0.011
AHB            hold   0.364 / 0.348       0.108 / 0.098       -0.016 / -0.010
test pins      setup  36.043 / 36.052     38.153 / 38.160     -0.036 / -0.021
test pins      hold   0.812 / 0.805       0.230 / 0.225       +0.034 / +0.016
=============  =====  ==================  ==================  ===========================

Of 2,082 port slacks of the top at each corner, only ``hist_in_valid``'s hold differs by more than
0.05 ns, as in mode func and for the same reason (``sta.tsv`` files its worst hold path under another
start point). The partition's models passed at both corners, 522 port slacks each, none more than
0.009 ns from sign-off. The func models gave the same figures as before, with the two known misses at
each corner (``hist_in_valid`` and ``rst_n``), so the target still exits 2. The whole target took 95 s.

Release 1.1 (run rel12)
-----------------------

``make handoff`` on the clean build of run rel12 (commit 768d061) wrote 36 views and their manifest, and its check passed
on both levels, the spare lists included; ``make check-handoff-fails`` failed on each bad view as it
must. ``make handoff-budgets``, with the comparison by pin load added after the run (commit 282bc4b),
took 112 s and exits 2, with the same misses at every model as run top-spare5, whose layout it is:

::

    FAIL budget hacc/func/slow: hist_in_valid hold sign-off 1.446 model 1.257 ns
    FAIL budget hacc/func/slow: rst_n setup sign-off 0.092 model 1.435 ns
    FAIL budget hacc/func/slow: scan_in[9] hold sign-off 1.662 model 1.723 ns
    FAIL budget hacc/func/slow: scan_in[9] setup sign-off 1.222 model 1.153 ns
    FAIL budget hacc/shift/slow: scan_in[9] setup sign-off 36.877 model 36.809 ns
    PASS budget hacc_partition/shift/slow
    PASS budget hacc_partition/shift/fast
    PASS budget hacc/shift/fast

**scan_in[9].** ``make handoff-port-path PORT='scan_in[9]'`` printed its worst paths in the reference
session on the netlist and parasitics, which gave sign-off's slacks to 0.4 ps, and in the harness on the
shift model at slow. The pin stands on the east edge at (4978.92, 1241.52) and its input buffer
``input5541`` by partition 2 at (3563.52, 1512.00), 1,686 um away, so the pin carries 0.27 pF of wire:

==============================================  ============  ============
ns                                              setup (late)  hold (early)
==============================================  ============  ============
port driver, sign-off on the RC wire            0.3966        0.3148
port driver, harness on the lumped pin          0.3323        0.2597
capture side net of wire and buffer, sign-off   0.7537        1.5664
capture side net of wire and buffer, model      0.6208        1.4495
slack, sign-off / model                         36.877 /      1.662 /
                                                36.809        1.723
==============================================  ============  ============

The capture side is the capture clock's latency at the partition's pin, less its setup, less the wire
and input buffer from the port (setup), or plus its hold and uncertainty, less the same wire and buffer
(hold); the model holds it in its arc and the harness's clock pin. Setup slack is the period and
uncertainty plus the capture side less the reference arrival, the external delay and the driver; hold
slack is the reference arrival and the driver less the capture side.

The model lumps the port's wire on its pin, so the harness's driver sees all of it and comes out 0.064
and 0.055 ns faster than sign-off's, which sees the wire's resistance. The model's capture side is
0.133 and 0.117 ns smaller than sign-off's; which part of its arc (the wire's slew, the buffer or the
clock) makes that was not separated. The two do not cancel: setup reads 0.069 ns pessimistic and hold
0.062 ns optimistic. The difference grows with the pin's load, as the listing by load gives for the
top's shift model at slow (``budgets/hacc_shift_slow_loads.txt``):

::

    LOADS hacc/shift/slow scan_in[9]: 0.2745 pF, setup -0.069 ns, hold +0.062 ns
    LOADS hacc/shift/slow intensity_data[49]: 0.1749 pF, setup -0.036 ns, hold +0.034 ns
    LOADS hacc/shift/slow intensity_data[17]: 0.1596 pF, setup -0.025 ns, hold +0.021 ns
    LOADS hacc/shift/slow scan_in[10]: 0.1419 pF, setup -0.024 ns, hold +0.022 ns
    LOADS hacc/shift/slow band 0.00 to 0.02 pF: 394 inputs, largest setup difference +0.006 ns (scan_in[4])
    LOADS hacc/shift/slow band 0.02 to 0.10 pF: 62 inputs, largest setup difference -0.018 ns (hwdata[4])
    LOADS hacc/shift/slow band 0.10 to 0.20 pF: 18 inputs, largest setup difference -0.036 ns (intensity_data[49])
    LOADS hacc/shift/slow band 0.20 pF and more: 1 inputs, largest setup difference -0.069 ns (scan_in[9])

The func models at slow and typical show the same bands (``rst_n`` aside); at fast ``scan_in[9]``
differs by 0.034 ns. The buffer's place is a fact of the release 1.1 layout, which stays as it is; the
integration notes give the port's load and the hold to leave (review row D12).

Release 1.3 (run handoff13-head)
--------------------------------

Hand-off 1.3 holds both levels on their new base layers. ``make handoff`` now builds it from ``build/``
alone, the manifest names release 1.3, and the make files keep nothing of release 1.2's patch
configuration. Release 1.3 must keep release 1.2's outlines and pins, so each level's LEF is compared
with release 1.2's and the comparison is a hand-off file of its own (``LEVEL.lef_compare.txt``). The
same comparison runs again in ``make check-handoff``.

Release 1.2's LEFs enter as committed tables (``tests/cases/handoff_1.2``), one row an item: the macro's
outline keys, each pin with its direction, use, shape, port shapes and antenna lines, the obstruction
shapes and any line that fits none of those. ``scripts/lef_compare.py table`` wrote them, and ``make
handoff-lef-tables`` writes them again from a build of commit 57fc16f. The top's LEF came from a rebuild
of that commit, where the top's abstract was written for the patched top's hand-off alone (the LEF
target with ``HANDOFF_TOP=hacc_eco``, 6 s). The partition's is release 1.1's view in the same build. Each
table names its source LEF and that LEF's SHA-256 in its header. A table row that does not parse stops
the comparison, and so does a table of another macro.

Run handoff13-head ran on commit b198417 with a clean tree, on the head's layouts and their sign-off
outputs in ``build/signoff`` (the flow inputs of commit ef3bed1, which the commits of this section do
not change)::

    make handoff-clean handoff
    make check-handoff
    make check-handoff-fails

From an empty ``build/handoff`` the hand-off took 58 s on 3 threads. The manifest lists 38 files, the 36
views and both comparisons, and says ``tree clean`` and ``release 1.3``. ``make check-handoff`` passed on
both levels in 7 s:

::

    PASS hand-off hacc_partition: ports, directions, buses, supplies, scan timing in shift and outline agree
    PASS hand-off hacc: ports, directions, buses, supplies, scan timing in shift and outline agree
    PASS hacc_partition spare list: 699 cells in 45 groups and 8 clock gates, clocks clk
    PASS hacc spare list: 1707 cells in 112 groups and 9 clock gates, clocks clk, hclk
    PASS lef compare hacc_partition: outline and pins equal; antenna data differs at 221 pins, obstructions on 0 layers, 0 other lines
    PASS lef compare hacc: outline and pins equal; antenna data differs at 159 pins, obstructions on 0 layers, 0 other lines

``make check-handoff-fails`` passed in 8 s. Besides the earlier bad views, each level's LEF with one pin
moved 0.48 um east along the north edge (``rst_n`` of the top, ``clk`` of the partition) failed against
release 1.2's, and a table with one row cut short failed to parse:

::

    FAIL pin rst_n: shapes ['Metal4 RECT 2491.05 2493.6 2491.35 2494.8'] before, ['Metal4 RECT 2491.53 2493.6 2491.83 2494.8'] after
    FAIL pin clk: shapes ['Metal4 RECT 915.21 1476.78 915.51 1477.98'] before, ['Metal4 RECT 915.69 1476.78 915.99 1477.98'] after
    FAIL lef compare hacc: .../check_bad/hacc.lef.tsv line 10 is not a table row: pin clk INPUT SIGNAL - Metal4 RECT ...

The LEFs against release 1.2's:

=============================  ======================================  ======================================
item                           hacc                                    hacc_partition
=============================  ======================================  ======================================
outline                        equal, 4,979.52 x 2,494.80 um           equal, 983.04 x 1,477.98 um
pins, with direction, use and  equal, 1,086 (1,084 signal bits, VDD    equal, 266 (264 signal bits, VDD and
shapes                         and VSS with six TopMetal2 taps each)   VSS)
obstructions                   equal, one rectangle over the outline   equal, one rectangle over the outline
                               on each layer, Metal1 to TopMetal2      on each layer, Metal1 to TopMetal1
antenna data                   differs at 159 pins                     differs at 221 pins
=============================  ======================================  ======================================

The antenna data of a pin describes the wire and the cells behind it: the metal and cut area of the
wire from the pin (``ANTENNAPARTIALMETALAREA``, ``...SIDEAREA``, ``...CUTAREA``), the gate area of the
inputs that it reaches (``ANTENNAGATEAREA``), the diffusion of its driver or of a diode
(``ANTENNADIFFAREA``) and the ratios that follow. The new base layers place and route those cells
again, so the figures move while the pin stays. At the top they differ on every ``intensity_data`` bit
(64), 30 of 32 ``hrdata`` bits, all 12 ``haddr`` bits, 8 of 32 ``hwdata`` bits, 25 of 26 scan ports and
19 pins of the AHB and intensity controls, both clocks, both resets, ``scan_en``, ``test_mode``,
``irq`` and the two histogram valids. Of the 896 histogram data pins on the south edge only one
differs. For example ``intensity_data[0]`` now reaches a gate of 0.1807 um2 in place of 0.2132 um2, and
``hrdata[0]``'s wire now climbs to Metal5 where release 1.2's stayed on Metal3:

::

    DIFFERENCE pin intensity_data[0] antenna, before: ANTENNAGATEAREA 0.213200 LAYER Metal5; ANTENNAMAXAREACAR 24.957787 LAYER Metal5; ...
    DIFFERENCE pin intensity_data[0] antenna, after: ANTENNAGATEAREA 0.180700 LAYER Metal5; ANTENNAMAXAREACAR 28.157444 LAYER Metal5; ...
    DIFFERENCE pin hrdata[0] antenna, before: ANTENNADIFFAREA 0.708600 LAYER Metal3; ANTENNAPARTIALMETALAREA 16.109000 LAYER Metal3; ...
    DIFFERENCE pin hrdata[0] antenna, after: ANTENNADIFFAREA 0.708600 LAYER Metal5; ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3; ...

The top's largest area ratio goes from 195.72 (``scan_in[8]``) to 199.70 (``hwdata[6]``), its largest
side-area ratio from 886.40 to 904.53, and its largest cut ratio stays 0.7991. In the partition 95 of 96
``hist_in_data`` bits, 86 of 128 ``hist_out_data`` bits and most control pins differ. There the antenna
diodes moved between input pins (six inputs gained an ``ANTENNADIFFAREA``, and three, ``bist_start``
among them, lost theirs), and the largest area ratio rose from 492.9 (``bist_start``) to 744.7
(``zone_weight[7]``). The chip never routes to the partition's pins, and sign-off's antenna check of the
top covers those wires. The chip's own antenna check of its wires to the top must read the release 1.3
LEF.

Not checked in this run:

- The release 1.2 top LEF of the tables was written again in a rebuild of commit 57fc16f and was not
  compared with the LEF of run rel13's hand-off, whose checksum no record keeps. That rebuild's checkout
  had uncommitted changes to the power and reset checks, which the abstract session does not read.
- The spare lists mark no cell in use, since release 1.3 has no change list. The in-use rule of the
  spare-list check is therefore not exercised by ``check-handoff-fails`` any more.
- ``make handoff-budgets`` was not run on release 1.3, and no manifest of release 1.2 was at hand to list
  the files that changed.
- The layouts will be built again. Every figure of this section is the head's at commit ef3bed1, and the
  run is to be repeated on the final layouts.

Not built or not checked
------------------------

- In the first build the partition's Liberty views came from the flow's one extraction at all three
  corners, so the fast view carried the typical wire load. Each now comes from its own corner's
  extraction (run record *Partition views by corner*).
- Shift-mode models exist at the slow and fast corners only, and the partition's func models were not
  read back in the harness.
- The LEF abstracts were checked for ports, supplies and size only. Their obstructions and antenna
  figures were not compared with the GDS.
- The GDS was copied from the delivered layouts, without a new DRC or LVS run of its own.

On the release layouts (run handoff13)
--------------------------------------

The same three targets ran on the layouts of release 1.3 (partition part-bi2, top top-cg3) and their
sign-off outputs of runs part-rec13 and top-rec13, on commit 93b64f0 with a clean tree. Every check
passed and every bad view failed as above. The top's spare list now has 10 clock gates, and the top's
LEF differs from release 1.2's in the antenna data of 163 pins; outline, pins and obstructions are equal
on both levels:

::

    PASS hacc_partition spare list: 699 cells in 45 groups and 8 clock gates, clocks clk
    PASS hacc spare list: 1710 cells in 112 groups and 10 clock gates, clocks clk, hclk
    PASS lef compare hacc_partition: outline and pins equal; antenna data differs at 221 pins, obstructions on 0 layers, 0 other lines
    PASS lef compare hacc: outline and pins equal; antenna data differs at 163 pins, obstructions on 0 layers, 0 other lines
    PASS the hand-off check failed on each bad view
