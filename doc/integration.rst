===============================
Cumbrae-HACC integration notes
===============================

Cumbrae-HACC is one hard macro, ``hacc``, of 4,979.52 x 2,494.80 um, with its four partitions already
inside. It sits with its south edge against the histogrammer, and the intensity front end reaches it
across the die. Ports, registers and their timing are in *Cumbrae-HACC ports and registers*, and the
rules behind them in *Cumbrae-HACC plan*. Every figure below comes from the delivered layouts, the top
of run top-strip on the partition of run part-nwell, and from their sign-off runs, unless it names
another run.

Views
=====

``make handoff`` writes the views of both levels into ``build/handoff`` from the final database of each
level and from its sign-off run (run record *Hand-off views of both levels*). The chip needs only the
``hacc`` views. The partition views serve flat timing across the hierarchy and LVS of the merged GDS.
Each of the partition's Liberty views is written from its own corner's parasitics, extracted as
sign-off extracts them (run record *Partition views by corner*).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``hacc.gds``
     - the whole die, with the four partitions and the 20 SRAMs of the kit merged in
   * - ``hacc.lef``
     - abstract with every signal pin, obstructions on all layers up to TopMetal2, and ``VDD`` and
       ``VSS`` with their six TopMetal2 taps each
   * - ``hacc_slow.lib``, ``hacc_typ.lib``, ``hacc_fast.lib``
     - timing models of mode ``func`` at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each
       written in a session with that corner alone
   * - ``hacc_shift_slow.lib``, ``hacc_shift_fast.lib``
     - timing models of mode ``shift`` (``scan_en`` and ``test_mode`` at 1) at slow_1p08V_125C and
       fast_1p32V_m40C, written in the same way
   * - ``hacc.v``, ``hacc.pg.v``
     - the final netlist, without and with supply pins (the partitions as instances of
       ``hacc_partition``)
   * - ``hacc_CORNER.spef``
     - parasitics of the top at each of the three corners
   * - ``hacc.func.sdc``, ``hacc.shift.sdc``
     - the constraints of each mode as sign-off read them
   * - ``hacc.func.resolved.sdc``, ``hacc.shift.resolved.sdc``
     - the same constraints as the timer held them at the slow corner, with each port budget's
       reference register named
   * - ``hacc.scan``
     - the scan chains: ports, clock, length and flop order
   * - ``hacc.lef_compare.txt``
     - the LEF against release 1.2's: outline and pins, then every other difference
   * - ``MANIFEST``
     - SHA-256 and size of every file, the commit the views were built from and the release

The constraints source a helper of the sign-off environment (``at_mean_arrival``) that refers every
port budget to the mean clock arrival at the block's registers. The resolved files need no helper, but
name registers inside the block, so they fit flat timing with the netlist only. With the Liberty models,
the budgets apply against the clock at the port, as the next section gives.

``make check-handoff`` holds the views to each other: the same ports, directions and bus widths in the
LEF, the five Liberty models and both netlists, the supply pins, a timed scan input and output at
every scan port of the shift models, and each LEF's size against the outline fixed at RTL freeze. It
also holds each LEF's outline and pins, with their directions, uses and shapes, to those of release
1.2's hand-off.

Outline and pins
================

The die is 4,979.52 x 2,494.80 um (12,422,906 um2), the outline fixed at RTL freeze. The block uses every
routing layer up to Metal5 for signals and TopMetal1 and TopMetal2 for its grid, so chip signals route
around it.

=====  ======  ====  ==============================================================================
side   layer   pins  order
=====  ======  ====  ==============================================================================
south  Metal4  965   lanes 0 to 31 from the west, each lane's 12 input bits beside its 16 output bits
                     over its partition, ``hist_in_valid`` and ``hist_out_valid`` between lanes 15 and
                     16, then the intensity port
west   Metal3  89    AHB, ``hclk``, ``hresetn``, ``irq``
north  Metal4  2     ``clk``, ``rst_n``
east   Metal3  28    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ======  ====  ==============================================================================

South pins stand 2.40 um apart. The coordinates of every pin follow, generated from the LEF abstract.

.. include:: hacc_pins.rst

Clocks
======

