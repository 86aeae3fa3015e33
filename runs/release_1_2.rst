Release 1.2 builds
==================

Release 1.2 shortens the top's strip to 64 rows, with each record macro over a channel between
partitions (run record *Floorplan of release 1.2*), gives the partition abstract its per-layer
antenna figures and holds the top's antenna repair 10 percent under the rule (run records
*Hand-off LEF antenna figures and supply pins* and *Antenna ratios with a diode counted from its
joining layer*), and writes the sign-off configuration's supply taps from the floorplan. The RTL,
the testbench, the partition's flow and the locked limits are those of release 1.1.

It was built three times. The first build (section *First build*, from ``315701b``, top from
``e9a7e63``) missed the top's ``electrical`` check, the idle power of the top's own logic and the
strict antenna check. The causes and the trials of their fixes are in run record *Idle clock and
cumulative antenna ratios of release 1.2*. The second build (section *Second build*) passed the whole
sign-off, but its top's last stages were redone in the same checkout after later commits. The third
build (section *Third build*) is one ``make signoff`` and one ``make release`` of commit ``188ad8c``
from a fresh clone with an empty build folder, and it is the build of record.

Third build
-----------

Build
~~~~~

Commit ``188ad8c`` carries the flow of ``328b756``; the one commit between them changes only run
records, the README and ``runs/signoff.csv``. A fresh clone of it into a new checkout, with
``build`` linked to an empty folder, ran ``make signoff`` from 06:16 on 2026-12-26 (8 threads for the
partition, 6 for the top, as pinned in the Makefile and ``flow/elkins_dpe/rules.mk``), and
``make release`` followed it in the same shell once ``make signoff`` had ended. Nothing was pulled
into the checkout, no stage was redone by hand, and no other make ran on its build folder.

=============================  ===========  ============================================
step                           ended        result
=============================  ===========  ============================================
partition to GDS               06:37        ``final.gds`` written
top to GDS                     08:25        ``final.gds`` written
``make signoff``               09:06        exit status 0
``make release``               09:24        exit status 0
=============================  ===========  ============================================

Repeatability
~~~~~~~~~~~~~

The third build repeats the second one. The final netlists of both levels (``6_final.v``) are equal
byte for byte to the second build's, and so is the partition's final DEF. The top's final DEF differs
from the second build's in one line only: the net ``clknet_2_2__leaf__15589__pair_4`` lists two of its
four register clock pins in the other order, with the same pins and the same routes. The figures
that ``signoff run --record`` wrote into ``runs/signoff.csv`` at both levels are equal to the second
build's, so the file did not change. Only the stage times differ (top ``5_2_route`` 1,898 s
against 1,491 s in the second build); that was not traced.

Results
~~~~~~~

Both levels passed their whole sign-off (partition 29 checks, top 30, both recorded) and all 17 own
checks passed, with the figures of the second build, which the table in section *Second build*
gives: top setup +0.181 ns and hold +0.095 ns, flat +0.180 and +0.067 ns, the top's clock
insertion 4.146 ns with a skew of 0.314 ns and a tree slew of 0.195 ns, the top's own logic idle at
13.0% and the whole block at 6.9%, the top's IR drop 0.348% on VDD and 0.337% on VSS, and no strict
antenna marker at either level. The top's DRC with the extra rules found no marker in 1,688 s.

.. code-block:: text

   SIGNOFF PASS dpe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elkins_dpe: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  ir           2 of 2 items passed, 468 s
   func   slow  clk    insertion 4.146 skew 0.314 branches 0.236 ports 0.093 pin slew 0.073 tree slew 0.195 (limit 0.400)
   IDLE POWER BLOCK PASS: top's own logic 13.0% and whole block 6.9% (limit 15%), standard cells only
   FLAT TIMING PASS func slow: setup 0.180 ns (u_capture_control.write_pipe[6]$_DFF_PN0_/Q -> _31460_/GATE, 0 endpoints below 0), ...
   FLAT TIMING PASS func fast: ... hold 0.067 ns (u_channel3/u_equalizer.out_data[3]$_DFF_PN0_/Q -> u_channel3/u_capture.g_bank[1].u_sram.u_macro/A_DIN[3], 0 endpoints below 0), ...
   elkins_dpe: 0 markers on 0 gate shapes, rule 200, 699 s on 2 threads
   dpe_channel: 0 markers on 0 gate shapes, rule 200, 271 s on 2 threads
   own: 17 passed, 0 failed

