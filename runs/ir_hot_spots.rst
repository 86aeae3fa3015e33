Static IR drop, hot spots and grid changes
==========================================

Static drop is judged by the sign-off's ``ir`` check at typ_1p20V_25C with the activity of
``test=workload``. The partition is fed at its TopMetal1 pins and the top at its twelve TopMetal2 taps.
The figures before the changes come from the partition's fifth whole sign-off run (sources of commit
``d92f1a3``) and the top's fifth run (sources of commit ``75d40c8``). The voltage files of the top's
first run, from which elkins_dpe_ir_first.png was drawn, have since been overwritten by later runs,
so the top's map before the changes is drawn from the fifth run, which reads within 0.02 mV of the
first.

Hot spots before the changes
----------------------------

The top reports each partition as one node at the centre of its supply pins, so the partition rows
below give the drop of the top's grid at those pins.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - place (um)
     - drop (mV)
     - what lies there
   * - ``dpe_channel``
     - VSS
     - 1,227, 204
     - 1.57
     - east end of the first VSS rail above the lower capture macro, in the capture stack's channel
   * - ``dpe_channel``
     - VSS
     - 1,074, 204
     - 1.32
     - the same rail, beside the channel buffers
   * - ``dpe_channel``
     - VDD
     - 7, 730
     - 1.19
     - west core edge, 57 um from the nearest VDD strap
   * - ``elkins_dpe``
     - VDD
     - 4,449, 403 and the three other partitions at y = 403
     - 8.46, 8.29, 8.29, 8.21
     - supply pins of ``u_channel3``, ``u_channel0``, ``u_channel2`` and ``u_channel1``
   * - ``elkins_dpe``
     - VSS
     - 603, 403 and the three other partitions
     - 8.20 to 8.06
     - supply pins of the four partitions
   * - ``elkins_dpe``
     - VSS
     - 2,591, 806
     - 6.00
     - south edge of the strip above the channel between ``u_channel1`` and ``u_channel2``, among the
       partitions' clock delay buffers
   * - ``elkins_dpe``
     - VDD
     - 2,972, 802
     - 5.65
     - south edge of the strip, among partition clock buffers and the power unit's input registers
   * - ``elkins_dpe``
     - VDD, VSS
     - 2,907, 802 and 3,775, 836
     - 5.62, 5.26
     - power unit registers, the second of them in the multiplier ``u_multiplier1``
   * - ``elkins_dpe``
     - VDD, VSS
     - 4,920, 922 and 4,231, 896
     - 4.40, 4.74
     - supply pins of the power-record macros

Causes
------

At the top, the only upright metal over the partition row is the partitions' own TopMetal1 pins,
sixteen a rail and 2.2 um wide. The south taps feed them from the strap at y = 23 um through one
column of four TopVia2 cuts at each crossing, and each partition's 23 mA climbs about 380 um along
these pins to their centre. The north taps reach the row only through the single pair of 4 um
TopMetal1 straps in each channel. The south edge of the strip lies 290 um from the north taps, at the
far end of 4 um TopMetal1 straps.

In the partition, the VSS rail at y = 203.9 um touches the 5 um halo that the SRAM grid keeps above the
lower capture macro, and pdngen places no rail stack inside that halo. That rail had no stack over the
whole channel and was fed from its west end, 230 um of Metal1 away. The west edge had no VDD strap
within 57 um, and the east edge, where the capture stack ends, no VSS strap within 73 um.

Changes
-------

.. list-table::
   :header-rows: 1

   * - level
     - change
     - script
   * - ``dpe_channel``
     - TopMetal1 straps, which are the supply pins, from 2.2 to 8.8 um; rail stacks held at five cuts
       a row
     - flow/dpe_channel/config.mk, flow/scripts/pdn.tcl
   * - ``dpe_channel``
     - one more VDD strap at the west end (x = 12.1 um) and VSS strap at the east end (x = 1,224.3 um),
       found from the macros' extent
     - flow/scripts/pdn.tcl
   * - ``dpe_channel``
     - SRAM grid halo 4 um in y instead of 5 um, so that the first rail beyond each macro gets its stacks
     - flow/scripts/pdn.tcl
   * - ``elkins_dpe``
     - TopMetal1 straps from 4 to 8 um, TopMetal2 straps from 8 to 12 um at 6 um spacing, which keeps
       the outermost straps centred on the taps; rail stacks held at ten cuts a row
     - flow/elkins_dpe/config.mk, flow/elkins_dpe/pdn.tcl
   * - ``elkins_dpe``
     - the channel pair centred in the channel (it was 2 um off centre, which with 8 um straps cost the
       VDD strap in every channel)
     - flow/elkins_dpe/pdn.tcl

The wider partition pins take 24 TopVia2 cuts at each of 1,292 crossings a rail instead of 4 cuts at
1,280. The taps are where they were.

Results
-------

