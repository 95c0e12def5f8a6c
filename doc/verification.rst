Verification
============

The top-level testbench (``tb/hacc_tb.sv``, module ``hacc_tb``) drives ``hacc`` at its ports only and checks every
accumulated beat, register read and bus response against a reference model that we wrote from the specification.
It does not look inside the design, override a parameter, use DPI or write files. The SRAM models that both
sign-off configurations name carry their own checks on the macro pins (see BIST faults and Macro accesses).
A run is selected with
``+test=NAME`` (several names separated by commas run one after the other), ``+seed=N`` changes the stimulus, and ``+period_ns=`` sets the clk period (8.695 ns by default).
hclk runs at 20 ns and starts 3.7 ns after clk, so its edges walk across the clk edges.

The bench does not assume a value of ``SAD_ELEMENTS``. The runs that need the matching time measure it from the
ports first, and every other run holds only to bounds that are valid at any of the four allowed values.

One run, ``test=vectors``, is checked against the Python reference model instead (see Directed vectors).

Testbench
---------

Stimulus comes from four processes fed by request queues: an AHB-Lite master, an intensity source, a histogram
source and a stream runner that plays a plan of frames and bursts. Tests are short sequences of requests.
Inputs change on the falling edge of their clock and outputs are sampled on the rising edge.

* The AHB master issues one transfer at a time, checks the two-cycle ERROR form, OKAY with no wait state whenever
  no data phase is under way, and stops a transfer when ``hresetn`` falls.
* The intensity source sends 256-word frames with ``intensity_first`` on word 0, one word every 13 cycles so that
  the last word is taken on a planned edge, and honours ``intensity_ready``. When it is behind its plan it sends a
  word every cycle. Idle cycles carry random data and a random ``intensity_first``.
* The histogram source sends bursts of any length on a planned edge, optionally with 1 to 7 idle cycles inside,
  and random data on idle cycles.
* The stream runner sends frame k+1, then burst k a planned number of cycles after its last word. Every frame of
  a stream must complete on its planned edge, because a stream always leaves a free frame-store macro.

The reference model runs seven edges behind the ports, so that each step sees the beat taken at edge n together
with the output that edge n+6 drove. It holds:

* intensity framing (words before the first marker, unmarked words after a complete frame, early markers and
  short frames), frame numbering and the chain of valid references,
* matching of each frame against the one before: SAD over the 49 candidates with zero outside the image, the tie
  order, rounding to whole zones, the source zone and the weight lookup,
* the start of each matching, which waits for the array when frames come faster than it,
* set selection at the first beat: set form, weight-0 form with a late burst (abandon and skip) or with no set,
* the two banks with their validity, and accumulation with truncating scale and saturation,
* beat qualification inferred from ``hist_out_valid``, burst ends after eight idle cycles, short and overrun
  bursts, all seven counters and IRQ_STATUS.

Every ``hist_out_valid`` must have a beat six edges before it, every output lane must equal the model, and
``hist_out_data`` must hold while ``hist_out_valid`` is low (except in the cycles cleared by a core reset). Which
beats are accepted is checked per burst against the rule that applies (all of them, none, or a prefix).

Set timing
----------

The matching of a frame takes P cycles of rounds, a whole number of 512-cycle rounds (4 cycles a zone for each
round of candidates), and its set follows the last round by less than 64 cycles. The ``workload`` and ``late``
runs measure P at their start. Frame 1 of the stream is matched from idle and frame 2 comes 400 cycles late, so
STATUS[4] is high for one matching alone. The bench polls STATUS, takes the time from the completion of frame 1
until STATUS[4] falls, and rounds it to whole rounds. Every other run uses 3,584 cycles, the largest P that the
stream order allows, as an upper bound.

The model cannot know the exact cycle at which a set completes. A first beat from P+1 to P+63 cycles after the
start of the set's matching (from 1 to 3,647 before P is measured) can therefore find the set complete or not.
The model then computes both forms for every beat and decides at the end of the burst from the output, which must
fit exactly one of them for all 512 beats. The consequences of that decision (the set marked used, or the
matching abandoned and the next frame skipped) are then checked through the following bursts and the counters.
A first beat P+64 or more cycles after the start must find the set complete.

The zone-0 descriptor of set N-1 is read only once frame N is complete, so a burst that starts less than 64
cycles after its frame may take the weight-0 form although its set is complete. The model accepts either form
there, except on the edge after the frame's 256th word, where the weight-0 form is the only one. A first beat on
the edge that takes that word is handled before the word, so it pairs with the frame before. The weight-0 form means that the set was not presented yet, so the burst is late: it drops the set and
the matching of frame N, and frame N is skipped.

The set delay is measured by probes. A probe on set k places frame k+1 early, so that burst k, 64 cycles after
frame k+1, comes a planned number of cycles after the start of the matching of set k. Probes go to every other
set, because the next frame is placed before the outcome of the burst before it is known, and only to a set whose
matching started as in the steady stream (queued behind the previous one when P is 3,584, from idle when it is
smaller). A binary search over P to P+64 gives the set delay, the smallest delay at which the set form is taken.

Abandoned matchings
-------------------

The sweeps check that a matching abandoned at any point leaves nothing behind in the next sets. Each point starts
afresh (disable, enable) and sends frames 0 and 1 at a word a cycle, frame 2 once set 1 is complete at any
``SAD_ELEMENTS`` (3,664 cycles after frame 1), and a burst on set 1 64 cycles after frame 2. The matching of
frame 2 then runs, and it is abandoned in one of four ways:

