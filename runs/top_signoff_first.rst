Top, first whole sign-off run
=============================

The first routed top (``make final-elkins_dpe`` at 14:37, on the partition's third sign-off build and
its views of that time) was run through ``signoff run signoff/elkins_dpe.toml``, with the twelve
TopMetal2 taps as power sources. Every check but drc had finished after 13 minutes. DRC of the 114 MB
flattened GDS had not ended after more than 90 minutes, and the run was stopped once a later top
superseded it, so this run has no DRC verdict (its finished rule groups showed no marker).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, equiv, rtl, crossings, coverage, mutants, gatesim
     - pass
   * - placement, macros, grid, antenna, parasitics, corners, routing, lvs
     - pass
   * - constrained, exceptions, sdc
     - pass
   * - power, ir
     - pass; static drop VDD 8.44 mV (0.70%), VSS 8.18 mV (0.68%), limit 0.8%, worst at the
       partitions' supply pins
   * - slack
     - fail: hold -0.019 ns at the fast corner, ``u_channel3/scan_out[2]`` to
       ``u_power_unit.stream_data[91]$_DFFE_PN0P_/SCD``, one endpoint, in func and shift
   * - electrical
     - fail: slew up to 2.82 ns against 2.51 ns on 11 antenna-diode pins of partition nets, capacitance
       up to 751 fF against 600 fF on 32 drivers, fanout 16 on two clock-tree roots
   * - clocks
     - fail: port-register skew 0.637 ns against 0.5 ns (``u_adc_pipeline.edge_valid``), clock-pin slew up
       to 286 ps against 150 ps at the typical corner on 11 pins
   * - drc
     - not finished

Causes, as read from the reports and the layout:

- The tree builder clustered none of the 103 ungated top registers, so leaf wires ran 1.3 and 2.3 mm
  to the ADC pipeline and the stream registers, which gave the slow clock pins and the late
  ``edge_valid``. The two fanout-16 nets are the roots of gated trees, which drove all sixteen leaf
  buffers. The register tree was then built from location groups, and clock nets over eight loads get
  copies of their driver (commit ``847b24f``).
- The slew and capacitance misses are long top nets that the flow repaired at global route and that
  came out longer once routed. The ECO stage on the routed database repairs them.
- The partition views had been timed without wire parasitics (the extraction was never read into
  the timer), so every arc was short. Flat timing of this top found the fast-corner hold at the
  partition inputs 0.08 ns worse than the views showed (runs/flat_timing.rst). The views are now
  timed on the extracted SPEF (commit ``c303a69``).

The IR map of this run is the top's before-fix picture (``python3 scripts/ir_map.py
build/signoff/elkins_dpe/ir doc/images/elkins_dpe_ir_first.png 900``).

.. image:: ../doc/images/elkins_dpe_ir_first.png
