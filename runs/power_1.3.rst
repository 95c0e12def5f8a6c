Power recovery for release 1.3
==============================

Release 1.2 met every target, but its block power at full load had grown to 239.05 mW against the new
goal of 232.0 mW, and its idle standard-cell power to 14.1% of full load against 11.0%. This record
gives the breakdown that ordered the fixes, the spare clock gates, the candidate layouts and what is
still open. It is a record of work in progress: release 1.3 is not built yet.

Breakdown of release 1.2
------------------------

Run pb12: release 1.2 rebuilt from commit 57fc16f (``make all eco-final``, the top with the metal-only
change), then sign-off's parasitics and power checks on both levels, then ``make check-power`` and
``make power-breakdown`` on the change's top. The activity is the bench's, in its three windows. The
power check's own session gives 236.63 mW at full load where sign-off's figure is 239.05 mW. The two
simulate the bench separately, and the breakdown uses the power check's.

Top (own cells, partitions left out):

=============================  =====  ==============  =========  =============
Class                          Cells  Full load (mW)  Idle (mW)  Matching (mW)
=============================  =====  ==============  =========  =============
clock tree                     1156   9.527           6.246      7.925
clock gates                    25     0.061           0.010      0.040
flip-flops                     4482   11.763          2.926      7.671
combinational                  21412  8.124           0.003      4.466
spare cells                    1680   0.537           0.535      0.536
tie cells                      1003   0.000           0.000      0.000
SRAMs (4)                      4      1.065           0.001      0.454
**standard cells**                    30.011          9.720      20.639
=============================  =====  ==============  =========  =============

Partition (mean of the four instances):

=============================  =====  ==============  =========  =============
Class                          Cells  Full load (mW)  Idle (mW)  Matching (mW)
=============================  =====  ==============  =========  =============
clock tree                     402    3.853           0.679      0.679
clock gates                    11     0.051           0.022      0.022
flip-flops                     1471   9.337           0.332      0.323
combinational                  8099   3.673           0.001      0.001
spare cells                    675    0.194           0.015      0.015
tie cells                      726    0.000           0.000      0.000
SRAMs bank A (2)               2      19.106          0.000      0.000
SRAMs bank B (2)               2      15.174          0.000      0.000
**standard cells**                    17.108          1.049      1.041
=============================  =====  ==============  =========  =============

The whole block's idle standard-cell power is 13.92 mW against 98.44 mW at full load (14.1%). Of the
idle power, the top's clock tree takes 6.25 mW, its flops 2.93 mW and its spare flops 0.54 mW, and each
partition 1.05 mW, most of it the tree of the root gate's net, which runs while the block is enabled.
Decap cells are not in the sign-off netlists and their leakage is not counted here. Hold delay cells
count as combinational. The SRAMs take 66% of a partition's power at full load. Each access already
enables only the two macros of one bank, for a read or a write alone, so no macro access was found that
could be skipped.

The breakdown puts the fixes in this order:

1. The top's spare flops and the tree that reaches them on the root nets (0.54 mW of spare cells at
   every load, and most of the clock tree's share that serves them).
2. The top's clock tree as a whole, which runs at idle (6.25 mW).
3. The partitions' clock trees (3.85 mW each at full load); their leaf buffers alone take about 2.2 mW.
4. The partitions' spare flops on gated branches (0.19 mW each at full load).

Spare clock gates
-----------------

Each level now has spare clock gates (``sg13g2_slgcp_1``) named ``spare_gate_NN``, each with a tielo of
its own on ``GATE`` and a tiehi beside it that drives nothing, ``SCE`` on the scan enable, and the spare
flops of a region of groups as its sinks (``flow/scripts/spare_clocks.tcl``). The top had 9 (8 on
``clk`` and 1 on ``hclk`` in the AHB corner) up to top-d1000s and has 10 (9 on ``clk``) in the release,
since the regions follow the placement; a partition has 8.