* a core reset inside that burst, at beat 5 + 149 i mod 505 (``beats``, eight points),
* a disable written from 700 + 37 i cycles after frame 2 (``control``, six points),
* a short frame of 20 words ended by a marker taken 700 + 37 i cycles after frame 2 (``intensity``, six points),
  after which STATUS[4] must be low,
* frame 3 at a word a cycle, then a late burst 1,000 + 37 i cycles after frame 2 (``late``, six points). Frame 4
  follows at a word a cycle once the late burst has ended, so its matching against frame 3 starts about 790
  cycles after the abandon, and the burst after frame 5 must take set 4.

The step of 37 cycles puts each point at a different phase of a zone's rounds. The next point's burst on set 1,
and a last one after the final point, must take the set form and match the model in full. A frame at a word a
cycle while a frame-store macro is free must take 256 cycles, or complete on its planned edge.

Requests that meet
------------------

The bench places a register access on a chosen ``clk`` edge from the times of the two clocks, by the rule
of *Cumbrae-HACC ports and registers*, section AHB-Lite port. The control run checks that rule first: a
disable written on a planned edge in mid-burst must leave exactly the beats up to that edge taken. Each
meeting below is then made on its own edge:

* A one-beat burst updates SHORT_BURSTS and IRQ_STATUS[1] on the ninth edge after its beat. A clear of
  SHORT_BURSTS one edge before that gives 1 and on that edge gives 0. A write of 1 to IRQ_STATUS[1] one edge
  after it gives 0 and on that edge leaves the bit set. The pairs fix the update edge as well as the outcome.
* SHORT_FRAMES is driven past its ceiling by 65,544 markers, one a cycle, so that each marker after the
  first ends a frame of one word. It must read 65,535, then 0 after a clearing write.
* With flat frames every zone looks up WEIGHT[0], and WEIGHT[0] is written with a new value on every
  reachable edge of a matching (106 writes at seed 1). The next burst shows which value each zone took.
  Every zone must show one whole written value, in write order, at one lookup period, and the writes must
  pin the first lookup to a single edge, so that a write landed on the edge of a zone's switch. Which of a
  write and a lookup on one edge goes first cannot be seen at the ports, since it only moves that edge by
  one, so the bench checks the order-free rule and not the RTL's choice.
* Frame 2 completes while a burst stretched by idle cycles reads zero set 0 and unused set 1 holds the
  other half, with the array idle. STATUS must show the burst and no matching, and a read placed on the
  second edge after the burst ends must show the matching of frame 2 running and no burst.
* In the ``bist`` run an enable written during BIST reads back, and the stream runs after BIST without a
  fresh enable.

Port edge cases
---------------

The ``faults`` test places frame ends, markers, first beats and disabling writes on single edges around
each other. Each case starts a fresh stream with the counters and IRQ_STATUS cleared, checks the burst
outputs against the model and reads the counters on exact edges. ``+case=NAME`` runs one group.

* ``reference``: the next frame's marker 1, 2 or 3 edges after a frame's 256th word, frames 3,584 cycles
  apart. Every frame must be matched (STATUS[4] high soon after it) and every burst must take its set.
* ``old_set``: set 2 left unused while eight more frames pass 600 cycles apart, with late and no-set bursts
  between them. Burst 10 must take the weight-0 form and count in NOSET_BURSTS.
* ``frame_end``: a first beat 0 to 3 edges after a frame's 256th word. On that edge the burst pairs with the
  frame before, on the next edge it is late, and later it is late or takes its set.
* ``discard``: a first beat 1 to 3 edges after a marked word that ends a one-word frame. The burst has no set.
* ``descriptor``: set N-1 left unused and presented when frame N+1 completes, and a first beat 0 to 3 edges
  later. The old set is taken only on the frame's own edge.
* ``waiting_marker``: two markers while no frame-store macro is free. The second must count in SHORT_FRAMES
  and set IRQ_STATUS[3] at once, abandon the matching, free the macros and bring ``intensity_ready`` back.
* ``disable_word``: a frame's 256th word 3 edges before to 1 edge after a disabling write, and a marker that
  ends a frame 1 edge before to 1 after. A word on the write's edge is counted.
* ``counter_edges``: FRAMES, SHORT_FRAMES, NOSET_BURSTS and OVERRUN_BURSTS read 1, 2 and 3 edges after
  their event, which fixes each update edge.
* ``disable_beat``: a one-beat burst 2 edges before to 1 edge after a disabling write, as a no-set burst and
  as a late one. A first beat on the write's edge is counted.
* ``arming``: a one-beat burst 0 to 9 edges after an enabling write, and 7 to 9 edges after the end of a BIST
  run during which the enable was written (edge 5,127 after the ``bist_start`` write). The input is armed
  by 8 idle cycles after the enabling edge, so only the beat 9 edges after it may be taken, and is counted
  as a burst with no set.

