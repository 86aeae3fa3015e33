Top clock tree by design
========================

The top's clock was rebuilt as the specification describes in *Clocks and clock gates*, subsection
*Top clock tree*. A root beside the ``clk`` port drives the partition tree and a register trunk of
equal branches to 16 taps along the strip. Every clock gate is moved among its registers, the tree
builder builds the tree of each tap and of each gate output, and every branch is then padded to the
latest one. The top's SDCs gained the 0.4 ns clock-path slew limit, so the top was rebuilt from
synthesis on the existing partition build. Each build ran ``make final-elkins_dpe`` at six threads.

The stock tree had placed a buffer every 100 um with chains of delay buffers, and it clocked the east
half of the strip (power unit, energy accumulators, record logic) 0.7 ns after the rest. Gates sat
where the placer left them, up to 1 mm from their registers, and the tree reached them through chains
of wire buffers. The clock report of that build, run again with the new limits, reads:

::

   insertion delay, registers: mean 4.354 ns, min 3.855, max 5.094, limit 4.500
   register skew (max - min): 1.239 ns, limit 0.600
   FAIL u_channel0/clk leads the register mean by 2.680 ns, against the partition's 2.234 ns and 0.300 ns allowed
   FAIL 1 clock-tree pins of clk over the 0.400 ns slew limit, worst 0.408 ns at sram_clock_buffer_1/A

The first build of the new tree (commit ``8254a6c``) padded branches in ``sg13g2_buf_4`` stages taken
as 0.1 ns. They take 0.13 ns, so branch means spread from 3.75 to 4.10 ns after the tree. It was
stopped during detailed routing. The second build (commit ``9ac6630``) padded by the measured stage
and reached GDS. Its branch means spread from 3.71 to 3.90 ns after the tree, the partition clock
pins led the edge registers by 2.21 ns against the partition's 2.23 ns without a delay buffer, and
the tree stage inserted 338 hold buffers where the stock tree had needed 488.

The clock report of the second build fails on skew by 1 ps, at the slow corner in both modes:

::

   insertion delay, registers: mean 3.980 ns, min 3.754, max 4.354, limit 4.500
   register skew (max - min): 0.601 ns, limit 0.600
   clock-path slew: limit 0.400 ns, 4385 pins read, worst 0.379 ns at sram_clock_buffer_0/A, 0 over
   FAIL clk: register skew 0.601 ns over the 0.600 ns limit

The latest registers are the ten of ``u_top_regs.channel_delay`` at 4.35 ns. The record macros'
clock buffers had been hung on the tree net nearest their target arrival, and for the first macro
that was the output of a ``sg13g2_buf_4`` pad stage 800 um away. That net read 0.34 ns of slew and
made the gate branch behind it 0.45 ns late. Commit ``7319c82`` takes the macros' clocks only from
tree buffers within 300 um of their pins, which gave 263 hold buffers after the tree in place of
338. The next latest register (``u_power_unit.input_data[48]``, 4.30 ns) hangs on a clock-leaf
buffer that the net ECO adds for a sink 900 um from its leaf.

Sign-off on the second build (``signoff run signoff/elkins_dpe.toml --only timing,clocks,electrical
--out build/signoff/clock_1 -j 6``) passed slack, clocks, electrical, corners, constrained, exceptions
and sdc. It failed parasitics on one net, ``clock_root``, reported with partial parasitics at every
corner. The root buffer and its net both bore that name, and the extracted SPEF's name map then used
one name for both. Commit ``7c8a7d1`` names the buffer ``clock_root_buffer``.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree, fifth sign-off build
     - designed tree, second build
   * - register insertion delay, mean, slow corner
     - 4.354 ns
     - 3.980 ns
   * - register skew, slow, typical and fast corner
     - 1.239, 0.853 and 0.652 ns
     - 0.601, 0.366 and 0.284 ns
   * - partition clock pin lead, against 2.234 ns at slow
     - 2.617 to 2.680 ns
     - 2.258 to 2.371 ns
   * - worst clock-path slew, slow corner
     - 0.408 ns (over the limit)
     - 0.379 ns
   * - worst clock-pin slew, typical corner
     - 138 ps
     - 107 ps
   * - worst setup slack, ``func``, slow corner
     - +0.069 ns
     - +0.289 ns
   * - worst setup slack, ``shift``, slow corner
     - +4.628 ns
     - +4.581 ns
   * - worst hold slack, fast corner, both modes
     - +0.055 ns
     - +0.073 ns
   * - worst hold slack, slow corner, both modes
     - +0.280 ns
     - +0.227 ns
   * - sign-off clock skew and port skew
     - not recorded
     - 0.569 and 0.109 ns

The worst setup path now runs from ``u_power_unit.bus2_data[37]`` into the second power multiplier at
+0.289 ns, and the former worst path, from ``bus2_data[38]`` into the same multiplier, is no longer
among the 20 worst. Slack figures of the stock tree are from the run record *Top, third to fifth
sign-off runs*. Clock figures of both builds come from ``make clock-report-elkins_dpe`` with the
present limits, on the earlier ``final.odb`` and on the new one. The partition's clock report on its
unchanged build passes in both modes at every corner (insertion 2.708 ns, skew 0.425 ns, clock-path
slew 0.305 ns at slow).

The third build (commit ``7c8a7d1``) reached GDS with no router violation. Its sign-off run
(``--out build/signoff/clock_2``, same checks) passed all eight checks, parasitics included, with
setup +0.419 ns in ``func`` and +4.587 ns in ``shift`` at the slow corner, hold +0.071 ns at the fast
corner and +0.278 ns at the slow one in both modes, port skew 0.101 ns and clock-pin slew 108 ps. The
worst setup path runs from ``u_power_unit.bus2_data[36]`` into the second power multiplier. The
worst clock-path slew fell to 0.290 ns, and every partition pin led by 2.27 to 2.33 ns. The clock
report still fails on skew at the slow corner in both modes:

::

   insertion delay, registers: mean 4.010 ns, min 3.767, max 4.402, limit 4.500
   register skew (max - min): 0.635 ns, limit 0.600

One register sets it. ``u_power_unit.input_data[48]`` hangs on the clock-leaf buffer that the net
ECO adds for a sink left 900 um from its leaf driver, and it is clocked at 4.40 ns. The next latest
register is at 4.20 ns, which would give 0.44 ns. The miss is left standing, since the tree builder's
far sink and the ECO's repair of it are not yet designed away. Skew reads 0.443 ns at the typical
corner and 0.351 ns at the fast one. DRC, LVS, IR drop and the checks outside timing were not run on
the new builds. The bad inputs in tests/cases make the clock report fail on the partition, and the
stock build above fails it at the top.
