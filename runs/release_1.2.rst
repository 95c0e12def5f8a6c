Release 1.2
===========

Release 1.2 is the top of release 1.1 changed on metal only with its spare cells, and the partition of
release 1.1 as it is (run record *Release 1.2: the metal-only change*). Release 1.2 is the last commit of this record;
the clean release run below ran on commit 2093333, whose design and sign-off inputs are the same, and the
commits between add records, documents and the top's wire length in the record of release 1.1.

Clean release run (run rel13)
-----------------------------

A clone of commit 2093333 beside the locked limits, with its build folder empty at the start, an empty
HOME and only the kit and flow paths set, ran::

    make signoff SIGNOFF_FLAGS=--release

It synthesized and laid out both levels of release 1.1 from their sources to GDS, applied the patches of
release 1.2 to a copy of the sources and synthesized the patched top, ran the ECO script, the spliced
route and the final report and GDS of the ECO, ran the sign-off command whole on ``hacc_partition``, on
the base ``hacc`` and on ``hacc_eco``, and then the project's own checks on the delivered top. It exited 0
after 126 min 12 s (sign-off at 8 threads). Each configuration gave SIGNOFF PASS at the release bars with nothing
pending in ``signoff/pending``, and each record check found every figure of ``runs/signoff.csv`` within
its tolerance::

    SIGNOFF PASS hacc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hacc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hacc_eco: 32 passed; not applicable: rebuilt, faults

All three record checks passed (23 of 23 items for each top).

``make check-same-layout`` against the build of run rel12 (a clean build of release 1.1's commit 768d061)
found both levels equal (final DEF byte for byte, GDS record by record but for the dates):``make`` still rebuilds the layouts of release 1.1 from the committed files.

Figures: partition setup +0.766 ns, hold +0.088 ns; hacc_eco setup +0.092 ns, hold +0.079 ns, power 239.05 mW, IR 0.448% / 0.273%, coverage 99.4% / 99.0%, mutants 28 of 30 and 18 of 20, frozen 15 of 15, nets_rerouted 45, cells added 0. The ECO top equals that of run eco-rec (DEF byte for byte, GDS but for the dates).

The own checks in the same run (``make own-checks-eco``) all passed: scan through 13 chains, the reset check, channels 29.76 um, flat +0.026 / +0.080 ns, idle 14.1%, matching 10.7%, IR budget 0.287% / 0.337%, 76,447 placed cells with 17 spares in use, reach 140.79 / 245.67 um.

After the run, in the same clone and build:

eco-timing, eco-timing-fails, eco-route-fails, own-checks-eco-fails, handoff-eco (37 files, check PASS, LEF pins and outline equal), check-handoff-fails passed; handoff-budgets exits 2 listing only rst_n setup and hist_in_valid hold, no longer scan_in[9] (model load 0.0314 pF).

What was not run
----------------

- The kit's extra DRC rules, which a release run leaves out for a design of over 10,000 cells, as for
  release 1.1.
- The stricter antenna deck of the closing notes on the merged GDS; sign-off's antenna check and the
  route's check of the changed nets passed.
- A second clean release run of the final commit: the commits after 2093333 change no input of a layout or
  of a sign-off run but the top's recorded wire length, which the routing check renewed alone (run
  hacc-rec-wire).