The request of the AHB slave at a core reset needs a value forced inside the design, so it has a bench of its
own (``tb/hacc_request_reset_tb.sv``, ``make sim-request-reset``), which is not a run of the sign-off bench.
It drops ``rst_n`` 0.05 ns before an hclk edge while an access waits with its request up, and holds the
request flop at its old value for that one edge, as a slower path into it than into the state register could.
The access must end with ERROR and no effect, and the next read of ID must return 0x4843_0101 with OKAY. It
also runs each point without the forced value. ``make sim-request-reset-netlist`` (one of the own checks)
runs it on the final netlists that sign-off read, forcing the flop's output net there.

BIST faults
-----------

The bench runs the kit SRAMs through our own model (``tb/hacc_sram_model.sv``), which both sign-off
configurations name for the three macro sizes, as does the four-state runner for the bench's own runs. The
model instantiates the kit's functional core unchanged and puts one fault, chosen by variables of the bench's
package, on the macro whose number is in ``fault_macro``. It takes the other variables when ``fault_macro``
changes, so the bench writes that one last. A macro takes its number, in ``BIST_FAIL`` order, from its own
instance path (``u_partition0`` to ``u_partition3`` with ``u_a_lo``, ``u_b_lo``, ``u_a_hi`` or ``u_b_hi``,
``u_motion_store``, ``u_frame0`` to ``u_frame2``), which the RTL and both levels' netlists keep. A macro with no
number is an error.

=================== ============================================================== ==========================
``fault_kind``      fault                                                          acts on
=================== ============================================================== ==========================
``FAULT_READ``      bit ``fault_bit`` reads as ``fault_value``                     ``A_DOUT``
``FAULT_ALIAS``     an access to ``fault_address`` reaches row ``fault_row``       both ports' addresses
``FAULT_ADDRESS``   address bit ``fault_bit`` is held at ``fault_value``           both ports' addresses
``FAULT_WRITE``     writes leave bit ``fault_bit`` as it was                       both ports' write masks
``FAULT_CELL``      bit ``fault_bit`` of word ``fault_address`` reads as           ``A_DOUT``, after each read
                    ``fault_value``                                                of that word
=================== ============================================================== ==========================

The ``bist`` run ends with two steps of faults. The first makes 40 passes, one data bit of each macro stuck at
0 and then at 1 (bit 13m mod 64 at 0 and 13m + 32 mod 64 at 1 for macro m). Each pass starts BIST and expects
STATUS running, then from 24 cycles before the March length of the 512-word macros on, ``BIST_DONE`` 0xFFFFF,
STATUS 0x0C (done, failed, idle, disabled) and ``BIST_FAIL`` with that macro's bit alone. The fault is then
removed, both resets are applied, and STATUS, ``BIST_DONE`` and ``BIST_FAIL`` must read 0. The next pass shows
that the macro passes BIST again.

The second step makes 12 passes with the other four kinds on one macro of each size: bank A lo of partition 0
(bit 0), the motion store (bit 16) and frame macro 0 (bit 17). The aliases go both ways (a higher address onto a
lower row and the reverse), and the address bits and cells are stuck at 0 on some macros and at 1 on others.
Each pass makes the BIST and reset checks above. The block is then configured and enabled, and a stream of three
frames and two bursts must give every output beat, counter and IRQ_STATUS value as the model has them. By its
order of reads and writes March C- finds every one of these faults, and all 12 passes fail BIST as expected.
The run record BIST with a stuck data bit (section Address, write and cell faults) lists the passes and shows
why each kind is found.

At every rising clock edge the model also fails a run where ``A_MEN`` is high with neither ``A_WEN`` nor
``A_REN``, or where ``A_BIST_EN`` and ``A_BIST_MEN`` are high with neither BIST strobe. No run trips it: all
twelve in Verilator on the RTL and on both levels' netlists, all twelve in the four-state simulator on the RTL,
and ``bist`` there on both levels' synthesized netlists.

Release 1.2: the BIST-failure interrupt
---------------------------------------

Release 1.2's register map is part of this bench and of the reference model, whose own cases run in
``make model-test``. At commit 57fc16f both were patches on release 1.1's, run on a patched copy of the
RTL. Every run reads ``ID`` as 0x4843_0101. In each of the 40 stuck-bit passes of ``bist``,
``IRQ_STATUS`` must read 0x11 after the failing BIST, and ``irq`` must follow ``IRQ_ENABLE``; the failing
test-mode BIST checks bits 0 and 4. The ``control`` run reads ``IRQ_ENABLE`` back at 0x15 and 0x0A.

A BIST end can't be placed on an exact edge by register accesses, whose edges move in steps of two or three
``clk`` cycles, so ``bist`` starts each BIST with its ``bist_start`` write in the drain of a one-beat burst
taken at edge b. A search of seven failing runs, each with one timed read, finds the end at b + 5136 and
checks that bits 0 and 4 are set on that edge. On that edge the run then checks:

- a write of 1 to bit 4 one edge after a failing end on a 512x64 bank leaves the bit clear;
- a write of 0x12 on the end edge of a failing run on the motion store leaves 0x11, so the event wins and
  bit 1 of the same write is cleared (the frame store is covered by the search);
- ``irq`` rises 2 to 4 ``hclk`` cycles after the end with ``IRQ_ENABLE`` 0x10, and falls 2 to 4 cycles
  after a write of 1 clears bit 4;
- a passing BIST sets bit 0 only, and ``irq`` stays low;
- a second ``bist_start`` during BIST is ignored, and the run keeps its end edge and its failure;
- a core reset during a failing BIST leaves both registers, ``STATUS``, ``BIST_DONE`` and ``BIST_FAIL`` at 0,
  ``irq`` low, and nothing set at the run's planned end.

