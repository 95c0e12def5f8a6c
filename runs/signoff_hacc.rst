Sign-off of hacc
================

Clean release run after the port mends (run rel16)
--------------------------------------------------

``signoff run signoff/hacc.toml -j 8 --release``, in ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 6554a91 beside the locked limits (run record *Port faults after release 1.3*), gave SIGNOFF PASS with the
record check at 23 of 23 items. The check lines of its log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 114 s
    PASS  placement    3 of 3 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   19 of 19 items passed, 341 s
    PASS  slack        48 of 48 items passed, 343 s
    PASS  corners      12 of 12 items passed, 346 s
    PASS  grid         7 of 7 items passed, 534 s
    PASS  clocks       16 of 16 items passed, 669 s
    PASS  constrained  19 of 19 items passed, 670 s
    PASS  exceptions   3 of 3 items passed, 671 s
    PASS  sdc          23 of 23 items passed, 691 s
    PASS  crossings    6 of 6 items passed, 698 s
    PASS  bench        16 of 16 items passed, 700 s
    PASS  coverage     3 of 3 items passed, 931 s
    PASS  power        4 of 4 items passed, 979 s
    PASS  drc          3 of 3 items passed, 2056 s
    PASS  rtl          6 of 6 items passed, 2077 s
    PASS  macros       15 of 15 items passed, 2079 s
    PASS  gatesim      24 of 24 items passed, 2110 s
    PASS  lvs          12 of 12 items passed, 2643 s
    PASS  mutants      2 of 2 items passed, 2759 s
    PASS  ir           2 of 2 items passed, 2799 s
    PASS  routing      6 of 6 items passed, 4930 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hacc: 31 passed; not applicable: frozen, rebuilt, faults
    PASS scan shift (exit 0, log build/checks/scan/hacc/sim.log)
    PASS hacc default (exit 0, log build/hacc/sim_reset/default.log)
    PASS hacc defineNETLIST (exit 0, log build/hacc/sim_request_reset_netlist/defineNETLIST.log)
    PASS flat timing func slow_1p08V_125C setup: worst slack 0.179 ns, total negative slack 0.000 ns
    PASS flat timing func slow_1p08V_125C hold: worst slack 0.079 ns, total negative slack 0.000 ns

Top after the port mends (run top-rec-pf1)
------------------------------------------

``signoff run signoff/hacc.toml -j 8 --record`` on the top of run top-pf1 at commit 3a36ab4 (run record
*Port faults after release 1.3*) gave SIGNOFF PASS and wrote its 21 figures into ``runs/signoff.csv``.
The routing check's rule search found no marker at its first tile size, so it ran no second pass. The
check lines of its log, as it printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  crossings    6 of 6 items passed, 143 s
    PASS  antenna      1 of 1 items passed, 164 s
    PASS  electrical   19 of 19 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  slack        48 of 48 items passed, 187 s
    PASS  corners      12 of 12 items passed, 218 s
    PASS  placement    3 of 3 items passed, 224 s
    PASS  clocks       16 of 16 items passed, 331 s
    PASS  exceptions   3 of 3 items passed, 331 s
    PASS  constrained  19 of 19 items passed, 331 s
    PASS  sdc          23 of 23 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 434 s
    PASS  bench        16 of 16 items passed, 445 s
    PASS  rtl          6 of 6 items passed, 698 s
    PASS  power        4 of 4 items passed, 717 s
    PASS  grid         7 of 7 items passed, 748 s
    PASS  gatesim      24 of 24 items passed, 1028 s
    PASS  lvs          12 of 12 items passed, 1777 s
    PASS  macros       15 of 15 items passed, 1815 s
    PASS  drc          3 of 3 items passed, 2035 s
    PASS  ir           2 of 2 items passed, 2325 s
    PASS  mutants      2 of 2 items passed, 2345 s
    PASS  routing      6 of 6 items passed, 4514 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hacc: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 1.3 (run rel15)
-----------------------

``signoff run signoff/hacc.toml -j 8 --release``, in ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit b095afc beside the locked limits (run record *Release 1.3*), gave SIGNOFF PASS, with the record check at
23 of 23 items. The check lines of its log, as it printed them::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  crossings    6 of 6 items passed, 252 s
    PASS  antenna      1 of 1 items passed, 333 s
    PASS  parasitics   3 of 3 items passed, 470 s
    PASS  electrical   19 of 19 items passed, 470 s
    PASS  slack        48 of 48 items passed, 473 s
    PASS  corners      12 of 12 items passed, 476 s
    PASS  bench        16 of 16 items passed, 704 s
    PASS  constrained  19 of 19 items passed, 738 s
    PASS  clocks       16 of 16 items passed, 738 s
    PASS  exceptions   3 of 3 items passed, 738 s
    PASS  sdc          23 of 23 items passed, 743 s
    PASS  grid         7 of 7 items passed, 754 s
    PASS  placement    3 of 3 items passed, 822 s
    PASS  coverage     3 of 3 items passed, 1121 s
    PASS  rtl          6 of 6 items passed, 1263 s
    PASS  gatesim      24 of 24 items passed, 1270 s
    PASS  power        4 of 4 items passed, 1303 s
    PASS  macros       15 of 15 items passed, 1960 s
    PASS  lvs          12 of 12 items passed, 3465 s
    PASS  drc          3 of 3 items passed, 3736 s
    PASS  ir           2 of 2 items passed, 3958 s
    PASS  mutants      2 of 2 items passed, 4103 s
    PASS  routing      6 of 6 items passed, 7545 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hacc: 31 passed; not applicable: frozen, rebuilt, faults


