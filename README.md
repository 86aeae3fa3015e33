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

![elkins_dpe, routed](doc/images/elkins_dpe.png)

The routed top of the release build, 5,068.8 x 1,122.7 um: the four partitions along the south edge,
the top's strip along the north edge with the ADC registers at the west end and the power-record SRAMs
at the east end. The routed partition is in [doc/images/dpe_channel.png](doc/images/dpe_channel.png).

**Status: release 1.0, signed off at both levels, one requirement open.** The release build is the fourth `make signoff`
run, from a clean checkout of commit `9bcada7` with an empty build folder
([runs/make_signoff.rst](runs/make_signoff.rst)). On its databases `signoff run` gave SIGNOFF PASS at
both levels, `dpe_channel` and `elkins_dpe`, each recorded in [runs/signoff.csv](runs/signoff.csv),
and every own check passed. `signoff run --release` then gave SIGNOFF PASS at both levels (30 checks for the partition, 31 for the top, the recorded figures compared). The design
sources of the release commit (tag `v1.0`) are those of `9bcada7`; later commits change records and
documents only. The RTL is frozen at commit `1d53dc6`. One requirement stands open in
[signoff/pending](signoff/pending): the record SRAMs are accessed in 0.96 of the workload's cycles,
not in every cycle (see below).

## Targets and results

Every figure comes from the release build (fourth `make signoff`, sources of `9bcada7`): the whole
sign-off of each level, its release run, and the own checks of the same run.

| target | limit | measured | check |
|---|---|---|---|
| throughput | 1 sample per channel per cycle | 1.000 | testbench `test=workload` |
| deskew update latency | at most 27 cycles | 21 | testbench `test=deskew` |
| partition setup, slow corner, func | 8.333 ns, 250 ps uncertainty, 5% OCV | +0.955 ns | `signoff` slack, `dpe_channel` |
| partition hold, fast corner | 50 ps uncertainty | +0.045 ns | `signoff` slack, `dpe_channel` |
| top setup, slow corner | as the partition | +0.450 ns | `signoff` slack, `elkins_dpe` |
| top hold, fast corner | as the partition | +0.022 ns | `signoff` slack, `elkins_dpe` |
| flat timing across the hierarchy | setup and hold met | +0.450 ns setup, +0.022 ns hold | own check, `scripts/flat_timing.tcl` |
| top port-register skew, clock-pin slew | 0.5 ns, 150 ps | 0.135 ns, 70 ps | `signoff` clocks |
| top clock tree, slow corner | skew 0.6 ns, insertion 4.5 ns, tree slew 0.4 ns | 0.324, 4.060, 0.296 ns | own clock report |
| partition static IR drop, power-virus window | 0.8% | 0.101% VDD, 0.097% VSS at 36.1 mW, estimate | `signoff` ir |
| top static IR drop, twelve TopMetal2 taps | 0.8% | 0.40% VDD, 0.35% VSS at 196.5 mW, estimate | `signoff` ir |
| drop of both levels at 1.25 times the power-virus power | 2% per rail | 0.63% VDD, 0.56% VSS, estimate | [runs/ir_hot_spots.rst](runs/ir_hot_spots.rst) |
| idle standard-cell power | at most 15% of full load | 6.9% whole block, 13.0% top's own logic, 4.9% partition | own checks |
| scan shift and four-state reset | chains flush, no unknown output | pass at both levels | own checks |
| partition cells | about 19,000 | 18,722 logic cells, 23,232 placed | `signoff` size |
| top cells | about 14,000 | 17,509 logic cells, 23,479 placed | `signoff` size |
| DRC, main and extra rules | no marker | none at both levels (top: 43 min with the extra rules) | `signoff` drc, whole runs |
| LVS | clean | clean at both levels | `signoff` lvs |
| antenna ratios, diode counted from its joining layer | ratio 200 (220 allowed by the check) | no marker at both levels | own check, [runs/antenna_strict.rst](runs/antenna_strict.rst) |
| mutants | 85% general, 70% control | 29 of 30, 18 of 20 at both levels | `signoff` mutants |
| coverage | 90% lines and branches | 99.8% and 99.6% at the top, 100% in the partition | `signoff` coverage |
| record SRAM access in the workload | every cycle | 0.96 of cycles | [runs/workload_activity.rst](runs/workload_activity.rst), signoff/pending |

IR figures are estimates, since the SRAMs have abstract views and typical-only power. `EQ_TAPS` is 2,
the smallest allowed, which comes nearest the cell estimates. IR maps before and after the grid
changes, and of the release build, are in [runs/ir_hot_spots.rst](runs/ir_hot_spots.rst).

## Closed and open

Closed: the specification and interface, the review table, the reference model and the
self-checking testbench with the power-virus checks of its workload, mutants and coverage at both
levels, both levels from RTL to GDS with their whole sign-off passed and recorded from one
`make signoff` in a clean checkout, the release bars of both levels, the top's DRC with the kit's
extra rules (made to finish by breaking the strip's rows), a top clock tree built as designed and
held to its limits by the clock report, chains that end on flops with a reset, the IR hot spots of
both levels, idle power of the partition, the top and the whole block, flat timing, strict antenna
ratios, and hand-off views and integration notes ([doc/integration.rst](doc/integration.rst)) of
both levels.

Open, in signoff/pending: `record_access_duty`. `test=workload` reads and writes each record SRAM in
0.9606 of its cycles, not in every cycle as the power virus asks: the frozen capture and estimator
sequence leaves about 21 cycles of each 533-cycle record period without an access. The sign-off
commands do not judge this row, so both levels pass with it open.

Known weaknesses, not checked or not met:
- Three of the four worst IR points sit on clock buffers (the partition's clock root, a leaf buffer
  at the top's east edge); the clock buffers were not spread, the drops being within each level's
  limit.
- The four-state reset check cannot see a flop without reset that loads a known value on every edge.
- The top's hold margin is +0.022 ns in both modes (`u_power_unit.u_multiplier1.product` into the
  second power-record SRAM), against +0.054 ns before the ECO change of `397f809`, whose script
  the top's ECO stage shares.
- The hand-off LEFs' antenna figures were not used in a chip-level antenna check, and their partial
  metal areas count only each pin's own layer.
- The hand-off SDCs keep the sign-off's reference pins inside the block.
- The top's DRC times were measured on a machine shared with other runs.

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
