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

**Status: not signed off.** The RTL, the testbench and the partition's flow to GDS are complete, and
the top is placed. No level has passed a whole sign-off run. The partition's misses are listed in
[signoff/pending](signoff/pending); the top has not had a whole run yet.

## Targets and results

Figures come from the runs named, recorded in [runs/](runs/), on the sources of commit `ebb2ec1`.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1 sample per channel per cycle | 1.000 | testbench `test=workload` |
| deskew update latency | at most 27 cycles | 21 | testbench `test=deskew` |
| partition setup, slow corner, func | 8.333 ns, 250 ps uncertainty, 5% OCV | +0.444 ns | second whole sign-off run (runs/partition_signoff_first.rst) |
| partition hold, fast corner | 50 ps uncertainty | +0.044 ns | same run |
| top setup at placement, slow corner | within 0.42 ns of closing | +0.087 ns (ideal clocks) | runs/top_placement.rst |
| partition static IR drop | 0.8% | 0.099% (27.5 mW, fed at its TopMetal1 pins) | same run |
| top static IR drop | 0.8% | not measured | |
| idle standard-cell power | at most 15% of full load | 5.3% (partition, 1.93 of 36.4 mW) | runs/own_checks.rst |
| partition cells | about 19,000 | 18,724 logic cells | runs/trial_synthesis.rst |
| top cells | about 14,000 | 17,400 logic cells | runs/top_placement.rst |
| partition outline | near 1.6:1, 52% start | 1226.4 x 767.3 um, 51.9% | runs/partition_signoff_first.rst |
| mutants | 85% general, 70% control | 29 of 30, 18 of 20 at both levels | runs/mutants.rst |
| coverage | 90% lines and branches | passes at both levels | `signoff --only coverage` |

## Closed and open

Closed: the specification and interface, the review table, the reference model and the
self-checking testbench with all twelve runs passing, mutants and coverage at both levels, the
partition from RTL to a routed database with setup and hold met, and the own checks of scan shift,
four-state reset and partition idle power.

Open: the partition's antenna net, SRAM input slew and a GDS streamed from the final database (see
signoff/pending); the top's clock tree, routing, GDS and whole sign-off run; the top's IR drop; flat
timing across the hierarchy (`scripts/flat_timing.tcl` is written but has no routed top to read); and
the hand-off views. The RTL is not frozen yet.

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
