Elkins-DPE integration notes
============================

Elkins-DPE is a hard macro (``elkins_dpe``) that takes four 12-bit ADC channels on its west edge, aligns
and equalizes them, and sends the aligned samples and the power of two channel pairs east on a 128-bit
stream. It is configured over an 8-bit register ring on a separate clock at the north edge. The macro
contains four copies of the hardened channel partition (``dpe_channel``). Its ports, registers and
timing are given in the *Elkins-DPE interface*, and its structure, floorplan and power plan in the
*Elkins-DPE specification*. These notes give what the chip needs in order to place, connect and time
it.

This note describes release 1.3. Unless a figure names another run, it comes from the release 1.3
build of record (commit ``170f0f7``, run record *Release 1.3 build*). A fresh clone of that commit
with an empty build folder ran ``make signoff``, which built both levels to GDS, wrote their hand-off
views, and ran the sign-off of both levels and the project's own checks. Both levels passed their
whole sign-off, and all 17 own checks passed. ``make release`` then passed the release sign-off of
both levels on the same databases.

Against release 1.2 (commit ``188ad8c``), release 1.3 mends three faults of the RTL against the
*Elkins-DPE interface*. The ring node starts a frame only after an idle ring cycle and performs a
request only when the ring cycle after its sixth byte is idle. A request frame that ends early or runs
on is dropped without a response and sets ``RING_STATUS.overrun`` (section *Register ring*). A ring
write of ``DELAY`` that reaches a partition in the same cycle as the estimator's ``dly_load`` is
dropped, and the ``dly_load`` value is kept. The status of an access under ``rst_n`` no longer depends
on the bridge's transaction tag. The ring's response latency did not change. Both levels were laid out
again with the floorplan of release 1.2. The flow differs in three ways. The ECO stages of both levels
read their constraints after the extracted routes. The scan stitching ends every chain on a flop with a
reset that no memory data can reach (section *Scan*). The partition's ECO stage gains the top's
cumulative antenna repair, and at both levels that repair counts the own metal of each macro input. The
partition's outline is sized from its synthesized area and came out 0.96 um narrower, so the macro is
3.84 um narrower, and the north pins, the power-record macros and the supply taps moved up to 2.88 um
west (sections *Outline and pins* and *Supply taps*). The ports, their timing budgets, the clocks, the
resets and the west and east pin columns are unchanged.

Outline and pins
----------------

The macro is 5,061.12 um wide and 1,047.06 um tall, with the origin at its south-west corner. The four
partitions fill the south part from y = 11.34 to 793.80 um, and the top's logic a strip of 241.92 um
(64 rows) along the north edge. Signal routing stays on Metal1 to Metal5, and TopMetal1 and
TopMetal2 carry the supply. The LEF gives every pin shape, and the table gives the pin centres as placed by the floorplan
stage.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - position (um)
   * - west
     - Metal3, 1.68 um pitch
     - ``adc_valid`` at the north end, then ``adc_data0[0]`` to ``adc_data3[11]`` southward
     - y = 955.08 down to 874.44
   * - east
     - Metal3, 1.68 um pitch
     - ``stream_valid`` at the north end, then ``stream_data[0]`` to ``stream_data[127]`` southward
     - y = 1,022.28 down to 807.24
   * - north
     - Metal4, 1.92 um pitch
     - ``scan_out[0]`` to ``scan_out[3]``
     - x = 12.00 to 17.76
   * - north
     - Metal4
     - ``scan_in[0]`` to ``scan_in[3]``, west of the power-record macro at x = 1,104.96
     - x = 1,087.20 to 1,092.96
   * - north
     - Metal4
     - ``scan_in[4]``, ``rst_n``, ``clk``, ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``,
       ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``, ``scan_en``,
       ``scan_mode``, ``scan_out[4]``, from west to east
     - x = 2,526.72 to 2,574.72, ``clk`` at 2,530.56
   * - south
     - 
     - none
     - 

Supply taps
-----------

The macro has one supply, VDD and VSS, at 1.2 V nominal (1.08 to 1.32 V over the corners). The
memory-array supply of the SRAMs is joined to VDD inside. Each rail has six taps on its outermost
TopMetal2 straps, three along the south edge and three along the north edge, near one sixth, one half
and five sixths of the macro width. These twelve points are the only supply sources of the macro's IR
sign-off, so the chip must feed all of them.

