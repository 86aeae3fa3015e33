Release 1.1 build
=================

Release 1.1 carries the gapless record sequence (specification, section *Record sequence*), the
partition's clock-buffer spread (run record *Clock buffer spread at the IR worst points*), the top's
own ECO script and hand-off LEFs with antenna figures and tap pins. It was built twice with
``make signoff`` from a fresh clone with an empty build folder.

- The first build, from commit ``edf3fe7`` (in its own clone, 11:05 to 12:55 on 2026-12-25), passed the
  partition's sign-off and release run, and failed the top's ``electrical`` check, its clock report
  and its strict antenna check (sections *First build* and *Top failures of the first build*).
- The second build, from commit ``259bdc7`` (in a second clone, 14:43 to 17:29 on 2026-12-25, 8 threads
  pinned for the partition and 6 for the top), carries the fixes of section *Fixes after the first
  build* and is the build of record: SIGNOFF PASS at both levels, both recorded, all 16 own checks
  passed, and ``make release`` (17:29 to 17:58, exit 0) SIGNOFF PASS at both levels. Commit ``336a255``, which only empties
  ``signoff/pending``, was pulled into its checkout while the top was routed, before the top's
  sign-off began; no stage reads that file.

In the first build the partition's release run was the command of ``make release`` (``signoff run
signoff/dpe_channel.toml --release -j 8 --out build/signoff/release_dpe_channel``), started beside
the top's flow once the partition's whole run had written its row; no release run was made on its
top. In the second build ``make release`` ran both levels after ``make signoff``.

First build
-----------

Two starts before the first build were stopped. A clone of ``834b26e`` built the partition and
signed it off except for its die area (976,700 against 970,200 um2, the ``goals`` check), because the
new cells made the utilization-driven core 2.4 um wider; the planned utilization is now 52.3%
(``edf3fe7``). Its top hung in ``5_3_eco``: the incremental global route after the ECO kept relaxing
the non-default rule of four gated clock nets and had not finished after 45 minutes in a trial build,
so the top's ECO now routes the whole top again (``flow/elkins_dpe/eco.tcl``, ``80f4928``), which
took 18 minutes with no detailed-route violation left. A first trial of the new RTL had also stopped
in the partition's grid stage, whose east end strap overlapped the pattern's own strap on the wider
core (``0fa8741``).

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

Top failures of the first build
-------------------------------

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

In the first build ``signoff/pending`` held the ``electrical`` item, and the clock report and the
strict antenna check, the project's own checks, stood as misses in the README.

The first build's top IR map, drawn as in section *IR maps* below:

.. image:: ../doc/images/elkins_dpe_ir_1_1_first.png

The first build's ``runs/signoff.csv`` held both rows (``--record``), the top's although its verdict
was FAIL; the second build replaced both.

Fixes after the first build
---------------------------

The three top failures of the first build were fixed in the top's placement and tree scripts; the
RTL, the partition and the constraints are unchanged. Each fix was tried on a scratch build of the top
in the working checkout, on a partition built there from the same sources, and then in the second
build below.

- ``flow/elkins_dpe/global_place.tcl`` (``7665c32``, count corrected in ``d35665d``): after global
  placement, each cell that a record macro output drives, and each register behind such a cell,
  moves next to its pin in the first row outside the macro's keep-out, and is legalized with the
  rest. On the scratch top 53 of the 64 output registers moved, the farthest register stood 49 um
  from its pin after placement, and ``electrical`` passed 20 items, with nothing left under the
  pending row.
- ``flow/elkins_dpe/partition_diodes.tcl`` (``7665c32``): the diodes at the partition edge are
  placed by one procedure, which adds a diode wherever a partition pin has none within 20 um. The
  global-route stage runs it before and after its timing repair, and both ECO stages after theirs.
  On the scratch top it added 2 diodes after the global-route repair and 9 after the ECO's hold
  repair: the hold buffers had parted the pins of ``u_channel2`` from their diodes, as in the first
  build. That scratch top then had one marker left over the bound, 272.25 on ``u_channel2``
  ``rec_addr[7]``, whose diode was joined to the pin only through Metal5 and whose load in the
  partition is a hold buffer (``sg13g2_dlygate4sd3_1``) with a small gate.
- ``flow/elkins_dpe/cts.tcl`` (``7665c32``): a clock gate whose output was shared among copies of
  the buffer it drives moves to the centre of its loads. The scratch top's tree slew fell to 0.289
  ns, but its register skew rose to 0.682 ns against 0.6: the tree builder had hung 147 registers
  200 um and more from their leaf buffer (``u_power_unit.input_data[0]`` 909 um away), and the
  net-repair stage's buffers among them made those registers the latest of the tree, up to 4.511
  ns against a mean of 4.065.
- ``flow/elkins_dpe/cts.tcl`` (``259bdc7``): after the tree is built, a register over 200 um from
  its leaf buffer moves to the nearest leaf of the same root with room within 200 um, a leaf whose
  registers all stand that far moves to their centre, and the rest get a new leaf on their leaf's
  input net, beside it in the tree. On the second scratch top this hung 34 registers on nearer
  leaves, moved 19 leaf buffers and added 13 leaves; no register was left over 200 um from its leaf,
  the net-repair stage added no clock buffer, and the clock report passed at every corner and mode
  (slow: skew 0.547 ns, tree slew 0.302 ns). Its strict antenna check passed (18 markers on 4 gate
  shapes, all under the bound of 220).


Second build, the build of record
---------------------------------

