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

The top was laid out again on the mended RTL (run top-pf1). The partition did not
change and was rebuilt byte for byte from its sources. Sign-off's crossings, structure, constrained,
exceptions, slack and electrical checks pass on that top (run t-pf1):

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
