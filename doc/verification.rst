Verification
============

The top-level testbench (``tb/hacc_tb.sv``, module ``hacc_tb``) drives ``hacc`` at its ports only and checks every
accumulated beat, register read and bus response against a reference model that we wrote from the specification.
It does not look inside the design, override a parameter, use DPI or write files. A run is selected with
``+test=NAME``, ``+seed=N`` changes the stimulus, and ``+period_ns=`` sets the clk period (8.695 ns by default).
hclk runs at 20 ns and starts 3.7 ns after clk, so its edges walk across the clk edges.

Testbench
---------

Stimulus comes from four processes fed by request queues: an AHB-Lite master, an intensity source, a histogram
source and a stream runner that plays a plan of frames and bursts. Tests are short sequences of requests.
Inputs change on the falling edge of their clock and outputs are sampled on the rising edge.

* The AHB master issues one transfer at a time, checks the two-cycle ERROR form, OKAY with no wait state whenever
  no data phase is under way, and stops a transfer when ``hresetn`` falls.
* The intensity source sends 256-word frames with ``intensity_first`` on word 0, one word every 13 cycles so that
  the last word is taken on a planned edge, and honours ``intensity_ready``. Idle cycles carry random data and a
  random ``intensity_first``.
* The histogram source sends bursts of any length on a planned edge, with random data on idle cycles.
* The stream runner sends frame k+1, then burst k a planned number of cycles after its last word.

The reference model runs seven edges behind the ports, so that each step sees the beat taken at edge n together
with the output that edge n+6 drove. It holds:

* intensity framing (words before the first marker, unmarked words after a complete frame, early markers and
  short frames), frame numbering and the chain of valid references,
* matching of each frame against the one before: SAD over the 49 candidates with zero outside the image, the tie
  order, rounding to whole zones, the source zone and the weight lookup,
* set selection at the first beat: set form, weight-0 form with a late burst (abandon and skip) or with no set,
* the two banks with their validity, and accumulation with truncating scale and saturation,
* beat qualification inferred from ``hist_out_valid``, burst ends after eight idle cycles, short and overrun
  bursts, all seven counters and IRQ_STATUS.

Every ``hist_out_valid`` must have a beat six edges before it, every output lane must equal the model, and
``hist_out_data`` must hold while ``hist_out_valid`` is low (except in the cycles cleared by a core reset). Which
beats are accepted is checked per burst against the rule that applies (all of them, none, or a prefix).

The model cannot know the exact cycle at which a set completes. A first beat between 3,585 and 3,647 cycles after
its frame completed can therefore find the set complete or not. The model then computes both forms for every
beat and decides at the end of the burst from the output, which must fit exactly one of them for all 512 beats.
The consequences of that decision (the set marked used, or the matching abandoned and the next frame skipped)
are then checked through the following bursts and the counters. A first beat 64 or more cycles after frame k+1
must find set k complete, as the stream order requires.

Runs
----

Each run is one entry of the bench's plusargs in design.json, with ``+period_ns`` added last. Times are wall-clock seconds of the
Verilator binary (built with ``--binary --timing -j 2`` against the kit's SRAM and cell models with ``FUNCTIONAL``
defined) and of the four-state simulator, seed 1, for a complete run.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - result on the RTL
     - Verilator s
     - four-state s
   * - ``test=workload``
     - Full load: frames every 3,584 cycles, each burst overlapping the next frame's matching. A search for the
       set delay, a steady stretch with every burst 64 cycles after its frame, then the delay again from above.
       Gives the figures below and the power activity.
     - fails (fault 1)
     - 2.9
     - 1.8
   * - ``test=matching``
     - Seven frames with no burst, then one burst that must take set 5. Gives ``matching_from_ns`` and
       ``matching_to_ns``.
     - fails (fault 2)
     - 0.6
     - 0.7
   * - ``test=idle``
     - Enabled with clocks running and no traffic for 3,000 cycles: no output beat, ``intensity_ready`` high,
       STATUS 0x1. Gives ``idle_from_ns`` and ``idle_to_ns``.
     - passes
     - 0.1
     - 0.2
   * - ``test=bist``
     - BIST start ignored while enabled, BIST on all 20 macros, STATUS while running and after, BIST_DONE 0xFFFFF,
       BIST_FAIL 0, IRQ_STATUS[0] and ``irq``, then normal operation.
     - passes
     - 0.4
     - 0.5
   * - ``test=resets``
     - Core reset, AHB reset and both, each 200 ns from a random point of a burst, a frame and a register write,
       an access in the first hclk cycle after each release (ERROR after a core reset, OKAY after an AHB reset),
       register and counter values after the reset, and recovery of the stream. Then each reset kind started at
       35 points, 7 ns apart, across one register write: the write completes whole or not at all.
     - passes
     - 1.4
     - 0.9
   * - ``test=first``
     - Bursts before any frame and after frame 0 (no set), the zero set, zones at the frame edges, stripes that
       tie candidates, flat frames, bursts at the minimum gap of 8, a gap of 7 (513th beat dropped, overrun
       counted, beats dropped until a full gap).
     - passes
     - 0.7
     - 0.7
   * - ``test=late``
     - One frame 600 cycles late (one late burst, one with no set, then the set again), the set delay search,
       and first beats from 3 cycles before to 3 after the measured delay, each burst on one set with the late
       counter agreeing.
     - fails (fault 1)
     - 3.1
     - 1.9
   * - ``test=beats``
     - Short bursts of 1, 3, 200 and 511 beats (their banks read as invalid), and a core reset of 200 ns at beats
       0, 1, 3, 200 and 511: the rest of that burst is dropped, the next one is checked in full.
     - passes
     - 0.7
     - 0.6
   * - ``test=intensity``
     - Words before the first marker and after a complete frame, an early marker (short frame counted, chain
       broken, complete unused sets no longer used), a core reset inside a frame and between a frame and its
       burst, then a fresh stream.
     - passes
     - 1.6
     - 1.2
   * - ``test=control``
     - Disable in mid-burst (accepted beats leave at the fixed latency, nothing stale after them, short burst
       counted), BIST with one burst inside it and one over its end (all dropped), ERROR for unmapped addresses,
       byte, halfword and doubleword sizes and misalignment, unused register bits, read-only registers, an
       address phase held off by another slave's wait states, IDLE and BUSY transfers, counter clear on write.
     - passes
     - 0.6
     - 0.6
   * - ``test=arith``
     - A still scene over 22 frames: truncation (prev 128, weight 255, count 0 gives 127; prev 1, weight 128
       gives 0), saturation of bins fed 4,095 every burst at weight 255, a table of weight 0, a random frame
       that uses the whole table.
     - passes
     - 2.1
     - 1.4

