# Elkins-DPE

Elkins-DPE is the probe deskew and instantaneous power engine of a four-channel power-analysis scope,
in IHP SG13G2 at 120 MHz. Each of the four channels takes one 12-bit ADC sample per cycle, delays it by
0 to 15 whole samples, resamples it to a sixty-fourth of a sample with an 8-tap polyphase filter whose
64 phases sit in two SRAMs, equalizes the probe response and captures aligned records in a ping-pong
pair of SRAMs. The top forms the power of the two voltage-current pairs, integrates energy, keeps power
records, sends aligned samples and power east on a 128-bit stream, and correlates records of a
deskew-fixture pulse to write a new delay to the channel being deskewed. An 8-bit register ring on its
own 30 MHz clock configures the block. The channel partition `dpe_channel` is hardened once and placed
four times beside the top's own logic in `elkins_dpe`.

![dpe_channel, routed](doc/images/dpe_channel.png)

The routed partition: the coefficient stack in the south-west, the capture stack in the south-east,
with the logic above and the pins on the north edge.

**Status: not signed off.** The RTL, the testbench and the partition's flow to GDS are complete; the
top is being placed, and neither level has passed a whole sign-off run yet. The open items are listed
in [signoff/pending](signoff/pending) and below.

## Targets and results

Figures come from commit `FIGURES_COMMIT` and from the runs named, which are recorded in [runs/](runs/).

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1 sample per channel per cycle | 1.000 | testbench `test=workload` |
| deskew update latency | at most 27 cycles | 21 | testbench `test=deskew` |
| main clock, slow corner, func | 8.333 ns, 250 ps uncertainty, 5% OCV | partition WNS +0.012 ns at global route | runs/partition_first_pass.rst |
| hold, fast corner | 50 ps uncertainty | see runs/partition_first_pass.rst | runs/partition_first_pass.rst |
| partition cells | about 19,000 | 18,724 logic cells (19,720 with buffers, ties and SRAMs) | runs/trial_synthesis.rst |
| top cells | about 14,000 | 17,088 (plain synthesis) | runs/trial_synthesis.rst |
| partition outline | near 1.6:1, 52% start | 1226.4 x 767.3 um, 51.9% planned | runs/partition_first_pass.rst |
| static IR drop | 0.8% per level | not yet measured | |
| idle power | at most 15% of full load | not yet measured | |
| mutants | 85% general, 70% control | 29 of 30, 18 of 20 (top) | `signoff --only mutants` |
| coverage | 90% lines and branches | passes (top) | `signoff --only coverage` |

## Closed and open

Closed: the specification and interface, the review table, the reference model and the
self-checking testbench with all twelve runs passing, mutants and coverage at the top, and the
partition from RTL through its own stages to a GDS with no routing violation and no global-route
overflow.

Open: a whole sign-off run of each level, the top's placement and routing, the partition's clock
tree skew between gated branches and SRAM clock pins, IR drop, idle power, the scan shift simulation
on the final netlists, flat timing across the hierarchy, and the hand-off views.

## Use

The project needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator,
Icarus, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| command | does |
|---|---|
| `make ci` | the checks of every landing (`scripts/ci.sh`): sources, testbench, mutants, the partition through placement, the floorplan and scan check, and the early constraint check of both levels |
| `make final-dpe_channel` | the partition from RTL to GDS in `build/dpe_channel/` |
| `make place-elkins_dpe` | the top through placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the own checks |
| `signoff run signoff/elkins_dpe.toml --only design,bench` | the testbench on the RTL |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis script, stage scripts and settings of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
| `scripts/` | own checks and helpers |
