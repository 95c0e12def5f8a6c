Release 1.2: the metal-only change
==================================

Release 1.2 changes the top ``hacc`` of release 1.1 (commit 768d061) with its spare cells, on Metal1 to
Metal3 and their vias only. ``IRQ_STATUS[4]`` is set when BIST ends with a failure, ``IRQ_ENABLE[4]``
lets it reach ``irq``, ``ID`` reads 0x4843_0101, and ``scan_in[9]`` drives a spare ``buf_4`` beside its
pin in place of 1,686 um of wire. The partition is release 1.1's, unchanged. The function is specified in
*Cumbrae-HACC plan* (section Release 1.2) and *Cumbrae-HACC ports and registers*.

The figures below come from these runs on one build folder, in which the base layouts are those of
release 1.1's run rel12:

- ``make eco-final``: the ECO script, the spliced route and the final report and GDS, 74 s;
- ``make eco-route-fails``: each route check on its bad input, 2 min 26 s;
- run eco-rec: ``signoff run signoff/hacc_eco.toml -j 8 --record``, SIGNOFF PASS with 31 checks in 50 min
  42 s, which wrote the configuration's rows of ``runs/signoff.csv``;
- ``make eco-timing``, ``make own-checks-eco`` and ``make handoff-eco`` on run eco-rec's outputs.

The clean release run of the whole project is recorded in *Release 1.2*.

Gate-level difference
---------------------

The patched RTL, synthesized by the project's script (``make eco-netlist-change``), adds two registers,
``u_regs.irq_status[4]`` and ``u_regs.irq_enable[4]``, and goes from 20,625 to 20,707 cells. Most of that
difference is synthesis laying out the read mux and the interrupt logic afresh; the function added is
the bit-4 event and clear, the bit-4 enable, one more term in the ``irq`` OR, two read-back terms and
one constant bit of ``ID``. That function was mapped by hand onto 17 spare cells of four groups:

=====  ====================  ================  ======================================================
group  cell                  place (um)        function
=====  ====================  ================  ======================================================
98     ``sdfrbp_1_0``        909.60, 1508.22   ``IRQ_STATUS[4]``
98     ``nand2_2_0``         917.28, 1512.00   BIST-fail OR, from the two partial ORs of the status read
98     ``nand2_2_1``         920.16, 1512.00   BIST end with a failure (low active)
98     ``o21ai_1_0``         931.20, 1512.00   bit 4 kept unless written with 1 (low active)
98     ``a21oi_1_0``         928.80, 1512.00   next state of bit 4 (B1 stays tied, so it is a NAND)
98     ``nor2_2_0``          923.04, 1512.00   read-back of ``IRQ_ENABLE[4]`` at address 6
98     ``mux2_2_0``          927.84, 1508.22   read-back select between addresses 5 and 6
26     ``sdfrbp_1_0``        777.60, 1685.88   ``IRQ_ENABLE[4]``
26     ``mux2_2_0``          795.84, 1685.88   next state of the enable
26     ``a21oi_1_0``         796.80, 1689.66   ``irq`` OR with bit 4 (low active)
26     ``inv_2_0``           777.60, 1693.44   ``irq_core`` next state
26     ``nand2_2_0``         785.28, 1689.66   read-back gated by the page decode of addresses 4 to 7
26     ``inv_2_1``           779.52, 1693.44   old read data bit 4, inverted
26     ``nand2_2_1``         788.16, 1689.66   new read data bit 4
97     ``nand2_2_0``         461.28, 1512.00   read data bit 0 with ``ID`` bit 0
97     ``inv_2_0``           453.60, 1515.78   read data bit 0, inverted for the read register
20     ``buf_4_0``           4831.68, 1239.84  ``scan_in[9]`` buffer
=====  ====================  ================  ======================================================

The flops come from the nearest groups whose flop is on ``clk``: group 98 stands 150 um (Manhattan) from
the mean place of ``IRQ_STATUS[3:0]`` and group 26 171 um from that of ``IRQ_ENABLE[3:0]``, whose nearest
group, 98, was taken. No group on ``hclk`` is among the five nearest to either field. The flops keep their
clock leaves (``clknet_leaf_57_clk`` and ``clknet_leaf_47_clk``) and their places in the scan chains;
their resets come from ``net12474`` and ``net12466``, leaves of the core's synchronized reset tree after
the test-mode bypass, which drove 5 and 1 loads.