The timer's model of the gate passes the clock only with ``GATE`` high and ignores ``SCE``. On the first
placed partition, without a case analysis on the gates, sign-off's early run held the spare flops in
both modes: 34 scan inputs after a spare flop were unconstrained in ``func`` and 35 in ``shift``
(``scan_out[0]`` among them). The constraints of both levels now set the gates' ``GATE`` pins to 1 in
every mode, with the reason beside the line. The spare flops are then timed as clocked in both modes,
which is what the hardware does in ``shift`` and more than it does in ``func``. That they are held in
``func`` is shown by the activity: no spare clock toggles in any power window.

Left to the tree builder, the spare flops were balanced against the rest of the tree, a gate and a
region's tree below their source, and the partition's tree ended 0.29 ns later than release 1.2's at
its latest register. The gates' clock inputs are therefore taken off before the tree is built
(``spare_gates_cut.tcl``), and after it each gate goes back on the nearest net of its source's tree with
room under the fanout limit of 8, and its flops get a tree of their own (``spare_tree.tcl``). Where the
region's flops then arrive after the mean of the other registers, the gate moves up the source's tree
by that much and 0.25 ns more, stands beside that net's driver, and its flops' tree is built again
(part-g8; moved without the gate, long wires high in the tree slowed every register below them, and
the latest arrival in part-g7's view was 2.256 ns). With a dozen groups a gate, a region's tree spanned 600 um and its flops came up to
1.2 ns after the mean, so a partition has a gate for about six groups. On a unit's gated branch the
flops stayed 0.6 to 1.1 ns late even at the branch's root, so a partition's gates take the root gate's
net (F3 allows this where the breakdown shows the cost). A spare flop no longer starts or ends a chain,
since its port path would be held to the mean clock arrival.

Candidate layouts
-----------------

Partition candidates, each from the same RTL, with sign-off's parasitics, slack, clocks and power
checks (power at typical on the bench's full-load window). Mean and latest clock arrival are at slow,
over the registers other than spare flops, from sign-off's parasitics.

=======  ===============================================================================  ==========  ======  ======  =====
Run      Spare gates and tree                                                             Power (mW)  Setup   Hold    Mean
=======  ===============================================================================  ==========  ======  ======  =====
pb12     release 1.2, spare flops on their neighbours' clocks                             51.85       +0.766  +0.088  2.109
part-g1  12 groups a gate on a gated branch, balanced                                     52.25       +0.755  +0.082
part-g2  root gate's net, balanced                                                        52.12       +0.586  +0.029
part-g3  as part-g1 with a tree of buf_2 and buf_4 only                                   51.20       +0.720  +0.083
part-g4  gated branch, off the builder, inverter tree chosen; fails fanout and port skew  51.09       fails
part-g5  as part-g4 with spare flops kept off chain ends                                  51.68       +0.625  +0.089
part-g6  root gate's net, off the builder, inverter list                                  51.12       +0.689  +0.046  2.406
part-g7  as part-g6 with six groups a gate                                                51.31       +0.602  +0.063  2.167
part-g8  as part-g7, a moved gate stands beside its new net                               51.29       +0.871  +0.070  2.109
=======  ===============================================================================  ==========  ======  ======  =====

Trees built without looking at the data paths (``-no_timing``) were balanced to 76 to 104 ps but came
out 2.3 to 2.7 ns late, and were not kept. The tree builder's own choices move the partition's latest
arrival by up to 0.5 ns between runs whose inputs differ only slightly, so a single run decides little.

The top
-------

With its 112 spare flops behind 9 gates the top's own power fell from 31.65 to 28.58 mW (run top-g1,
sign-off's power check on the top alone): its clock tree from 9.53 to 7.09 mW and its spare cells from
0.54 to 0.02 mW. The top's tree balances its registers against the partitions' latest internal arrival,
which their views give (``max_clock_tree_path``), and the ``rst_n`` budget counts from the mean arrival
of the top's registers. The budget (8.0 ns, of which 4.35 ns are outside) leaves about 3.2 ns for that
mean at the slow corner. In release 1.2 the partitions' latest arrival was 2.064 ns and the top's
reference register was at 3.220 ns. In every candidate the partitions' latest arrival was later, and
``rst_n`` recovery at the slow corner failed. Top candidates, each on the partition of the same row or
on part-g7, with sign-off's parasitics, slack and power checks on the top:

===========  ========================================================  ============  ==========  ======
Run          Top tree                                                  Power (mW)    Setup       Hold
===========  ========================================================  ============  ==========  ======
rel13        release 1.2                                               31.65         +0.092      +0.079
top-g1       on part-g1; buf_8 and buf_16, 600 um, max skew 0.15       28.58         -0.376      +0.052
top-g2       on part-g2                                                29.37         -0.457      +0.068
top-g6       on part-g6                                                28.91         -0.428      -0.002
top-g7       on part-g7                                                28.63         -0.261      +0.015
top-d1000    on part-g7; 1,000 um between tree cells                   not run       -0.070      +0.059
top-b4       on part-g7; buf_4 added to the tree's cells               27.48         -0.272      -0.109
top-s30      on part-g7; max skew 0.3                                  28.61         -0.464      -0.022
top-d1000b4  on part-g7; 1,000 um and buf_4                         2  7.18       -  0.579    +  0.007
top-d1400b4  on part-g7; 1,400 um and buf_4                            26.98         -0.318      +0.028
top-g8       on part-g8                                                28.55         -0.508      -0.058
top-noins    on part-g8; the builder ignores sinks' insertion          28.33         +0.286      +0.046
top-bal      on part-g8; the top's spare gates left in the balance     28.75         -0.004      +0.076
top-d1000s   as top-bal with 1,000 um between tree cells               28.62         +0.204      +0.074
top-b4s      as top-bal with buf_4 among the tree's cells              not read      -0.625
===========  ========================================================  ============  ==========  ======

Every setup miss is ``rst_n`` (recovery of ``u_core_ready_sync`` and the reset bypass). The hold misses
are scan paths from a top spare flop into a matcher row register, on the fast corner. With ``buf_4``
allowed the top's tree takes 1.1 to 1.7 mW less, which makes it the top's next power fix, but the
tree builder's result moves ``rst_n`` by up to 0.5 ns between these settings, so no setting can be
chosen from one run. A further partition candidate (part-r200) moved each spare gate only to a net
driven within 200 um of it: no such net was early enough, the spare flops stayed up to 0.7 ns late, and
the partition's view gave 2.676 ns as its latest arrival. It was not kept.

Candidate part-g7 as a whole block
----------------------------------

Run pg7: the layouts of part-g7 and its top (top-g7, built from the same commit, which repeats them
byte for byte), sign-off's parasitics and power on both levels, then ``make check-power`` and
``make power-breakdown``.

=========================================  ============  ==========  ===================
Figure                                     Release 1.2   part-g7     Target
=========================================  ============  ==========  ===================
partition, sign-off (mW)                   51.85         51.31       51.0 less a region
top's own cells and SRAMs, sign-off (mW)   31.65         28.63
block, sign-off (top + 4 partitions, mW)   239.05        233.87      232.0 less a region
block, power check (mW)                    236.63        231.31
idle standard cells (mW)                   13.92         10.88
full-load standard cells (mW)              98.44         93.13
idle / full load, standard cells           14.1%         11.7%       at most 11.0%
matching / full load                       10.7%         9.6%        at most 35%
=========================================  ============  ==========  ===================

By class, against release 1.2: the top's clock tree fell from 9.53 to 6.72 mW at full load and from
6.25 to 3.34 mW at idle, and its spare cells from 0.54 to 0.02 mW. A partition's clock tree fell from
3.85 to 3.40 mW at full load and rose from 0.68 to 0.77 mW at idle, since its spare gates' clock inputs
now hang on the root gate's net; its spare cells fell from 0.19 to 0.03 mW. Flops and logic did not
change.

Register ranking and RTL fixes
------------------------------

After the spare gates and the top's tree, the head (part-g8 with top-d1000s) still missed both power
goals and the idle ratio (11.6%). The breakdown's flop class was ranked by register (run pf-head,
``make power-breakdown``, which now also writes each cell's power and ``registers.rst``). At the top,
374 flops that load only on a register write or a buffered write ran on the free clock:

=======================================  ====  ==============  =========
Register (top, run pf-head)              Bits  Full load (mW)  Idle (mW)
=======================================  ====  ==============  =========
``u_regs.weights``                       128   0.638           0.638
``u_regs.counter``                       112   0.557           0.556
``u_motion_store.buffer_data``           64    0.319           0.318
``u_motion_store.buffer_mask``           64    0.275           0.318
``u_bridge_core.response_rdata``         32    0.159           0.159
``u_ahb_slave.hrdata``                   32    0.069           0.069
all 4,484 flops of the top                     11.778          2.939
=======================================  ====  ==============  =========

In a partition every large register loads on nearly every cycle at full load (the valid is high for
99% of the window), so gating them gains nothing there. The SRAMs were then read by pin: both banks'
macros take the same write data, and the read bank's data inputs toggled 14,018 times in the 517-cycle
window, 27 bits a cycle. The macro's Liberty charges 0.226 pJ a rising and 0.103 pJ a falling edge at
each data input whether the macro is enabled or not, which is 0.51 mW a macro, two macros a partition.

Two RTL changes follow (commit 091ad01). Each keeps every port's behaviour and every macro's contents,
and the locked bench passes on both levels:

- The top's weight table (a gate for each entry, opened by its write), the event counters (a gate for
  each, opened by a clear or a count) and the motion store's write buffer (opened when it takes a
  write) are behind clock gates. The gates of the table and the counters also open while the core
  reset is low. Without that, sign-off's gate-level runs of the partition failed with seeds 1 and 3
  (counter 2 read 0x0000ee65 after reset): a two-state simulation that starts with the reset low has no
  reset edge, and the closed gates gave these registers no clock edge either. The bridge's read data was left alone, since it is a crossing register
  and gains 0.16 mW.