Release
~~~~~~~

``make release`` ran the release bars of both levels on these databases (``signoff run
signoff/LEVEL.toml --release -j 8 --out build/signoff/release_LEVEL``) from 09:06 to 09:24, and
compared the figures that the whole runs had recorded. The partition passed 30 checks and the top 31,
with nothing pending. The top's release DRC ran without the kit's extra rules, in 733 s, as a release
of over 10,000 cells runs it; the whole run above checked them with no marker. As in every run at
the top, the partition is a black box to its DRC and LVS, judged by the partition's own passed
report.

.. code-block:: text

   == release.dpe_channel
      | SIGNOFF PASS dpe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == release.elkins_dpe
      | SIGNOFF PASS elkins_dpe: 31 passed; not applicable: frozen, rebuilt, faults
   release: 2 passed, 0 failed

   PASS  record       22 of 22 items passed, 0 s
   PASS  drc          3 of 3 items passed, 733 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Pictures
~~~~~~~~

The layout picture (``python3 scripts/layout_picture.py build/elkins_dpe/final.gds
doc/images/elkins_dpe_1_2.png``, run with the KLayout Python) and the top's IR map (``python3
scripts/ir_map.py build/signoff/elkins_dpe/ir doc/images/elkins_dpe_ir_1_2.png --scale 9``) drawn
again from this build are equal byte for byte to those that the second build drew, so the files in
``doc/images`` were left as they are.

Not run
~~~~~~~

No floorplan under 64 rows was routed. CI does not build the layout; it runs the checks listed in
the README.


Second build
------------

The third build repeats this build's figures, so the table below holds for both, and the README
cites it.

Build
~~~~~

``make signoff`` ran from a fresh clone of commit ``846e274`` (the clock-gate taps of ``bb0b878`` and
the cumulative antenna step) with an empty build folder, from 00:59 on 2026-12-26, 8 threads pinned
for the partition and 6 for the top. It did not run through in one piece. The top's own stages
were redone from the same checkout three times, each time after a commit was pulled into it, and
the stage hashes redid only the stages whose scripts had changed:

#. The partition was built, its views written and its whole sign-off passed. The top stopped in
   ``5_6_eco_nets``: its slew repair after the hold repair read a net that a hold buffer had split
   from its stale global route (``RSZ-0074``, net ``_12792_``, three pins within 8 um).
#. Commits ``b9dadc6`` and ``b3a1f0c`` moved that repair into ``flow/elkins_dpe/eco_nets_last.tcl`` and
   let it judge wires estimated from the placement. ``make signoff`` redid ``5_4_eco_nets`` onward
   (``eco_nets.tcl`` had changed) and the partition's sign-off. The top's whole sign-off then failed
   ``electrical`` and ``slack`` on one buffer: that repair had split a net of
   ``u_ring_bridge.access_offset[0]`` with a ``sg13g2_buf_1`` whose routed net read 318.8 fF against
   300, and whose 1.48 ns of delay left two endpoints at -0.049 ns of setup. The run was stopped
   during the own checks.
#. Commit ``86068f9`` added the stage ``5_7_eco_drivers`` (``flow/elkins_dpe/eco_drivers.tcl``), which
   gives each net over its limit on the last pass's extracted routes a ``sg13g2_buf_16`` beside its
   driver. On its output ``signoff run --only electrical,slack`` found ``u_power_record1``'s
   ``A_ADDR[7]`` at 0.604 ns of slew against 0.5952: the stage's partition-edge diodes had added a
   seventh diode to that net, on a delay cell of the hold repair. The run was stopped again.
