Release 1.3 build
=================

Release 1.3 mends three faults of the RTL of release 1.2 (commit ``7623efe``) against the
*Elkins-DPE interface*, adds a testbench test for each, and lays out both levels again. The
floorplan, the constraints and the locked limits are those of release 1.2. The first layout (section
*First layout*, commit ``c7fd729``) passed the sign-off of both levels but failed three own checks.
The flow was then corrected in three places (section *Flow changes for the second layout*), and the
second layout (section *Second layout*, one ``make signoff`` and one ``make release`` of commit
``170f0f7``, later ``3787223``, from a fresh clone with an empty build folder) passed every check. It
is the build of record.

Faults and tests
----------------

Each test was run on the RTL of ``7623efe`` (a worktree of ``ecbb7cb``, whose ``rtl/`` is that
commit's, with the new testbench copied in) and on the mended RTL of ``fad719a``, with ``signoff run
signoff/elkins_dpe.toml --only design,bench``. On the old RTL the three runs that hold the tests
failed and the other nine passed. On the mended RTL all twelve passed.

Request frames (interface, section *Register ring*)
   ``ring_node`` started a new frame at the byte after a sixth without an idle cycle, left
   ``NODE_RECEIVE`` for ``NODE_EXECUTE`` as byte 5 arrived, and returned to idle on a request frame
   that ended early without setting ``overrun``. A frame now starts only after an idle cycle, the
   byte count stops at 6, a request is performed only when the ring cycle after its sixth byte is
   idle, and a request frame that ends early or runs on sets ``overrun``. The request is still
   performed in the same ring cycle as before, so the response latency did not change. The test
   (``frame_length_checks`` in ``test=ring``) sends a CTRL write with one, two and three extra bytes,
   the same request cut after 2 to 5 bytes, frames of 1, 3, 7 and 8 bytes to other nodes, and the
   twelve-byte frame for node 0x05 whose bytes 6 to 11 form a CTRL write to this block.

   .. code-block:: text

      ERROR 400401.167 ns cycle 48050: unexpected byte 0x30 on ring_out in ring cycle 12012
      target 0 offset 0x001 reads 0x0010, expected 0x0000
      target 15 offset 0x000 reads 0x0000, expected 0x0001
      forwarded byte 0x01 missing in ring cycle 12703

``dly_load`` and a ring write of ``DELAY`` in one cycle (interface, section *Skew estimator*)
   The partition's ``dly_load`` acts from its port register, and a ring write reaches ``DELAY`` in
   ``channel_regs``' access stage one cycle later, so the write landed last while the top's copy kept
   the ``dly_load`` value. ``channel_regs`` now registers the ``dly_load`` beside the access stage and
   drops a ``DELAY`` write, with its reload, whose request came with a ``dly_load``. The test
   (``delay_tie_sweep`` in ``test=deskew_edges``) aims a write of ``DELAY`` at nine cycles around an
   applied pass's ``dly_load`` and runs a second applied pass after each trial, which must form
   ``EST_DELAY`` from the ``DELAY`` read. One trial met the ``dly_load`` on both RTLs.

   .. code-block:: text

      ERROR 1031069.857 ns cycle 123733: EST_DELAY is 626, expected 650 (delay before 663, offset 13)
      ERROR 1176476.733 ns cycle 141183: tie sweep: DELAY is 663 after a write of 663 with the dly_load of 639

The bridge's tag under ``rst_n`` (interface, section *Resets*)
   ``access_tag`` was cleared by ``rst_n`` while the ring side compared it, without a synchronizer,
   under an acknowledge that its synchronizer still held high, so the response of an access under
   ``rst_n`` depended on its tag, and ring flops could split on one edge. The tag now has no reset and
   is loaded with the payload when the main side takes a request. The test (``reset_tag_sweep`` in
   ``test=reset_main``) asserts ``rst_n`` from 150 to 290 ns after the last byte of two COEF writes
   with opposite tags, in 4 ns steps, and requires the same status for both. The old RTL answered OK
   and RESET alternately by tag from 182 to 246 ns (17 errors). The mended RTL answers RESET for both
   up to about 180 ns and OK after it.

   .. code-block:: text

      ERROR 228436.220 ns cycle 27413: two COEF writes with rst_n 182.00 ns after their last byte returned status 0 and 2

On the mended RTL the bench gives an update latency of 21 cycles (``FIGURE update_latency_cycles``),
and the longest ring response was 10 ring cycles after the request's last byte, against the
interface's 16, in ``test=ring`` and ``test=reset_ring``.

Partition port budgets in the ECO stage
---------------------------------------

The first partition run (a fresh clone of ``fad719a``, ``make final-dpe_channel`` and then ``make
signoff`` from 16:02) failed the partition's sign-off on one hold path. The run was stopped, and its
top, built on these partition views, was not used:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 201 s
           fail hold/func/fast_1p32V_m40C: -0.020613 ns (at least 0), scan_in[3] to u_equalizer.window[1][8]$_SDFFCE_PP0P_/SCD; 1 of 4121 endpoints miss, by 0.02061 ns in all
   SIGNOFF FAIL dpe_channel (not signed off): 28 passed; failed: slack

The ECO stage had repaired that path to +0.053 ns. It read the SDC before the extracted routes, so
``at_mean_arrival`` picked the register nearest the mean on unrouted wires,
``u_coef_bank.coef_word[0][55]``, whose fast-corner arrival on the routes is 1.186 ns. Sign-off reads
the SDC after the SPEF and picked ``coef_word[1][17]``, at 1.094 ns, so the port's budget began 0.09
ns earlier there. The stage's slew step had also made the port buffer ``input4766`` a ``sg13g2_buf_8``,
which took 0.09 ns off the path. A probe session on the final database that read the SPEF first and
then the flow's SDC picked ``coef_word[1][17]`` and read -0.020 ns, as sign-off did.

Commit ``c7fd729`` makes the ECO stage read its SDC after the routes' SPEF. The top's stages are
unchanged. Their last net-repair pass repairs hold to 0.1 ns, and release 1.2's top passed with them.

First layout
------------

A fresh clone of ``c7fd729``, with ``build`` linked to an empty folder, ran ``make signoff`` from 16:37
on 2026-12-26, with 8 threads for the partition and 6 for the top, as pinned. The partition's GDS
was written at 16:56 and passed its whole sign-off, and the top's GDS at 19:29. The own check
``supply_taps`` then failed:

.. code-block:: text

   FAIL signoff/elkins_dpe.toml does not feed the grid at the taps of build/elkins_dpe/results/ihp-sg13g2/elkins_dpe/base/supply_taps.txt

The partition's placement came out 0.96 um narrower than release 1.2's (1,237.92 against 1,238.88
um), since its floorplan is sized from the synthesized area, so the top's die is 3.84 um narrower and
its taps at one sixth, one half and five sixths of the width moved 0.96, 1.92 and 2.88 um west. The
sign-off configuration still named release 1.2's taps, which lie inside the same 12 um tap squares.
``make signoff`` was stopped during the own checks, ``scripts/supply_taps.py`` wrote the new taps into
``signoff/elkins_dpe.toml`` (commit ``6ad50e8``), and the commit was pulled into the checkout. A second
``make signoff`` in the same checkout, from 19:39, found every stage built from unchanged files, redid
none, and ran the sign-off of both levels and the own checks again.

.. list-table::
   :header-rows: 1

   * - stage
     - dpe_channel (s)
     - elkins_dpe (s)
   * - synthesis
     - 28
     - 28
   * - floorplan to placement
     - 88
     - 140
   * - clock tree
     - 91
     - 164
   * - global route
     - 39
     - 75
   * - detailed route
     - 476
     - 2,371
   * - ECO stages
     - 354
     - 6,222
   * - final
     - 19
     - 26

Results of the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels passed their whole sign-off in the second run, the partition with 29 checks and the top
with 30, both recorded in ``runs/signoff.csv``. Of the 17 own checks, 14 passed. The partition's
four-state reset check and the strict antenna check of both levels failed, and stand in
``signoff/pending``:

.. code-block:: text

   SIGNOFF PASS dpe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elkins_dpe: 30 passed; not applicable: frozen, rebuilt, faults, record
   func   slow  clk    insertion 4.277 skew 0.461 branches 0.217 ports 0.056 pin slew 0.089 tree slew 0.295 (limit 0.400)
   IDLE POWER BLOCK PASS: top's own logic 12.4% and whole block 6.9% (limit 15%), standard cells only
   IDLE POWER PASS: dpe_channel idle 1.708 mW is 5.2% of workload 33.046 mW (limit 15%), typ_1p20V_25C, standard cells only
   dpe_channel: NOTE 1551 judged edges, cfg_rdata unknown on 0 edges with cfg_ack low, rec_data unknown on 33 edges
   dpe_channel: RESET FOUR-STATE FAIL 33 errors
   dpe_channel: 18 markers on 4 gate shapes, rule 200, 371 s on 2 threads
   ANTENNA STRICT FAIL: 18 markers over the rule or without a ratio
   elkins_dpe: 18 markers on 4 gate shapes, rule 200, 950 s on 2 threads
   FLAT TIMING PASS func slow: setup 0.019 ns (u_skew_estimator.sum_late[3]$_DFFE_PP_/Q -> u_skew_estimator.u_peak_interpolator.curvature[40]$_DFFE_PP_/D, 0 endpoints below 0), ...
   FLAT TIMING PASS func fast: ... hold 0.051 ns (u_channel0/u_equalizer.out_data[12]$_DFF_PN0_/Q -> u_channel0/u_capture.g_bank[1].u_sram.u_macro/A_DIN[12], 0 endpoints below 0), ...

Four-state reset of the partition
   Every error reads ``scan_out is x000``: ``scan_out[3]`` is unknown from 12,659 ns on, after reset.
   The stitching step ended chain 3 on ``u_capture.rec_data[0]``, a flop with a reset that loads the
   capture macro's read data, which the simulation holds unknown until a record is written:

   .. code-block:: text

      scan_out[3]: u_capture.rec_data\[0\]$_DFF_PN0_ ends the chain, -0.0 um of detour

   The step takes any flop whose ``RESET_B`` is driven as a chain end, so it cannot tell a flop that
   loads macro data from one that holds a control state. The top's check passed, since each
   partition's ``scan_out`` enters the next partition or a top flop there. A mend of the step changes
   the partition's layout and so the top's.

Strict antennas of the partition
   Two gates break the rule of 200 on Metal3 to TopMetal2, one near (1,094.6, 154.5) um at 244.75 and
   one near (972.0, 225.0) um at 202.07. The partition's flow repairs antennas with OpenROAD alone,
   which holds the partial ratio, and the partition layout of release 1.2 had no marker. The top's
   check finds the same 18 markers in the partition cell and none in the top's own layout. The gates
   were not traced to their instances.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``188ad8c``)
     - release 1.3 (``c7fd729``)
   * - partition setup and hold
     - +0.921, +0.059 ns
     - +0.914, +0.051 ns
   * - top setup and hold
     - +0.181, +0.095 ns
     - +0.019, +0.051 ns
   * - flat setup and hold
     - +0.180, +0.067 ns
     - +0.019, +0.051 ns (func)
   * - die
     - 5,064.96 x 1,047.06 um, 5,303,317 um2
     - 5,061.12 x 1,047.06 um, 5,299,296 um2
   * - partition cells
     - 18,890 logic, 23,414 placed, 342,016 um2
     - 18,804 logic, 23,361 placed, 341,984 um2
   * - top cells
     - 17,236 logic, 23,539 placed, 376,706 um2
     - 17,441 logic, 23,896 placed, 379,534 um2
   * - top clock, slow: insertion, skew, tree slew
     - 4.146, 0.314, 0.195 ns
     - 4.277, 0.461, 0.295 ns
   * - partition clock, slow: insertion, skew, tree slew
     - 2.671, 0.408, 0.305 ns
     - 2.806, 0.593, 0.303 ns
   * - top IR drop, power
     - 0.348% VDD, 0.337% VSS, 197.8 mW
     - 0.35% VDD, 0.52% VSS, 199.3 mW
   * - partition IR drop, power
     - 0.094%, 36.5 mW
     - 0.081% VDD, 0.093% VSS, 36.8 mW
   * - idle: whole block, top's own logic, partition
     - 6.9%, 13.0%, 4.9%
     - 6.9%, 12.4%, 5.2%
   * - strict antenna markers, top and partition
     - none, none
     - 18 at both levels, all in the partition cell
   * - DRC, LVS, router violations
     - clean at both levels
     - clean at both levels

