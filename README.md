# Elkins-DPE

Elkins-DPE is the probe deskew and instantaneous power engine of a four-channel power-analysis scope,
in IHP SG13G2 at 120 MHz. Each of the four channels takes one 12-bit ADC sample per cycle, delays it by
0 to 15 whole samples, resamples it to a sixty-fourth of a sample with an 8-tap polyphase filter whose
64 phases sit in two SRAMs, equalizes the probe response and captures aligned records in a ping-pong
pair of SRAMs. The top forms the power of the two voltage-current pairs, integrates energy, keeps power
records, sends aligned samples and power east on a 128-bit stream, and correlates records of a
deskew-fixture pulse to write a new delay to the channel being deskewed. An 8-bit register ring on its
own 30 MHz clock configures the block. The channel partition `dpe_channel` is hardened once and placed
four times beside the top's own logic in `elkins_dpe`, with 18 SRAMs in all.

![elkins_dpe, routed](doc/images/elkins_dpe_1_3.png)

The routed top of the release 1.3 build of record (`170f0f7`), 5,061.1 x 1,047.1 um: the four
partitions along the south edge and the top's strip of 64 rows along the north edge, with the two
power-record macros over the channels east of `u_channel0` and `u_channel2`. The routed partition of
the same build is in [doc/images/dpe_channel.png](doc/images/dpe_channel.png).

**Status: release 1.3 is signed off.** Both levels pass `signoff` (SIGNOFF PASS) and its release
bars, and all 18 of the project's own checks pass. Release 1.3 mends three faults of the RTL of
release 1.2 against the interface: request frames of the wrong length, a `dly_load` and a ring write
of `DELAY` in the same cycle, and the bridge's transaction tag under `rst_n`. Each has a testbench
test that fails on the RTL of release 1.2 (`7623efe`) and passes now. Both levels were laid out again
with release 1.2's floorplan. The build of record ([runs/release_1_3.rst](runs/release_1_3.rst),
section *Second layout*) is a fresh clone of commit `170f0f7` with an empty build folder, in which one
`make signoff` built every stage of both levels and ran the sign-off and the own checks, with exit
status 0, and `make release` then ran on the same databases after commit `3787223` (pending list,
recorded figures and pictures only) was pulled. A first layout (`c7fd729`) passed the sign-off of both
levels but failed three own checks; the stitching step, the partition's antenna repair and the top's
ECO stages were corrected for the second. A later `make signoff` of commit `9ca141e`, whose
testbench and own checks are those of today and whose RTL, constraints and flow are those of
`170f0f7`, gave the same figures, SIGNOFF PASS at both levels with their release bars, and 18 of 18
own checks (same run record, section *Sign-off with the testbench of afc146a*). Release 1.2 (commit
`188ad8c`) can be built again from its commit ([runs/release_1_2.rst](runs/release_1_2.rst)). Every
figure below names its build.

## Targets and results

Figures of release 1.3 come from its build of record (`170f0f7`, run record *Release 1.3 build*,
section *Second layout*), and the `make signoff` of `9ca141e` gave each of them again. Those of
release 1.2 come from its build of record (`188ad8c`).

