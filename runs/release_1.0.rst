Release 1.0
===========

Release 1.0 is the frozen RTL of commit 43bef2d laid out as runs part-nwell (partition) and top-strip
(top), with the bench, the SRAM model, the checks and the hand-off of this closure. The sign-off inputs
(RTL, bench, designs, constraints, flow, signoff configurations) are the same in commit d42067d, on which
the clean rebuild ran, and in commit 3eb8456, on which the release runs and the hand-off ran; the two
commits differ only in the hand-off scripts and their notes. Release 1.0 is commit 3eb8456.

Clean rebuild (run rel-clean)
-----------------------------

A clone of commit d42067d in a folder of its own under ``/var/cache``, with an empty HOME and only the
kit and flow paths set, ran::

    make signoff SIGNOFF_FLAGS=--release

It synthesized both levels, laid out the partition and then the top to GDS on their pinned thread
counts, ran ``signoff run --release`` on ``hacc_partition`` and on ``hacc``, and then every own check.
It took 72 min 31 s and exited 0::

    SIGNOFF PASS hacc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hacc: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both final DEFs equal the delivered ones byte for byte (``cmp``), and both record checks passed: the
figures lie within 2% of ``runs/signoff.csv`` (22 and 23 items). The lock check had nothing to compare
there, since a clone outside the project's folder has no locked limits beside it, so the release runs
were repeated in a checkout that has them (below).

================================  ====================  ==================
figure                            hacc_partition        hacc
================================  ====================  ==================
setup slack, func, slow           +0.729 ns             +0.280 ns
hold slack, fast                  +0.105 ns             +0.072 ns
static IR drop at full load       0.035%                0.271%
power at full load                50.87 mW              230.15 mW
coverage, lines / branches        100% / 100%           99.4% / 99.0%
mutants, all / control            29 of 30 / 18 of 20   27 of 30 / 18 of 20
placed standard cells             10,628                28,607
die area                          1,452,913 um2         12,422,906 um2
DRC markers, router violations    0, 0                  0, 0
================================  ====================  ==================

The own checks on the same outputs gave:

- flat timing across the levels, every mode and corner: worst setup +0.280 ns, worst hold +0.065 ns
  (fast, func and shift),
- clock trees: every clock pin reached, 8 gate enables across the levels met at every mode and corner,
- power: full load 227.7 mW, matching only 20.3 mW (8.9%, limit 35%), idle cells 9.2 against 89.5 mW
  (10.3%, limit 15%),
- static IR at 1.25 times full load: VDD 0.242%, VSS 0.323% (limit 2%), worst at ``u_partition2``,
- placed standard cells 71,119 with four partitions, every instance classified,
- scan shift through all 13 chains, the four-state reset check, channels 29.76 um and utilization.

Release runs
------------

In a clone of commit 3eb8456 beside the locked limits, with ``build`` linked to the build of run
rel-clean and an empty HOME::

    signoff run signoff/hacc_partition.toml --release -j 8
    signoff run signoff/hacc.toml --release -j 8

Both passed, with the lock compared (2 of 2 locked files equal, the limits of each name included)::

    SIGNOFF PASS hacc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hacc: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 5 min 7 s and the top's 50 min 37 s, of which the routing check took most. The
figures equal those of run rel-clean, and the record checks passed again. ``signoff/pending`` is empty.

Hand-off
--------

``make handoff`` in the same checkout, after the release runs, built the views of both levels into
``build/handoff`` in 10 s: 30 files, listed in ``MANIFEST`` with their SHA-256 at commit 3eb8456 with a
clean tree. Its check passed::

    PASS hand-off hacc_partition: ports, directions, buses, supplies and outline agree
    PASS hand-off hacc: ports, directions, buses, supplies and outline agree

``make check-handoff-fails`` failed the check on each of its four broken views, as it must.
``make handoff-budgets`` set the top's Liberty models against sign-off's port budgets: every interface
agrees within 0.05 ns at every corner except the two ports below, and the target exits 2 on them::

    FAIL budget func/fast: hist_in_valid hold sign-off 0.508 model 0.428 ns
    FAIL budget func/fast: rst_n setup sign-off 2.224 model 2.768 ns

Not run
-------

- ``make handoff-budgets`` fails on two ports, as the run record *Hand-off views of both levels* says:
  ``rst_n``, whose maximum delay a Liberty model can't express, and one hold figure of
  ``hist_in_valid`` that sign-off's path table does not carry.
- No DRC or LVS was run on the hand-off copies of the GDS beyond sign-off's own on the same files.
- CI ran on commit d42067d (``.ci/run`` on a clean clone with an empty HOME and CI=true, exit 0 in
  7 min 48 s), not on the later commits, which change only hand-off scripts, documents and run records.
