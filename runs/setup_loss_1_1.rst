Setup loss between the release 1.1 builds
=========================================

The top's worst setup path in both release 1.1 builds runs from
``u_power_unit.u_multiplier1.product[2]`` into ``u_energy1.carry``, at top level and flat. Its slack
fell from +0.383 ns in the first build (sources of ``edf3fe7``) to +0.175 ns in the second, the
build of record (sources of ``259bdc7``). The two differ only in the top's placement and clock-tree
scripts (``global_place.tcl``, ``cts.tcl``, ``partition_diodes.tcl`` and the stages that call it).
This record splits the 0.208 ns into launch clock, capture clock, data path and placement.

Runs
----

The first build's databases were gone, so its top was built again from a checkout of ``edf3fe7``
with an empty top folder, at six threads, through ``6_final``. The partition is the same in both
builds, so the second build's partition folder was copied to ``build/partition`` of that checkout,
with that build's source stamps in ``build/hash``, and named by ``DPE_CHANNEL_ABSTRACT_SOURCE``. The
top was made to ``5_1_global_route`` first and then on to ``6_final``::

   make global_route-elkins_dpe DPE_CHANNEL_ABSTRACT_SOURCE=build/partition/final.odb
   make build/elkins_dpe/results/ihp-sg13g2/elkins_dpe/base/6_final.odb \
     DPE_CHANNEL_ABSTRACT_SOURCE=build/partition/final.odb

The views were not rewritten, and the synthesized netlist equals the second build's apart from the
source paths in its attributes. The stages took 27 s (synthesis), 145 s (global placement), 117 s
(clock tree), 49 s (global route), 919 s (detailed route), 1,163 s (ECO) and 428 s and
254 s (net repairs).