- Each bank's macros see the write data only while that bank is written (an AND with the bank's write
  select ahead of the data inputs). The sign-off command sets aside a mutant that changes only a RAM's
  idle pins, so none of this change's mutants needs a proof.

The partition's spare gates also needed a fix. In part-bi1 one spare gate found no net early enough by
its margin and stayed on a net at level 10 of the partition's tree, so its seven flops came 0.8 ns after
the mean (2.697 ns). The view gives the latest arrival (2.462 ns), the top's tree builder balanced its
own registers to it at a mean of 3.67 ns, and ``rst_n`` recovery at the top failed by 0.342 ns (run
top-bi1). Such a gate now moves to the earliest net with room (part-bi2): the latest spare flop is at
2.111 ns and the top on it meets every slack (top-cg2).

================  ==========================================================  ==========  ======  ======  =====
Run               Change                                                      Power (mW)  Setup   Hold    Mean
================  ==========================================================  ==========  ======  ======  =====
part-g8           the head before these fixes                                 51.29       +0.871  +0.070  2.109
part-t24          part-g8 with a tree of inv_2 and inv_4 only                 51.07       +0.745  +0.083  2.219
part-bi1          bank data isolation                                         50.05       +0.831  +0.075  1.901
part-bi2          part-bi1 with the spare gate fix                            50.04       +0.685  +0.078  1.928
top-d1000s        the head's top before these fixes                           28.62       +0.204  +0.074
top-cg1           top clock gates, on part-g8                                 25.91       +0.090  +0.059
top-bi1           top clock gates, on part-bi1                                not read    -0.342
top-cg2           top clock gates, on part-bi2                                25.89       +0.241  +0.080
================  ==========================================================  ==========  ======  ======  =====

