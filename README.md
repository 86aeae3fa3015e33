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

The routed top of the release 1.1 build, 5,065.0 x 1,122.7 um: the four partitions along the south
edge, the top's strip along the north edge with the ADC registers at the west end and the
power-record SRAMs at the east end. The routed partition is in
[doc/images/dpe_channel.png](doc/images/dpe_channel.png).

**Status: the release 1.1 build is not signed off at the top, so release 1.0 (README at commit
`88a84cc`, design sources of `9bcada7`) remains the last signed-off release.** Release 1.1 makes every record SRAM accessed in
every cycle of the power virus, which closes the one requirement that 1.0 left open. Its build is
one `make signoff` from a clean checkout of commit `edf3fe7` with an empty build folder
([runs/release_1_1.rst](runs/release_1_1.rst)). The partition passed its whole sign-off (SIGNOFF
PASS, recorded in [runs/signoff.csv](runs/signoff.csv)) and its release run (SIGNOFF PASS, 30
checks). The top's whole sign-off passed every check but one: `electrical` found one SRAM output, `u_power_record1`
`A_DOUT[30]`, at 73.39 fF against 64 fF, which stands in [signoff/pending](signoff/pending). The
top's own clock report failed on the clock-tree slew at one buffer (0.500 ns against 0.400 ns), and
its strict antenna check on four gates inside the partitions reached from TopMetal2 (worst ratio
260.16 against 220). `make release` was therefore not run on the top. Every figure below names its
build.

## Targets and results

Figures of release 1.1 come from the `make signoff` run on `edf3fe7`: the whole sign-off of each
level, the partition's release run, and the own checks of the same run. Release 1.0's figures are
those of its build (fourth `make signoff`, sources of `9bcada7`).

