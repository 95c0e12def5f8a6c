================================
Cumbrae-HACC ports and registers
================================

The block takes histogram beats and intensity words on the south edge and sends the accumulated
histograms back on the same edge, all in the core clock ``clk``. Registers are reached over an AHB-Lite
port on the west edge in ``hclk`` and live in the core domain behind a synchronizing bridge. Scan ports
are on the east edge. The rules that decide which set a burst uses are in *Cumbrae-HACC plan*, sections
Stream order, Set rules and Beats and banks.

Top-level ports
===============

Budgets are the external input or output delay in mode ``func``, counted from the clock's mean arrival
at the registers. In mode ``shift`` every port has 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 8 9 40

   * - port
     - dir
     - width
     - clock
     - edge
     - budget, ns
     - description
   * - ``clk``
     - in
     - 1
     -
     - north
     -
     - core clock, 8.695 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     -
     - core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - west
     -
     - AHB clock, 20 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - west
     -
     - AHB reset, active low, asserted asynchronously, released synchronously to ``hclk``
   * - ``hist_in_data``
     - in
     - 384
     - ``clk``
     - south
     - 3.9
     - 32 lanes of 12-bit counts, lane l in bits [12 l + 11 : 12 l]
   * - ``hist_in_valid``
     - in
     - 1
     - ``clk``
     - south
     - 3.9
     - a beat is present
   * - ``hist_out_data``
     - out
     - 512
     - ``clk``
     - south
     - 3.5
     - 32 lanes of 16-bit accumulated values, lane l in bits [16 l + 15 : 16 l]
   * - ``hist_out_valid``
     - out
     - 1
     - ``clk``
     - south
     - 3.5
     - a result is present
   * - ``intensity_data``
     - in
     - 64
     - ``clk``
     - south
     - 4.35
     - eight 8-bit pixels
   * - ``intensity_first``
     - in
     - 1
     - ``clk``
     - south
     - 4.35
     - marks word 0 of a frame
   * - ``intensity_valid``
     - in
     - 1
     - ``clk``
     - south
     - 4.35
     - a word is present
   * - ``intensity_ready``
     - out
     - 1
     - ``clk``
     - south
     - 4.35
     - the block can take a word, registered
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     - 52
     - ``hclk``
     - west
     - 11
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 34
     - ``hclk``
     - west
     - 11
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - west
     - 11
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     -
     - east
     - 4.35
     - both low in mode ``func``
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - in, out
     - 26
     -
     - east
     - 4.35
     - chain 0 to 3 core, 4 ``hclk``, 5 + 2p + i chain i of partition p. ``scan_out`` is 0 while
       ``test_mode`` is low.

Histogram ports
---------------

Beat b of a burst belongs to zone b/4 and carries bins 32 q to 32 q + 31 of that zone, with
q = b mod 4. Lane l holds bin 32 q + l in both directions. ``hist_in_valid`` is high for one cycle per
beat and there is no backpressure. A burst is 512 beats with no idle cycle between them, although idle
cycles inside a burst are allowed as long as fewer than 8 come in a row.

Every taken beat gives one result. A beat taken at ``clk`` edge t has its result on ``hist_out_data``,
with ``hist_out_valid`` high, from edge t + 6, the fixed latency of the block. Results leave in beat
order. A dropped beat gives no result and leaves ``hist_out_valid`` low in its slot.
``hist_out_data`` holds its last value while ``hist_out_valid`` is low and is not specified before the
first result after a reset. Which beats are taken and how a result is computed are given in
*Cumbrae-HACC plan*, sections Beats and banks and Set rules.

Intensity port
--------------

A frame is 256 words. Word w holds pixels 8 (w mod 8) to 8 (w mod 8) + 7 of row w/8, with pixel x in
bits [8 (x mod 8) + 7 : 8 (x mod 8)], 8-bit unsigned. A word is taken at a ``clk`` edge where
``intensity_valid`` and ``intensity_ready`` are both high, so up to one word a cycle.
``intensity_ready`` is registered and never depends on ``intensity_valid`` in the same cycle. Data and
``intensity_first`` matter only in cycles with ``intensity_valid`` high.

