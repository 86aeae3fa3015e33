Project checks outside sign-off
===============================

Three targets of the specification are not measured by the sign-off command: scan shift through
every chain, known control outputs after reset in a four-state simulation, and idle power. Each has its own script in ``scripts/``, and so have the flat timing of the top with its
partitions (see the run record *Flat timing across the hierarchy*) and the partition's output at
every allowed ``EQ_TAPS``. Each prints one verdict line that
starts with ``PASS`` or ``FAIL`` after the check's name, and exits non-zero on a failure, also when a
tool, file or figure is missing. Build outputs go to ``build/own/``. No script uses more than four threads.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - run time
   * - scan shift, partition
     - ``python3 scripts/scan_shift_sim.py dpe_channel --netlist build/own/inputs/dpe_channel/final.v
       --chains build/own/inputs/dpe_channel/scan_chains.txt --threads 2``
     - 26 s
   * - scan shift, top
     - ``python3 scripts/scan_shift_sim.py elkins_dpe --netlist build/own/inputs/elkins_dpe/final.v
       --chains build/own/inputs/elkins_dpe/scan_chains.txt
       --partition-netlist build/own/inputs/dpe_channel/final.v
       --partition-chains build/own/inputs/dpe_channel/scan_chains.txt --threads 2``
     - 85 s
   * - four-state reset, RTL of top and partition
     - ``python3 scripts/reset_four_state.py``
     - 1 s
   * - partition output at every ``EQ_TAPS`` from 2 to 6
     - ``python3 scripts/equalizer_taps.py``
     - 19 s
   * - four-state reset, partition netlist
     - ``python3 scripts/reset_four_state.py dpe_channel --netlist build/dpe_channel/final.v
       --build build/own/reset_netlist``
     - 9 s
   * - four-state reset, top netlist
     - ``python3 scripts/reset_four_state.py elkins_dpe --netlist build/elkins_dpe/final.v
       --partition-netlist build/dpe_channel/final.v --build build/own/reset_netlist``
     - 44 s
   * - idle power, partition
     - ``python3 scripts/idle_power.py --netlist build/own/inputs/dpe_channel/final.v
       --spef build/own/inputs/dpe_channel/final.spef --sdc build/own/inputs/dpe_channel/6_final.sdc``
     - 5 min, 3 of them building the simulator
   * - idle power, top's own logic and whole block
     - ``python3 scripts/idle_power_block.py --threads 1``
     - 26 min on one thread, 20 of them building the simulator

Equalizer at every EQ_TAPS
--------------------------

The top testbench sees only the built ``EQ_TAPS``, so ``scripts/equalizer_taps.py`` builds
``tb/dpe_channel_taps_tb.sv`` around ``dpe_channel`` alone once for each ``EQ_TAPS`` from 2 to 6,
in Verilator with the PDK SRAM models, two builds at a time on two threads each, and runs each build
with seeds 1 and 2. The testbench writes a delay, the coefficients of a phase and the equalizer taps
while the acquisition is stopped, reads the taps back and expects DECODE at the offset past the last
one, and then sends 400 samples with random gaps. Every ``out_data`` must equal ``channel_step`` of
the reference model 14 cycles after its sample, and ``out_data`` must be 0 while ``out_valid`` is
low. Of the eight acquisitions, one uses unit taps, one the last equalizer tap alone, and the rest
small or full-range random taps, so that some outputs reach the saturation limit.

Verilator is two-state. The build gives every value that the RTL leaves unknown a random value of
the run's seed (``--x-assign unique``, ``--x-initial unique`` with ``+verilator+rand+reset+2``), so an
output that depends on one differs from the model, unless the random value happens to equal the
model's. ``tests/cases/equalizer_group.sh`` shows the check failing at ``EQ_TAPS`` 3 and 5 on an
adder tree that reads a product past the last tap.

Scan shift simulation
---------------------