#. Commit ``328b756`` gave the stage the record macro inputs over their slew limit less 10 percent,
   and no partition-edge diodes. ``make signoff`` redid ``5_7_eco_drivers`` and everything after it,
   from 04:25: the top's final stages, both levels' whole sign-off and the own checks.

So the databases are those that a build of ``328b756`` from an empty folder gives, since every stage
that was not redone reads only files that no later commit changed, but they were not built by one
``make signoff`` of that commit from an empty folder. At a pinned thread count the stages repeat
exactly: the redone ``5_5_eco_nets.odb`` has the same MD5 sum as the first one (a copy of which had
been taken for a trial of the last pass), and the scratch build of the tree stage in run record
*Idle clock and cumulative antenna ratios of release 1.2* gave this build's global route to the
micron.

Results
~~~~~~~

Both levels passed their whole sign-off: the partition with 29 checks and the top with 30, both
recorded in ``runs/signoff.csv``. The top's DRC with the extra rules found no marker in 2,595 s. All
17 own checks passed, among them the clock reports, the idle power of both levels, the strict
antenna check of both levels (no marker) and the flat timing in both modes. ``make signoff`` ended
at 05:47 with exit status 0. ``make release`` was not run.

.. code-block:: text

   SIGNOFF PASS dpe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elkins_dpe: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 2595 s

   clock report: PASS (func slow clk: insertion 4.146, skew 0.314, branches 0.236, tree slew 0.195)
   top's own logic: idle 5.426 mW is 13.0% of workload 41.879 mW
   IDLE POWER BLOCK PASS: top's own logic 13.0% and whole block 6.9% (limit 15%), standard cells only
   FLAT TIMING PASS func slow: setup 0.180 ns (u_capture_control.write_pipe[6]$_DFF_PN0_/Q -> _31460_/GATE, 0 endpoints below 0), hold 0.304 ns (u_channel3/u_resampler.pair_sum[1][23]$_DFFE_PP_/Q -> u_channel3/u_coef_bank.staging[108]$_DFF_P_/SCD, 0 endpoints below 0), capacitance x1.12, 525 unannotated and 0 partially annotated drivers, 724654 cells linked
   FLAT TIMING PASS func fast: setup 2.976 ns (adc_valid -> _31478_/GATE, 0 endpoints below 0), hold 0.067 ns (u_channel3/u_equalizer.out_data[3]$_DFF_PN0_/Q -> u_channel3/u_capture.g_bank[1].u_sram.u_macro/A_DIN[3], 0 endpoints below 0), capacitance x0.88, 525 unannotated and 0 partially annotated drivers, 724654 cells linked

   elkins_dpe: 0 markers on 0 gate shapes, rule 200, 1000 s on 2 threads
   ANTENNA STRICT PASS
   own: 17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (build of record, ``259bdc7``)
     - release 1.2, first build (``315701b``, top from ``e9a7e63``)
     - release 1.2, second build (``328b756``)
   * - strip rows, die
     - 84 rows (317.52 um), 5,686,228 um2
     - 64 rows (241.92 um), 5,303,317 um2
     - the same
   * - strip utilization, placed cells and record macros
     - 33.3%
     - 43.8%
     - 43.9% ((376,706 + 159,440) / (5,044.80 x 241.92))
   * - global route overflow, wirelength
     - 0, 2,169,892 um
     - 0, 2,302,437 um
     - 0, 2,319,444 um
   * - routed wirelength (sign-off)
     - 1,754,387 um
     - 1,937,493 um
     - 1,948,334 um
   * - top whole sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, 29 of 30 (``electrical``)
     - SIGNOFF PASS, 30 checks, recorded
   * - top setup, hold (both modes), TNS
     - +0.175, +0.070 ns, 0
     - +0.219, +0.066 ns, 0
     - +0.181 (``u_capture_control.write_pipe[6]`` into the enable of clock gate ``_31460_``), +0.095 ns, 0
   * - flat timing, func slow setup and func fast hold
     - +0.175 ns, +0.067 ns
     - +0.219 ns, +0.066 ns
     - +0.180 ns, +0.067 ns (inside ``u_channel3``)
   * - top placed cells, cell area
     - 23,093, 373,674 um2
     - 23,268, 374,570 um2
     - 23,539, 376,706 um2
   * - top power, workload window
     - 200.1 mW
     - 198.5 mW
     - 197.8 mW
   * - top clock report, clk slow
     - insertion 4.087, skew 0.547, tree slew 0.302 ns
     - insertion 4.086, skew 0.290, tree slew 0.197 ns
     - insertion 4.146, skew 0.314, branches 0.236, tree slew 0.195 ns; every corner and mode passed
   * - idle ratio, top's own logic, whole block, partition
     - 13.2%, 7.0%, 4.9%
     - 16.5%, 7.8%, 4.9%
     - 13.0% (5.426 of 41.879 mW), 6.9% (11.832 of 172.087 mW), 4.9%
   * - top IR, VDD and VSS
     - 4.22 mV (0.352%), 4.52 mV (0.377%)
     - 4.18 mV (0.348%), 4.94 mV (0.411%)
     - 4.18 mV (0.348%), 4.05 mV (0.34%), both at the pins of ``u_channel0``
   * - partition IR
     - 1.13 mV (0.094%) on each rail
     - the same
     - the same
   * - both levels at 1.25 times the power-virus power, against 24 mV (2%)
     - 6.69 mV (0.56%) VDD, 7.06 mV (0.59%) VSS
     - 6.64 mV (0.55%), 7.59 mV (0.63%)
     - (1.13 + 4.18) x 1.25 = 6.64 mV (0.55%) VDD, (1.13 + 4.05) x 1.25 = 6.48 mV (0.54%) VSS
   * - DRC with the extra rules, top
     - no marker, 4,518 s
     - no marker, 2,010 s
     - no marker, 2,595 s
   * - LVS, top
     - clean
     - clean
     - clean
   * - strict antenna check, top
     - 18 markers, worst 209.59
     - 8 markers at 200.59, FAIL
     - no marker (1,000 s on 2 threads)
   * - scan chains, top
     - 2,424, 2,428, 2,428, 2,428, 117
     - the same
     - the same
   * - mutants and coverage, top
     - 29 of 30, 17 of 20; 99.8% lines and branches
     - the same
     - the same