- ``intensity_first`` marks word 0. A frame is complete at the edge that takes its 256th word.
- Words before the first marker after a reset or an enable are taken and dropped. After a complete
  frame, unmarked words are taken and dropped until the next marker.
- A marked word taken while the current frame holds 1 to 255 words ends that frame short at that edge.
  The short frame is counted in ``SHORT_FRAMES``, sets ``IRQ_STATUS`` bit 3 and is discarded, and the
  marked word starts a new frame.
- ``FRAMES`` counts complete frames.
- Framing follows the taken words, not the frame store. A marked word that finds no frame-store macro
  free waits in the skid buffer, and ``intensity_ready`` stays high until the buffer holds two words. It
  falls on the edge that takes the second one and rises on the edge after the one at which a macro
  becomes free, when the marked word leaves the buffer. A marked word that ends a frame short while it
  waits there still ends it at the edge that takes it.

``intensity_ready`` is low while the core is in reset (including the synchronizer's cycles after
``rst_n`` rises), while the block is disabled, while BIST runs, and while no frame-store macro is free
for the frame being written. A 2-entry skid buffer keeps it registered, so it falls on the edge after
the one at which a write that clears enable takes effect. A word taken on the write's own edge is
framed as while the block is enabled, so a frame that it completes or ends short is counted. A word
taken on the next edge is dropped. Otherwise ``intensity_ready`` is high, also while words are being
dropped.

AHB-Lite port
=============

The slave decodes ``haddr[11:0]``. A transfer is taken in its address phase at an ``hclk`` edge with
``hsel``, ``htrans[1]`` and ``hready`` high. NONSEQ and SEQ are handled alike (there is no ``hburst``).
IDLE and BUSY transfers get OKAY with no wait state. A transfer is valid only if it is a word access
(``hsize`` = 2, ``haddr[1:0]`` = 0) to a mapped address. Any other transfer gets the two-cycle ERROR
response and changes nothing.

Every register is in the core domain. For a valid transfer the slave holds address, direction and write
data (``hwdata`` is taken in the first data-phase cycle), raises a request to the core side through a
two-flop synchronizer and drives ``hreadyout`` low until the synchronized acknowledge returns. The
number of wait states is not fixed, because it follows the phase between the clocks. We expect four to
six (an estimate from the two synchronizer delays), and a master must accept any number.

========  ===========================  ===========================================
response  ``hreadyout``, ``hresp``     data-phase cycles
========  ===========================  ===========================================
wait      0, OKAY                      every cycle but the last one or two
OKAY      1, OKAY                      last cycle, read data on ``hrdata``
ERROR     0, ERROR, then 1, ERROR      last two cycles
========  ===========================  ===========================================

``hrdata`` is valid only in the last cycle of an OKAY read.

A valid access takes effect at one ``clk`` edge. The slave raises its request at the first ``hclk`` edge
at which its synchronized acknowledge reads 0, but not before the second ``hclk`` edge after the one that
samples the address phase. The access takes effect at the third ``clk`` edge after the request edge (two
synchronizer edges, then the access cycle). At the rated clocks the acknowledge of the access before can
still read 1 only when the address phase is in that access's OKAY cycle. The request then rises at the
second or third ``hclk`` edge after the address phase, and the access takes effect 0 or 2 ``clk`` edges
later than with the request at the second. A write changes its register at that edge, and a read returns
the value held just before it. The bridge takes one access at a time, so two register accesses never meet
on one edge.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 14 44

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4843_0101
     - [31:0] identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] enable, [1] bist_start (write 1 to start, reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] enable, [1] bist_running, [2] bist_done (all 20 macros), [3] bist_fail (any macro),
       [4] matching busy, [5] burst active
   * - 0x00C
     - ``BIST_DONE``
     - RO
     - 0
     - [19:0] one bit a macro, order below
   * - 0x010
     - ``BIST_FAIL``
     - RO
     - 0
     - [19:0] same order, valid where the done bit is set
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] BIST done, [1] short or overrun burst, [2] late burst, [3] short intensity frame,
       [4] BIST ended with a failure
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] enable of each ``IRQ_STATUS`` bit
   * - 0x020
     - ``LATE_BURSTS``
     - RO, write clears
     - 0
     - [15:0] bursts that abandoned their own set's matching
   * - 0x024
     - ``NOSET_BURSTS``
     - RO, write clears
     - 0
     - [15:0] other bursts that took the weight-0 form
   * - 0x028
     - ``SHORT_BURSTS``
     - RO, write clears
     - 0
     - [15:0] bursts that ended with fewer than 512 beats
   * - 0x02C
     - ``OVERRUN_BURSTS``
     - RO, write clears
     - 0
     - [15:0] bursts with a beat dropped for overrun
   * - 0x030
     - ``SHORT_FRAMES``
     - RO, write clears
     - 0
     - [15:0] intensity frames ended short
   * - 0x034
     - ``FRAMES``
     - RO, write clears
     - 0
     - [15:0] complete intensity frames
   * - 0x038
     - ``BURSTS``
     - RO, write clears
     - 0
     - [15:0] bursts that ended with 512 beats
   * - 0x040 + 4 i
     - ``WEIGHT[i]``, i = 0 to 15
     - RW
     - 0
     - [7:0] keep weight for best SAD >> 8 = i

