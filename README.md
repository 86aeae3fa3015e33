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

The routed top, 5,068.8 x 1,122.7 um: the four partitions along the south edge, the top's strip along
the north edge with the ADC registers at the west end and the power-record SRAMs at the east end. The
routed partition is in [doc/images/dpe_channel.png](doc/images/dpe_channel.png).

**Status: not signed off.** The partition `dpe_channel` passed a whole sign-off run (SIGNOFF PASS,
recorded in [runs/signoff.csv](runs/signoff.csv)). The top `elkins_dpe` is routed to GDS with its
hand-off views, and its last whole run passed every check that finished, timing, clocks,
electrical, IR drop, LVS and routing included, but the DRC of the flattened top takes over two
hours and had no verdict when these figures were written. That item and the top's record row stand
in [signoff/pending](signoff/pending). The RTL is frozen at commit `1d53dc6`.

## Targets and results

Partition figures come from its fifth whole sign-off run on the sources of commit `d92f1a3`
([runs/partition_signoff.rst](runs/partition_signoff.rst)). Top figures come from its fifth whole
run on the sources of commit `75d40c8` ([runs/top_signoff_final.rst](runs/top_signoff_final.rst)),
flat timing and the own checks from [runs/flat_timing.rst](runs/flat_timing.rst) and
[runs/own_checks.rst](runs/own_checks.rst), on the same builds.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1 sample per channel per cycle | 1.000 | testbench `test=workload` |
| deskew update latency | at most 27 cycles | 21 | testbench `test=deskew` |
| partition setup, slow corner, func | 8.333 ns, 250 ps uncertainty, 5% OCV | +0.688 ns | partition sign-off |
| partition hold, fast corner | 50 ps uncertainty | +0.043 ns | partition sign-off |
| top setup, slow corner, func | as the partition | +0.069 ns | top sign-off, fifth run |
| top hold, fast corner | as the partition | +0.055 ns | top sign-off, fifth run |
| flat timing across the hierarchy | setup and hold met | +0.069 ns setup, +0.048 ns hold | runs/flat_timing.rst |
| top port-register skew and clock-pin slew | 0.5 ns, 150 ps | met | top sign-off, fifth run |
| partition static IR drop | 0.8% | 0.08% VDD, 0.09% VSS (0.10% and 0.13% before the grid changes) | runs/ir_hot_spots.rst |
| top static IR drop, twelve TopMetal2 taps | 0.8% | 0.30% VDD, 0.27% VSS (0.71% and 0.68% before the grid changes) | runs/ir_hot_spots.rst |
| total drop of both levels at 1.25 times the workload power | 2% | 0.48% VDD, 0.45% VSS (1.01% and 1.02% before) | runs/ir_hot_spots.rst |
| idle standard-cell power | at most 15% of full load | 4.9% (partition, 1.60 of 32.6 mW) | runs/own_checks.rst |
| scan shift through every chain | chains flush | passes at both levels | runs/own_checks.rst |
| partition cells | about 19,000 | 18,722 logic cells, 23,212 placed | partition sign-off |
| top DRC | no marker | no verdict yet (finished rule groups clean) | signoff/pending |
| top cells | about 14,000 | 17,400 logic cells, 23,661 placed | runs/top_placement.rst, second top build |
| mutants | 85% general, 70% control | 29 of 30, 18 of 20 at both levels | runs/mutants.rst |
| coverage | 90% lines and branches | passes at both levels | `signoff --only coverage` |

`EQ_TAPS` is 2, the smallest allowed, which comes nearest the cell estimates.

## Closed and open

Closed: the specification and interface, the review table, the reference model and the
self-checking testbench with all twelve runs passing, mutants and coverage at both levels, the
partition from RTL to GDS with its whole sign-off passed, the top routed to GDS with every sign-off
check but DRC passed, flat timing across the hierarchy in both modes at both corners, hand-off
views of both levels, and the own checks of scan shift, four-state reset and partition idle power.

Open: the top's DRC verdict and its record row (signoff/pending). `make signoff` has not yet been
run end to end from a clean checkout as one command; its stages, the sign-off of each level and
each own check were run one by one on the builds named above. The top's clock fixes after the
tree (register groups, driver copies, leaf buffers and the removal of exclusive delay buffers) are
scripted repairs of the tree builder's result, not a tree that is balanced by construction.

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
| `make clock-report-LEVEL` | clock skew, insertion delay and clock-pin slew in every mode and corner |
| `make signoff` | every level to GDS with its hand-off views, then `signoff` at each level and the own checks (`scripts/signoff.sh`) |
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