The smaller tree of part-t24 saved 0.22 mW but put the partition's mean clock arrival at slow 0.11 ns
after release 1.2's (F5), so it was not kept. On part-g8, the top's clock gates alone took the whole
block's idle standard-cell power from 10.80 to 8.05 mW and the idle ratio from 11.6% to 8.9% (power
check on top-cg1 with part-g8).

Two margins are below release 1.2's, with their causes:

- Partition setup is +0.685 ns against +0.766 ns. The worst path is now ``rst_n`` recovery at the port
  registers (``u_port.hist_out_data``): the reset net reaches them through a chain of 20 buffers
  (2.76 ns at slow), and the budget counts from the registers' mean clock arrival (1.93 ns), while the
  port registers are clocked at 1.71 ns. In release 1.2 the SRAM read path set the figure.
- Partition hold is +0.078 ns against +0.088 ns, from ``u_datapath.zone_e4`` to ``u_port.desc_weight``
  on the fast corner, between two branches of the inverter tree.

The partition's placed utilization rose from 53.96% (part-g8) to 54.08% in its frozen outline, from
the isolation gates and their buffers. The floorplan check held it to 53% plus or minus 1 point. The
design review's cover of R6 sets that band until the outline is frozen, so from RTL freeze the check
holds the die to the limits' die area goal and reports the utilization.