Release 1.1 reads ``ID`` 0x4843_0100 and has no bit 4 in ``IRQ_STATUS`` or ``IRQ_ENABLE``, where it
reads 0 and ignores writes.

- Addresses 0x01C, 0x03C and 0x080 to 0xFFC are unmapped. Unused bits read 0 and ignore writes.
- A write to ``ID``, ``STATUS``, ``BIST_DONE`` or ``BIST_FAIL`` completes with OKAY and changes nothing.
- A write to a counter clears it, whatever the data. Counters saturate at 65,535: an event at 65,535
  leaves the counter there. Each counter changes a fixed number of edges after the edge of its event:

  =================================  ===================================================  =====
  counter                            event at edge e                                      edge
  =================================  ===================================================  =====
  ``FRAMES``                         the frame's 256th word is taken                      e + 1
  ``SHORT_FRAMES``                   the marked word that ends the frame is taken         e + 1
  ``OVERRUN_BURSTS``                 the first beat dropped for overrun                   e + 1
  ``SHORT_BURSTS``, ``BURSTS``       the burst ends (the ninth edge after its last beat)  e + 1
  ``NOSET_BURSTS``, ``LATE_BURSTS``  the burst's first beat is taken                      e + 2
  =================================  ===================================================  =====

  The counter's ``IRQ_STATUS`` bit is set on the same edge as the counter changes.
- ``CTRL.enable`` from 0 to 1 starts the stream afresh, and from 1 to 0 disables the block
  (*Cumbrae-HACC plan*, section Enable, disable and drain). Writing the value it already has changes
  nothing.
- ``CTRL.bist_start`` acts only when the same write leaves enable at 0 and BIST is not running. BIST then
  starts once the drain is over. ``STATUS.bist_running`` is high from that write until the run ends, on
  the edge after the one at which the last macro's done bit rises. ``STATUS.bist_done`` rises on the
  edge at which the run ends. A write of enable = 1 during BIST is covered under Where requests meet.
- ``STATUS.burst_active`` is high from the edge that takes a burst's first beat until the edge that ends
  the burst. ``STATUS.matching_busy`` is high from the edge at which a matching starts until its set is
  complete.
- ``BIST_DONE`` and ``BIST_FAIL`` clear when BIST starts. Bit 4p + m is macro m of partition p (0 bank A
  lo, 1 bank B lo, 2 bank A hi, 3 bank B hi), bit 16 the motion store and bits 17 to 19 frame-store
  macros 0 to 2.
- An ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it. Bit 0 is set on the edge
  after the one at which a BIST run ends. Bit 1 is set with every event that ``SHORT_BURSTS`` or
  ``OVERRUN_BURSTS`` counts, bit 2 with ``LATE_BURSTS`` and bit 3 with ``SHORT_FRAMES``, on the edge at
  which the counter changes and also while it stands at 65,535. Bit 4 is set on the same edge as bit 0
  when any ``BIST_FAIL`` bit is set at that edge. A BIST run that ends with every ``BIST_FAIL`` bit clear
  sets bit 0 alone.
