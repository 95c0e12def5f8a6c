Hand-off views of both levels
=============================

``make handoff HANDOFF_VARIANT_hacc=strip`` built the views of both levels into ``build/handoff`` from
the delivered layouts, the top of run top-strip and the partition of run part-nwell, and from their
sign-off runs. The top's final database sits in flow variant ``strip``, whose DEF is the one sign-off
read. The base variant holds an older top, and ``handoff-database`` stops on it. From an empty
``build/handoff`` the target took 11 s on 3 threads (each of the top's three Liberty sessions about
3 s). A second call copied nothing and ran only the manifest and the check.

What was built
--------------

=======================  ==================================================  =================================
view                     hacc_partition                                      hacc
=======================  ==================================================  =================================
GDS                      the partition's final GDS (cells and its 4 banks)   the whole die, with the four
                                                                             partitions and the 4 top SRAMs
LEF                      the views sign-off read (router's abstract)         router's abstract of the final
                                                                             database, VDD and VSS with six
                                                                             TopMetal2 taps each
Liberty slow, typ, fast  the views sign-off read                             one router session a corner,
                                                                             that corner's sign-off parasitics
netlists                 sign-off's final.v and final.pg.v                   the same
SPEF                     sign-off's, at slow_1p08V_125C, typ_1p20V_25C and   the same
                         fast_1p32V_m40C
SDC                      func and shift as read, and the timer's resolved    the same
                         form at the slow corner
scan chains              2 chains, 736 and 735 flops, on ``clk``             13 chains
=======================  ==================================================  =================================

The manifest (``build/handoff/MANIFEST``) lists 30 files with their SHA-256 and the commit. The first
run was made before the hand-off files were committed and said ``tree modified``. It was repeated from an
empty ``build/handoff`` on commit acd8c53 with a clean tree, in 10 s, and the manifest says ``tree
clean``.

Checks
------

``make check-handoff`` passed on both levels:

    hand-off hacc_partition: 264 port bits, 8 buses, LEF 983.04 x 1477.98 um, 3 Liberty models
    PASS hand-off hacc_partition: ports, directions, buses, supplies and outline agree
    hand-off hacc: 1084 port bits, 10 buses, LEF 4979.52 x 2494.8 um, 3 Liberty models
    PASS hand-off hacc: ports, directions, buses, supplies and outline agree

``make check-handoff-fails`` broke four of the partition's views (the LEF 0.48 um wider and without
``scan_in[0]``, ``bist_done`` an input in the slow Liberty, ``zone_weight`` one bit narrower in the
supply netlist), and the check failed on each of the four. The scan list repeats the chain lengths of
the sign-off scan check (10,366 flops on 13 chains), and every flop of a chain was traced back to one
clock port.

Port budgets from the top's Liberty models
------------------------------------------

``make handoff-budgets`` reads each corner's model of ``hacc`` into OpenSTA (``sta``) with the kit's
cells, as one instance in a harness netlist, under ``constraints/hacc.func.sdc``. The SDC's
``at_mean_arrival`` answers the bare clock there, since the model has no registers. The worst setup and
hold slack at every port is then set beside the worst slack that sign-off timed for paths from or to
that port (sign-off's ``timing/func/CORNER/sta.tsv``).

==================  =====  ============================  ============================  ============================
interface           check  slow: sign-off / model, ns    typ: sign-off / model, ns     fast: sign-off / model, ns
==================  =====  ============================  ============================  ============================
histogram in        setup  0.945 / 1.456                 2.309 / 2.636                 3.074 / 3.306
histogram in        hold   0.521 / 0.895                 0.293 / 0.523                 0.162 / 0.307
histogram out       setup  3.224 / 3.307                 3.914 / 3.959                 4.297 / 4.317
histogram out       hold   0.917 / 1.139                 0.570 / 0.714                 0.364 / 0.474
intensity           setup  1.352 / 1.857                 2.357 / 2.683                 2.921 / 3.153
intensity           hold   0.294 / 0.672                 0.155 / 0.387                 0.072 / 0.221
AHB                 setup  6.232 / 6.247                 7.096 / 7.112                 7.551 / 7.570
AHB                 hold   0.364 / 0.338                 0.194 / 0.199                 0.108 / 0.122
test pins           setup  1.017 / 1.094                 2.221 / 2.265                 2.906 / 2.926
test pins           hold   0.812 / 1.186                 0.433 / 0.663                 0.230 / 0.375
core reset          setup  0.280 / -0.266                1.527 / 1.287                 2.224 / 2.164
==================  =====  ============================  ============================  ============================

The models do not give the budgets that sign-off timed, and ``handoff-budgets`` fails (exit 2): of 2,073 port
slacks, 2,027 (slow), 1,505 (typical) and 1,470 (fast) differ by more than 0.05 ns. Every port of
sign-off has a path in the model. At setup the AHB ports agree within 0.02 ns and the histogram outputs
within 0.08 ns. Inputs on ``clk`` come out up to 0.51 ns (slow), 0.33 ns (typical) and 0.23 ns (fast) better in the model, at
setup and at hold alike. The gap grows with the clock's latency (2.89 ns at slow to the reference
register) and is smaller on ``hclk`` (latency 1.37 ns, up to 0.17 ns at hold). The model does carry the
5% OCV derates: a slow model written from the same session without them differs (the hold arc of
``hist_in_data[50]`` at the smallest slew is 1.770 ns without and 1.832 ns with them). The likely cause
is the budgets' reference instead. Sign-off times each input from a register's clock arrival, with that
arrival's own early and late spread under OCV, and the model starts it from an ideal clock at its port.
That spread comes off setup and hold alike and grows with the latency, as the gap does, but the cause
was not proved. ``rst_n`` is the one port that is worse in the
model (by up to 0.55 ns), probably because its 8.0 ns limit with ``-ignore_clock_latency`` becomes a plain
maximum delay against a model whose recovery arc includes the latency.

Until that is settled, the chip team must read the model's input slacks on ``clk`` as optimistic by up
to the figures above and keep the die-level budgets of *Cumbrae-HACC ports and registers*, which
sign-off met with the slack in the sign-off column. The partition's models were not read back here.
Sign-off read those views at the top, and the flat timing check holds the top against both netlists.

Not built or not checked
------------------------

- The partition's Liberty views were written by the flow from its one extraction of the routed
  partition at all three corners. Sign-off scales wire capacitance by 1.12, 1.00 and 0.88 from slow to
  fast, so the partition's fast view carries the typical wire load. These are the views that the top
  was signed off with, and they were not rewritten.
- The top's Liberty models are of mode ``func`` only, with the test pins excluded from timing as in the
  flow's constraints. No shift-mode model was written.
- The LEF abstracts were checked for ports, supplies and size only. Their obstructions and antenna
  figures were not compared with the GDS.
- The GDS was copied from the delivered layouts, without a new DRC or LVS run of its own.
