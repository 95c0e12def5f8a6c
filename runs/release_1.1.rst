Release 1.1
===========

Release 1.1 is commit 60bdfb5: the RTL frozen at 43bef2d, with spare groups in the base of both levels,
decap in the partitions, partition views from each corner's own extraction, shift-mode views, the
macro access check and mutant proofs, BIST faults beyond the read data, and flow steps that rebuild by
content. Later commits change only run records and documents. Release 1.0 (commit 3eb8456) keeps its
record.

Clean rebuild (run rel11)
-------------------------

A clone of commit 60bdfb5 beside the locked limits, with its build folder empty at the start, an empty
HOME and only the kit and flow paths set, ran::

    make signoff SIGNOFF_FLAGS=--release

The clone's first run, on commit 1acdb5e, rebuilt both levels and stopped at the partition's netlist
simulations: the macro access check judged the macro controls of the netlist before the bench's first
reset, while they still held the random start state. The check now waits for the first reset (commit
f02a969), and the same clone, pulled to 60bdfb5, ran the command again. The flow steps kept their
results by content, and the sign-off runs and own checks ran in full. The partition's run passed. The top's run passed every check but one, the record check::

    FAIL  record       22 of 23 items passed, 0 s
            fail power_mw: 239.04, recorded as 31.644 (within 0.633)

The top's power figure in ``runs/signoff.csv`` had been recorded by a run of the power check alone
(``--only power``), which had no bench activity and gave 31.6 mW. It was recorded again from the bench
and the power check together (``--only bench,power --record``, run rel11-power), and the commit after the
release holds that figure. The top's whole run was not repeated.

====================================  ===============================  ===============================
figure                                hacc_partition                   hacc
====================================  ===============================  ===============================
verdict (``--release``, lock)         SIGNOFF PASS, 30 checks          SIGNOFF FAIL: 30 checks pass, record fails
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

Own checks on the same outputs (``make own-checks``, run in the same clone after the top's run, since
``make signoff`` stopped at the top's record check): all pass. Scan shift through all 13 chains, the
four-state reset check, channels 29.76 um, utilization 53.94% and 53.65% at placement, flat timing in
every mode and corner (setup +0.026 ns, hold +0.080 ns), the clock trees, power ratios (idle cells 14.1%,
matching 10.7%), placed cells 76,447, IR at 1.25 times full load (VDD 0.287%, VSS 0.337%, at
``u_partition2``), spare reach (140.79 and 245.67 um) and the four mutant proofs.

Margins against release 1.0
---------------------------

Setup at the partition gained 37 ps (+0.766 against +0.729 ns). Hold at the partition lost 17 ps (+0.088
against +0.105 ns), at its input port registers at fast: the port budgets count from the register
nearest the tree's mean arrival, now on the output port's gated branch, 66 ps ahead of the input port
registers. The top's rst_n budget at slow keeps +0.092 of +0.280 ns, because its clock tree came out
later with the spare flops and the per-corner partition views (run record *Spare cells and decap*). The
top's hold improved to +0.079 ns (+0.072). Flat timing across the levels, in run top-spare5's outputs,
gave +0.026 ns of setup and +0.080 ns of hold (+0.280 and +0.065 in release 1.0).

Hand-off
--------

``make handoff`` on the build of run rel11 wrote 39 files into ``build/handoff`` (GDS, LEF, Liberty of mode
func at three corners and of mode shift at slow and fast, netlists, SPEF, SDC by mode, scan chains, the
spare lists and the manifest), and its check passed on both levels, the spare lists included (675 cells
in 45 groups on ``clk``; 1,680 in 112 groups on ``clk`` and ``hclk``). ``make handoff-budgets`` ran on
the outputs of run top-spare5, the same layout (``runs/handoff.rst`` and the integration notes).

Not run or not met
------------------

- ``make own-checks-fails`` ran on the outputs of runs part-spare5 and top-spare5 (the same layouts), not
  on those of run rel11.
- ``make handoff-budgets`` still exits 2: ``rst_n`` (the model 1.34 ns optimistic at slow), the hold of
  ``hist_in_valid`` (sign-off's path table keeps another start point) and ``scan_in[9]`` (the models up
  to 0.07 ns apart from sign-off, over the 0.05 ns tolerance, not yet explained).
- The top's record check compares its wire length with the figure of run top-spare2, the layout before
  the partitions' spare clocks changed (2,406,680 um); the delivered layout measures 1.1% more.
- No metal-only ECO has been made with the spares yet.
