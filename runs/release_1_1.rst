Release 1.1 build
=================

Release 1.1 carries the gapless record sequence (specification, section *Record sequence*), the
partition's clock-buffer spread (run record *Clock buffer spread at the IR worst points*), the top's
own ECO script and hand-off LEFs with antenna figures and tap pins. Its build is one ``make signoff``
from a fresh clone of commit ``edf3fe7`` with an empty build folder (/work/rel12, 11:05 to 12:55
on 2026-12-25, 8 threads pinned, the machine otherwise idle). The partition's release run
(``signoff run signoff/dpe_channel.toml --release -j 8 --out build/signoff/release_dpe_channel``, the
command of ``make release``) ran on that build beside the top's flow, once the partition's whole run
had written its row.

Two earlier starts of the same run were stopped. A clone of ``834b26e`` built the partition and
signed it off except for its die area (976,700 against 970,200 um2, the ``goals`` check), because the
new cells made the utilization-driven core 2.4 um wider; the planned utilization is now 52.3%
(``edf3fe7``). Its top hung in ``5_3_eco``: the incremental global route after the ECO kept relaxing
the non-default rule of four gated clock nets and had not finished after 45 minutes in a trial build,
so the top's ECO now routes the whole top again (``flow/elkins_dpe/eco.tcl``, ``80f4928``), which
took 18 minutes with no detailed-route violation left. A first trial of the new RTL had also stopped
in the partition's grid stage, whose east end strap overlapped the pattern's own strap on the wider
core (``0fa8741``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (sources of ``9bcada7``)
     - release 1.1 (sources of ``edf3fe7``)
   * - partition whole sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - partition release run
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - partition logic cells, placed cells
     - 18,722, 23,232
     - 18,890, 23,414
   * - partition core, die area
     - 1,226.40 x 767.34 um, 970,125 um2
     - 1,225.44 x 767.34 um, 969,374 um2
   * - partition setup, hold
     - +0.955, +0.045 ns
     - +0.921, +0.059 ns
   * - partition power, workload
     - 36.1 mW
     - 36.5 mW
   * - partition IR, VDD
     - 1.21 mV (0.101%) at ``clkbuf_0_data_clk``
     - 1.13 mV (0.094%) at ``delaybuf_13_clk`` (781, 549)
   * - partition IR, VSS
     - 1.17 mV (0.097%) at ``delaybuf_74_clk``
     - 1.13 mV (0.094%) at flop ``u_resampler.scaled[14]`` (660, 620)
   * - partition clock report, slow
     - insertion 2.721, skew 0.417, branches 0.164, tree slew 0.308 ns
     - insertion 2.671, skew 0.408, branches 0.194, tree slew 0.305 ns
   * - partition idle ratio
     - 4.9%
     - 4.9% (1.600 of 32.766 mW)
   * - scan chains, partition
     - 466, 467, 467, 467
     - 470, 471, 471, 471
   * - scan chains, top
     - 2,393, 2,397, 2,397, 2,398, 117
     - 2,424, 2,428, 2,428, 2,428, 117
   * - top die
     - 5,068.80 x 1,122.66 um
     - 5,064.96 x 1,122.66 um
   * - record macros accessed in ``test=workload``
     - 0.9588 to 0.9606 of cycles
     - every cycle, RTL and both levels' final netlists (``bench`` and ``gatesim``)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - top whole sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, 29 passed, ``electrical`` failed
   * - top logic cells, placed cells
     - 17,509, 23,479
     - 17,236, 23,167
   * - top setup, hold (both modes)
     - +0.450, +0.022 ns
     - +0.383, +0.045 ns
   * - flat timing, func slow setup and func fast hold
     - +0.450, +0.022 ns
     - +0.383, +0.045 ns (``u_power_unit.u_multiplier1.product[2]`` into ``u_energy1.carry``;
       ``u_skew_estimator.u_multiplier_prompt.partial_low[17]`` into a scan input)
   * - top power, workload window
     - 196.5 mW
     - 200.2 mW
   * - top IR, VDD
     - 4.83 mV (0.40%) at ``clkbuf_5_12__f__15988_``, east edge
     - 4.22 mV (0.352%) at the pins of ``u_channel3`` (4,410, 403)
   * - top IR, VSS
     - 4.25 mV (0.35%) at ``place8493`` beside ``u_power_record0``
     - 4.49 mV (0.375%) at ``_24467_`` (3,798, 941) in the strip
   * - both levels at 1.25 times the power-virus power
     - 0.63% VDD, 0.56% VSS
     - (1.13 + 4.22) x 1.25 = 6.69 mV (0.56%) VDD, (1.13 + 4.49) x 1.25 = 7.03 mV (0.59%) VSS,
       against 24 mV (2%)
   * - top clock report, clk slow
     - insertion 4.060, skew 0.324, branches 0.112, tree slew 0.296 ns
     - insertion 4.095, skew 0.576, branches 0.133, tree slew 0.500 ns (over 0.400)
   * - top port skew and clock-pin slew
     - 0.135 ns, 70 ps
     - 0.108 ns (clock report, slow), sign-off ``clocks`` passed
   * - idle ratio, top's own logic and whole block
     - 13.0%, 6.9%
     - 13.0%, 7.0%
   * - DRC with the extra rules, top
     - no marker, 2,592 s
     - no marker, 2,385 s
   * - strict antenna check
     - no marker at both levels
     - partition none; top 16 markers on 4 gate shapes, 8 over the bound, worst 260.16
   * - mutants and coverage, top
     - 29 of 30, 18 of 20; 99.8% lines, 99.6% branches
     - 29 of 30, 17 of 20; 99.8% lines and branches

Top failures
------------

Three checks fail at the top: one of the sign-off and two of the project's own.

``electrical`` finds ``u_power_record1.u_sram.u_macro/A_DOUT[30]`` at 73.39 fF (slow corner, the
extraction times 1.12) and 65.99 fF (typ) against the macro's 64 fF. Its only load, the register
``u_power_record1.read_word[30]``, was placed at (4,664, 877) um, 219 um west and 43 um south of the
pin at (4,883, 920). The specification places each macro output register beside its macro, but no
stage of the flow enforces it. The top's net-repair stage buffers only standard-cell drivers, so it left the macro pin alone. The
spread trial of the top had found the same pin at 67.81 fF. The fix that suits the rule is a
placement step that puts each macro output register beside its pin; it was not built in time.

The clock report finds three clock-tree pins of ``clk`` over the 0.4 ns slew limit, worst 0.500 ns at
``copy_buffer_1/A``. The clock gate ``_31470_`` (``sg13g2_slgcp_1``) at (4,733, 896) um drives the
branch head ``clkbuf_0__15586_`` at (5,012, 900) and its copy ``copy_buffer_1`` at (5,016, 990), which
the top's tree script adds for a head over the fanout limit. The gate sits 280 um from both.

The strict antenna check finds 16 markers on 4 gate shapes, 8 of them over its bound of 220, worst
260.16 on TopMetal2 at (2,956, 783) um and 213.22 at (3,451, 783), at the top edge of the
partitions. The gates are partition input buffers, reached by the top's wiring through the partition
pins. The partition views that the top's flow reads carry no antenna figures (the hand-off LEF now
does), so the top's antenna repair cannot count those gates. Eight inputs of ``u_channel2``
(``dly_frac[0]``, ``dly_frac[1]``, ``dly_frac[3]``, ``dly_int[0]`` to ``dly_int[3]`` and ``dly_load``) have
no diode beside them at the top; whether that is the cause was not checked. The sign-off's
``antenna`` check, which runs the kit's deck, passed.

``signoff/pending`` holds the ``electrical`` item. The clock report and the strict antenna check are
the project's own checks and stand as misses in the README. No ECO was run for them.

IR maps
-------

The maps are drawn with ``python3 scripts/ir_map.py FOLDER OUTPUT --scale MV`` from this build's
``ir`` folders at the scales of the release 1.0 maps (partition 1.6 mV, top 9 mV), and ring the worst
point of each rail.

.. image:: ../doc/images/dpe_channel_ir_1_1.png

.. image:: ../doc/images/elkins_dpe_ir_1_1.png

Records
-------

``runs/signoff.csv`` is the file that this run left. Both whole sign-off runs wrote their figures
there (``--record``), the top's although its verdict was FAIL. The partition's row was then compared
by its release run; the top's was not, since no release run was made on the top.
