Partition, first whole sign-off run
===================================

The whole sign-off command was run on the partition as routed by the first full pass of its flow (the
database, GDS and netlist of that pass, copied aside so that later runs could not change them during
the check), with ``signoff run signoff/dpe_channel.toml`` at six cores. It took 18 minutes, most of it
in DRC.

Verdict: SIGNOFF FAIL, with 24 checks passed and routing, drc, slack, electrical and record failed.
Every failure is in signoff/pending.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (mutants 29 of 30 and 18 of 20)
   * - size, structure, equiv, rtl, crossings
     - pass (18,722 of 38,000 planned cells)
   * - placement, macros, grid, antenna, parasitics, corners
     - pass
   * - power, ir
     - pass: 30.5 mW on the workload, 2.2 mW of it in the SRAMs; static drop 0.108% (1.3 mV), limit 0.8%
   * - clocks, sdc, constrained, exceptions, lvs
     - pass
   * - slack
     - fail: setup -0.094 ns (slow, func), hold -0.033 ns (fast, func and shift)
   * - electrical
     - fail: 22 slew misses at the slow corner, worst 0.965 ns at 0.595 ns
   * - routing
     - fail: 8,731 Metal2, 800 Metal3 and 274 Metal4 min-area markers, 4 Metal2 spacing markers
   * - drc
     - fail: M2.d, M3.d and M4.d (the same min-area shapes), 238 M5.b, 4 M2.a and 6 M2.b
   * - record
     - fail: runs/signoff.csv has no row yet

From the run::

    fail setup/func/slow_1p08V_125C: -0.093669 ns (at least 0), u_capture.g_bank[0].u_sram.u_macro/A_DOUT[14] to u_capture.rec_data[14]$_DFF_PN0_/D; 3 of 4086 endpoints miss, by 0.1817 ns in all
    fail hold/func/fast_1p32V_m40C: -0.03284 ns (at least 0), u_resampler.taps[92]$_DFFE_PN0P_/Q to u_coef_bank.pending_delay[2]$_DFFE_PN0P_/SCD; 4 of 4086 endpoints miss, by 0.1064 ns in all
    fail slew/func/slow_1p08V_125C: 22 pins over; worst u_coef_bank.g_macro[1].u_sram.u_macro/A_DIN[15] 0.965 ns (at most 0.5952)
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Causes, as read from the reports:

- The min-area markers in routing and DRC are the detailed router's patches, which the final stage
  lost because it wrote the database after ``extract_parasitics``. The final stage must write the
  database and the DEF first.
- The setup miss is the capture SRAM's 6.3 ns read into ``rec_data``, through the bank multiplexer,
  with the SRAM clock pins about 2 ns later than the registers' in the first clock tree.
- The hold misses are scan-input paths between neighbouring flops at the fast corner, which the
  flow's own extraction had shown at -0.03 ns as well.
- The slew misses are the long data nets into the upper coefficient SRAM, which sit at the far side of
  its 80 um channel.
- The M5.b markers lie between the Metal5 straps over the macros and signal wires on Metal5.

The static drop of 0.108% was computed with the supply fed at the partition's own TopMetal1 pins,
since the partition has no sources of its own. The top's sources are its twelve TopMetal2 taps.

Second run
----------

The clock tree was then rebuilt so that the SRAM clock pins are led by their own buffers (0.5 ns of lead
set in ``flow/dpe_channel/config.mk``) and the tree is held to a clock-path slew of 0.4 ns, hold was
repaired, and the final stage writes the database before extraction. The whole sign-off run on that
build gave setup +0.444 ns and hold +0.044 ns, with routing and slack passing, and a static drop of
0.099% on 27.5 mW. It still failed antenna (one net at a ratio of 225 against 200), electrical (23 slew
misses on the upper coefficient SRAM's inputs, worst 1.034 ns against 0.595 ns) and record, and drc
and lvs failed because the GDS had been streamed before the last final stage (48,649 database shapes
missing from it). The DRC deck was therefore not judged on the second build. Its pictures, the IR map
and the clock report of that build were not committed.
