Trial synthesis and the equalizer length
========================================

The equalizer length ``EQ_TAPS`` was set from the cell count of the partition at its first synthesis,
with every unit of the plan in place. The plan allows 2 to 6 taps and estimates 19,000 cells for the
partition.

Each value was first synthesized alone with Yosys (``synth -flatten``, ``dfflibmap``, ``abc`` with the
slow Liberty, ``stat``), without the flow's buffering, so that only the equalizer changes between
columns. Every column holds the two root clock gates and the four SRAMs.

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``
     - all cells
     - flops
     - combinational
   * - 2
     - 18,780
     - 1,867
     - 16,907
   * - 3
     - 20,922
     - 2,024
     - 18,892
   * - 4
     - 23,010
     - 2,138
     - 20,866
   * - 5
     - 25,134
     - 2,282
     - 22,846
   * - 6
     - 27,262
     - 2,395
     - 24,861

Each tap adds about 2,100 cells, most of them in its 16 by 16 multiplier. Two taps come nearest the
estimate, and the planned four would be about 4,000 cells over it, so ``EQ_TAPS`` is 2.

The flow's synthesis of the partition at 2 taps (ORFS, ``ABC_AREA = 1``, clock gates inferred on
register enables) then gave these counts, from ``synth_stat.txt`` of that run:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - all cells
     - 19,623
   * - buffers and ties
     - 981
   * - logic cells
     - 18,642
   * - flops
     - 1,867
   * - inferred and root clock gates (``sg13g2_slgcp_1``)
     - 23
   * - SRAM macros
     - 4
   * - area, cells and macros
     - 457,646 um2

The top's own logic, synthesized the same plain way with the partitions as black boxes, has 17,088
cells against the plan's 14,000. Half of it is the five 16 by 16 multipliers (two for power, three
in the correlator) at about 1,790 cells each. Nothing was cut to reach the estimate.

Units of the top
----------------

The flow synthesizes the top flat, so its report gives no count by unit. The split below comes from
``scripts/unit_cells.tcl``, which maps every module of the top on its own with the slow Liberty and the
partitions as black boxes::

    UNIT_REPORT=build/units/elkins_dpe_units.txt yosys -q -c scripts/unit_cells.tcl

It was run on the frozen RTL of commit ``1d53dc6``. It gives 16,894 standard cells without buffers,
against 17,509 logic cells in the flow's flat synthesis of the same RTL, which also infers 41 more
clock gates on register enables.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - of which in 16 by 16 multipliers
   * - skew estimator, with its interpolator (1,889) and root gate
     - 8,940
     - 5,328 (three)
   * - power unit, with the bus stages to the multipliers
     - 4,583
     - 3,552 (two)
   * - energy accumulators, two
     - 1,346
     -
   * - configuration bus and top registers
     - 803
     -
   * - ring node and bridge, with their synchronizers
     - 539
     -
   * - ADC pipeline
     - 302
     -
   * - power-record control and wrappers, two
     - 228
     -
   * - capture control
     - 141
     -
   * - reset synchronizers and top-level gates
     - 12
     -
   * - total
     - 16,894
     - 8,880

The five multipliers take 1,776 cells each. With the interpolator and the two 64-bit accumulators
they hold 12,115 cells, so an estimate of 14,000 would leave 1,885 for the rest of the top, which
needs 4,779.
