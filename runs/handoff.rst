Hand-off views
==============

``make handoff-dpe_channel`` and ``make handoff-elkins_dpe`` were run on the final databases of the
partition's signed-off build (sources of ``d92f1a3``) and of the top's fifth build (sources of
``75d40c8``), two threads a session. The partition took 39 s and the top 50 s. Both gave every view
that the integration notes list, and every session log ends with its ``wrote`` line. Both were run
again, in 114 s together, once the guard on the capacitance unit below was in place, and the typical
views came out identical.

Before this run, each Liberty view was timed on the nominal SPEF. Sign-off reads the same extraction
with every capacitance 1.12 times larger at the slow corner and 0.88 times at the fast one, so the
slow views were optimistic and the fast views slow. Each lib session now reads a copy of the SPEF
whose capacitance unit carries its corner's factor. The typical views are unchanged, byte for byte in
their values. The change in the arcs, new less old, was:

.. list-table::
   :header-rows: 1

   * - view
     - setup arcs (ns)
     - hold arcs (ns)
     - clock-to-output arcs (ns)
     - clock tree path, late (ns)
   * - ``dpe_channel_slow.lib``
     - -0.022 to +0.251
     - -0.060 to +0.022
     - +0.038 to +0.158
     - 2.748 to 2.777
   * - ``dpe_channel_fast.lib``
     - -0.096 to +0.010
     - -0.010 to +0.025
     - -0.073 to -0.017
     - 1.240 to 1.226
   * - ``elkins_dpe_slow.lib``
     - -0.053 to +0.138
     - -0.046 to +0.053
     - +0.046 to +0.136
     - 5.007 to 5.063
   * - ``elkins_dpe_fast.lib``
     - -0.064 to +0.030
     - -0.030 to +0.018
     - -0.069 to -0.020
     - 2.331 to 2.283

Each figure is the change of the largest table entry of an arc.

A lib session stops when the SPEF has no ``*C_UNIT`` line, since the factor could not then be applied.
This was seen once on the bad input ``tests/cases/handoff_no_c_unit.spef``, a SPEF header without that
line. The session below exits with 1, prints ``no *C_UNIT line in ...`` and leaves neither a Liberty
file nor a SPEF copy::

    HANDOFF_LEVEL=dpe_channel HANDOFF_VIEW=lib HANDOFF_CORNER=slow HANDOFF_OUT=$PWD/build/bad_slow.lib \
      HANDOFF_LIBS="(the slow Liberty files of the cells and both partition SRAMs)" HANDOFF_CLOCKS="clk 8.333" \
      HANDOFF_ODB=$PWD/build/dpe_channel/final.odb HANDOFF_SPEF=$PWD/tests/cases/handoff_no_c_unit.spef \
      openroad -no_splash -no_init -exit flow/scripts/handoff.tcl

The SDC files now begin with a line that names the constraint file they were read from, because
``write_sdc`` drops the comments that give the reason for each exception.

The partition views that the top's own flow and sign-off read (``build/dpe_channel/views/``) were
not changed, and they are still timed on the nominal SPEF. The top's flat timing reads both
levels with scaled capacitance and covers the paths across the partition edge. The views were not
compared against a chip-level timing run, and the LEF and GDS were not checked beyond the sign-off
runs of each level.
