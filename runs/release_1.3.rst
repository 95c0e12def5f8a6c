Release 1.3
===========

Release 1.3 builds new base layers of both levels from RTL that holds release 1.2's function, to lower
the block's power (run record *Power recovery for release 1.3*). It keeps release 1.2's ports, pins and
their order, outlines, macro and partition places, channels, supply taps and grids, 13 scan chains and
spare groups. The release layouts are the partition of run part-bi2 and the top of run top-cg3. Their
sign-off figures stand in ``runs/signoff.csv`` from the whole runs part-rec13 and top-rec13.

Release 1.3 is not final yet. Commit b095afc gave SIGNOFF PASS on both levels at the release bars in
the clean release run rel15 below, with nothing pending in ``signoff/pending``. After that run, ``make
handoff-budgets`` on the same layouts (run hb13) listed five intensity inputs whose port wires, up to
1,713 um long, made the top's models miss sign-off's port slacks by up to 0.095 ns: a layout cause,
which release 1.3 must not have. Commit b0a8f65 puts those inputs' buffers at their pins, and the top
was laid out again (run top-int1, run record *Power recovery for release 1.3*, section Intensity input
buffers at their pins). On the head's layouts (partition part-bi2, top top-int1):

- the top's whole sign-off with ``--record`` (run top-rec-int1) passed 29 checks, routing after
  8,499 s, and wrote its 21 figures into ``runs/signoff.csv``; the partition's stand from run
  part-rec13. It ended SIGNOFF FAIL on the levels check alone: the partition run that it read was
  part-rec13's, and commit dbb617d had changed ``rtl/hacc_regs.sv``, one of the partition's sources,
  since. A partition run of the head's sources, which that check needs, was started too late to land;
- the own checks all passed (run own-int1);
- hand-off 1.3 passed ``check-handoff`` with each LEF's outline and pins equal to release 1.2's, and
  ``handoff-budgets`` lists only ``rst_n`` and ``hist_in_valid``, as in release 1.2 (run
  handoff-int1);
- the ECO rehearsal passed sign-off's frozen (15 of 15), electrical (19 of 19), parasitics and clocks
  checks (run eco-int1, run record *Release 1.3: the ECO rehearsal*).

A clean release run of the head (``make signoff SIGNOFF_FLAGS=--release``) has not been run; until it
passes, release 1.3 is not signed off.

Clean release run (run rel15)
-----------------------------

A clone of commit b095afc beside the locked limits, with its build folder empty at the start, an empty
HOME and only the kit and flow paths set, ran::

    make signoff SIGNOFF_FLAGS=--release

It built both levels from their sources to GDS, ran the sign-off command whole on ``hacc_partition`` and
on ``hacc`` at 8 threads, and then the project's own checks on the delivered top. It exited 0 after
162 min 18 s. Both record checks found every figure of ``runs/signoff.csv`` within its tolerance::

    SIGNOFF PASS hacc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hacc: 31 passed; not applicable: frozen, rebuilt, faults

with the record checks at 22 of 22 and 23 of 23 items and the goals at 3 of 3 and 5 of 5 (power
50.041 mW against at most 51, and 225.53 mW against at most 232). The check lines of both levels are in
the records *Sign-off of hacc_partition* and *Sign-off of hacc*. The top's routing check passed after
7,545 s::

    PASS  routing      6 of 6 items passed, 7545 s

The own checks then all passed on the delivered layouts: scan shift through the 13 chains, the
four-state reset check, utilization 54.08% and 53.62% in the frozen outlines with channels of 29.76 um,
flat timing in every mode and corner (func setup +0.333 ns at slow, hold +0.041 ns at fast), the clock
trees (42 spare gates on a tie and the scan enable, none in use), the idle ratio 8.5% and matching 8.4%,
75,868 placed cells, the IR budget at 0.259% and 0.337%, the spare reach at 142.23 and 245.67 um, and
the proofs of the top's four surviving mutants.

The routing check in runs top-rec13 and rel14
---------------------------------------------

The check searches the routed top for rule markers with the router's checker, one 4-core run for each
half of the die, on a grid of tiles 37 um wide. Where that finds markers, it searches both halves
again with tiles of 46.3 um and, if any marker is left, of 29.1 um, and keeps only the markers that
show at every size: the checker reports false markers where a tile's edge parts a via from its wire.
Each run has a time-out of 30 minutes. Release 1.2's top passed with no marker at the first size, its
two runs taking 3,246 to 3,542 s together.

