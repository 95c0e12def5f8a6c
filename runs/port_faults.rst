Port faults after release 1.3
=============================

Five faults of the top's RTL were shown at the ports with legal input. Three lost or corrupted data and
two put a counter, an interrupt or a set decision a few edges off the documented rule. Each was mended
at its cause in the top's RTL (commit 5d9cceb), the bench gained a case for each that fails on the RTL
before the mend (commit 79cb75e), and the documents state the edges as built (commit 3a36ab4). The
partition's RTL did not change. The rows P1 to P5 of the design review hold the cases.

Causes and mends
----------------

- **P1, frame store.** The next frame's marked word, taken on the edge after a frame's 256th word, left
  the skid buffer in the same cycle as the completing frame moved the newest-frame protection, and
  before set control had marked that frame's matching as due. The reference frame's macro was free, the
  new frame took it, and the frame was never matched. Framing now acts at the edge that takes a word, so
  the matching is due well before the next marker can leave the buffer, and the frames of a due matching
  are protected, not merely avoided.
- **P2, 3-bit tags.** A set left valid, complete and unused matched set N-1 again eight frames later, and
  the frame store's tags could do the same. A completing frame now invalidates every set record but the
  new set N-1, and the frame store forgets every frame but N and N-1.
- **P3, core reset seen by hclk.** ``rst_n`` cleared the hclk view of the core reset asynchronously, and
  that view fed both the slave's state and its request. A fall just before an hclk edge could reach one
  and not the other, and the request then stayed high after the ERROR. ``rst_n`` now enters the hclk
  side through a plain two-flop synchronizer (``hacc_sync_plain``), and the core's response flag is held
  like its read data, so an acknowledge already crossing completes with a stable response.
- **P4, framing behind the skid buffer.** Frame ends and discards followed the buffer's output, set
  control took them one edge later and the descriptor registers one edge later still. Framing, the
  counters, the pairing and invalidation now act at the edge that takes the word. The zone-0 form loaded
  before that edge is replaced by the weight-0 form for one cycle, since set N-1 has just changed. A word
  taken on the edge of a disabling write is framed.
- **P5, first beat at a disable.** The late and no-set pulses of a first beat on a disabling edge were
  cleared with the disable. They are now formed in the disabled state too.

Tests
-----

The ``faults`` test of the bench runs in the ``arith`` run (``+test=arith,faults``), since sign-off
takes at most twelve runs. Its nine groups, on the RTL before the mend (run old-pf, the bench of commit
79cb75e with the sources of commit 1463391, seed 1), each stopped at the first error:

=================  ==========================================================================================
group              first error before the mend
=================  ==========================================================================================
reference          STATUS 0x01 soon after frame 1, expected its matching running (marker 1 edge later)
old_set            burst 1110: out 4182, expected 3460 (weight-0 form)
frame_end          macro access check: motion-store write with no matching running, queued or abandoned
discard            burst 1311: out 3336, expected 2964 (weight-0 form)
descriptor         burst 1412: out 1418, expected 1412 (weight-0 form), first beat 1 edge after frame 3
waiting_marker     intensity_ready still low 16 edges after a discard freed the macros
disable_word       last word on the disabling write's edge: FRAMES reads 0, expected 1
counter_edges      FRAMES read 2 edges after its event: 0, expected 1
disable_beat       first beat on the disabling write's edge: NOSET_BURSTS reads 0, expected 1
=================  ==========================================================================================

The slave's request at a core reset is checked by a bench of its own (``make sim-request-reset``),
because it forces the request flop. Before the mend it fails with "request still high with the slave
idle after a core reset"; after it every point passes.

On the mended RTL the twelve runs of the bench pass in both simulators, and sign-off's lock, design and
bench checks pass (run fn-pf1). The runs take 42 s together in sign-off's simulator, against about 25 s
before; sign-off notes that over 40 s makes its netlist and mutant checks slower.

The reference model needed no change: it numbers frames and sets without a bound, counts a frame from
the edge after its last word and applies a discard from the edge after its marker, and the directed
vectors that it writes are the same byte for byte.

Layout
------

The top was laid out again on the mended RTL (run top-pf1). The partition's sources did not change,
and its rebuilt layout gave the figures of run part-rec13 again. Sign-off's crossings, structure,
constrained, exceptions, slack and electrical checks pass on that top (run t-pf1):

===========================  ======================================  ==================================
figure                       top-int1                                top-pf1
===========================  ======================================  ==================================
setup slack, slow            +0.418 ns                               +0.142 ns
worst setup path             --                                      ``rst_n`` to the hclk
                                                                     synchronizer's first flop
