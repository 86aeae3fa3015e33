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

![elkins_dpe, routed](doc/images/elkins_dpe_1_2.png)

The routed top of the release 1.2 build (top from `e9a7e63`), 5,065.0 x 1,047.1 um: the four
partitions along the south edge and the top's strip of 64 rows along the north edge, with the two
power-record macros over the channels east of `u_channel0` and `u_channel2`. The routed partition is in
[doc/images/dpe_channel.png](doc/images/dpe_channel.png).

**Status: release 1.1 is the signed-off release; release 1.2 is built but not signed off.** Release
1.1 (commits `259bdc7` for its sources and `09b01f5` for its records) passed `make signoff` and
`make release` from a clean checkout at both levels ([runs/release_1_1.rst](runs/release_1_1.rst)) and
can be built again from those commits. Release 1.2 shortens the top's strip from 84 to 64 rows, which
takes the die from 5,686,228 to 5,303,317 um2. Its build ([runs/release_1_2.rst](runs/release_1_2.rst))
ran `make signoff` from a clean checkout of `315701b`, with the top made again from `5_4_eco_nets` on
after commit `e9a7e63` was pulled into that checkout. The partition passed its whole sign-off (29
checks, recorded), and the top failed one check of 30, `electrical`, on three record-macro address
pins over the slew limit. Of the 17 own checks, two failed: the idle power of the top's own logic
(16.5% against 15%) and the strict antenna check of the top (one gate at a ratio of 200.59 against
200). The top's hold margin (+0.066 ns) is 4 ps under release 1.1's +0.070 ns. The three misses stand
in [signoff/pending](signoff/pending). `make release` was not run on it. Every
figure below names its build.

## Targets and results

Figures of release 1.2 come from its build (partition from `315701b`, top from `e9a7e63`), those of
release 1.1 from its build of record (`259bdc7`).

