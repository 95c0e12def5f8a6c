==========================
Cumbrae-HACC design review
==========================

The plan was reviewed before any design work, from the requirements and the plan alone, by working
concrete cases through it. Only faults shown by a failing case were reported. A second review took the
revised set rules, stream order and enable handling in the same way. Every finding below is fixed in the
plan, and the status names the run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - R1
     - A core reset of minimum length at beat 200 of a burst. The beats after it are counted from zone
       0, beat 0, so every later burst is misaligned, and the wrapped counter puts a read and a write on
       one bank macro in five cycles. An enable or the end of BIST during a burst, or a short burst, does
       the same.
     - serious
     - Eight idle cycles end a burst and restart every beat and zone counter. After a reset, an enable
       or BIST, beats are taken only from the first such gap. A short burst is counted and its write bank
       marked invalid.
     - ``beats`` bench run (core resets of 200 ns at beats 0, 1, 3, 200 and 511, short bursts of 1,
       3, 200 and 511 beats), ``first`` run (overrun and the minimum gap), ``control`` run (disable
       in a burst), ``faults`` run case ``arming`` (one beat 0 to 9 edges after an enabling write and 7
       to 9 edges after the end of BIST: only the beat after 8 idle cycles is taken), wrapper assertion
       on one access a macro a cycle; an enable or the end of BIST while a burst still arrives has no
       case
     - passes on the RTL (run record *Testbench on the RTL*; case ``arming``: run fn31)
   * - R2
     - A core reset after 100 of 256 intensity words. The front end resumes at word 100, which is stored
       as word 0, and every later frame is out of phase. A reset between frame k+1 and burst k also moves
       the frame-to-burst count for good.
     - serious
     - ``intensity_first`` marks word 0, words before the first marker are dropped and an early marker
       ends a short frame. A burst finds its set from the newest complete frame, with no count.
     - ``intensity`` bench run (words before the first marker, early marker, core resets inside a
       frame and between a frame and its burst, outputs against the model afterwards), ``resets``
       run
     - passes on the RTL
   * - R3
     - Frames every 3,584 cycles at n = 7, one of them 400 cycles late. Matching runs exactly at the
       frame rate and never catches up, so every later burst has weight 0, and zone 0 can take a
       descriptor two frames old.
     - serious
     - The zone-0 descriptor of a set is presented only once the set is complete. A late burst abandons
       its matching and the stored frame is skipped, so a late frame costs at most two bursts. S1 and S2
       amend this rule.
     - ``late`` bench run: one frame delayed so that its set is late, one late and one no-set burst,
       then full weights and outputs that match the model
     - passes on the RTL at n = 13 and at n = 7
   * - R4
     - BIST on a bank lasts longer than a frame, so a running histogrammer overlaps it. Beats then toggle
       the functional ``A_MEN`` around ``A_BIST_EN`` changes, which the datasheets forbid, and the
       out-valid line marks BIST read data as results.
     - serious
     - Beats are taken only with the block enabled, BIST idle and the core out of reset, and
       ``hist_out_valid`` stays low otherwise. The BIST controllers hold ``A_MEN`` and ``A_BIST_MEN``
       low a cycle either side of every ``A_BIST_EN`` change. S3 adds the drain.
     - ``bist`` bench run (all 20 macros, per-macro done time and pass), ``control`` and
       ``workload`` runs (BIST with a burst inside it and one over its end), wrapper assertion on
       the ``A_BIST_EN`` rule; BIST in the final-netlist simulation at sign-off
     - passes on the RTL, and in the sign-off netlist simulation of both levels from every start (*Sign-off of hacc_partition*)
   * - R5
     - Zones 5 and 6 back to back with different sources and weights. The descriptor port register holds
       zone 5 for two edges, but beats 2 and 3 read, and all four beats write, with zone 6's fields.
     - serious
     - The partition loads the descriptor into a zone register at beat 0 and carries weight,
       ``source_valid``, zone, beat and bank down the pipeline with each beat. The top holds the
       descriptor until the edge after beat 0.
     - ``workload`` bench run (every zone with its own source, weight and bank, checked on every
       lane of every beat), partition assertion that the zone written at E6 is that beat's zone
     - passes on the RTL
   * - R6
     - The first partition outline, 980 x 1,450 um, gives 61% with cells and macros over the core or 33%
       with cells over the free area, not 53%. Sizing to 53% of the free area would leave 38 um side gaps
       for at least 343 vertical nets.
     - serious
     - Utilization is OpenROAD's figure, cells and macros over the core. The partition outline, side gaps
       and die were sized again from it (*Cumbrae-HACC plan*, section Sizes and margins).
     - CI floorplan check (partition utilization 53% within 1 point), global-route overflow in the
       side gaps on the first routed partition
     - passes: 53.3% at placement; overflow 945 tracks against derated capacity (west gap 324, east
       181, pin channels 366) and no router violation (run record *Partition layout to GDS*)
   * - R7
     - Scaling with rounding, (prev x weight + 128) >> 8, keeps a bin of 128 at weight 255 at 128 for
       ever, and a single count never decays at weight 128.
     - moderate
     - Scaling truncates, (prev x weight) >> 8.
     - reference model cases (prev 128, weight 255, count 0 gives 127; prev 1, weight 128 gives 0),
       ``arith`` bench run with the same cases and saturation
     - passes
   * - R8
     - The last entry of set k written at edge t and the first beat at edge t+1. The partitions took the
       weight-0 descriptor while a rule based on set completion would apply set k.
     - moderate
     - The form that the partitions take with the first beat decides the burst, in the RTL and in the
       model.
     - ``late`` bench run: first beat from 3 cycles before to 3 after the measured set delay, every
       zone of a burst on one set, the late counter agreeing
     - passes on the RTL
   * - R9
     - 4 x ceil(49/n) is 28 for n = 7 and 8 and 20 for n = 10 to 12, so choosing n by size could add
       elements that change no rate.
     - moderate
     - n is one of 7, 9, 10 and 13.
     - synthesis at each allowed n (run record *First synthesis and the choice of SAD_ELEMENTS*),
       elaboration refusing any other value, CI settings check
     - passes: 13 chosen
   * - R10
     - The plan counted 20 reference reads for the first zone of a row and added a stall for it. Words
       outside the frame are zero and need no read.
     - moderate
     - A zone needs at most 10 reference and 4 current reads, and the stall clause was removed.
     - ``workload`` bench run (frame_cycles 3,584 with matching at 2,048 cycles a frame), window
       assertion that no compute round starts without its window
     - passes on the RTL
   * - R11
     - The kit's SRAMs have no fast_1p32V_m40C view, so a fast corner built from the standard cells'
       name finds no macro view. Hold at the macro inputs is also larger at the slow corner.
     - moderate
     - The fast corner uses the macros' fast_1p32V_m55C view, and hold buffers are sized at slow.
     - partition sign-off at the fast corner with the fast_1p32V_m55C views of the macros, hold at
       every macro input at both corners
     - passes: partition sign-off, hold +0.105 ns at fast and +0.327 ns at slow over all endpoints,
       macro inputs included; top sign-off on run top-strip, hold +0.072 ns at fast, +0.153 ns at
       typical and +0.265 ns at slow with all three macro types' fast views; flat timing across the
       levels, hold +0.065 ns at fast and +0.265 ns at slow (run record *Flat timing and clock trees
       across the levels*)

   * - S1
     - Burst k is late, so the matching of frame k is abandoned and frame k+1 skipped. Burst k+1 then
       finds no set and, under the first rule, abandons the matching of frame k+2 and skips frame k+3,
       and so on, so every weight stays 0.
     - serious
     - A weight-0 burst abandons matching only when the array works on the burst's own frame. Any other
       weight-0 burst counts as a no-set burst and leaves the array and later frames alone.
     - ``late`` bench run: one late and one no-set burst per late frame, full weights again from the
       third burst
     - passes on the RTL
   * - S2
     - At n = 7 with frames every 3,584 cycles, set k completes a fixed time after frame k+1. A burst
       that starts just after frame k+1, as the first stream order allowed, is late at every frame.
     - serious
     - The stream order asks for frame k+1 to be complete at least 64 cycles before burst k, and the RTL
       completes the set within that time.
     - ``workload`` bench run with every burst exactly 64 cycles after its frame, frames every 3,584
       cycles, no late or no-set burst in the steady state
     - passes on the RTL (set delay about 29 cycles at n = 7, measured by the bench)
   * - S3
     - Disabling during a burst stops the partitions' root clocks while the top's out-valid line runs on,
       so ``hist_out_valid`` marks stale data and the last writes are lost.
     - serious
     - ``clock_enable`` stays high through an 8-cycle drain after the last taken beat, the out-valid line
       runs on the same condition, and BIST starts only after the drain.
     - ``control`` and ``workload`` bench runs: disable in a burst, every taken beat leaves with
       correct data at the fixed latency and nothing stale follows, a BIST start during the drain
       waits for it
     - passes on the RTL
   * - S4
     - One short intensity frame is discarded. The next complete frame is matched against the frame
       before the discard and the pairing moves by one frame, so bursts apply the wrong motion at full
       weight.
     - serious
     - A discard invalidates every set, including one still being matched, and the next complete frame
       is a first frame with a zero set.
     - ``intensity`` bench run: short frames before and during a matching, no burst after the
       discard uses a set made before it, outputs match the model
     - passes on the RTL (the discard during a matching was fixed after this run first failed)

