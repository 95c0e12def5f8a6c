RTL freeze
==========

The RTL is frozen at commit 43bef2d, "Partition clocks run during the core reset; the bench's power-on
reset falls after time 0", the last change to ``rtl/``. The results that stand on it:

- Whole sign-off of both levels: SIGNOFF PASS on ``hacc_partition`` (28 checks) and on ``hacc`` (30
  checks), *Sign-off of hacc_partition* and *Sign-off of hacc*.
- The project's own checks on those sign-off outputs, *Flat timing and clock trees across the levels*.
- ``make signoff`` from a clean checkout of commit b1597c5 with an empty HOME: both levels rebuilt to GDS
  with final DEFs equal byte for byte to the delivered ones, SIGNOFF PASS on both, and every own check
  passed (exit 0).
- Coverage at the freeze: top 99.4% of lines and 98.8% of branches, partition 100% and 100%; CI runs
  coverage of both levels from here on (``make function-check``).

The changes after the freeze touched the bench (a failing-BIST step), the layout scripts and the
project's checks, never the RTL. A later RTL change cites its reason in its commit message and in this
record.

The outlines derived at the freeze are in *Cumbrae-HACC plan*, section Outlines at RTL freeze: each
partition 983.04 x 1,477.98 um (1,452,913 um2), the die 4,979.52 x 2,494.80 um (12,422,906 um2), with
three channels of 29.76 um.
