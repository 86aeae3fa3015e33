Antenna ratios with a diode counted from its joining layer
==========================================================

Sign-off's ``antenna`` check reads the router's view, in which the partition abstract carries no
antenna values, and the kit's antenna deck credits a protection diode to a gate on every layer once
any layer joins them. A net whose diode only a higher metal reaches then passes, although the charge
on its lower layers builds up before that metal exists. ``scripts/antenna_strict.py`` writes a copy
of the kit's deck at run time, in the build folder, in which a diode counts on a layer only if it is
joined to the gate at or below that layer, runs it on a level's GDS and reads every marker. It fails
on a cumulative metal ratio over 220 (the kit's rule is 200; sign-off's guide to this deck says that
up to 220 may stand under the stricter reading), on any via, poly or contact marker, and on any
report that it cannot read. Every marker over 200 is printed with its ratio. It runs in the own
checks of ``make signoff``.

The bad input ``tests/cases/antenna_plate.py`` (run by ``tests/cases/antenna_plate.sh`` in
``make ci``) draws a gate of 0.065 um2 with a 19.5 um2 Metal1 plate, ratio 300, whose diode joins
only on Metal2. The kit's deck passed it with no marker; the strict check failed it on Metal1 to
TopMetal2, seven markers at ratio 300.

.. list-table::
   :header-rows: 1

   * - GDS
     - markers
     - time
   * - partition of the second ``make signoff`` run (sources of ``be846c2``), inside the top's GDS
     - one gate in ``dpe_channel`` at (471.42, 231.18) at ratio 200.47 on Metal4 to TopMetal2, within
       the bound
     - about 16 min on 2 threads, beside other runs
   * - partition GDS, third ``make signoff`` run (sources of ``fe24dc5``)
     - none
     - 304 s on 2 threads
   * - top GDS with the partitions, third ``make signoff`` run (sources of ``fe24dc5``)
     - none
     - 1,090 s on 2 threads, beside the top's sign-off
   * - partition GDS, fourth ``make signoff`` run, the release build (sources of ``9bcada7``)
     - none
     - 288 s on 2 threads, in the own checks
   * - top GDS with the partitions, release build
     - none
     - 887 s on 2 threads, in the own checks

The partition's ECO stage changed between those builds (upsized buffers of ``397f809``), and the net
at 200.47 is not in the later GDS. The runs of the third build were made by hand with
``python3 scripts/antenna_strict.py --gds GDS --top NAME --threads 2`` before the check joined the own
checks; those of the release build ran in its own checks.