.. list-table::
   :header-rows: 1

   * - rail
     - layer
     - x (um)
     - y, south strap (um)
     - y, north strap (um)
   * - VDD
     - TopMetal2, 12 um strap
     - 843.36, 2,530.56, 4,217.76
     - 23.34
     - 1,005.70
   * - VSS
     - TopMetal2, 12 um strap
     - 843.36, 2,530.56, 4,217.76
     - 41.34
     - 1,023.70

The LEF's VDD and VSS pins are these twelve taps, each a 12 um square of its strap centred on the
tap point. The rest of the grid is obstruction: the TopMetal2 straps outside the taps as their own
shapes, and the lower layers under the cover of the whole macro. A chip connection elsewhere on the
grid is outside what was analysed.

The static drop of the build of record at the twelve taps is 0.355% on VDD and 0.340% on VSS at the
top, over the power-virus window of the workload (199.1 mW), and the partition's own drop from its
TopMetal1 pins is 0.080% on VDD and 0.093% on VSS (36.8 mW). Each level stays within its 0.8%. Static
drop is linear in current, so the sum of both levels at 1.25 times that power is 0.54% on VDD and 0.54%
on VSS, against 2% a rail. The chip's drop up to the taps comes on top. These drops are estimates,
because the SRAMs enter the analysis through their abstracts (supply pins, no internal grid) and their
power through the typical Liberty alone.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - provide
   * - ``clk``
     - 120 MHz (8.333 ns) in functional operation, 25 MHz in scan shift
   * - ``ring_clk``
     - 30 MHz (33.333 ns), asynchronous to ``clk``, 25 MHz in scan shift

Input and output delays are counted from the mean clock arrival at the macro's port registers, so the
chip's clock should reach its own registers on these paths with about the same delay. The project's
clock report of the build of record (``make clock-report-elkins_dpe``) gives these late arrivals, with
the 5% derate, counted from the clock port.

.. list-table::
   :header-rows: 1

   * - arrival (ns)
     - slow
     - typ
     - fast
   * - ``clk``, mean of the port registers
     - 4.181
     - 2.685
     - 1.863
   * - ``clk``, every register and partition clock pin, earliest to latest
     - 1.654 to 4.322
     - 1.082 to 2.782
     - 0.767 to 1.935
   * - ``ring_clk``, mean of the port registers
     - 0.848
     - 0.545
     - 0.375

The chip drives ``adc_*`` with at most 3.75 ns of delay, takes ``stream_*`` with at most 4.2 ns, and
drives and takes ``ring_*`` with at most 13 ns, each counted that way. Each port is timed with an
``sg13g2_buf_4`` driver and a 20 fF load.

Partition clock pins
^^^^^^^^^^^^^^^^^^^^

The partitions' clock pins are driven by a branch of their own from the clock root beside the port: a
tree of equal branches with a buffer above the middle of the four pins, one above the middle of each
pair and one beside each pin, and repeaters at most 300 um apart, so the four pins see about the same
delay (specification, section *Top clock tree*). A partition clocks its port registers its own
insertion delay after its pin, so the top's registers on the partition edge are clocked that much
later than the pins: every branch head of the register tree is delayed until the mean arrival of its
registers meets the latest branch. The clock report checks each pin's lead on the top's register mean
against the partition's insertion delay, taken from the partition's views as the mean of their
shortest and longest clock path, within 0.3 ns.

.. list-table::
   :header-rows: 1

   * - late arrival (ns)
     - slow
     - typ
     - fast
   * - ``u_channel0/clk`` to ``u_channel3/clk``
     - 1.654 to 1.783
     - 1.082 to 1.175
     - 0.767 to 0.838
   * - partition insertion delay, from its views
     - 2.420
     - 1.541
     - 1.051
   * - lead of the top's register mean on each pin
     - 2.411 to 2.540
     - 1.535 to 1.628
     - 1.051 to 1.121