The path was timed in OpenSTA at the slow corner on each stage's database of both builds, in one
session script that is not kept. It reads the slow standard-cell, 512x32 and partition libraries and
``constraints/elkins_dpe.func.sdc`` with its 5% OCV. Placed stages are timed on placement estimates
with the clock wires on Metal4, as ``flow/elkins_dpe/report_timing.tcl`` does. Routed stages are
extracted as sign-off extracts them (the kit's OpenRCX rules, the sign-off's via resistances and the
slow corner's capacitance factor of 1.12). On the second build's final database this gives the
sign-off report's figures exactly: +0.175 ns, launch clock 4.285 ns, data arrival 11.486 ns, capture
clock 12.138 ns.

Split of the loss
-----------------

Launch and capture are the clock arrivals at the two registers' clock pins, capture counted from the
second edge. Data is the delay from the launch clock pin to ``carry`` ``D``. Uncertainty is 0.250 ns in
both builds. Setup time (0.332 to 0.336 ns) differs between them by 2 ps at most, and clock
reconvergence pessimism by 1 ps.

.. list-table::
   :header-rows: 1

   * - stage, parasitics
     - build
     - launch (ns)
     - capture (ns)
     - data (ns)
     - slack (ns)
   * - ``4_cts`` and ``5_1_global_route``, estimate
     - first
     - 3.995
     - 3.606
     - 6.642
     - +0.815
   * - 
     - second
     - 4.020
     - 3.606
     - 6.598
     - +0.834
   * - ``5_2_route``, extracted
     - first
     - 4.225
     - 3.809
     - 7.135
     - +0.305
   * - 
     - second
     - 4.286
     - 3.807
     - 7.173
     - +0.201
   * - ``5_3_eco``, extracted
     - first
     - 4.207
     - 3.822
     - 7.070
     - +0.402
   * - 
     - second
     - 4.293
     - 3.817
     - 7.197
     - +0.183
   * - ``6_final``, extracted
     - first
     - 4.210
     - 3.821
     - 7.084
     - +0.383
   * - 
     - second
     - 4.285
     - 3.805
     - 7.201
     - +0.175
   * - loss at ``6_final``
     - 
     - 0.075 later
     - 0.016 earlier
     - 0.117 longer
     - 0.208

Placement of the path (um, lower left corner of each cell, the same from ``4_cts`` to ``6_final``):

.. list-table::
   :header-rows: 1

   * - cell
     - first build
     - second build
   * - ``product[2]`` register
     - 3,778.56, 820.26
     - 3,778.56, 820.26
   * - its leaf buffer
     - ``clkbuf_5_16_0__15590_`` 4,086.72, 835.38, 4 registers, 323 um away
     - ``clkbuf_5_21_0__15590_`` 3,786.24, 793.80, this register alone, 34 um away
   * - branch buffer over that leaf
     - ``clkbuf_3_4_1__15590_`` 4,135.68, 895.86, 4 leaves within 118 um
     - ``clkbuf_3_5_1__15590_`` 3,853.44, 801.36, 7 leaves up to 1,179 um away
   * - clock gate ``_31474_``
     - 4,228.32, 892.08
     - 4,228.32, 892.08
   * - ``carry`` register
     - 3,412.32, 971.46
     - 3,412.32, 971.46
   * - its leaf buffer ``clkbuf_4_14__f_trunk_37_regs``
     - 3,431.52, 933.66
     - 3,431.52, 933.66
   * - loads of ``product[2]`` (``_29191_``, ``_29194_``, ``place8402``)
     - 3,540.00, 899.64; 3,539.04, 903.42; 4,506.24, 895.86
     - 3,540.00, 899.64; 3,539.04, 903.42; 4,510.08, 884.52
   * - the 36 other gates of the data path
     - 
     - the same, but ``_29227_`` 1.44 um west

After ``3_3_place`` 352 of 20,895 instances stood elsewhere in the two builds: the cells that
``global_place.tcl`` now moves beside the record macro outputs, and the buffers among them. No cell
of the path is among them.

Cause
-----

The rebuilt first top gives +0.383 ns at ``6_final``, the first build's sign-off figure, with this
path as its worst, so the build repeated. Placement does not cause the loss: no cell of the data path
moved by more than 1.44 um, and both registers stand where they did. Nor does the tree as
estimated, since at ``4_cts`` and ``5_1_global_route`` the second build is 0.019 ns better. The
loss comes with the routes, and 0.117 of its 0.208 ns is on the data path.

The data part is the output net of ``product[2]``, an ``sg13g2_sdfrbpq_1`` that drives its adder
loads 240 um west and a buffer 730 um east. Its routed resistance is about the same in both builds
(957 and 940 ohm), but its coupling capacitance rose from 0.149 to 0.191 pF (the slow corner's
factor applied). In the second build 86 fF of it is to ``net8040``, a wire of about 1,060 um that
drives the ``u_channel3`` input ``dly_int[2]`` from (3,643, 803) to its pin at (4,701, 793) and runs
beside it after the ECO's full route. The same wire exists in the first build and is not among the
net's eight largest neighbours there. The register's clock-to-Q delay and the next gate pay for it::

   first   4  0.256  1.602  1.466  5.676 ^ u_power_unit.u_multiplier1.product[2]$_DFFE_PP_/Q
   second  4  0.284  1.777  1.560  5.845 ^ u_power_unit.u_multiplier1.product[2]$_DFFE_PP_/Q

(``6_final``, fanout, capacitance in pF, slew, delay and arrival in ns.) Which neighbour a net gets is
an outcome of the whole route, and no script decides it for this net.

The launch clock is 0.075 ns later. It is split below at ``trunk_buffer_27``, the last buffer that
launch and capture share, at the clock gate and at the branch over the register's leaf:

.. list-table::
   :header-rows: 1

   * - part of the launch clock
     - first build (ns)
     - second build (ns)
     - change (ns)
   * - root to ``trunk_buffer_27``, shared with capture
     - 1.117
     - 1.104
     - -0.013
   * - trunk and padding chain to the clock gate ``_31474_``
     - 2.057
     - 2.098
     - +0.041
   * - gate to ``clkbuf_2_2_0__15590_``
     - 0.623
     - 0.639
     - +0.016
   * - branch and leaf to the register
     - 0.413
     - 0.444
     - +0.031

The first three parts run through the same buffers in both builds and differ in their wires. Most of
the second part is the chain of six padding buffers before the gate, which takes 0.821 ns against
0.790 ns because its buffers stand further apart (their loads reach 11 fF between buffers against
6 fF). Only the last part follows from the script change. The far-register step that ``259bdc7``
added to ``cts.tcl`` left ``product[2]``, which stood 323 um from its leaf in the first build, on a
leaf of its own (``clkbuf_5_21_0__15590_``, 34 um away). That leaf's branch buffer
``clkbuf_3_5_1__15590_`` now drives seven leaves, three of them new leaves of the step, up to
1,179 um away (``6_final``, columns as above)::

   first   4  0.086  0.053  0.132  4.046 ^ clkbuf_3_4_1__15590_/X (sg13g2_buf_16)
   first   4  0.097  0.057  0.144  4.190 ^ clkbuf_5_16_0__15590_/X (sg13g2_buf_16)
   second  7  0.377  0.124  0.160  4.117 ^ clkbuf_3_5_1__15590_/X (sg13g2_buf_16)
   second  1  0.006  0.029  0.168  4.284 ^ clkbuf_5_21_0__15590_/X (sg13g2_buf_16)

The capture clock is 0.016 ns earlier. Of that, 0.012 ns is on the shared trunk, where the launch
clock gained 0.013 ns as well, so the trunk costs nothing.

Recovery
--------

Only the branch part, about 0.03 ns, is caused by a script decision on this path. It can be taken
back in ``cts.tcl`` by hanging each leaf that the far-register step moves or adds on the branch net
nearest its new site, among the leaves of the same root, so that no branch net stretches along the
strip. The other 0.18 ns comes from the routes of a changed database and can only be covered by
margin. Sized up to ``sg13g2_sdfrbpq_2`` in the timer on the second build's final database, with its
sign-off parasitics and without legalizing, ``product[2]`` leaves this path at +0.910 ns, and the
worst setup slack becomes +0.379 ns at ``u_skew_estimator.u_peak_interpolator.remainder[15]``.
Neither change has been built.

Not run
-------

Neither top was signed off here. The first build's own reports no longer exist, so its sign-off
figure is compared with the rebuilt top's ``6_final`` timed as described, which gives the same
+0.383 ns. Hold, the fast corner, the ``shift`` mode and flat timing were not timed, and the clock
report was not run on the rebuilt top. The routes of ``product[2]``'s output net were compared only
through their extracted resistance and coupling, not layer by layer.