Closure review
--------------

Once both levels signed off at the RTL freeze, the landed design was gone over once more for outcomes
that the interface left open, checks that had never been seen to fail, and records that no longer matched
the runs. The rows below are numbered C1 to C9.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - C1
     - Where two requests meet on one edge the interface gave no outcome: an enable written while BIST
       runs (what CTRL and STATUS read, and the stream when BIST ends), a WEIGHT write on the edge of its
       lookup, a counter cleared on its increment edge, a counter at 65,535, an IRQ_STATUS event on the
       edge of its clearing write, and a matching that finds both motion-store halves protected.
     - serious
     - The interface states each meeting, 19 in all, with its outcome or its free order: the enable is
       taken (CTRL reads 1, STATUS 0x03 and then 0x05, the stream starts afresh when BIST ends), lookup and
       write in either order with a whole entry, the clear wins over the increment, the event wins over
       the clear of its bit, a counter holds at 65,535, and the frame waits with the array idle until the
       burst ends. The model holds each rule. No RTL change was needed.
     - ``control`` and ``bist`` bench runs, each meeting placed on its exact edge; model cases; the counter
       bench (``make sim-counters``) takes all seven counters to 65,535 and clears each on an increment edge
     - passes; one meeting of each kind is made, the others share its logic (*Cumbrae-HACC verification
       plan*, Not covered)
   * - C2
     - BIST was seen to fail only with ``test_mode`` high, where all 20 macros fail at once, so the
       per-macro fail bits and a single-bit compare were never checked.
     - serious
     - The project's SRAM model, the kit's functional core with one ``A_DOUT`` bit that the bench's package
       can hold at 0 or 1, stands for the kit's model at both levels. It also fails any cycle in which a
       macro's enable is high with no read or write. The ``bist`` run makes 40 passes, each macro with a bit
       stuck at 0 and then at 1, and expects that macro's BIST_FAIL bit alone, every done bit, and clean
       registers after a reset.
     - ``bist`` bench run on the RTL and in the netlist simulations of both levels (run record *BIST with
       a stuck data bit*); seen to fail on a wrong expected bit
     - passes
   * - C3
     - The top's mutant check caught 25 or 26 of 30 from run to run, at or below its bar of 26, so CI gated
       only the partition's mutants. No run sent a frame on the edge of a matching start (mutant 8), and no
       check watched a macro enable without an access (mutant 2).
     - serious
     - The ``first`` run sends frames at a word a cycle into each free frame-store macro at a matching
       start, and the SRAM model checks every enable. Survivors that reach no port are listed with the
       reason (run record *Surviving mutants of the top*).
     - top mutant check, three runs on one tree: 27 of 30 and 18 of 20 each time (run record *Surviving
       mutants of the top*); CI runs both levels' mutants
     - passes
   * - C4
     - The model's directed vectors were read only by the model's own tests, so the RTL was never compared
       with them and a wrong expected word would have gone unnoticed.
     - moderate
     - The ``vectors`` run plays the directed scenario and compares every output beat and register read
       with the model's file, stopping at the first difference.
     - ``vectors`` bench run (6,644 beats, 50 reads); ``make sim-vectors-fails`` on a copy with one word
       changed
     - passes; fails on the bad copy
   * - C5
     - The plan's size of about 76,000 placed cells was an estimate made before synthesis and was never
       set against the layouts.
     - moderate
     - Placed standard cells are counted by class from each level's final DEF: 10,628 a partition and
       28,607 at the top, 71,119 with four partitions. The plan gives that figure and the reason.
     - ``make placed-cells`` on runs part-nwell and top-strip (run record *Placed cells by class*);
       ``make placed-cells-fails``
     - passes
   * - C6
     - The requirement of 2% per rail at 1.25 times full load, with both levels' drops added, was not
       computed anywhere.
     - moderate
     - The top's drop at each partition's supply node and the partition's own worst drop are added and
       scaled by 1.25: 0.242% on VDD and 0.323% on VSS, both at ``u_partition2``.
     - ``make ir-budget`` on the sign-off ir outputs; ``make ir-budget-fails``
     - passes
   * - C7
     - The verification plan gave coverage from an older tree.
     - minor
     - The table is generated from the last whole sign-off run, with a reason for each unreached line and
       branch.
     - ``make coverage-table``
     - passes
   * - C8
     - The Makefile named a team tool's target, and the partition's views, the final GDS and the merge
       copies were redone by file date, so a restored build folder redid them needlessly.
     - minor
     - A neutral target name in the tool include, and a checksum stamp of each step's inputs beside its
       outputs.
     - dry runs on a copy of the delivered build (run record *Rebuilds on content and the partition
       floorplan from its rows*)
     - passes; the flow's own stages still follow file dates
   * - C9
     - The partition's macro script typed the site width and row height.
     - minor
     - Both come from the floorplan's rows.
     - the partition's flow through the floorplan, databases equal byte for byte to the delivered ones
     - passes

