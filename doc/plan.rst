=================
Cumbrae-HACC plan
=================

Cumbrae-HACC accumulates the per-zone SPAD histograms of the flash-lidar processor from frame to frame,
with motion compensation. The passive intensity image is 64 x 32 pixels, split into 16 x 8 zones of
4 x 4 pixels, and every zone has a 128-bin histogram. For each zone the top level matches the zone's
pixels against the previous intensity frame, rounds the best offset to whole zones and looks up a keep
weight. During the histogram burst, four identical partitions (``hacc_partition``, instances
``u_partition0`` to ``u_partition3`` from west to east) read the previous accumulated histogram of the
source zone, scale it by the weight, add the new counts, saturate to 16 bits and write the result to
the other bank. The result also leaves on the accumulated-out port at a fixed latency.

The block is built in IHP SG13G2 for a core clock of 115 MHz, with 20 SRAM macros and 71,119
placed standard cells: 10,628 in each partition and 28,607 in the top, fill, decap and macros apart
(run record *Placed cells by class*, runs part-nwell and top-strip). The first plan said about 76,000,
an estimate made before synthesis of 15,000 cells in each partition and 16,000 in the top's own logic.
The partitions came out smaller, with 7,074 logic cells and 3,554 that the layout flow adds, since their
datapath is eight lanes of a 16 x 8 multiply, an adder and a saturation, and the banks are macros. The top came out larger, with 19,319
logic cells at ``SAD_ELEMENTS`` 13 and 9,288 cells that the layout flow adds (repair, clock tree, hold
and port buffers, 1,059 antenna diodes and tie cells). Every port and register is specified in
*Cumbrae-HACC ports and registers*.

Frames and bursts
=================

Zone z = 16 zy + zx (zx from 0 to 15, zy from 0 to 7) covers pixels x = 4 zx to 4 zx + 3 and
y = 4 zy to 4 zy + 3. A frame has 128 zones. The histogrammer sends a frame's histograms in one burst of
512 beats, four beats a zone and one beat a cycle, so the partitions take a zone every 4 cycles.
Matching takes 4 x ceil(49/n) cycles a zone, where n is the parameter ``SAD_ELEMENTS``.

=====  ===============  ================
n      cycles a zone    cycles a frame
=====  ===============  ================
7      28               3,584
9      24               3,072
10     20               2,560
13     16               2,048
=====  ===============  ================

The specification asks for a frame every 3,584 cycles, which n = 7 meets with no slack. The other values
of n change no rate (8 gives 28 cycles, 11 and 12 give 20), so n is restricted to these four and the
settings check rejects any other. After the first synthesis we take the value whose total cell count is
nearest the planned size. That value is 13, with 48,332 logic cells in all against the first plan's 76,000
(run record "First synthesis and the choice of SAD_ELEMENTS").

Stream order
------------

Complete intensity frames and bursts are numbered from 0 after a core reset or an enable. A frame is
complete when its 256th word is taken, and a burst ends as given under Beats and banks. The system keeps
this order for every k:

- Frame k+1 is complete at least 64 ``clk`` cycles before the first beat of burst k.
- Burst k ends before frame k+2 is complete.
- Successive frames complete at least 3,584 cycles apart.

At n = 7 the matching of a frame takes exactly the frame period, and it can start only when the frame is
complete. Set k is therefore complete a fixed time after frame k+1 is complete. That time is the sum of
four parts:

- the first window fetch of frame k (up to 10 reference reads, in parallel with 4 current reads),
- the array's pipeline after its last round (minimum tree, running minimum, rounding, weight lookup),
- the last motion-store write, which can wait one cycle behind a sequencer read,
- the read of the zone-0 descriptor into the descriptor registers.

The RTL keeps this sum below 64 cycles. With frames exactly 3,584 cycles apart the array starts frame
k+1 on the cycle it finishes frame k, because the first fetch of frame k+1 overlaps the last round of
frame k, so the sum does not build up from frame to frame. Without the minimum delay, a burst that
starts just after its frame is complete finds its set incomplete at every frame. At n = 9 or more the
matching ends at least 512 cycles before the next frame is complete, and the delay only matters at
n = 7. At n = 7, frames that come closer together make the matching fall behind, and bursts then run
late under the set rules below.

Burst-to-set pairing
--------------------

Burst k uses set N-1, where N is the newest complete frame at the edge that takes the burst's first beat.
A frame whose 256th word is taken at that same edge counts from the next edge, and so does a frame
ended short there. Under the stream order N = k+1, so burst k takes set k, the motion from frame k-1 to
frame k. The pairing counts no bursts, so it settles by itself after a reset, an enable or a lost frame.

Set rules
---------

Set j is the result of matching frame j against frame j-1. It holds an offset, ``source_valid`` and a
weight for every zone, and fills one half of the motion store. These rules decide every burst, and the
reference model implements exactly these.

- **Zero set.** A frame without a valid reference (the first complete frame after a reset or enable, or
  the first after a discarded frame) gives a zero set. It is complete at once with weight 0 and
  ``source_valid`` 0 for every zone. It needs no matching and nothing is written to the store, but it
  takes one half in the set records like any other set.
