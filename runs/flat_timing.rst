Flat timing across the hierarchy
================================

The top's sign-off times each partition by its Liberty view. This run times the routed top with the
routed partition netlist in all four places instead, so that every path that crosses a partition edge
runs through the real cells and wires on both sides. OpenSTA reads the top's ``final.v`` and the
partition's ``final.v``, links ``elkins_dpe``, reads the top's ``final.spef`` and then the partition's
``final.spef`` once for each of ``u_channel0`` to ``u_channel3`` with ``read_spef -path``. The constraints
are the SDC files that the sign-off configuration names for the mode (``constraints/elkins_dpe.func.sdc``
or ``constraints/elkins_dpe.shift.sdc``), read with the clock tree marked as built, and every clock is
propagated.

Each session holds one corner and one mode. The slow corner uses the slow_1p08V_125C Liberty of the
cells and SRAMs, and the fast corner the fast_1p32V_m40C cells with the fast_1p32V_m55C SRAMs. The
extraction rules are nominal only, so every capacitance of both SPEF files is scaled by 1.12 at slow
and 0.88 at fast before it is read, as sign-off does for its own corners. ``FLAT_CAPACITANCE_SCALE=1``
reads the SPEF files as the flow wrote them.

.. code-block:: text

   FLAT_CORNER=slow FLAT_MODE=func sta -no_splash -no_init -exit -threads 1 scripts/flat_timing.tcl

``FLAT_CORNER`` is ``slow`` or ``fast`` and ``FLAT_MODE`` is ``func`` or ``shift``. ``FLAT_TOP`` and
``FLAT_PARTITION`` name the folders that hold ``final.v`` and ``final.spef`` of each level (by default
``build/own/inputs/elkins_dpe`` and ``build/own/inputs/dpe_channel``), and ``FLAT_REPORTS`` the folder
of the reports (by default ``build/own/flat/MODE_CORNER``). A session takes 71 to 78 s on one thread and
1.6 GB.

The script fails when a Liberty file, netlist, SPEF or SDC is missing, when the sign-off configuration
names no SDC for the mode, when any leaf cell has no Liberty view, or when a partition instance is not
linked to ``dpe_channel``. It reports the unannotated drivers from ``report_parasitic_annotation`` and
the endpoints with negative slack, and prints one line that starts with ``FLAT TIMING PASS`` or
``FLAT TIMING FAIL``. Negative setup or hold slack is a failure, and the script then exits non-zero.

Inputs
------