The netlist of the level is simulated in Verilator with ``scan_en`` and ``scan_mode`` high and both
resets released. Without ``--netlist`` and ``--chains`` the script takes the flow's ``6_final.v`` and
``scan_chains.txt`` of the level, and at the top the partition's as well. ``--threads`` sets the
threads of the Verilator build (4 by default). The cell models are written by Yosys from the typical
Liberty (``read_liberty``), which leaves out ``sg13g2_slgcp_1``, so the script adds a model of that
clock gate. The SRAMs use the
PDK models with ``FUNCTIONAL`` defined. Flops start from random values.

The chain order is read from the flow's chain report (``scan_chains.txt`` of the level) and checked
against the lengths in the stitching log. Every chain is then loaded with ten or more patterns. After
each load, the script reads every flop of every chain by its instance name and compares it with the
bit that the report's order puts there. All but the last pattern are position codes, in which every
pair of flops of a chain differs in at least one pattern, so two flops that exchange places are
found. The last load is random and is shifted out behind a further random pattern. Every shifted-out
bit must match, and the delay at which the second pattern reappears at ``scan_out`` gives the measured
length, which must equal the report's.

At the top, chain k (0 to 3) is expected to pass chain k of ``u_channel0`` to ``u_channel3``, in the
partition report's order, and then the top's own flops of chain k. Chains 0 to 3 are shifted with
``clk`` alone and chain 4 with ``ring_clk`` alone, so a flop on the wrong clock is also found. Without a
top ``6_final.v`` the script writes a netlist from the newest top database with chains into
``build/own/scan/elkins_dpe/``.

The final netlists were copied into ``build/own/inputs/`` before the runs. The top's ``final.v`` (written
14:52:56, the flow's ``6_final.v`` of 14:37) and the partition's ``final.v`` (written 15:07:53, the ECO
run's ``6_final.v`` of 15:07:35, which passed the partition's sign-off at 15:30) were simulated, with
the chain reports and stitching logs of the stitching step (partition 14:06, top 14:21), copied beside
the netlists.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - chain lengths, measured and reported
     - result
   * - ``dpe_channel``
     - final ``final.v`` of 15:07:53
     - 466, 467, 467, 467
     - PASS
   * - ``elkins_dpe``
     - final ``final.v`` of 14:52:56 with the partition's ``final.v`` of 15:07:53
     - 2,393, 2,397, 2,397, 2,398 and 117
     - PASS
   * - ``elkins_dpe``
     - ``6_final.v`` of the fifth top sign-off build (18:22) with the partition's ``6_final.v``
     - 2,393, 2,397, 2,397, 2,398 and 117
     - PASS
   * - ``dpe_channel``
     - ``final.v`` rebuilt from the stitching stage on commit ``ac69df9``
     - 466, 467, 467, 467
     - PASS
   * - ``elkins_dpe``
     - ``final.v`` rebuilt on commit ``b872900`` with that partition ``final.v``
     - 2,393, 2,397, 2,397, 2,398 and 117
     - PASS

The two rebuilt netlists end every chain on a flop with a reset (run record *Chains that end on a flop
with a reset*). They were simulated in place, with the chain reports of their stitching step
(``--threads 1`` for the partition and ``--threads 4`` for the top).

Each top chain k holds 4 x the partition's chain k plus 529 or 530 top flops. Chain 4 holds the 117
``ring_clk`` flops. Every length agrees with the stitching log of the level.

The corrupted copies below were first checked on the partition's ``6_final.v`` of an earlier run, and
the swap again on the final netlist of 15:07:53 with the same output. With ``--corrupt cut`` or
``--corrupt swap`` the script checks a copy of the partition netlist, written to its build folder, in
which the middle of partition chain 1 is broken. A cut ties the scan input of
one flop low, and a swap exchanges two neighbouring flops by rewiring three scan inputs. Both copies
fail:

