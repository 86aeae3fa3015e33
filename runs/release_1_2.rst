Release 1.2 build
=================

Release 1.2 shortens the top's strip to 64 rows, with each record macro over a channel between
partitions (run record *Floorplan of release 1.2*), gives the partition abstract its per-layer
antenna figures and holds the top's antenna repair 10 percent under the rule (run records
*Hand-off LEF antenna figures and supply pins* and *Antenna ratios with a diode counted from its
joining layer*), and writes the sign-off configuration's supply taps from the floorplan. The RTL,
the testbench, the partition's flow and the locked limits are those of release 1.1.

Build
-----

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
-------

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
-----

The top's setup margin rose from +0.175 to +0.219 ns. The worst path of release 1.1, from
``u_multiplier1.product[2]`` into ``u_energy1.carry``, lost 0.117 ns to coupling with the wire into
``u_channel3``'s ``dly_int[2]`` and 0.031 ns to the tree script's far-register step (run record *Setup
loss between the release 1.1 builds*). In release 1.2 pair 1's multiplier and accumulator stand east of
their own macro, away from the estimator's delay bus, and the same endpoint has +0.867 ns (from
``product[3]``). The worst path is now the ring bridge's offset register into the configuration bus's
read data (``u_ring_bridge.access_offset[8]`` into ``u_config_bus.access_rdata[7]``). The far-register
step itself was left as it is, so its 0.031 ns was not recovered separately.

Hold and electrical
-------------------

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
----------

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
and the idle power of neither was measured, so the fix is still open.

IR maps
-------

The maps are drawn with ``python3 scripts/ir_map.py FOLDER OUTPUT --scale MV`` from this build's ``ir``
folders at the scales of the earlier maps (partition 1.6 mV, top 9 mV), and ring the worst point of
each rail. The partition's map is the same file as release 1.1's. The strip carries six TopMetal2
strap pairs instead of eight, and the VSS worst point moved to a trunk buffer beside pair 1's macro.

.. image:: ../doc/images/elkins_dpe_ir_1_2.png

.. image:: ../doc/images/dpe_channel_ir_1_2.png

The routed top:

.. image:: ../doc/images/elkins_dpe_1_2.png

Not run
-------

``make release`` was not run. The hold, electrical and idle fixes were not built from a clean
checkout. No floorplan under 64 rows was routed.
