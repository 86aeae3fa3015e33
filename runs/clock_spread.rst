Clock buffer spread at the IR worst points
=========================================

In the release 1.0 build three of the four worst points of static drop lay on clock buffers (run
record *Static IR drop, hot spots and grid changes*, section *Release build*). The partition's clock
buffers are now spread by placement alone. After the tree is built, a tree buffer that has many other
clock buffers near it is padded by its own width on each side, and the tree stage's legalization then
moves its neighbours away. The buffers keep their masters and their nets, so no clock stage and no
cell is added. The rule is in ``flow/scripts/cts.tcl``. A rule for the top was tried and left out, as
the section *Top* gives. The runs below are trials on the release 1.0 RTL; the figures of release
1.1 come from its own build.

Cause
-----

Every rail is fed through a via stack under each TopMetal1 strap of its net (75.6 um apart in the
partition, 79.35 um at the top), and the Metal5 strap under each TopMetal1 strap joins the stacks of
all rows. The tree builder places the root buffers and their chains of ``sg13g2_buf_16`` delay
buffers side by side. Each draws about 21 uW over the workload, against about 1.2 uW for a flop. In
the release build the partition's VDD rail at y = 601 um carried ``clkbuf_0_data_clk``,
``delaybuf_21_clk`` to ``delaybuf_24_clk`` and ``clkbuf_1_1_0_data_clk`` on 50 um, and its VSS rail at
y = 605 um carried ``clkbuf_0_clk``, ``delaybuf_74_clk`` to ``delaybuf_78_clk`` and
``clkbuf_1_0_0_clk``. At the top's east edge five ``sg13g2_buf_16`` buffers of the stream output
registers' gated tree (``clkbuf_4_6_0__15988_`` and ``clkbuf_5_12``, ``_13``, ``_15`` and
``_18__f__15988_``) sat on 50 um of the VDD rail at y = 945 um.

Rules
-----

.. list-table::
   :header-rows: 1

   * - rule
     - neighbours counted
     - padded when
     - buffers padded
   * - partition, first build
     - within 37.8 um in x, same or next row
     - 3 or more
     - 73 of 656
   * - partition, second build (kept)
     - within 37.8 um in x and in y
     - 12 or more
     - 126 of 656
   * - top
     - within 40 um in x, same or next row
     - 3 or more
     - 493 of 1,075

The reach is half the TopMetal1 pitch. The first partition rule moved the root-side buffers up to two
rows north, into the same strap span as the capture macros' clock feed, and the VSS drop rose there.
The second rule counts over half the pitch in y as well, because of the Metal5 straps, and pads a
buffer with at least 12 others, about 1.7 times the mean count of the release build's tree.

Runs
----

Each build started from a copy of the release 1.0 build and was rebuilt by make from the stage that
changed. The sources were those of release 1.0 (commit ``88a84cc``) with the rules added on a side
branch. The partition's rules are the changes of commits ``f08cbe3`` (first rule) and ``797663c``
(second rule) on main.
The top's rule was never added to main.