Both levels were rebuilt in one build folder: the partition from its PDN stage with
``make final-dpe_channel NUM_CORES=4`` at commit ``39bdd74`` (build A, without the halo change), then
the top with ``make final-elkins_dpe TOP_THREADS=3`` at commit ``241094f`` on build A's views. Each was
judged with ``signoff run signoff/NAME.toml --only ir,grid,timing``. Build A cleared the west VDD spot
but left the capture channel's VSS spot as it was, which led to the halo change. The partition with
that change (build B) was built afterwards from a copy of the sources with ``NUM_CORES=1`` and judged
the same way. Its supply pins are those of build A, so the top's grid and drop hold for it, but the top
was not rebuilt on its views.

.. list-table::
   :header-rows: 1

   * - level and rail
     - before (mV)
     - after (mV)
     - limit (mV)
   * - ``dpe_channel`` VDD
     - 1.19
     - 1.00 (build A), 1.00 (build B)
     - 9.6
   * - ``dpe_channel`` VSS
     - 1.57
     - 1.58 (build A), 1.04 (build B)
     - 9.6
   * - ``elkins_dpe`` VDD
     - 8.46 at the partition pins
     - 3.59 at the stream registers by the east edge (0.27 at the partition pins)
     - 9.6
   * - ``elkins_dpe`` VSS
     - 8.20 at the partition pins
     - 3.29 beside ``u_power_record0`` (0.27 at the partition pins)
     - 9.6

The total drop of a rail is taken as the partition's worst drop plus the top's worst drop anywhere,
times 1.25, which is larger than the drop that any one cell sees. Static drop is linear in current, so the 1.25 times larger power of the
requirement scales both levels' drops alike. The strip's own cells see only the top's drop, which is
smaller than this sum.

.. list-table::
   :header-rows: 1

   * - rail
     - before, at 1.25 times the workload power
     - after, at 1.25 times the workload power
     - limit
   * - VDD
     - (1.19 + 8.46) x 1.25 = 12.1 mV (1.01%)
     - (1.00 + 3.59) x 1.25 = 5.7 mV (0.48%)
     - 24 mV (2%)
   * - VSS
     - (1.57 + 8.20) x 1.25 = 12.2 mV (1.02%)
     - (1.04 + 3.29) x 1.25 = 5.4 mV (0.45%)
     - 24 mV (2%)

Setup and hold stay closed at both levels. The top's rebuild fails two other timing checks, which
the fifth run had passed.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, build A
     - partition, build B
     - top
   * - setup slack, slow corner
     - +0.821 ns
     - +0.779
     - +0.008 ns
   * - hold slack, fast corner
     - +0.043 ns
     - +0.042
     - +0.060 ns
   * - other timing checks
     - pass
     - pass
     - electrical fails (slew 0.619 ns against 0.595 ns on ``u_power_record1`` ``A_ADDR[3]``, 300.9 fF
       against 300 fF on ``u_power_unit.power_data[27]``), clocks fails (port-register skew 0.658 ns
       against 0.5 ns, ``u_power_unit.stream_valid``)

Clock buffers in the hot spots
------------------------------

The strip's hot spots at its south edge hold clusters of clock buffers, all ``sg13g2_buf_16``. They were
not moved, because placement and the clock tree are outside this change.

.. list-table::
   :header-rows: 1

   * - area (um)
     - what lies there
     - clock buffers before
     - clock buffers after
   * - 2,500 to 2,650, 780 to 830
     - above the channel between ``u_channel1`` and ``u_channel2``
     - 34
     - 13
   * - 2,900 to 3,000, 780 to 830
     - above ``u_channel2``, power unit input registers
     - 27
     - 16
   * - 3,700 to 3,900, 780 to 950
     - power unit and multipliers, west of the record macros
     - 52
     - 60

Maps
----

Each map shows VDD above VSS on the same scale before and after, with the worst point of each rail
ringed. They were drawn with ``python3 scripts/ir_map.py FOLDER OUTPUT --scale MV`` from the
sign-off's ir folder of each run named below.

.. list-table::
   :header-rows: 1

   * - map
     - data
     - scale
   * - doc/images/dpe_channel_ir_before.png
     - the partition's fifth whole sign-off run, sources of commit ``d92f1a3``
     - 0 to 1.6 mV
   * - doc/images/dpe_channel_ir_after.png
     - build B's run of this record, sources of commit ``241094f`` with the halo change
     - 0 to 1.6 mV
   * - doc/images/elkins_dpe_ir_before.png
     - the top's fifth sign-off run, sources of commit ``75d40c8``
     - 0 to 9 mV
   * - doc/images/elkins_dpe_ir_after.png
     - the top's run of this record, sources of commit ``241094f``
     - 0 to 9 mV

.. image:: ../doc/images/elkins_dpe_ir_before.png

.. image:: ../doc/images/elkins_dpe_ir_after.png

.. image:: ../doc/images/dpe_channel_ir_before.png

.. image:: ../doc/images/dpe_channel_ir_after.png

Not checked
-----------

Only ir, grid and timing were run. DRC, LVS, routing, antennas, power and the other checks were not
run on these builds. The top was not rebuilt on build B's views, and flat timing across the levels
was not run. The electrical and clocks misses of the top stand open. The clock buffer clusters were
not spread, since placement and the clock tree were not changed here.