| target | limit | release 1.2 | release 1.1 | check |
|---|---|---|---|---|
| throughput | 1 sample per channel per cycle | 1.000 | 1.000 | testbench `test=workload` |
| record SRAM access in the workload | every cycle | every cycle | every cycle | `test=workload` idle counts, `signoff` bench and gatesim |
| deskew update latency | at most 27 cycles | 21 | 21 | testbench `test=deskew` |
| die area | 5,691,000 um2 (sign-off goal) | 5,303,317 um2 | 5,686,228 um2 | `signoff` placement |
| top strip, release 1.2's own target for the die area | at most 64 rows (241.92 um), die at most 5,310,000 um2 | 64 rows, global route without overflow | 84 rows | [runs/floorplan_1_2.rst](runs/floorplan_1_2.rst) |
| partition setup, slow corner, func | 8.333 ns, 250 ps uncertainty, 5% OCV | +0.921 ns | +0.921 ns | `signoff` slack, `dpe_channel` |
| partition hold, fast corner | 50 ps uncertainty | +0.059 ns | +0.059 ns | `signoff` slack, `dpe_channel` |
| top setup, slow corner | as the partition, and at least release 1.1's margin | +0.219 ns | +0.175 ns | `signoff` slack, `elkins_dpe` |
| top hold, fast corner | as the partition, and at least release 1.1's margin | +0.066 ns, 4 ps under release 1.1 | +0.070 ns | `signoff` slack, `elkins_dpe` |
| flat timing across the hierarchy | setup and hold met, at least release 1.1's margins | +0.219 ns setup, +0.066 ns hold, 1 ps under release 1.1 | +0.175 ns setup, +0.067 ns hold | own check, `scripts/flat_timing.tcl` |
| top macro-pin slew and capacitance | 0.595 ns, 64 fF | 3 record address pins over the slew limit (worst 0.680 ns) | within | `signoff` electrical |
| top clock tree, slow corner | skew 0.6 ns, insertion 4.5 ns, tree slew 0.4 ns | 0.290, 4.086, 0.197 ns | 0.547, 4.087, 0.302 ns | own clock report |
| partition clock tree, slow corner | as the top | 0.408, 2.671, 0.305 ns | 0.408, 2.671, 0.305 ns | own clock report |
| partition static IR drop, power-virus window | 0.8% | 0.094% VDD, 0.094% VSS at 36.5 mW | the same | `signoff` ir |
| top static IR drop, twelve TopMetal2 taps | 0.8% | 0.348% VDD, 0.411% VSS at 198.5 mW | 0.352%, 0.377% at 200.1 mW | `signoff` ir |
| drop of both levels at 1.25 times the power-virus power | 2% per rail | 0.55% VDD, 0.63% VSS | 0.56%, 0.59% | [runs/release_1_2.rst](runs/release_1_2.rst) |
| idle standard-cell power | at most 15% of full load | 7.8%, 16.5%, 4.9% | 7.0%, 13.2%, 4.9% | own checks (whole block, top's own logic, partition) |
| scan shift and four-state reset | chains flush, no unknown output | pass at both levels | pass | own checks |
| partition cells | about 19,000 | 18,890 logic, 23,414 placed | the same | `signoff` size |
| top cells | about 14,000 | 17,236 logic, 23,268 placed | 17,236, 23,093 | `signoff` size |
| DRC, main and extra rules | no marker | none at both levels | none | `signoff` drc |
| LVS | clean | clean at both levels | clean | `signoff` lvs |
| antenna ratios, diode counted from its joining layer | ratio 200 | partition none; top 8 markers on one gate at 200.59 | top 18 markers between 200 and 220, worst 209.59 | own check |
| mutants | 85% general, 70% control | 29 of 30 and 17 of 20 (top), partition as in 1.1 | 29 of 30, 17 of 20 (top) | `signoff` mutants |
| coverage | 90% lines and branches | 99.8% and 99.8% (top), 100% (partition) | the same | `signoff` coverage |

IR figures are estimates, since the SRAMs have abstract views and typical-only power. `EQ_TAPS` is 2,
the smallest allowed, which comes nearest the cell estimates. The IR maps of release 1.2, at the
scales of the earlier maps, are in [runs/release_1_2.rst](runs/release_1_2.rst).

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
- Each net-repair pass of the top repairs hold once its drivers are in (`e9a7e63`).
- After the build, a third net-repair pass that repairs hold to 0.1 ns and then slew and
  capacitance (`d890307`, `6db61df`). It is in the flow but was tried only on copies of the build's
  database: the pass alone lifted hold to +0.099 ns and cleared the three address pins but left one
  new slew miss at `A_DIN[27]`, and with the slew repair the copy passed `electrical` and `slack`
  (setup +0.223 ns, hold +0.095 ns) ([runs/release_1_2.rst](runs/release_1_2.rst)).
- Release 1.1's setup loss between its two builds is traced in
  [runs/setup_loss_1_1.rst](runs/setup_loss_1_1.rst).

## Closed and open

Closed in 1.2: the strip of 64 rows and the die of 5,303,317 um2, routed globally without overflow
and in detail without violation; the top's setup margin (+0.219 ns against release 1.1's +0.175 ns)
and its register skew (0.290 ns against 0.547 ns); IR, DRC, LVS and scan at both levels; the
partition abstract's antenna figures; the supply taps; findings S1 to S4 of the design review, each
with its run ([doc/design_review.rst](doc/design_review.rst), section *Review of the shorter top
strip*).

Open:
- The top is not signed off: three address pins of `u_power_record1` over the slew limit (pending row
  `elkins_dpe:electrical:slew/*`).
- The idle power of the top's own logic is 16.5% against 15% (pending row `idle_power.block`). The rise
  over release 1.1 is 1.2 mW in the clock tree that stays on in idle: the clock gates split by pair
  spread the ungated clock over all 16 trunk taps (12 in release 1.1), whose trees took 91 buffers
  against 56, and each copy's branch is padded.
- One gate of the top (the `D` input of `u_power_unit.power_data[5]`) stands at a strict antenna ratio
  of 200.59 against 200 (pending row `antenna.elkins_dpe`), in the build and in the copy with the
  third net-repair pass.
- The top's hold margin is +0.066 ns, 4 ps under release 1.1's, and flat hold +0.066 ns, 1 ps
  under. The third net-repair pass that repairs it and the slew pins is not built from a clean
  checkout.
- `make release` was not run on release 1.2.
- No floorplan of fewer than 64 rows was routed.

Known weaknesses, not checked or not met:
- OpenROAD's antenna checker counts a macro pin's gate area but not its partial metal, so the top's
  repair relies on a ratio margin and on diodes beside partition and record-macro inputs.
- The four-state reset check cannot see a flop without reset that loads a known value on every edge.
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

## Use

The project needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| command | does |
|---|---|
| `make ci` | the checks of every landing (`scripts/ci.sh`): sources, testbench, mutants, coverage, the partition through placement, the floorplan and scan check, and the early constraint check of both levels |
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
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis script, stage scripts and settings of each level, hand-off rules |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
| `scripts/` | own checks and helpers |
