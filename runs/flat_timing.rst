Flat timing and clock trees across the levels
=============================================

``make own-checks`` on the sign-off outputs of run top-strip and of the partition's run part-nwell
(*Sign-off of hacc* and *Sign-off of hacc_partition*): both levels' final netlists, each partition copy
under its instance with the partition's extracted parasitics, the top's own parasitics, the top's
constraints of each mode, one OpenSTA session a mode and corner. Every driver but the unread top-level
inputs carries parasitics in each session, or the check fails.

Flat timing
-----------

The first flat check loaded the slow and fast corners in one session. Reading the parasitics with
``-corner`` then left 60,359 drivers unannotated, and the check reported a hold miss of 0.802 ns at frame
macro 0's data inputs: its inverter chain counted as bare cells. With one corner a session, as sign-off
times, every mode and corner passes:

======  ================  ===============  ==============
mode    corner            setup, ns        hold, ns
======  ================  ===============  ==============
func    slow_1p08V_125C   +0.280           +0.265
func    typ_1p20V_25C     +1.534           +0.149
func    fast_1p32V_m40C   +2.232           +0.065
shift   slow_1p08V_125C   +2.956           +0.294
shift   typ_1p20V_25C     +5.032           +0.149
shift   fast_1p32V_m40C   +6.171           +0.065
======  ================  ===============  ==============

Sign-off of the top with the partitions by their views gave +0.280 ns setup and +0.072 ns hold at the
fast corner, at ``intensity_data[29]``. The flat hold is 7 ps less, on the top's own input path from
``intensity_valid`` to ``u_matcher.u_intensity_in.count[1]``; the partitions' paths stand above it. The check failed on a top folder without parasitics and on a partition file that
annotates one net (``make check-flat-timing-fails``).

Clock trees
-----------

Insertion delay of clk (late arrival, with the constraints' derates) at the register and macro clock
pins of both levels, min / mean / max in ns, and the spread:

======================  =============================  =============================  =============================
pins                    slow_1p08V_125C                typ_1p20V_25C                  fast_1p32V_m40C
======================  =============================  =============================  =============================
all 10,304 registers    2.868 / 3.033 / 3.194, 0.326   1.789 / 1.911 / 2.018, 0.230   1.184 / 1.282 / 1.356, 0.172
all 20 SRAMs            2.643 / 2.808 / 3.049, 0.406   1.642 / 1.763 / 1.893, 0.252   1.080 / 1.179 / 1.245, 0.165
======================  =============================  =============================  =============================

At slow, the top's 4,420 registers stand at 2.868 to 3.194 ns (mean 3.032), each partition's 1,471
at 2.976 to 3.194 ns (means 3.026 to 3.044), the top's four SRAMs at 2.845 to 3.049 ns and the
partitions' banks at 2.643 to 2.933 ns. The partitions' register means lie within 12 ps of the top's. hclk reaches its 62 registers at 1.430 to
1.447 ns. The per-level lines for every mode and corner are in ``build/checks/clock/``.

Eight clock-gate enables cross from the top into the partitions: ``u_clock_reset.clock_enable`` to each
partition's root gate and ``hist_in_valid`` to each partition's port gate. Over both modes and the
three corners (48 paths), the least setup slack is +1.878 ns (func, slow, ``hist_in_valid`` to
partition 0) and the least hold slack +0.630 ns (func, fast, ``hist_in_valid`` to partition 1).
The check failed on constraints without a clock (``make check-clock-tree-fails``).

Other own checks of the same run
--------------------------------

- Scan shift: 13 chains, all 10,366 scan flops, flushed with 1,332 pattern bits each (``make
  check-scan-hacc``); the check failed on a chain with one link's scan enable or scan input tied low.
- Four-state reset check: no control output unknown after reset (``make sim-reset``); it failed on an
  AHB slave whose ``irq`` lost its reset.
- Channels 29.76 um (three), utilization 53.27% (partition) and 53.45% (top) at placement (``make
  check-channels``); it failed on a top with partition 3 moved 20.16 um east.
- Power at the typical corner on both levels' routed netlists and parasitics: full load 227.7 mW (cells
  89.5, SRAMs 138.2), matching 20.3 mW, idle 9.2 mW. Idle cells against full-load cells 10.3% (limit
  15%), matching against full load 8.9% (limit 35%) (``make check-power``); the check failed on an idle
  activity taken from the workload, on a missing idle activity and on missing parasitics.