The DRC run times are not comparable: release 1.1's ran beside the partition's release run, and the
release 1.2 runs beside the own checks.

Setup, hold and electrical
~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup fell from the first build's +0.219 ns to +0.181 ns, still over release 1.1's +0.175 ns. The
worst path now ends at a clock gate's enable: with its delay stages below the gate, the gate's clock
pin is clocked earlier by their delay, and the enable has that much less time (the trial in run record
*Idle clock and cumulative antenna ratios of release 1.2* read +0.426 ns at this stage against
+1.620 ns before, on placement parasitics). Hold rose from +0.066 to +0.095 ns with the third pass's
margin of 0.1 ns, and flat hold is +0.067 ns, on a path inside ``u_channel3`` that the top does not
touch. ``electrical`` passed all 19 items after the driver stage gave three nets a
``sg13g2_buf_16``: one over its capacitance and two record address inputs over 0.536 ns of slew.

Idle power
~~~~~~~~~~

The top's own logic idles at 13.0% against 16.5% in the first build and 13.2% in release 1.1: 5.426
mW in idle, 1.59 mW less than the first build, with 41.9 mW in the workload. The fix is the one traced
in run record *Idle clock and cumulative antenna ratios of release 1.2*; its trial read 13.1% on
routes before the ECO stages.

IR maps
~~~~~~~

The top's map is drawn with ``python3 scripts/ir_map.py build/signoff/elkins_dpe/ir
doc/images/elkins_dpe_ir_1_2.png --scale 9`` from this build, at the scale of the earlier maps; the
partition's map is the same as the first build's, since the partition did not change. Both rails'
worst points are now at the supply pins of ``u_channel0``, as in release 1.1, and the strip's worst
VSS point beside pair 1's macro in the first build is gone.

