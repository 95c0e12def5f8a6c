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

Macro access check and proofs
-----------------------------

The bench now checks every macro access against the plan (``tb/hacc_access_check.sv``, verification plan,
section Macro accesses). The check is bound into the SRAM model, which both sign-off configurations list
for the three macro sizes, so it sees the macro pins in the RTL, in the mutant check's flattened netlist
and in the layout netlists alike. The bench publishes its edge count, ``rst_n``, ``hist_out_valid`` and the
reference model's state in a package and still reaches into nothing. A first version bound the check from
the bench, and sign-off's design check failed it::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/hacc_tb.sv:186 bind hacc_sram_model

Each survivor was repeated alone from its ``runs/N.log.cmd`` on a scratch build of the run's mutant
netlist with the new bench. The check catches five of them, in the runs shown:

=========  =============================================  ================  =========================================
mutant     change                                         caught by         first error
=========  =============================================  ================  =========================================
top 2      motion-store enable stuck on                   all twelve runs   write at edge 27 with mask ffffffffffffffff, not one zone entry
top 20     SAD array's sum valid set by a flush           late, intensity   write at edge 79880 with no matching running, queued or just abandoned
part 30    bank B read strobe stuck on                    all twelve runs   read at edge 27 with no beat of this burst's read bank
part 95    bank A enable stuck on                         all twelve runs   read at edge 27 with no beat of this burst's read bank
part 101   march read strobe stuck on                     workload, bist,   BIST access 0 is wr at 0, the march plans w at 0
                                                          control
=========  =============================================  ================  =========================================

The reasoning for top 20 held: the stray write of mutant 20 reaches the motion store 9 edges after the
model abandons the matching, where a write already requested lands at most 3 edges after it. The reasoning
for top 100 did not: the flag is cleared at the first edge of the window's clock inside the reset, because
the fetch and job flags that feed it are held at 0 there, and the flag itself keeps the window's clock gate
open. No write of zone 0 follows a reset, and the scratch build's motion-store writes with mutant 100 equal
the RTL's in every run.

Top 10, 12, 100 and 111 change nothing that a port, a macro access or a register shows. Each now has a
proof in the project's own checks (``make prove-mutants``, run by ``own-checks``), which adds to a copy of the
module a register that behaves as the mutant's does and proves it equal to the design's wherever the design
uses the value. Each proof runs ``abc pdr`` from any state through a reset in the first cycle and ends in a
few seconds. ``make prove-mutants-fails`` runs the same proofs with the change inverted, and each ends with a
counterexample at the copy's assertion (frame 3, 4, 5 and 647)::

    SBY [mutants_set_control_read_half] DONE (PASS, rc=0)
    SBY [mutants_window_job_zone] DONE (PASS, rc=0)
    SBY [mutants_window_issue_valid] DONE (PASS, rc=0)
    SBY [mutants_march_fail] DONE (PASS, rc=0)

=========  ===============================================  =================================================
mutant     proof                                            where the copy must equal the design
=========  ===============================================  =================================================
top 10     ``march_fail``, the motion-store march's fail    while done is high, the only way the top reads
           flags without reset                              them (``BIST_FAIL`` is fail and done)
top 12     ``set_control_read_half``, the read half         while a burst runs on a taken set, its only use
           without reset
top 100    ``window_issue_valid``, the issue flag without   out of reset
           reset
top 111    ``window_job_zone``, the job zone loading        a later step of a job, the capture of current
           through a flush                                  pixels and the hand-over to the compute sequencer
=========  ===============================================  =================================================

The window proofs replace the clock gates by their clock, so that the gated data registers load at every
edge. None of them feeds the window's control. The set control's proof leaves out the module's assertion on
``set_done``, which holds only for the matching that drives it.

Why mutant 10 depends on the run
--------------------------------

Mutant 10 is equivalent at the ports: each BIST start clears the fail flags before done can rise, and the
top reads them only through ``BIST_FAIL = fail & done``. Sign-off proves it so when its proof finishes, and
then draws no survivor for it. The proof is ``prlimit --cpu=20 yosys-abc ... dprove`` on the whole top (a
4.7 MB netlist), and it needs about 20 s of CPU time. The bench runs pass with the mutant in every run, so
when the proof is cut off the mutant is counted as a survivor. Under a light load the proof finished (run
base_top1, load about 5)::

    Networks are equivalent.  Time =     8.96 sec

In every run under a load of about 12 (mut_top1 and final_hacc_1 to final_hacc_3, with other sessions on the
machine) the log stops after the first step and the mutant survived::

    No output failed in 7 frames.  Time =     0.02 sec
    Reached limit on the number of timeframes (8).