The arrivals come from the clock report on the final top database with its extracted wires and the
``func`` constraints, with the 5% derate. The hold and setup of every path across a partition edge were
also checked flat, with the partition netlist in all four places (run record *Project checks outside
sign-off*, flat timing).

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - provide
   * - ``rst_n``
     - active low, asynchronous assertion, at least 4 ring cycles (133.3 ns) long
   * - ``ring_rst_n``
     - active low, asynchronous assertion, at least 4 ring cycles (133.3 ns) long

Both clocks must run while either reset is asserted and while it is released, because the release
is synchronized inside and the reset of each domain is reported to the other through synchronizers.
The resets need no outside synchronizer and no order between them. At power-up both are asserted until
both clocks run. Each can be asserted alone. A main-domain reset stops the stream and makes
requests answer RESET, while the ring node goes on forwarding. A ring-domain reset stops all traffic
through the node while it is asserted, and the main domain goes on acquiring and streaming.

Scan
----

The macro has five scan chains. Chains 0 to 3 run on ``clk`` and chain 4 on ``ring_clk``. Chain k enters
at ``scan_in[k]`` and leaves at ``scan_out[k]``. In shift, both clocks run at 25 MHz, ``scan_mode`` and
``scan_en`` are high, and the scan ports are timed with 25% of the shift period (10 ns) outside the
macro. ``scan_mode`` high holds all resets released and makes all clock gates follow ``scan_en``. In
functional operation ``scan_en`` and ``scan_mode`` must be tied low. The scan shift simulation on the
final netlists of the build of record measured chains of 2,428 flops on each of chains 0 to 3 and 117
flops on chain 4. Only shift is timed, so scan capture should be clocked no faster than
the shift rate.

Every chain ends on a flop with a reset that no memory data can reach, so every ``scan_out`` is known
after reset. The four-state reset simulation of the final netlists of both levels found no control
output unknown. Chains 0 to 3 end on the power unit's ``input_valid``, ``bus1_valid``, ``bus2_valid``
and ``product_valid`` flops, which stand 2.0 to 2.5 mm east of their scan outputs at the west end of
the north edge, so that the last link of each chain adds 2.3 to 5.1 mm of wire. Chain 4 ends on
``u_ring_bridge.u_ring_sync.sync_stage2[2]``. Inside each partition the chains end on
``sample_valid``, ``dly_int_q[3]``, ``u_regs.eq_taps[25]`` and ``u_capture.u_sequence.word_count[1]``.

Register ring
-------------

The block is the ring node with identifier 0x01. The host must keep these rules.

- A frame starts only with a valid byte after a ring cycle with ``ring_in_valid`` low, so the host
  leaves at least one idle ring cycle between frames. A request to this block is performed only when
  the ring cycle after its sixth byte is idle. Frames to other nodes are forwarded whole, whatever
  their length.
- Only one frame may be outstanding on the whole ring. The host sends the next frame, to any node, only
  after the response of the previous one has come back.
- The response of a request to this block leaves within 16 ring cycles of the request's last byte. A
  request frame that ends before its sixth byte or runs on past it is dropped without a response, and
  so is a request that arrives while another is in progress or a frame that arrives during a response.
  Each sets ``RING_STATUS.overrun``, which the host clears by writing it as 1.
- A response with BUSY means that the estimator or a capture is using the record, and the host retries
  later. A response with RESET means that the main domain is or was in reset during the access, which
  may still have been performed. The host repeats an access answered RESET once the reset is over.
- To read a consistent set of records, the host sets ``CTRL.rec_hold``, waits for ``STATUS.hold effective``,
  reads the records, and clears ``rec_hold``. The power records belong to that set only while
  ``STATUS.last capture incomplete`` is clear, because after an aborted capture they hold its first
  words. A record read that meets an estimator pass returns BUSY and is repeated after the pass.
- An energy read starts with the lowest word (0x010 or 0x014), which takes the snapshot. The other
  three words return the rest of that snapshot.
- After a ring reset, the node ignores a frame that began before it left reset.

Timing views and corners
------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - wire capacitance
     - use
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - 1.12 times the extraction
     - setup and hold
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
     - as extracted
     - power, IR drop, clock-pin slew
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C, the kit's nearest view
     - 0.88 times the extraction
     - hold and setup

Both modes are timed at the slow and the fast corner with 250 ps of setup and 50 ps of hold
uncertainty and a 5% derate, early and late, on cells and nets. The extraction rules of the kit are
nominal, so there is one SPEF, and sign-off scales its capacitance for each corner as the table gives.
The chip should read the SPEF the same way.