| target | limit | release 1.3 | release 1.2 | check |
|---|---|---|---|---|
| throughput | 1 sample per channel per cycle | 1.000 | 1.000 | testbench `test=workload` |
| record SRAM access in the workload | every cycle | every cycle | every cycle | `test=workload` idle counts, `signoff` bench and gatesim |
| deskew update latency | at most 27 cycles | 21 | 21 | testbench `test=deskew` |
| ring response after the request's last byte | at most 16 ring cycles | 10 | 10 | testbench `test=ring` and `test=reset_ring` (release 1.2 read with the bench of `11613fa`) |
| die area | 5,691,000 um2 (sign-off goal) | 5,299,296 um2 | 5,303,317 um2 | `signoff` placement |
| top strip | at most 64 rows (241.92 um), die at most 5,310,000 um2 | 64 rows | 64 rows | floorplan |
| partition setup, slow corner, func | 8.333 ns, 250 ps uncertainty, 5% OCV | +0.905 ns | +0.921 ns | `signoff` slack, `dpe_channel` |
| partition hold, fast corner | 50 ps uncertainty | +0.015 ns | +0.059 ns | `signoff` slack, `dpe_channel` |
| top setup, slow corner | as the partition | +0.040 ns | +0.181 ns | `signoff` slack, `elkins_dpe` |
| top hold, fast corner | as the partition | +0.099 ns | +0.095 ns | `signoff` slack, `elkins_dpe` |
| flat timing across the hierarchy | setup and hold met | +0.040 ns setup, +0.065 ns hold (func) | +0.180 ns setup, +0.067 ns hold | own check, `scripts/flat_timing.tcl` |
| top macro-pin slew and capacitance | 0.595 ns, 64 fF | within | within | `signoff` electrical |
| top clock tree, slow corner | skew 0.6 ns, insertion 4.5 ns, tree slew 0.4 ns | 0.273, 4.194, 0.252 ns | 0.314, 4.146, 0.195 ns | own clock report |
| partition clock tree, slow corner | as the top | 0.561, 2.804, 0.305 ns | 0.408, 2.671, 0.305 ns | own clock report |
| partition static IR drop, power-virus window | 0.8% | 0.080% VDD, 0.093% VSS at 36.8 mW | 0.094% at 36.5 mW | `signoff` ir |
| top static IR drop, twelve TopMetal2 taps | 0.8% | 0.355% VDD, 0.340% VSS at 199.1 mW | 0.348% VDD, 0.34% VSS at 197.8 mW | `signoff` ir |
| drop of both levels at 1.25 times the power-virus power | 2% per rail | 0.54% VDD, 0.54% VSS | 0.55% VDD, 0.54% VSS | sum of both levels' drops times 1.25 |
| idle standard-cell power | at most 15% of full load | 7.0%, 12.6%, 5.2% | 6.9%, 13.0%, 4.9% | own checks (whole block, top's own logic, partition) |
| scan shift | chains flush | pass at both levels | pass | own checks |
| four-state reset | no control output unknown after reset | pass at both levels | pass | own checks |
| partition cells | about 19,000 | 18,804 logic, 23,382 placed | 18,890 logic, 23,414 placed | `signoff` size |
| top cells | about 14,000 | 17,441 logic, 23,868 placed | 17,236, 23,539 | `signoff` size |
| DRC, main and extra rules | no marker | none at both levels | none | `signoff` drc |
| LVS | clean | clean at both levels | clean | `signoff` lvs |
| antenna ratios, diode counted from its joining layer | ratio 200 | none at both levels | none at both levels | own check |
| mutants | 85% general, 70% control | 29 of 30 and 17 of 20 (top), 29 of 30 and 18 of 20 (partition) | 29 of 30, 17 of 20 (top) | `signoff` mutants |
| coverage | 90% lines and branches | 99.8% and 99.8% (top), 100% (partition) | the same | `signoff` coverage |

IR figures are estimates, since the SRAMs have abstract views and typical-only power. `EQ_TAPS` is 2,
the smallest allowed, which comes nearest the cell estimates. The IR maps of release 1.2, at the
scales of the earlier maps, are in [runs/release_1_2.rst](runs/release_1_2.rst).

## What changed in 1.3

- The ring node starts a frame only after an idle cycle, performs a request only when the ring cycle
  after its sixth byte is idle, and drops a request frame that ends early or runs on with
  `RING_STATUS.overrun` set. Frames to other nodes are forwarded whole, whatever their length
  (`fad719a`).
- A partition drops a ring write of `DELAY` whose request arrives with a `dly_load`, so `DELAY`, the
  reload and the top's copy of the delay keep the `dly_load` value (`fad719a`).
- The bridge's returned tag has no reset, so `rst_n` cannot change the ring side's acknowledge between
  ring edges, and the status of an access under `rst_n` does not depend on its tag (`fad719a`). The
  crossing waiver of the bridge's result and tag gives that reason (`7b7eeee`).
- The testbench has a test for each of the three (`11613fa`), in `test=ring`, `test=deskew_edges` and
  `test=reset_main`.
- The ECO stages of both levels read their SDC after the extracted routes, as sign-off does, so that
  their port budgets count from a register picked on the routed clock tree (`c7fd729` for the
  partition, `170f0f7` for the top).
- The stitching step ends each scan chain on a flop with a reset that memory data cannot reach
  (`flow/scripts/scan_chain_ends.tcl`, `a8254f4`), so every `scan_out` is known after reset.
- The partition's ECO stage ends with the cumulative antenna step, which at both levels now adds each
  macro input's own metal from its LEF (`flow/scripts/cumulative_antennas.tcl`, `80472d1`).
- The interface, the specification and the integration notes correct the rules on power records
  after an aborted capture, RESET after an access under way, the bridge's reset flag and `EQ_TAPS`, and
  give the rules on `CMD` reads, reloads in progress, word 0 of a capture, `RECORD` reads near a pass
  and the estimator's decision cycle (`2994554`).

## What changed in 1.2

- Each power-record macro stands over a channel between partitions, pair 0's east of `u_channel0`
  and pair 1's east of `u_channel2`, each multiplier and accumulator east of its macro, so the strip
  holds the top's logic in 64 rows. The count of nets per candidate site is in the specification,
  section *Record macro sites*, and the three global routes in
  [runs/floorplan_1_2.rst](runs/floorplan_1_2.rst).
- The global router blocks every layer over a block macro, so the top's flow types the record macros
  as plain cells while the router builds its grid, and nets cross them on Metal5.
- The power unit's stage gates, which clock both pairs, are split into one gate a group of registers
  before the tree is built, and the clock trunk runs in the band under the record macros.
- The partition abstract carries each signal pin's gate, diffusion and per-layer partial areas, the
  hand-off LEF copies them, and every antenna repair of the top holds nets 10 percent under the rule
  ([runs/handoff_lef.rst](runs/handoff_lef.rst), [runs/antenna_strict.rst](runs/antenna_strict.rst)).
- The sign-off configuration's twelve supply taps are written from the floorplan by
  `scripts/supply_taps.py` and checked in CI and among the own checks.
- Each net-repair pass of the top repairs hold once its drivers are in (`e9a7e63`). A third pass
  repairs hold to 0.1 ns and then slew and capacitance on wires estimated from the placement
  (`d890307`, `b3a1f0c`), and a last ECO stage, `5_7_eco_drivers`, gives each net over its limit on
  the extracted routes, and each record macro input over its slew limit less 10 percent, a
  `sg13g2_buf_16` beside its driver (`86068f9`, `328b756`).
- Each tap's clock gates hang on a gate tap of their own with no tree of the tree builder above them,
  and a clock gate's delay stages stand below it, so that they stop with its registers in idle
  (`bb0b878`, [runs/idle_antenna_1_2.rst](runs/idle_antenna_1_2.rst)).
- The last net-repair pass holds every gate's cumulative antenna ratio 10 percent under the rule,
  which OpenROAD's repair holds only for the partial ratio (`846e274`,
  [runs/idle_antenna_1_2.rst](runs/idle_antenna_1_2.rst)).