.. list-table::
   :header-rows: 1

   * - build
     - folder
     - commit
     - command
   * - partition, first rule
     - ``build``
     - 1.0 with the first rule
     - ``make final-dpe_channel`` (from ``4_cts``, 8 threads)
   * - partition, second rule
     - ``build/v2``
     - 1.0 with the second rule
     - ``make final-dpe_channel NUM_CORES=3`` (from ``4_cts``)
   * - top
     - ``build``
     - 1.0 with the first rule and the top's rule
     - ``make final-elkins_dpe TOP_THREADS=5`` (from synthesis, on the first partition build's views)

The thread counts were lowered so that the checks could run beside the builds within eight threads.
The release top was built at six threads, and the top's global placement also reads the partition's
views, so the top's placement differs from the release one beyond the padding.

Every check ran into an output folder of its own: ``signoff run signoff/NAME.toml --only ir -j 3
--out build/signoff/spread_ir_NAME`` and ``--only timing -j 3 --out build/signoff/spread_timing_NAME``,
``make clock-report-NAME CLOCK_THREADS=1``, ``scripts/idle_power.py`` with its Verilator thread count
set to 3 and ``scripts/idle_power_block.py --threads 2``. The top's ``ir`` ran twice, into
``build/signoff/spread_ir_elkins_dpe`` and, after ``signoff run signoff/dpe_channel.toml --only power
-j 3`` on the first partition build, into ``build/signoff/spread_ir2_elkins_dpe``, with the same
figures.

Partition
---------

.. list-table::
   :header-rows: 1

   * - point
     - release 1.0
     - first rule
     - second rule
   * - VDD, worst
     - 1.21 mV at ``clkbuf_0_data_clk`` (789, 601)
     - 0.97 mV at ``u_equalizer.scaled[2]`` (1,225, 745)
     - 1.13 mV at ``clkbuf_0_data_clk`` (789, 601)
   * - VSS, worst
     - 1.17 mV at ``delaybuf_74_clk`` (677, 605)
     - 1.26 mV at ``delaybuf_100_clk`` (667, 627)
     - 1.06 mV at ``clkbuf_5_3__f__17593_`` (61, 696)
   * - VDD at ``clkbuf_0_data_clk``
     - 1.21 mV
     - 0.90 mV
     - 1.13 mV
   * - VSS at ``delaybuf_74_clk``
     - 1.17 mV
     - 0.89 mV
     - 0.89 mV
   * - VSS at ``delaybuf_100_clk``
     - 1.09 mV
     - 1.26 mV
     - 0.92 mV

The second rule is kept. It lowers the worst drop of both rails, by 0.08 mV on VDD and 0.11 mV on
VSS, and the worst VSS point leaves the clock root for a leaf buffer at the west core edge. The VDD
worst point stays on ``clkbuf_0_data_clk``, which had 11 other clock buffers within reach in the
release placement, one short of the bar. The first rule lowered VDD further, to 0.97 mV at a flop on
the east core edge that read 0.99 mV in the release build already, but raised VSS by 0.09 mV at
``delaybuf_100_clk``, the ``sg13g2_buf_16`` that feeds the capture macros' clock buffers and draws
42 uW.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first rule
     - second rule
   * - setup slack, ``signoff`` timing
     - +0.955 ns
     - +0.966 ns
     - +0.806 ns
   * - hold slack, ``signoff`` timing
     - +0.045 ns
     - +0.039 ns
     - +0.046 ns
   * - insertion delay, clock report, slow / typ / fast
     - 2.721 / 1.753 / 1.197 ns
     - 2.710 / 1.747 / 1.193 ns
     - 2.713 / 1.749 / 1.195 ns
   * - skew, clock report, slow corner
     - 0.417 ns
     - 0.419 ns
     - 0.337 ns
   * - insertion delay from the views, slow / typ / fast
     - 2.278 / 1.462 / 1.019 ns
     - 2.274 / 1.460 / 1.018 ns
     - 2.275 / 1.457 / 1.009 ns
   * - idle power, ``scripts/idle_power.py``
     - 1.601 mW, 4.9% of 32.631 mW
     - 1.601 mW, 4.9% of 32.628 mW
     - 1.598 mW, 4.9% of 32.636 mW

All timing checks and the clock report pass on both builds. The second build's insertion delay lies
within 8 ps of release 1.0 in the clock report and within 10 ps in the views (fast corner).

Top
---

The top's rule was tried on a side branch (a procedure ``spread_clock_buffers`` in
``flow/elkins_dpe/clock_tree.tcl`` with the partition's first rule and a reach of 40 um, called before
the last legalization of the register tree, which padded 493 of 1,075 buffers) and is not part of release 1.1. In
that trial the top's setup slack fell from +0.450 to +0.045 ns and one macro output went over its
capacitance limit, and the trial cannot tell how much of that the padding caused. Release 1.1 builds
the top without its own spread, on the views of the partition with the second rule, and its worst
points are those of the release 1.1 record. The rest of this section is the trial.

The top was rebuilt on the first partition build's views, since the second finished while the top
was being routed. The partition-pin lead was derived again by ``flow/elkins_dpe/partition_clock.tcl``
from those views: a clock tree path of 2.274 ns at the slow corner, which the second build's views
give as 2.275 ns. The stage reads:

::

   partition clock pins at 1.817 ns, 552 edge registers at 4.043 ns, clock tree path 2.274 ns
   0 delay buffers (): edge registers 2.227 ns after the partition clock pins

