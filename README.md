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

The routed top of the release 1.2 build of record (`188ad8c`), 5,065.0 x 1,047.1 um: the four
partitions along the south edge and the top's strip of 64 rows along the north edge, with the two
power-record macros over the channels east of `u_channel0` and `u_channel2`. The routed partition is in
[doc/images/dpe_channel.png](doc/images/dpe_channel.png).

**Status: release 1.2 is signed off and released at both levels.** Release 1.2 shortens the top's
strip from 84 to 64 rows, which takes the die from 5,686,228 to 5,303,317 um2. Its build of record
([runs/release_1_2.rst](runs/release_1_2.rst), section *Third build*) is one `make signoff` and one
`make release` of commit `188ad8c` from a fresh clone with an empty build folder. Both levels passed
their whole sign-off (SIGNOFF PASS, the partition with 29 checks and the top with 30, both recorded)
and their release bars (SIGNOFF PASS, 30 and 31 checks), and all 17 own checks passed, with the
top's setup at +0.181 ns and hold at +0.095 ns, the idle power of the top's own logic at 13.0% and no
strict antenna marker. It repeats the second build, whose top's last stages had been redone after
later commits, to the byte in both levels' final netlists. Release 1.1 (commits `259bdc7` for its
sources and `09b01f5` for its records) passed `make signoff` and `make release` from a clean
checkout ([runs/release_1_1.rst](runs/release_1_1.rst)) and can be built again from those commits.
Every figure below names its build.

## Targets and results

Figures of release 1.2 come from its build of record (`188ad8c`, run record *Release 1.2 builds*,
section *Third build*, whose figures the table of section *Second build* gives), those of release 1.1
from its build of record (`259bdc7`).

| target | limit | release 1.2 | release 1.1 | check |
|---|---|---|---|---|
| throughput | 1 sample per channel per cycle | 1.000 | 1.000 | testbench `test=workload` |
| record SRAM access in the workload | every cycle | every cycle | every cycle | `test=workload` idle counts, `signoff` bench and gatesim |
| deskew update latency | at most 27 cycles | 21 | 21 | testbench `test=deskew` |
| die area | 5,691,000 um2 (sign-off goal) | 5,303,317 um2 | 5,686,228 um2 | `signoff` placement |
| top strip, release 1.2's own target for the die area | at most 64 rows (241.92 um), die at most 5,310,000 um2 | 64 rows, global route without overflow | 84 rows | [runs/floorplan_1_2.rst](runs/floorplan_1_2.rst) |
| partition setup, slow corner, func | 8.333 ns, 250 ps uncertainty, 5% OCV | +0.921 ns | +0.921 ns | `signoff` slack, `dpe_channel` |
| partition hold, fast corner | 50 ps uncertainty | +0.059 ns | +0.059 ns | `signoff` slack, `dpe_channel` |
| top setup, slow corner | as the partition, and at least release 1.1's margin | +0.181 ns | +0.175 ns | `signoff` slack, `elkins_dpe` |
| top hold, fast corner | as the partition, and at least release 1.1's margin | +0.095 ns | +0.070 ns | `signoff` slack, `elkins_dpe` |
| flat timing across the hierarchy | setup and hold met, at least release 1.1's margins | +0.180 ns setup, +0.067 ns hold | +0.175 ns setup, +0.067 ns hold | own check, `scripts/flat_timing.tcl` |
| top macro-pin slew and capacitance | 0.595 ns, 64 fF | within | within | `signoff` electrical |
| top clock tree, slow corner | skew 0.6 ns, insertion 4.5 ns, tree slew 0.4 ns | 0.314, 4.146, 0.195 ns | 0.547, 4.087, 0.302 ns | own clock report |
| partition clock tree, slow corner | as the top | 0.408, 2.671, 0.305 ns | 0.408, 2.671, 0.305 ns | own clock report |
| partition static IR drop, power-virus window | 0.8% | 0.094% VDD, 0.094% VSS at 36.5 mW | the same | `signoff` ir |
| top static IR drop, twelve TopMetal2 taps | 0.8% | 0.348% VDD, 0.34% VSS at 197.8 mW | 0.352%, 0.377% at 200.1 mW | `signoff` ir |
| drop of both levels at 1.25 times the power-virus power | 2% per rail | 0.55% VDD, 0.54% VSS | 0.56%, 0.59% | [runs/release_1_2.rst](runs/release_1_2.rst) |
| idle standard-cell power | at most 15% of full load | 6.9%, 13.0%, 4.9% | 7.0%, 13.2%, 4.9% | own checks (whole block, top's own logic, partition) |
| scan shift and four-state reset | chains flush, no unknown output | pass at both levels | pass | own checks |
| partition cells | about 19,000 | 18,890 logic, 23,414 placed | the same | `signoff` size |
| top cells | about 14,000 | 17,236 logic, 23,539 placed | 17,236, 23,093 | `signoff` size |
| DRC, main and extra rules | no marker | none at both levels | none | `signoff` drc |
| LVS | clean | clean at both levels | clean | `signoff` lvs |
| antenna ratios, diode counted from its joining layer | ratio 200 | none at both levels | top 18 markers between 200 and 220, worst 209.59 | own check |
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

Closed in 1.2: the strip of 64 rows and the die of 5,303,317 um2, routed globally without overflow
and in detail without violation; sign-off of both levels (SIGNOFF PASS, recorded); the top's setup
(+0.181 ns) and hold (+0.095 ns) and flat setup and hold (+0.180 and +0.067 ns) at or over release
1.1's margins; the register skew (0.314 ns against 0.547 ns); the idle power of the top's own logic
(13.0%); IR, DRC, LVS and scan at both levels; the partition abstract's antenna figures; the supply
taps; findings S1 to S4 of the design review, each with its run ([doc/design_review.rst](doc/design_review.rst),
section *Review of the shorter top strip*).

Closed in 1.2 as well: `make release` at both levels, after one `make signoff` of `188ad8c` from an
empty build folder.

Open:
- No floorplan of fewer than 64 rows was routed.

Known weaknesses, not checked or not met:
- OpenROAD's antenna checker counts a macro pin's gate area but not its partial metal, and its repair
  holds the ratio margin only for the partial ratio, so the top relies on a ratio margin, on diodes
  beside partition and record-macro inputs, and on its own cumulative step in the last net-repair pass.
- Each net-repair pass of the top adds one more diode to a guarded record-macro input, since the diode
  that the pass before placed was legalized farther than 20 um from the pin: `u_power_record1`'s
  `A_ADDR[7]` carried seven. The driver stage adds none, and the cause in
  `flow/elkins_dpe/partition_diodes.tcl` was not changed.
- The last pass's slew repair judges wires estimated from the placement, so it can size a buffer for
  a shorter wire than the route; the driver stage after it judges the extracted routes.
- `repair_antennas` returns true after a round that found no violation, so every antenna loop of the
  top runs all three rounds of detailed routing. It costs time only.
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