Release 1.1 review
------------------

Release 1.0 was gone over again ahead of the change after tape-out that comes next: spare cells and decap
for the base layers, views and records that did not match what the block does, and checks that rested on
reasoning or on file dates. The rows below are numbered D1 to D13; D11 to D13 came from the clean release run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - D1
     - Neither level had spare cells, so any functional change after tape-out needed new base layers.
     - serious
     - Spare groups of 15 cells fixed on a staggered grid before global placement, with coverage groups
       where the grid does not reach: 45 in each partition and 112 at the top. Gate inputs are tied
       through the group's own tie cells (two tielo, one tiehi, for the fanout limit of 8). The spare flop
       is clocked as row D9 gives and scanned. The top's strip keeps its two lowest rows for the
       port buffers. The spare list is a hand-off view.
     - ``make check-spares`` (worst 140.79 um against 150 um, 245.67 um against 250 um) and
       ``check-spares-fails``; ``make check-handoff`` with a bad spare list; run record *Spare cells and
       decap*
     - passes
   * - D2
     - The partitions' rows held fill cells only, because decap was said to break M1.b, and no record gave
       the cause.
     - serious
     - 13,067 decap cells in each partition, placed before detailed routing where the drop map is worst.
       Decap added as fill after routing was laid out as well and passed the deck with no marker, so the
       failure was not reproduced.
     - partition deck runs with decap before routing and as fill after routing (run record *Spare cells
       and decap*)
     - passes
   * - D3
     - The partition's three timing views came from one extraction with the router, so the slow and fast
       views carried the typical wire load: the top's boundary slack at slow read 0.083 ns optimistic on
       hold and 0.135 ns on setup against flat timing.
     - serious
     - Each corner is extracted as sign-off extracts it, one session a corner, and each view is written
       from its own parasitics in a session of its own.
     - run record *Partition views by corner*: boundary figures within 6 ps of flat timing
     - passes
   * - D4
     - The hand-off had func-mode Liberty only, so the chip team could not time scan shift at the ports.
     - moderate
     - Shift-mode views of both levels at slow and fast in ``make handoff``, its manifest and its check.
     - ``make check-handoff-fails`` (a func model given as the shift model); ``make handoff-budgets``:
       partition within 0.009 ns, top within 0.04 ns of sign-off's shift-mode port slacks
     - passes; no typical shift view
   * - D5
     - The top's mutants 2, 12, 20, 100 and 111 and the partition's 30, 95 and 101 survived, 12 and 111
       on proofs that the project did not hold and 20 and 100 on reasoning. The top's mutant 10 was a
       survivor in some runs: sign-off proves it equivalent within a 20 s CPU limit, and the proof takes
       about 20 s, so under a heavy load it does not finish.
     - serious
     - A macro access check in the SRAM models holds every macro's pins to the plan (the march's order
       and count, bank reads and writes at E1 and E6 of taken beats, motion-store writes in zone order
       and only with a matching running), which catches the top's 2, 20 and 95 and the partition's 30, 95
       and 101. The top's 10, 12, 100 and 111 change nothing at a port, an access or a register, and each
       has a committed proof, seen to fail with its change inverted.
     - three mutant runs of each level (run record *Surviving mutants of the top*); ``make
       prove-mutants`` and ``prove-mutants-fails``
     - passes; mutant 10's verdict in sign-off still depends on the load
   * - D6
     - BIST was only ever failed by a data bit stuck at the read output, so address-decoder, write-path
       and array-cell faults were never made.
     - moderate
     - The SRAM model adds an address alias, a stuck address bit, a lost write and a stuck cell. The
       ``bist`` run makes 12 passes, four on one macro of each size, each failing BIST on that macro
       alone, then the reset values and a stream that must match the model.
     - ``test=bist`` in the RTL bench and in both levels' netlist simulations (run record *BIST with a
       stuck data bit*)
     - passes; the array faults are made on 3 of the 20 macros
   * - D7
     - The flow's own steps were redone by file date, so a restored build redid every step, and an edited
       hook with a newer build was taken as current.
     - moderate
     - Each flow step runs only when the checksums of its inputs (loaded results, settings, libraries and
       views, hook scripts and what they source, sourced constraint files, router version and threads)
       differ from its stamp.
     - run record *Rebuilds on content and the partition floorplan from its rows*
     - passes; a settings change redoes the whole level, and synthesis still goes by date
   * - D8
     - The integration notes still gave release 1.0's closure items as open, and the README and the
       release record named a tag that a fresh clone does not hold.
     - moderate
     - The integration notes give what release 1.1 measures, and each release is named by its commit.
     - doc/integration.rst, README, run records of both releases
     - passes
   * - D9
     - The first spare flops took their nearest neighbour's clock. At the top that was often a unit's gated
       branch, which they stretched across the die: the rst_n budget failed by 0.53 ns. With every spare
       on its clock's root net instead, the partitions' root-gated trees ran while the block idled, and
       idle cells reached 17.2% of full load against 15%.
     - serious
     - At the top each spare flop takes its clock's root net, and the tree uses buf_8 and buf_16 only. In
       the partitions each takes its nearest flop's branch, which its unit gate closes while idle.
     - runs of each choice with ``--only slack`` and ``make check-power`` (run record *Spare cells and
       decap*): rst_n +0.092 ns, top hold +0.079 ns, idle 14.1%
     - passes; release 1.0's rst_n margin of +0.280 ns is not restored
   * - D10
     - The placed-cell table had no class for spare cells and counted decap with fill.
     - minor
     - The placed-cell table has spare and decap rows; its bad case (a buffer that no flow step names)
       still fails.
     - ``make placed-cells`` and ``placed-cells-fails``
     - passes
   * - D11
     - ``make own-checks-fails`` broke a scan link in the partition's placed netlist, which only the
       placement targets write: on a clean release build it stopped at a missing file before any bad
       input was judged.
     - moderate
     - The broken link goes into the partition's sign-off netlist, the one that ``make own-checks``
       traces.
     - ``make own-checks-fails`` on the clean build of run rel12
     - passes
   * - D12
     - ``make handoff-budgets`` gave ``scan_in[9]`` 0.07 ns from sign-off without a cause. The port's input
       buffer stands 1,686 um (Manhattan) from its pin on the east edge, by partition 2, so the pin carries
       0.27 pF of wire. A Liberty model holds that wire as one lumped pin capacitance: the harness's port
       driver comes out 0.055 to 0.064 ns faster than sign-off's on the resistive wire, and the model's
       arc gives 0.117 to 0.133 ns less between the port and the capture at the partition than
       sign-off's wire, buffer and clock. Setup reads 0.069 ns pessimistic and hold 0.062 ns optimistic
       at slow. The difference grows with the pin's load at every port.
     - minor
     - Not changed in release 1.1, whose layout is fixed. Each budget comparison now lists the
       differences by pin load, and ``make handoff-port-path`` prints one port's paths in the netlist and
       the model. The integration notes give the port's load and the model's error.
     - ``make handoff-budgets`` and ``make handoff-port-path PORT='scan_in[9]'`` on run rel12 (run record
       *Hand-off views of both levels*)
     - open: the port's buffer stays where it is until a layout change
   * - D13
     - Release 1.1 must rebuild from its commit, and no check compared two builds of one commit.
     - moderate
     - ``make check-same-layout`` compares the final DEF of each level byte for byte, and the GDS record by
       record without the dates that a stream stamps on its library and structures, against another
       build; its twin fails on a changed and on a cut GDS.
     - run rel12 against run rel11, two clean builds of two commits with the same design inputs
     - passes

