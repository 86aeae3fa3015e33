Top, second whole sign-off run
==============================

The second routed top was built by ``make final-elkins_dpe`` on the sources of commit ``0582430``: the
partition as signed off, its views timed on extracted parasitics, the register groups and hand-built
partition tree of the clock stages, the scan enable timed from its port edge in the flow, and the ECO
stage. Its flow read +0.038 ns setup at global route and +0.118 / +0.066 ns setup and hold at the final
stage. ``signoff run signoff/elkins_dpe.toml -j 8`` then gave the results below. Every check but drc had
finished after 14 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, equiv, rtl, crossings, coverage, mutants, gatesim
     - pass
   * - placement, macros, grid, antenna, parasitics, corners, routing, lvs
     - pass
   * - constrained, exceptions, sdc, power
     - pass
   * - ir
     - pass; static drop VDD 8.46 mV (0.71%), VSS 8.20 mV (0.68%), limit 0.8%
   * - slack
     - fail: setup -0.372 ns at the slow corner in func, ``u_ring_bridge.access_offset[7]`` to
       ``u_config_bus.access_rdata[2]``, 8 of 4,883 endpoints, 1.91 ns in all; hold met
   * - electrical
     - fail: slew up to 4.48 ns against 2.51 ns on 10 antenna-diode pins of partition nets, capacitance
       up to 1,081 fF against 600 fF on 9 drivers (``u_ring_bridge.access_wdata[12]`` and ``[15]``)
   * - clocks
     - fail: port-register skew 0.818 ns against 0.5 ns at slow (and 0.528 ns at typ) on
       ``u_power_unit.stream_valid``; clock-pin slew 217 ps against 150 ps on one pin,
       ``u_adc_pipeline.channel_data[47]``
   * - drc
     - see below

The clock fixes of this build took the clock-pin slew misses from 11 to one and removed the fanout-16
nets. Flat timing of this build (runs/flat_timing.rst) passed hold in every corner and mode and read
-0.578 ns setup at slow on the same configuration-read path.

Causes, as read from the reports:

- The setup path runs through an ``sg13g2_buf_1`` that drives 0.28 pF with 1.44 ns of slew and a
  0.97 ns hold buffer. Neither was over a limit in the flow's own view, which reads the nominal
  capacitance, while sign-off's slow corner reads it times 1.12.
- The capacitance and slew misses are long top nets (the configuration write bus to the four
  partitions and partition outputs) that the top's global-route stage did not repair for slew or
  capacitance, as the partition's does. The ECO left them because it sizes new buffers without wire
  parasitics.
- ``stream_valid`` is the only register of its location group at the east end of the strip. The tree
  builder balanced that group with about 1.8 ns of delay buffers and overshot the others by 0.8 ns.
- ``channel_data[47]`` hangs on a leaf wire of the register tree that is still too long.

The next build adds slew and capacitance repair with margins to the top's global-route stage.
