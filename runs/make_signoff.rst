make signoff from a clean checkout
==================================

First run
---------

``make signoff`` ran once from a fresh clone of commit ``517a4e9`` with an empty build folder, on 15
cores that it shared with the top's sixth whole sign-off run and other builds. Synthesis, the
partition flow and the top flow ran through ``6_final`` in 76 minutes, and the run then stopped:

.. code-block:: text

   cp build/elkins_dpe/results/ihp-sg13g2/elkins_dpe/base/6_final.odb build/elkins_dpe/final.odb
   no partition GDS beside build/dpe_channel/final.odb
   make: *** [flow/elkins_dpe/rules.mk:143: build/elkins_dpe/final.gds] Error 1

The top's rules pick the partition database for the views and the GDS merge when make reads them. In
a clean checkout no partition database exists at that moment, so the views folder came out as
``/views`` and the partition GDS path as empty. The views were still written from the right database,
since the source is read again when the recipe runs, but the GDS merge found no file. In the
earlier builds a partition database always existed before the top's rules were read, which is why
the fault had not shown.

Fix: when no partition database exists yet, the rules now name the partition's final database, so
the views and the merge wait for it (``flow/elkins_dpe/rules.mk``). ``make -p`` in a fresh clone
now gives ``build/dpe_channel/views`` and ``build/dpe_channel/final.gds``. The signoff target also
builds the top in a make of its own after the partition is final, and runs the partition's sign-off
while the top is built.

Both final netlists of this run are identical to those of the one-by-one builds that were signed
off (partition on the sources of ``d92f1a3``, top on those of ``75d40c8``), so the flow repeats from
committed files at its fixed thread counts.

.. list-table::
   :header-rows: 1

   * - stage
     - dpe_channel (s)
     - elkins_dpe (s)
   * - synthesis
     - 23
     - 26
   * - floorplan to placement
     - 69
     - 107
   * - clock tree
     - 99
     - 72
   * - global route
     - 41
     - 106
   * - detailed route
     - 558
     - 866
   * - ECO stages
     - 279
     - 2,209
   * - final
     - 17
     - 28

Second run
----------

``make signoff`` ran again from a fresh clone of commit ``be846c2`` with an empty build folder,
with the top's two open rows taken out of signoff/pending so that a pass would show. The run started
at 23:16 and took 107 minutes. It built the partition in 16 minutes and the top 40 minutes later,
with the partition's sign-off running beside the top build. The top's sign-off and the own checks then ran side by side.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition sign-off
     - SIGNOFF FAIL: ``electrical`` (one SRAM data pin at 0.612 ns against 0.595) and ``record`` (power
       over the power-virus window, 36.08 mW, against the recorded 27.6 mW of the whole run)
   * - top sign-off
     - SIGNOFF FAIL on ``levels`` (the partition's report of this run says FAIL) and ``record`` (no
       ``elkins_dpe`` row, since make signoff then ran without ``--record``). The other 29 checks
       pass, DRC with the extra rules included (the run took 50 min): setup +0.203 ns, hold +0.054 ns, IR drop
       0.39% VDD and 0.34% VSS at 195.9 mW
   * - clock reports, both levels, every mode and corner
     - pass (top ``clk`` at slow: insertion 4.111 ns, skew 0.368 ns, tree slew 0.280 ns)
   * - scan shift
     - pass (partition 466/467/467/467, top 2,393/2,397/2,397/2,398/117)
   * - four-state reset, RTL and both netlists
     - pass
   * - idle power
     - pass (partition 4.9%, top's own logic 13.3%, whole block 7.0% of 172.0 mW)
   * - flat timing, both modes, both corners
     - pass (setup +0.203 ns at slow, hold +0.048 ns at fast)

The partition's slew miss is on a net that a placement buffer (``sg13g2_buf_2``) drives over 0.13 pF
to an SRAM pin and a channel buffer. The ECO stage repaired slew 15% inside the limit, but its
repair estimates wires without parasitics, so it never saw this net. The ECO now reads the routed
wires with the slow corner's capacitance scaled by 1.12, as sign-off does, and turns each buffer that
drives a pin over 90% of the SRAMs' limit into a ``sg13g2_buf_8`` before timing repair (83 buffers
on this partition). Done after the hold repair, the upsized port buffers left a 4 ps hold miss from
``scan_in[0]``, so the step comes first. A whole partition run on the
result (sources of commit ``397f809``, the ECO stage and final rebuilt on this run's routed
partition) gave SIGNOFF PASS with setup +0.955 ns, hold +0.045 ns and 36.1 mW, recorded in
runs/signoff.csv.