Hand-off views
--------------

``make handoff-dpe_channel`` and ``make handoff-elkins_dpe`` write the views of each level into
``build/LEVEL/handoff/`` from the level's final database. GDS, netlist and SPEF are copies of the final
stage's files. LEF, each Liberty view and each SDC are written in an OpenROAD session of their own
(``flow/scripts/handoff.tcl``). ``make signoff`` writes them for both levels; those of the build of
record are the ones that these notes describe (run record *Hand-off views* gives the method).

.. list-table::
   :header-rows: 1

   * - view
     - files, for LEVEL ``elkins_dpe`` and ``dpe_channel``
     - variants
   * - GDS, with the standard cells, the SRAMs and (at the top) the partition merged
     - ``LEVEL.gds``
     - one
   * - LEF abstract
     - ``LEVEL.lef``
     - one
   * - Liberty timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - slow, typ and fast, as in the table of corners
   * - netlist after the final layout
     - ``LEVEL.v``
     - one, and the top's netlist instantiates ``dpe_channel`` four times
   * - SPEF
     - ``LEVEL.spef``
     - one, nominal
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``func``, ``shift``

Each Liberty view is written with only its corner loaded, because a session with several corners
gives every view the slow clock-to-output and so hides hold misses at the chip level. The view is
timed on a copy of the SPEF whose capacitance carries the corner's factor, with the clock tree
propagated, so the clock insertion delay is in its arcs. Its only constraints are the clocks, because
a port driving cell would be counted into every arc. The views model ``func`` timing, with ``clk`` at
8.333 ns and ``ring_clk`` at 33.333 ns.

The LEF is written in two steps. OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` gives the
outline, the signal pins and a cover obstruction on every layer that the level uses.
``flow/scripts/handoff_lef.py`` then adds the antenna figures of each signal pin and replaces the supply
pins, and ``scripts/handoff_lef_check.py`` reads the result back with OpenROAD's LEF reader and fails
on a signal pin without a gate or diffusion area, or with one but without a partial area on every
layer from Metal1 up to the pin's layer. The figures are taken from the final database and
the kit's cell and SRAM LEFs, and at the top from the partition's hand-off LEF.

.. list-table::
   :header-rows: 1

   * - LEF entry
     - value on each signal pin
   * - ``ANTENNAGATEAREA``
     - sum of the gate areas of the cell and macro inputs on the pin's net, each the largest per-layer
       value of its LEF pin, written when the net reaches a gate
   * - ``ANTENNADIFFAREA``
     - sum of the diffusion areas of the drivers and diodes on the net, written when there is one
   * - ``ANTENNAPARTIALMETALAREA``
     - one entry for each metal layer that the pin's net uses inside the level: the union of its wires,
       via enclosures and the cells' own pin shapes on that layer, from Metal1 up to the pin's layer
       at least
   * - ``ANTENNAPARTIALCUTAREA``
     - one entry for each via layer that the net uses inside the level

At both levels, every input reaches only buffer or delay-cell inputs (each clock input two, every
other input one), and every output is driven by an ``sg13g2_buf_1``. No port reaches a
partition pin or an SRAM pin directly, and none has a diode inside the level, since the top's diodes
sit on its partition inputs.

The supply pins are the shapes that the next level connects to. The partition's are its 17 VDD and
17 VSS TopMetal1 straps, 8.8 um wide, which the top reaches by vias from its TopMetal2 straps, and
the top's are its twelve taps on TopMetal2 (section *Supply taps*). On that pin layer, the
obstruction holds only the level's own shapes outside the pins, so the pins are not covered. The
partition has no TopMetal1 shape other than its pins and therefore no TopMetal1 obstruction. The
other layers keep the cover of the whole outline. The LEF defines no via and needs only the kit's
technology LEF. Beside it, ``LEVEL.lef.antenna`` gives each signal pin's figures on one line, with
the cell pins that its net reaches.

Two SDC sets serve two uses. In both, the port delays count from the mean clock arrival at the
port registers, given as ``-reference_pin`` on the clock pin of the register nearest that mean at
every corner, and both need the built clock tree of the level's netlist.

.. list-table::
   :header-rows: 1

   * - SDC
     - content
     - use
   * - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - sign-off constraints, which choose the reference pin when they are read and give the reason
       for each exception
     - sign-off, and flat timing with ``LEVEL.v`` and ``LEVEL.spef`` in the project
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` in the hand-off folder
     - the same constraints as ``write_sdc`` writes them on the final database, as plain numbers with
       the reference pin named (``u_equalizer.product[1][5]$_DFFE_PP_/CLK`` for the partition's
       ``clk`` ports in ``func``)
     - flat timing with ``LEVEL.v`` and ``LEVEL.spef`` outside the project