Sign-off's netlist simulation runs every bench run on the final netlists of both levels, so the failing
BISTs that raise ``irq`` run there too. In release 1.2's sign-off of the patched top (commit 57fc16f) no
drawn mutant fell in the new logic. The mutants of the head's top were not examined for it.

Macro accesses
--------------

``tb/hacc_access_check.sv`` is bound into every instance of the SRAM model and is listed with it in the
``[[macro]]`` models of both sign-off configurations. It sees only the macro pins, so it works the same on the
RTL, on the flattened netlist of the mutant check and on the layout netlists. It takes its macro number from
the instance path, as the model does. The bench fills a package (``hacc_access_pkg``) after every falling
``clk`` edge with the index and time of the last rising edge, ``rst_n``, ``hist_out_valid`` and the state of
the reference model, and each check judges the rising edge before it. Each rule below stops the run with
``$error``.

* **Every macro, BIST port.** While ``A_BIST_EN`` is high, each access with ``A_BIST_MEN`` is the next step
  of March C- (up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)): one strobe, the planned
  address, all-0 or all-1 data on a write. When ``A_BIST_EN`` falls the march must have made exactly 10
  accesses a word, unless a core reset came during it. No functional access may come while ``A_BIST_EN`` is
  high.
* **Histogram banks.** A beat taken at edge n, which ``hist_out_valid`` shows at edge n+6, writes the write
  bank at E6 (edge n+6) and may read the read bank at E1 (edge n+1). At every such beat each bank macro is
  written exactly once or not at all, and inside a burst (up to 8 edges without a beat) a macro is only
  read or only written. A read without a beat of its burst's read bank five edges later, or a write without
  a beat on its own edge, fails. The lo and hi macros of a bank must be accessed on the same edges. A core
  reset clears the pipeline and ends the burst for the check.