=========  ========  ==========  ===================================  =================================
clock      period    pin         setup / hold uncertainty             relation
=========  ========  ==========  ===================================  =================================
``clk``    8.695 ns  north       0.26 / 0.05 ns                       streaming ports, the partitions
``hclk``   20 ns     west        0.60 / 0.05 ns                       AHB port and ``irq``, asynchronous
                                                                      to ``clk``
shift      50 ns     both pins   as above                             mode ``shift``, both clocks
=========  ========  ==========  ===================================  =================================

``clk`` and ``hclk`` need no phase or frequency relation. The block synchronizes everything that crosses,
and the constraints bound each crossing to 8.0 ns. The histogrammer and the intensity front end must be
in ``clk``. Both clocks must run during a reset and whenever registers are accessed. In mode ``shift``
both clocks run at 20 MHz.

Each port budget counts from the clock arrival at one register of the block, the one nearest the mean
of its clock's tree, late for setup and early for hold. The arrivals behind each clock pin follow, from
the top's netlist and parasitics under the func constraints (``make handoff-budgets``, run rel12).
Sign-off picked the same registers. At slow the ``hclk`` reference is a spare flop of the AHB corner:

======  ============================  ============================  ============================
clock   slow_1p08V_125C, early/late   typ_1p20V_25C, early/late     fast_1p32V_m40C, early/late
======  ============================  ============================  ============================
clk     2.913 / 3.220 ns              1.852 / 2.047 ns              1.265 / 1.398 ns
hclk    1.380 / 1.525 ns              0.879 / 0.972 ns              0.603 / 0.666 ns
======  ============================  ============================  ============================

Port budgets
============

Each budget is the external delay that the neighbour may take, measured from the clock edge at the
block's reference register (the arrivals above). In mode ``func``:

=======================================  =======  ==========  ===========  =================================
ports                                    clock    input, ns   output, ns   sign-off slack, setup / hold, ns
=======================================  =======  ==========  ===========  =================================
``hist_in_*``                            clk      3.9                      1.195 / 0.079
``hist_out_*``                           clk                  3.5          3.006 / 0.472
``intensity_data``, ``_first``,          clk      4.35        4.35         0.864 / 0.081
``_valid``, ``intensity_ready``
AHB inputs, ``hreadyout``, ``hresp``,    hclk     11.0        11.0         6.389 / 0.114
``hrdata``, ``irq``
``hresetn``                              hclk     4.35
``rst_n``                                clk      4.35                     0.092 (recovery)
``scan_en``, ``test_mode``, scan ports   clk      4.35        4.35         0.927 / 0.252
(chain 4 on hclk)
=======================================  =======  ==========  ===========  =================================

Minimum delays are 0 on every port. Setup slack is the slow corner's and hold the worst of the three
corners. Inputs have a ``sg13g2_buf_4`` driver, ``hist_out_*`` a load of 10 fF and the other outputs
20 fF. ``rst_n`` has a maximum delay of 8.0 ns without clock latency, and no hold check. In mode
``shift`` every input and output has 10.0 ns against its clock, and sign-off gave 2.874 ns of setup and
0.079 ns of hold slack (run rel12). The shift models, read in the same way as below, gave sign-off's
port slack within 0.05 ns at the slow and fast corners, but for the hold of ``hist_in_valid`` as in mode
``func`` and ``scan_in[9]`` at slow (run record *Hand-off views of both levels*, section Shift-mode
models).

Chip timing with the Liberty models must propagate the clocks to the block's pins and count each
budget from the reference register's arrival behind the pin, so an input's external delay is added to
the late arrival for setup and to the early one for hold. Read that way in a harness, the models give
the slack that sign-off timed within 0.05 ns at every port but ``rst_n``, the hold of ``hist_in_valid``
and ``scan_in[9]`` (up to 0.07 ns), in run rel12 (run record *Hand-off views of both levels*).
``scan_in[9]``'s input buffer stands 1,686 um from its pin, so the pin carries 0.27 pF of wire, the
largest input load of the top. The model holds that wire as a lumped pin capacitance, and at the slow
corner reads its setup slack 0.069 ns pessimistic and its hold slack 0.062 ns optimistic (0.034 and
less at fast). The error grows with the pin's load: up to 0.006 ns below 0.02 pF, 0.018 ns below 0.1 pF
and 0.036 ns below 0.2 pF. Leave 0.07 ns of hold at ``scan_in[9]`` when timing with the model, or time
it on the netlist and parasitics; sign-off gave it 1.662 ns of hold.
Counted from the bare clock, they read up to 0.51 ns optimistic.

