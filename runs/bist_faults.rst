BIST with a stuck data bit
==========================

Before this change BIST failed only in the ``bist`` run's test-mode step, where all 20 macros fail at once, so
a fault in one macro, or in one bit of its compare, was never made. The kit SRAMs now run through our own
model, which instantiates the kit's functional core and can hold one bit of ``A_DOUT`` at 0 or 1 from
variables of the bench's package. The last step of ``test=bist`` makes 40 passes, each macro with one bit stuck
at 0 and then at 1, and expects ``BIST_DONE`` 0xFFFFF, STATUS 0x0C and that macro's ``BIST_FAIL`` bit alone,
then the reset values after both resets. The model also checks that no macro enable is high without a strobe,
on either port.

The first version of the step took 6.1 s of the ``bist`` run (7.1 s against 1.0 s, scratch build with the
sign-off's Verilator options). A profile showed most of the time in the simulator's trigger schedulers: each
inlined call of the AHB master and of the two sources waited on its own ticket, 385 schedulers visited at
every time step. The callers now wait on an event, which leaves 15 and takes every run to about a third of its
time. All eleven runs printed the same lines and ended at the same time as before.

========================================== ============ ============
Verilator walltime, seed 1                 before       after
========================================== ============ ============
``bist`` run without the stuck-bit step    1.0 s        0.2 s
``bist`` run with the step                 7.1 s        1.7 s
all eleven runs, ``hacc``                  25.4 s       8.1 s
all eleven runs, ``hacc_partition``        not run      8.0 s
========================================== ============ ============

The "before" total is ``--only lock,design,bench`` on the tree without the step. The ``bist`` run now ends at
about 2.1 ms of simulated time, against 292 us.

Runs
----

======================================================================= ==================================
command                                                                 result
======================================================================= ==================================
``signoff run signoff/hacc.toml --only lock,design,bench -j 3``         PASS, bench 15 of 15 items
``signoff run signoff/hacc_partition.toml --only lock,design,bench``    PASS, bench 14 of 14 items
``signoff run signoff/hacc_partition.toml --only gatesim -j 3``         PASS, 22 of 22 items, 72 s
``signoff run signoff/hacc.toml --only gatesim -j 3``                   PASS, 22 of 22 items, 84 s
``tools/sim.py hacc`` (four-state, all runs, RTL)                       11 of 11 pass
``tools/sim.py hacc_partition``, synthesized netlist, ``bist`` only     passes
``tools/sim.py hacc --bench hacc_reset_tb``                             passes (kit models)
======================================================================= ==================================

The netlist simulations ran on the tree of the commit "SRAM model: an access-check error names the macro",
before the model's bank names moved into a function, which changes no behaviour.

Seen to fail
------------

- A scratch copy of the bench that expected bit 6 for macro 5: the run failed at the first pass of macro 5
  (``BIST_FAIL 0x00020``).
- A scratch copy of the RTL with the motion-store read strobe dropped at address 5:
  ``hacc_tb.dut.u_motion_store.u_sram.u_macro: A_MEN high with neither A_WEN nor A_REN``.
- A scratch copy whose March left both BIST strobes low in its first enabled cycle: the BIST-port error at
  bank A lo of partition 0, where the run stopped.

Not run
-------

Coverage and mutants were not rerun with the new step, so the figures in the Verification document's Mutants
and Coverage sections are still those of the older bench.

Address, write and cell faults
------------------------------

A data bit stuck at the read output tells nothing about the decoder, the write path or the array. The model
now also reads ``fault_kind`` from the bench's package and applies one of four more faults around the kit
core, which still runs unchanged. Both ports go through the fault, as they share the macro's decoder and
array.

==================== ===========================================================================================
fault                how the model makes it
==================== ===========================================================================================
address alias        an access to ``fault_address`` goes to row ``fault_row``, so that row ``fault_address`` is
                     never reached
stuck address bit    address bit ``fault_bit`` is held at ``fault_value``
lost write           bit ``fault_bit`` of the write mask is cleared, so the bit keeps what it held
stuck cell           after each read of ``fault_address``, write-through included, bit ``fault_bit`` of ``A_DOUT``
                     reads ``fault_value``
==================== ===========================================================================================

A cell shows only through reads, so the stuck cell is made at the output, from a flag that each read loads
with the compare of its address. A lost write leaves the bit with whatever the array held. In every run that
is known, because the earlier BIST passes of the ``bist`` run write every word, and in the netlist runs
sign-off fills the memories at random anyway.

March C- finds all four, so we expected no miss and saw none:

- An alias of a higher address onto a lower row is found by up(r0, w1), which writes 1 into the row at the
  lower address and reads it back at the higher one, where 0 is expected. An alias of a lower address onto a
  higher row is found the same way in the opposite order.
- A stuck address bit aliases every pair of addresses that differ in that bit, the upper onto the lower when
  stuck at 0 and the lower onto the upper when stuck at 1.
- A lost write fails at the first read that expects the other value: r0 of up(r0, w1) where the bit held 1,
  otherwise r1 of up(r1, w0).
- A cell stuck at 0 fails r1, and one stuck at 1 fails r0.

Passes
~~~~~~

After the 40 stuck-bit passes the ``bist`` run makes 12 more, four on one macro of each size. In the
partition's gate-level runs every partition is its netlist, so bank A lo of partition 0 is a netlist macro
there. The motion store and frame macro 0 are netlist macros in the top's gate-level runs, where the
partitions are RTL.

==== ================================ =====================================
pass macro (``BIST_FAIL`` bit)         fault
==== ================================ =====================================
0    bank A lo, partition 0 (0)       address 474 aliased to row 44
1    bank A lo, partition 0 (0)       address bit 0 stuck at 0
2    bank A lo, partition 0 (0)       write of bit 5 lost
3    bank A lo, partition 0 (0)       cell 170, bit 63 stuck at 1
4    motion store (16)                address 5 aliased to row 61
5    motion store (16)                address bit 5 stuck at 0
6    motion store (16)                write of bit 26 lost
7    motion store (16)                cell 22, bit 46 stuck at 0
8    frame macro 0 (17)               address 218 aliased to row 44
9    frame macro 0 (17)               address bit 2 stuck at 1
10   frame macro 0 (17)               write of bit 47 lost
11   frame macro 0 (17)               cell 87, bit 29 stuck at 1
==== ================================ =====================================

Each pass makes the checks of a stuck-bit pass: STATUS running just after the start, then ``BIST_DONE``
0xFFFFF, STATUS 0x0C and ``BIST_FAIL`` with that macro's bit alone. The fault is removed, both resets are
applied, and STATUS, ``BIST_DONE`` and ``BIST_FAIL`` must read 0. The block is then configured and enabled,
and a stream of three frames and two bursts runs, with every output beat, the counters and IRQ_STATUS checked
against the bench's model. The block is disabled again before the next pass.

The stream needs its second burst. The first burst after a reset writes the histogram banks without reading
them, and in a trial with two frames and one burst none of the twelve faults, left on through the stream,
made it fail.

Cost
~~~~

The first version of the model computed the fault terms in continuous assignments on the package variables.
That cost every run about 21 % more simulator instructions than the stuck-bit model. The terms are now worked
out in a block that wakes only when ``fault_macro`` changes, so the bench writes ``fault_macro`` last, and the
cell flag is loaded on the port clocks rather than on a clock selected by ``A_BIST_EN``. The model now costs
10.5 % in the runs that we counted. The instruction counts are Valgrind's (``callgrind``), seed 1, on the
binaries of the sign-off bench checks ``base_top`` (commit ef3bfca) and ``gate_top2`` (commit 2e66618).

========================= =============== =============== ========
run                       before          after           ratio
========================= =============== =============== ========
``test=matching``         1.283e9         1.418e9         1.105
``test=control``          8.017e9         8.861e9         1.105
``test=workload``         7.477e9         8.264e9         1.105
``test=bist``             1.298e10        2.480e10        1.91
========================= =============== =============== ========

The ``bist`` run now ends at 4.0 ms of simulated time, against 2.1 ms. Wall-clock times were unsteady, since
the machine carried a load of about 10 from other work. Run one after another, alternating the two binaries,
the twelve runs took 12.4 s and 14.7 s before and 15.2 s and 17.9 s after, and the ``bist`` run alone 2.8 s and
2.2 s before, 4.7 s and 4.3 s after. Scaled by the instruction ratios, the 9.2 s of run rel-clean would become
about 11.4 s, which is an estimate and was not measured.

Runs
~~~~

All on the tree of commit 2e66618. The netlists are the release 1.0 layouts of both levels (``synth.v`` and
``final.def``), linked into this tree's build folder.

================================================================================== ===========================
command                                                                            result
================================================================================== ===========================
``signoff run signoff/hacc.toml --only lock,design,bench,gatesim -j 3``            PASS, bench 16 of 16,
(``--out build/signoff/gate_top2``)                                                gatesim 24 of 24, 210 s
``signoff run signoff/hacc_partition.toml --only lock,design,bench,gatesim -j 3``  PASS, bench 15 of 15,
(``--out build/signoff/gate_part2``)                                               gatesim 24 of 24, 173 s
``tools/sim.py hacc --seed 1 --threads 3`` (four-state, RTL)                       12 of 12 pass, 28 s
``tools/sim.py hacc --seed 2 --run +test=bist``                                    passes, 9 s
``tools/sim.py hacc_partition --run +test=bist``, partition synthesized            passes, 17 s
``tools/sim.py hacc --run +test=bist``, both levels synthesized                    passes, 17 s
================================================================================== ===========================

In each gate-level ``bist`` run, from three random starts and from all ones on both netlists of each level,
the log shows the 24 bursts of the twelve streams. The four-state times include the compile.

Seen to fail
~~~~~~~~~~~~

- A scratch copy of the model in which only the stuck data bit acts: each of the twelve passes failed twice,
  with STATUS 0x04 and, for the first, ``BIST_FAIL 0x00000, expected 0x00001``.
- A scratch copy of the bench that left the fault on through the stream of one pass, run once for each pass:
  seven of the twelve streams failed at an output beat. These were the stuck address bit and the lost write
  of bank A lo (bursts 411 and 421), the lost write of the motion store (burst 461) and the alias, the stuck
  address bit and the lost write of frame macro 0 (bursts 481, 491 and 501). So the stream reads back data
  from each of the three macros. The other five, the two aliases in bank A lo and the motion store, the three
  stuck cells and the motion store's bit 5 stuck at 0, went unseen by the stream.

Not run
~~~~~~~

- Coverage and mutants were not rerun, so the Verification document's Mutants and Coverage sections still
  give the figures of the older bench.
- The array faults are made on one macro of each size. The other 17 macros get only the stuck data bit.
- Coupling faults, an address that reaches two rows and data retention are not modelled.
- The four-state simulator ran the netlists on ``bist`` only, and on the synthesized netlists only.
- No run was made at a ``SAD_ELEMENTS`` other than 13.
