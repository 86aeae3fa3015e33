Partition first pass
====================

The first pass took ``dpe_channel`` from synthesis through the project's own stages to GDS, on the
flow and constraints of commit ``a233b2f``. It set the built partition outline and the width of the
coefficient channel. Its database, GDS and netlist were copied aside before any later change, and the
partition's first whole sign-off run was made on that copy (*Partition, first whole sign-off run*).

Coefficient channel
-------------------

The plan put a channel of about 40 um under the upper macro of each stack, with one exit of about
70 um between the stacks. The lower coefficient macro has about 200 nets, and no vertical layer
crosses a macro, so every one of them runs along its channel to the exit. A 40 um channel holds about
130 tracks for them. With 40 um channels the global router ended with an overflow of 706 at the
coefficient channel. The logs of that run were not kept, and its figure stands only in the run table.

Two changes followed. The coefficient channel was set to 80 um (``COEF_CHANNEL``), while the capture
channel stays at 40 um. The stacks were moved flush with the west and east ends of the core, so the
exit takes all the spare width between them.

Full pass
---------

Synthesis at two equalizer taps, and the floorplan stage that follows it, printed::

    logic cells without abc buffers: 20663, 269750 um2
    cells after scan replacement: 296850 um2, macros: 191597 um2
    sram strip 1121.3 um, core width at 52% utilization 1225.9 um
    core 1226.40 x 767.34 um, planned utilization 51.9%

The 20,663 cells include the 1,939 tie cells that the floorplan stage inserts, so the logic itself is
18,724 cells. The floorplan and scan check on the routed database read::

    pass RM_IHPSG13_1P_64x64_c2_bm_bist pair stacked at x 6.72, channel 83.1 um, MX
    pass RM_IHPSG13_1P_512x16_c2_bm_bist pair stacked at x 996.00, channel 43.0 um, MX
    pass exit between the stacks 174.8 um
    pass 4 scan chains of 466 467 467 467 flops

Global routing ended with no overflow and detailed routing with no marker and no antenna violation.
The flow's last reports on the global route and on the final database gave::

    worst slack max 0.012
    worst slack min 0.086
    ...
    worst slack max 0.449
    worst slack min -0.765

The project's own hold report, on its own extraction of the final database at the fast corner, gave
-0.03 ns on scan inputs between neighbouring flops and -0.02 ns at a capture SRAM data input::

    u_coef_bank.reload_fresh$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    1.26    1.23   -0.03 (VIOLATED)
    u_capture.g_bank[1].u_sram.u_macro/A_DIN[15] (RM_IHPSG13_1P_512x16_c2_bm_bist)    1.60    1.58   -0.02 (VIOLATED)

The same report showed the root clock gate's pin 2.3 ns ahead of the registers' clock pins::

    2.64 source latency sample_valid$_DFF_PN0_/CLK ^
   -0.34 target latency u_data_gate.u_gate/CLK ^

.. list-table::
   :header-rows: 1

   * - figure
     - 40 um coefficient channel
     - first full pass
   * - global-route overflow
     - 706
     - 0
   * - coefficient channel, measured between the macros
     -
     - 83.1 um
   * - exit between the stacks
     - about 70 um planned
     - 174.8 um
   * - core
     - 
     - 1,226.4 x 767.3 um, 51.9% planned utilization
   * - placed cells
     -
     - 22,188, 309,012 um2
   * - setup slack at global route, slow corner
     -
     - +0.012 ns
   * - hold slack, own extraction, fast corner
     -
     - -0.03 ns
   * - detailed-route markers, antenna violations
     -
     - 0, 0

Left open by this pass
----------------------

Hold was not met, and the flow's -0.765 ns was not traced to its path, since the final report kept
only the figure. The clock tree left the gated branches and the SRAM clock pins far from the ungated
registers. No sign-off check was run in this pass. The first whole sign-off run on this build then
found the lost router patches, a setup miss on the capture read path, slew misses on the upper
coefficient macro and Metal5 spacing markers, and each was fixed in the runs that followed.
