Sign-off of hacc_partition
==========================

Clean release run after the port mends (run rel16)
--------------------------------------------------

``signoff run signoff/hacc_partition.toml -j 8 --release``, in ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 6554a91 beside the locked limits, gave SIGNOFF PASS with 30 checks and the record check at 22 of
22 items, the figures of run part-pf1.

Partition with the bench of the port mends (run part-pf1)
---------------------------------------------------------

``signoff run signoff/hacc_partition.toml -j 8`` at commit 3a36ab4, on the partition rebuilt from its
unchanged sources (the figures of run part-rec13 again), with the bench and the top's RTL after the port mends (run record
*Port faults after release 1.3*), gave SIGNOFF PASS with the record check at 22 of 22 items. The check
lines of its log, as it printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    6 of 6 items passed, 7 s
    PASS  placement    3 of 3 items passed, 11 s
    PASS  crossings    2 of 2 items passed, 19 s
    PASS  antenna      1 of 1 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 20 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  parasitics   3 of 3 items passed, 46 s
    PASS  corners      12 of 12 items passed, 48 s
    PASS  slack        42 of 42 items passed, 48 s
    PASS  electrical   19 of 19 items passed, 48 s
    PASS  constrained  19 of 19 items passed, 149 s
    PASS  clocks       10 of 10 items passed, 149 s
    PASS  exceptions   3 of 3 items passed, 158 s
    PASS  sdc          20 of 20 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 324 s
    PASS  macros       7 of 7 items passed, 329 s
    PASS  lvs          10 of 10 items passed, 352 s
    PASS  rtl          7 of 7 items passed, 417 s
    PASS  routing      6 of 6 items passed, 420 s
    PASS  bench        15 of 15 items passed, 423 s
    PASS  power        3 of 3 items passed, 470 s
    PASS  gatesim      24 of 24 items passed, 612 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  drc          3 of 3 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 776 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hacc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.3 (run rel15)
-----------------------

``signoff run signoff/hacc_partition.toml -j 8 --release``, in ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit b095afc beside the locked limits (run record *Release 1.3*), gave SIGNOFF PASS, with the record check at
22 of 22 items. The check lines of its log, as it printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  placement    3 of 3 items passed, 16 s
    PASS  crossings    2 of 2 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 25 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  routing      6 of 6 items passed, 403 s
    PASS  macros       7 of 7 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  parasitics   3 of 3 items passed, 426 s
    PASS  electrical   19 of 19 items passed, 426 s
    PASS  corners      12 of 12 items passed, 426 s
    PASS  slack        42 of 42 items passed, 426 s
    PASS  rtl          7 of 7 items passed, 449 s
    PASS  exceptions   3 of 3 items passed, 459 s
    PASS  clocks       10 of 10 items passed, 459 s
    PASS  constrained  19 of 19 items passed, 459 s
    PASS  sdc          20 of 20 items passed, 459 s
    PASS  power        3 of 3 items passed, 477 s
    PASS  lvs          10 of 10 items passed, 482 s
    PASS  bench        15 of 15 items passed, 491 s
    PASS  gatesim      24 of 24 items passed, 579 s
    PASS  drc          3 of 3 items passed, 611 s
    PASS  ir           2 of 2 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 759 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hacc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults


Release 1.1 (run rel12)
-----------------------