The top of this run was built on the partition before that ECO change. The partition's views change
with it, so the top is to be built again on them, and make signoff now records both levels.

Third run
---------

``make signoff`` ran from a fresh clone of commit ``fe24dc5`` with an empty build folder, started
at 01:29 on an otherwise quiet machine (a strict antenna run on an older GDS and a partition release
run shared it for part of the time). The partition was final after 17 minutes and the top 48 minutes
later; the top's sign-off ended at 03:28, 119 minutes after the start. The make process itself was
stopped by mistake at about 03:01, while the top's sign-off and the own checks were running; both carried
on to their end, so every verdict below is complete, but the run gave no exit status.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition sign-off
     - SIGNOFF PASS, recorded: setup +0.955 ns, hold +0.045 ns, 36.1 mW, the figures of the run on
       ``397f809``
   * - top sign-off
     - SIGNOFF FAIL on ``electrical`` only: ``u_power_unit.power_data[27]$_DFFE_PP_/Q`` at 304.6 fF
       against 300 at the slow corner, in both modes. The other 29 checks pass, ``levels`` and DRC with
       the extra rules included (DRC 3,093 s): setup +0.450 ns, hold +0.022 ns (both modes), 196.5 mW
   * - own checks
     - all pass: clock reports of both levels, scan shift, four-state reset on the RTL and both
       netlists, idle power (partition 4.9%, top's own logic 13.0%, whole block 6.9%), flat timing
       (setup +0.450 ns, hold +0.022 ns)

The flop drives a scan neighbour and a NAND gate, each about 0.6 mm away. On the routes of
``5_3_eco`` its wire read 0.2495 pF, 0.279 pF at sign-off's slow scaling, so the net-repair stage
(``5_4_eco_nets``) passed it. In the final SPEF the same wire reads 0.2670 pF, or 0.299 pF scaled,
which with 5.6 fF of pins is 304.6 fF. The routes changed after the stage's check. The net-repair
stage now runs a second time (``5_5_eco_nets``) on the extracted routes of the first pass, with its
cells named apart. On a copy of this run's build folder it buffered this one net and rerouted two,
and ``--only electrical,slack,clocks`` then passed at setup +0.450 ns and hold +0.022 ns. A first
try of the second pass stopped with ODB-0440, because it reused the first pass's cell names; it now
stops on a taken name.

The partition release run (``signoff run signoff/dpe_channel.toml --release``, on this run's
databases) gave SIGNOFF PASS, 30 checks; a release leaves out the kit's extra DRC rules on a design of
over 10,000 cells. The strict antenna check (runs/antenna_strict.rst) found no marker in either GDS.

Fourth run: the release build
-----------------------------

``make signoff`` ran from a fresh clone of commit ``9bcada7`` with an empty build folder, started at
03:04 beside the tail of the third run's top sign-off and a test build of the second net-repair
pass. The partition was final at 03:22 (18 minutes) and the top at 04:20 (58 minutes later, of which
the two net-repair passes took 465 and 252 s). The top's sign-off and the own checks then ran side by
side with a release run of the top, and make ended at 05:08 with exit 0, 124 minutes after the start.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition sign-off
     - SIGNOFF PASS, 29 checks, recorded: setup +0.955 ns, hold +0.045 ns, 36.1 mW, IR 0.101% VDD and
       0.097% VSS; the figures of the third run, whose partition netlist this one equals
   * - top sign-off
     - SIGNOFF PASS, 30 checks, recorded: setup +0.450 ns, hold +0.022 ns (both modes, into
       ``u_power_record1``), 196.5 mW, IR 0.40% VDD and 0.35% VSS, port-register skew 0.135 ns,
       clock-pin slew 70 ps, DRC with the extra rules in 2,592 s with no marker, LVS clean
   * - clock reports, both levels, every mode and corner
     - pass (top ``clk`` at slow: insertion 4.060 ns, skew 0.324 ns, tree slew 0.296 ns)
   * - scan shift
     - pass (partition 466/467/467/467, top 2,393/2,397/2,397/2,398/117)
   * - four-state reset, RTL and both netlists
     - pass
   * - idle power
     - pass (partition 4.9%, top's own logic 13.0%, whole block 6.9% of 172.6 mW of standard cells)
   * - strict antenna ratios, both GDS
     - pass, no marker (partition 288 s, top 887 s on 2 threads)
   * - flat timing, both modes, both corners
     - pass (setup +0.450 ns at slow, hold +0.022 ns at fast)

The second net-repair pass buffered one net, the flop output of the third run, and rerouted two. The
top's final netlist equals that of the test build on the third run's folder, and the partition's
that of the third run, so the flow repeated exactly at its fixed thread counts.

Release runs, on this run's databases (``signoff run signoff/NAME.toml --release``, each into
``build/signoff/release_NAME``):

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - ``dpe_channel``
     - SIGNOFF PASS, 30 checks, the recorded figures compared (``record``)
   * - ``elkins_dpe``
     - SIGNOFF PASS, 31 checks, DRC without the extra rules in 882 s (a release leaves them out over
       10,000 cells; the whole run above checked them), the recorded figures compared. A first release
       run, started at 04:21 beside the whole run and before that run had written the top's row to
       runs/signoff.csv, passed 30 checks and failed ``record`` for want of that row

Release 1.1 runs
----------------

Release 1.1 was started five times from a clean clone with an empty build folder, and built to the
end twice. The first start
(``834b26e``) passed the partition's whole sign-off but its die area goal, and its top hung in the
incremental global route of ``5_3_eco``; it was stopped. The second (``edf3fe7`` pulled into the same
checkout) was stopped after a minute and started again as a fresh clone, so that the build would
begin empty. The third, from a fresh clone of ``edf3fe7``, ran from 11:05 to 12:55, where make stopped with an error, and is the first
build: partition SIGNOFF PASS and release PASS, top SIGNOFF FAIL on one capacitance item (run record
*Release 1.1 build*). Stage times of the top: ``5_2_route`` 775 s, ``5_3_eco`` 1,101 s with the whole
top routed again, ``5_4_eco_nets`` 381 s, ``5_5_eco_nets`` 215 s; the top's DRC with the extra rules
took 2,385 s.

On the next day the build folders were gone with the machine, and every build began empty. A fourth
start, a fresh clone of ``7665c32``, was stopped once its partition was built, to take the corrected
count of ``d35665d``; the fifth, of ``d35665d``, was stopped in its top's routing stages once a
scratch build of the same fixes showed the register skew at 0.682 ns against 0.6. The sixth, a fresh clone of ``259bdc7``, is the second build and the build of record:
``make signoff`` ran from 14:43 to 17:29 and ended with exit 0, SIGNOFF PASS at both levels, both
recorded, and all 16 own checks passed. Scratch builds of the top and the partition's release run
shared the machine with it for part of the time, so its stage times are longer than the first
build's: ``5_2_route`` 1,256 s, ``5_3_eco`` 1,081 s, ``5_4_eco_nets`` 560 s, and the top's DRC with the
extra rules 4,518 s. Commit ``336a255`` (the pending list emptied) was pulled into its checkout while
the top was routed, before the top's sign-off began. ``make release`` then ran on its databases
from 17:29 to 17:58 and ended with exit 0: SIGNOFF PASS for the partition (30 checks) and the
top (31 checks, its DRC without the extra rules in 1,258 s), the recorded figures compared.