.. image:: ../doc/images/elkins_dpe_ir_1_2.png

.. image:: ../doc/images/dpe_channel_ir_1_2.png

The routed top of this build:

.. image:: ../doc/images/elkins_dpe_1_2.png

Not run
~~~~~~~

``make release`` was not run on the second build, for lack of time in the session. No floorplan
under 64 rows was routed.


First build
-----------

Build
~~~~~

``make signoff`` ran from a fresh clone of commit ``315701b`` with an empty build folder, from
19:44 on 2026-12-25, 8 threads pinned for the partition and 6 for the top. The partition was built,
its views written and its whole sign-off passed (29 checks, recorded). The top was built through
``5_4_eco_nets``, and a scratch build of the same sources, 20 minutes ahead, then showed that
``5_4_eco_nets`` put a net driver beside ``u_power_record1``'s ``A_DIN[30]``, which missed its hold
time by 0.073 ns at the fast corner. The run was stopped in ``5_5_eco_nets``, commit ``e9a7e63``
(hold repair in each net-repair pass, ``flow/elkins_dpe/eco_nets.tcl`` only) was pulled into the
same checkout, and the top was made again from its build folder: the stage hashes redid
``5_4_eco_nets`` and everything after it, and no earlier stage, since no earlier stage reads the
changed file. The top's whole sign-off and the own checks then ran as ``make signoff`` runs them
(``scripts/signoff.sh top`` beside ``scripts/signoff.sh own``), and ``make release`` followed. So the
top's databases are those that a clean build of ``e9a7e63`` gives, but they were not built by one
``make signoff`` of that commit from an empty folder.

Results
~~~~~~~

