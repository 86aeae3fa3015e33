Chains that end on a flop with a reset
======================================

In the builds of commit ``517a4e9``, partition chains 0 and 2 ended on ``u_delay_line.history[3][11]``
and ``u_coef_bank.coef_word[0][0]``, and all five top chains ended on flops without a reset
(``u_adc_pipeline.channel_data[11]``, ``u_adc_pipeline.edge_data[44]`` and ``[45]``,
``u_skew_estimator.u_multiplier_early.partial_high[23]`` and ``u_ring_node.data[15]``). Their scan
outputs stay unknown after reset. The four-state check counted the two partition bits without failing
and did not simulate the top netlist.

The stitching step of each level now ends every chain on a flop with a reset, as the specification
describes in its section *Scan*. When the best flop belongs to another chain, the two chains exchange
a flop, so no chain length changed. The partition's stitching log of the rebuild reads:

.. code-block:: text

   scan_out[0]: sample_valid$_DFF_PN0_ of chain 1 ends the chain, 0.0 um of detour, and u_delay_line.history\[4\]\[11\]$_DFFE_PP_ takes its place, 48.6 um more
   scan_out[1]: cfg_wdata_q\[13\]$_DFFE_PN0P_ ends the chain, 0.0 um of detour
   scan_out[2]: dly_frac_q\[1\]$_DFFE_PN0P_ ends the chain, -0.0 um of detour
   scan_out[3]: u_equalizer.out_data\[13\]$_DFF_PN0_ ends the chain, 0.0 um of detour

At the top, the west end of the strip holds few flops with a reset, and the four ``clk`` chains
end on ``u_adc_pipeline.run_delay[0]``, ``[1]`` and ``[4]`` and ``u_skew_estimator.read_pipe[4]``, with
detours of 499, 684, 785 and 1,287 um and exchanges of 0, 471, 119 and 178 um. These links are timed
in ``shift`` at 40 ns and in ``func`` against the port budget of a quarter of the ``clk`` period. Chain 4
ends on ``u_ring_bridge.request`` without a detour.

Rebuild of the top
------------------

The top was rebuilt from the new partition views, which changed its global placement slightly. In
the first attempt, the top's clock stage fed both power-record SRAMs from
``clknet_0_register_group_0_clock``, whose estimated arrival matched the target, but whose pins lie
across the strip:

.. code-block:: text

   u_power_record0.u_sram.u_macro clocked from clknet_0_register_group_0_clock, target 4.315 ns
   u_power_record0.u_sram.u_macro clock arrives at 7.839 ns
   u_power_record1.u_sram.u_macro clock arrives at 7.877 ns

Setup was -2.642 ns after the stage with 64 endpoints left, its last legalization moved cells by
98,126 um in all (HPWL +5%), and global routing had not removed its overflow after 166 iterations, when the run was
stopped. The stage now takes only tree nets with a pin within 200 um of the SRAM's clock pin (commit
``b872900``). The second attempt clocked the SRAMs at 4.269 and 4.326 ns, ended the stage at +0.071 ns,
and routed globally without overflow in 62 s.

Results
-------

The partition was rebuilt from its stitching stage on commit ``ac69df9`` with ``make final-dpe_channel
NUM_CORES=4``, and the top from its partition views on commit ``b872900`` with ``make final-elkins_dpe
NUM_CORES=4 TOP_THREADS=4``. Each level then ran ``signoff run signoff/LEVEL.toml --only
timing,crossings,equiv`` (``build/signoff/scan_p`` with ``-j 1`` while the top was built, and
``build/signoff/scan_t`` with ``-j 4``). Figures before the change are those of the
partition's passing sign-off and the top's fifth sign-off run (runs/partition_signoff.rst and
runs/top_signoff_final.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - partition before
     - partition after
     - top before
     - top after
   * - setup slack, ``func``, slow
     - +0.688 ns
     - +0.974 ns
     - +0.069 ns
     - +0.062 ns
   * - hold slack, ``func``, fast
     - +0.043 ns
     - +0.041 ns
     - +0.055 ns
     - +0.079 ns
   * - setup slack, ``shift``, slow
     - +26.909 ns
     - +26.902 ns
     - +4.628 ns
     - +4.691 ns
   * - standard-cell area
     - 337,478 um2
     - 337,636 um2
     -
     -
   * - routed wire
     - 1,029,173 um
     - 1,029,786 um
     - 1,776,732 um
     - 1,747,364 um
   * - chain lengths
     - 466, 467, 467, 467
     - 466, 467, 467, 467
     - 2,393, 2,397, 2,397, 2,398, 117
     - 2,393, 2,397, 2,397, 2,398, 117
   * - scan outputs unknown after reset
     - 0 and 2
     - none
     - all five
     - none

The partition passed timing, crossings and equiv (SIGNOFF PARTIAL). At the top, slack, crossings and
equiv passed, and setup and hold are met in both modes at every corner, but two timing checks failed
(SIGNOFF FAIL):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_power_record1.u_sram.u_macro/A_DIN[4] 0.6127 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_power_unit.power_data[8]$_DFFE_PP_/Q 307.9 fF (at most 300), u_power_record1.u_sram.u_macro/A_DOUT[31] 71.06 fF (at most 64)
   fail port_skew/func/slow_1p08V_125C/clk: 0.63126 ns (at most 0.5), u_power_unit.stream_data[27]$_DFFE_PN0P_/CLK at 4.753, mean 4.122; 128 of 182 port registers over

None of these nets or registers is on a scan link that changed. They sit at the east end of the
strip, where the new placement and the SRAMs' new clock nets (``delaynet_47_clk`` and
``clknet_4_11_0_clk``) differ from the fifth run, which passed both checks. A top rebuild with the old
stitching on the same partition views was not run, so the share of each change is not measured.
The top therefore stays open until its clock stage and net ECO meet the port skew and the SRAM pin
limits on this placement.

The floorplan and scan check of CI (``make check-floorplan-dpe_channel`` and
``make check-floorplan-elkins_dpe``) passes on both placed databases of the rebuild, and the scan shift
simulation and the four-state reset check pass on both final netlists (runs/own_checks.rst).
Equivalence is proved with ``scan_en`` and ``scan_mode`` low and leaves the scan outputs uncompared,
so the chain order is checked by the scan shift simulation alone. No other sign-off check was run on
these builds, DRC included, and neither level has had a whole sign-off run since the change.
