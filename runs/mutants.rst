Surviving mutants of the top
============================

The top's mutant check had caught 25 or 26 of the 30 mutants drawn over all modules from one run to the
next, against a bar of 26. Its survivors were 2, 8, 12 and 20 of all modules and 100 and 111 of control
logic. We added one test to the bench, for mutant 8, and looked for a port-visible effect of each of the
others. The RTL is unchanged.

``signoff run signoff/hacc.toml --only lock,design,mutants -j 6 --out build/signoff/mut1`` on commit
"Bench: frames at a word a cycle arriving with a matching start, into each free frame-store macro in turn
(test=first)", with the twelve bench runs, took 248 s::

    PASS  mutants      2 of 2 items passed, 248 s
      all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
      control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 4 set aside)

==========================  =====================  =====================
run                         all modules            control logic
==========================  =====================  =====================
before (delivered)          26 of 30 (25 earlier)  18 of 20
this run                    27 of 30               18 of 20
==========================  =====================  =====================

The draw is the same as before. Survivors are now 2, 12 and 20 of all modules and 100 and 111 of control
logic. A second run of the same command (``--out build/signoff/mut2``, 258 s) gave the same verdict for every
mutant.

Mutant 8
--------

Mutant 8 protects frame-store macro 1 at every matching start (``rtl/hacc_matcher.sv:141``). A frame sent
at a word a cycle while a macro is free must never wait, so we added frames that arrive with a matching
start to the ``first`` run. After a fresh enable, frame 2 follows frame 1 by 2 or 3 edges while frame 1 is
matched from idle. Once STATUS[4] shows matching idle, frame 3 is sent and matched from idle, and frame 4
follows it by 2 or 3 edges into the macro that held frame 1. Each of frames 2 and 4 must complete on its
planned edge. With the mutant, frame 4 at a gap of 2 waits one cycle. The run's last command
(``mutants/runs/8.log.cmd``), repeated alone, fails the same way::

    BENCH ERROR at 270715176 ns, cycle 31131 (first): frame 4, 2 edges after frame 3: completed at edge 31131, planned for 31130

The step adds 94 us of simulation to ``first`` (225 to 319 us, 0.8 to 1.1 s in Verilator). The twelve
runs took 27.2 s together in the unmutated runs of this check, ``vectors`` included.

Mutants without an effect at the ports
--------------------------------------

A scratch copy of the bench (not committed) watched the internal state in all twelve runs and counted the
cycles in which each mutant would first differ from the RTL. Every one is reached, and every run passes with
it on, so the question is whether any input could carry the difference to a port.

=======  =========================================  =======  ==============================================
mutant   change                                     reached  finding
=======  =========================================  =======  ==============================================
12       set control's read half without reset      1        proved equal at the module's ports
111      window's job zone loads through a flush    3        proved equal at every read of the job zone
20       SAD array's sum valid set by a flush       4        stray write into an abandoned half, by reasoning
100      window's issue flag without reset          6        stray write after a reset, by reasoning
=======  =========================================  =======  ==============================================

- **12.** The read half is used only while the read-valid flag is set, and that flag is reset and is set
  in the same cycle as the half is loaded. An ``abc pdr`` proof of ``hacc_set_control`` against a copy
  whose read half holds through a reset, from any start state, a reset in the first cycle and any inputs
  after it (resets included), finds every output equal. The same proof with the half loaded inverted fails
  at step 2.
- **111.** An ``abc pdr`` proof on ``hacc_window``, with the mutant's job zone as an extra register, finds
  it equal to the original at each read: a read issued for the job, the capture of the current pixels and
  the hand-over to the compute sequencer. A copy that loads the zone with bit 0 inverted fails at step 3.
  A two-copy proof of the whole module fails on the read addresses, which the mutant changes while no read
  is issued (pins of an idle macro), and with those compared only during reads it had not finished after
  13 minutes.
- **20.** A flush in the last cycle of a zone's last round lets that zone's result through, and the match
  control writes it into the motion-store half of the abandoned matching. Every flush (disable, late burst,
  short frame) invalidates that half, and the next matching there rewrites all 128 entries before a burst can
  take the set. Zone 127 would also mark the half complete. That is visible only if a matching started on
  the same half within about five cycles, and no frame can complete so soon, because its frame-store macro
  is held until the last window fetch. The four flushes that the runs make in a last round are at other zones.
- **100.** A core reset while a window read is issued leaves the flag set, and after the reset the window
  can compute one zone and write zone 0 into motion-store half 0. No set exists after a reset, and the first
  matching that writes half 0 rewrites zone 0 long before any burst reads it. The ``beats`` run reaches this
  once, and its outputs still match the model.

Mutant 2 (``rtl/hacc_motion_store.sv:60``) holds the motion store's enable on in every idle cycle. The
SRAM model now fails any cycle with the enable high and neither a read nor a write, but that does not catch
2: with ``rd_en`` low the wrapper's write is high, so each idle cycle writes the buffered word again to the
address it was last written to, which leaves the array as it was. Only after BIST, whose patterns are no
set, could it change a word, and every half is rewritten before a burst reads it. It changes power only.

Three runs on the integrated tree
---------------------------------

With every bench step of this closure in (the stuck-bit BIST passes, the requests that meet, the vectors
run and the frames at a matching start), three runs of
``signoff run signoff/hacc.toml --only lock,design,mutants -j 4`` side by side (``--out`` mut_top1, mut_top2
and mut_top3) gave the same verdict for every mutant:

========  ========================  ========================  ======
run       all modules (bar 26)      control logic (bar 14)    time
========  ========================  ========================  ======
mut_top1  27 of 30                  18 of 20                  282 s
mut_top2  27 of 30                  18 of 20                  282 s
mut_top3  27 of 30                  18 of 20                  279 s
========  ========================  ========================  ======

The survivors are 2, 12 and 20 of all modules and 100 and 111 of control logic, each with the finding
above. CI now runs the top's mutants as well as the partition's.

Not done
--------

- The proofs for 12 and 111 ran in a scratch folder and are not part of the project's checks. 20 and 100
  rest on the reasoning above.
- Three runs of the top's check agree on one tree. The delivered figure had moved by one between runs, and
  three runs do not rule out a further change.
