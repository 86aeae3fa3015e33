Antenna ratios with a diode counted from its joining layer
==========================================================

Sign-off's ``antenna`` check reads the router's view, in which the partition abstract carries no
antenna values, and the kit's antenna deck credits a protection diode to a gate on every layer once
any layer joins them. A net whose diode only a higher metal reaches then passes, although the charge
on its lower layers builds up before that metal exists. ``scripts/antenna_strict.py`` writes a copy
of the kit's deck at run time, in the build folder, in which a diode counts on a layer only if it is
joined to the gate at or below that layer, runs it on a level's GDS and reads every marker. It fails
on a cumulative metal ratio over the kit's rule of 200, on any via, poly or contact marker, and on
any report that it cannot read. Up to release 1.1 it allowed 220, as sign-off's guide to this deck
does. With ``--report`` it judges an existing report without running KLayout. It runs in the own
checks of ``make signoff``.

The bad input ``tests/cases/antenna_plate.py`` (run by ``tests/cases/antenna_plate.sh`` in
``make ci``) draws a gate of 0.065 um2 with a 19.5 um2 Metal1 plate, ratio 300, whose diode joins
only on Metal2. The kit's deck passed it with no marker; the strict check failed it on Metal1 to
TopMetal2, seven markers at ratio 300, with the bound of 220 and again with the rule as the bound
(4 s).

.. list-table::
   :header-rows: 1

   * - GDS
     - markers
     - time
   * - partition of the second ``make signoff`` run (sources of ``be846c2``), inside the top's GDS
     - one gate in ``dpe_channel`` at (471.42, 231.18) at ratio 200.47 on Metal4 to TopMetal2, within
       the bound
     - about 16 min on 2 threads, beside other runs
   * - partition GDS, third ``make signoff`` run (sources of ``fe24dc5``)
     - none
     - 304 s on 2 threads
   * - top GDS with the partitions, third ``make signoff`` run (sources of ``fe24dc5``)
     - none
     - 1,090 s on 2 threads, beside the top's sign-off
   * - partition GDS, fourth ``make signoff`` run, the release build (sources of ``9bcada7``)
     - none
     - 288 s on 2 threads, in the own checks
   * - top GDS with the partitions, release build
     - none
     - 887 s on 2 threads, in the own checks

The partition's ECO stage changed between those builds (upsized buffers of ``397f809``), and the net
at 200.47 is not in the later GDS. The runs of the third build were made by hand with
``python3 scripts/antenna_strict.py --gds GDS --top NAME --threads 2`` before the check joined the own
checks; those of the release build ran in its own checks.

Release 1.2: no marker over the rule
------------------------------------

The release 1.1 top's report holds 18 markers on four gate shapes of two nets, all between 200 and
220, so the check passed. Neither net touches a partition pin:

.. list-table::
   :header-rows: 1

   * - gate
     - net and driver
     - strict ratio
     - OpenROAD, cumulative at Metal4
   * - ``u_power_record0`` macro, inner gate of ``A_DIN[11]`` at (4,178.3, 925.3)
     - ``net8525``, ``place8525`` 426 um west
     - 209.59 (Metal3 209.20)
     - 199.41
   * - ``D`` of ``u_adc_pipeline.channel_data[24]`` at (1,797.6, 804.2)
     - ``u_adc_pipeline.bus_data[24]``, a register 883 um west
     - 200.26
     - 199.30

Both nets stood just under the rule in OpenROAD's count, and no diode joins them below Metal5. The
macro pin's LEF gives 1.794 um2 of partial Metal2 for 0.20085 um2 of gate, 8.9 units of ratio that
OpenROAD leaves out, and the deck reads about one unit more than OpenROAD on the register's net.

A test on the release top showed what OpenROAD counts. With the new partition view loaded under the
top's DEF, ``check_antennas`` examined the partition's input pins for the first time (they had no gate
area before). On ``u_channel3/cfg_addr[11]`` (``net9764``), with its edge diode disconnected, the
cumulative ratio at Metal4 was 16.45 with the view's figures, the same as with the gate area alone and
the same again after 30 um2 of partial metal on Metal2 and Metal4 were added to the pin by hand. The
partition's own 2.98 um2 on that net would add 27.3. OpenROAD 26Q2 therefore counts a macro pin's
``ANTENNAGATEAREA`` and ignores its ``ANTENNAPARTIALMETALAREA``, so the view's figures cannot make the
top's repair count the whole net.

The flow works around it in two ways. Every repair (global route, detailed route and both ECO stages)
now runs ``repair_antennas -ratio_margin $ANTENNA_MARGIN`` with ``ANTENNA_MARGIN = 10``, so nets are
held at 180, and the rounds after detailed routing go on while that repair still finds a net, where
before they started only on a violation of the rule. The edge-diode procedure reads the partial areas
of every macro in ``ADDITIONAL_LEFS``, prints the most that a partition input's own metal adds (59.4,
on ``rec_addr[3]``), keeps a diode beside every partition input as before, and adds one beside any
other macro input whose own metal adds more than the margin's 20 units. On the release top those are
the nine address pins and the clock pin of each record macro (20 diodes). Inputs tied by a tie cell
are left out.

``repair_antennas`` in a session that only reads a routed database found no net even at a margin of
90, so the margin was judged with ``check_antennas`` on a copy of the technology LEF whose cumulative
rule is 180:

.. list-table::
   :header-rows: 1

   * - release 1.1 top, routed
     - at the rule of 200
     - at 180
   * - nets flagged by ``check_antennas``
     - 0
     - 9, both nets above among them
   * - strict check (bound 220, then 200)
     - pass, 18 markers
     - fail, 18 markers over the rule

The other seven nets at 180 join only cells of the top's own logic, and none touches a partition.

Not checked
~~~~~~~~~~~

No top was routed with the margin, so whether nine or so more diodes clear both nets, what they cost
in the band under the record macros, and the strict check on a new GDS are all still open. The diode
beside a partition input shields the partition's gates only where the top joins it to the pin at
Metal4 or below, which was not checked net by net. The diodes on the record macros' clock pins add
load to their clock nets after the tree is built, and timing was not run again.