Existing nets joined, each below the kit's fanout limit of 8 with its new load: ``u_bist.bist_finished``,
``_01003_`` and ``_01019_`` (the partial BIST-fail ORs), ``_01680_`` (write to address 5, low active),
``net4218`` and ``u_ahb_slave.request_wdata[4]`` (write data bit 4 and its complement), ``_01929_``
(write to address 6), ``_16399_`` (the old ``irq`` OR), ``_00866_`` and ``_00875_`` (address bits [1:0]
and bit 4 decodes), ``_00905_`` (addresses 4 to 7 and 20 to 23), ``_01071_`` (old read data bit 4),
``_00907_`` (old read data bit 0, inverted), ``_01217_`` (address 0, low active), the two reset leaves
and ``scan_in[9]``. The pins moved off their nets are ``u_regs.irq_core``'s D, ``_17176_``'s A1 (read
register of bit 4), ``_17015_``'s A2 (read register of bit 0) and ``input5541``'s A. The ECO script's
netlist proves equal to the patched RTL by the equivalence tool (scan enable held at 0, 8 boxes), which
finds the base's final netlist not equal to it.

Routing and layers
------------------

The 45 changed nets were routed by splicing. 28 were routed whole: 15 new nets, the ten spare ties,
``_16399_`` and ``_01071_``, which lost pins, and ``scan_in[9]`` from its pin to the buffer. 16 nets that
gained pins kept their wiring and got a stub to it; ``_00907_`` also lost its branch to the read
register's pin (3 wiring items). ``scan_in[9]``'s old wire was cut at its pin and kept for
``eco_scan_in_9_far``, the buffer's output, with a 141 um stub from the buffer. The route added 4,335 um of wire and
removed 317 um. The scratch session took 5.0 s (3.7 s of detailed route), the whole ``make eco-final``
74 s.

.. image:: hacc_eco_change.png
   :alt: the changed nets around the register file: Metal1 green, Metal2 red, Metal3 blue, kept Metal4 and Metal5 grey, used spare cells orange

The picture (``make eco-picture``) shows the changed nets' wiring between x = 400 and 980 um and y =
1,470 and 1,740 um, the kept wiring of the nets that got stubs included: Metal1 green, Metal2 red, Metal3
blue, old Metal4 and Metal5 grey, spare cells orange, other rewired cells dark grey. Groups 26 (top
centre), 98 (lower right) and 97 (lower left) are joined by the read-back and ``irq`` nets.

The route's own check and sign-off agree on what changed:

==========================  =============================================================
item                        result
==========================  =============================================================
layers that differ          Metal1 (40 wiring items), Via1 (40), Metal2 (709), Via2 (279),
                            Metal3 (523): the masks of the re-spin
wire length, run eco-rec    Metal2 +1,948 um, Metal3 +2,071 um; Metal4 and Metal5 equal to
                            release 1.1 to the micron