The release candidate as a whole block
--------------------------------------

Run pb13: the layouts of part-bi2 and top-cg3 (top-cg2 with the reset opening of the gates), the power
check and the breakdown, against run pb12 on release 1.2:

=========================================  ============  ==========  =====================
Figure                                     Release 1.2   pb13        Target
=========================================  ============  ==========  =====================
partition, sign-off (mW)                   51.85         50.04       51.0 less 0.123
top's own cells and SRAMs, sign-off (mW)   31.65         25.37
block, sign-off (top + 4 partitions, mW)   239.05        225.53      232.0 less 0.493
block, power check (mW)                    236.63        222.89
idle standard cells (mW)                   13.92         7.60
full-load standard cells (mW)              98.44         88.83
idle / full load, standard cells           14.1%         8.5%        at most 11.0%
matching / full load                       10.7%         8.4%        at most 35%
=========================================  ============  ==========  =====================

The room that a spare region needs is the ECO rehearsal's (run record *Release 1.3: the ECO
rehearsal*): 0.123 mW a partition instance, 0.493 mW for the block when a partition change opens all
four, 0.451 mW for a top region. By class against release 1.2:

=======================  ===================  ===================
Class                    full load (mW)       idle (mW)
=======================  ===================  ===================
top clock tree           9.53 to 6.12         6.25 to 2.69
top flip-flops           11.76 to 9.93        2.93 to 1.08
top spare cells          0.54 to 0.02         0.54 to 0.02
partition clock tree     3.85 to 3.17         0.68 to 0.57
partition flip-flops     9.34 to 9.45         0.33 to 0.33
partition SRAMs          34.28 to 33.25       0.00 to 0.00
=======================  ===================  ===================

Intensity input buffers at their pins (run top-int1)
----------------------------------------------------

``make handoff-budgets`` on the layouts of part-bi2 and top-cg3 (run hb13, after the release run rel15)
listed the intensity inputs: most had their input buffer beside their loads, up to 1,713 um from the pin on
the south edge, so the pin carried up to 0.349 pF of port wire (``intensity_data[35]``), and the top's
models missed sign-off's port slacks by up to 0.095 ns at ``intensity_data[0]``, ``[2]``, ``[26]``,
``[29]`` and ``[35]``. That is the layout cause that the base fixes rule out. Run top-int1 (commit
b0a8f65) puts the 64 buffers of ``intensity_data`` at their pins, as those of the scan and test ports,
now at most 29 um away, and lays the top out again from global placement; the partition is unchanged.

======================================  ===========================  ===========================
Figure                                  top-cg3 (release run rel15)  top-int1
======================================  ===========================  ===========================
largest input pin load, func slow       0.349 pF                     under 0.10 pF
handoff-budgets, ports beyond 0.05 ns   hist_in_valid, rst_n and     hist_in_valid and rst_n
                                        five intensity inputs