- Matching reads ``WEIGHT[i]`` once a zone, one zone after the other at the matching's zone rate. A table
  written while matching runs takes effect zone by zone, so one frame can use old entries for some zones
  and new ones for others.

Interrupt
---------

``irq`` = OR of (``IRQ_STATUS`` AND ``IRQ_ENABLE``) over bits 0 to 4. The OR is formed in the core
domain, passed through a two-flop synchronizer and driven from an ``hclk`` register. ``irq`` therefore
follows a change in the core 2 to 4 ``hclk`` cycles later, and it can still be high in the first cycles
after the OKAY of the write that clears the last enabled bit.

Partition ports
===============

Partition p takes ``hist_in_data[96p+95:96p]`` and drives ``hist_out_data[128p+127:128p]``, so its lane
j is lane 8p + j of the top. The south pins follow lane order from west to east, each lane's 12 input
bits beside its 16 output bits, with ``hist_in_valid`` at the centre. All other pins are on the north
edge. Budgets are counted as for the top.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 9 9 45

   * - port
     - dir
     - width
     - edge
     - budget, ns
     - description
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, into the root clock gate
   * - ``rst_n``
     - in
     - 1
     - north
     - 4.5
     - synchronized core reset from the top, asserted asynchronously, released on a ``clk`` edge
   * - ``clock_enable``
     - in
     - 1
     - north
     - 4.5
     - root clock gate enable
   * - ``hist_in_data``
     - in
     - 96
     - south
     - 4.3
     - 8 lanes of 12-bit counts, lane j in bits [12 j + 11 : 12 j]
   * - ``hist_in_valid``
     - in
     - 1
     - south
     - 5.0
     - beat taken, qualified by the top
   * - ``hist_out_data``
     - out
     - 128
     - south
     - 3.9
     - 8 lanes of 16-bit results, lane j in bits [16 j + 15 : 16 j]
   * - ``zone_index``
     - in
     - 7
     - north
     - 4.5
     - zone of the beat, written in bank ``zone_bank``
   * - ``zone_source``
     - in
     - 7
     - north
     - 4.5
     - source zone, read in the other bank, 0 when ``zone_source_valid`` is 0
   * - ``zone_source_valid``
     - in
     - 1
     - north
     - 4.5
     - 0 makes the previous value 0
   * - ``zone_weight``
     - in
     - 8
     - north
     - 4.5
     - keep weight
   * - ``zone_bank``
     - in
     - 1
     - north
     - 4.5
     - bank written (0 bank A, 1 bank B), the other bank is read
   * - ``bist_start``
     - in
     - 1
     - north
     - 4.5
     - one-cycle pulse, starts March C- on the four banks
   * - ``bist_done``
     - out
     - 1
     - north
     - 4.5
     - low after reset and from ``bist_start`` until the run ends, then high
   * - ``bist_fail[3:0]``
     - out
     - 4
     - north
     - 4.5
     - bank A lo, B lo, A hi, B hi, valid while ``bist_done`` is high
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``
     - in
     - 4
     - north
     - 4.35
     - scan controls and chain inputs
   * - ``scan_out[1:0]``
     - out
     - 2
     - north
     - 4.35
     - chain outputs, 0 while ``test_mode`` is low

Descriptor and beat timing
--------------------------

The partition samples the descriptor (``zone_index``, ``zone_source``, ``zone_source_valid``,
``zone_weight``, ``zone_bank``) at every edge. It uses the value sampled at the edge that takes a zone's
beat 0, and beats 1 to 3 of the zone use that value. The top changes the descriptor from that edge on and
presents the next zone's descriptor by the edge that can take that zone's beat 0, at least 4 cycles
later. Between bursts it presents the zone-0 descriptor continuously.

A beat taken at edge t gives its result on ``hist_out_data`` from edge t + 6. ``hist_out_data`` holds
its value otherwise. The partition counts beats itself and restarts at zone 0, beat 0 after 8 cycles
without a beat.

``clock_enable`` must be high from the edge that takes a beat until 8 cycles after it, and during BIST.
While it is low the partition's clock is stopped, its state holds and its inputs are ignored.
``bist_start`` is given only while ``clock_enable`` is high and no beat is in the pipeline.