- Release 1.1's setup loss between its two builds is traced in
  [runs/setup_loss_1_1.rst](runs/setup_loss_1_1.rst).

## Closed and open

Closed in 1.3: the three faults against the interface, each with a testbench test that fails on the
RTL of `7623efe` and passes now; a new layout of both levels, built from `170f0f7`; `signoff` of both
levels (SIGNOFF PASS, recorded) and its release bars, with an update latency of 21 cycles and a ring
response of at most 10 ring cycles; all own checks (17 in the build of record, 18 in the build of
`9ca141e`), among them the partition's four-state reset check and the strict antenna check of both
levels, which the first layout failed. `signoff/pending` is empty.

`test=reset_main` also requires `rst_n` to clear the incomplete flags of an aborted capture, and
`scripts/equalizer_taps.py` compares the partition with the model at every `EQ_TAPS` from 2 to 6, in
`make ci` and among the own checks ([runs/mutants.rst](runs/mutants.rst), section *Faults outside
the draw*). Both are newer than the build of record, whose sign-off ran the testbench without the
first and whose own checks did not hold the second. Neither changed the RTL. The `make signoff` of
`9ca141e` ran both, with gatesim of the new testbench on the netlists of both levels, and passed.

Open:
- No floorplan of fewer than 64 rows was routed.

Known weaknesses, not checked or not met:
- The top's setup margin (+0.040 ns, on `u_capture_control.write_pipe[6]` to `u_power_record0`'s
  `A_MEN`) is below release 1.2's (+0.181 ns); the first 1.3 layout had +0.019 ns. Not traced.
- The ECO stages load both corners, so their port budgets count from the register nearest the mean
  arrival at both corners together, while sign-off, one corner at a time, picks the one nearest each
  corner's mean. In the partition the two are `u_equalizer.product[1][28]` and
  `u_equalizer.product[0][29]`: the ECO stage left every hold path at +0.056 ns or more, and sign-off
  reads +0.015 ns at `in_valid` (+0.065 ns in the flat timing). The effect of the choice was not
  measured.