* **Motion store.** Every write holds exactly one 16-bit zone entry in its mask, and the writes of a set run
  from zone 0 to 127 in order in one half. Writes come at least 15 edges apart (a zone takes at least 16
  cycles and a write waits at most one behind a read). A write needs a matching that the reference model has
  running or queued at that edge, or one that it abandoned at most 5 edges before (a write already requested
  still finishes, and the runs show it at most 3 edges after the model's abandon). A set starts again at zone
  0 only after zone 127 or after an edge at which the model had no matching. The model runs seven edges
  behind the ports, so these two rules wait for it, and they are off in ``test=vectors``, where the model is
  off.

Reads of the read bank are checked for their edge and bank, not for their number: a beat whose zone has no
valid source or weight 0 skips its read, and the check does not know the weight of each beat.

On the RTL all twelve runs pass in Verilator with the check in (runs final_hacc_1 to final_hacc_3 and
final_hacc_partition_1 to final_hacc_partition_3, where every run passes with no mutant on), and ``test=idle``
in the four-state simulator. The check adds about a fifth to the time of the twelve runs: on a scratch build
they took 18.1 s one at a time under a machine load of about 12, against 15.5 s for the bench without it in
the same conditions. In the bench checks of this tree (``--only lock,design,bench,coverage -j 4``, runs
final_bench_hacc and final_bench_part) the twelve runs took 13.4 s and 20.4 s together, all passed, and
coverage was unchanged (top 99.4% of lines and 99.0% of branches, partition 100%). The netlist simulations (``gatesim``) were not run
with it, since this tree has no layout of its own. Its rules were seen to fail on mutants: the zone entry on
top 2, the write with no matching on top 20, the bank reads on partition 30 and 95, the March order on
partition 101 and the March count on top 95 (BIST enabled on a frame macro in test mode, with no access). The
write spacing, the zone order, the restart at zone 0, the lo-and-hi rule, the missing or misplaced bank write
and the functional access during BIST were not seen to fail.

Runs
----

Each run is one entry of the bench's plusargs in design.json, with ``+period_ns`` added last. Times are wall-clock
seconds of one run, seed 1, on the RTL as committed (``SAD_ELEMENTS`` 13). The Verilator times are the 'walltime'
of each run in the bench check of run rel-clean (commit d42067d, 9.2 s for all twelve). The four-state
times are older (four runs at a time, before the bench waited on events, see below), except that of ``bist``,
which is one run with its compile, with the stuck-bit step. The ``bist`` times in the table predate the step
with address, write and cell faults, which doubles the run's simulator instructions (1.91 times), and the
model's fault logic adds 10.5 % to every other run. Scaled by those counts the twelve runs would take about
11.4 s in Verilator, an estimate that no quiet run has measured. The times of ``test=arith,faults`` are
later, with every port edge case including ``arming``: the walltime of its bench check in run fn31, and one
four-state run of it alone with its compile.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - result on the RTL
     - Verilator s
     - four-state s
   * - ``test=workload``
     - Full load: frames every 3,584 cycles, each burst overlapping the next frame's matching. P from STATUS[4]
       and STATUS[5] inside and after a burst, a search for the set delay, a steady stretch with every burst 64
       cycles after its frame, then the delay again from above. Gives the figures below and the power activity.
       Then two bursts with idle cycles inside, BIST with each macro's done time, and frames at a word a cycle,
       one of them sent while a queued matching runs.
     - passes
     - 1.05
     - 2.6
   * - ``test=matching``
     - Seven frames with no burst, then one burst that must take set 5. Gives ``matching_from_ns`` and
       ``matching_to_ns``.
     - passes
     - 0.17
     - 0.9
   * - ``test=idle``
     - Enabled with clocks running and no traffic for 3,000 cycles: no output beat, ``intensity_ready`` high,
       STATUS 0x1. Gives ``idle_from_ns`` and ``idle_to_ns``.
     - passes
     - 0.03
     - 0.3
   * - ``test=bist``
     - BIST start ignored while enabled, BIST on all 20 macros with each done bit against its March length,
       STATUS while running and after, BIST_DONE 0xFFFFF, BIST_FAIL 0, IRQ_STATUS[0] and ``irq``, then normal
       operation. Then enable written while BIST runs: CTRL reads 1 and STATUS 0x03, a burst sent after it is
       dropped, ``intensity_ready`` stays low, BIST ends with STATUS 0x05, BIST_DONE 0xFFFFF and BIST_FAIL 0,
       and the stream then runs from its fresh state with no further write.
       Then BIST with ``test_mode`` high, which holds every macro disabled: BIST_DONE and BIST_FAIL 0xFFFFF
       and STATUS 0x0C; after a reset, BIST_FAIL, BIST_DONE and STATUS read 0. Last, the 40 stuck-bit
       passes and the 12 passes with address, write and cell faults, each followed by a stream (see BIST
       faults).
     - passes
     - 1.70
     - 3
   * - ``test=resets``
     - Core reset, AHB reset and both, each 200 ns from a random point of a burst, a frame and a register write,
       an access in the first hclk cycle after each release (ERROR after a core reset, OKAY after an AHB reset),
       register and counter values after the reset, and recovery of the stream. Then each reset kind started at
       35 points, 7 ns apart, across one register write: the write completes whole or not at all.
     - passes
     - 0.52
     - 1.3
   * - ``test=first``
     - Bursts before any frame and after frame 0 (no set), the zero set, zones at the frame edges, stripes that
       tie candidates, flat frames, bursts at the minimum gap of 8, a gap of 7 (513th beat dropped, overrun
       counted, beats dropped until a full gap). Then frames at a word a cycle that arrive with the start of a
       matching (see Frames at a matching start).
     - passes
     - 0.33
     - 0.9
   * - ``test=late``
     - P from STATUS[4], then frame 4 late so that frame 5 follows it 600 cycles sooner than matching needs (one
       late burst, one with no set, then the set again), the set delay search, first beats from 3 cycles before
       to 3 after the measured delay with fixed outcomes 2 or more cycles away, and last two bursts 4 and 12
       cycles after a frame that completes 600 cycles after its set (set form or late, a late one followed by
       one burst with no set). Then six late bursts at points of a matching (see Abandoned matchings).
     - passes
     - 1.63
     - 7
   * - ``test=beats``
     - Short bursts of 1, 3, 200 and 511 beats (their banks read as invalid), and a core reset of 200 ns at beats
       0, 1, 3, 200 and 511: the rest of that burst is dropped, the next one is checked in full. Then eight
       core resets inside bursts that took their set (see Abandoned matchings).
     - passes
     - 0.59
     - 2
   * - ``test=intensity``
     - Words before the first marker and after a complete frame, an early marker (short frame counted, chain
       broken, complete unused sets no longer used), a core reset inside a frame and between a frame and its
       burst, a fresh stream, and last a short frame while a matching runs, followed by two frames at a word a
       cycle (neither may wait, and STATUS[4] must be low). Then six short frames at other points of a
       matching.
     - passes
     - 0.83
     - 4
   * - ``test=control``
     - Disable with bist_start on a planned edge in mid-burst (the beat at that edge is the last taken,
       accepted beats leave at the fixed latency, nothing stale after them, short burst counted, BIST after
       the drain), BIST with one burst inside it and one over its end (all dropped), ERROR for unmapped
       addresses, byte, halfword and doubleword sizes and misalignment, unused register bits, read-only
       registers, an address phase held off by another slave's wait states, IDLE and BUSY transfers, counter
       clear on write. Then the requests that meet on one edge (see Requests that meet) and six disables at
       points of a matching.
     - passes
     - 1.11
     - 3
   * - ``test=arith,faults``
     - A still scene over 22 frames: truncation (prev 128, weight 255, count 0 gives 127; prev 1, weight 128
       gives 0), saturation of bins fed 4,095 every burst at weight 255, a table of weight 0, a random frame
       that uses the whole table. Then the port edge cases (see Port edge cases).
     - passes
     - 4.6
     - 6.7
   * - ``test=vectors``
     - The reference model's directed scenario from ``tests/cases``, every output beat and register read
       compared with the model's expected values (see Directed vectors).
     - passes
     - 0.59
     - 2.5

Before the vectors run and the steps of Requests that meet, the eleven runs took 8.1 s together in
Verilator (8.0 s in the partition's configuration), of which the stuck-bit step takes about 1.4 s. Before the step, they
took 25.4 s on this machine. Most of that was the simulator's own scheduling: it inlines every task call, so each
call of the AHB master and of the two sources had a wait on its own ticket, 385 trigger schedulers in all, each
visited at every time step. The callers now wait on an event that the process raises when it completes a
request, which leaves 15 schedulers. Every run printed the same lines and ended at the same time as before that
change. Before the abandon sweeps and the BIST-enable step, the four-state simulator gave the
same results with seeds 1 and 2, and no RTL assertion failed in it. After them we reran ``bist``, ``beats``,
``intensity``, ``control`` and ``late`` in it with seed 1 only, one run at a time (times with the compile), and
all five pass. Also before the sweeps, all eleven runs were run in Verilator against a copy of the RTL with
``SAD_ELEMENTS`` set to 7, and in the four-state simulator with seed 1. Ten passed in each, and ``intensity``
failed on fault 1 at the same step. The new steps have not been run at 7.

The bench was seen to fail on a throw-away stand-in for ``hacc`` whose output came one cycle early: the first
output beat was reported as having no beat six edges before it. The two checks after a short frame during
matching failed on the RTL before its fix (fault 1 below). The check that a burst sent while BIST runs with
enable written is dropped was seen to fail on top mutant 26. The vectors run was seen to fail on its copy of the
expected beats with one word changed, and the frames at a matching start on top mutant 8. The checks of BIST
timing, of frames on their
planned edges and of bursts with idle cycles were each seen to fail on a mutant (see Mutants). No mutant reached the STATUS[5] checks,
so they were seen to fail only in a scratch copy of the bench with their expected values inverted.
The stuck-bit step was seen to fail in a scratch copy of the bench that expected bit 6 for macro 5 (``BIST_FAIL
0x00020``, first pass of macro 5). The model's enable checks were seen to fail in a scratch copy of the RTL in
which the motion-store read strobe was dropped at address 5 (``hacc_tb.dut.u_motion_store.u_sram.u_macro: A_MEN
high with neither A_WEN nor A_REN``), and in one whose March left both BIST strobes low in its first enabled
cycle (the BIST-port error, at bank A lo of partition 0). The 12 passes with address, write and cell faults
failed, two errors each (STATUS 0x04 and ``BIST_FAIL`` 0), on a scratch copy of the model in which only the stuck
data bit acts.

The netlist simulations of both levels (``signoff run ... --only gatesim -j 3``, 24 of 24 items at each level in
runs gate_top2 and gate_part2) run every bench run on the synthesized and the final netlist, so both fault steps
run there too, from three random starts and from all ones, and pass. No part of them is left out on a netlist.

Each check of Requests that meet was seen to fail on a scratch copy of the RTL, none of it committed: the
planned-edge check with the bridge's access one cycle late, the two clears with an increment that wins over
its clear and with a clear that wins over its interrupt event, the ceiling with the saturation removed, the
wait for a free half with the burst's read protection removed, the weight writes with the entry's upper
four bits written 8 cycles after the lower four, and the enable during BIST with the write held off while
BIST runs. The check that some weight write landed on a switch edge passes at seed 1 and was not seen to
fail.

Directed vectors
----------------

The reference model (``model/hacc_model.py``) plays one directed scenario of about 66,000 cycles: a set-up
over the bus, frames 0 to 9 with their bursts (one frame early so that its burst is late, one frame sent at half
rate, a short burst of 300 beats and an overrun), a short frame that breaks the chain, counter reads and IRQ clears, and a core reset
in a pause inside a burst while a frame is under way, followed by a fresh set-up and stream. Its generator
(``model/gen_vectors.py``) writes the stimulus and the expected outputs as ``$readmemh`` files into
``tests/cases``, and the model's own tests check that the committed files are current.

``test=vectors`` reads the four files, drives ``rst_n``, the AHB accesses, the intensity words and the histogram
beats on the cycles that the files give, and puts random data on the idle cycles. It then compares each edge's
``hist_out_valid`` with the expected cycles, every lane of every output beat, and the response and data of every
register read. The first difference ends the run with ``BENCH FAIL`` and names the beat, edge and lane, or the
control line. A word that is not taken, a file without its end line and a scenario not played to its end fail
too. ``+vectors=FOLDER`` and ``+vectors_expected=FILE`` select other copies. The bench's own model is off in
this run.

On the RTL all 6,644 output beats and 50 register reads equal the model (Verilator and the four-state
simulator, seed 1). ``make sim-vectors-fails`` runs it on a copy of the expected beats with lane 7 of output
beat 6000 increased by one (``tests/cases/vectors_bad``), and passes only when the run stops at that word,
which it does (``output beat 6000 from edge 60344, lane 7: 0x085c, expected 0x085d``). Given the model's own
file, the target fails.

Frames at a matching start
--------------------------

A frame sent at a word a cycle while a frame-store macro is free must never wait. The ``first`` run checks
this at the start of a matching, where the matching takes its current and reference macros. After a fresh
enable, frame 2 is sent 2 or 3 edges after frame 1, while frame 1 is matched from idle, and goes into the
third macro. Once STATUS[4] shows matching idle, frame 3 is sent and matched from idle, and frame 4 follows 2
or 3 edges after it into the macro that held frame 1. The frames rotate through the macros, so the macro that
is free differs between the two starts. Each of frames 2 and 4 must complete on its planned edge.

Figures
-------

Burst k is placed so that its first beat comes D cycles after the start of the matching of set k, and its output
shows whether set k was complete. After the steady stretch the delay is searched again downwards from its first
value. If the delay at the end were larger than at the start, matching would have fallen behind the frames over
the stretch, and the difference is added to the longest interval between successive frame completions in the
stretch, which is reported as ``frame_cycles``. The delay of each single set inside the stretch is not measured,
so one longer interval balanced by a shorter one would not be seen.

``latency_cycles`` is the number of edges from the edge that takes each beat to the edge that drives its result,
taken over every beat of the stream part of the workload, which accepts all of them. The run fails if it differs
between beats or from the specified 6.

The full-load window is the fourth burst of the steady stretch, from the edge that takes its first beat to the
edge that drives its last result. That burst overlaps the matching of the next frame.

Figures from ``test=workload``, seed 1, Verilator, ``SAD_ELEMENTS`` 13:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``frame_cycles``
     - 3584
   * - ``latency_cycles``
     - 6
   * - ``full_load_from_ns``
     - 543026
   * - ``full_load_to_ns``
     - 547523
   * - STATUS[4] high for one matching from idle
     - about 2,080 cycles, so P = 2,048
   * - set delay before and after the steady stretch
     - 2,077 cycles after the start of the matching

The same run against the copy with ``SAD_ELEMENTS`` 7 gives P = 3,584, a set delay of 3,613 cycles before and
after the stretch (29 after frame k+1) and ``frame_cycles`` 3584. At 13 every set of the steady stream is
complete long before its burst, so the search and the figures show that matching keeps up, not how much margin
the frame period has.

Open faults
-----------

None is open. Fault 1 was found by ``test=intensity`` at its last step: a short frame about 700 cycles into a
matching left that matching running for 1,399 more cycles, and the second of two frames sent at a word a
cycle after it completed 1,346 cycles after the first instead of about 256. It is fixed in the RTL, and the
step passes.

Mutants
-------

The figures come from ``signoff run signoff/hacc.toml --only lock,design,mutants -j 4`` and the same command
on ``signoff/hacc_partition.toml``, three times each on this tree (runs final_hacc_1 to final_hacc_3 and
final_hacc_partition_1 to final_hacc_partition_3, run record *Surviving mutants of the top*). The two levels
have their own draws and numbers.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - ``hacc``
     - 28, 28 and 29 of 30 (bar 26), passes
     - 18 of 20 (bar 14), passes
     - 12; 100 and 111; 10 in two runs
   * - ``hacc_partition``
     - 30 of 30 (bar 26), passes
     - 20 of 20 (bar 14), passes
     - none

Before the macro access check the same draws gave 27 of 30 and 18 of 20 for the top, and 29 of 30 and 18 of
20 for the partition. Earlier, before the frames at a matching start, the top gave 25 or 26 and 18 from one
run to the next, before the sweeps and the BIST-enable step 25 and 18, and before the checks below 24 and 17
for the top and 20 and 4 for the partition, whose workload then had no BIST and no idle cycle inside a burst.
These additions each caught mutants:

* the macro access check: the motion-store enable stuck on (top 2), the SAD array's sum valid set by a flush
  (top 20), BIST enabled on a frame macro in test mode (top 95, set aside by rule before), a bank read strobe
  and a bank enable stuck on (partition 30 and 95) and the march read strobe stuck on (partition 101),
* frames at a matching start: frame-store macro 1 protected at every matching start (top 8), where frame 4
  completed one edge late,
* a burst sent while BIST runs with enable written: the sequencer running during BIST (top 26),
* BIST done times, each done bit against its March length: the frame-store march starting in the wrong phase
  (top 101), and partition march mutants that end early, late or never (partition 16, 20, 35, 91, 94, 96, 97,
  98 and 105 to 108),
* BIST in the workload, through the older checks of its result: partition 0, 17, 18, 27, 37 and 104,
* bursts with idle cycles inside: partition 14 and 99,
* frames of a stream on their planned edges: the newest frame-store macro bit stuck (top 11, which an older
  check caught before).

The top's survivors change nothing that a port, a macro access or a register shows, and each has a proof in
the project's own checks (``make prove-mutants``, seen to fail with the change inverted in
``make prove-mutants-fails``). Each proof adds to a copy of the module a register that behaves as the
mutant's does and proves, with ``abc pdr`` from any state through a reset, that it equals the design's
wherever the design uses it.

* Top 10, the motion-store march's fail flags without reset. Every BIST start clears them before done can
  rise, and the top reads them only as ``BIST_FAIL``, fail and done. Proof ``march_fail``: equal while done is
  high. Sign-off's own proof shows it equivalent when it finishes within its CPU limit of 20 s, which it does
  under a light load and not under a heavy one (run record *Surviving mutants of the top*), so the top's count
  is 28 of 30 with it as a survivor.
* Top 12, the read half of the set control without reset. The half is used only while a burst runs on a
  taken set, and the read-valid flag that marks it is reset and is set in the same cycle that the half is
  loaded. Proof ``set_control_read_half``: equal at every use.
* Top 100, the window's issue flag without reset. The first edge of the window's clock inside a reset clears
  it, because the fetch and job flags that feed it are held at 0 there, and the flag itself keeps the
  window's clock gate open. Proof ``window_issue_valid``: equal out of reset.
* Top 111, the window's job zone kept loading through a flush. Every use of the zone follows a job start that
  loads it again. Proof ``window_job_zone``: equal at a later step of a job (read strobes and addresses), the
  capture of current pixels and the hand-over to the compute sequencer. The frame-store address pins may
  differ while no read is issued.

The partition's earlier survivors, 30 and 95 (a bank read strobe or macro enable stuck on) and 101 (the
march read strobe stuck on), are caught by the macro access check: reads with no beat, and a BIST write with
both strobes, which the kit's model takes as a write-through.