block power, sign-off                   225.53 mW                    226.15 mW
idle / full load, standard cells        8.5%                         8.7% (7.78 of 89.44 mW)
matching / full load                    8.4%                         8.6%
top setup / hold                        +0.239 / +0.067 ns           +0.418 / +0.032 ns
flat setup / hold                       +0.333 / +0.041 ns           +0.501 / +0.032 ns
placed standard cells                   75,868                       75,883
global route overflow                   15 tracks on 14 edges        19 tracks on 18 edges
======================================  ===========================  ===========================

The router ended with no violation, and the layout is the same byte for byte when built again in another
folder (run top-int1 against the trial build). The spare reach (142.23 and 245.67 um), the channels
(29.76 um), the utilization, scan, reset, IR budget and the mutant proofs are as before (``make
own-checks``, run own-int1).

The top's hold margin fell to +0.032 ns on one endpoint, frame 1's SRAM input ``A_BIST_ADDR[1]`` at the
fast corner, from ``u_bist.u_frame_march.bist_addr[1]`` through two inverters that the flow's repair put
in (``rebuffer6103`` and ``rebuffer6101``); the next endpoint is at +0.064 ns. In top-cg3 the same
endpoint had +0.296 ns. The flow's hold repair (margin 0.1 ns) read this path at +0.22 ns after the tree
and +0.14 ns at global routing, both on estimated wires, so it added no delay. With sign-off's extracted
wires the second inverter, which drives the wire to the SRAM's pin, takes 0.12 ns instead of the 0.26
and 0.23 ns estimated, and the pin's slew is 0.08 ns instead of 0.12 and 0.11 (timing in the flow's tool
on the database of each stage, fast corner; run top-int1). A hold buffer on that net by a scripted ECO
was not tried.

Open
----

- Sign-off's routing check on the release top found 31 rule markers in the west half and timed out on
  the east half (runs top-rec13 and rel14, run record *Release 1.3*); it stands in ``signoff/pending``.

- Margins below release 1.2's, with their causes above: partition setup +0.685 ns (+0.766 ns) and hold
  +0.078 ns (+0.088 ns); top hold +0.067 ns (+0.079 ns) on ``hwdata[3]`` into
  ``u_ahb_slave.request_wdata[3]`` at the fast corner (run top-cg3). The input's budget counts from the
  mean clock arrival of ``hclk``'s registers (0.765 ns), the register is clocked 0.091 ns later
  (0.856 ns), and the input's path takes 0.114 ns.
- Flat hold is +0.041 ns against +0.080 ns, from ``intensity_data[57]`` into
  ``u_matcher.u_intensity_in.g_entry[1].word[57]`` at the fast corner. Flat timing counts the port's
  budget from the mean clock arrival of all registers of both levels (1.197 ns, a partition register),
  the entry register is clocked at 1.402 ns, and the input's path takes 0.148 ns. The top's own sign-off,
  with the partitions by their views, gives that path +0.079 ns.
- The top's tree with ``buf_4`` (1.1 to 1.7 mW in the trials above) and sizing off the critical paths
  were not tried again once the goals were met; ``RECOVER_POWER`` stopped the flow's global route
  (STA-0103, several scenes) and was not used.
- The bridge's read data (0.16 mW at idle) stays free-running (a crossing register).

The own checks on the release layouts (``make own-checks`` on the outputs of runs part-rec13 and
top-rec13) all pass: scan shift through 13 chains, the reset check, channels 29.76 um, utilization
54.08% and 53.62% in the frozen outlines, flat timing in every mode and corner (setup +0.333 ns, hold
+0.041 ns), the clock trees with 42 spare gates on their ties, idle 8.5% and matching 8.4%, 75,868
placed cells, IR budget 0.259% (VDD) and 0.337% (VSS), reach 142.23 and 245.67 um, and the four
mutant proofs.