.. list-table::
   :header-rows: 1

   * - level
     - files
     - written
     - copied to
   * - ``elkins_dpe``
     - ``final.v``, ``final.spef`` (the flow's ``6_final.v`` and ``6_final.spef`` of 14:37)
     - 14:52:56
     - ``build/own/inputs/elkins_dpe/``
   * - ``dpe_channel``
     - ``final.v``, ``final.spef`` (the ECO run's ``6_final.v`` and ``6_final.spef`` of 15:07:35)
     - 15:07:53
     - ``build/own/inputs/dpe_channel/``

The partition files are those that passed the partition's sign-off at 15:30. Every run linked
838,829 leaf cells (fill cells included), none without a Liberty view. In every run 551 drivers are
unannotated and none is partly annotated. All of them are ``clkload`` cells, whose outputs drive no
net (71 at the top and 120 in each partition copy).

Results on the first routed top
-------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - worst setup path
     - hold (ns)
     - worst hold path
     - endpoints below 0, setup and hold
     - result
   * - ``func``
     - slow
     - -0.102
     - ``u_capture_control.state[0]$_DFFE_PN0P_`` to ``u_skew_estimator.u_clock_gate.u_gate/GATE``
     - 0.013
     - ``u_adc_pipeline.channel_data[0]$_DFFE_PP_`` to ``u_channel0/sample_data[0]$_DFFE_PP_/D``
     - 3 and 0
     - FAIL
   * - ``func``
     - fast
     - 2.870
     - ``adc_valid`` to ``_32288_/GATE``
     - -0.076
     - ``u_adc_pipeline.channel_data[0]$_DFFE_PP_`` to ``u_channel0/sample_data[0]$_DFFE_PP_/D``
     - 0 and 31
     - FAIL
   * - ``shift``
     - slow
     - 4.459
     - ``u_ring_bridge.access_tag$_DFFE_PN0P_`` to ``u_ring_node.data[3]$_DFF_P_/D``
     - 0.013
     - ``u_adc_pipeline.channel_data[0]$_DFFE_PP_`` to ``u_channel0/sample_data[0]$_DFFE_PP_/D``
     - 0 and 0
     - PASS
   * - ``shift``
     - fast
     - 6.838
     - ``u_ring_bridge.access_tag$_DFFE_PN0P_`` to ``u_ring_node.data[3]$_DFF_P_/D``
     - -0.076
     - ``u_adc_pipeline.channel_data[0]$_DFFE_PP_`` to ``u_channel0/sample_data[0]$_DFFE_PP_/D``
     - 0 and 31
     - FAIL

The 31 hold misses at fast are the twelve ``u_channel0/sample_data`` flops behind ``in_data`` (down to
-0.076 ns), thirteen ``u_top_regs.channel_delay`` flops fed by the skew estimator (down to -0.039 ns),
and six scan or SRAM inputs (``pending_delay[2]`` of the coefficient bank in ``u_channel0``, ``u_channel2``
and ``u_channel3``, ``capture_incomplete`` in ``u_channel3`` and at the top, and ``A_DIN[2]`` of an
``u_channel3`` capture SRAM), none worse than -0.02 ns. The three setup misses at slow are the enable
of ``u_skew_estimator.u_clock_gate`` (-0.102 ns) and ``partial_low[21]`` and ``partial_low[22]`` of
``u_skew_estimator.u_multiplier_late`` (-0.09 and -0.05 ns).

With the SPEF files read unscaled, hold at slow is -0.040 ns on ``u_skew_estimator.dly_load[1]`` to
``u_top_regs.channel_delay[18]`` in both modes, hold at fast -0.079 ns on the same ``u_channel0`` input
(15 endpoints below 0), and setup 0.226, 2.838, 4.603 and 6.782 ns in the order of the table.

Comparison with the top's sign-off
----------------------------------

The top's sign-off of 14:39 times the same top netlist with the partition's Liberty views.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flat (ns)
     - setup, views (ns)
     - hold, flat (ns)
     - hold, views (ns)
   * - ``func``
     - slow
     - -0.102
     - 0.017
     - 0.013
     - 0.090
   * - ``func``
     - fast
     - 2.870
     - 3.123
     - -0.076
     - -0.019
   * - ``shift``
     - slow
     - 4.459
     - 4.585
     - 0.013
     - 0.090
   * - ``shift``
     - fast
     - 6.838
     - 6.917
     - -0.076
     - -0.019

The two analyses disagree most at the partition edge. The worst hold of the views, -0.019 ns at fast
from ``u_channel3/scan_out[2]`` to ``u_power_unit.stream_data[91]$_DFFE_PN0P_/SCD``, is +0.588 ns flat.
The views give ``u_channel0/in_data[0]`` a hold slack of +0.236 ns at fast, and the flat path into the
same flop misses by 0.076 ns. The views give a shorter clock-to-output and a smaller hold constraint
than the partition netlist itself. The partition netlist was timed alone with the settings that the views are written with (clocks only, the flow's
SPEF unscaled, no driving cell, 1 fF on the output), and gave the figures below against the views of
15:22. The views of 14:19, which the top's sign-off read, give the same hold of ``in_data[0]`` and
clock-to-output of ``out_data[15]`` at fast.

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - view (ns)
     - partition netlist (ns)
   * - ``clk`` to ``scan_out[2]``
     - fast
     - 1.063
     - 1.703 to 1.798
   * - ``clk`` to ``scan_out[2]``
     - slow
     - 2.446
     - 3.818 to 4.005
   * - ``clk`` to ``out_data[15]``
     - fast
     - 1.089
     - 1.288 to 1.336
   * - hold of ``in_data[0]``
     - fast
     - 0.596
     - 0.728
   * - hold of ``in_data[0]``
     - slow
     - 1.329
     - 1.539

A view with too short a clock-to-output makes top hold look worse than it is, and a view with too
small a hold constraint makes it look better, so the views' hold figure at the edge can't be relied on
in either direction.

Inside the partitions, flat hold at fast goes down to -0.02 ns on scan and SRAM inputs, against
0.043 ns in the partition's own sign-off. Here the partition's clock comes through the top's tree,
where the partition's own sign-off starts it at the port.

Paths within the top also differ, although their cells are the same in both analyses. Setup on the
enable of ``u_skew_estimator.u_clock_gate`` at slow is -0.102 ns flat and 0.017 ns with the views, and
hold on ``u_top_regs.channel_delay[18]`` is -0.039 ns flat and 0.005 ns with the views at fast. Flat timing
reads the flow's extraction, while sign-off extracts the layout itself, and the loads differ by up to
5% (0.020 pF flat and 0.0191 pF at sign-off on ``u_capture_control.state[0]$_DFFE_PN0P_/Q``, 0.180 and
0.1786 pF on ``place7604/X``). On the setup path the launch clock arrives 29 ps later flat (3.880 against
3.851 ns) and the data path is 70 ps longer.

Port budgets move as well. The SDC sets them from the mean clock arrival of every register, and in the
flat netlist the partition flops count among them. The mean clock arrival is 1.949 ns flat at fast and
1.723 ns with the views, so input setup from ``adc_valid`` is 0.253 ns smaller flat (2.870 against
3.123 ns).

Bad inputs
----------

.. code-block:: text

   $ FLAT_CORNER=fast FLAT_MODE=func FLAT_PARTITION=build/own/flat/no_spef sta -no_splash -no_init -exit scripts/flat_timing.tcl
   FLAT TIMING FAIL func fast: build/own/flat/no_spef/final.spef is missing

   $ FLAT_CORNER=slow FLAT_MODE=func FLAT_PARTITION=build/own/flat/unlinked sta -no_splash -no_init -exit scripts/flat_timing.tcl
   FLAT TIMING FAIL func slow: 4 cells without a Liberty view, first u_channel0/clkbuf_0__17590_ (sg13g2_buf_99)

   $ FLAT_CORNER=slow FLAT_MODE=capture sta -no_splash -no_init -exit scripts/flat_timing.tcl
   FLAT TIMING FAIL capture slow: signoff/elkins_dpe.toml has no mode capture

``build/own/flat/no_spef`` holds the partition netlist without its SPEF, and ``build/own/flat/unlinked`` a
copy of the partition netlist in which one ``sg13g2_buf_16`` is renamed. Each exits with status 1.

Final top
---------

The script was run again on the top of the fifth sign-off run (top_signoff_final.rst) and the
signed-off partition, with ``FLAT_TOP=build/elkins_dpe`` and ``FLAT_PARTITION=build/dpe_channel``, as
``make signoff`` runs it. It first read -0.253 ns of setup at slow on
``u_power_unit.bus2_data[38]`` to ``u_power_unit.u_multiplier1.partial_high[22]``, a path inside the
top that sign-off read at +0.069 ns. The same figure came with sign-off's own SPEF files read
unscaled, so the parasitics were not the cause. The cell delays were about 4% longer: the script read
the standard cells from the kit's ``libs.ref`` Liberty, while the flow and sign-off read the platform's
copy in ``$FLOW_HOME``, which is a different file. The script now reads the platform's copy.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
     - result
   * - ``func``
     - slow
     - +0.069
     - +0.271
     - PASS
   * - ``func``
     - fast
     - +3.178
     - +0.048
     - PASS
   * - ``shift``
     - slow
     - +4.628
     - +0.271
     - PASS
   * - ``shift``
     - fast
     - +6.930
     - +0.048
     - PASS

The worst setup path is the one above, and the worst hold path ``u_channelN/u_regs.cfg_rdata[13]`` to
``u_channelN/rec_addr_q[7]`` (scan input) inside a partition copy. Every run linked the whole
design with no cell left without a Liberty view.