Release build
-------------

The fourth ``make signoff`` run (clean checkout of commit ``9bcada7``, run record *make signoff from a
clean checkout*) judged both levels with the whole sign-off, ``ir`` included, on the grid of these
changes. Its maps, at the scales of the maps above, are doc/images/dpe_channel_ir_release.png (0 to
1.6 mV) and doc/images/elkins_dpe_ir_release.png (0 to 9 mV), drawn with ``scripts/ir_map.py`` from
that run's ir folders. The places are sign-off's, at the worst cell; the map marks the worst point of
its own grid.

.. list-table::
   :header-rows: 1

   * - level and rail
     - worst drop (mV)
     - place (um)
     - what lies there
   * - ``dpe_channel`` VDD
     - 1.21 (0.10%)
     - 789, 601
     - the clock root buffer ``clkbuf_0_data_clk``, between the SRAM stacks
   * - ``dpe_channel`` VSS
     - 1.17 (0.10%)
     - 677, 605
     - the clock delay buffer ``delaybuf_74_clk``, beside the same root
   * - ``elkins_dpe`` VDD
     - 4.83 (0.40%)
     - 5,053, 946
     - east core edge, at the leaf clock buffer ``clkbuf_5_12__f__15988_`` among the stream output
       registers
   * - ``elkins_dpe`` VSS
     - 4.25 (0.35%)
     - 4,437, 896
     - the placement buffer ``place8493`` beside ``u_power_record0``

At 1.25 times the workload power the sum of both levels is (1.21 + 4.83) x 1.25 = 7.6 mV (0.63%) on
VDD and (1.17 + 4.25) x 1.25 = 6.8 mV (0.56%) on VSS, against 24 mV (2%). The top's drop rose from
3.59 and 3.29 mV in the build of the table above, because the power is now taken over the
power-virus window (196.5 mW against the whole run's average) and the top was rebuilt on the
partition with the slew ECO.

.. image:: ../doc/images/elkins_dpe_ir_release.png

.. image:: ../doc/images/dpe_channel_ir_release.png

Three of the four worst points sit on clock buffers: the partition's clock root and its delay buffers,
and a leaf buffer at the top's east edge. The clock buffers were not spread, since the drops are an
eighth (partition) and a half (top) of each level's 0.8% limit; this stands as a known weakness of the
grid and the tree together.

Release 1.1 build
-----------------

Release 1.1 was built twice (run record *Release 1.1 build*): first by ``make signoff`` on
``edf3fe7``, then on ``259bdc7``, the build of record, whose top differs only in its placement and
tree scripts. Both carry the gapless record sequence, so the power-virus window accesses every record
macro in every cycle, and the partition's clock buffers are spread (run record *Clock buffer spread
at the IR worst points*). The partition repeated exactly in the second build. The maps of the build
of record, at the fixed scales above, are doc/images/dpe_channel_ir_1_1.png and
doc/images/elkins_dpe_ir_1_1.png; the first build's top map is doc/images/elkins_dpe_ir_1_1_first.png.

.. list-table::
   :header-rows: 1

   * - level and rail
     - release 1.0
     - release 1.1, first build
     - release 1.1, build of record
   * - ``dpe_channel`` VDD
     - 1.21 mV at the clock root buffer ``clkbuf_0_data_clk`` (789, 601)
     - 1.13 mV at the clock delay buffer ``delaybuf_13_clk`` (781, 549)
     - the same
   * - ``dpe_channel`` VSS
     - 1.17 mV at the clock delay buffer ``delaybuf_74_clk`` (677, 605)
     - 1.13 mV at the flop ``u_resampler.scaled[14]`` (660, 620)
     - the same
   * - ``elkins_dpe`` VDD
     - 4.83 mV at the leaf clock buffer ``clkbuf_5_12__f__15988_`` (5,053, 946)
     - 4.22 mV at the supply pins of ``u_channel3`` (4,410, 403)
     - 4.22 mV at the supply pins of ``u_channel3`` (4,410, 403)
   * - ``elkins_dpe`` VSS
     - 4.25 mV at ``place8493`` beside ``u_power_record0`` (4,437, 896)
     - 4.49 mV at ``_24467_`` (3,798, 941), in the strip
     - 4.52 mV at (3,799, 941), in the strip, where ``scripts/ir_map.py`` names a filler cell

The partition's power rose from 36.1 to 36.5 mW and the top's from 196.5 to 200.2 mW (first build)
and 200.1 mW (build of record). Both partition rails dropped, and the partition's VSS worst point left
the clock tree; the VDD worst point is still a clock delay buffer, at 1.13 mV. The top's worst VDD
point moved from the east-edge leaf buffer to the grid under partition 3, and its VSS point to the
strip. At 1.25 times the power-virus power both levels together give, in the build of record,
6.69 mV (0.56%) on VDD and 7.06 mV (0.59%) on VSS against 24 mV (2%).

.. image:: ../doc/images/elkins_dpe_ir_1_1.png

.. image:: ../doc/images/dpe_channel_ir_1_1.png