| target | limit | release 1.1 | release 1.0 | check |
|---|---|---|---|---|
| throughput | 1 sample per channel per cycle | 1.000 | 1.000 | testbench `test=workload` |
| record SRAM access in the workload | every cycle | every cycle, RTL and final netlists | 0.96 of cycles | `test=workload` idle counts, `signoff` bench and gatesim |
| deskew update latency | at most 27 cycles | 21 | 21 | testbench `test=deskew` |
| partition setup, slow corner, func | 8.333 ns, 250 ps uncertainty, 5% OCV | +0.921 ns | +0.955 ns | `signoff` slack, `dpe_channel` |
| partition hold, fast corner | 50 ps uncertainty | +0.059 ns | +0.045 ns | `signoff` slack, `dpe_channel` |
| top setup, slow corner | as the partition | +0.383 ns | +0.450 ns | `signoff` slack, `elkins_dpe` |
| top hold, fast corner | as the partition | +0.045 ns | +0.022 ns | `signoff` slack, `elkins_dpe` |
| flat timing across the hierarchy | setup and hold met | +0.383 ns setup (func slow), +0.045 ns hold (func fast) | +0.450 / +0.022 ns | own check, `scripts/flat_timing.tcl` |
| top macro-pin capacitance | 64 fF | **73.39 fF at one pin, not met** | within | `signoff` electrical |
| top clock tree, slow corner | skew 0.6 ns, insertion 4.5 ns, tree slew 0.4 ns | 0.576, 4.095, **0.500 ns, not met** | 0.324, 4.060, 0.296 ns | own clock report |
| partition clock tree, slow corner | as the top | 0.408, 2.671, 0.305 ns | 0.417, 2.721, 0.308 ns | own clock report |
| partition static IR drop, power-virus window | 0.8% | 0.094% VDD, 0.094% VSS at 36.5 mW | 0.101%, 0.097% at 36.1 mW | `signoff` ir |
| top static IR drop, twelve TopMetal2 taps | 0.8% | 0.352% VDD, 0.375% VSS at 200.2 mW | 0.40%, 0.35% at 196.5 mW | `signoff` ir |
| drop of both levels at 1.25 times the power-virus power | 2% per rail | 0.56% VDD, 0.59% VSS | 0.63%, 0.56% | [runs/release_1_1.rst](runs/release_1_1.rst) |
| idle standard-cell power | at most 15% of full load | 7.0%, 13.0%, 4.9% | 6.9%, 13.0%, 4.9% | own checks (whole block, top's own logic, partition) |
| scan shift and four-state reset | chains flush, no unknown output | pass at both levels | pass | own checks |
| partition cells | about 19,000 | 18,890 logic, 23,414 placed | 18,722, 23,232 | `signoff` size |
| top cells | about 14,000 | 17,236 logic, 23,167 placed | 17,509, 23,479 | `signoff` size |
| DRC, main and extra rules | no marker | none at both levels, main and extra rules | none | `signoff` drc, whole runs |
| LVS | clean | clean at both levels | clean | `signoff` lvs |
| antenna ratios, diode counted from its joining layer | ratio 200 (220 allowed by the check) | partition none; **top 8 markers over the bound, worst ratio 260.16 on TopMetal2, not met** | no marker | own check |
| mutants | 85% general, 70% control | 29 of 30 and 18 of 20 (partition), 29 of 30 and 17 of 20 (top) | 29 of 30, 18 of 20 | `signoff` mutants |
| coverage | 90% lines and branches | 100% (partition), 99.8% and 99.8% (top) | 100%, 99.8% and 99.6% | `signoff` coverage |

IR figures are estimates, since the SRAMs have abstract views and typical-only power. `EQ_TAPS` is 2,
the smallest allowed, which comes nearest the cell estimates. The IR maps of release 1.1, at the
scales of the earlier maps, are in [runs/release_1_1.rst](runs/release_1_1.rst), and those before
and after the grid changes of release 1.0 in [runs/ir_hot_spots.rst](runs/ir_hot_spots.rst).

## What changed from 1.0

- A gapless record sequence, so that every record SRAM is accessed in every cycle of the power
  virus: queued capture starts, the bank swap at the read of word 511, a copy of the partitions'
  capture sequence at the top one cycle ahead, two pass contexts in the estimator, the partition
  port `est_busy` removed, and the `RECORD_IDLE` and `POWER_RECORD_IDLE` registers by which the
  testbench sees every macro's accesses on the RTL and the netlists. Specified and reviewed before
  the RTL ([doc/design_review.rst](doc/design_review.rst), section *Review of the gapless record
  sequence*).
- The testbench judges the workload by the idle counts, checks records under `rec_hold`, and writes
  `DELAY` at each phase of back-to-back passes; a bad-input case with one idle cycle per record
  fails it ([runs/workload_activity.rst](runs/workload_activity.rst)). An own check compares the
  top's copy of the capture sequence with every partition cycle by cycle.
- The partition's clock buffers are spread by placement alone
  ([runs/clock_spread.rst](runs/clock_spread.rst)); a rule for the top was tried and left out.
- The top's ECO routes the whole top again, since the incremental route hung on the new RTL.
- The partition's planned utilization is 52.3%, to keep its die within 970,200 um2.
- Hand-off LEFs carry the antenna figures of every signal pin, and the top's supply pins are its
  twelve TopMetal2 taps with the rest of the grid as obstruction
  ([runs/handoff_lef.rst](runs/handoff_lef.rst)). The integration notes say which SDC serves
  which use.

## Closed and open

Closed in 1.1: every record SRAM accessed in every cycle of the power virus, on the RTL and on the
final netlists of both levels (the former pending row `record_access_duty`); the partition's whole
sign-off and release run; every check of the top's whole sign-off but `electrical`, DRC with the
extra rules and LVS included; flat timing, scan, reset, idle-power and sequence-copy own checks at
both levels and the partition's strict antenna check; hand-off LEFs with antenna figures and tap
pins.

Open, in signoff/pending: `elkins_dpe:electrical:capacitance/*`. The register
`u_power_record1.read_word[30]` was placed 219 um west and 43 um south of its SRAM pin, so the pin
drives 73.39 fF (slow corner) against 64 fF. No placement rule keeps the macro output registers
beside their macro; the spread trial of the top found the same pin at 67.81 fF on the 1.0 RTL.

Also open, from the own checks: the top's clock report finds three clock-tree pins over the 0.4 ns
slew limit, worst 0.500 ns at `copy_buffer_1/A`. The clock gate `_31470_` at (4,733, 896) um drives
the two `sg13g2_buf_16` of its branch at the east edge, 280 um away. The top's register skew is
0.576 ns against 0.6 ns. The top's strict antenna check finds 16 markers on 4 gate shapes, 8 of them
over the bound of 220, worst 260.16 on TopMetal2 at (2,956, 783) um, gates of partition input
buffers reached by the top's wiring. The views of the partition that the top's flow reads carry no
antenna figures, so the top's antenna repair does not see those gates; the kit's deck, which the
sign-off runs, passes them.

Known weaknesses, not checked or not met:
- The top's clock buffers are not spread; the trial rule cost setup margin in a trial build, and
  its cause was not separated from the rebuild's.
- The four-state reset check cannot see a flop without reset that loads a known value on every edge.
- Four top mutants and three partition mutants survive, each read as not visible at the ports
  ([runs/mutants.rst](runs/mutants.rst)); the outcome of a ring byte that arrives as a response
  starts is not defined in the interface.
- The hand-off LEFs' antenna figures were not used in a chip-level antenna check, and their partial
  metal areas count only each pin's own layer.
- The hand-off SDCs keep the sign-off's reference pins inside the block.
- Release 1.1's build is the third start of its run: two earlier starts were stopped on the faults
  that commits `80f4928` and `edf3fe7` fix ([runs/release_1_1.rst](runs/release_1_1.rst)).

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