The same command on the netlist of run mut_top1, with the CPU limit raised to 60 s, proved the mutant
equivalent in 20.3 s of user time, and in 21.2 s with an empty HOME (``env -i PATH=$PATH HOME=$(mktemp -d)``).
ABC's own time figure (8.0 and 8.5 s) leaves out the steps before ``dprove``. So the verdict depends on the CPU time of that proof against its limit,
which rises with the machine's load. The seeds, the empty HOME and the draw do not change it: the draw is the
same in every run, and the bench runs use ``+verilator+seed+1 +verilator+rand+reset+1`` in every run. The
bench cannot catch mutant 10, because nothing that it can observe changes, and the proof ``march_fail`` now
shows its equivalence in the project's own checks. The top's count is 28 of 30 when the proof is cut off,
and otherwise mutant 10 is replaced by the next draw.

Three runs of each level
------------------------

On commit d705b6a, ``signoff run signoff/hacc.toml --only lock,design,mutants -j 4`` and the same on
``signoff/hacc_partition.toml``, one after the other, three times (the later commits change only documents
and records). Every run passed lock and design (14 of 14 items), and every bench run passed with no mutant
on. Loads are the machine's one-minute load average at the end of each run.

==========================  ====================  ====================  ======  ======
run                         all modules (bar 26)  control logic (14)    time    load
==========================  ====================  ====================  ======  ======
final_hacc_1                28 of 30              18 of 20              345 s   7.7
final_hacc_2                28 of 30              18 of 20              326 s   5.9
final_hacc_3                29 of 30              18 of 20              348 s   8.2
final_hacc_partition_1      30 of 30              20 of 20              270 s   7.4
final_hacc_partition_2      30 of 30              20 of 20              197 s   4.6
final_hacc_partition_3      30 of 30              20 of 20              243 s   10.8
==========================  ====================  ====================  ======  ======

Every mutant has the same verdict in the three runs of a level except top 10: its proof was cut off in
final_hacc_1 and final_hacc_2 (survivor) and finished in final_hacc_3 (``Networks are equivalent.  Time =
8.30 sec``), where the next draw, top 31, was caught. Set aside by rule: top 22, 102 and 103 and partition 6,
19 and 24. Proved equivalent by sign-off: top 110 (and 10 in the third run), partition 2, 26, 28 and 32.

The top's survivors are 12 (all modules), 100 and 111 (control logic), and 10 in two runs of three, each
with its proof above. The partition has none.

The arming count left full while disabled
-----------------------------------------

One change of the sequencer passed every run of the bench: in the branch that clears the qualifier while
the block is disabled or BIST runs (``rtl/hacc_sequencer.sv``, line 98), ``idle_count <= '1`` in place of
``idle_count <= '0``. The count of idle cycles then stands at 7 whenever ``run`` is low, so the input arms
on the first idle cycle after an enable or the end of BIST, not after 8. A burst whose first beat comes 2
to 8 edges after the enabling edge is taken, where the specification drops it with the rest of its burst
(*Cumbrae-HACC plan*, section Beats and banks).

No earlier run could show it. Every burst came more than 8 cycles after an enable or the end of BIST, or
kept ``hist_in_valid`` high across it, which restarts the count in both versions. All twelve runs of the
bench pass with the change, in a scratch checkout of commit c6f661c with the one line changed (run mut31-old,
four-state simulator, seed 1).

The ``faults`` test now has the case ``arming`` (*Verification*, section Port edge
cases): a one-beat burst 0 to 9 edges after an enabling write, and 7 to 9 edges after the end of a BIST
run with the enable written during it. Only the beat 9 edges after the enabling edge, or after the end of
BIST, may be taken. The case was written from the specification's rule and its edge 5,127 for the end of
BIST, and passes on the RTL in both simulators (run fn31 for Verilator, run sim31 for the four-state
simulator, where all twelve runs pass). With the changed line it fails at nine points, every enable offset
from 2 to 8 and the BIST offsets 7 and 8 (run mut31, ``+test=arith,faults``)::

    BENCH ERROR at 2393782704 ns, cycle 275274 (faults: arming: one beat 2 edges after an enabling write): burst 1802: 1 beats accepted, expected 0
    BENCH ERROR ... (faults: arming: one beat 7 edges after the end of BIST with the enable written during it): burst 1907: 1 beats accepted, expected 0

To repeat it, copy ``rtl/hacc_sequencer.sv`` with the line changed and give the copy to the simulation
script in place of the module's file:
``python3 tools/sim.py hacc --run "+test=faults +case=arming" --netlist hacc_sequencer=COPY``. The
BENCH ERROR lines print the time in picoseconds under the label ns. The counter and IRQ_STATUS checks do
not fail on the change, because the bench infers beat qualification from ``hist_out_valid``; only the
per-burst count of accepted beats does.

Not done
--------

- The access check has not run in the netlist simulations, since this tree has no layout of its own. It
  reads only macro pins and the bench's package, which the netlists keep.
- Its rules for write spacing, zone order, the zone-0 restart, the lo and hi banks, the bank write and a
  functional access during BIST were not seen to fail. The bank reads are checked for edge and bank, not
  for their number, because the check does not know which beats skip their read.
- Mutant 10's verdict still depends on the load, through sign-off's CPU limit on its proof. The top's count
  is 28 of 30 when it is cut off.