``rst_n`` is the one budget that a Liberty model can't carry. Its arc folds the clock latency of the
capture register into the check, while the 8.0 ns limit is a maximum delay without clock latency, so the
model reads 1.34 ns (slow), 0.87 ns (typical) and 0.61 ns (fast) more slack than sign-off, whose own
slack at slow is 0.092 ns. Keep 1.34 ns of margin on ``rst_n`` against the model, or time it flat with
the netlists and parasitics.

Resets
======

- ``rst_n`` resets the core. It asserts asynchronously and may be released asynchronously, since the
  block releases it through its own synchronizer.
- ``hresetn`` resets the AHB side. It follows the AMBA rule of a release synchronous to ``hclk``.
- Each reset must last at least 10 ``hclk`` cycles and at least 23 ``clk`` cycles, with both clocks
  running (200 ns at the rated clocks). The two can be asserted and released in any order.
- After a core reset the block is disabled and the weight table is 0. Software writes ``WEIGHT[0]`` to
  ``WEIGHT[15]`` and ``IRQ_ENABLE``, may run BIST, and then sets ``CTRL.enable``.
- An AHB reset alone leaves the core running. A register access cut by it may or may not have taken
  effect, so software repeats it.

Stream order
============

The histogrammer and the intensity front end must keep the stream order of *Cumbrae-HACC plan* (section
Stream order). The rule that integration most easily breaks is the minimum delay from the end of an
intensity frame to the next burst. The block still works when the order is broken, but bursts then run
with weight 0 and ``LATE_BURSTS`` or ``NOSET_BURSTS`` count them. Software can watch these counters and
``IRQ_STATUS`` bit 2 to see that the system keeps the order.

What the neighbours must do
===========================

- **Histogrammer.** Sends bursts of 512 beats in the lane order of the south edge, with at least 8 idle
  cycles between bursts. It takes no backpressure, and takes the results at the fixed latency of 6
  cycles with ``hist_out_valid``. Beats sent while the block is disabled, in BIST or before the first
  gap after an enable are dropped without a result.
- **Intensity front end.** Honours ``intensity_ready``, marks word 0 of every frame with
  ``intensity_first`` and sends 256 words a frame. A frame cut short by an early marker is discarded,
  and the next complete frame starts the motion chain afresh.
- **AHB fabric.** Makes word accesses only, accepts any number of wait states and the two-cycle ERROR
  response. ``irq`` is a level that stays high until software clears the ``IRQ_STATUS`` bit.
- **Test controller.** Holds ``scan_en`` and ``test_mode`` low in functional operation.

Power
=====

The block has one supply, 1.20 V typical, on ``VDD`` and ``VSS``. The chip grid feeds six taps a rail
on TopMetal2, 20 um wide, three on the north edge and three on the south edge at 1/6, 1/2 and 5/6 of
the width (x = 829.92, 2,489.76 and 4,149.60 um). They are the ``VDD`` and ``VSS`` pins of the LEF. The
taps stand on the rail's TopMetal2 strap nearest each edge, and the chip's TopMetal2 must join them
there.

Currents at the typical corner, from the power check on both routed levels (``make check-power``, run
record *Flat timing and clock trees across the levels*) and from sign-off's power figure:

==========================  ==========  ========  ======================================================
activity                    power       current   basis
==========================  ==========  ========  ======================================================
full load                   230.2 mW    192 mA    sign-off power of the top, full-load window of the
                                                  workload run
full load                   227.7 mW    190 mA    power check: cells 89.5 mW, SRAMs 138.2 mW, each
                                                  partition 50.4 mW
matching only               20.3 mW     17 mA     power check (8.9% of full load)
idle                        9.2 mW      7.7 mA    power check (idle cells 10.3% of full-load cells)
==========================  ==========  ========  ======================================================