The partition repeated the first build exactly: the same netlist figures, slack, power and drop,
and the same row in ``runs/signoff.csv``. Its strict antenna check found no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first build (``edf3fe7``)
     - second build (``259bdc7``)
   * - partition whole sign-off, release run
     - PASS, 29 checks; PASS, 30 checks
     - PASS, 29; PASS, 30
     - PASS, 29; PASS, 30
   * - partition setup, hold, power
     - +0.955, +0.045 ns, 36.1 mW
     - +0.921, +0.059 ns, 36.5 mW
     - +0.921, +0.059 ns, 36.5 mW
   * - top whole sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, ``electrical``
     - SIGNOFF PASS, 30 checks, recorded
   * - top logic cells, placed cells
     - 17,509, 23,479
     - 17,236, 23,167
     - 17,236, 23,093
   * - top setup, hold (both modes)
     - +0.450, +0.022 ns
     - +0.383, +0.045 ns
     - +0.175, +0.070 ns
   * - flat timing, func slow setup and func fast hold
     - +0.450, +0.022 ns
     - +0.383, +0.045 ns
     - +0.175 ns (``u_power_unit.u_multiplier1.product[2]`` into ``u_energy1.carry``), +0.067 ns
       (``u_channel3`` equalizer output into a capture macro's ``A_DIN[3]``)
   * - top macro-pin capacitance
     - within 64 fF
     - 73.39 fF at ``u_power_record1`` ``A_DOUT[30]``
     - within 64 fF (``electrical`` 19 of 19 items)
   * - top power, workload window
     - 196.5 mW
     - 200.2 mW
     - 200.1 mW
   * - top IR, VDD
     - 4.83 mV (0.40%)
     - 4.22 mV (0.352%) at the pins of ``u_channel3``
     - 4.22 mV (0.352%) at the pins of ``u_channel3`` (4,410, 403)
   * - top IR, VSS
     - 4.25 mV (0.35%)
     - 4.49 mV (0.375%) at (3,798, 941)
     - 4.52 mV (0.377%) at (3,799, 941) in the strip
   * - both levels at 1.25 times the power-virus power
     - 0.63% VDD, 0.56% VSS
     - 0.56% VDD, 0.59% VSS
     - (1.13 + 4.22) x 1.25 = 6.69 mV (0.56%) VDD, (1.13 + 4.52) x 1.25 = 7.06 mV (0.59%) VSS,
       against 24 mV (2%)
   * - top clock report, clk slow
     - insertion 4.060, skew 0.324, branches 0.112, tree slew 0.296 ns
     - insertion 4.095, skew 0.576, branches 0.133, tree slew 0.500 ns (over 0.400)
     - insertion 4.087 (registers 3.858 to 4.405), skew 0.547, branches 0.130, tree slew 0.302 ns at
       ``leaf_buffer_8/A``; every corner and mode passed
   * - partition clock pin leads, slow
     - 
     - 
     - 2.347, 2.336, 2.399, 2.426 ns (``u_channel3`` to ``u_channel0``)
   * - idle ratio, top's own logic and whole block
     - 13.0%, 6.9%
     - 13.0%, 7.0%
     - 13.2% (5.803 of 44.115 mW), 7.0% (12.209 of 174.328 mW)
   * - strict antenna check, top
     - no marker
     - 16 markers on 4 gate shapes, 8 over the bound, worst 260.16
     - 18 markers on 4 gate shapes, none over the bound of 220, worst 209.59
   * - DRC with the extra rules, top
     - no marker, 2,592 s
     - no marker, 2,385 s
     - no marker, 4,518 s (the release run's partition check ran beside it)
   * - LVS, top
     - clean
     - clean
     - clean
   * - scan chains, top
     - 2,393, 2,397, 2,397, 2,398, 117
     - 2,424, 2,428, 2,428, 2,428, 117
     - 2,424, 2,428, 2,428, 2,428, 117
   * - mutants and coverage, top
     - 29 of 30, 18 of 20; 99.8%, 99.6%
     - 29 of 30, 17 of 20; 99.8%, 99.8%
     - 29 of 30, 17 of 20; 99.8% lines and branches

The top's setup margin fell from +0.383 to +0.175 ns. The worst path in flat timing is the same in
both builds, a multiplier product into the energy accumulator's carry register in the strip; the
new tree changed its clock arrivals and its routes. Run record *Setup loss between the release 1.1
builds* splits the loss: 0.117 ns of data delay from new coupling after the ECO's re-route, and
0.075 ns of later launch clock, 0.031 ns of it from the far-register step of the tree script. The
top's own logic idles at 13.2% against 15%, 0.2 points above the first build; the cells behind that
rise were not traced.

IR maps
-------

The maps are drawn with ``python3 scripts/ir_map.py FOLDER OUTPUT --scale MV`` from the second
build's ``ir`` folders at the scales of the release 1.0 maps (partition 1.6 mV, top 9 mV), and ring
the worst point of each rail. The partition's map equals the first build's.

.. image:: ../doc/images/dpe_channel_ir_1_1.png

.. image:: ../doc/images/elkins_dpe_ir_1_1.png

Records
-------

``runs/signoff.csv`` is the file that the second build left: both whole sign-off runs wrote their
rows there (``--record``), and the release runs of ``make release`` compared them: the partition
passed 30 checks, and the top 31, its DRC without the extra rules in 1,258 s, as a release over
10,000 cells runs it (the whole run above checked the extra rules). A partition release run had
also passed 30 checks at 16:43, started by hand beside the top's sign-off with the same command.
