Release 1.1
===========

Release 1.1 is commit 768d061: the RTL frozen at 43bef2d, with spare groups in the base of both levels,
decap in the partitions, partition views from each corner's own extraction, shift-mode views, the
macro access check and mutant proofs, BIST faults beyond the read data, and flow steps that rebuild by
content. Its design inputs are those of commit 60bdfb5, on which run rel11 ran; 768d061 adds the top's
power figure recorded with the bench's activity and the records of run rel11. Later commits add checks
and records only: the same-layout check, the port budgets by pin load, the fix of ``own-checks-fails``
on a clean build, and the documents. Release 1.0 (commit 3eb8456) keeps its record.

Clean release run (run rel12)
-----------------------------

A clone of commit 768d061 beside the locked limits, with its build folder empty at the start, an empty
HOME and only the kit and flow paths set, ran::

    make signoff SIGNOFF_FLAGS=--release

It synthesized and laid out both levels from their sources to GDS, ran the sign-off command whole on
``hacc_partition`` and then on ``hacc``, and then the project's own checks, and exited 0 after 81 min 8 s
(433 min of CPU, sign-off at 8 threads). Both levels gave SIGNOFF PASS, nothing is pending in
``signoff/pending``, and the record check found every figure of ``runs/signoff.csv`` within its
tolerance::

    SIGNOFF PASS hacc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hacc: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       23 of 23 items passed, 0 s

``make check-same-layout``, given the build folder of run rel11 as ``SAME_LAYOUT_OTHER``, found the
final DEF of both levels equal byte for byte, and their GDS equal record by record but for the dates
that a stream stamps (1,815,600 records in the partition, 9,210,551 at the top): two clean builds of
commits 60bdfb5 and 768d061 laid out the same layouts. The same comparison with the build of runs
part-spare5 and top-spare5 found them equal too. ``check-same-layout-fails`` failed on a changed and on
a cut GDS.

====================================  ===============================  ===============================
figure (run rel12)                    hacc_partition                   hacc
====================================  ===============================  ===============================
verdict (``--release``, lock)         SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks
setup / hold slack                    +0.766 / +0.088 ns               +0.092 / +0.079 ns
static IR at full load, VDD / VSS     0.067% / 0.026%                  0.448% / 0.273%
power (typical, full load)            51.85 mW                         239.04 mW
coverage, lines / branches            100% / 100%                      99.4% / 99.0%
mutants, all / control logic          30 of 30 / 20 of 20              29 of 30 / 18 of 20
placed standard cells                 11,396 (675 spare)               30,863 (1,680 spare)
decap cells                           13,067                           440,026
utilization (sign-off)                54.9%                            54.1%
DRC / LVS                             0 markers (590 rules) / clean    0 markers (590 rules) / clean
====================================  ===============================  ===============================

The top's DRC runs without the kit's extra rules, as a release run does for a design of over 10,000
cells. The own checks in the same command all passed: scan shift through all 13 chains, the four-state
reset check, channels 29.76 um, utilization 53.94% and 53.65% at placement, flat timing in every mode and
corner (setup +0.026 ns, hold +0.080 ns), the clock trees, power ratios (idle cells 14.1%, matching
10.7%), placed cells 76,447, IR at 1.25 times full load (VDD 0.287%, VSS 0.337%, at ``u_partition2``),
spare reach (140.79 and 245.67 um) and the four mutant proofs.

``make own-checks-fails`` first stopped on the clean build: it broke a scan link in the partition's
placed netlist, which ``make signoff`` does not write (review row D11). With the link broken in the
sign-off netlist instead (commit f6d2c20) it passed on run rel12's outputs in 2 min 22 s: each own check
failed on its bad inputs.

Continuous integration's command (``.ci/run``, with CI=true and an empty HOME) on a clean clone of
commit 9908e76, which holds every change above, exited 0 in 10 min 32 s. The commit after it adds this
paragraph only.

Earlier run (run rel11)
-----------------------

The same command on a clone of commit 60bdfb5 first stopped, on commit 1acdb5e, at the partition's
netlist simulations: the macro access check judged the macro controls of the netlist before the bench's
first reset, while they still held the random start state. The check now waits for the first reset
(commit f02a969). Pulled to 60bdfb5, the clone ran the command again: the partition passed, and the top
passed every check but its record check::

    FAIL  record       22 of 23 items passed, 0 s
            fail power_mw: 239.04, recorded as 31.644 (within 0.633)

The top's power figure had been recorded by a run of the power check alone (``--only power``), which had
no bench activity and gave 31.6 mW. It was recorded again from the bench and the power check together
(``--only bench,power --record``, run rel11-power) in commit 9d9838d, and run rel12 repeated the whole
release on the commit after.

Margins against release 1.0
---------------------------

Setup at the partition gained 37 ps (+0.766 against +0.729 ns). Hold at the partition lost 17 ps (+0.088
against +0.105 ns), at its input port registers at fast: the port budgets count from the register
nearest the tree's mean arrival, now on the output port's gated branch, 66 ps ahead of the input port
registers. The top's rst_n budget at slow keeps +0.092 of +0.280 ns, because its clock tree came out
later with the spare flops and the per-corner partition views (run record *Spare cells and decap*). The
top's hold improved to +0.079 ns (+0.072). Flat timing across the levels, in run rel12's outputs,
gave +0.026 ns of setup and +0.080 ns of hold (+0.280 and +0.065 in release 1.0).

Hand-off
--------

``make handoff`` on the build of run rel12 wrote 36 views and their manifest into ``build/handoff`` (GDS,
LEF, Liberty of mode func at three corners and of mode shift at slow and fast, netlists, SPEF, SDC by
mode, scan chains and the spare lists), and its check passed on both levels, the spare lists included
(675 cells in 45 groups on ``clk``; 1,680 in 112 groups on ``clk`` and ``hclk``);
``check-handoff-fails`` failed on each bad view. ``make handoff-budgets`` on the same outputs exits 2
with the known misses (run record *Hand-off views of both levels*, section Release 1.1, and the
integration notes).

Not run or not met
------------------

- ``make handoff-budgets`` still exits 2: ``rst_n`` (the model 1.34 ns optimistic at slow), the hold of
  ``hist_in_valid`` (sign-off's path table keeps another start point) and ``scan_in[9]`` (0.069 ns
  pessimistic on setup and 0.062 ns optimistic on hold at slow). ``scan_in[9]``'s input buffer stands
  1,686 um from its pin, and the model lumps the 0.27 pF of wire on the pin (review row D12); the
  layout is left as it is in this release.
- The top's record check compares its wire length with the figure of run top-spare2, the layout before
  the partitions' spare clocks changed (2,406,680 um); the delivered layout measures 1.1% more.
- No metal-only ECO has been made with the spares yet.
