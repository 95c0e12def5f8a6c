Testbench on the RTL
====================

The top-level testbench has eleven runs, each selected by ``+test=NAME`` (the specification's
verification plan in the Verification document). We ran them on the RTL of commit "Break the
combinational loop from the discard to the matching start" with SAD_ELEMENTS at 13.

========== ========================================== ==========
simulator  command                                    result
========== ========================================== ==========
Verilator  ``signoff run signoff/hacc.toml --only     15 of 15 items pass, 17 s for all runs
           design,bench``
Verilator  the same for ``hacc_partition`` (through   14 of 14 items pass, coverage 3 of 3
           the top, all eleven runs)
four-state ``make sim-hacc SIM_SEED=1``               11 of 11 runs pass
========== ========================================== ==========

Figures printed by the workload run: ``frame_cycles`` 3584, ``latency_cycles`` 6 on every beat, and
the full-load window from 543,026 to 547,523 ns. The bench measures the matching time from outside
(2,048 cycles at 13 elements, 3,584 at 7) and places its late-frame cases from it; the same bench
passes at 7 elements in a scratch copy of the RTL.

Faults that the bench found on the way, each fixed in the RTL at its cause:

- A weight-0 burst 28 cycles after its frame counted as a no-set burst and let the matching of frame N
  go on (runs workload and late). Set control now counts any weight-0 burst whose own set was started
  and not presented as late.
- With no bursts the motion-store half rule protected the newest unused set, so each matching waited
  about 22 cycles for the store writes of the one before and the lag grew by a frame in six (run
  matching: LATE_BURSTS 1, expected 0). Only set N-1 is protected now.
- STATUS showed BIST done and BIST running in the same cycle (runs bist and control).
- A short frame during a matching left the matching running for 1,399 more cycles and held the next
  frame back (run intensity).
- Assertions fired during reset in the four-state simulator, and the SRAM wrappers' checks from a random
  start state in the netlist simulation.

Mutants are in the record of each level's sign-off run.
