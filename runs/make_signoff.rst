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