In run rel14 (a clean clone of commit dbb617d) the west half found 31 markers after 31 minutes, and the
east half had not finished after 30, so the check stopped as an error (``SIGNOFF FAIL``, with the other
30 checks passed and the record check at 23 of 23). In run top-rec13 the west half had not finished after
30 minutes. The router itself had ended with no violation, and the kit's deck (drc) passed.

Run rt13 looked for the cause on rel14's database and wires, in scratch sessions of the router's checker
with sign-off's reading of the wires:

- In a 20 um box round the first marker (``u_bridge_core.u_request_sync.data_out``, Metal2, at
  (189.02, 1434.03) um) the checker found 2 markers with sign-off's 37 um tiles and none with the
  flow's own grid; each is a gap of 0.13 um between a Via1 and a Via2 of one net, where the net's
  Metal2 wire joins them. Reading the wires anew, or lifting the top layer, with the flow's grid gave
  none.
- The east half at 37 um found 16 markers, in 35 minutes beside other runs.
- In 20 um boxes round each of the 47 markers, all reappeared at 37 um, and none at 46.3 or 29.1 um;
  the few markers found there were on other nets.

So every marker was of the kind that the check sets aside, and the check failed only by its time-out.
Commit b095afc sets ``patience = 3`` in the top's sign-off configuration, with its reason written
there, which gives each run 90 minutes. In run rel15 the four runs took 27, 31, 28 and 34 minutes; the
46.3 um runs found 16 and 6 markers, none matching one at 37 um, so no 29.1 um run was needed and no
marker was left.

Figures of the layouts
----------------------

===================================  ===================  ===================  ===================
figure                               release 1.2 (rel13)  b095afc (rel15)      head (top-int1)
===================================  ===================  ===================  ===================
block power, full load, typical      239.05 mW            225.53 mW            226.15 mW
partition power, full load, typical  51.85 mW             50.04 mW             50.04 mW
idle / full load, standard cells     14.1%                8.5%                 8.7% (own-int1)
matching / full load                 10.7%                8.4%                 8.6% (own-int1)
partition setup / hold               +0.766 / +0.088 ns   +0.685 / +0.078 ns   +0.685 / +0.078 ns
top setup / hold                     +0.092 / +0.079 ns   +0.239 / +0.067 ns   +0.418 / +0.032 ns
flat setup / hold                    +0.026 / +0.080 ns   +0.333 / +0.041 ns   +0.501 / +0.032 ns
largest top input pin load, slow     0.175 pF             0.349 pF             under 0.10 pF
===================================  ===================  ===================  ===================

The head's top figures are those of the trial sign-off run of top-int1 (parasitics, slack, electrical,
clocks and power, 226.15 mW) and run own-int1; run top-rec-int1 gave the same top figures (setup +0.418 ns, hold +0.032 ns, 226.15 mW).

The ECO rehearsal on the release top passed the frozen and electrical checks (run eco13f, run record
*Release 1.3: the ECO rehearsal*), and hand-off 1.3 passed its checks (run handoff13). The CI rehearsal
on commit dbb617d (clean clone, empty HOME, CI=true) exited 0 after 18 min 54 s, and on commit b5e99e7,
with the pending row, after 15 min 56 s, and on commit 1ccdbd3 (the head's top) after 18 min 16 s.

What was not run
----------------

- The kit's extra DRC rules, which a release run leaves out for a design of over 10,000 cells.
- A second clean release run after commit b095afc; the later commits change no input of a layout or
  of a sign-off run.

Run after the release run, on the same layouts in the working build (run records *Release 1.3: the
ECO rehearsal* and above):

- ``make eco-rehearsal-fails`` on the release top (run ecof13): each of the rehearsal's checks failed
  on its bad input (the change on a gate already moved, Metal4 changed, an unchanged net changed, an
  open, a short, an antenna fault, wrong counts, the DEF format, the components, an unmoved net, the
  region's power and its clock arrival with GATE back on its tielo).
- ``make check-antenna-strict`` (run ant13): the kit's antenna deck counting no diode, on the whole
  die's merged GDS, found no marker on any of its 31 rules, in 55 minutes. ``make
  check-antenna-strict-fails`` failed on an inverter whose input carries 200 um2 of Metal2 (Ant.b on
  Metal2 and every metal above) and on a log that ended early. On the head's top (run ant-int1) it
  found no marker either.
