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

The routed top of the release 1.1 build (`259bdc7`), 5,065.0 x 1,122.7 um: the four partitions along the south
edge, the top's strip along the north edge with the ADC registers at the west end and the
power-record SRAMs at the east end. The routed partition is in
[doc/images/dpe_channel.png](doc/images/dpe_channel.png).

**Status: release 1.1 is signed off at both levels.** Its build is one `make signoff` from a clean
checkout of commit `259bdc7` with an empty build folder, followed by `make release`
([runs/release_1_1.rst](runs/release_1_1.rst), section *Second build, the build of record*): SIGNOFF
PASS at both levels (29 checks for the partition, 30 for the top), both rows recorded in
[runs/signoff.csv](runs/signoff.csv), all 16 of the project's own checks passed, and `make release` on the same databases passed both
levels (SIGNOFF PASS, 30 checks for the partition and 31 for the top, the recorded figures compared).
Release 1.1 makes every record SRAM accessed in every cycle of the power virus, which closes the one
requirement that release 1.0 (README at commit `88a84cc`, design sources of `9bcada7`) left open, and
no row stands in [signoff/pending](signoff/pending). Commit `336a255`, which only empties the pending
list, was pulled into that checkout before the top's sign-off began. Every figure below names its
build.

## Targets and results

Figures of release 1.1 come from the `make signoff` run on `259bdc7` and the `make release` run that
followed on the same databases. Release 1.0's figures are those of its build (fourth `make signoff`,
sources of `9bcada7`).

| target | limit | release 1.1 | release 1.0 | check |
|---|---|---|---|---|
| throughput | 1 sample per channel per cycle | 1.000 | 1.000 | testbench `test=workload` |
| record SRAM access in the workload | every cycle | every cycle, RTL and final netlists | 0.96 of cycles | `test=workload` idle counts, `signoff` bench and gatesim |
| deskew update latency | at most 27 cycles | 21 | 21 | testbench `test=deskew` |
| partition setup, slow corner, func | 8.333 ns, 250 ps uncertainty, 5% OCV | +0.921 ns | +0.955 ns | `signoff` slack, `dpe_channel` |
| partition hold, fast corner | 50 ps uncertainty | +0.059 ns | +0.045 ns | `signoff` slack, `dpe_channel` |
| top setup, slow corner | as the partition | +0.175 ns | +0.450 ns | `signoff` slack, `elkins_dpe` |
| top hold, fast corner | as the partition | +0.070 ns | +0.022 ns | `signoff` slack, `elkins_dpe` |
| flat timing across the hierarchy | setup and hold met | +0.175 ns setup (func slow), +0.067 ns hold (func fast) | +0.450 / +0.022 ns | own check, `scripts/flat_timing.tcl` |
| top macro-pin capacitance | 64 fF | within | within | `signoff` electrical |
| top clock tree, slow corner | skew 0.6 ns, insertion 4.5 ns, tree slew 0.4 ns | 0.547, 4.087, 0.302 ns | 0.324, 4.060, 0.296 ns | own clock report |
| partition clock tree, slow corner | as the top | 0.408, 2.671, 0.305 ns | 0.417, 2.721, 0.308 ns | own clock report |
| partition static IR drop, power-virus window | 0.8% | 0.094% VDD, 0.094% VSS at 36.5 mW | 0.101%, 0.097% at 36.1 mW | `signoff` ir |
| top static IR drop, twelve TopMetal2 taps | 0.8% | 0.352% VDD, 0.377% VSS at 200.1 mW | 0.40%, 0.35% at 196.5 mW | `signoff` ir |
| drop of both levels at 1.25 times the power-virus power | 2% per rail | 0.56% VDD, 0.59% VSS | 0.63%, 0.56% | [runs/release_1_1.rst](runs/release_1_1.rst) |
| idle standard-cell power | at most 15% of full load | 7.0%, 13.2%, 4.9% | 6.9%, 13.0%, 4.9% | own checks (whole block, top's own logic, partition) |
| scan shift and four-state reset | chains flush, no unknown output | pass at both levels | pass | own checks |
| partition cells | about 19,000 | 18,890 logic, 23,414 placed | 18,722, 23,232 | `signoff` size |
| top cells | about 14,000 | 17,236 logic, 23,093 placed | 17,509, 23,479 | `signoff` size |
| DRC, main and extra rules | no marker | none at both levels, main and extra rules | none | `signoff` drc, whole runs |
| LVS | clean | clean at both levels | clean | `signoff` lvs |
| antenna ratios, diode counted from its joining layer | ratio 200 (220 allowed by the check) | partition none; top 18 markers on 4 gate shapes, worst 209.59 | no marker | own check |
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
- Three placement rules of the top, added after the first release 1.1 build failed on them
  ([runs/release_1_1.rst](runs/release_1_1.rst), section *Fixes after the first build*): each cell
  that a record macro output drives stands beside its pin (the first build had one pin at 73.39 fF
  against 64 fF); a partition pin that timing repair parts from its antenna diode gets a new one;
  and after the tree is built, a register that the tree builder hung over 200 um from its leaf
  buffer moves to a near leaf, and a clock gate shared among copies of its buffer moves to their
  centre (the first build had a tree slew of 0.500 ns against 0.4).

## Closed and open

Closed in 1.1: every record SRAM accessed in every cycle of the power virus, on the RTL and on the
final netlists of both levels (the former pending row `record_access_duty`); the whole sign-off and
release run of both levels; the project's 16 own checks, among them the clock report of both levels
at every corner and mode, flat timing, scan, reset, idle power, the capture-sequence copy and the
strict antenna check; hand-off LEFs with antenna figures and tap pins.

Open: nothing in [signoff/pending](signoff/pending). The margins that stand closest to their limits
are the top's register skew (0.547 ns against 0.6 ns at the slow corner), its setup slack (+0.175
ns, down from +0.383 ns in the first release 1.1 build) and the idle power of its own logic (13.2%
against 15%).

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
- Release 1.1's build of record is its second build; the first (`edf3fe7`) failed at the top, and
  two starts before it were stopped on the faults that commits `80f4928` and `edf3fe7` fix
  ([runs/release_1_1.rst](runs/release_1_1.rst)).
- The top's strict antenna check passes with 18 markers between the rule of 200 and the bound of
  220 (worst 209.59). A partition input whose load inside the partition is a hold buffer
  (`sg13g2_dlygate4sd3_1`, a small gate) depends on the top's diode, and a scratch build had one
  such input over the bound where the router joined its diode only through Metal5. The top's flow
  reads partition views without antenna figures, so its own antenna repair cannot count those gates.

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