Shared evenly, full load puts 32 mA on each tap, and 40 mA at 1.25 times full load. Sign-off's grid
analysis found a largest current of 31 mA in one resistor of the ``VDD`` grid.

The static IR limit of the specification is 2% at 1.25 times full load, inside the block, from the taps
down. The drops of the two levels add, and we hold the top to 1.0% and each partition to 0.6% at full
load, since 1.25 x (1.0% + 0.6%) = 2.0%. Sign-off measured, at full load:

==========================  ================================  =======
level                       drop                              share
==========================  ================================  =======
top (run top-strip)         0.271% on VDD, 0.236% on VSS      1.0%
partition (run part-nwell)  0.035%                            0.6%
==========================  ================================  =======

The analysis took every tap as an ideal source at the supply voltage. The chip grid must therefore hold
all six taps of a rail at one potential while giving each its share of the current above. Any drop in
the chip grid, up to the taps, comes on top of the block's 2% and belongs to the chip's own budget.

Scan
====

The block has full scan with the kit's scan flops, in 13 chains that stay inside one clock and one
level. ``build/handoff/hacc/hacc.scan`` lists each chain's flops from scan input to scan output.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 22 24

   * - chain
     - ports
     - clock
     - flops
     - unit
   * - 0 to 3
     - ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``
     - ``clk``
     - 1,106, 1,105, 1,106, 1,103
     - top, core logic
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``hclk``
     - 62
     - top, AHB side
   * - 5 to 12
     - ``scan_in[5]`` to ``[12]``, ``scan_out[5]`` to ``[12]``
     - ``clk``
     - 736 and 735 in turn
     - two a partition, 5 and 6 in ``u_partition0`` up to 11 and 12 in ``u_partition3``

- Shift runs with ``scan_en`` and ``test_mode`` high, ``rst_n`` held released and both clocks at 20 MHz.
  No chain is inverted from scan input to scan output.
- ``test_mode`` bypasses the core reset synchronizer, holds every SRAM disabled and gates the scan
  outputs, which are 0 in functional mode.
- Every clock gate's test enable is ``scan_en``, so all registers shift.
- The project's scan check shifted a pattern through all 13 chains of the routed netlists (own checks
  of the sign-off runs, ``check-scan-hacc``). No ATPG patterns were made.

BIST
====

BIST runs March C- at ``clk`` on all 20 SRAMs in parallel and ends 5,127 cycles (45 us) after the
starting write when no drain is left, set by the histogram banks. It is run from the AHB port, as *Cumbrae-HACC ports and registers* gives:

1. With the block disabled (``CTRL.enable`` = 0), write ``CTRL`` with ``bist_start`` = 1 and enable
   = 0. BIST starts once the drain after the last beat is over.
2. Wait for ``STATUS.bist_done``, or for ``IRQ_STATUS`` bit 0 with its enable set. ``STATUS.bist_running``
   is high meanwhile, and beats and intensity words are dropped.
3. Read ``BIST_DONE`` and ``BIST_FAIL`` (0x00C and 0x010). Bit 4p + m is macro m of partition p (0
   bank A lo, 1 bank B lo, 2 bank A hi, 3 bank B hi), bit 16 the motion store and bits 17 to 19
   frame-store macros 0 to 2. A fail bit is valid where its done bit is set. ``STATUS.bist_fail`` is
   the OR of all 20.

BIST overwrites every macro, and the next enable starts the stream afresh. Both registers clear when
BIST starts. With ``test_mode`` high every macro is disabled and BIST fails on all 20.

SRAM views and timing corners
=============================

Sign-off timed both levels at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with 5% OCV on cells
and wires. The kit's SRAMs (``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``_256x64_`` and ``_64x64_``) have no
view at -40 C, so the fast corner used their fast_1p32V_m55C Liberty, and the other corners their
slow_1p08V_125C and typ_1p20V_25C views. The top's Liberty models were written with the same views,
and the partitions as their own three models.

GDS contents
============

- Every layer of the block: the standard cells and the kit's SRAM layouts merged in, the partitions'
  layouts, routing to Metal5 and the grid on TopMetal1 and TopMetal2.
- The standard-cell rows hold the kit's decap and fill cells. In the partitions 13,067 decap cells go in
  before detailed routing and plain fill cells after it.