``signoff run signoff/hacc_partition.toml -j 8 --release``, in ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 768d061 beside the locked limits (run record *Release 1.1*), gave SIGNOFF PASS. The check lines
of its log, as it printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  structure    6 of 6 items passed, 5 s
    PASS  crossings    2 of 2 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 16 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 31 s
    PASS  parasitics   3 of 3 items passed, 32 s
    PASS  corners      12 of 12 items passed, 33 s
    PASS  electrical   19 of 19 items passed, 34 s
    PASS  slack        42 of 42 items passed, 34 s
    PASS  clocks       10 of 10 items passed, 52 s
    PASS  exceptions   3 of 3 items passed, 52 s
    PASS  constrained  19 of 19 items passed, 52 s
    PASS  sdc          20 of 20 items passed, 53 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  macros       7 of 7 items passed, 161 s
    PASS  bench        15 of 15 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  routing      6 of 6 items passed, 186 s
    PASS  rtl          7 of 7 items passed, 213 s
    PASS  lvs          10 of 10 items passed, 276 s
    PASS  power        3 of 3 items passed, 306 s
    PASS  gatesim      24 of 24 items passed, 311 s
    PASS  drc          3 of 3 items passed, 344 s
    PASS  ir           2 of 2 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 477 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hacc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of release 1.1 are in the run record *Release 1.1* and in ``runs/signoff.csv``. The rest of
this record is release 1.0's.

Release 1.0
-----------

At release 1.0 the same layouts were rebuilt from a clean checkout and judged at the release bars:
``signoff run signoff/hacc_partition.toml --release -j 8`` at commit 3eb8456 gave SIGNOFF PASS with 30 checks, the lock
included, and its timing, power, IR and layout figures equal those below (run record *Release 1.0*), while
coverage and mutants rose with the bench steps added since. The record of the first
whole run follows.

``signoff run signoff/hacc_partition.toml -j 8 --record`` on the sources of commit "Bench: BIST with
test_mode high fails on all 20 macros, and a reset then clears every fail and done bit", with the layout
of run part-nwell (*Partition layout to GDS* and *Bank spacing and rule NW.b1*), gave SIGNOFF PASS: 28
checks passed, and frozen, rebuilt, levels, goals and faults had nothing to judge. The figures are in ``runs/signoff.csv``.

=======================================  =================================
figure                                   value
=======================================  =================================
setup slack, func, slow                  +0.729 ns
hold slack, func, fast / slow            +0.105 / +0.327 ns
clock latency, skew                      1.83 ns, 0.188 ns
power at full load (typical)             50.87 mW, of which SRAMs 34.35 mW
static IR drop at full load              0.035% (limit 0.6%)
utilization                              54.0%
logic cells                              7,230 (planned 30,000 at most)
mutants, all / control                   96.7% / 85%
coverage, lines / branches               100% / 100%
DRC, router violations                   0, 0
=======================================  =================================

Lines of the run:

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    6 of 6 items passed, 3 s
    PASS  placement    3 of 3 items passed, 7 s
    PASS  crossings    2 of 2 items passed, 8 s
    PASS  antenna      1 of 1 items passed, 14 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  equiv        6 of 6 items passed, 32 s
    PASS  parasitics   3 of 3 items passed, 44 s
    PASS  corners      12 of 12 items passed, 44 s
    PASS  electrical   19 of 19 items passed, 46 s
    PASS  slack        42 of 42 items passed, 46 s
    PASS  macros       7 of 7 items passed, 69 s
    PASS  constrained  19 of 19 items passed, 81 s
    PASS  clocks       10 of 10 items passed, 81 s
    PASS  exceptions   3 of 3 items passed, 83 s
    PASS  sdc          20 of 20 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  bench        14 of 14 items passed, 131 s
    PASS  routing      6 of 6 items passed, 149 s
    PASS  power        3 of 3 items passed, 160 s
    PASS  gatesim      22 of 22 items passed, 172 s
    PASS  rtl          7 of 7 items passed, 187 s
    PASS  lvs          10 of 10 items passed, 190 s
    PASS  ir           2 of 2 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 316 s
    PASS  drc          3 of 3 items passed, 387 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared

The two runs before it failed. The first failed DRC (260 NW.b1 markers between banks B lo and A hi),
branch coverage (89.7%, with only the workload run at this level) and the netlist simulation (an SRAM
wrapper's check from a random start). The second, after those fixes, failed only the netlist
simulation from the all-ones start, where the motion store's assertion sampled a full buffer before
the first clock edge had applied the power-on reset; the bench now gives the reset a falling edge.