The release build had needed one register delay buffer for 2.329 ns against 2.278 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - spread
   * - lead of the register mean on the partition pins, clock report, slow
     - 2.352 to 2.458 ns against 2.278
     - 2.303 to 2.364 ns against 2.274
   * - the same, typ
     - 1.505 to 1.581 ns against 1.462
     - 1.486 to 1.531 ns against 1.460
   * - the same, fast
     - 1.031 to 1.087 ns against 1.019
     - 1.026 to 1.060 ns against 1.018
   * - register insertion delay, mean, slow
     - 4.060 ns
     - 4.011 ns
   * - register skew, slow (limit 0.600 ns)
     - 0.324 ns
     - 0.538 ns
   * - setup slack, ``signoff`` timing, slow
     - +0.450 ns
     - +0.045 ns
   * - hold slack, ``signoff`` timing, fast
     - +0.022 ns
     - +0.048 ns
   * - idle ratio of the top's own logic, ``scripts/idle_power_block.py``
     - 13.0% (5.574 of 42.957 mW)
     - 12.8% (5.586 of 43.666 mW)

The clock report and the idle check pass. The top's own idle power rose by 0.012 mW, and no clock
stage was added. Every lead lies within 0.09 ns of the partition's insertion delay. Hold
rose to +0.048 ns. Setup fell to +0.045 ns, on a path inside the prompt multiplier
(``u_skew_estimator.u_multiplier_prompt.partial_high[1]`` to ``product[30]``), and the register skew
grew by 0.21 ns towards its limit. The timing run fails ``electrical`` on one pin:

::

   capacitance/func/slow_1p08V_125C 1 pins over; worst u_power_record1.u_sram.u_macro/A_DOUT[30] 67.81 fF (at most 64)

The release build passed it. Since the top was rebuilt from synthesis at five threads on new views,
the setup, skew and capacitance changes cannot be laid on the padding alone.

The top's drop counts each partition with the power of the partition's own sign-off run (36.12 mW
each in the release run). The power-only run on the first partition build was not taken up, and both
top ``ir`` runs here took the partitions at 0 mW (52.8 mW in all, against 197 mW in the release
run). For a like comparison the release top was judged the same way, from a checkout of ``88a84cc`` whose build folder holds only links to the release databases
(``build/release_link`` in the build folder of the spread checkout), into its own output folder. The spread figures are
therefore not comparable with the release figures that count the partitions.

.. list-table::
   :header-rows: 1

   * - point, partitions at 0 mW
     - release 1.0 (52.1 mW)
     - spread (52.8 mW)
   * - VDD, worst
     - 4.30 mV at ``clkbuf_5_12__f__15988_`` (5,053, 946)
     - 3.38 mV at ``output9054`` (5,056, 915), among the stream output registers
   * - VDD at ``clkbuf_5_12__f__15988_``
     - 4.30 mV
     - 3.02 mV, at 5,053, 961
   * - VSS, worst
     - 3.62 mV at ``place8493`` (4,437, 896)
     - 2.80 mV at ``output9097`` (5,046, 1,024), beside ``clkbuf_4_10_0__15988_``

With the partitions left out, the release run puts its worst points on the same two cells as its
whole run (4.83 and 4.25 mV there), so the strip's own current sets them. The spread top lowers the
worst VDD drop by 0.92 mV and the worst VSS drop by 0.82 mV on this basis. The worst VDD point stays
at the east edge, 31 um south of the release spot, on the output port buffers and the stream
registers, and the worst VSS point moves from beside ``u_power_record0`` to the same edge. The
placement buffers were named afresh in the rebuild, so ``place8493`` is not followed.

Not run
-------

* The top on the second partition build's views. The top of this record stands on the first build,
  whose insertion delay in the views differs from the second's by at most 9 ps (fast corner).
* The top's drop with the partitions counted, since no sign-off run of the new partition gave the top
  its power. The whole sign-off of either level, DRC, LVS, antennas, flat timing, the scan and reset
  checks and ``make release`` were not run on these builds.
* The cause of the trial top's ``electrical`` miss (``u_power_record1`` ``A_DOUT[30]``, 67.81 fF
  against 64 fF) and of the fall of its setup slack to +0.045 ns was not found, so the top's rule
  was left out.
* The top without the padding on the same views and thread count, which would part the padding's
  effect from the rebuild's.
* The partition rule that joins both counts (same or next row, and the square of half the pitch),
  which could take the VDD spot at ``clkbuf_0_data_clk`` as well.