.. code-block:: text

   checking a corrupted copy build/own/scan/dpe_channel_cut/dpe_channel_cut.v: scan input of u_resampler.product[5][9]$_DFFE_PP_ tied low
   chain 1: 467 flops in the report, measured length None, 276 of 531 shifted-out bits wrong, 234 flops out of place after 10 loads
   SCAN SHIFT FAIL dpe_channel (dpe_channel_cut.v): chains 1 broken; measured/report lengths 466/466 ?/467 467/467 467/467

   checking a corrupted copy build/own/scan/dpe_channel_swap/dpe_channel_swap.v: u_resampler.product[5][9]$_DFFE_PP_ and u_resampler.product[4][18]$_DFFE_PP_ swapped
   chain 1: 467 flops in the report, measured length 467, 0 of 531 shifted-out bits wrong, 2 flops out of place after 10 loads
   SCAN SHIFT FAIL dpe_channel (dpe_channel_swap.v): chains 1 broken; measured/report lengths 466/466 467/467 467/467 467/467

A swap leaves the shifted-out stream and the length unchanged, so only the flop readback finds it. At
the top, ``--corrupt swap`` puts the broken partition netlist in all four places and fails with eight
flops out of place on chain 1.

The simulation has no delays, so it proves the connections and the clocking of the chains, not their
timing, and it shifts only (no capture cycle).

Four-state reset simulation
---------------------------

Icarus simulates the RTL of the design as listed in the design files, with the PDK SRAM models
(``FUNCTIONAL`` defined) and a model of ``sg13g2_slgcp_1``, because the PDK cell model does not compile
in Icarus. Every register, memory word and input starts unknown. One nanosecond in, the inputs take
functional values (``scan_en`` and ``scan_mode`` low, a quiet ring) and both resets are asserted for
the minimum length of 133.3 ns from the *Elkins-DPE interface*, section *Resets*. The ADC inputs keep
switching throughout with random data and ``adc_valid``. The outputs are judged on every falling edge
of either clock from 1 ns after the assertion to the end, 1,500 ``clk`` cycles after the release.
Then one ring read of ``ID`` must return 0xD9E1. The partition is also simulated alone, with its
``rst_n`` and randomly switching samples, followed by reads of ``CH_CTRL``, ``DELAY``, ``CH_STATUS`` and
``EQ_TAP0``.

.. list-table::
   :header-rows: 1

   * - output
     - rule
     - source
   * - ``stream_valid``, ``ring_out_valid``, ``scan_out``
     - never unknown
     - *Resets*
   * - ``stream_valid``, ``ring_out_valid``
     - low while ``rst_n`` or ``ring_rst_n`` respectively is asserted
     - *Resets*
   * - ``stream_valid``
     - low throughout, since ``acq_run`` is never set
     - *Resets*
   * - ``stream_data``
     - 0 whenever ``stream_valid`` is low
     - *Stream*
   * - ``ring_out_data``
     - may be unknown only while ``ring_out_valid`` is low
     - the interface gives it no value then
   * - ``out_valid``, ``cfg_ack``, ``cfg_status``, ``scan_out`` (partition)
     - never unknown, ``cfg_ack`` low during reset, ``out_valid`` low throughout
     - *Channel partition ports*
   * - ``out_data`` (partition)
     - 0 while ``out_valid`` is low
     - *Channel partition ports*
   * - ``cfg_rdata`` (partition)
     - may be unknown only while ``cfg_ack`` is low
     - the interface gives it no value then
   * - ``rec_data`` (partition)
     - may be unknown, since no record read is made and no reset clears the SRAMs
     - *Resets*

.. list-table::
   :header-rows: 1

   * - level
     - judged edges
     - data outputs seen unknown
     - result
   * - ``elkins_dpe``
     - 2,146
     - none
     - PASS
   * - ``dpe_channel``
     - 1,551
     - ``rec_data`` on 33 edges, after the register clock had loaded the unwritten SRAM output
     - PASS