Neither set applies to the level timed as a macro, because its reference pins are inside the
level. For that, the chip reads ``LEVEL_slow.lib``, ``LEVEL_typ.lib`` or ``LEVEL_fast.lib`` and times
the macro's ports in its own SDC, with its clocks reaching ``clk`` and ``ring_clk``. The arcs of each
view count from the macro's clock ports and contain its clock tree, so the chip must add no latency
for the macro's tree. The views were written with clocks only, so the chip must also apply what the
block's SDC states for its ports: ``scan_mode`` and ``scan_en`` tied low in functional timing, and
``rst_n`` and ``ring_rst_n``, whose views carry setup and hold arcs, bounded to one period of their
clock with no hold check. The budgets of section *Clocks* (``adc_*`` 3.75 ns, ``stream_*`` 4.2 ns,
``ring_*`` 13 ns) count from the mean clock arrival of the macro's port registers, which the table
there gives from the clock port, and the chip's paths to and from the macro must meet them.

Not checked
-----------

- The top's DRC reads the partition and the kit's SRAMs as black boxes; each partition's own DRC
  passed in its sign-off, and the SRAM layouts are the kit's. A release run leaves the kit's extra DRC
  rules out on designs of over 10,000 cells; the whole runs of the build of record checked them at
  both levels with no marker.
- Idle power is the standard cells' only: the SRAMs' idle power is not modelled in the figures
  (partition 5.2%, top's own logic 12.6% and whole block 7.0%, run record *Release 1.3 build*).
- The Liberty views were not compared against a chip-level or flat timing run of the views
  themselves. Sign-off times the top through the partition views, written on the partition's extracted
  wires at each corner's capacitance scaling, and the
  flat run of both netlists covers the paths across the partition edge.
- The LEF antenna figures were read back and counted (run record *Hand-off LEF antenna figures and
  supply pins*) but not used in a chip-level antenna check. The top's flow reads the partition's
  per-layer figures from the same writer. The repairs of both levels hold every net 10 percent under
  the rule, and their cumulative ratios count the own metal of each macro input from its LEF. The top
  places an antenna diode beside every partition input, and again after each timing repair that
  parts a pin from its diode. A stricter copy of the kit's antenna deck, which counts a diode only
  from the layer that joins it, found no marker in the GDS of either level (run record *Release 1.3
  build*, section *Results*). Some partition inputs drive a hold buffer with a small gate inside the
  partition, so they depend on the top's diode, which the router may join to the pin only on a
  higher metal; a chip-level route to the block's own pins does not reach them. The kit's deck
  itself passes both levels.
- IR drop is static only, with the workload's activity. Power leaves out glitches, since the activity
  comes from a simulation without delays.
- Equivalence was checked with ``scan_en`` and ``scan_mode`` low only, and the scan outputs were not
  compared. Scan capture is not timed.

Known limits
------------

- The stream has no back-pressure. The chip must take a beat in each cycle in which ``stream_valid`` is
  high.
- The ring carries one access at a time, and a 512-word record takes at least 4,096 ring cycles to
  read.
- The deskew update meets its 27 cycles only while samples arrive in each cycle. With acquisition
  stopped, the new delay takes effect on the first sample of the next acquisition.
- The SRAM contents are not cleared by any reset, and the coefficient bank must be loaded after
  power-up.
- The energy accumulators wrap modulo 2\ :sup:`64`, which takes about 143 s at full-scale power.
- ``DELAY`` holds the integer delay in bits 3:0 and the phase in bits 9:4, while ``EST_DELAY`` holds the
  integer in bits 9:6 and the phase in bits 5:0.