- **Matching start.** Frame j is matched when frames j and j-1 are stored, the array is free and frame j
  is not skipped. Frames are matched in order. If several are waiting, only the newest complete frame
  with a valid reference is matched and the older ones are skipped. With the array and a half free, the
  matching of a frame whose 256th word is taken at edge t starts at edge t+3, where
  ``STATUS.matching_busy`` rises, because the last word is written to its macro first.
- **Store half.** Matching writes into a half that holds none of these: a set still being written, the
  set a running burst reads, and set N-1 while it is valid and unused. A burst can only select set N-1,
  so an older unused set is free once frame N is complete, and the next matching never waits for the
  last store writes of the set before it. Under the stream order at most one half is protected. If both
  are, matching waits.
- **Descriptor form.** Between bursts the top presents the zone-0 descriptor of set N-1 (the set form)
  while that set is complete, valid and unused. Otherwise it presents the weight-0 form (weight 0,
  ``source_valid`` 0). The form that the partitions take with the first beat decides the whole burst.
  On the edge after a frame completes or is ended short the weight-0 form is presented. The set form of
  the new set N-1 follows on the next edge for a zero set, and otherwise once its zone-0 word has been
  read, a few edges later.
- **Older sets.** When a frame completes, every set other than the new set N-1 becomes invalid, since
  no burst can select it any more.
- **One burst per set.** A burst that takes the set form marks its set used. A zero set is taken in the
  set form, with all weights 0, and is then used too.
- **Late burst.** A burst that takes the weight-0 form after the matching of its own set N-1 has
  started, and before that set was presented, is late. This includes a set whose last store write has
  just been taken while its zone-0 descriptor is still being read. The burst drops set N-1, abandoning
  its matching if it still runs, and also any matching of frame N that has already started. Frame N is
  skipped and the array waits for the next complete frame. ``LATE_BURSTS`` counts the burst.
- **No-set burst.** Any other burst that takes the weight-0 form runs with weight 0 and leaves the array
  and the later frames alone. This covers a set that was skipped, invalidated, already used or never
  made. ``NOSET_BURSTS`` counts the burst.
- **Discarded frame.** A short intensity frame is discarded at the edge that takes the marked word that
  ends it. Every set that exists at that moment is invalidated for later bursts, including a set whose
  matching is still running (that matching is abandoned and frees its frame-store macros). A complete
  frame that waits for the array or a motion-store half is skipped and never matched, and the next
  complete frame is a first frame. A burst that is already running keeps its decision.

A late frame costs at most two bursts at weight 0 at any n: the late burst itself, and the next one,
whose set was skipped. Abandoning only on the burst's own frame keeps the second burst from starting the
cycle again.

Beats and banks
---------------

The top takes a beat when the core is out of reset, the block is enabled, BIST is idle, the input is
armed and fewer than 512 beats of the current burst have been taken. The input is armed after 8
consecutive cycles with ``hist_in_valid`` low while the other conditions hold. It is disarmed whenever a
condition fails or a beat is dropped for overrun. Only taken beats reach the partitions and the
out-valid line, and a dropped beat gives no output.

- A burst ends after 8 consecutive cycles without a taken beat. The top and the partitions then restart
  at zone 0, beat 0. Fewer idle cycles inside a burst do not end it.
- A burst that ends with fewer than 512 beats is short. ``SHORT_BURSTS`` counts it, and its write bank
  is marked invalid.
- A 513th beat before the burst ends is dropped and disarms the input. ``OVERRUN_BURSTS`` counts the
  burst once.
- The sequencer keeps ``write_bank`` and ``bank_valid[1:0]``. A burst writes ``write_bank`` and reads
  the other bank. The ``zone_source_valid`` sent to the partitions is the set entry's ``source_valid``
  and ``bank_valid`` of the read bank. At the end of every burst ``write_bank`` toggles, and the bank
  just written becomes valid only if the burst had 512 beats. Reset and enable clear both bits.
- Bursts come at least 8 idle cycles apart, since that gap is what ends a burst. The first read of a
  burst (E1 of its first beat) then comes 4 cycles after the last write of the previous burst (E6), and
  no bank macro sees a read and a write in one cycle.

Every bin is accumulated as::

    scaled = (prev x weight) >> 8, truncated
    out = min(65,535, scaled + count)

where prev is the same bin of the source zone in the read bank, or 0 when ``zone_source_valid`` is 0.
Truncation makes every nonzero bin decay at every weight, because a weight of 8 bits stays below 256
(prev 128 at weight 255 gives 127, prev 1 at weight 128 gives 0).

Enable, disable and drain
-------------------------

Setting ``CTRL.enable`` from 0 to 1 starts the stream afresh. The frame store, both sets and both banks
become invalid, frame numbering restarts, intensity framing waits for the next ``intensity_first`` and
the beat input waits to be armed. Clearing it drops beats from the next edge, holds ``intensity_ready``
low and abandons the matching.