``--drop FILE TEXT`` simulates a copy of one RTL file without its first line that contains TEXT. Two
removed resets were seen to fail:

.. code-block:: text

   $ python3 scripts/reset_four_state.py elkins_dpe --drop rtl/top_regs.sv "acq_run <= 1'b0;" --build build/own/reset_bad
   elkins_dpe: ERROR 391.698 ns: stream_valid is unknown
   elkins_dpe: RESET FOUR-STATE FAIL 2060 errors

   $ python3 scripts/reset_four_state.py dpe_channel --drop rtl/channel_regs.sv "cfg_status <= STATUS_OK;" --build build/own/reset_bad
   dpe_channel: ERROR 8.334 ns: cfg_status is xx
   dpe_channel: RESET FOUR-STATE FAIL 1518 errors

Only both resets together are applied here. Each reset alone, resets in mid-traffic and between the
clocks are runs of the testbench.

With ``--netlist`` the final netlist of the level is simulated in place of its RTL, with the same
testbench and rules. At the top, ``--partition-netlist`` gives the partition's netlist, which then
stands in all four places. The cells are the PDK's Verilog models, which are four-state primitives,
less ``sg13g2_slgcp_1`` (the model above serves) and the two scan flops ``sg13g2_sdfrbpq_1`` and
``sg13g2_sdfrbpq_2``, the only flops of the netlists. These are modelled in ``scripts/`` from the same
primitives with a clock-to-output of 0.1 ns, since without a delay a flop behind a longer chain of
clock buffers takes its neighbour's new state in the same time step. Module path delays are on
(``-gspecify``), which gives the SRAMs their 1 ns clock-to-output. In a netlist, ``scan_out[k]`` is the
last flop of chain k, not a constant as in the RTL. Every chain ends on a flop with a reset (see the
specification, section *Scan*), so an unknown ``scan_out`` fails like any other control output.

The netlists of the build before that stitching rule (commit ``517a4e9``, partition ``final.v`` of
15:07:53 and top ``final.v`` of 18:21, copied into ``build/before/``) were simulated first. Their chains end on flops without a reset,
and both fail on every judged edge:

.. code-block:: text

   $ python3 scripts/reset_four_state.py dpe_channel --netlist build/before/dpe_channel/final.v --build build/own/reset_before
   dpe_channel: ERROR 8.334 ns: scan_out is 0x0x
   dpe_channel: RESET FOUR-STATE FAIL 1551 errors

   $ python3 scripts/reset_four_state.py elkins_dpe --netlist build/before/elkins_dpe/final.v --partition-netlist build/before/dpe_channel/final.v --build build/own/reset_before
   elkins_dpe: ERROR 8.334 ns: scan_out is xxxxx
   elkins_dpe: RESET FOUR-STATE FAIL 2146 errors

The error count equals the judged edges at both levels, so nothing but ``scan_out`` failed. A missing
netlist also fails (``elkins_dpe: missing build/nothing.v``).

The netlists rebuilt with the new rule (run record *Chains that end on a flop with a reset*) pass:

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - judged edges
     - data outputs seen unknown
     - result
   * - ``dpe_channel``
     - ``final.v`` of the rebuild
     - 1,551
     - ``rec_data`` on 33 edges
     - PASS
   * - ``elkins_dpe``
     - ``final.v`` of the rebuild, with the partition's inside
     - 2,146
     - none
     - PASS

``--untie-reset FLOP`` ties the reset of one flop inactive in a copy of the netlist. A register that
holds its value fails:

.. code-block:: text

   $ python3 scripts/reset_four_state.py dpe_channel --netlist build/dpe_channel/final.v --untie-reset 'u_regs.delay_int[0]$_DFFE_PN0P_' --build build/own/reset_netlist_bad
   dpe_channel: ERROR 12701.016 ns: read of 0x001 gave status 00 data 000X
   dpe_channel: ERROR 12701.016 ns: cfg_rdata is 000000000000000x with cfg_ack
   dpe_channel: RESET FOUR-STATE FAIL 2 errors

