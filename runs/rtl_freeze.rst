RTL freeze
==========

The RTL is frozen at commit ``1d53dc6``, the last change to ``rtl/``. The first full pass of both
levels to GDS, with the whole sign-off of each, flat timing, scan shift, four-state reset and idle
power, called for no RTL change: every miss it found was closed in the constraints, the flow, the
views or the ECO stages.

Coverage passes at both levels on this RTL (``signoff run --only coverage``, 90% of lines and
branches), and CI runs it with the testbench and the mutants from the freeze on. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded here with it.