Release 1.1 (run rel12)
-----------------------

``signoff run signoff/hacc.toml -j 8 --release``, in ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 768d061 beside the locked limits (run record *Release 1.1*), gave SIGNOFF PASS. The check lines
of its log, as it printed them::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 34 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  crossings    6 of 6 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  electrical   19 of 19 items passed, 173 s
    PASS  slack        48 of 48 items passed, 174 s
    PASS  corners      12 of 12 items passed, 177 s
    PASS  placement    3 of 3 items passed, 190 s
    PASS  antenna      1 of 1 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  grid         7 of 7 items passed, 499 s
    PASS  clocks       16 of 16 items passed, 593 s
    PASS  constrained  19 of 19 items passed, 598 s
    PASS  exceptions   3 of 3 items passed, 607 s
    PASS  sdc          23 of 23 items passed, 626 s
    PASS  rtl          6 of 6 items passed, 631 s
    PASS  gatesim      24 of 24 items passed, 644 s
    PASS  power        4 of 4 items passed, 706 s
    PASS  macros       15 of 15 items passed, 888 s
    PASS  drc          3 of 3 items passed, 1822 s
    PASS  ir           2 of 2 items passed, 2122 s
    PASS  mutants      2 of 2 items passed, 2259 s
    PASS  lvs          12 of 12 items passed, 2371 s
    PASS  routing      6 of 6 items passed, 3542 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hacc: 31 passed; not applicable: frozen, rebuilt, faults

The figures of release 1.1 are in the run record *Release 1.1* and in ``runs/signoff.csv``. The rest of
this record is release 1.0's.

Release 1.0
-----------

At release 1.0 the same layouts were rebuilt from a clean checkout and judged at the release bars:
``signoff run signoff/hacc.toml --release -j 8`` at commit 3eb8456 gave SIGNOFF PASS with 31 checks, the lock
included, and its timing, power, IR and layout figures equal those below (run record *Release 1.0*), while
coverage and mutants rose with the bench steps added since. The record of the first
whole run follows.

``signoff run signoff/hacc.toml -j 8 --record`` on commit "Bench: BIST with test_mode high fails on all
20 macros, and a reset then clears every fail and done bit", with the layout of run top-strip (*Top
macros, the TopMetal1 straps and the strip below the partitions*) on the partition of run part-nwell,
gave SIGNOFF PASS: 30 checks passed, and frozen, rebuilt and faults had nothing to judge. The
partition's own whole run, repeated on the same sources, gave SIGNOFF PASS with 28 checks, which the
levels check read. The figures are in ``runs/signoff.csv``.

Earlier whole runs of the top: run top-antenna failed ir (3.1% on VDD, *Top supply grid and the static
drop*); run top-grid failed drc on one TM1.a marker and levels on a partition run that predated an RTL
change (*Top macros, the TopMetal1 straps and the strip below the partitions*).

==========================================  =======================================================
figure                                      value
==========================================  =======================================================
setup slack, func, slow                     +0.280 ns (recovery, rst_n to the core-ready
                                            synchronizer); register setup +0.356 ns
hold slack, func, fast / typical / slow     +0.072 / +0.153 / +0.265 ns
setup / hold slack, shift, slow / fast      +2.957 / +0.072 ns
power at full load (typical)                230.15 mW
static IR drop at full load                 0.271% on VDD, 0.236% on VSS (limit 1.0%)
logic cells after synthesis                 20,617 (limit 32,000)
cell area, die area                         510,129 um2, 12,422,906 um2
wire                                        2,262,310 um; 0 opens, shorts or rule violations of 28,866
                                            signal nets; 0 antenna nets
DRC, LVS                                    0 markers (590 KLayout rules; the kit's extra rules not
                                            run, as for a design of over 10,000 cells); LVS clean
                                            with the partition and the kit's SRAMs as black boxes
mutants, all / control                      26 of 30 (bar 26) / 18 of 20 (bar 14)
coverage, lines / branches                  99.4% / 98.8%
==========================================  =======================================================

Lines of the run:

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  bench        15 of 15 items passed, 94 s
    PASS  crossings    6 of 6 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   19 of 19 items passed, 125 s
    PASS  slack        48 of 48 items passed, 126 s
    PASS  corners      12 of 12 items passed, 132 s
    PASS  placement    3 of 3 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  antenna      1 of 1 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 354 s
    PASS  constrained  19 of 19 items passed, 357 s
    PASS  exceptions   3 of 3 items passed, 362 s
    PASS  sdc          23 of 23 items passed, 365 s
    PASS  grid         7 of 7 items passed, 411 s
    PASS  gatesim      22 of 22 items passed, 581 s
    PASS  rtl          6 of 6 items passed, 627 s
    PASS  power        4 of 4 items passed, 637 s
    PASS  macros       15 of 15 items passed, 833 s
    PASS  lvs          12 of 12 items passed, 1587 s
    PASS  drc          3 of 3 items passed, 1684 s
    PASS  ir           2 of 2 items passed, 1852 s
    PASS  mutants      2 of 2 items passed, 1971 s
    PASS  routing      6 of 6 items passed, 3246 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared

Mutant survivors (all modules): 2, the motion-store enable held on while idle; 8, every frame macro
protected at a matching start; 12, set control's read half without its reset; 20, a flush that leaves a
zone result in the SAD array. In control logic: 100, the window's issue flag without its reset, and
111, a flush that leaves a job zone in the window. They stand in ``signoff/pending``.