- Both levels carry spare groups in the base layers for a metal-only change: 45 in each partition and
  112 at the top, every placed logic cell within 150 um (partition) or 250 um (top) of one. Each group
  holds a scan flop on the clock of the logic around it and 11 gates whose inputs are tied through the
  group's own tie cells. The hand-off's spare lists (``LEVEL.spares.csv``) give each cell's instance,
  master, group, place and clock. A metal-only change must start from the release's routed databases.
- From release 1.3 the spare flops hang on spare clock gates (``spare_gate_NN``), a gate for about six
  groups in a partition and about twelve at the top. Each gate's ``GATE`` is on a tielo of its own, with
  a tiehi beside it that drives nothing, and its ``SCE`` is on the scan enable, so the spare flops shift
  with their chains and hold in functional mode. The spare lists give each gate and its two ties as rows
  of their own, and each group's flop the gate that clocks it (``clock_gate``). A change that uses a
  spare flop moves its gate's ``GATE`` from the tielo to the tiehi, which starts that region's spare
  clocks alone (Spare flops in a metal-only change).
- No metal or active density fill, no seal ring and no pads. The chip must add density fill over the
  block, or run the kit's fill with the block's area open to it, and check density across the die. The
  block's own DRC ran without the kit's extra rules (590 KLayout rules), and its LVS treated the
  partitions and SRAMs as black boxes.

What changed in release 1.3
===========================

Release 1.3 builds new base layers of both levels from RTL that holds release 1.2's function, to lower
the block's power. The ports, the pins with their places and order, and the outlines are those of
release 1.2, so a chip laid out against release 1.2's LEF keeps its routes to the block. Software sees
release 1.2's registers, ``ID`` (0x4843_0101) included.

- **Views.** The hand-off's manifest names release 1.3. ``LEVEL.lef_compare.txt`` sets each LEF against
  release 1.2's. Outline and pins must be equal, and every other difference is listed. The antenna
  data of many pins differs, since the cells and wires behind them were placed and routed again, so
  the chip's antenna check of its wires to the block must read the release 1.3 LEF (run record
  *Hand-off views of both levels*, section Release 1.3).
- **Power.** The goals at full load and the typical corner are 232.0 mW for the block (release 1.2:
  239.05 mW, run rel13) and 51.0 mW for a partition (51.85 mW, run pb12). Idle standard-cell power
  must stay at most 11% of full load (release 1.2: 14.1%, run rel13). The currents of section Power
  are not yet release 1.3's.
- **Spare clock gates.** Every spare flop is clocked through a spare clock gate (``spare_gate_NN``,
  ``sg13g2_slgcp_1``), so no spare flop toggles in functional mode, and all of them still shift with
  their chains. Each gate has two tie cells of its own. A tielo holds ``GATE`` low, and a tiehi beside
  it drives nothing, so a lint or LVS run of the chip will find that tiehi unloaded, as intended. The
  spare lists give each gate and its two ties as rows (section GDS contents).
- **Using a spare flop.** A later metal-only change that uses a spare flop must first turn on that
  flop's spare clock gate. Section Spare flops in a metal-only change gives the procedure, the checks
  it must pass and the power it adds.

Spare flops in a metal-only change
==================================

From release 1.3 a spare flop is clocked only while its region's spare clock gate is on. A change that
uses one must turn on the gate that the spare list gives in the flop's ``clock_gate`` column, in the
same metal-only change that wires the flop's data, reset and output:

- ``GATE`` of ``spare_gate_NN`` leaves the tielo's net ``spare_gate_NN_enable`` for a new net,
  ``spare_gate_NN_enable_high``, on the output of ``spare_gate_NN_tiehi`` beside it. The tielo keeps
  its net alone, without wiring.
- Both nets are routed again on Metal1 to Metal3 with Via1 and Via2, a few microns of wire. No cell
  is placed, removed, moved or resized, since the gate, its region's tree and the flops' clock pins
  are already in the base layers.
- Every spare flop of the region starts at once, in functional mode too, and so does the region's
  tree. The flops that the change leaves unused keep their tied inputs and hold their value.

A partition has a single layout, so a change in it opens the region in all four instances.