The partitions' root clock gates are enabled by ``clock_enable``, which the top drives high while the
block is enabled, while BIST runs and during an 8-cycle drain after the last taken beat. The drain
covers the six pipeline edges of that beat, so beats taken before a disable leave with correct data,
``hist_out_valid`` and their writes at the fixed latency. The top's out-valid line runs on the same
condition. BIST starts only while the block is disabled and after the drain.

Matching
========

- Candidates dx and dy run from -3 to 3. SAD(dx, dy) is the sum over the zone's 16 pixels of
  \|cur(x, y) - ref(x+dx, y+dy)\|, and reference pixels outside the 64 x 32 frame read as 0. A SAD has
  12 bits (at most 4,080).
- The best candidate has the smallest SAD. Ties go to the smallest \|dx\| + \|dy\| and then to the first
  candidate in raster order, dy then dx ascending. With candidate number c = 7 (dy+3) + (dx+3) the array
  compares (SAD, \|dx\| + \|dy\|, c) in that order.
- The zone offset is ox = +1 for dx >= 2, -1 for dx <= -2 and 0 otherwise, and oy likewise. A source
  zone (zx+ox, zy+oy) outside the 16 x 8 grid gives ``source_valid`` 0 and source index 0.
- The weight is ``WEIGHT[i]`` with i = best SAD >> 8 (bits 11 to 8). The specification's min(15, ...)
  never clips, because the SAD stays below 4,096.

Each processing element takes one candidate a round and one zone row of 4 pixels a cycle, so a round
is 4 cycles. Round r handles candidates r n to r n + n - 1 (up to 48). A minimum tree over the n
elements and a running minimum over the rounds keep the tie order.

The window unit holds 10 rows of two 64-bit reference words (rows 4 zy - 3 to 4 zy + 6). An even zone
2k uses words k-1 and k, an odd zone 2k+1 uses words k and k+1. Words and rows outside the frame are
forced to zero without a read. An odd zone therefore reads only word k+1 (10 reads), and the next even
zone has the same window and reads nothing. A zone needs at most 10 reference reads and 4 current reads
(rows 4 zy to 4 zy + 3 of word zx/2), and the two frames are in different macros and are read in
parallel. The window is double-buffered, so the fetch for zone z+1 overlaps the compute of zone z, also
across frames, and the array never waits for the window once a frame's matching has started.

Partition pipeline
==================

Partition p holds lanes 8p to 8p+7 of every beat (8 bins).

====  ======================================================================================
edge  stage
====  ======================================================================================
E0    port registers: ``hist_in_data`` (gated by ``hist_in_valid``), ``hist_in_valid``, and the
      zone descriptor, which is sampled at every edge
E1    beat counter advances, the zone register loads the descriptor at beat 0, SRAM read of
      the read bank at {source zone, beat}
E2    read data captured in the pin channel beside the macros
E3    read data moved to the logic region
E4    multiply and truncate, 8 lanes of 16 x 8 bits
E5    add and saturate into the result register
E6    SRAM write of the write bank at {zone, beat}, output registers drive ``hist_out_data``
====  ======================================================================================

The latency is six edges against the specification's limit of 8 cycles. The read path sets it: the
macro's clock-to-Q is 6.4 to 6.6 ns at the slow corner, which leaves about 1 ns of the 8.695 ns period
at E2 (an estimate from the Liberty), so the capture needs its own stage beside the macro and the move
to the logic region a second one. Two zones are in the pipeline at once. Weight, ``source_valid``, zone
index, beat, bank and count therefore travel down the pipeline with every beat, and beats 1 to 3 of a
zone use the zone register, not the port. The partition counts beats itself and restarts after 8 cycles
without a taken beat, on the same edge as the top.

Memories
========

Every macro sits behind a wrapper (``hacc_sram_512x64``, ``hacc_sram_256x64``, ``hacc_sram_64x64``) with
``A_DLY`` tied to 1 and the BIST port wired to the BIST controller. A macro never gets a read and a
write in one cycle, which the wrappers assert.

=================  ===============================  =====  ================================================
memory             macro                            count  address map
=================  ===============================  =====  ================================================
histogram banks    RM_IHPSG13_1P_512x64_c2_bm_bist  16     word = 4 zone + beat, lane j%4 in bits
                                                           [16 (j%4) + 15 : 16 (j%4)]
frame store        RM_IHPSG13_1P_256x64_c2_bm_bist  3      word = 8 row + x/8, pixel x in bits
                                                           [8 (x%8) + 7 : 8 (x%8)]
motion store       RM_IHPSG13_1P_64x64_c2_bm_bist   1      word = 32 half + zone/4, zone entry in bits
                                                           [16 (zone%4) + 15 : 16 (zone%4)]
=================  ===============================  =====  ================================================

- **Histogram banks.** Each partition has four: bank A lo, bank B lo, bank A hi and bank B hi. Lanes 0
  to 3 of the partition are in the lo macros and lanes 4 to 7 in the hi macros. A bank holds 128 zones
  x 32 bins x 16 bits of the partition's quarter.
