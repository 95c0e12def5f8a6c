===============================
Cumbrae-HACC integration notes
===============================

Cumbrae-HACC is one hard macro, ``hacc``, of about 4,520 x 2,220 um, with its four partitions already
inside. It sits with its south edge against the histogrammer, and the intensity front end reaches it
across the die. Ports, registers and their timing are in *Cumbrae-HACC ports and registers*, and the
rules behind them in *Cumbrae-HACC plan*.

Clocks
======

- ``clk`` (115 MHz) enters on the north edge and clocks all streaming ports. The histogrammer and the
  intensity front end must be in the same clock, with the port budgets of *Cumbrae-HACC ports and
  registers*.
- ``hclk`` (50 MHz) enters on the west edge and clocks the AHB port and ``irq``. It needs no relation to
  ``clk``. The block synchronizes everything that crosses.
- Both clocks must run during a reset and whenever registers are accessed.
- In mode ``shift`` both clocks run at 20 MHz with ``scan_en`` and ``test_mode`` high.

Resets
======

- ``rst_n`` and ``hresetn`` can be asserted and released in any order. Each must last at least the
  minimum length given in *Cumbrae-HACC plan*, section Resets, with both clocks running. ``hresetn``
  follows the AMBA rule of a release synchronous to ``hclk``, while ``rst_n`` may be fully asynchronous.
- After a core reset the block is disabled and the weight table is 0. Software writes ``WEIGHT[0]`` to
  ``WEIGHT[15]`` and ``IRQ_ENABLE``, may run BIST, and then sets ``CTRL.enable``.
- An AHB reset alone leaves the core running. A register access cut by it may or may not have taken
  effect, so software repeats it.

Stream order
============

The histogrammer and the intensity front end must keep the stream order of *Cumbrae-HACC plan* (section
Stream order). The rule that integration most easily breaks is the minimum delay from the end of an
intensity frame to the next burst. The block still works when the order is broken, but bursts then run
with weight 0 and ``LATE_BURSTS`` or ``NOSET_BURSTS`` count them. Software can watch these counters and
``IRQ_STATUS`` bit 2 to see that the system keeps the order.

What the neighbours must do
===========================

- **Histogrammer.** Sends bursts of 512 beats in the lane order of the south edge, with at least 8 idle
  cycles between bursts. It takes no backpressure, and takes the results at the fixed latency with
  ``hist_out_valid``. Beats sent while the block is disabled, in BIST or before the first gap after an
  enable are dropped without a result.
- **Intensity front end.** Honours ``intensity_ready``, marks word 0 of every frame with
  ``intensity_first`` and sends 256 words a frame. A frame cut short by an early marker is discarded,
  and the next complete frame starts the motion chain afresh.
- **AHB fabric.** Makes word accesses only, accepts any number of wait states and the two-cycle ERROR
  response. ``irq`` is a level that stays high until software clears the ``IRQ_STATUS`` bit.
- **Test controller.** Holds ``scan_en`` and ``test_mode`` low in functional operation.

Power
=====

The chip grid feeds six taps a rail on TopMetal2, three on the north edge and three on the south edge at
1/6, 1/2 and 5/6 of the width. The block's IR budget of the specification covers the drop inside the
block only, from the taps down. The block uses every layer up to TopMetal2, so chip signals route
around it.

Hand-off views
==============

The Makefile builds these views of both levels, ``hacc`` and ``hacc_partition``, from the routed
database:

- GDS and LEF (abstract with pins and obstructions),
- Liberty at slow_1p08V_125C and fast_1p32V_m40C,
- the gate-level netlist, with scan chains stitched,
- SPEF of the routed design,
- the SDC of each mode (``func`` and ``shift``).

The chip needs only the ``hacc`` views. The partition views are included for flat timing across the
hierarchy and for LVS of the merged GDS.