Flops that load a known value on every clock edge are not found this way. ``u_regs.cfg_status[1]`` and
``u_equalizer.out_valid`` were each tied so and passed, since the first rising edge of ``clk`` during
the reset loads them before the first judged edge. On the rebuilt partition netlist, the last flop of
chain 1 (``cfg_wdata_q[13]``, which holds its value) was tied so and fails with 1,517 errors, the first
``scan_out is 00x0``. The last flop of chain 0 (``sample_valid``, which loads ``in_valid`` on every edge) passes
when tied so, for the reason above.

Idle power
----------

The testbench runs ``+test=idle`` and ``+test=workload`` on the top RTL in which every partition is the
partition's final netlist (``final.v`` of 15:07:53 from ``build/own/inputs/dpe_channel/``, fill cells
left out), with the same cell and SRAM models as the
scan check and no delays. The bench itself is unchanged and passes on this netlist. It is instantiated
in a small module that switches on a VCD dump of ``dut.u_channel0`` at a given time. Each test runs
twice from one build: the first run gives the ``FIGURE`` window (``idle_start_ns`` to ``idle_end_ns``,
``workload_start_ns`` to ``workload_end_ns``), the second dumps from the window's start and must print
the same window and ``BENCH PASS``. The dump is cut at the window's end.

OpenSTA then reads that ``final.v``, the flow's ``6_final.sdc`` and the extracted ``final.spef`` of the partition with
the typ_1p20V_25C Liberty of the cells and SRAMs, and reads each dump with ``read_vcd``. The simulated
netlist is the analysed one, so nets and pins map by name. The script counts the annotated pins among
all cell and macro pins (the internal state pins of the Liberty aside) and fails below 90%.
Standard-cell power is the total less the macro group. The check passes when idle is at most 15% of
the workload.

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - pins annotated
     - clock (mW)
     - sequential (mW)
     - combinational (mW)
     - standard cells (mW)
   * - idle
     - 48,656.4 to 248,648.4
     - 71,427 of 71,427
     - 1.456
     - 0.139
     - 0.003
     - 1.598
   * - workload
     - 51,031.3 to 185,192.6
     - 71,427 of 71,427
     - 11.199
     - 13.020
     - 8.357
     - 32.575

Idle is 4.9% of the workload, so the check passes. These figures come from the bench before commit
``00e726d``, whose idle run held the ADC inputs at 0. The whole-block run below repeats them with the
new bench within 0.3%. The macros (3.922 mW in the workload) are left out.
In the idle window no combinational net of the partition switches, and the clock power is that of the
tree up to the two root gates and of the port registers on the free clock.

The two bad inputs below were checked on the partition's ``6_final.v`` of an earlier run. ``--open-root-gates`` checks a copy of the netlist in which the
enables of ``u_data_gate`` and ``u_register_gate`` are tied high. The bench still passes on it, and idle
rises to 7.197 mW, 19.7% of the workload:

.. code-block:: text

   IDLE POWER FAIL: dpe_channel idle 7.197 mW is 19.7% of workload 36.494 mW (limit 15%), typ_1p20V_25C, standard cells only

The dumps were also read with the scope of ``u_channel1``, which is not traced. No pin was annotated,
OpenSTA fell back to its default activity, and the script failed on the annotation:

.. code-block:: text

   idle: 48656.4 to 248648.4 ns, standard-cell power 25.690 mW (...), 0 of 71598 pins annotated (0.0%)
   IDLE POWER FAIL: activity annotation below 90% in idle, workload

The activity has no glitches, since the simulation has no delays. Only the partition is measured, and
the top's idle figure is not computed by this script.

Idle power of the whole block
-----------------------------