The partition's 90 (a condition of its idle counter) and 103 (a march element case stuck) survived an earlier
check whose partition bench ran ``test=workload`` alone. The partition's bench now runs all twelve runs, and
``test=control`` and ``test=bist`` catch them.

Coverage
--------

The figures below come from the coverage check of the last whole sign-off run of each level, run
rel-clean (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit d42067d, run record
*Release 1.0*), from the ``report.json`` and ``coverage/uncovered.txt`` of each level, on the frozen RTL
with all twelve runs. The tables are generated
by ``scripts/coverage_table.py`` (``make coverage-table``, which reads ``build/signoff/hacc`` and
``build/signoff/hacc_partition``), so a later whole run refreshes them. The reasons after the tables are
written by hand from the RTL and must be revised when the list changes.

.. include:: coverage_table.inc

The partition reaches every line and branch. The top leaves six lines and four branches, and the
unreached lines are the bodies of three of those branches:

* ``hacc_ahb_slave`` line 84, the implicit else (WAIT with the request low and the previous acknowledge
  still high): the wait for the acknowledge to fall before a new request. The bench's master leaves an
  idle cycle between transfers, and in every run the core side's acknowledge had already fallen when
  the next access reached WAIT.
* ``hacc_ahb_slave`` lines 91 and 92, the ``default`` of the state case: the state register has five
  states in three bits, and no input leads to the three unused codes.
