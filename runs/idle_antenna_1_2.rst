Idle clock and cumulative antenna ratios of release 1.2
=======================================================

The first release 1.2 build (run record *Release 1.2 builds*) missed two own checks: the top's own
logic idled at 16.5% of its workload power against 15%, and one gate stood at a strict antenna ratio
of 200.59 against 200. This record traces both to their cause and gives the trials of the fixes
(commits ``bb0b878`` and ``846e274``) that were run before the second build.

Idle clock
----------

The idle power is the clock that still runs while every clock gate is closed. The tree below the
trunk was walked from the clock root on the first build's databases, with every clock gate taken as a
sink, and each buffer and delay stage on the way was counted (``4_1_cts.odb`` of the first build and of
the trial below, and the routed database of release 1.1 for its own count).

Two parts of the tree ran in idle without need:

- The tree builder gets each trunk tap as a root, with the tap's clock gates and ungated registers as
  its sinks. For the gates it builds a tree of its own, of three ``sg13g2_buf_16`` stages even for two
  or three gates. In the first build 28 builder buffers on the taps led only to clock gates.
- Every branch head, a clock gate among them, was padded at its input until its registers met the
  latest branch. A gate's padding therefore stood above the gate and ran in idle: 85 of the 187
  padding cells on the ungated tree led only to clock gates.

The fix (``flow/elkins_dpe/cts.tcl``, commit ``bb0b878``): the clock gates of each tap hang on a gate
tap, a buffer beside the tap's buffer on the same trunk net, which the tree builder is not given, so
the gates have no builder tree above them. A gate tap with more than eight gates is copied onto that
net, and the copy is a gate tap too. A clock gate's padding is put on its output, so that it stops
with the gate's registers. The first trial also padded the clock root with five stages (1.1 ns), which left the latest branch
1.2 ns after the target: a copied gate tap was not yet counted among the roots, so the branch walk ran
past it to the clock port. That was fixed
before the commit, and the branch means then came within 3.524 to 3.761 ns (first build 3.801 to
3.940 ns), against a target of 3.680 ns.

The trial ran the top's tree stage, the partitions' tree stage, global routing, detailed routing
and extraction on the first build's ``3_3_place`` database, in a scratch build folder, with the
partition's views of the first build:

.. list-table::
   :header-rows: 1

   * - ungated tree, after the tree stage
     - first build
     - trial
   * - builder buffers (``sg13g2_buf_16``)
     - 102
     - 41
   * - gate-tap buffers and their copy
     - 0
     - 12
   * - padding cells, ``sg13g2_buf_4`` and ``sg13g2_dlygate4sd3_1``
     - 146 and 41
     - 43 and 22
   * - trunk buffers
     - 55
     - 55

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - trial
   * - global route overflow, wirelength
     - 0, 2,302,437 um
     - 0, 2,319,444 um
   * - setup and hold after global routing (the flow's own report)
     - +0.063, +0.100 ns
     - -0.068 (``u_channel3/scan_en``), +0.100 ns; TNS -0.07 ns
   * - worst setup slack at a clock gate's enable, after the tree stage, placement parasitics
     - +1.620 ns
     - +0.426 ns
   * - idle of the top's own logic, ``scripts/idle_power_block.py``
     - 7.019 of 42.525 mW, 16.5% (final routes)
     - 5.419 of 41.428 mW, 13.1% (routes of ``5_2_route``, before the ECO stages)
   * - idle of the whole block
     - 7.8%
     - 6.9%

The trial's idle figure is from the routes of ``5_2_route``, with the ``5_2_route`` extraction, a
netlist written from that database, and the first build's partition netlist and SPEF. The stages
after it, which add hold buffers and drivers, were not run on the trial. A clock gate's enable now
meets a clock edge that is earlier by the padding, so its setup margin fell; the ECO stages repair
setup on routed parasitics. The clean build of ``846e274`` reproduced the trial's global route to the
same wirelength and slack.

Cumulative antenna ratios
-------------------------

In the first build the strict antenna check marked the ``D`` input of ``u_power_unit.power_data[5]``
(net ``net6070``) at 200.59, where OpenROAD's repair, held 10 percent under the rule, passed it.
``check_antennas -net net6070 -verbose`` on the final database gives the cause:

.. code-block:: text

   Layer: Metal2   Cumulative area ratio:    1.75   Required ratio:  200.00 (Cumulative area)
   Layer: Metal3   Cumulative area ratio:  193.43   Required ratio:  200.00 (Cumulative area)
   Layer: Metal4   Cumulative area ratio:  199.64   Required ratio:  200.00 (Cumulative area)
   Layer: Metal5   Cumulative area ratio: 1028.28   Required ratio: 56544.00 (Cumulative area)

The strict deck adds the pin's own Metal1 inside the cell (0.95), which OpenROAD leaves out, and
reads 200.59. ``repair_antennas -ratio_margin 10`` on the same database found no violation: the
margin is applied to the partial ratio, not to the cumulative one, so a net may stand at 199.64.
The driver's diffusion joins only on Metal5, which is why Metal5's required ratio is large and the
layers below are not protected.

The fix (``flow/elkins_dpe/cumulative_antennas.tcl``, commit ``846e274``): the last net-repair pass,
after its own antenna repair, reads ``check_antennas -verbose -report_file`` and puts a diode beside
every gate pin whose cumulative ratio on a layer stands over its required ratio less
``ANTENNA_MARGIN`` (10) percent, routes those nets again, and repeats until none is over, at most
``ANTENNA_ROUNDS`` times. The full report of the first build's top listed five such pins:

.. code-block:: text

   cumulative antenna: u_skew_estimator.u_multiplier_prompt.product\[16\]$_DFFE_PP_/D on _00695_, 182.92 on Metal3 against 200.00
   cumulative antenna: u_power_unit.input_data\[15\]$_DFFE_PP_/D on channel_out_data\[15\], 189.55 on Metal2 against 200.00
   cumulative antenna: place5970/A on power0\[7\], 194.93 on Metal4 against 200.00
   cumulative antenna: u_power_unit.power_data\[5\]$_DFFE_PP_/D on net6070, 199.64 on Metal4 against 200.00
   cumulative antenna: u_power_unit.bus1_data\[45\]$_DFFE_PP_/D on net7223, 196.04 on Metal4 against 200.00
   cumulative antennas: 0 gate pins over the rule less 10 percent
   1 rounds of diodes for cumulative antenna ratios

That is the log of the step in ``5_6_eco_nets`` on a copy of the first build's ``5_5_eco_nets``
database. The copy was then taken through ``6_final`` and the GDS merge, and the strict check passed
on its GDS:

.. code-block:: text

   elkins_dpe: 0 markers on 0 gate shapes, rule 200, 880 s on 2 threads
   ANTENNA STRICT PASS

The copy's sign-off was not run. The report reader is checked in CI on an excerpt of
the report (``tests/cases/cumulative_antennas.sh``): it must find ``net6070`` as the one pin over the
margin, and stop on a copy that lost that pin's cumulative ratio line.

A weakness seen on the way: in every antenna loop of the top's flow, ``repair_antennas`` returned true
after a round that found no violation, so each loop runs all ``ANTENNA_ROUNDS`` (3) rounds of detailed
routing. It costs time only, and was left as it is for the second build.