- The top's scan chains 0 to 3 end on `u_power_unit` flops near the middle of the strip (x = 2,030
  to 2,532 um), 2.0 to 2.5 mm from their scan outputs at the west end, which adds 2.3 to 5.1 mm of
  wire to each chain, since the ring's data register carries record read data
  to every configuration register and the step counts any flop that memory data can reach, whatever
  the logic masks. Shift timing passes, but the four scan outputs are driven over long wires.
- OpenROAD's antenna checker counts a macro pin's gate area but not its partial metal, and its repair
  holds the ratio margin only for the partial ratio, so both levels rely on a ratio margin and on
  their own cumulative step, which adds a macro input's own metal from its LEF (every layer's, so it
  can only overcount), and the top on diodes beside partition and record-macro inputs.
- Each net-repair pass of the top adds one more diode to a guarded record-macro input, since the diode
  that the pass before placed was legalized farther than 20 um from the pin: `u_power_record1`'s
  `A_ADDR[7]` carried seven in release 1.2. The driver stage adds none, and the cause in
  `flow/elkins_dpe/partition_diodes.tcl` was not changed.
- The last pass's slew repair judges wires estimated from the placement, so it can size a buffer for
  a shorter wire than the route; the driver stage after it judges the extracted routes.
- `repair_antennas` returns true after a round that found no violation, so every antenna loop of the
  top runs all three rounds of detailed routing. It costs time only.
- The four-state reset check cannot see a flop without reset that loads a known value on every edge.
- `EQ_TAPS` values other than the built 2 are checked only at the partition's ports, on the RTL
  (`scripts/equalizer_taps.py`), and no netlist is built at another value. The check runs on
  Verilator, which is two-state, so an unknown value shows only as a random value of the seed, and
  one that happened to equal the model's would pass.
- Four top mutants and three partition mutants survive, each read as not visible at the ports
  ([runs/mutants.rst](runs/mutants.rst)).
- The hand-off SDCs keep the sign-off's reference pins inside the block.
- The tree script's far-register step costs about 0.03 ns of launch clock on a path it moves, and
  was left as it is.

## RTL freeze

The RTL was frozen at commit `1d53dc6`, the last change to `rtl/`, once the first full pass of both
levels called for no RTL change. CI runs coverage at both levels from then on, and any later RTL
change needs a reason from a report, a review or a failing test.

Release 1.1 changes the RTL after the freeze, at commit `7623efe`, because release 1.0 left the
power-virus requirement open: the record macros were accessed in 0.9588 to 0.9606 of the cycles of
`test=workload` (pending row `record_access_duty`). The change gives a gapless record sequence
(specification, section *Record sequence*): capture starts queue behind a running capture, the banks
swap at the read of word 511, the top keeps a copy of the partitions' capture sequence one cycle
ahead to start each pass right after the one before, and the estimator carries two pass contexts.
It removes the partition port `est_busy` and adds the `RECORD_IDLE` and `POWER_RECORD_IDLE`
registers. The new sequence was specified and reviewed before the RTL (design review, section
*Review of the gapless record sequence*).

Release 1.3 changes the RTL again, at commit `fad719a`, for three faults against the interface, each
shown by a testbench test that fails on the RTL of `7623efe` (run record *Release 1.3 build*, section
*Faults and tests*).

## Use

The project needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| command | does |
|---|---|
| `make ci` | the checks of every landing (`scripts/ci.sh`): sources, testbench, mutants, coverage, the partition's equalizer at every `EQ_TAPS` from 2 to 6, the partition through placement, the floorplan and scan check, and the early constraint check of both levels |
| `make final-dpe_channel` | the partition from RTL to GDS, ECO included, in `build/dpe_channel/` |
| `make final-elkins_dpe` | the top from RTL to GDS, ECO included, in `build/elkins_dpe/` |
| `make handoff-LEVEL` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC for each mode in `build/LEVEL/handoff/` |
| `make clock-report-LEVEL` | clock skew, insertion delay and clock-path slew in every mode and corner, against the limits in the specification |
| `make signoff` | every level to GDS with its hand-off views, then `signoff` at each level and the own checks (`scripts/signoff.sh`) |
| `make release` | `signoff run --release` at both levels on the databases of `make signoff`, into `build/signoff/release_LEVEL/` |
| `signoff run signoff/elkins_dpe.toml --only design,bench` | the testbench on the RTL |

`build/` may be a link to a folder elsewhere. A stage is redone when the content of its inputs
changes, so a fresh checkout of the same files keeps the stages that are already built.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, top-level testbench, and the partition testbench of the equalizer check |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis script, stage scripts and settings of each level, hand-off rules |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
| `scripts/` | own checks and helpers |
