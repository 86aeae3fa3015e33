Top placement
=============

The top was taken from synthesis through placement with repair, with the four partitions as
abstracts written from the routed partition database. The partition views were written one corner per
OpenROAD session from an SDC without a driving cell, because a session with several corners loaded
gives every view the slow clock-to-output.

Two causes held the first placements back. The placer put both stages of each long bus at one end, so
one hop carried the whole 1 to 5 mm run. The bus stages of the ADC pipeline are now fixed at one third
and two thirds of the way to each partition, the channel-output stages at thirds of the way to the
multipliers, and the estimator's record-input registers in the middle of the strip. Every bus hop then
has 5.5 to 6.7 ns of slack. Repair also strung up to 34 buffers in series on side paths of the
estimator multipliers. These chains are removed before a second round of repair, and a placement
density of 0.70 in place of 0.55 took the estimator multipliers from -0.70 ns to +0.09 ns.

From ``3_3_place_func_slow.rpt`` (slow corner, ``func``, ideal clocks, placement parasitics)::

    max_delay/setup group clk
    u_skew_estimator.u_multiplier_early.partial_low[22]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)  7.744  7.656  0.087 (MET)
    u_skew_estimator.u_multiplier_late.partial_high[20]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)  7.741  7.652  0.089 (MET)

.. list-table::
   :header-rows: 1

   * - quantity
     - first placements
     - this run
   * - WNS, slow corner, func
     - -0.70 ns
     - +0.087 ns
   * - TNS
     -
     - 0.000 ns
   * - longest buffer chain on a side path
     - 34
     - removed before the second repair

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 5068.80 x 1047.06 um
   * - core
     - 5048.64 x 1024.38 um
   * - partitions
     - 1239.84 x 782.46 um each, R0, at x = 10.08, 1279.68, 2549.28 and 3818.88 um
   * - channels between partitions
     - 29.76 um
   * - top strip
     - 241.92 um, rows from y = 793.80 to 1035.72 um
   * - power-record macros
     - R0, flush with the north core edge, at x = 4055.52 and 4492.32 um
   * - synthesized cells
     - 18,421, of which 17,400 logic cells (2,266 flops, 42 clock gates)
   * - placed cells
     - 22,405 (3,292 buffers and 1,714 ties after repair)
   * - strip utilization
     - 29.8%
   * - scan chains 0 to 3, top segment
     - 537, 537, 537 and 538 flops after the four partition segments
   * - scan chain 4
     - 117 ``ring_clk`` flops

The picture ``doc/images/elkins_dpe_placed.png`` was made by ``make image-elkins_dpe`` from this run.
The floorplan and scan check (``make check-floorplan-elkins_dpe``) passes every target. It failed, as
it must, on a database with unstitched chains and on one with a partition moved and a pin removed.
The early sign-off run (``signoff run signoff/elkins_dpe.toml --early``) gave SIGNOFF PARTIAL with no
failed check on both the netlist and the placed database.

Left open by this run:

- Hold was not repaired at placement (-0.77 ns on the flow constraints with ideal clocks). It is for
  the clock tree stage.
- The partition views carry an internal clock path of 1.77 ns at the slow corner, which ideal clocks
  leave out, so paths across the partition edge will move when the top's tree is built.
- A few buffers were placed in the channels between partitions, which are meant to stay plain.
- pdngen placed no TopVia2 at 60 crossings of a TopMetal2 strap with the partition edge (PDN-0110).
  IR drop was not analysed.
- The worst path is the channel-select multiplexer in front of the estimator's first multiply stage.
  Selecting the reference and target channel before the record-input register would take it out of
  that stage without adding latency.