* ``hacc_frame_store`` lines 109 to 112, the branches that take macro 0 or macro 1 when every free macro
  holds a frame that the queued matching wants. The stream order always leaves a free macro that no
  matching wants, and the runs that send frames faster than that found only macro 2 free, or none,
  at this fallback.

The default of the BIST controller's state case (``hacc_bist`` lines 89 and 90) is not reached either
and is not in the figures. Its four states fill the two-bit code, and we take its line and branch to be
the two points that the check's note leaves out as code that constants switch off.

Not covered
-----------

* The port edge cases run at ``SAD_ELEMENTS`` 13 only.
* A frame-store tag that could match a frame eight frames older is not reached at the ports: a completing
  frame clears every stored frame but the one before it, so no case gets there.
* The frame-store choice while a complete frame waits for a motion-store half is not made in a case.
* A first beat on the very edge of a marked word that ends a frame short is not placed.
* A zero set N-1 taken in the set form cannot be told from the weight-0 form at the ports.
* An enable, or the end of BIST, while a burst still arrives is not placed. The ``arming`` case keeps
  ``hist_in_valid`` low from the enabling edge to its beat, so the count of idle cycles is never restarted by
  a beat before the input is armed.

* The reference model's vectors are one fixed scenario (generator seed 2024), played against the RTL at its
  default ``SAD_ELEMENTS`` of 13 only.
