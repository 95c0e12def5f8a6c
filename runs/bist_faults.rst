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