hold slack, fast             +0.032 ns                               +0.003 ns
worst hold path              frame 1 SRAM ``A_BIST_ADDR[1]``         the same pin
===========================  ======================================  ==================================

The new crossing of ``rst_n`` into the hclk synchronizer's data input is bounded by the 8.0 ns maximum
delay that every ``rst_n`` path already had, and it is now the worst setup path. The worst hold stays
at frame 1's ``A_BIST_ADDR[1]`` from the BIST address register, whose cause is in the run record *Power
recovery for release 1.3*: the flow's hold repair judges it on estimated wires, where it reads more than
its margin, and adds no delay. The next hold endpoints are the motion store's write buffer at +0.059 ns.

Sign-off
--------

Both levels give SIGNOFF PASS at the head in whole runs, one after the other:

- ``hacc_partition`` (run part-pf1, no ``--record``): 30 checks pass, the record check at 22 of 22
  items, 50.041 mW, setup +0.685 ns, hold +0.078 ns, the same figures as run part-rec13. Its bench,
  coverage, mutant and netlist checks ran the new bench with the mended top around the partition.
- ``hacc`` (run top-rec-pf1, ``--record``): 30 checks pass, among them levels (the partition run above),
  goals 5 of 5 (226.53 mW against 232.0 mW, latency 6 cycles, a frame every 3,584 cycles) and routing
  after 4,514 s, with no marker at the rule search's first tile size. Coverage is 99.8% of lines and
  99.3% of branches. Mutants: 29 of 30 caught over all modules and 18 of 20 in control logic; the
  survivors 13 (``read_half`` of set control never reset), 100 and 110 (the window's issue flag and its
  flush) are those that ``make prove-mutants`` proves, which passes. Static IR 0.384% on VDD and 0.263%
  on VSS. The run wrote its figures into ``runs/signoff.csv``.

The check lines of both runs are in ``runs/signoff_hacc.rst`` and ``runs/signoff_hacc_partition.rst``.

Own checks, hand-off and the ECO rehearsal
------------------------------------------

- ``make own-checks`` on those layouts (run own-pf1): every check passes. Scan shift through all 13
  chains; the four-state reset check; the slave's request at a core reset on the final netlists; channels
  29.76 um and partition utilization 54.08%; flat timing in every mode and corner (setup +0.179 ns, hold
  +0.003 ns at fast); the clock trees; idle 8.8% (7.92 of 89.83 mW) and matching 8.7% of full load
  (223.89 mW by the power check); IR budget 0.260% on VDD and 0.338% on VSS; 76,627 placed standard
  cells (75,883 in run own-int1), 42 spare clock gates, none in use; spare reach 142.23 and 245.67 um;
  the mutant proofs.
- Hand-off (run handoff-pf1): ``make handoff check-handoff check-handoff-fails`` pass, each LEF with the
  outline and pins of release 1.2 (the top's antenna data differs at 166 pins). ``make handoff-budgets``
  lists ``rst_n`` and the hold of ``hist_in_valid`` as before, and now also the setup of
  ``intensity_first`` (model 1.091 ns, sign-off 1.860 ns at slow) and the hold of ``intensity_valid``
  (1.355 against 2.235 ns). ``make handoff-port-path`` shows why: the netlist with the hand-off
  parasitics gives 1.086 ns from ``intensity_first`` to the matching's write request, through the
  abandon of a discard at the edge that takes the marker, and the model keeps that path, while
  sign-off's figure for the port is at the skid buffer's entry register. The models are the more
  pessimistic by 0.4 to 0.9 ns; the cause is the mended framing, not the layout.
- ECO rehearsal (run eco-pf1, run record *Release 1.3: the ECO rehearsal*): frozen 15 of 15, electrical
  19 of 19, parasitics and clocks pass; the region adds 0.454 mW.

Clean release run (run rel16)
-----------------------------

A clone of commit 6554a91 beside the locked limits, with its build folder empty at the start, an empty
HOME and only the kit and flow paths set, ran ``make signoff SIGNOFF_FLAGS=--release``. It exited 0 after
104 min 35 s:

- ``hacc_partition``: SIGNOFF PASS, 30 checks, record 22 of 22;
- ``hacc``: SIGNOFF PASS, 31 checks, record 23 of 23, goals 5 of 5, routing after 4,930 s;
- every own check passed, with the figures of run own-pf1.

Both levels' final DEF equal those of runs top-pf1 and part-pf1 byte for byte.

Not run
-------

- The kit's extra DRC rules on the new top. The stricter antenna deck found 0 markers on 31 rules in
  the new top's merged GDS (``make check-antenna-strict``, run ant-pf1).
- The port edge cases at a ``SAD_ELEMENTS`` other than 13.