- **Frame store.** Each macro holds one 64 x 32 frame of 8-bit pixels. The roles rotate. A new frame is
  written into the lowest-numbered macro that holds none of these: the newest complete frame, a frame
  that a running matching still needs (its current or reference frame, until its last window fetch), and
  the two frames of a matching that is due, waiting for the array or a motion-store half. If none is
  free the marked word waits in the skid buffer. The store keeps frames N and N-1 only, so a frame
  older than N-1 is forgotten when frame N is written, and a frame tag is never matched again eight
  frames later.
- **Motion store.** Two halves of 32 words hold two sets. A zone entry has weight in bits [7:0],
  ``source_valid`` in [8], ox in [10:9] and oy in [12:11] (two's complement, -1 to 1), and zeros in
  [15:13]. Matching writes one entry at a time with the bit mask, through a one-word write buffer. The
  macro is single-port and the sequencer's reads go first, so a matching write waits at most one cycle.
  A second write never finds the buffer full, because writes come at least 16 cycles apart and a burst
  reads one word every 16 cycles.

Clocks and clock gating
=======================

=========  ========  ==============================  =================  ================
clock      period    source                          setup uncertainty  hold uncertainty
=========  ========  ==============================  =================  ================
``clk``    8.695 ns  north edge, core                260 ps             50 ps
``hclk``   20 ns     west edge, AHB, asynchronous    600 ps             50 ps
shift      50 ns     both clocks in mode ``shift``   as above           as above
=========  ========  ==============================  =================  ================

Setup is timed at slow_1p08V_125C and hold also at fast_1p32V_m40C, both with 5% OCV. The macros have no
m40C view, so the fast corner uses their fast_1p32V_m55C Liberty. Hold at the macro inputs is larger at
the slow corner (1.05 ns at ``A_DIN``) than at the fast one, so the pin-channel hold buffers are sized
at slow. The modes are ``func`` (BIST included) and ``shift``.

``clk`` feeds the top's registers and macros and the ``clk`` pin of each partition. ``hclk`` clocks only
the AHB slave and the request side of the register bridge. Three things cross between the clocks: the
register bridge's four-phase request and acknowledge, with address and data held while the request is up
and the response held while the acknowledge crosses, the interrupt, and the core reset. Each crossing
goes through a two-flop synchronizer. ``rst_n`` enters the ``hclk`` side only at the data input of its
synchronizer there, and the core side only at the clear pins of the core reset synchronizer. Crossing
paths keep a maximum delay of at most 8.0 ns (the specification's limit), shorter than one ``clk``
period, so held data are settled before the synchronized request is seen.

Clock gating is hierarchical, with every gate in ``hacc_clock_gate``:

- Each partition has a root gate at its ``clk`` pin, enabled by ``clock_enable``. Inside it, second-level
  gates clock the port data registers on ``hist_in_valid`` and each pipeline stage's data on the valid of
  the stage before.
- The top gates the matching units (enabled while matching is busy or starting), the intensity write
  path (while intensity words arrive) and the sequencer with the out-valid line (during a burst, its
  drain and a descriptor refresh).
- In mode ``shift`` every gate's test enable is ``scan_en``.

The root gates sit early in the partitions' clock trees, and ``clock_enable`` is launched in the top, so
its path has the partition pin budget of *Cumbrae-HACC ports and registers*. Flat timing of both levels
with their parasitics checks the split of every boundary path.

Resets
======

``rst_n`` resets the core. It asserts asynchronously and is released through the two-flop synchronizer
``hacc_reset_sync`` in the top. The synchronized reset goes to all core logic and, as a timed input, to
the partitions' ``rst_n``, so the five beat and zone counters leave reset on the same edge. ``hresetn``
resets the ``hclk`` side and is used directly. It is released synchronously to ``hclk``.

- **Core reset alone.** All core state is cleared: registers (the weight table to 0 and the block
  disabled), counters, and frame, set and bank state. The bridge's response and read data are held for
  an acknowledge still crossing. Histogram beats are dropped, ``intensity_ready`` is low and AHB
  accesses end with ERROR (*Cumbrae-HACC ports and registers*, section Where requests meet). The
  ``hclk`` side keeps its state.
- **AHB reset alone.** The AHB slave and the bridge's request side return to idle. A core-side access
  already under way completes whole or not at all. The core keeps running, bursts and matching included.

Each reset lasts at least 10 ``hclk`` cycles and at least 23 ``clk`` cycles, with both clocks running
(200 ns at the rated clocks). The two counts cover the handshakes that the resets must clear, each with a
margin of more than two:

- During a core reset the ``hclk`` side sees the reset 2 to 3 ``hclk`` edges after ``rst_n`` falls, and
  then ends a waiting access with its two-cycle ERROR and drops the request on one edge, at most 4
  ``hclk`` edges after ``rst_n`` falls.
- During an AHB reset the request drops at once. The core side sees it within 3 ``clk`` cycles and drops
  its acknowledge one cycle later, so the acknowledge synchronizer reads 0 when the reset ends and an
  access in the first cycle after it is taken normally. With ``clk`` much slower than ``hclk``, a reset
  of 10 ``hclk`` cycles alone can end with the acknowledge of a cut write still up, and the next read is
  then answered OKAY with the register's old value.

Scan and BIST
=============

The design has full scan with the kit's scan flops. Chains stay inside one clock domain and one level:
two chains in each partition, four core chains and one ``hclk`` chain in the top, 13 in all. Chains are
stitched by location after the first global placement. ``test_mode`` bypasses the reset synchronizer and
holds every macro disabled (``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low), and the scan outputs are
gated by ``test_mode`` so that they are constant in ``func``.

BIST runs March C- at ``clk`` on all 20 macros in parallel, with all-0 and all-1 words as the data:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). That is 10 operations a word, so a
histogram bank takes 5,120 cycles (45 us), a frame macro 2,560 and the motion store 640. With no drain,
and counting the edge at which the ``bist_start`` write takes effect as edge 0, the done bit of a macro
of N words rises at edge 10 N + 6 (646 for the motion store, 2,566 for a frame macro and 5,126 for a
bank). The six extra edges are two for the start and two at each ``A_BIST_EN`` change. The run ends at
edge 5,127, where ``STATUS.bist_running`` falls and ``STATUS.bist_done`` rises, and ``IRQ_STATUS`` bits 0
and 4 are set on the edge after that one. Each partition's controller runs its four banks and the top's
controller runs its four macros. Each controller holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle
either side of every ``A_BIST_EN`` change, as the macro datasheets require. Every macro has its own done
and fail status. BIST overwrites every macro, and the next enable starts the stream afresh.

Floorplan
=========

Utilization is OpenROAD's figure from ``report_design_area``: standard cells and macros over the core
area. The outlines below are the first cut and are fixed at RTL freeze from the trial layouts by the same
rule. The die area then joins the locked limits.

Partition
---------

The first cut was about 1,045 x 1,570 um (1:1.5), sized from the estimate of 15,000 cells. The trial
layout re-derived the outline from the real cell area: 760,674 um2 of cells and macros after placement
with scan flops gives 983.04 x 1,477.98 um (1:1.50) at 53%. From the south:

=============================  ==========  =================================================
region                         height, um  contents
=============================  ==========  =================================================
logic region                   612.4       port registers along the south edge, datapath
bank A lo (MX, pins north)     191.34
pin channel 1                  43.02       read capture, write drivers, hold buffers
bank B lo (R0, pins south)     191.34
gap                            5.22        no cells
bank A hi (MX, pins north)     191.34
pin channel 2                  43.02       as pin channel 1
bank B hi (R0, pins south)     191.34
=============================  ==========  =================================================

The macros are 784.48 um wide, which leaves side gaps of 99.3 um in the trial outline (130 um in the
first cut). Vertical buses from the pin channels and the north pins reach the logic region through the
side gaps on Metal2 and Metal4, because the macros block Metal1 to Metal4. The histogram ports never
cross a macro. Banks B lo and A hi face each other with their NWells at the shared edge. The kit's
abstract of an SRAM shows its wells without their taps, so the wells count as different nets and must
stand 1.8 um apart: the gap keeps at least that before rounding to the rows.

South pins carry the 8 lanes in lane order from west to east, each lane's 12 input bits beside its 16
output bits, with ``hist_in_valid`` at the centre. The descriptor, control and test pins are on the north
edge.

Die
---

The first cut was about 4,520 x 2,220 um (2.04:1). The trial layout sized the die at 53% with the
partitions counted as macros: 4,979.52 x 2,494.80 um (2.0:1), with channels of 29.76 um between the
partitions, which is the site grid's step below the 30 um limit.

- The partitions stand in a row 26.46 um above the south edge (25 um in the first cut), centred, from
  x = 478.56 um in the trial layout (90 um in the first cut), with the channels between them. The strip
  below them holds the top's port buffers and the valid qualifier.
- The east corridor (479 um in the trial layout, 160 um in the first cut) holds the intensity input
  registers in the south-east corner and the bus north.
- The top region above the partitions (990 um in the trial layout, 625 um in the first cut) has the four
  top macros along the north edge, pins facing
  south, from west to east the motion store and frame macros 0, 1 and 2. The AHB unit is in the
  north-west, the sequencer under the motion store, and the window and SAD array under the frame store.
- The channels carry only the top's power straps and a few top nets to the south strip (the accept term
  of the valid qualifier, ``hist_out_valid``). ``hist_in_valid`` and ``hist_out_valid`` have their pins
  in the channel between partitions 1 and 2, between lanes 15 and 16.