``scripts/idle_power_block.py`` runs the same two tests on the top's ``final.v`` with the partition's
``final.v`` in all four places, both without fill cells and with no delays, and dumps the activity of
the whole block over each window as SAIF. Verilator counts the time before the dump starts into the
file's ``DURATION`` and into the ``T0`` of every net, which would scale every rate by the window's
share of the run. The script takes that time out again and then checks that ``clk`` toggles twice in
every cycle of the window. OpenSTA reads both netlists, the top's ``6_final.sdc``, the top's
``final.spef`` and the partition's ``final.spef`` on each of the four instances, with the typ_1p20V_25C
Liberty. The power of every leaf instance is summed by owner, the four partitions and the top's own
logic, and the macros are left out. The check fails when idle exceeds 15% of the workload for the
top's own logic or for the whole block, or when fewer than 90% of the pins are annotated.

The inputs were the top's ``final.v`` and ``final.spef`` of 18:21:15 (the fifth top sign-off build, sources
of commit ``75d40c8``) and the partition's ``final.v`` and ``final.spef`` of 15:07:53 (sources of commit
``d92f1a3``), with the bench of commit ``00e726d``, in which the ADC keeps delivering samples at idle.
Both tests passed on these netlists, and 357,521 of 358,045 pins were annotated.

.. list-table::
   :header-rows: 1

   * - part
     - idle (mW)
     - workload (mW)
     - idle share
   * - top's own logic
     - 8.306
     - 45.304
     - 18.3%
   * - ``u_channel0``
     - 1.599
     - 32.682
     - 4.9%
   * - ``u_channel1``
     - 1.599
     - 32.809
     - 4.9%
   * - ``u_channel2``
     - 1.599
     - 31.678
     - 5.0%
   * - ``u_channel3``
     - 1.599
     - 32.268
     - 5.0%
   * - whole block
     - 14.701
     - 174.741
     - 8.4%

The whole block meets its 15% at 8.4%. The top's own logic does not, at 18.3%, so the check fails and
the miss stands in the pending list. Of its 8.306 mW at idle, 7.3 mW is drawn by the buffers of the
free clock tree (4.17 mW in ``clkbuf_*`` cells and 2.98 mW in the ``delaybuf_*_clk`` cells that balance the
tree), which still feeds the four partitions, the power-record macros and the 19 levels above the
estimator gate. The flops draw 0.75 mW. The macros drew 0.079 mW at idle and 25.465 mW on the workload. The partition in
``u_channel0`` agrees with the partition's own script within 0.3% (32.575 mW on the workload, 1.598 mW
at idle), which cross-checks the window correction of the SAIF.

The whole-block figures also show how much the sign-off's power check, which takes the activity of
the whole workload run rather than its window, understates the power virus. Over the window the block
draws 200.2 mW (174.7 mW of standard cells and 25.5 mW of macros). The two sign-off runs give 27.6 mW
for each partition and 41.8 mW for the top's own logic, 152.2 mW in all, 24% less. The static IR drops
of both levels rest on those lower figures. Static drop scales with current, so at the window's power
the top's 0.71% would be near 0.93%, over its share of 0.8%. That estimate was not checked by a run.

``tests/cases/idle_power_open_gates.sh`` runs the script with ``--open-root-gates``, which checks copies of
both netlists in which the enables of ``u_data_gate``, ``u_register_gate`` and
``u_skew_estimator.u_clock_gate`` are tied high, and passes when the whole block fails. On the same
builds, with ``--threads 3``, the bench still passed and idle rose to 34.904 mW:

.. code-block:: text

   top's own logic: idle 11.463 mW is 25.3% of workload 45.304 mW
   whole block: idle 34.904 mW is 19.9% of workload 175.136 mW
   IDLE POWER BLOCK FAIL: top's own logic and whole block over 15%, standard cells only

The activity has no glitches, since the simulation has no delays, and the ring clock tree was not
examined by the gate report.
