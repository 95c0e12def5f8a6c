Release 1.3
===========

Release 1.3 builds new base layers of both levels from RTL that holds release 1.2's function, to lower
the block's power (run record *Power recovery for release 1.3*). It keeps release 1.2's ports, pins and
their order, outlines, macro and partition places, channels, supply taps and grids, 13 scan chains and
spare groups. The release layouts are the partition of run part-bi2 and the top of run top-cg3. Their
sign-off figures stand in ``runs/signoff.csv`` from the whole runs part-rec13 and top-rec13.

Release 1.3 is not signed off: sign-off's routing check on the top stays open (``signoff/pending``).

Clean release run (run rel14)
-----------------------------

A clone of commit dbb617d beside the locked limits, with its build folder empty at the start, an empty
HOME and only the kit and flow paths set, ran::

    make signoff SIGNOFF_FLAGS=--release

It built both levels from their sources to GDS. The partition's build and layout equal those of runs
part-bi2 and part-rec13, as its record check shows, and the top's synthesized netlist is byte for byte
the one of top-cg3 (the commit after top-rec13 only gives ``hacc_regs``' scan enable a default for the
unit bench). The partition gave::

    SIGNOFF PASS hacc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check at 22 of 22 items. The top gave::

    SIGNOFF FAIL hacc (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

with the record check at 23 of 23 items and every other check passed, routing alone failing::

    ERROR routing      5 of 6 items passed, 3911 s
            error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out)

The check searches the routed top for rule markers in two halves. The west half finished after 30
minutes with 31 markers (29 Metal spacing and 2 minimum width; 28 on Metal2, 2 on Metal3 and 1 on
Metal4), among them on ``u_bridge_core.u_request_sync.data_out`` at (189.02, 1434.03) um on Metal2.
The east half did not finish within the time-out. The router itself ended with no violation, and the
kit's deck (drc) passes. In run top-rec13, beside other runs, the west half did not finish either.
Release 1.2's top passed the same check in 3,246 to 3,542 s. Because the top failed, ``make signoff``
stopped before the own checks; those ran on the same layouts in runs part-rec13 and top-rec13 (run
record *Power recovery for release 1.3*) and all passed.

Figures of the release layouts
------------------------------

===================================  ===================  ===================
figure                               release 1.2 (rel13)  release 1.3
===================================  ===================  ===================
block power, full load, typical      239.05 mW            225.53 mW
partition power, full load, typical  51.85 mW             50.04 mW
idle / full load, standard cells     14.1%                8.5% (run pb13)
matching / full load                 10.7%                8.4% (run pb13)
partition setup / hold               +0.766 / +0.088 ns   +0.685 / +0.078 ns
top setup / hold                     +0.092 / +0.079 ns   +0.239 / +0.067 ns
flat setup / hold                    +0.026 / +0.080 ns   +0.333 / +0.041 ns
===================================  ===================  ===================

The ECO rehearsal on the release top passed the frozen and electrical checks (run eco13f, run record
*Release 1.3: the ECO rehearsal*), and hand-off 1.3 passed its checks (run handoff13). The CI rehearsal
on commit dbb617d (clean clone, empty HOME, CI=true) exited 0 after 18 min 54 s, and on commit b5e99e7,
with the pending row, after 15 min 56 s.

What was not run
----------------

- The kit's extra DRC rules, which a release run leaves out for a design of over 10,000 cells.
- The stricter antenna deck of the closing notes on the merged GDS.
- ``make eco-rehearsal-fails`` on the release top; it ran on the head's top of run top-d1000s.