Outlines at RTL freeze
----------------------

The RTL froze at commit 43bef2d, the last change to ``rtl/``. The outlines below are fixed from then
on. Each was derived by the rule above from a placed layout and checked against the placement of the
frozen RTL (runs part-nwell and top-strip in the run table).

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - item
     - derivation
     - frozen value
   * - partition core
     - 760,674 um2 of cells and macros placed in the trial layout, at 53% and 1:1.5
     - 978.24 x 1,470.42 um
   * - partition die
     - core plus 2.40 um a side in x and 3.78 um in y
     - 983.04 x 1,477.98 um
   * - partition die area
     - product of the above
     - 1,452,913 um2
   * - partition utilization
     - 766,195 um2 placed from the frozen RTL, over the core
     - 53.3%
   * - partition row
     - 4 x 983.04 um with three channels of 29.76 um
     - 4,021.44 um
   * - west region and east corridor
     - core edge to the row on each side
     - 476.16 and 477.12 um
   * - strip below the row
     - core's south edge to the partitions
     - 22.68 um
   * - top region above the row
     - partitions' north edge to the core's north edge
     - 986.58 um
   * - top core
     - 6,557,104 um2 placed with the partitions as macros, at 53% and 2:1
     - 4,974.72 x 2,487.24 um
   * - top die
     - core plus 2.40 um a side in x and 3.78 um in y; aspect 2.00:1
     - 4,979.52 x 2,494.80 um
   * - top die area
     - product of the above
     - 12,422,906 um2
   * - top utilization
     - 6,614,104 um2 placed from the frozen RTL, over the core
     - 53.5%