* An enable written during BIST is not placed on the edge at which BIST ends.
* In the whole design only SHORT_FRAMES is driven to its ceiling. The other six counters share its logic, but
  each needs far more simulation time at its fastest event: 9 cycles an event for SHORT_BURSTS and
  NOSET_BURSTS (about 18 s), 520 for BURSTS and OVERRUN_BURSTS, 256 for FRAMES and a whole matching for
  LATE_BURSTS. The counter bench (``tb/hacc_counters_tb.sv``, ``make sim-counters``) drives each of the seven
  to its ceiling and clears each on an increment edge on the core registers alone, and fails on a copy
  without the saturation and on one where the increment wins (``make sim-counters-fails``).
* In the whole design a clear on the edge of an update is made for SHORT_BURSTS and IRQ_STATUS[1] only, both
  from a short burst. The counter bench clears every counter on an increment edge; the other IRQ_STATUS bits
  use the same logic and are not aimed at.
* Every macro gets a data bit stuck at its read output, at 0 and at 1, but the address, write and cell faults
  are made on one macro of each size only. Coupling faults, an address that reaches two rows and data
  retention are not modelled.
* The stream after each of those 12 passes shows that the block works with the macro sound again. Left on
  through the stream, seven of the faults made it fail, and the aliases, the stuck cells and the motion
  store's address bit 5 stuck at 0 did not, so the stream is no test of the faults themselves.
* Both motion-store halves are protected in one way only, a running burst on one half and unused set N-1 on
  the other. A half held by a set still being written is not combined with it.
* The four-state simulator ran the ``bist`` and ``control`` runs with these steps at seed 1 only (both pass,
  times with the compile), and no run of them was made at a ``SAD_ELEMENTS`` other than 13.
* The exact cycle at which a set becomes usable is measured for the probed sets only.
* The random start state is the random point of traffic at which each reset starts. Runs from a random register
  state are left to the netlist simulations.
* Scan and ``scan_en`` are held at 0, and ``test_mode`` is high only in the ``bist`` run's failing step.
* The macro access check holds the bank reads to their edge and bank but not to their number, and it has
  not run on the layout netlists. Its write-spacing, zone-order, zone-0 restart, lo-and-hi, bank-write and
  functional-access-during-BIST rules were not seen to fail.