The first review also recomputed these and found them to hold: the SRAM read path at E2, the port
budgets, the clock-gate enable paths, the die pin counts per edge, the macro power, the IR split, the
power-ratio estimates, the lane and bin mapping, the address maps, the scan chain counts and the 8-cycle
burst gap.

Release 1.2 review
------------------

The plan of release 1.2, a metal-only change of the top on the spare cells of release 1.1, was gone over
against the requirements, sign-off's frozen check and the layout of release 1.1 before the change was
made. The rows are numbered E1 to E3.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - E1
     - The frozen check's ``layers`` were to list the layers that the change touches, but sign-off holds
       the listed layers unchanged. Every rerouted net would then fail, and the untouched Metal4 to
       TopMetal2 would go uncompared, so a stray wire there would pass and the re-spin would lack a mask.
     - serious
     - ``layers`` lists every routing and cut layer that the change keeps: Via3, Metal4, Via4, Metal5,
       TopVia1, TopMetal1, TopVia2 and TopMetal2. The masks of the re-spin are the rest: Metal1, Via1,
       Metal2, Via2 and Metal3. The start is release 1.1's routed, filled layout, fill and decap
       included, as the DEF of the database that the ECO script reads, since sign-off's reader refuses
       the router's database schema.
     - frozen check of ``hacc_eco`` (15 of 15 items); ``make eco-route`` lists the layers that differ,
       and ``make eco-route-fails`` fails on a stray Metal4 wire; run record *Release 1.2: the metal-only
       change*
     - passes
   * - E2
     - Incremental global and detailed routing on the routed top also reroutes neighbouring nets and
       clock trunks, and antenna repair adds diodes. The spare flops' clock leaves and the nets beside
       each group would move, the rerouted nets would exceed the change, and diodes would add cells and
       change the base layers. ``scan_in[9]``'s 1,686 um net would be laid again across the die.
     - serious
     - Routing by splicing: a scratch session from the patched DEF holds every unchanged net as special
       wiring, routes only the 45 changed nets on Metal2 and Metal3, and their wiring is spliced into
       the patched database. A net that only gains pins keeps its wiring and gets a stub. Antenna
       faults are bridged by layer changes, never by diodes. ``scan_in[9]``'s old wire is cut at its pin
       and kept for the buffer's output.
     - ``nets_rerouted`` = 45 and ``cells_added`` = 0 in the goals of ``hacc_eco``; the frozen check's
       clock_tree and base_layers items; the route's own check of every unchanged net
     - passes
   * - E3
     - The change needs two registers on ``clk``, one flop a group, and the groups in the AHB corner
       have their flop on ``hclk``. A pick by distance alone could put ``IRQ_STATUS[4]`` on ``hclk``,
       where a one-cycle BIST end is caught only part of the time.
     - moderate
     - Each flop comes from the nearest group whose flop is on ``clk``: ``IRQ_STATUS[4]`` from group 98
       (150 um from ``IRQ_STATUS[3:0]``), ``IRQ_ENABLE[4]`` from group 26 (171 um from
       ``IRQ_ENABLE[3:0]``, the nearest left). No group on ``hclk`` is among the five nearest to either.
     - the equivalence and crossings checks of ``hacc_eco``; the bench's ``bist`` run, whose failing BISTs
       raise ``irq``, in the netlist simulation of the final netlist
     - passes