Both placements of the frozen RTL stand within one point of 53%, so the outlines were not derived
again: a new derivation would move the partition's edges by under 4 um and the die's by under 22 um,
and would only repeat both layouts. The die area is ready to join the locked limits.

Die pins by edge:

=====  ====  ====================================================================================
edge   pins  ports
=====  ====  ====================================================================================
south  965   lanes 0 to 31 west to east, each lane's input bits beside its output bits and centred
             over its partition lane, the two valids between lanes 15 and 16, then the intensity port
west   89    AHB, ``hclk``, ``hresetn``, ``irq``
north  2     ``clk``, ``rst_n``
east   28    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ====  ====================================================================================

Power plan
==========

- **Partition grid.** Metal1 rails joined directly to vertical TopMetal1 straps, which are the
  partition's supply pins. Horizontal Metal5 straps lie over the four banks only, where they cross the
  banks' upright Metal4 supply pins and join them to TopMetal1. Metal5 straps over the logic stopped the
  grid builder from making the rail vias, so the logic has none.
- **Top grid.** A TopMetal1 and TopMetal2 mesh, Metal5 straps over the top macros, and TopMetal2 joined
  to each partition's TopMetal1 pins.
- **Supply taps.** Six a rail on TopMetal2, three on the north edge and three on the south edge at 1/6,
  1/2 and 5/6 of the width. These are the top's power sources.

The static IR limit is 2% at 1.25 times full load, and the drops of the two levels add. At the full-load
workload we hold the top to 1.0% and each partition to 0.6%, since 1.25 x (1.0% + 0.6%) = 2.0%. The top
gets the larger share because it carries the whole block's current from six edge taps over distances of
up to about a millimetre, while a partition spreads its quarter of the macro current from its own
TopMetal1 pins.

The requirement is checked per rail (VDD and VSS) on the sign-off runs' static analyses at full load:
1.25 times the sum of the top's drop at the supply pins of the worst partition and the partition's own
worst drop must stay within 2%. The top's analysis joins each partition's supply pins into one node,
so it gives one voltage per partition instance.

Full load is a burst over matching, with 16 histogram macro accesses a cycle (in every partition a read
of two macros and a write of two). Power is measured on routed netlists from three bench runs: full load
(the workload, with the power window on the burst), matching only, and idle (block enabled, both clocks
running, no traffic). The idle target compares idle standard-cell power with full-load standard-cell
power. Our estimates, all at the typical corner:

============================  ==================  ==============================================
figure                        estimate            basis
============================  ==================  ==============================================
histogram macros, full load   137 mW              8 reads at 68.9 pJ and 8 writes at 80.0 pJ a
                                                  cycle, the 512x64 macro's typical Liberty
top macros, matching only     2.5 mW              592 reference and 512 current reads, 256
                                                  intensity writes and 128 store writes a frame
block, full load              200 to 250 mW       macros plus standard cells, rough
matching only / full load     about 20%           SAD array and window busy, partition stages gated
idle / full load, cells       well under 15%      stage and top unit gates closed, no data toggles
============================  ==================  ==============================================

The macro figures rest on the typical SRAM Liberty and are estimates until the bench runs measure them.

Release 1.3 lowers the power by what a measured breakdown of release 1.2 showed (run record *Power
recovery for release 1.3*):

- Every spare flop is clocked through a spare clock gate, which is held off in functional mode and
  passes the clock in shift mode (section Spare cells and decap).
- The top's weight table, event counters and motion store write buffer are clocked only when they
  load, and while the core reset is low.
- A macro's data inputs draw power on every toggle, enabled or not, so each bank's macros see the write
  data only while that bank is written.

Spare cells and decap
=====================

Both levels carry spare groups in their base layers, so that a functional change after tape-out needs
new metal only. Every group is the same:

====================  ======  ====================================================
cell                  count   connection
====================  ======  ====================================================
``sg13g2_sdfrbp_1``   1       clock from the logic around it, scan chain, ``scan_en``;
                              data tied low, reset tied high, outputs open