The partition repeated release 1.1 exactly: the same netlist figures, slack, power and drop, and
the same row in ``runs/signoff.csv``. The top's whole sign-off failed one check, ``electrical``, on
three slew pins, and one own check, the idle power of the top's own logic. Every other check of the
whole run passed (29 of 30), among them DRC with the extra rules (no marker, 2,010 s), LVS, IR and
the antenna check. Of the 17 own checks, 15 passed. The strict antenna check of the top found one
gate at a ratio of 200.59 against 200, which the repair, held 10 percent under the rule by OpenROAD's
count, read as passing. ``make release`` was not run, since the top is not signed off.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 110 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_power_record1.u_sram.u_macro/A_ADDR[1] 0.6798 ns (at most 0.5952), u_power_record1.u_sram.u_macro/A_ADDR[6] 0.6385 ns (at most 0.5952)
   SIGNOFF FAIL elkins_dpe (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

   top's own logic: idle 7.019 mW is 16.5% of workload 42.525 mW
   IDLE POWER BLOCK FAIL: top's own logic over 15%, standard cells only

   elkins_dpe: 8 markers on 2 gate shapes, rule 200, 727 s on 2 threads
   ANTENNA STRICT FAIL: 8 markers over the rule or without a ratio

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (build of record, ``259bdc7``)
     - release 1.2 build (``315701b``, top from ``e9a7e63``)
   * - strip rows, die
     - 84 rows (317.52 um), 5,064.96 x 1,122.66 um, 5,686,228 um2
     - 64 rows (241.92 um), 5,064.96 x 1,047.06 um, 5,303,317 um2
   * - strip utilization, placed cells and record macros
     - 33.3%
     - 43.8% ((374,570 + 159,440) / (5,044.80 x 241.92))
   * - global route overflow, wirelength
     - 0, 2,169,892 um
     - 0, 2,302,437 um (record macros open to the router)
   * - routed wirelength (sign-off)
     - 1,754,387 um
     - 1,937,493 um
   * - top whole sign-off
     - SIGNOFF PASS, 30 checks, recorded
     - SIGNOFF FAIL, 29 of 30 (``electrical``, 3 slew pins)
   * - top setup, hold (both modes)
     - +0.175, +0.070 ns
     - +0.219, +0.066 ns
   * - top TNS
     - 0
     - 0
   * - flat timing, func slow setup and fast hold
     - +0.175 ns, +0.067 ns
     - +0.219 ns (``u_ring_bridge.access_offset[8]`` into ``u_config_bus.access_rdata[7]``), +0.066 ns
       (``ring_in_data[3]`` into ``u_ring_node.in_data[3]``)
   * - top logic cells, placed cells, cell area
     - 17,236, 23,093, 373,674 um2
     - 17,236, 23,268, 374,570 um2
   * - top power, workload window
     - 200.1 mW
     - 198.5 mW
   * - top clock report, clk slow
     - insertion 4.087, skew 0.547, tree slew 0.302 ns
     - insertion 4.086 (registers 3.925 to 4.215), skew 0.290, branches 0.189, tree slew 0.197 ns; every
       corner and mode passed
   * - partition clock pin leads, slow
     - 2.347, 2.336, 2.399, 2.426 ns
     - 2.297, 2.304, 2.354, 2.414 ns (``u_channel3`` to ``u_channel0``)
   * - idle ratio, top's own logic, whole block, partition
     - 13.2%, 7.0%, 4.9%
     - 16.5% (7.019 of 42.525 mW), 7.8% (13.425 of 172.744 mW), 4.9%
   * - top IR, VDD
     - 4.22 mV (0.352%) at the pins of ``u_channel3``
     - 4.18 mV (0.348%) at the pins of ``u_channel0``
   * - top IR, VSS
     - 4.52 mV (0.377%) in the strip
     - 4.94 mV (0.411%) at ``clkbuf_0_trunk_44_regs`` (3,626.6, 896.2), beside pair 1's record macro
   * - partition IR
     - 1.13 mV (0.094%) on each rail
     - 1.13 mV (0.094%) on each rail
   * - both levels at 1.25 times the power-virus power
     - (1.13 + 4.22) x 1.25 = 6.69 mV (0.56%) VDD, (1.13 + 4.52) x 1.25 = 7.06 mV (0.59%) VSS
     - (1.13 + 4.18) x 1.25 = 6.64 mV (0.55%) VDD, (1.13 + 4.94) x 1.25 = 7.59 mV (0.63%) VSS, against
       24 mV (2%)
   * - DRC with the extra rules, top
     - no marker, 4,518 s
     - no marker, 2,010 s
   * - LVS, top
     - clean
     - clean
   * - strict antenna check, top
     - 18 markers on 4 gate shapes, worst 209.59, judged then against a bound of 220
     - 8 markers on the 2 gate shapes of the ``D`` input of ``u_power_unit.power_data[5]``, ratio
       200.59, judged against the rule of 200; FAIL
   * - scan chains, top
     - 2,424, 2,428, 2,428, 2,428, 117
     - 2,424, 2,428, 2,428, 2,428, 117
   * - mutants and coverage, top
     - 29 of 30, 17 of 20; 99.8% lines and branches
     - 29 of 30, 17 of 20; 99.8% lines and branches

The DRC run times are not comparable: release 1.1's ran beside the partition's release run, and
this one beside the own checks.

Setup
~~~~~

The top's setup margin rose from +0.175 to +0.219 ns. The worst path of release 1.1, from
``u_multiplier1.product[2]`` into ``u_energy1.carry``, lost 0.117 ns to coupling with the wire into
``u_channel3``'s ``dly_int[2]`` and 0.031 ns to the tree script's far-register step (run record *Setup
loss between the release 1.1 builds*). In release 1.2 pair 1's multiplier and accumulator stand east of
their own macro, away from the estimator's delay bus, and the same endpoint has +0.867 ns (from
``product[3]``). The worst path is now the ring bridge's offset register into the configuration bus's
read data (``u_ring_bridge.access_offset[8]`` into ``u_config_bus.access_rdata[7]``). The far-register
step itself was left as it is, so its 0.031 ns was not recovered separately.