``make eco-rehearsal`` makes this change on the top that ``build/hacc`` holds and writes its DEF, GDS
and netlist into ``build/eco_rehearsal``. It picks the gate on ``clk`` with the largest region (the
most tree cells, then the most spare flops) unless ``ECO_GATE=spare_gate_NN`` names one, and
``ECO_CLOCK`` selects the clock. A change that also wires spare cells makes those edits in the same
database ahead of the route, as release 1.2's change script did.

Checks
------

Ahead of a whole sign-off run of the changed top, the change must pass:

- the route's own check against the base, net by net and layer by layer (``make eco-rehearsal``):
  only the change list's nets differ, only on Metal1 to Metal3 and their vias, with every pin of a
  changed net joined, no design rule violation around them and no antenna violation;
- sign-off's frozen check against the routed, filled database that the change started from, with
  ports, pins, pin order, outline, placement, base layers and the clock tree kept, and Via3 to
  TopMetal2 unchanged (configuration ``hacc_eco_rehearsal``);
- sign-off's electrical, parasitics and clocks checks;
- the goals of the change: ``cells_added`` exactly 1, which is the tiehi (it drove nothing before, and
  the frozen check counts it as added once it drives ``GATE``), no cell removed, moved or resized, and
  ``nets_rerouted`` equal to the change list's rows.

The rehearsal on ``spare_gate_03`` of the head's top passed the frozen check (15 of 15 items), the
electrical check (19 of 19), the parasitics and the clocks checks (run record *Release 1.3: the ECO
rehearsal*, run eco13).

Clock arrival
-------------

The top's spare gates stand in the tree builder's balance, and the constraints time every spare flop
as clocked, so a gate turned on moves no arrival. At ``spare_gate_03``'s region the flops arrive with
the registers around them (run eco13-clk, late rising edge, against the 653 registers on ``clk``
within 250 um, most of them in ``u_partition3``). A partition region's arrival was not measured.

===============  =========================  =========================
corner           region, min/mean/max       around, min/mean/max
===============  =========================  =========================
slow_1p08V_125C  2.958 / 3.041 / 3.073 ns   2.974 / 3.044 / 3.204 ns
fast_1p32V_m40C  1.257 / 1.291 / 1.304 ns   1.251 / 1.282 / 1.327 ns
===============  =========================  =========================

Power
-----

A region on adds the power of its gate's output, its tree and its flops' clock pins, at idle as at full
load while its source clock runs. Figures at the typical corner from the bench's activity (run
eco13-pw):

===============================================  ===============  ===============
region on                                        full load, mW    idle, mW
===============================================  ===============  ===============
top, ``spare_gate_03`` (largest)                 0.451            0.451
top, the other eight                             0.092 to 0.423   0.092 to 0.423
partition, ``spare_gate_03`` (largest), each     0.123            0.123
partition, the other seven                       0.025 to 0.113   0.025 to 0.113
===============================================  ===============  ===============

The idle figures equal those at full load, because each gate's source clock runs while the block
idles. A region on at the top raises the idle ratio of standard cells from 11.6% to 12.0%, and a
partition change, which opens the region in all four instances, adds up to 0.493 mW to the block and
takes the ratio to 12.1%. The power goals must leave that much room for the first change that uses
a spare flop.

Release 1.2
===========

Release 1.2 changes the top by metal only, on release 1.1's routed layout. Every cell keeps its place,
and the pins, the clock tree and the partition are those of release 1.1. Seventeen spare cells of the
top's groups 98, 26, 97 and 20 are connected on Metal1 to Metal3 with Via1 and Via2. The views are
rebuilt from commit 57fc16f, whose hand-off target writes them into ``build/handoff_eco``. The figures
below come from that commit's hand-off, own checks and port budgets in run rel13, all on the outputs of
the patched top's sign-off and release 1.1's partition.

What software and the chip see:

====================  ===================================  ========================================
item                  release 1.1                          release 1.2
====================  ===================================  ========================================
``ID``                0x4843_0100                          0x4843_0101
``IRQ_STATUS`` bit 4  reads 0                              set when BIST ends with a ``BIST_FAIL``
                                                           bit set