``sg13g2_mux2_2``     1       inputs tied, output open
``sg13g2_xor2_1``     1       inputs tied, output open
``sg13g2_buf_4``      1       input tied, output open
``sg13g2_nand2_2``    2       inputs tied, outputs open
``sg13g2_nor2_2``     2       inputs tied, outputs open
``sg13g2_a21oi_1``    1       inputs tied, output open
``sg13g2_o21ai_1``    1       inputs tied, output open
``sg13g2_inv_2``      2       inputs tied, outputs open
``sg13g2_tiehi``      1       the flop's reset and seven gate inputs
``sg13g2_tielo``      2       the flop's data and seven gate inputs; eight gate inputs
====================  ======  ====================================================

A group has 24 tied inputs. One tie cell of each kind would drive 12 of them, over the kit's fanout limit
of 8, which also binds tie cells, so the group has a second ``sg13g2_tielo``. An ECO cuts a tie on metal
and so needs no new tie cell. The cells are named ``spare_<group>_<cell>_<n>`` (for example
``spare_07_nand2_2_1``) and stand in three rows, 24.96 um wide and 11.34 um high, which fits a channel
between partitions.

The spare flop is a full member of the base. Its clock pin joins a clock net after the first global
placement, so the tree balances it like any other sink, and the chains take it like any other scan
flop. Only its data and reset are tied, so the scan checks need no exception and a flop taken by an ECO
stays scanned. In a partition each spare flop takes the clock net of its nearest functional flop, a
branch of the gated ``clk`` behind one of the partition's unit gates, which is closed while the block
idles. At the top each takes its clock's root net: ``hclk`` in the AHB corner (8 flops) and ``clk``
elsewhere (104). Many top groups stand where no flop is near, and a unit's gated branch stretched out to
them made the whole tree later (run record *Spare cells and decap*).

The groups are fixed before global placement. Each level has a staggered grid, with points where the sum
of the two indexes is even, so that every point of the plane is within one pitch (Manhattan) of a grid
point. A point on a macro is dropped, and the others take the nearest free footprint within half a
pitch. Every second row is then sampled at 20 um, and each sample that no group reaches within the reach
less 15 um gets a group at the free footprint that reaches the most samples still left out. This covers
the side gaps, the pin channels, the channels between partitions and the strip below them with fewer
groups than points pulled off the macros would.

==========================  ==================  ==================
item                        partition           top
==========================  ==================  ==================
reach (Manhattan)           150 um              250 um
grid pitch                  135 um              225 um
groups on the grid          26                  76
groups for coverage         19                  36
groups in all               45                  112
spare cells                 675                 1,680
==========================  ==================  ==================

The first estimate was about 24 groups a partition and 50 at the top, which assumed that the reach
diamonds tile the standard-cell area. The side gaps (97 um), the pin channels (43 um), the channels
(30 um) and the strip (25 um) are too narrow for that, so each group there reaches a band rather than a
diamond. At the top the grid also covers the rows above the partitions that the placer leaves empty,
since the groups are fixed before placement.

The top's strip below the partitions holds the histogram port buffers, which are fixed above their pins
after global placement. They fill its lowest row (905 of its 933 cells in run top-strip) and spill into
the second. A group that only the channels served would leave the buffers under the middle of each
partition about 490 um from it, so the strip's lowest two rows are kept free of groups and groups stand
in its upper rows. The buffer placement treats every cell fixed before it as taken.

The partitions' rows also get decap cells, about a quarter of their free sites at an estimated 10 fF/um2
of gate area, placed where the drop map of the placed and globally routed partition is worst. They go in
before detailed routing, so that the router sees their Metal1. Release 1.0 kept them out of the
partitions because decap added with the fill after routing was expected to break the Metal1 spacing
rule M1.b. A partition filled that way passed the deck with no marker (run record *Spare cells and
decap*), so that failure was not reproduced here. The top's fill already includes decap cells, which
pass the deck there. A metal-only ECO keeps the decap as part of the base.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - derivation
     - result
   * - partition cells and macros
     - 4 x 150,102 um2 = 600,410 um2 of macros, plus 15,000 cells at about 18 um2 = 270,000 um2
     - 870,410 um2
   * - partition outline
     - 870,410 um2 / 0.53 = 1.64 mm2, taken as 1,045 x 1,570 um = 1,640,650 um2
     - 53.1%
   * - partition height
     - 725 + 4 x 191.34 + 2 x 40
     - 1,570 um
   * - logic region
     - 270,000 um2 of cells in 725 x 1,045 um
     - about 36% filled
   * - side gaps
     - (1,045 - 784.48) / 2
     - 130 um each
   * - side-gap tracks
     - 2 gaps x 2 layers x 130 um / 0.48 um, for about 380 nets (per pin channel 64 read, 64 write,
       18 address and a few control bits, plus the 39 north pins and the BIST bundle)
     - 1,084 tracks, 35% used
   * - partition pins
     - south 96 + 128 + 1 (about 4.6 um apart), north 24 + 9 + 6
     - 225 south, 39 north
   * - die width
     - 90 + 4 x 1,045 + 3 x 30 + 160
     - 4,520 um
   * - die height
     - 25 + 1,570 + 625
     - 2,220 um
   * - channels
     - set by the top's straps and the few nets to the south strip
     - 30 um, the specification's limit
   * - top utilization
     - 6.56 mm2 of partitions, 0.33 mm2 of top macros and 0.29 mm2 of top cells over 10.03 mm2
     - about 72%