The top's setup and hold margins fell against release 1.2's, and its VSS drop rose, while both stay
within sign-off. Neither change was traced in this build.

Flow changes for the second layout
----------------------------------

Chain ends (``a8254f4``)
   ``flow/scripts/scan_chain_ends.tcl`` follows the outputs of the memories (and, at the top, the
   partitions' ``rec_data`` and ``cfg_rdata``) forward through every cell and flop, scan data and
   scan enable aside, and both levels' stitching steps take a chain end only from the flops with a
   reset that it leaves. On the placed databases of the first layout it left 180 of 1,884 scan flops
   in the partition and 162 of 2,293 at the top, and ``u_capture.rec_data[0]`` was among those left
   out. At the top the ring node's data register carries both request data and record read data, so
   every configuration register counts as reached, and the former ends in ``u_adc_pipeline`` with
   them.

Cumulative antennas in the partition (``80472d1``)
   The two gates of the first layout were traced on its final database.
   ``u_resampler.high_product[3][17]``'s ``SCD`` on net ``u_capture.rec_data[1]`` read a cumulative
   ratio of 199.62 in ``check_antennas`` and 202.07 in the strict deck. The gate at (1,094.6, 154.5)
   um lies inside the record memory ``u_capture.g_bank[0].u_sram.u_macro``. It is the gate of
   ``A_ADDR[7]``, which ``check_antennas`` read at 181.69, since it leaves out the pin's own 10.95
   um\ :sup:`2` of Metal2 (its LEF's ``ANTENNAPARTIALMETALAREA``) over a gate of 0.20085
   um\ :sup:`2`. With that metal the ratio is 243.51, against 244.75 in the strict deck. The top's
   cumulative step moved to ``flow/scripts/cumulative_antennas.tcl``, adds each macro input's own
   metal over its gate area, and runs at the end of the partition's ECO stage.

Top ECO stages (``170f0f7``)
   The top's ECO stages read their extracted routes before their SDC, as the partition's ECO stage
   has done since ``c7fd729``.

Second layout
-------------

Build
~~~~~

A fresh clone of ``170f0f7``, with ``build`` linked to an empty folder, ran ``make signoff`` from
21:36 on 2026-12-26 to 01:07 on 2026-12-27, with 8 threads for the partition and 6 for the top, as
pinned. Its exit status was 0. The partition's GDS was written at 21:55 and the top's at 00:04.
Nothing was pulled into the checkout during the run, and no other make ran on its build folder.
While the top was built, the partition's four-state reset check and strict antenna check were also
run by hand into build folders of their own, and both passed; the own checks of ``make signoff``
ran them again. Commit ``3787223`` (the empty pending list, the recorded figures and the layout
pictures) was then pulled, and ``make release`` ran in the same checkout (section *Release bars*).

.. list-table::
   :header-rows: 1

   * - stage
     - dpe_channel (s)
     - elkins_dpe (s)
   * - synthesis
     - 27
     - 28
   * - floorplan to placement
     - 91
     - 112
   * - clock tree
     - 90
     - 113
   * - global route
     - 33
     - 45
   * - detailed route
     - 427
     - 1,489
   * - ECO stages
     - 464
     - 5,764
   * - final
     - 18
     - 26

Chain ends
   The partition's chains end on ``sample_valid``, ``dly_int_q[3]``, ``u_regs.eq_taps[25]`` and
   ``u_capture.u_sequence.word_count[1]``, with detours of 0 to 53 um. The top's chains 0 to 3 end on
   ``u_power_unit``'s ``input_valid``, ``bus1_valid``, ``bus2_valid`` and ``product_valid``, near
   the middle of the strip (x = 2,030.4 to 2,532.0 um in the final database), with 2,320.6, 4,947.3,
   4,986.2 and 5,083.5 um of detour (the wire added over the former last flop's direct link) to their
   scan outputs at x = 11.9 to 17.7 um on the north edge; chain 4 ends on
   ``u_ring_bridge.u_ring_sync.sync_stage2[2]``. The chain lengths are those of the first layout.

Antenna diodes
   The partition's cumulative step placed 8 diodes in one round, among them beside ``A_ADDR[7]``
   (215.37 with its own metal) and three other memory inputs. At the top the last net-repair pass's
   step placed diodes in two rounds (7 pins, then 2), and the driver stage found none.

Results
~~~~~~~

Both levels passed their whole sign-off, recorded in ``runs/signoff.csv``, and all 17 own checks
passed:

.. code-block:: text

   SIGNOFF PASS dpe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elkins_dpe: 30 passed; not applicable: frozen, rebuilt, faults, record
   dpe_channel: RESET FOUR-STATE PASS
   elkins_dpe: RESET FOUR-STATE PASS
   dpe_channel: 0 markers on 0 gate shapes, rule 200, 459 s on 2 threads
   elkins_dpe: 0 markers on 0 gate shapes, rule 200, 1145 s on 2 threads
   func   slow  clk    insertion 4.194 skew 0.273 branches 0.206 ports 0.084 pin slew 0.075 tree slew 0.252 (limit 0.400)
   func   slow  clk    insertion 2.804 skew 0.561 branches 0.180 ports 0.133 pin slew 0.181 tree slew 0.305 (limit 0.400)
   IDLE POWER BLOCK PASS: top's own logic 12.6% and whole block 7.0% (limit 15%), standard cells only
   IDLE POWER PASS: dpe_channel idle 1.709 mW is 5.2% of workload 33.048 mW (limit 15%), typ_1p20V_25C, standard cells only
   FLAT TIMING PASS func slow: setup 0.040 ns (u_capture_control.write_pipe[6]$_DFF_PN0_/Q -> u_power_record0.u_sram.u_macro/A_MEN, ...
   FLAT TIMING PASS func fast: ... hold 0.065 ns (u_channel1/u_regs.eq_taps[22]$_DFFE_PN0P_/Q -> u_channel1/u_capture.idle_count[14]$_DFFE_PN0P_/SCD, ...
   own: 17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (``c7fd729``)
     - second layout (``170f0f7``)
   * - partition setup and hold
     - +0.914, +0.051 ns
     - +0.905, +0.015 ns
   * - top setup and hold
     - +0.019, +0.051 ns
     - +0.040, +0.099 ns
   * - flat setup and hold
     - +0.019, +0.051 ns (func)
     - +0.040, +0.065 ns (func)
   * - die
     - 5,061.12 x 1,047.06 um, 5,299,296 um2
     - the same
   * - partition cells
     - 18,804 logic, 23,361 placed, 341,984 um2
     - 18,804 logic, 23,382 placed, 342,085 um2
   * - top cells
     - 17,441 logic, 23,896 placed, 379,534 um2
     - 17,441 logic, 23,868 placed, 379,190 um2
   * - top clock, slow: insertion, skew, tree slew
     - 4.277, 0.461, 0.295 ns
     - 4.194, 0.273, 0.252 ns
   * - partition clock, slow: insertion, skew, tree slew
     - 2.806, 0.593, 0.303 ns
     - 2.804, 0.561, 0.305 ns
   * - top IR drop, power
     - 0.35% VDD, 0.52% VSS, 199.3 mW
     - 0.355% VDD, 0.340% VSS, 199.1 mW
   * - partition IR drop, power
     - 0.081% VDD, 0.093% VSS, 36.8 mW
     - 0.080% VDD, 0.093% VSS, 36.8 mW
   * - both levels at 1.25 times the power
     - 0.54% VDD, 0.77% VSS
     - 0.54% VDD, 0.54% VSS
   * - idle: whole block, top's own logic, partition
     - 6.9%, 12.4%, 5.2%
     - 7.0%, 12.6%, 5.2%
   * - strict antenna markers, top and partition
     - 18 at both levels, all in the partition cell
     - none, none
   * - own checks
     - 14 of 17
     - 17 of 17

The partition's worst hold is now the input ``in_valid`` to ``sample_valid`` at the fast corner,
+0.015 ns, while the ECO stage's own timer left every hold path at +0.056 ns or more. The port
budget counts from a reference register: sign-off, with one corner loaded, took
``u_equalizer.product[0][29]``, and the ECO stage, with both corners loaded, took
``u_equalizer.product[1][28]``, the register nearest the mean at both corners together. How much of
the difference that choice makes was not measured. The flat
timing, in which a top register drives ``in_valid``, reads +0.065 ns. The top's setup, hold and VSS
drop came back near release 1.2's figures; the top's ECO stages now judge port budgets on the
extracted routes, but no run separates that change from the others, so the cause is not shown.

Release bars
~~~~~~~~~~~~

``make release`` ran the release bars of both levels on the databases of that ``make signoff``
(``signoff run signoff/LEVEL.toml --release -j 8 --out build/signoff/release_LEVEL``) from 01:19 to
01:44 on 2026-12-27, with exit status 0 and nothing pending:

.. code-block:: text

   SIGNOFF PASS dpe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS elkins_dpe: 31 passed; not applicable: frozen, rebuilt, faults
   release: 2 passed, 0 failed

The top's release DRC ran without the kit's extra rules, in 1,024 s, as a release of over 10,000
cells runs it; the whole run of ``make signoff`` checked them with no marker. The release's record
check compared the 22 recorded figures of the top and passed.

Sign-off with the testbench of ``afc146a``
------------------------------------------

``test=reset_main`` gained a check that ``rst_n`` clears the incomplete flags of an aborted capture
(``afc146a``), and the own checks gained ``scripts/equalizer_taps.py`` (``5809d91``, ``9ca141e``). The
RTL, constraints and flow are those of ``170f0f7``. A fresh clone of ``9ca141e``, with ``build``
linked to an empty folder, ran ``make signoff`` from 12:25 to 15:44 on 2026-12-27 with exit status 0.
The partition's GDS was written at 12:49 and the top's at 14:56, with the top's detailed route in
1,921 s and its five ECO stages in 5,248 s. The two commands of ``make release`` were run by hand in
the same checkout, each into its own folder, the partition's while the top's last ECO stages ran
(ended 14:41) and the top's after its sign-off (15:37 to 15:50).

.. code-block:: text

   SIGNOFF PASS dpe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elkins_dpe: 30 passed; not applicable: frozen, rebuilt, faults, record
   own: 18 passed, 0 failed
   SIGNOFF PASS dpe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS elkins_dpe: 31 passed; not applicable: frozen, rebuilt, faults

gatesim passed its 24 runs at each level with the new testbench, on the synthesized and the final
netlists. ``--record`` wrote ``runs/signoff.csv`` again with the same values, and the figures of the
section *Second layout* came out the same: partition +0.905 and +0.015 ns, top +0.040 and +0.099 ns,
flat +0.040 and +0.065 ns, 23,382 and 23,868 placed cells, clock insertion 2.804 and 4.194 ns, top
IR drop 0.355% at 199.1 mW, idle 7.0%, 12.6% and 5.2%, no strict antenna marker at either level,
and mutants 29 of 30 and 18 of 20 (partition), 29 of 30 and 17 of 20 (top). The equalizer check
passed its ten runs (``EQUALIZER TAPS PASS: 10 runs, 0 failed``).

Not run
-------

No floorplan under 64 rows was routed. CI does not build the layout; it runs the checks listed in
the README.