The eleven runs take about 14 s together in Verilator. In the four-state simulator every run also reports 14
failed RTL assertions at 4.348 ns (fault 3), so every run fails there.

The bench was seen to fail on a throw-away stand-in for ``hacc`` whose output came one cycle early: the first
output beat was reported as having no beat six edges before it.

Figures
-------

The set delay is measured from outside. Burst k is placed D cycles after the last word of frame k+1, and its
output shows whether set k was complete at its first beat. A binary search over D from 0 to 64 finds the
smallest D at which the set form is taken, with each probe on a set whose matching was queued behind the one
before, as in the steady stream. After the steady stretch the delay is searched again downwards from that value.
Every burst of the stretch takes its set 64 cycles after its frame. If the delay at the end were larger than at
the start, matching would have fallen behind the frames over the stretch, and the difference is added to the
longest interval between successive frame completions in the stretch, which is reported as ``frame_cycles``.
The delay of each single set inside the stretch is not measured, so one longer interval balanced by a shorter
one would not be seen.

``latency_cycles`` is the number of edges from the edge that takes each beat to the edge that drives its result,
taken over every beat of the workload, which accepts all of them. The run fails if it differs between beats or
from the specified 6.

The full-load window is the fourth burst of the steady stretch, from the edge that takes its first beat to the
edge that drives its last result. That burst overlaps the matching of the next frame.

Figures from ``test=workload``, seed 1 (a failing run, see fault 1):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``frame_cycles``
     - 3584
   * - ``latency_cycles``
     - 6
   * - ``full_load_from_ns``
     - 633047
   * - ``full_load_to_ns``
     - 637544
   * - set delay before the steady stretch
     - 31 cycles after frame k+1 (3,615 after frame k)
   * - set delay after the steady stretch
     - 29 cycles after frame k+1

Open faults
-----------

These stand in ``tb/pending``.

1. A burst whose first beat comes 28 cycles after frame k+1 completes, one to three cycles before set k becomes
   usable, takes the weight-0 form but is counted in NOSET_BURSTS, and matching of frame k is not abandoned.
   Set k then completes, frame k+1 is matched, and the next burst takes set k+1, where the specification skips
   frame k+1 and runs that burst with weight 0. First beats 16, 24, 29 and 30 cycles after the frame give the
   late burst that the specification describes. In ``test=workload`` bursts 9 and 26 show it (LATE_BURSTS reads
   3, expected 5), in ``test=late`` bursts 15 and 22.
2. In ``test=matching`` six frames pass with no burst. The burst 64 cycles after frame 6 takes set 5 in the set
   form with correct data, yet LATE_BURSTS becomes 1 and IRQ_STATUS[2] is set. LATE_BURSTS read 0 after frame 5.
3. In the four-state simulator the bank, partition and motion-store assertions fire at the first clk edge while
   ``rst_n`` is low and the state is still unknown.

The set delay also moves with the stream's history: 31 cycles after a matching that started from idle, 29 after
a long steady stretch. The specification allows any delay under 64, so this is not a fault, but it is why the
sweep in ``test=late`` fixes the outcome only 2 or more cycles away from the measured delay.

Not covered
-----------

* The reference model's vectors in ``tests/cases`` are not read by any run.
* No run makes a macro fail BIST, so BIST_FAIL and STATUS[3] are seen only at 0.
* The bench keeps weight-table writes away from matching, so a write while the lookup reads the table is not
  exercised.
* A short frame while a matching is in progress, and the wait of a matching when both halves of the motion store
  are protected, are not exercised.
* Counters are not driven to saturation, and a counter increment in the same cycle as its clearing write is not
  aimed at.
* STATUS[4] and STATUS[5] are read only while idle.
* The random start state is the random point of traffic at which each reset starts. Runs from a random register
  state are left to the netlist simulations.
* Scan, ``test_mode`` and ``scan_en`` are held at 0.