Where requests meet
===================

Each row names requests that can reach one register, field or resource on the same ``clk`` edge, and
what the block then does. Where the outcome is fixed, the order column is empty. Where no port shows
which request went first, the order is free, and the row gives what each order leaves and what the RTL
does. Rows marked *never* are kept apart by the design, and the row says how.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - requests that meet
     - outcome
     - order
   * - ``CTRL`` write of enable = 1 while BIST runs
     - The write is taken: ``CTRL`` reads 1 and ``STATUS`` reads 0x03 until BIST ends, then 0x05 (or
       0x0D after a failure). Beats are dropped and ``intensity_ready`` is low while BIST runs, and BIST
       runs to its end. When BIST ends the stream starts afresh, as after an enable written at that
       edge: frame numbering from 0, no stored frame, set or valid bank, framing waiting for a marker,
       and beats taken only after 8 idle cycles.
     -
   * - ``CTRL`` write of enable = 0, or of bist_start, while BIST runs
     - BIST goes on unchanged. A second bist_start is ignored and clears neither ``BIST_DONE`` nor
       ``BIST_FAIL``.
     -
   * - ``CTRL`` write of bist_start while BIST runs, and the end of that run
     - The second bist_start is ignored, as above. ``IRQ_STATUS`` bits 0 and 4 are set once, on the edge
       after the one at which the run under way ends, and bit 4 follows that run's ``BIST_FAIL``.
     -
   * - BIST end with every ``BIST_FAIL`` bit clear
     - ``IRQ_STATUS`` bit 0 is set and bit 4 is not. A bit 4 left set by an earlier run stays set until it
       is cleared.
     -
   * - core reset (``rst_n``) while BIST runs
     - The run stops and does not resume. After the reset ``STATUS``, ``BIST_DONE`` and ``BIST_FAIL`` read
       0, and ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0, so bits 0 and 4 are clear and no bit is set for the
       stopped run. A new run starts only with a new bist_start.
     -
   * - ``CTRL`` write that clears enable and sets bist_start, during a burst
     - As a disable: the beat at the write's edge is the last taken. BIST starts once the drain after
       that beat is over.
     -
   * - ``CTRL`` write of bist_start and the first beat of a burst or the first word of a frame
     - *Never* together. bist_start acts only in a write that leaves the block disabled, and a disabled
       block takes no beat and no word.
     -
   * - ``CTRL`` write of enable = 0 and a beat, same edge
     - The beat at the write's edge is taken and leaves at the fixed latency. Beats from the next edge are
       dropped. A first beat at the write's edge is counted in ``NOSET_BURSTS`` or ``LATE_BURSTS`` like
       any other that takes the weight-0 form.
     -
   * - ``CTRL`` write of enable = 0 and a frame's 256th word, or a marked word that ends a frame short,
       same edge
     - The word is framed as while the block is enabled. ``FRAMES`` counts the frame, or ``SHORT_FRAMES``
       the short frame with ``IRQ_STATUS`` bit 3.
     -
   * - ``WEIGHT[i]`` write and the lookup of entry i by a zone, same edge
     - The zone takes either the old or the new entry, whole. Every zone looked up on a later edge takes
       the new entry.
     - Free. Lookup first: the old entry. Write first: the new one. The RTL looks up first.
   * - counter increment and a clearing write of that counter, same edge
     - The write wins and the counter reads 0. An increment on the next edge counts from 0.
     -
   * - counter event at 65,535
     - The counter stays at 65,535, and its ``IRQ_STATUS`` bit is set as for any other event. A clearing
       write then gives 0.
     -
   * - ``IRQ_STATUS`` event and a write of 1 to that bit, same edge
     - The event wins and the bit stays set. Other bits of the same write are cleared.
     -
   * - ``IRQ_STATUS`` bit 4 set after a BIST run with a ``BIST_FAIL`` bit set, and a write of 1 to that
       bit, same edge
     - The event wins as for any other ``IRQ_STATUS`` event, and bits 0 and 4 read 1 after the edge. Other
       bits of the same write are cleared.
     -
   * - two writes to ``IRQ_STATUS``, or any two register accesses
     - *Never* on one edge. The bridge takes one access at a time.
     -
   * - register read and a hardware update of that register, same edge
     - The read returns the value held before the update.
     -
   * - matching of a new frame, with both motion-store halves protected
     - The frame waits with the array idle. Its matching starts on the first edge at which a half is
       free: for a half held by a running burst, the edge after the one that ends the burst. Its set
       comes later by the wait. If a newer frame completes meanwhile, only the newest is matched. Under
       the stream order this never happens, because burst k ends before frame k+2 completes.
     -
   * - motion-store read by the sequencer and write by matching, same cycle
     - The read goes first and the write waits one cycle in the one-word buffer. They never address the
       same half, because matching writes only a half that no burst or waiting set uses.
     -
   * - bank read and bank write at a burst boundary
     - *Never* on one macro. Inside a burst every read is in one bank and every write in the other. A new
       burst starts only after 8 idle cycles, so its first read comes after the previous burst's last
       write (*Cumbrae-HACC plan*, section Beats and banks). Beats after a shorter gap belong to the same
       burst and count as overrun past 512.
     -
   * - frame-store write and matching reads
     - *Never* on one macro. While no macro is free for the new frame, the write stalls with
       ``intensity_ready`` low.
     -
   * - AHB access around a core reset (``rst_n``)
     - The ``hclk`` side sees ``rst_n`` through a two-flop synchronizer, 2 to 3 ``hclk`` edges after each
       change. An access taken while it sees the reset gets the two-cycle ERROR. An access that waits
       when ``rst_n`` falls gets the two-cycle ERROR from the edge after the one at which the ``hclk``
       side sees the reset, 3 to 4 ``hclk`` edges after ``rst_n`` falls, unless the core had already
       taken it and its acknowledge reaches the ``hclk`` side first. It then completes with OKAY (a read
       returns the value read, and the reset clears a write's effect). A write that ends with ERROR
       leaves no effect. An access taken after the ``hclk`` side sees the reset end, while the core is
       still in its reset synchronizer, is held with wait states and completes once the core is out of
       reset. The core leaves reset on the second ``clk`` edge after ``rst_n`` rises, which at the rated
       clocks comes before the ``hclk`` side sees the end.
     -
   * - AHB reset during an access
     - The core side completes the access whole or not at all, and the master sees no response.
     -
   * - disable during a burst
     - Beats are dropped from the next edge. Beats already taken leave with ``hist_out_valid`` and
       correct data at the fixed latency, and their writes finish. The burst ends short unless all 512
       beats were taken.
     -
   * - first beat of a burst and completion of its set
     - The form presented at the first-beat edge decides the whole burst, and the counters agree with
       it. The burst uses its set only if the set's zone-0 descriptor was presented before that edge.
     -
   * - first beat of a burst and a frame's 256th word, or a marked word that ends a frame short, same
       edge
     - The burst is decided as if the word came on the next edge. N does not count the frame yet, and a
       set that the short frame invalidates is still taken if it is presented. A first beat on the next
       edge sees the new N, or every set invalid, and takes the weight-0 form (*Cumbrae-HACC plan*,
       section Set rules).
     -

Reset behaviour
===============

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - port
     - core reset (``rst_n``)
     - AHB reset (``hresetn``)
   * - ``hist_in_*``
     - Beats dropped. After the reset the block is disabled, and beats are taken only once it is enabled
       and the input armed.
     - no effect
   * - ``hist_out_valid``
     - low
     - no effect
   * - ``hist_out_data``
     - not specified until the first result
     - no effect
   * - ``intensity_ready``
     - low, and stays low until the block is enabled
     - no effect
   * - ``hreadyout``, ``hresp``
     - ERROR, except as given under Where requests meet
     - ``hreadyout`` high, OKAY, transfers ignored
   * - ``irq``
     - falls once the cleared ``IRQ_STATUS`` has crossed (Interrupt)
     - low, then follows the core after the reset
   * - ``scan_out``
     - 0 in mode ``func``
     - 0 in mode ``func``
   * - partition ``bist_done``
     - low
     - no effect

An access in the first cycle after ``hresetn`` rises is taken normally. Each reset's minimum length is
given in *Cumbrae-HACC plan*, section Resets.