The top's own cells fill about 18% of the area outside the partitions. The die is set by the row of
partitions and the 2:1 outline, not by the top's logic. The timing margins (latency, frame time, set
completion and burst gap) and the IR split are derived in their own sections above.

Measured
--------

The trial and frozen layouts measured utilization, channels and pins (run records *Placement of both
levels on the real netlists*, *Partition layout to GDS* and *Top layout to GDS*), the workload bench run
the frame time and latency, and the sign-off runs and the project's own checks the timing, IR drop and
power ratios (*Sign-off of hacc_partition* and *Sign-off of hacc*). The README's table gives each figure
with its run.

Release 1.2: a metal-only functional change on release 1.1
==========================================================

Function
--------

Release 1.1 is taped out, and release 1.2 changes only the top ``hacc``. The partitions, the ports and
the register addresses stay as they are. The block's users asked for an interrupt when BIST finds a
faulty macro. ``IRQ_STATUS`` bit 4 is set on the edge after the one at which BIST ends, the edge that
sets bit 0, when any ``BIST_FAIL`` bit is set at that edge, and it is cleared by writing 1 to it. As for
bits 0 to 3, the event wins over a write of 1 on the same edge. ``IRQ_ENABLE`` bit 4 lets it reach
``irq``. Both bits reset to 0 with the core reset and read back at bit 4 of their registers. ``ID`` reads
0x4843_0101, so that software can tell the releases apart. This is the block's register map from release
1.2 on, and release 1.1 differs only in reading ``ID`` 0x4843_0100 with no bit 4 in ``IRQ_STATUS`` or
``IRQ_ENABLE``. *Cumbrae-HACC ports and registers* gives the registers and the cases where a BIST end
meets a write or a reset (sections Registers and Where requests meet).

Implementation
--------------

Release 1.1's masks below Metal1 are taken as made. The RTL, reference model and bench of release 1.2
are those of the base, and release 1.2's layout is rebuilt from commit 57fc16f. Its RTL is synthesized
by the same script as the base, which gives the two new registers and the gate-level difference from
release 1.1, and it is the reference that the ECO's netlist is proved against.

The ECO script (``flow/eco/change.tcl``, ``make eco-change``) opens release 1.1's routed, filled top,
takes each spare cell by name and place, cuts only the ties of the inputs it uses and connects existing
nets:

===========================  ====================================================================  ======
function                     spare cells                                                           group
===========================  ====================================================================  ======
``IRQ_STATUS[4]``            ``sdfrbp_1``, two ``nand2_2``, ``o21ai_1``, ``a21oi_1``               98
``IRQ_ENABLE[4]``            ``sdfrbp_1``, ``mux2_2``                                              26
``irq`` (bit 4 in the OR)    ``a21oi_1``, ``inv_2``                                                26
read-back of bit 4           ``nor2_2`` and ``mux2_2`` of 98, two ``nand2_2`` and ``inv_2`` of 26  98, 26
``ID`` bit 0                 ``nand2_2``, ``inv_2``                                                97
``scan_in[9]`` load          ``buf_4``                                                             20
===========================  ====================================================================  ======

- Each new register takes the flop of the nearest group whose flop is on ``clk``: group 98 for
  ``IRQ_STATUS[4]`` and group 26 for ``IRQ_ENABLE[4]``. The flops keep their clock leaves and their places in
  the scan chains, and their resets come from leaves of the core's synchronized reset tree, after the
  test-mode bypass.
- The BIST-fail OR exists only as two partial ORs of the status read, whose AND is its complement, so one
  NAND rebuilds it. The read-back uses the status read's existing decodes of address bits [1:0] and of
  addresses 4 to 7, and ``ID`` bit 0 uses the existing decode of address 0.
- Every net that takes a new load stays below the kit's fanout limit of 8.
- ``scan_in[9]``'s input buffer stands 1,686 um from its pin. The spare ``buf_4`` beside the pin now drives
  the old wire, which is cut at the pin, so the pin sees one buffer input and 146 um of wire.

Routing is spliced (``make eco-route``). A scratch session from the patched DEF holds every unchanged net
as special wiring, routes only the changed nets on Metal2 and Metal3, and the new wiring goes into the
patched database. A net that only gains pins keeps its wiring and gets a stub, a net that loses a pin
loses only the branch to it, and antenna faults are bridged by layer changes. The re-spin's masks are
Metal1, Via1, Metal2, Via2 and Metal3; the other layers, the cells and their places, fill and decap,
the pins and the clock tree are held to release 1.1 by sign-off's frozen check in the configuration
``hacc_eco``, which also proves the ECO's netlist equal to release 1.2's RTL.
