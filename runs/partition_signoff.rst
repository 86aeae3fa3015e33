Partition sign-off
==================

Three more whole runs of ``signoff run signoff/dpe_channel.toml`` followed the two in
partition_signoff_first.rst, each on the partition as built by ``make final-dpe_channel``. The third
one passed and wrote the partition's row of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - run
     - flow change
     - verdict
     - misses
   * - third
     - GDS streamed from the final database, antenna repair in rounds, Metal5 straps centred between
       rails, buf_8 channel buffers and a slew-margined repair at global route
     - FAIL, 27 passed
     - electrical: slew 0.633 and 0.601 ns against 0.595 ns on ``A_DIN[51]`` and ``A_DIN[46]`` of the
       upper coefficient SRAM at the slow corner
   * - fourth
     - ECO stage 5_3_eco on the extracted routed database
     - stopped in drc after electrical failed
     - electrical: slew 1.054 and 0.741 ns on ``A_DIN[46]`` and ``A_DIN[34]``, behind ``sg13g2_buf_1``
       buffers that the ECO's repair had inserted
   * - fifth
     - the ECO bars buf_1 and buf_2
     - **SIGNOFF PASS**, 28 passed
     - none

The fourth run showed that the resizer sizes the buffers it adds in the ECO session without wire
parasitics (EST-0027), so it picked ``sg13g2_buf_1`` for a 0.1 pF run. With the weakest buffers barred,
the same nets read 0.08 to 0.15 ns in the final extraction.

Figures of the fifth run, on the sources of commit ``d92f1a3``, with ``-j 8`` in 22 minutes (DRC 1,295
s of it):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.688 ns
   * - hold slack, fast corner
     - +0.043 ns
   * - timed endpoints
     - 8,624
   * - power on the workload, typical corner
     - 27.6 mW
   * - standard-cell area
     - 337,478 um2 on a 941,066 um2 core
   * - wire length
     - 1.03 m
   * - static IR drop, fed at the partition's TopMetal1 pins
     - VDD 1.19 mV (0.10%), VSS 1.57 mV (0.13%), limit 0.8%

The IR map of this run (``python3 scripts/ir_map.py build/signoff/dpe_channel/ir
doc/images/dpe_channel_ir_first.png 700``) is the partition's before-fix picture. The worst VSS drop
lies in the row between the two capture SRAMs.

.. image:: ../doc/images/dpe_channel_ir_first.png
