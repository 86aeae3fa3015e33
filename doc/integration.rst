Elkins-DPE integration notes
============================

Elkins-DPE is a hard macro (``elkins_dpe``) that takes four 12-bit ADC channels on its west edge, aligns
and equalizes them, and sends the aligned samples and the power of two channel pairs east on a 128-bit
stream. It is configured over an 8-bit register ring on a separate clock at the north edge. The macro
contains four copies of the hardened channel partition (``dpe_channel``). Its ports, registers and
timing are given in the *Elkins-DPE interface*, and its structure, floorplan and power plan in the
*Elkins-DPE specification*. These notes give what the chip needs in order to place and connect it.

Hand-off views
--------------

``make handoff-dpe_channel`` and ``make handoff-elkins_dpe`` write the views of each level into
``build/LEVEL/handoff/`` from the level's final database. GDS, netlist and SPEF are copies of the final
stage's files. LEF, each Liberty view and each SDC are written in an OpenROAD session of their own
(``flow/scripts/handoff.tcl``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - variants
   * - GDS, with the standard cells, the SRAMs and (at the top) the partition merged
     - ``LEVEL.gds``
     - one
   * - LEF abstract
     - ``LEVEL.lef``
     - one
   * - Liberty timing view
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - netlist after the final layout
     - ``LEVEL.v``
     - one
   * - SPEF
     - ``LEVEL.spef``
     - one, nominal
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``func``, ``shift``

Each Liberty view is written with only its corner loaded, because a session with several corners
gives every view the slow clock-to-output and so hides hold misses at the chip level. The view is
timed on the extracted SPEF with the clock tree propagated, so the clock insertion delay is in its
arcs, and with the clocks alone as constraints, because a port driving cell would be counted into
every arc. The kit's extraction rules are nominal, so there is one SPEF. Sign-off reads it with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner, and the chip should do the
same. The SDC files are the level's sign-off constraints as OpenSTA writes them after reading them on
the final database, so port delays that count from the mean clock arrival appear as plain numbers
against a reference pin.

Outline and pins
----------------

The routed macro is 5,068.8 um wide and 1,122.66 um tall. The four partitions fill the south part
and the top's logic a strip along the north edge, and the LEF gives the outline with all pin
coordinates. Signal routing stays on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the supply.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - planned order
   * - west
     - ``adc_valid``, ``adc_data0`` to ``adc_data3``
     - from north to south ``adc_valid``, then ``adc_data0`` to ``adc_data3``, all within the strip's part
       of the edge
   * - east
     - ``stream_valid``, ``stream_data``
     - from north to south ``stream_valid``, then ``stream_data`` from bit 0 to bit 127, within the strip's
       part of the edge
   * - north
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
     - ``clk`` at the middle of the edge, the ring and scan ports beside it
   * - south
     - none
     - supply taps only

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - provide
   * - ``clk``
     - 120 MHz (8.333 ns) in functional operation, 25 MHz in scan shift
   * - ``ring_clk``
     - 30 MHz (33.333 ns), asynchronous to ``clk``, 25 MHz in scan shift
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

Input and output delays are counted from the mean clock arrival at the macro's port registers. The
chip drives ``adc_*`` with at most 3.75 ns of delay, takes ``stream_*`` with at most 4.2 ns, and drives and
takes ``ring_*`` with at most 13 ns, each counted that way. Each port is timed with an ``sg13g2_buf_4``
driver and a 20 fF load.

Register ring
-------------

The block is the ring node with identifier 0x01. The host must keep these rules.

- Only one frame may be outstanding on the whole ring. The host sends the next frame, to any node, only
  after the response of the previous one has come back.
- The response of a request to this block leaves within 16 ring cycles of the request's last byte. A
  frame that is dropped by a collision sets ``RING_STATUS.overrun``, which the host clears by writing it
  as 1.
- A response with BUSY means that the estimator or a capture is using the record, and the host retries
  later. A response with RESET means that the main domain is in reset.
- To read a consistent set of records, the host sets ``CTRL.rec_hold``, waits for ``STATUS.hold effective``,
  reads the records, and clears ``rec_hold``. A record read that meets an estimator pass returns BUSY
  and is repeated after the pass.
- An energy read starts with the lowest word (0x010 or 0x014), which takes the snapshot. The other
  three words return the rest of that snapshot.
- After a ring reset, the node ignores a frame that began before it left reset. The host leaves at least
  one ring cycle with ``ring_in_valid`` low between frames, so the node finds a frame boundary again.

Scan
----

The macro has five scan chains. Chains 0 to 3 run on ``clk`` and chain 4 on ``ring_clk``. Chain k enters
at ``scan_in[k]`` and leaves at ``scan_out[k]``. In shift, both clocks run at 25 MHz, ``scan_mode`` and
``scan_en`` are high, and the scan ports are timed with 25% of the shift period (10 ns) outside the
macro. ``scan_mode`` high holds all resets released and makes all clock gates follow ``scan_en``. In
functional operation ``scan_en`` and ``scan_mode`` must be tied low. Chains 0 to 3 hold 2,393, 2,397,
2,397 and 2,398 flops, and chain 4 holds 117.

Power
-----

The macro has one supply, VDD and VSS, at 1.2 V nominal (1.08 to 1.32 V over the corners). The memory
array supply of the SRAMs is joined to VDD inside. Each rail has six TopMetal2 taps, three on the north
edge and three on the south edge, near one sixth, one half and five sixths of the macro width. On the
routed macro (5,068.8 by 1,122.66 um) they lie at x = 844.8, 2,534.4 and 4,224.0 um, on the outermost
TopMetal2 straps: VDD at y = 23.34 and 1,081.32 um, VSS at y = 41.34 and 1,099.32 um. The chip must feed
all twelve taps, since the block's IR drop is signed off with these twelve points as its only supply
sources. The signed-off static drop is 0.71% on VDD and 0.68% on VSS at the top, and 0.10% and 0.13%
inside a partition.

The block keeps its static drop within 1.6% of the supply at the workload power (0.8% in the
partitions and 0.8% at the top), which is 2% at 1.25 times that power. The chip's drop up to the taps is
not part of this figure.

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
- Only the ``func`` and ``shift`` modes are timed. Scan capture should be clocked no faster than the
  shift rate.
- The macro is not signed off until the DRC of its flattened layout has a verdict, which takes over
  two hours and had not finished when these notes were written.