Release 1.3 review
------------------

The plan of release 1.3, power recovery on new base layers of both levels, was gone over against the
requirements, the flow and own-check scripts of release 1.2, the locked bench and the run records. The
rows are numbered F1 to F5, each with its cover on the layouts of release 1.3 (partition part-bi2,
top top-cg3).

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - F1
     - Each spare group's tie nets already carry Liberty's fanout limit of 8, so a spare gate's ``GATE``
       on a group tie, or moved to the group's tiehi by an ECO, is a ninth load and fails sign-off's
       electrical check.
     - serious
     - Each spare gate has a tielo of its own on ``GATE`` and a tiehi beside it that drives nothing; an
       ECO moves ``GATE`` from one to the other.
     - sign-off's electrical check on both levels' layouts (whole sign-off runs of part-bi2 and
       top-cg3) and on the ECO rehearsal on the release 1.3 top (19 of 19, run eco13f)
     - passes
   * - F2
     - A release just under a locked power goal leaves the first metal-only ECO that opens a spare gate
       failing that goal, with nothing on metal to win the power back.
     - serious
     - Release 1.3 stays below each goal by at least the power that one spare region adds at its level.
     - the ECO rehearsal on the release 1.3 top and one region at a time on at both levels (run eco13f,
       run record *Release 1.3: the ECO rehearsal*): a top region adds up to 0.485 mW, at full load and
       at idle alike, and a partition region up to 0.129 mW in each instance, 0.514 mW for the block.
       The partition takes 50.04 mW against 51.0 mW less 0.129 mW, the block 225.53 mW by sign-off's
       figures against 232.0 mW less 0.514 mW (runs part-bi2 and top-cg3)
     - passes
   * - F3
     - A saving that acts only during the burst raises the idle ratio, and spare gates on a partition's
       root-gate net run while the block idles.
     - serious
     - Each fix is judged by its change of both idle and full-load power. The partition's spare gates
       take the root gate's net, since on a gated branch their flops arrived 0.6 to 1.1 ns late (F5);
       its cost at idle is measured.
     - the breakdown of run pb12 and the power check of each candidate (run record *Power recovery for
       release 1.3*): part-g7 raised a partition's idle clock-tree power from 0.68 to 0.77 mW; on the
       release layouts (run pb13) it is 0.57 mW, and the idle ratio is 8.5% (release 1.2: 14.1%)
     - passes
   * - F4
     - The clock-tree check requires a timed path to every gate's ``GATE``, the placed-cell classes have
       no class for the spare gates, and the spare-list check counts whole groups, so the own checks fail
       on the new gates.
     - moderate
     - The three checks learn the spare gates (a tied ``GATE``, ``SCE`` on the scan enable), each with a
       bad input.
     - ``make check-clock-tree-fails`` (a gate with ``SCE`` tied), ``placed-cells-fails`` and
       ``check-spares-fails`` (a gate whose ``GATE`` is on logic), ``check-handoff-fails`` (a list
       without a gate, and a gate of the wrong cell); each fails on its bad input
     - passes
   * - F5
     - The binding ``rst_n`` margin is flat timing's +0.026 ns, counted from the mean clock arrival, so a
       partition tree about 45 ps later makes it negative.
     - moderate
     - The budget is judged on flat timing after each level's tree, and each partition keeps its mean
       arrival at slow no later than in release 1.2.
     - mean arrivals and top timing of each candidate in the run record *Power recovery for release
       1.3*: the release's partition (part-bi2) has its mean at 1.928 ns (release 1.2: 2.109 ns), its
       top (top-cg3) meets ``rst_n`` recovery with +0.239 ns, and flat timing gives +0.333 ns setup and
       +0.041 ns hold (release 1.2: +0.026 and +0.080 ns), the hold on an intensity input whose cause
       the record gives
     - passes