``IRQ_ENABLE`` bit 4  reads 0 and ignores writes           enables ``IRQ_STATUS`` bit 4
``irq``               OR over bits 0 to 3                  OR over bits 0 to 4
``scan_in[9]`` load   0.2745 pF (run rel12), wire to the   0.0314 pF, one ``sg13g2_buf_4`` input
                      input buffer 1,686 um away           near the pin
====================  ===================================  ========================================

- The two new bits are spare flops that reset to 0 with ``rst_n``, as the reset check on the final
  netlist showed. Software that leaves ``IRQ_ENABLE`` bit 4 at 0 sees ``irq`` as in release 1.1.
- The spare flops stay in the scan chains where they stood, so ``hacc.scan`` is equal to release 1.1's.
  The scan check shifted a pattern through all 13 chains of the final netlists.
- ``scan_in[9]`` now drives the spare buffer of group 20, which drives the pin's old wire. The
  models give the pin its own load, and ``make handoff-budgets`` no longer lists ``scan_in[9]``. It
  still lists the recovery of ``rst_n`` at every corner and the hold of ``hist_in_valid`` at slow and
  typical, as in release 1.1 (Port budgets).
- The spare list ``hacc.spares.csv`` gives each cell in use its function and the net it drives. The top
  has 1,663 spare cells left and every partition all 675. Each group with cells in use still
  serves with the cells it has left, and every placed logic cell of the top stands within 245.67 um of
  a group (limit 250 um).
- Flat timing across both levels has the same worst setup path as in release 1.1, from ``rst_n`` to the
  core-ready synchronizer at +0.026 ns (func, slow). In mode ``shift`` the worst path is now a register
  read of data bit 4, which passes the change's gates, at +2.601 ns at slow against +2.874 ns in release 1.1
  (run record *Release 1.2: the metal-only change*, section Timing against release 1.1).

The LEF has the same outline (4,979.52 x 2,494.80 um) and the same 1,086 pins, with their directions,
uses and shapes, as release 1.1's (``hacc.lef_compare.txt``). It differs only in the antenna data of
``scan_in[9]``. The pin's wire now ends on Metal3 at the spare buffer's gate (0.3146 um2 of gate area),
where release 1.1's ran up to Metal5 to the input buffer (0.1807 um2).

Against release 1.1's views, as the manifest lists them:

=========================================================  ==========================================
views                                                      release 1.2
=========================================================  ==========================================
every ``hacc_partition`` view                              equal, byte for byte
``hacc.func.sdc``, ``hacc.shift.sdc``, ``hacc.scan``       equal
``hacc.gds``, ``hacc.lef``, Liberty models, netlists,      changed
SPEF, resolved SDC, ``hacc.spares.csv``
``hacc.lef_compare.txt``                                   new
=========================================================  ==========================================

Known limitations
=================

- The Liberty models read ``rst_n`` 1.34 ns more optimistic than sign-off, and every other port needs
  the reference arrivals to give sign-off's budgets (Port budgets). Mode ``shift`` has models at the
  slow and fast corners only. In release 1.1 ``scan_in[9]`` carries 0.27 pF of wire to its input
  buffer, which the models lump on the pin: its hold reads 0.062 ns optimistic at slow (Port budgets).
  Release 1.2 buffers the pin.
- ``rst_n`` keeps 0.092 ns of recovery slack at the slow corner against 0.280 ns in release 1.0, since
  the spare flops and the per-corner partition views made the top's clock tree later. Its budget
  counts from the tree's mean arrival.
- The top's mutant survivors change nothing that a port, a macro access or a register shows, and each
  is proved so in the project's own checks. One of them, the motion-store march's fail flags without
  reset, is proved equivalent by sign-off only when its proof finishes within its CPU limit, which it
  does not under a heavy load (*Verification*, Mutants).
- Not covered by the testbench, as *Verification* lists under Not covered: address, write and array
  faults on 17 of the 20 macros (each of those gets a stuck read bit only), six of the seven counters at
  saturation in the whole design (the counter bench takes all seven there on the registers alone), and
  scan and ``test_mode`` in functional runs.
- Metal fill and power domains were not tried on this block. Release 1.2 is the first metal-only
  change made with the spare cells (Release 1.2).
