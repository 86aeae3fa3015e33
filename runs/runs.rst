Runs
====

One row per run that decided something. Slack is at the slow corner in ``func`` with 250 ps of
uncertainty and 5% OCV, hold at the fast corner. Overflow is the global router's total, DRC the
detailed router's markers, area the placed standard cells.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis
     - dpe_channel
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 255,660 logic
     - trial_synthesis.rst
   * - coefficient channel 40 um
     - dpe_channel
     - global route
     - 
     - 
     - 
     - 706
     - 
     - 
     - partition_first_pass.rst
   * - first full pass
     - dpe_channel
     - GDS
     - +0.012 (global route)
     - 0.00
     - -0.03 (own extraction)
     - 0
     - 0
     - 309,012 placed
     - partition_first_pass.rst
   * - first placements
     - elkins_dpe
     - placement
     - -0.70
     -
     -
     -
     -
     -
     - top_placement.rst
   * - bus stages fixed, buffer chains removed
     - elkins_dpe
     - placement
     - +0.087
     - 0.000
     - -0.77 (not repaired)
     -
     -
     - 22,405 cells
     - top_placement.rst
   * - first whole sign-off
     - dpe_channel
     - GDS, sign-off
     - -0.094
     - -0.182
     - -0.033
     - 0
     - 8,731 min-area (lost patches)
     - 345,560
     - partition_signoff_first.rst
   * - tree balanced against SRAM clocks, hold repaired
     - dpe_channel
     - GDS, sign-off
     - +0.444
     - 0.000
     - +0.044
     - 0
     - see pending (stale GDS)
     -
     - partition_signoff_first.rst
   * - slew-margined repair, GDS from the final database
     - dpe_channel
     - GDS, sign-off
     - +0.714
     - 0.000
     - +0.046
     - 0
     - 0
     - 337,320
     - partition_signoff.rst
   * - ECO on the routed database, buf_1 and buf_2 barred
     - dpe_channel
     - GDS, SIGNOFF PASS
     - +0.688
     - 0.000
     - +0.043
     - 0
     - 0
     - 337,478
     - partition_signoff.rst
   * - first routed top
     - elkins_dpe
     - GDS, sign-off without drc
     - +0.017 (views)
     - 0.000
     - -0.019
     - 0
     - 0
     -
     - top_signoff_first.rst
   * - register groups, views on extracted wires, scan enable budget
     - elkins_dpe
     - GDS, sign-off
     - -0.372
     - -1.91
     - met
     - 0
     - 0
     - 374,245
     - top_signoff_second.rst
   * - net ECO stage, delay buffers of late registers taken out
     - elkins_dpe
     - GDS, sign-off without a DRC verdict
     - +0.069
     - 0.000
     - +0.055
     - 0
     - 0
     -
     - top_signoff_final.rst
   * - chains end on a flop with a reset
     - dpe_channel
     - GDS, timing, crossings and equiv
     - +0.974
     - 0.000
     - +0.041
     - 0
     - 0
     - 337,636
     - scan_chain_ends.rst
   * - SRAM clock nets of the first rebuild taken from across the strip
     - elkins_dpe
     - global route, stopped
     - -2.642 (clock tree)
     -
     -
     - not removed
     -
     -
     - scan_chain_ends.rst
   * - chains end on a flop with a reset, SRAM clock nets within 200 um
     - elkins_dpe
     - GDS, timing (clocks and electrical fail), crossings and equiv
     - +0.062
     - 0.000
     - +0.079
     - 0
     - 0
     -
     - scan_chain_ends.rst
   * - designed top clock tree, padded gate branches
     - elkins_dpe
     - GDS, timing checks of sign-off
     - +0.289
     - 0.000
     - +0.073
     - 0
     - 0
     -
     - top_clock_tree.rst
   * - record macros off pad stages, root buffer renamed
     - elkins_dpe
     - GDS, timing checks of sign-off
     - +0.419
     - 0.000
     - +0.071
     - 0
     - 0
     -
     - top_clock_tree.rst
   * - wider partition pins and end straps (build A)
     - dpe_channel
     - GDS, ir, grid and timing
     - +0.821
     - 0.000
     - +0.043
     -
     -
     -
     - ir_hot_spots.rst
   * - SRAM grid halo 4 um (build B)
     - dpe_channel
     - GDS, ir, grid and timing
     - +0.779
     - 0.000
     - +0.042
     -
     -
     -
     - ir_hot_spots.rst
   * - wider TopMetal1 and TopMetal2 straps, on build A
     - elkins_dpe
     - GDS, ir, grid and timing
     - +0.008
     - 0.000
     - +0.060
     -
     -
     -
     - ir_hot_spots.rst
   * - make signoff from a clean checkout, first run
     - both
     - top GDS merge, stopped
     - +0.311 (top, 6_final)
     - 0.00
     - +0.066
     - 0
     - 0
     -
     - make_signoff.rst
   * - make signoff, second run: strip rows broken, designed top tree, grid changes, chain ends
     - elkins_dpe
     - GDS, whole sign-off (levels and record fail)
     - +0.203
     - 0.000
     - +0.054
     - 0
     - 0
     - 364,907
     - make_signoff.rst, top_drc.rst
   * - make signoff, second run
     - dpe_channel
     - GDS, whole sign-off (electrical and record fail)
     - +0.715
     - 0.000
     - +0.041
     - 0
     - 0
     - 337,611
     - make_signoff.rst
   * - slew ECO on the extracted wires at the slow corner
     - dpe_channel
     - GDS, whole sign-off PASS, recorded
     - +0.955
     - 0.000
     - +0.045
     - 0
     - 0
     - 338,983
     - make_signoff.rst
   * - make signoff, third run (top on the slew-ECO partition)
     - dpe_channel
     - GDS, whole sign-off PASS, recorded; release PASS
     - +0.955
     - 0.000
     - +0.045
     - 0
     - 0
     - 338,983
     - make_signoff.rst
   * - make signoff, third run
     - elkins_dpe
     - GDS, whole sign-off (electrical fails: one flop output at 304.6 fF)
     - +0.450
     - 0.000
     - +0.022
     - 0
     - 0
     - 371,760
     - make_signoff.rst, antenna_strict.rst
   * - make signoff, fourth run: release build, second net-repair pass
     - dpe_channel
     - GDS, whole sign-off PASS, recorded; release PASS
     - +0.955
     - 0.000
     - +0.045
     - 0
     - 0
     - 338,983
     - make_signoff.rst
   * - make signoff, fourth run: release build
     - elkins_dpe
     - GDS, whole sign-off PASS, recorded; release PASS
     - +0.450
     - 0.000
     - +0.022
     - 0
     - 0
     - 371,803
     - make_signoff.rst, ir_hot_spots.rst, antenna_strict.rst
   * - make signoff, first release 1.1 build (edf3fe7)
     - dpe_channel
     - GDS, whole sign-off PASS, recorded; release PASS
     - +0.921
     - 0.000
     - +0.059
     - 0
     - 0
     - 342,016
     - release_1_1.rst
   * - make signoff, first release 1.1 build (edf3fe7)
     - elkins_dpe
     - GDS, whole sign-off FAIL (``electrical``, one SRAM pin at 73.39 fF)
     - +0.383
     - 0.000
     - +0.045
     - 0
     - 0
     - 374,267
     - release_1_1.rst
   * - scratch top with the macro-output, diode and clock-gate rules (7665c32)
     - elkins_dpe
     - GDS; ``electrical`` passed, clock report FAIL (register skew 0.682 ns), strict antenna one marker over the bound
     - +0.163
     - 0.000
     - +0.057
     - 0
     - 0
     - 
     - release_1_1.rst
   * - make signoff, second release 1.1 build (259bdc7)
     - dpe_channel
     - GDS, whole sign-off PASS, recorded; release PASS
     - +0.921
     - 0.000
     - +0.059
     - 0
     - 0
     - 342,016
     - release_1_1.rst
   * - make signoff, second release 1.1 build (259bdc7)
     - elkins_dpe
     - GDS, whole sign-off PASS, recorded; release PASS
     - +0.175
     - 0.000
     - +0.070
     - 0
     - 0
     - 373,674
     - release_1_1.rst
   * - first 64-row floorplan, record macros centred over channels 0 and 2 (scratch)
     - elkins_dpe
     - global route, stopped after 134 extra iterations; probe 18,085
     - +0.295 (``4_cts``)
     - 
     - 
     - 18,085
     - 
     - 
     - floorplan_1_2.rst
   * - second 64-row floorplan, macros clear of the output samples, stages at the strip top (scratch)
     - elkins_dpe
     - global route probe
     - 
     - 
     - 
     - 17,848
     - 
     - 
     - floorplan_1_2.rst
   * - second floorplan with the record macros open to the global router (034879f)
     - elkins_dpe
     - global route, then GDS in a scratch build (flow extraction: +0.602 setup, hold -0.073 at ``A_DIN[30]``)
     - +0.487 (``5_1``)
     - 0.000
     - +0.088
     - 0
     - 0
     - 
     - floorplan_1_2.rst
   * - make signoff, release 1.2 build (315701b)
     - dpe_channel
     - GDS, whole sign-off PASS, recorded
     - +0.921
     - 0.000
     - +0.059
     - 0
     - 0
     - 342,016
     - release_1_2.rst
   * - make signoff, release 1.2 build (315701b, top from e9a7e63)
     - elkins_dpe
     - GDS, whole sign-off FAIL (``electrical``, 3 slew pins); own idle check FAIL (16.5%)
     - +0.219
     - 0.000
     - +0.066
     - 0
     - 0
     - 374,570
     - release_1_2.rst
   * - third net-repair pass on a copy of that build (d890307)
     - elkins_dpe
     - GDS, whole sign-off without record: ``electrical`` FAIL (``A_DIN[27]`` at 0.642 ns)
     - 
     - 
     - +0.099
     - 
     - 
     - 
     - release_1_2.rst
   * - gate taps and padding below clock gates, on that build's placement (bb0b878)
     - elkins_dpe
     - detailed route in a scratch build; idle of the top's own logic 13.1% on its routes
     - -0.068 (``5_1``)
     - -0.07
     - +0.100
     - 0
     - 
     - 
     - idle_antenna_1_2.rst
   * - cumulative antenna step on a copy of that build's ``5_5_eco_nets`` (846e274)
     - elkins_dpe
     - ``5_6_eco_nets``: 5 pins over 180 given diodes, none left after one round
     - 
     - 
     - 
     - 
     - 
     - 
     - idle_antenna_1_2.rst
   * - make signoff, release 1.2 second build (846e274, top's last stages from 328b756)
     - dpe_channel
     - GDS, whole sign-off PASS, recorded
     - +0.921
     - 0.000
     - +0.059
     - 0
     - 0
     - 342,016
     - release_1_2.rst
   * - make signoff, release 1.2 second build (846e274, top's last stages from 328b756)
     - elkins_dpe
     - GDS, whole sign-off PASS, recorded; idle of the top's own logic 13.0%
     - +0.181
     - 0.000
     - +0.095
     - 0
     - 0
     - 376,706
     - release_1_2.rst
   * - make signoff and make release, release 1.2 third build (188ad8c, one run from an empty folder)
     - dpe_channel
     - GDS, whole sign-off PASS, recorded; release PASS, 30 checks
     - +0.921
     - 0.000
     - +0.059
     - 0
     - 0
     - 342,016
     - release_1_2.rst
   * - make signoff and make release, release 1.2 third build (188ad8c, one run from an empty folder)
     - elkins_dpe
     - GDS, whole sign-off PASS, recorded; release PASS, 31 checks; idle of the top's own logic 13.0%
     - +0.181
     - 0.000
     - +0.095
     - 0
     - 0
     - 376,706
     - release_1_2.rst
   * - make signoff, release 1.3 first partition run (fad719a)
     - dpe_channel
     - GDS, whole sign-off FAIL (hold at ``scan_in[3]``)
     - +0.914
     - 0.000
     - -0.021
     - 0
     - 0
     - 341,927
     - release_1_3.rst
   * - make signoff, release 1.3 build (c7fd729)
     - dpe_channel
     - GDS, whole sign-off PASS, recorded
     - +0.914
     - 0.000
     - +0.051
     - 0
     - 0
     - 341,984
     - release_1_3.rst
   * - make signoff, release 1.3 build (c7fd729, sign-off and own checks again after 6ad50e8)
     - elkins_dpe
     - GDS, whole sign-off PASS, recorded; own checks 14 of 17 (partition reset, strict antenna at both levels)
     - +0.019
     - 0.000
     - +0.051
     - 0
     - 0
     - 379,534
     - release_1_3.rst
   * - make signoff, release 1.3 second layout (170f0f7)
     - dpe_channel
     - GDS, whole sign-off PASS, recorded; reset and strict antenna own checks pass
     - +0.905
     - 0.000
     - +0.015
     - 0
     - 0
     - 342,085
     - release_1_3.rst
   * - make signoff, release 1.3 second layout (170f0f7)
     - elkins_dpe
     - GDS, whole sign-off PASS, recorded; own checks 17 of 17
     - +0.040
     - 0.000
     - +0.099
     - 0
     - 0
     - 379,190
     - release_1_3.rst
   * - make signoff, testbench of afc146a (9ca141e)
     - dpe_channel
     - GDS, whole sign-off PASS, recorded with the same values; release bars PASS
     - +0.905
     - 0.000
     - +0.015
     - 0
     - 0
     - 342,085
     - release_1_3.rst
   * - make signoff, testbench of afc146a (9ca141e)
     - elkins_dpe
     - GDS, whole sign-off PASS, recorded with the same values; own checks 18 of 18; release bars PASS
     - +0.040
     - 0.000
     - +0.099
     - 0
     - 0
     - 379,190
     - release_1_3.rst