Port faults after release 1.3
-----------------------------

Five faults of the top's RTL were shown at the ports with legal input after release 1.3. Each row gives the
case, the mend in the RTL and the case of the bench that fails on the RTL before the mend. The partition's RTL
did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - P1
     - The next frame's marker taken on the edge after a frame's 256th word. The frame store chose the new
       frame's macro while the completing frame moved the newest-frame protection and before its matching
       was marked as due, so it overwrote the reference, and the frame was never matched.
     - serious
     - Frames complete at the edge that takes their last word, so the due matching is marked before the next
       marker can leave the skid buffer. A new frame never takes a macro of a due matching; it waits.
     - ``test=faults``, case ``reference`` (marker 1 to 3 edges after the frame)
     - passes
   * - P2
     - A set left unused while eight more frames complete, then burst N-1 with no set of its own. The 3-bit
       tags matched the old set again, and the burst used its weights.
     - serious
     - A completing frame invalidates every set but the new set N-1, and the frame store forgets every frame
       but N and N-1.
     - ``test=faults``, case ``old_set``
     - passes
   * - P3
     - ``rst_n`` falling just before an hclk edge while an access waits. The raw reset reached the slave's
       state and its request as data, so the request could stay high after the ERROR, and the next
       accesses were done or answered out of turn.
     - serious
     - The hclk side sees ``rst_n`` through a two-flop synchronizer, and the core holds the response through
       the reset.
     - ``make sim-request-reset`` (request held for one edge)
     - passes
   * - P4
     - A frame end, a discard or a waiting marker one to three edges before a first beat, and a frame word on a
       disabling edge. Framing ran behind the skid buffer, the pairing one edge later and the descriptor one
       edge later still.
     - moderate
     - Framing, counters, pairing and invalidation act at the edge that takes the word, and the zone-0 form is
       the weight-0 form on the next edge.
     - ``test=faults``, cases ``frame_end``, ``discard``, ``descriptor``, ``waiting_marker``,
       ``disable_word`` and ``counter_edges``
     - passes
   * - P5
     - A first beat on the edge of a disabling write. The no-set and late events were dropped with the
       disable.
     - moderate
     - The events of a first beat are kept in the disabled state.
     - ``test=faults``, case ``disable_beat``
     - passes
