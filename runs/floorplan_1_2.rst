Floorplan of release 1.2
========================

Release 1.2 shortens the top's strip from 84 to 64 rows (317.52 to 241.92 um), which takes the die
from 5,686,228 to 5,303,317 um2 (5,064.96 x 1,047.06 um). The 64-row target is the project's own
(README, section *Targets*); the locked die-area limit is unchanged. At 64 rows the release 1.1 pair of
record macros over ``u_channel3`` leaves a band of 50.58 um under them for 105 partition nets and
154 record nets, and a 64-row strip had overflowed there by about 22,000 (run record *Top placement*).
Each record macro now stands over a channel between partitions. The count per candidate site is in
the specification, section *Record macro sites*.

Each floorplan was judged at global route, on the placed and clock-tree database of the top's own
flow (``4_cts``), before any detailed route. A floorplan that overflowed was also routed by
``scripts/global_route_probe.tcl`` (five congestion iterations, congestion allowed, four threads) to
get its congestion report and guides in a few minutes. The demand maps were drawn from the guides by
``scripts/congestion_map.py``: white to blue is up to half of the adjusted tracks on the busiest
layer of a gcell, blue to red up to all of them, black over them, and grey outlines are the
partitions and macros.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (84 rows)
     - first (64 rows)
     - second (64 rows)
     - third (64 rows)
   * - record macro sites (x)
     - 4,051.68 and 4,488.48 um, side by side
     - 1,055.52 and 3,592.80 um, centred over channels 0 and 2
     - 1,105.44 and 3,642.72 um, clear of the output samples
     - as the second
   * - partition pins under each macro
     - 53 and 52 (105 under the pair)
     - 33 and 33
     - 27 and 27
     - 27 and 27
   * - bus stages, trunk
     - strip bottom, trunk at 831.6 um
     - strip bottom, trunk at 831.6 um
     - stacked down from the strip top, trunk at 820.26 um
     - as the second
   * - record macros in the global router
     - blocks
     - blocks
     - blocks
     - plain cells while the grid is built
   * - global route overflow
     - 0
     - 18,085 (Metal2 3,159, Metal3 10,157, Metal4 996, Metal5 3,773), probe; the flow's route had not
       converged after 134 extra iterations in 22 minutes and was stopped
     - 17,848 (Metal2 3,828, Metal3 10,000, Metal4 832, Metal5 3,188), probe
     - 0 on every layer, the flow's route
   * - wirelength
     - 2,169,892 um
     - 2,474,424 um, probe
     - 2,466,756 um, probe
     - 2,302,437 um
   * - setup at ``4_cts``, func slow
     - +0.105 ns
     - +0.295 ns
     -
     -
   * - setup and hold at ``5_1_global_route``, func
     - +0.159 ns, +0.101 ns
     -
     -
     - +0.487 ns, +0.088 ns

The timing figures are ``make timing-elkins_dpe`` at placement parasitics, one corner a session
(setup at the slow corner, hold at the fast one), on the build folders ``build/fp1`` (first),
``build/fp2`` (second and third) and the release 1.1 build of record's databases. The first floorplan
was built from the scripts of this release before they were committed, in a worktree of its own.

The worst endpoints behind those figures, from the same reports:

.. code-block:: text

   release 1.1, 5_1_global_route, func slow:  _31478_/GATE (sg13g2_slgcp_1)                        +0.159
   first, 4_cts, func slow:                   u_config_bus.access_rdata[11]$_DFFE_PP_/D           +0.295
   first, 4_cts, func fast (hold):            u_config_bus.access_rdata[6]$_DFFE_PP_/SCD          +0.083
   third, 5_1_global_route, func slow:        _31473__pair_5/GATE (sg13g2_slgcp_1)                +0.487
   third, 5_1_global_route, func fast (hold): u_power_unit.input_data[20]$_DFFE_PP_/SCD           +0.090

The worst setup endpoint of the third global route is the enable of a copy of a split power-unit clock
gate, whose enable net now reaches both pairs.

First floorplan
---------------

The macros stood centred over the channels east of ``u_channel0`` and ``u_channel2``, each
multiplier and its bus stages east of its macro. The congestion report put the strip's overflow in the
bands under both macros (horizontal, x = 1,000 to 1,400 and 3,400 to 4,000 um), and another 11,954 in
routes that the router had pushed over the partitions, where no track is free.

.. image:: ../doc/images/floorplan_1_2_first.png

Counting the guides at each macro's middle showed the cause. The band under pair 0's macro carried
139 nets and the one under pair 1's 148, of which 118 and 119 only passed the macro, while 22 and 50
crossed over it. The passing nets were the ADC lanes of ``u_channel1`` and ``u_channel3``, the lanes
from ``u_channel0`` and ``u_channel2``, whose output samples stood under the macros' west ends, the
configuration bus and the buffers that placement had put in the band. The bus stages stood at the
strip's bottom, at the band's height.

The placement also showed that the power unit's stage gates clock registers of both pairs, now
2.6 mm apart. The tree builder cloned five of them and left one clone with 32 loads and no tree, which
stopped the clock-tree stage. Each such gate is now split into one gate a group of registers before
the tree is built (``CLOCK_GATE_SPLIT_GAP``).

Second floorplan
----------------

Each macro moved 49.92 um east, so that its keep-out clears the west partition's output samples,
and the bus stages of every lane now stack down from the strip's top, where a bus passes a macro over
it. The trunk height lost a row offset that had put it 11.34 um up, inside the macros' keep-out. The
overflow hardly moved (17,848), and the congestion report put 2,549 of it over pair 1's macro, with a
capacity of 0 there.

.. image:: ../doc/images/floorplan_1_2_second.png

The global router's grid gives no Metal5 track over either record macro, although the macro's LEF
obstructs only Metal1 to Metal4. Two sessions on copies of the second floorplan's database, whose scripts
were not kept, located it. With all of the macro grid's Metal5 straps removed the overflow was 18,582, with the capacity over the macro still 0.
With the record macro's master typed as a plain cell, the gcells over pair 0's macro kept 14 of their
17 Metal5 tracks (the adjustment takes 3). The committed probe with ``PROBE_RECORD_MACROS=open`` ended with
no overflow and 2,298,412 um of wire. The global router blocks every layer
over a block macro. In release 1.1 no guide crossed either record macro, and the band of 84 rows
carried 311 passing nets at the middle of the west macro.

Third floorplan
---------------

The third global route is the second floorplan with the record macros typed as plain cells while the
global router builds its grid (``flow/elkins_dpe/record_routing.tcl``, used by the top's global route,
ECO and net-repair stages), and typed back as blocks at once. The detailed router reads the LEF's
obstructions and the grid's straps as they are. The flow's global route ended with no overflow on
any layer (usage Metal2 30.1%, Metal3 41.2%, Metal4 8.0%, Metal5 33.9%), and its timing repair left
+0.063 ns of setup and +0.100 ns of hold on the flow's constraints.

.. image:: ../doc/images/floorplan_1_2_third.png

For comparison, release 1.1's global route:

.. image:: ../doc/images/floorplan_1_1_global_route.png

Not run
-------

No floorplan of fewer than 64 rows was routed. The first floorplan was not routed again with the
macros as plain cells, so the effect of its site and stage changes alone on an open router is not
separated. Whether the detailed router routes as cleanly over the macros as the global route
predicts is shown by the release build (run record *Release 1.2 builds*).
