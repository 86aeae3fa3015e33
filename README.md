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

The routed top of the second `make signoff` run (`be846c2`), 5,068.8 x 1,122.7 um: the four partitions along the south edge, the top's strip along
the north edge with the ADC registers at the west end and the power-record SRAMs at the east end. The
routed partition is in [doc/images/dpe_channel.png](doc/images/dpe_channel.png).

**Status: not signed off.** The partition `dpe_channel` passed a whole sign-off run on the sources
of commit `397f809` (SIGNOFF PASS, recorded in [runs/signoff.csv](runs/signoff.csv)). The top
`elkins_dpe` was built to GDS and judged by `make signoff` from a clean checkout of commit `be846c2`:
29 of its 31 checks passed, DRC with the kit's extra rules included, and the two that failed follow
the partition of that run, whose own sign-off failed one SRAM pin's slew. The partition's ECO stage
was changed for that pin in `397f809`, and the top has not yet been built on the new partition.
Both rows stand in [signoff/pending](signoff/pending). The RTL is frozen at commit `1d53dc6`.

## Targets and results

Partition figures come from its whole run on the sources of `397f809`. Top figures, flat timing and
the own checks come from the second `make signoff` run, from a clean checkout of `be846c2`
([runs/make_signoff.rst](runs/make_signoff.rst)), whose partition differs from that of `397f809`
only by the buffers of the slew ECO.

| target | limit | measured | run and commit |
|---|---|---|---|
| throughput | 1 sample per channel per cycle | 1.000 | testbench `test=workload`, partition run, `397f809` |
| deskew update latency | at most 27 cycles | 21 | testbench `test=deskew`, partition run, `397f809` |
| partition setup, slow corner, func | 8.333 ns, 250 ps uncertainty, 5% OCV | +0.955 ns | partition run, `397f809` |
| partition hold, fast corner | 50 ps uncertainty | +0.045 ns | partition run, `397f809` |
| top setup, slow corner, func | as the partition | +0.203 ns | make signoff, `be846c2` |
| top hold, fast corner | as the partition | +0.054 ns | make signoff, `be846c2` |
| flat timing across the hierarchy | setup and hold met | +0.203 ns setup, +0.048 ns hold | make signoff, `be846c2` |
| top port-register skew, clock-pin slew | 0.5 ns, 150 ps | 0.170 ns, 49 ps | make signoff, `be846c2` |
| top clock tree, slow corner | skew 0.6 ns, insertion 4.5 ns, tree slew 0.4 ns | 0.368, 4.111, 0.280 ns | clock report in make signoff, `be846c2` |
| partition static IR drop, power-virus window | 0.8% | 0.101% VDD, 0.097% VSS at 36.1 mW, estimate | partition run, `397f809` |
| top static IR drop, twelve TopMetal2 taps | 0.8% | 0.39% VDD, 0.34% VSS at 195.9 mW, estimate | make signoff, `be846c2` |
| drop of both levels at 1.25 times the power-virus power | 2% per rail | 0.61% VDD, 0.54% VSS, estimate | partition and top of make signoff, `be846c2` |
| idle standard-cell power | at most 15% of full load | 7.0% whole block, 13.3% top's own logic, 4.9% partition | make signoff, `be846c2` |
| scan shift and four-state reset | chains flush, no unknown output | pass at both levels | make signoff, `be846c2` |
| partition cells | about 19,000 | 18,722 logic cells, 23,232 placed | partition run, `397f809` |
| top cells | about 14,000 | 17,509 logic cells, 23,411 placed | make signoff, `be846c2` |
| top DRC, main and extra rules | no marker | none (50 min run) | make signoff, `be846c2`, [runs/top_drc.rst](runs/top_drc.rst) |
| mutants | 85% general, 70% control | 29 of 30, 18 of 20 at both levels | partition run `397f809`, make signoff `be846c2` |
| coverage | 90% lines and branches | 99.8% and 99.6% at the top | make signoff, `be846c2` |
| record SRAM access in the workload | every cycle | 0.96 of cycles | [runs/workload_activity.rst](runs/workload_activity.rst), signoff/pending |

IR figures are estimates, since the SRAMs have abstract views and typical-only power. `EQ_TAPS` is 2,
the smallest allowed, which comes nearest the cell estimates. IR maps before and after the grid
changes are in [runs/ir_hot_spots.rst](runs/ir_hot_spots.rst).

## Closed and open

Closed: the specification and interface, the review table, the reference model and the
self-checking testbench with the power-virus checks of its workload, mutants and coverage at both
levels, the partition from RTL to GDS with its whole sign-off passed and recorded, the top to GDS with
every check but `levels` and `record` passed in a `make signoff` run from a clean checkout, the
top's DRC with the kit's extra rules (made to finish by breaking the strip's rows), a top clock tree
built as designed and held to its limits by the clock report, chains that end on flops with a
reset, the IR hot spots of both levels, idle power of the partition, the top and the whole block,
flat timing, and hand-off views of both levels.

Open, in signoff/pending: the top built and judged on the partition of `397f809` with `--record`
(next `make signoff` run), and the access duty of the record SRAMs in the workload (0.96 of cycles,
set by the frozen RTL's capture and estimator sequence). No release run has been made.

## RTL freeze

The RTL was frozen at commit `1d53dc6`, the last change to `rtl/`, once the first full pass of both
levels called for no RTL change. CI runs coverage at both levels from then on, and any later RTL
change needs a reason from a report, a review or a failing test.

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