unchanged nets              29,815, equal to the base in connections and wiring
cells                       added 0, removed 0, moved 0, resized 0; fill and decap equal
``nets_rerouted``           45, the rows of the change list
antennas                    0 violations before and after (router's check); sign-off's
                            antenna check passes
frozen check                15 of 15 items: ports, pins, pin order, outline, placement,
                            base layers, clock tree, and the eight kept layers
==========================  =============================================================

Timing against release 1.1
--------------------------

From ``make eco-timing`` on run eco-rec against run rel12, and ``make own-checks-eco``:

=========================================  =================  =================
figure (ns)                                release 1.1        release 1.2
=========================================  =================  =================
setup, func, slow / typ / fast             +0.092 / +1.400 /  +0.092 / +1.400 /
                                           +2.117             +2.117
hold, func, slow / typ / fast              +0.303 / +0.162 /  +0.303 / +0.162 /
                                           +0.079             +0.079
setup, shift, slow / typ / fast            +2.874 / +4.946 /  +2.601 / +4.811 /
                                           +6.072             +6.035
hold, shift, slow / typ / fast             +0.309 / +0.162 /  +0.309 / +0.162 /
                                           +0.079             +0.079
rst_n recovery, slow                       +0.092             +0.092
flat across the levels, setup / hold       +0.026 / +0.080    +0.026 / +0.080
``scan_in[9]`` shift, slow, setup / hold   +36.877 / +1.662   +36.631 / +1.850
``scan_in[9]`` pin load, slow              0.272 pF           0.028 pF
=========================================  =================  =================

The paths of the change at slow, setup / hold: ``IRQ_STATUS[4]`` +2.420 / +0.764, ``IRQ_ENABLE[4]`` +3.090
/ +0.698, ``irq_core`` +6.024 / +0.871, read data bit 4 +2.601 / +1.321, read data bit 0 +2.885 / +1.054,
and the new flops' reset recovery +4.176 and +5.098. At fast the least hold is +0.259 ns
(``IRQ_ENABLE[4]``).

Only shift-mode setup lost margin. In shift mode sign-off times the bridge's address registers on
``hclk`` against the read register on ``clk`` at a 50 ns period, and the new read-back of bit 4 runs
from ``u_ahb_slave.request_address[2]`` across about 350 um of Metal2 and Metal3 through groups 98 and 26 to
``u_bridge_core.response_rdata[4]``: +2.601 ns at slow against the 2.874 ns of 1.1's worst shift path. In
mode func the same path is timed by the bridge's own bound and keeps +2.6 ns as well.

The flat check's worst setup path is the same in both releases: mode func at slow, from ``rst_n`` to
``u_clock_reset.u_core_ready_sync.meta``'s reset pin, +0.026 ns. Sign-off gives the same path +0.092 ns
because a port budget counts from the register nearest the clock's mean arrival: with the partitions as
Liberty views sign-off picks ``u_matcher.u_window.g_row[6].left_word[19]``, reached at 3.220 ns, while the
flat session counts the partitions' registers into the mean and picks one inside ``u_partition2``,
reached at 3.287 ns, so its budget for ``rst_n`` starts 67 ps later.

Power, IR and the own checks
----------------------------

Power at full load is 239.05 mW against 239.04 mW, static IR 0.448% (run eco-rec), and at 1.25 times full
load 0.287% on VDD and 0.337% on VSS, as in 1.1. The own checks pass on the ECO's outputs: scan shift
through all 13 chains (10,658 flops, the used spare flops still in their chains), the four-state reset
check with both new registers reading 0 after reset, channels 29.76 um, the power ratios (idle 14.1%,
matching 10.7%), the clock trees, 17 spares used and 1,663 left at the top, spare reach 245.67 um with
groups 20, 26, 97 and 98 keeping 14, 8, 13 and 8 cells, and the mutant proofs of both configurations.

What failed or went unchecked
-----------------------------

- The first partial sign-off run of ``hacc_eco`` stopped its frozen check: sign-off's reader refuses the
  router's database schema (0.139 against 0.129). The frozen start is therefore the DEF of release 1.1's
  routed, filled database as the base flow's final report wrote it, the layout that 1.1 signed off.
- ``--release`` can't be combined with ``--only``, so the bench-only runs of the patched bench were held
  to the default bars; the whole runs are at the release bars (*Release 1.2*).
- Mutant 10 survives in ``hacc_eco`` (28 of 30, 18 of 20 in control logic; survivors 10, 12, 100 and
  111, all in modules that no patch changes); sign-off's own proof of it stopped undecided, and
  ``make prove-mutants-eco`` proves it and the other three on the patched copy. No drawn mutant lands in
  the new logic; nine written by hand in a scratch copy were all caught by the ``bist`` and ``control``
  runs, and are not part of the project.
- The route's check of design rules covers only boxes around the changed nets, with the router's own
  checker; the full deck runs in sign-off (0 markers).
- ``sim-vectors-fails`` and ``sim-counters-fails`` in ``own-checks-eco-fails`` exercise release 1.1's RTL.
- The top's LEF differs from 1.1's only in the antenna data of ``scan_in[9]``, whose gate area is now that
  of the ``buf_4`` on Metal3 (0.3146 um2, against 0.1807 um2 reached through Metal5).