Hold and electrical
~~~~~~~~~~~~~~~~~~~

The worst hold paths are an input port of the ring (``ring_in_data[3]`` into ``u_ring_node.in_data[3]``,
+0.0657 ns) and the power product into pair 1's macro (``A_DIN[23]``, +0.0689 ns), both within the
ECO's hold margin of 0.05 ns as the flow's extraction reads them (+0.068 ns). The three slew pins are
record address inputs of pair 1's macro: the record address now runs from the middle of the strip to
both macros, and the second net-repair pass left them on routes that no pass judged again.

A third net-repair pass (commit ``d890307``, ``5_6_eco_nets``, hold repaired to 0.1 ns) ran on a copy
of this build's ``5_5_eco_nets`` database. It gave three long nets a driver and inserted 34 hold
buffers, and the top's whole sign-off of that copy (``signoff run``, no record) gave hold +0.0993 ns
in both modes and no slew miss on the address pins, and passed every check it finished but
``electrical``; its DRC and LVS had not finished after 90 minutes and were stopped. ``electrical`` found
one new slew miss: a hold buffer left
``u_power_record1`` ``A_DIN[27]`` at 0.642 ns against 0.595. With ``repair_design`` after the hold
repair of that pass (commit ``6db61df``), a second copy passed ``electrical`` (19 of 19 items) and
``slack`` with setup +0.223 ns and hold +0.095 ns (``signoff run --only electrical,slack``). Its other
checks and the idle power were not run on it, and its strict antenna check found the same 8
markers at 200.59. The pass is in the flow from
``d890307`` on and has not been built from a clean checkout.

Idle power
~~~~~~~~~~

The top's own logic draws 7.019 mW in idle against 5.803 mW in release 1.1, and 42.5 against 44.1 mW
in the workload. Grouped by cell from the per-instance report of both builds (``build/own/power_block``),
the rise is in the clock tree that stays on in idle.

.. list-table::
   :header-rows: 1

   * - cells, idle power
     - release 1.1
     - release 1.2
   * - buffers of the trunk taps' trees (``clkbuf_*trunk*``)
     - 56, 1.392 mW
     - 91, 2.090 mW
   * - trunk buffers
     - 49, 1.352 mW
     - 55, 1.527 mW
   * - branch padding (``pad_buffer_*``, buffers and delay cells)
     - 191, 0.865 mW
     - 227, 1.075 mW
   * - clock gates
     - 44, 0.054 mW
     - 59, 0.082 mW
   * - registers
     - 2,293, 0.827 mW
     - 2,293, 0.826 mW

The ungated clock reaches 164 sinks on 16 of the trunk's taps, against 149 sinks on 12 taps in
release 1.1. The 15 clock gates split by pair stand among their registers along the whole strip, so
every tap now has sinks and gets a tree of its own, and each copy adds a branch head that is padded.
A trial of the tree stage on this build's placement, with the trunk at the registers' mean height
(876.96 um) and its nodes moved beside the macros' keep-outs, gave the same 16 taps and 91 tap-tree
buffers, and 52 trunk buffers and 200 padding cells instead of 55 and 227: the trunk's height in the
band is not the cause. A second trial stood each split gate's copies together at the centre of all their registers, so that
only the gated branches cross the strip: the ungated clock then reached 14 taps, the padding fell from
227 to 64 cells, and the tap trees took 97 buffers with three times the wire. Neither trial was routed,
and the idle power of neither was measured. The fix that the second build carries is traced and
tried in run record *Idle clock and cumulative antenna ratios of release 1.2*.

IR maps
~~~~~~~

The first build's worst VSS point was a trunk buffer beside pair 1's record macro
(``clkbuf_0_trunk_44_regs``, 3,626.6, 896.2 um). Its maps, drawn at the same scales, were replaced in
``doc/images`` by those of the second build.

Not run
~~~~~~~

``make release`` was not run on the first build. No floorplan under 64 rows was routed.
