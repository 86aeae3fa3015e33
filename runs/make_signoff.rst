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
