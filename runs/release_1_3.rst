Release 1.3 build
=================

Release 1.3 mends three faults of the RTL of release 1.2 (commit ``7623efe``) against the
*Elkins-DPE interface*, adds a testbench test for each, and lays out both levels again. The flow, the
floorplan, the constraints and the locked limits are those of release 1.2, apart from one correction
of the partition's ECO stage, which the first partition run called for (section *Partition port
budgets in the ECO stage*).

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

Build
-----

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

Results
-------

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

Not run
-------

``make release`` was not run on this build. No floorplan under 64 rows was routed. CI does not build
the layout; it runs the checks listed in the README.
