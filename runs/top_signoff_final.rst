Top, third to fifth sign-off runs
=================================

Three more builds of the top followed the second whole run (top_signoff_second.rst). Each was run
through ``signoff run signoff/elkins_dpe.toml -j 8`` with a folder of its own. Every check but drc
finished in 13 to 15 minutes. DRC of the flattened top takes over two hours, and none of these runs
had a DRC verdict when the results below were written (see signoff/pending).

.. list-table::
   :header-rows: 1

   * - run
     - flow change
     - checks failed, drc aside
   * - third
     - net ECO stage 5_4_eco_nets: buf_16 beside each driver of a capacitance or slew miss, setup
       sizing, on the extraction scaled as sign-off scales it
     - parasitics and routing: three of the new buffers' output nets open, since they were made
       before incremental routing began; clocks (port skew 0.819 ns, clock-pin slew 217 ps)
   * - fourth
     - every edit after ``global_route -start_incremental``; far sinks of a clock leaf get a buffer
       of their own
     - clocks: port-register skew 0.821 ns at slow and 0.530 ns at typ on ``stream_valid``
   * - fifth
     - delay buffers that serve one late register alone are taken out (three on ``stream_valid``'s
       branch, two on ``u_power_record1.read_output``'s)
     - none

The fifth run is on the sources of commit ``75d40c8``. Figures from its reports:

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - worst setup slack, slow corner
     - +0.069 ns
     - +4.628 ns
   * - worst hold slack, fast corner
     - +0.055 ns
     - +0.055 ns
   * - worst hold slack, slow corner
     - +0.280 ns
     - +0.280 ns
   * - static IR drop at the twelve TopMetal2 taps
     - VDD 0.71%, VSS 0.68%
     -

The worst setup path runs from ``u_power_unit.bus2_data[38]`` into the second power multiplier.
Flat timing of this build passes in every mode and corner and reads the same +0.069 ns on that path
(runs/flat_timing.rst).

The IR drop is the same as in the first run, whose map (doc/images/elkins_dpe_ir_first.png) stays
the before-fix picture. The drop is worst at the partitions' supply pins, and the partition's own
0.10 to 0.13% comes on top of it, which leaves 0.8% at the top and 0.8% in the partition each met.

The project's clock report (``make clock-report-elkins_dpe``) on this build gives a register
insertion delay of 4.35 ns at slow, 2.82 ns at typ and 1.99 ns at fast for ``clk``, and a worst
clock-pin slew of 0.161, 0.138 and 0.126 ns. It prints PASS, but at the top it judges nothing beyond
the presence of its reports: the top's SDC sets no clock-path slew limit, and its port-register
figure counts the partitions' clock pins, which are meant to lead the top registers by the
partitions' own insertion delay, so its largest deviation (2.86 ns at slow) is not a skew miss.
Port skew and clock-pin slew at the top are judged by sign-off's clocks check, which passed.
