Elkins-DPE specification
========================

Elkins-DPE aligns the four probe channels of a power-analysis scope and forms the instantaneous power
of two voltage-current pairs. Each channel takes one 12-bit ADC sample per cycle of the 120 MHz main
clock, delays it by a whole number of samples, resamples it to a sixty-fourth of a sample with an
8-tap polyphase filter and corrects the probe response with a short equalizing FIR. The top multiplies
the two channels of each pair, integrates energy, keeps records of the aligned samples and of power,
and sends everything east on a 128-bit stream. A skew estimator correlates records of a deskew-fixture
pulse and writes a new delay to the channel being deskewed. An 8-bit register ring on a separate 30 MHz
clock configures the block and reads its status and records.

The block is built in IHP SG13G2 at two levels. The channel partition is hardened once and placed four
times, and the top holds the common logic in a strip along the north edge. Ports, registers and their
timing are given in the *Elkins-DPE interface*, which this specification follows. Channel 0 (voltage)
and channel 1 (current) form power pair 0, and channels 2 and 3 form pair 1 in the same way.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``elkins_dpe``
   * - channel partition
     - ``dpe_channel``, instances ``u_channel0`` to ``u_channel3`` from west to east
   * - main clock
     - ``clk``, 120 MHz (8.333 ns)
   * - ring clock
     - ``ring_clk``, 30 MHz (33.333 ns), asynchronous to ``clk``
   * - resets
     - ``rst_n`` (main domain) and ``ring_rst_n`` (ring domain), active low, asynchronous assertion
   * - timing modes
     - ``func`` and ``shift``
   * - equalizer taps
     - ``EQ_TAPS`` = 2 as built, from an allowed range of 2 to 6

Channel partition
-----------------

The partition runs on ``clk`` alone. All inputs are registered at its edge and all outputs come from
registers, so the top sees the partition only through flops. The sample path carries one sample per
cycle. Each stage carries a valid bit and loads its data only when that bit is set, so a stopped or
drained stage cannot repeat or drop a sample.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``dpe_channel``
     - port registers, reset synchronizer, the two root clock gates, unit instances
   * - ``channel_delay_line``
     - 16 samples of 12 bits in flops, integer delay 0 to 15
   * - ``channel_resampler``
     - 8 taps of 12-bit data times 16-bit coefficients, 128 active tap flops, rounding and saturation
       to 16 bits
   * - ``channel_coef_bank``
     - coefficient bank on two ``sram_64x64``, reload sequencer, arbitration against ring accesses
   * - ``channel_equalizer``
     - ``EQ_TAPS`` taps of 16 by 16 bits, symmetric saturation to plus or minus 32767
   * - ``channel_capture``
     - ping-pong record on two ``sram_512x16``, record reads, the count behind ``RECORD_IDLE``
   * - ``capture_sequence``
     - capture start and queue, word count, swap at the record boundary, swap deferral, abort
   * - ``channel_regs``
     - configuration decoder and the channel registers
   * - ``sram_64x64``, ``sram_512x16``, ``clock_gate``, ``reset_sync``
     - wrappers of the macros, the clock gate cell (``sg13g2_slgcp_1``) and the reset synchronizer

The table gives the planned stage of each step, counted from the cycle u in which a sample is on
``in_data``. Only the total of 14 cycles and the position of the first multiply stage, 10 cycles
before ``out_data``, are fixed at the ports. The other steps may move between stages.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - u + 1
     - input register
   * - u + 2
     - delay line output
   * - u + 3
     - resampler window
   * - u + 4, u + 5
     - resampler multiply, two stages
   * - u + 6, u + 7
     - resampler adder tree, two stages
   * - u + 8
     - rounding and saturation to 16 bits
   * - u + 9
     - equalizer window
   * - u + 10, u + 11
     - equalizer multiply, two stages
   * - u + 12
     - equalizer adder
   * - u + 13
     - symmetric saturation
   * - u + 14
     - output register, ``out_data``, which also feeds the capture banks

A new integer delay and new taps take effect on one sample s. The reload holds the phase read from the
bank in a staging register, and a one-bit marker travels with sample s from the delay line to the
resampler window. The active taps are loaded from the staging register when the marked sample arrives
there. The staged taps are kept until the marked sample takes them, so a later ring read of the bank
cannot change them. A ring write reaches ``DELAY`` one cycle after the ``dly_load`` that came with it
to the ports, so the partition drops a ``DELAY`` write whose request arrived in the cycle of a
``dly_load``. ``DELAY``, the reload and the top's copy of the delay then all keep the ``dly_load`` value.
The partition estimate is 19,000 cells.

Top
---

The top receives the ADC samples, feeds the partitions, forms power and energy, records power,
runs the estimator, and holds the ring node and its clock crossing. The only clock crossings of the
design are at the top. The top-level logic was estimated at 14,000 cells and is built with 17,441
in release 1.3 (section *Floorplan*).

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``elkins_dpe``
     - ports, reset synchronizers, partition instances, scan connections
   * - ``adc_pipeline``
     - west-edge registers, two bus stages to each partition, acquisition start and stop
   * - ``power_unit``
     - two 16 by 16 signed multipliers of two stages each
   * - ``energy_accumulator``
     - 64-bit accumulator of one pair in two pipelined 32-bit halves, with its snapshot
   * - ``power_record``
     - power record of one pair on one ``sram_512x32``
   * - ``capture_control``
     - ``cap_start``, record hold, a copy of the partitions' ``capture_sequence`` one cycle ahead of
       them, the power-record writer, record ready and stale marking, the count behind
       ``POWER_RECORD_IDLE``
   * - ``skew_estimator``
     - record read sequencer, three multipliers, three 40-bit accumulators, the reading and the
       deciding pass contexts, root clock gate
   * - ``peak_interpolator``
     - sequential parabolic interpolation, clamp and status
   * - ``ring_node``
     - ring framer on ``ring_clk``, forwarding, responses, ``RING_STATUS``
   * - ``ring_bridge``
     - request and acknowledge handshake with transaction tag and idle flag
   * - ``config_bus``, ``top_regs``
     - top registers and the configuration bus to the partitions and power records
   * - ``cdc_sync``, ``sram_512x32``
     - wrappers of the synchronizer and the macro

The sample path is counted from the cycle t in which a sample is on ``adc_*``. Each channel has the
same number of stages to its partition, and the channel fields are delayed to match the power fields,
so all fields of a beat belong to one sample instant.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - t + 1
     - west-edge registers
   * - t + 2, t + 3
     - two bus stages, ``in_data`` at the partition port in t + 3
   * - t + 17
     - ``out_data`` at the partition port
   * - t + 18
     - top input register
   * - t + 19, t + 20
     - two bus stages
   * - t + 21, t + 22
     - power multiply, two stages
   * - t + 23
     - east-edge stream registers

The bus stages carry the long wires of the strip. The output of ``u_channel0`` travels about 5 mm to the
stream registers at the east edge in three register-to-register hops of about 1.7 mm each.

The energy accumulator of each pair adds the power of every accepted sample. Its high half takes the
carry of the low half one cycle later, so the enable of the high half is that of the low half delayed
by one cycle. A ring read copies the low half and, one cycle later, the high half, so the snapshot is
always a value that the full accumulator held.

The estimator sends one record address per cycle to all four partitions and reads the reference and
the target channel. A three-sample shift register on the target gives the early, prompt and late
products, which three multipliers of two stages feed into three 40-bit accumulators. Each accumulator
adds in one cycle. The interpolator then forms the offset by a sequential division and writes the new
delay through ``dly_*``.

The ring node runs on ``ring_clk``. The bridge carries each access to the configuration bus on ``clk``
by a four-phase request and acknowledge with two-flop synchronizers. The ring side holds the write
flag, target, offset and write data in flops without reset, which it loads only when it sends a new
request and only after the synchronized idle flag of the main side is set. The main side samples the
payload and the returned tag when it sees the synchronized request, performs the access, and holds
the read data and status until the handshake ends. The tag, read data and status are flops without
reset, so ``rst_n`` cannot change them while the ring side compares the tag under a synchronized
acknowledge that has not yet fallen, and every ``ring_clk`` flop takes the same decision. The main side sends two flags to the ring
side. The idle flag is set while the main domain is out of reset, no access is in progress, and both
the synchronized request and the acknowledge are low. The reset flag is the top's main reset alone.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - wrapper
     - count
     - size (um)
     - contents
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - ``sram_64x64``
     - 2 per partition, 8
     - 784.48 x 64.36
     - coefficient bank
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - ``sram_512x16``
     - 2 per partition, 8
     - 236.80 x 191.34
     - ping-pong channel records
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``sram_512x32``
     - 2 at the top
     - 416.64 x 191.34
     - power records

The macros are single-port and make one access per cycle. The wrappers tie the BIST inputs off and
``A_DLY`` high. No reset changes the contents of a macro.

.. list-table::
   :header-rows: 1

   * - memory
     - users
     - access rule
   * - coefficient bank
     - tap reload, ring
     - Word p of the first macro holds taps 0 to 3 of phase p and word p of the second holds taps 4 to 7,
       so a reload reads a whole phase in one access of both. A ring write sets one coefficient by the
       bit mask. A reload and a ring access can meet on one macro. The reload wins and the ring access
       waits at most 2 cycles.
   * - channel records
     - capture, estimator, ring
     - A capture writes the write bank one word per accepted output. The estimator and the ring read
       the read bank. A ring read while the estimator is reading completes at once with BUSY.
   * - power records
     - capture, ring
     - A capture writes one word per accepted sample. A ring read while a capture is writing completes
       at once with BUSY. The estimator does not read them.

Each macro output goes straight into a register placed beside the macro, with no logic in between.
The read path then has the period less the uncertainty (8.083 ns), less the clock-to-output of the
macro at the slow corner with the 5% derate, for the wire and the setup time of that register.

.. list-table::
   :header-rows: 1

   * - macro
     - clock-to-output, slow corner (ns)
     - with 5% derate (ns)
     - left of 8.083 ns (ns)
   * - ``64x64``
     - 5.2
     - 5.46
     - 2.62
   * - ``512x16``
     - 6.3
     - 6.62
     - 1.47
   * - ``512x32``
     - 6.4
     - 6.72
     - 1.36

The clock-to-output values are the lightest-load entries of the kit's slow-corner Liberty. The
register's setup time and the wire come out of the last column, so about 1 ns remains on the two
larger macros.

Arithmetic
----------

Channel outputs saturate symmetrically to plus or minus 32767, so one correlation product is at most
32767\ :sup:`2` = 1,073,676,289 in magnitude. A sum of 512 products is then at most 549,722,259,968,
which lies 33,553,919 below 2\ :sup:`39` - 1, so the 40-bit signed accumulators cannot overflow. With
-32768 allowed the sum could reach 2\ :sup:`39` and overflow, which is why the equalizer saturates
symmetrically.

The interpolation runs only when the prompt correlation P is at least both E and L, since the other
cases are off-peak steps. Then 2P - E - L is at least abs(E - L), so the offset q lies within plus or
minus 32, and a division that gives the sign and six quotient bits in 7 cycles covers it. The new
delay d - offset lies within -64 to 1087 and is clamped to 0 to 1023.

The power of a pair is the exact 32-bit product of two 16-bit fields. The 64-bit energy wraps after
2\ :sup:`34` samples at full-scale power, which is about 143 s at 120 MHz.

Deskew update latency
---------------------

The start event is the cycle in which word 511 of the target's record leaves its capture SRAM in the
last cycle of a pass. The end event is the cycle in which sample s, the first with the new taps,
enters the first multiply stage of the target's resampler. The end event must come at most 27 cycles
after the start event. The table gives the cycle of each step with a sample in every cycle, and the
testbench prints the measured figure as ``FIGURE update_latency_cycles``. The decision in S + 15 and
``dly_*`` at the partition port in S + 16 are fixed by the *Elkins-DPE interface*, section *Skew
estimator*, because the stale rule counts from the decision. The other steps are planned and may move
between stages.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - S
     - word 511 leaves the capture SRAM (start event)
   * - S + 1
     - SRAM output register, which drives ``rec_data``
   * - S + 2
     - top input register
   * - S + 3, S + 4
     - multiply, two stages
   * - S + 5
     - last accumulate, E, P and L complete
   * - S + 6, S + 7
     - interpolation operands and normalization
   * - S + 8 to S + 14
     - sequential division, sign and six quotient bits
   * - S + 15
     - new delay with clamp, decision of the pass
   * - S + 16
     - top output register, ``dly_*`` at the partition port
   * - S + 17
     - partition input register, coefficient address
   * - S + 18
     - coefficient SRAM read
   * - S + 19
     - SRAM output register, which stages the new taps
   * - S + 20
     - active taps loaded as the marked sample reaches the resampler window
   * - S + 21
     - sample s enters the first multiply stage (end event)

The update takes 21 cycles, 6 fewer than the limit.

Record sequence
---------------

The power virus of the workload needs every record macro accessed in every cycle, so captures and
passes follow each other without idle cycles. Each partition's ``capture_sequence`` takes a capture
start while a capture runs as a queued start, and swaps the banks at the record boundary, which is
the read of word 511 of a pass, or in any cycle in which no pass reads. With ``cap_auto`` and
``est_auto`` set and a sample in every cycle, the capture of record n+1 and the pass over record n then
start in the same cycle, right after the swap, and both end 512 cycles later at the next swap. The
table counts from the partition cycle W in which record n is completed.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - W - 1
     - ``rec_addr`` 511 of pass n - 1 is on the ports, the top's copy of the sequence shows the swap in
       W, and the top starts pass n, moving pass n - 1 to the deciding context
   * - W
     - ``rec_addr`` 0 of pass n is on the ports; the partitions write word 511 of record n, read word
       511 of record n - 1 and swap
   * - W + 1
     - the partitions write word 0 of record n + 1 and read word 0 of record n
   * - W + 5, W + 6
     - the power-record macros are written with word 511 of record n, then word 0 of record n + 1
   * - W + 6
     - the sums hold E, P and L of pass n - 1 (S + 5 of the update-latency table), which go to the
       interpolator and the ``CORR_*`` registers
   * - W + 7
     - the sums hold the first products of pass n, loaded instead of added
   * - W + 16
     - pass n - 1 decides
   * - W + 17
     - ``dly_load`` of pass n - 1 is on the ports
   * - W + 511
     - ``rec_addr`` 511 of pass n is on the ports, and the top starts pass n + 1
   * - W + 512
     - next swap

Memory accesses are given in the cycle in which the macro is enabled, and registers in the cycle in
which they hold the value, as in the update-latency table, whose start event S is W + 1 here.

The top must decide a pass one cycle before the swap that it reads behind, but it sees the partitions
only through their registered ports. ``capture_control`` therefore holds its own ``capture_sequence``,
fed with the partitions' inputs one cycle before the partitions register them, so its state in cycle
x is the partitions' state in cycle x + 1.

.. list-table::
   :header-rows: 1

   * - input of the partition's sequence in cycle x + 1
     - input of the top's copy in cycle x
   * - ``cap_start``, ``acq_run``, ``rec_read``, ``rec_addr`` port registers
     - the top's ``cap_start``, partition ``acq_run``, ``rec_read`` and ``rec_addr`` as driven
   * - channel output valid
     - ``in_valid`` and ``acq_run`` as the top drives them to the partitions, both set, 13 cycles
       earlier (in x - 13)
   * - pipeline empty
     - ``in_valid`` and ``acq_run`` not both set in any cycle from x - 13 to x

Every partition stage carries its valid bit with a fixed latency of 14 cycles, so the copy is exact.
Both sequences run on the ungated ``clk``, because a deferred swap can come after the datapath gate has
closed.
The top starts a pass in cycle x when its copy shows a swap in the next partition cycle, or a record
is ready, and no pass is reading except one at its word 511. From x + 2 the partitions see the pass
holding the read bank, so no swap can come between the choice of the record and its first read. A
capture that ends while a pass reads is deferred to that pass's word 511, and the records then follow
the passes without a gap from the next swap on.

The power-record writer takes the copy's word writes 6 cycles later, so word k of a power record is
written 5 cycles after word k of the channel records, with the power of that beat. Its address
counter wraps after word 511 and restarts at 0 for a capture that does not follow another. The top
sends ``cap_start`` for a queued capture once the running capture has at most 8 words to write.

Passes overlap by 17 cycles, from the first read of a pass to the decision of the one before. The
estimator therefore keeps two pass contexts. The reading context holds the reference, the target and
the stale state of the pass that reads, and the channel choice travels with every read to the record
input registers. At the read of word 511 the target and the stale state move to the deciding context,
which the interpolator, ``dly_load`` and ``EST_STATUS`` use, and which delay updates still mark stale
until the decision. The previous-sample registers are cleared after word 511, and the first
accumulate of a pass loads its product, so a pass needs no clear cycle. Each 40-bit accumulator
still adds in one cycle, with one gate on its feedback. The update latency of the deskew loop is
unchanged at 21 cycles.

Design rules
------------

The register-level form of each rule below is in the *Elkins-DPE interface*, in the section named.

Acquisition start and stop (section *Acquisition*)
   When ``acq_run`` rises, all filter histories and the delay line of each channel are cleared and the
   active taps are reloaded, so samples left from an earlier acquisition cannot reach the stream. When
   it falls, ``in_valid`` is forced low at the partition input and the valid samples drain in order
   before the datapath gate closes. Samples that stay in the delay line are not valid stages and
   do not hold the gate open.

Capture sequence and swap deferral (section *Capture and records*)
   A capture writes 512 consecutive outputs of each channel and the power of the same instants. A
   capture started during another is queued and follows it without a gap. After word 511 the banks
   swap, but a pass holds the read banks from its first read to its last, so the swap happens only
   when no pass reads or at the read of word 511. A capture that ends during a pass waits for that
   read, and the queued capture starts at the swap. ``rec_hold`` defers all capture starts not yet
   queued, and hold is shown as effective only once the running and queued captures have swapped, so
   a pass or a host read does not see a bank change under it.

Capture abort (section *Capture and records*)
   When ``acq_run`` falls during a capture, the capture is aborted once the last accepted sample has
   left the pipeline. No bank swaps, the power-record macros are released and the incomplete status
   is set. The next capture starts at word 0. Until it completes, the power records hold the aborted
   capture's words from word 0 up to the abort, while the channel read banks keep the last complete
   record, so only the channel records form a set.

Stale records (section *Skew estimator*)
   A record is stale if its capture started less than 32 cycles after a delay update of any channel,
   or if an update came after its capture started and before the pass that reads it has decided. A
   pass on a stale record completes and changes no delay, so one correction is not applied twice. The
   record captured during a pass ends before that pass's ``dly_load``, so the rule must reach past the
   end of the capture to the reading pass. The top counts the 32 cycles from the cycle in which it
   drives ``dly_load``, or sends a ring write request to a partition, to the capture start, which is
   two cycles before word 0 can first be written: the cycle in which the top drives ``cap_start`` for a
   capture that starts at once, and the cycle before the swap for a queued capture. A capture started
   26 cycles after an update already holds only outputs of the new state. The new taps reach the first
   multiply stage within 6 cycles, that sample leaves 10 cycles later, the 7 resampler and at most 5
   equalizer history samples take 12 more, and word 0 is taken 2 cycles after the capture start. The
   window of 32 cycles leaves 6 to spare after a ``dly_load`` and 4 after a ring write, whose reload
   starts two cycles later. Passes that follow each other overlap, so the stale state,
   target and result of one pass are carried apart from those of the next.

Ring frames (section *Register ring*)
   Frames have six bytes, and a frame starts only after an idle cycle. A request to this block is not
   forwarded, and its response takes its place. It is performed only if the cycle after its sixth byte
   is idle, so a request frame that ends early or runs on is dropped and sets the overrun status. A frame
   to another node is forwarded whole, whatever its length.
   Only one frame may be outstanding on the ring, and the response leaves within 16 ring cycles of the
   request's last byte. A request that arrives while another is in progress, and bytes to forward that
   arrive while a response is sent, are dropped and set the overrun status.

Ring access to a resource in use (sections *Register ring* and *Capture and records*)
   The ring never waits on an access that cannot finish. A record or power-record read that meets
   the estimator or a capture completes at once with BUSY, and an access to the main domain while it
   is in reset completes at once with RESET.

Clocks and clock gates
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - enters at
     - drives
   * - ``clk``
     - 8.333 ns
     - 40 ns
     - north edge, middle of the top strip
     - the main domain and all four partitions
   * - ``ring_clk``
     - 33.333 ns
     - 40 ns
     - north edge
     - the ring node and the ring side of the bridge

Each partition has two root clock gates, and the estimator has one. Where each sits in the built
trees is given under Idle power. The port
registers of the partition and the logic that forms the gate enables run on the ungated clock, so a
request at a port opens its gate before the logic behind it needs an edge.

.. list-table::
   :header-rows: 1

   * - gate
     - place
     - enabled while
     - clocks
   * - datapath gate
     - each partition
     - ``acq_run`` is set, any pipeline stage holds a valid sample, a tap reload is in progress, or a
       capture swap or abort is pending
     - delay line, resampler, equalizer, output register, capture writes
   * - register gate
     - each partition
     - a configuration access is in progress, a pass reads the records, or a tap reload is in progress
     - configuration registers, coefficient bank, record reads
   * - estimator gate
     - top, beside the estimator
     - a pass is in progress, from its first record address to its result write
     - read sequencer, multipliers, accumulators, interpolator

A ring write while acquisition is stopped therefore moves no sample, and an estimator pass or a
``dly_load`` always finds its partition clocked. The estimator's result registers lie outside its gate,
so a ring read of them does not open it. Synthesis adds further gates (``sg13g2_slgcp_1``) on register load
enables. The test enable of every gate, root or inferred, is ``scan_en``.

The root gates split each partition's tree near the root, so gated and ungated branches must be
balanced by the tree builder. The skew between them is measured by a project script. At the
top, the registers on port paths (west-edge ADC registers, east-edge stream registers, ring registers
at the north edge) must be clocked within 2% of the period or 300 ps of the mean arrival, as the
sign-off clock check counts it, although the ADC and stream registers sit about 2.6 mm on either side
of the clock entry.

Clock-path slew
^^^^^^^^^^^^^^^

Every pin of a clock tree (buffers, gates, muxes and clock pins) is held to a slew of 0.4 ns at every
corner, at both levels, and each SDC states it with ``set_max_transition -clock_path``. The figure is
about 5% of the 8.333 ns period. At the slow corner a ``sg13g2_buf_16`` stage driving 0.37 pF takes
0.24 ns with a 0.1 ns input edge and 0.35 ns with a 0.4 ns one, while its output edge barely changes.
One node at the limit therefore costs at most 0.11 ns of skew, a sixth of the skew budget below, and
the slow edge does not spread down the tree. The clock pins of registers are held more tightly by the
sign-off clock check (150 ps at the typical corner).

Top clock tree
^^^^^^^^^^^^^^

The positions in this section are those of the release 1.3 build of record (commit ``170f0f7``, run
record *Release 1.3 build*). ``clk`` enters at x = 2,531 um on the north edge of the 5,061.1 by
1,047.1 um die. The port drives two branches, each from a ``sg13g2_buf_16`` root beside it. The
partition branch reaches the four partition clock pins, and the register branch reaches every top
register, clock gate and record macro. The partition clock pins lie on the north edges of the
partitions, 42 um from their west ends, at x = 52, 1,320, 2,587 and 3,855 um and y = 793 um. The
strip above the partitions runs from y = 794 um to the core edge at y = 1,036 um.

The partition branch is a tree of equal branches. It runs from the root to a buffer above the middle of
the four pins (x = 1,953 um), then to one above the middle of each pair, and then to a buffer beside
each pin, with repeaters no more than 300 um apart. Every pin is 2,713 um of wire and twelve
``sg13g2_buf_16`` stages from the root along the planned hops, and the placed buffers put the pins
2,671 to 2,768 um from it. The register branch runs down from the root to the middle of the strip and
then through a trunk of equal branches, halving at each level, to 16 taps 315.1 um apart along the
whole core width. The trunk lies at the mean height of its sinks, or in the band under the record
macros where that is lower, and a branch with no sink is left out. Every tap is 2,575 um of wire and
thirteen stages from the root along the planned hops, with the same 300 um spacing, and the placed tap
buffers are 2,511 to 2,863 um from it. Longer hops raise the slew toward the limit, and shorter ones
only add stages.

Below each tap, the tree builder builds one tree for the tap's registers and record macros and one
for the output of every clock gate. The clock gates of a tap hang on a gate tap of their own, a
buffer beside the tap's buffer on the same trunk net, with no tree of the builder's above them, and
a gate tap with more than eight gates is copied onto that net. Each gate is first moved to the
centre of the pins that it clocks, so its tree stays local. The power unit's stage gates clock
registers of both pairs, about 2.6 mm apart, and each such gate gets a copy on the same enable for
every group of its registers more than 400 um from the next. The estimator gate, the only root gate
at the top, sits among the estimator's registers. Its own branch is the deepest of the design, since
the inferred gates below it add a second gate and a second tree. The builder balances each of these
trees but not the trees against each other. Every branch head (a clock gate, or the first buffer of a
tap's ungated registers) is therefore delayed until the mean arrival of its registers meets the
latest branch of its clock: a clock gate at its output, so that the delay stages stop with the
registers that it clocks, and a buffer at its input. Heads nearer the root are delayed first, by
``sg13g2_dlygate4sd3_1`` stages of up to 0.75 ns each at the slow corner and then by ``sg13g2_buf_4``
stages of about 0.1 ns. The record macros are clocked from the register
tree 0.5 ns ahead of the registers that take their read data, which gains that time for the read path.
``ring_clk`` has its own tree from its port, built and balanced in the same way.

Each partition's port registers are clocked the partition's own insertion delay after its clock pin.
The pins must therefore lead the top registers by that delay, so that the registers on both sides of
every partition port are clocked together. The partition's views give it as the mean of their
shortest and longest clock tree path.

.. list-table::
   :header-rows: 1

   * - corner
     - partition insertion delay
     - shortest and longest path in the view
   * - slow
     - 2.23 ns
     - 1.91 and 2.56 ns
   * - typical
     - 1.46 ns
     - 1.26 and 1.65 ns
   * - fast
     - 1.03 ns
     - 0.90 and 1.17 ns

The branch targets follow from the route lengths. A ``sg13g2_buf_16`` stage with up to 300 um of
Metal4 takes about 0.14 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - branch
     - reaches
     - target insertion delay, slow corner
     - derivation
   * - partition
     - the four partition clock pins
     - 1.8 ns
     - 12 stages of 0.14 ns with 2,713 um of wire
   * - register trunk
     - the 16 taps
     - 1.7 ns
     - 13 stages with 2,575 um of wire
   * - register
     - every top register
     - 4.0 ns
     - partition branch plus the partition's 2.23 ns

The deepest register branch (root to tap, estimator gate, inferred gate and their trees) reaches
about 3.8 ns, close to the 4.0 ns target, so every other branch is delayed to it. While the
partition pins lead the top's edge registers by less than the partition's insertion delay,
``sg13g2_buf_4`` stages are added at the root of the register branch, and while they lead by more,
at the root of the partition branch, each only while it brings the lead closer. The build of record
has two such stages at the root of the register branch.

The skew budget of one clock at one level is 0.6 ns, counted between the earliest and the latest
register. The sign-off clock check holds every register on a port path within 300 ps of the mean
arrival. Any register can come to lie on a port path, so all registers are held to that window,
which is 0.6 ns wide. The same figure holds each partition clock pin's lead within 0.3 ns of the
partition's insertion delay, which keeps the partition's port registers within the top's window. The
insertion delay, as the mean arrival of the registers with the late derate, is limited to 4.5 ns at
the top, which is the 4.0 ns target with 5% derate (4.2 ns) and the 0.3 ns tolerance. In the
partition it is limited to 3.0 ns, release 1.2's built 2.67 ns with the same tolerance; the release
1.3 build of record (commit ``170f0f7``) has 2.80 ns. The 5% derate on every
stage of launch and capture costs a path up to 10% of the part of the tree that the two clocks do
not share, so each limit also bounds that cost to under 0.45 ns.

.. list-table::
   :header-rows: 1

   * - limit, every corner and mode
     - ``dpe_channel``
     - ``elkins_dpe``
   * - clock-path slew
     - 0.4 ns
     - 0.4 ns
   * - register skew, latest less earliest
     - 0.6 ns
     - 0.6 ns
   * - register insertion delay, mean
     - 3.0 ns
     - 4.5 ns
   * - partition clock pin lead, error against the partition's insertion delay
     -
     - 0.3 ns

The limits are stated for the slow corner and applied unchanged at the faster corners. The project's
clock report checks them on the final layout of each level in both modes at the slow, typical and
fast corners.

Resets
------

``rst_n`` and ``ring_rst_n`` each have a synchronizer at the top with asynchronous assertion and
release on the second rising edge of its clock. Each partition synchronizes the top's main reset again,
so a partition leaves reset two cycles after the top's main domain. ``scan_mode`` holds every reset
released.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps running
     - ports while asserted
   * - ``rst_n``
     - every register of the main domain and the partitions, including ``CTRL``, the delays, the active
       taps, the equalizer taps and the energy
     - the ring node, which forwards frames and answers requests to target 15
     - no ADC sample is accepted, ``stream_valid`` is low, requests to targets 0 to 6 get RESET at once
   * - ``ring_rst_n``
     - the ring node, its registers and the ring side of the bridge
     - the main domain, which goes on acquiring and streaming
     - ``ring_out_valid`` is low and every ring byte is ignored

Both resets together clear both domains, and after both have risen the block behaves as after
power-up, apart from the contents of the macros.

No port accepts a transfer while the logic behind it is in reset. ``acq_run`` is clear after reset and can
only be set by a ring write, which is performed only once the reset flag has fallen. The flag does not
cover the partitions' extra two cycles, but no request reaches a partition early. After the flag
falls, the ring side needs two ``ring_clk`` edges to see it and the main side then needs two ``clk``
edges to see the request, far more than those two cycles. The top therefore sends no sample, configuration
access, capture start or delay update to a partition that is still in reset. After ``ring_rst_n`` the
ring side sends no request before it has seen the idle flag, and a frame whose first byte came before
the ring node left reset is ignored.

The minimum length of either reset is 4 ring cycles (133.3 ns), as the *Elkins-DPE interface*, section
*Resets*, states. All control registers and valid bits of both domains, the handshake flops on both
sides of the bridge included, are cleared by asynchronous assertion, apart from the bridge's returned
tag, so no pipeline has to be flushed by clock edges. Data registers without reset are read only under a valid bit or a handshake. The
length is set by the handshakes between the clocks.

``rst_n``
   A request that is pending in the main domain when ``rst_n`` asserts must end with RESET, unless the
   ring side has already taken its synchronized acknowledge, and must not be performed after the reset.
   It may have been performed before the reset, and a coefficient write then holds its new value. The
   ring side takes the acknowledge and the reset flag from one synchronizer at its own edges, and the
   tag keeps its value through the reset, so the status does not depend on the tag. The reset flag is
   set at once. The ring side samples it cleanly by the
   second ``ring_clk`` edge, sees it at its synchronizer output one edge later, and drops its request
   on the next edge, within 3 ring cycles (100 ns). The main side's request synchronizer is held in
   reset until at least one ``clk`` cycle after ``rst_n`` rises, which is 141.7 ns or more after the
   assertion, and so it does not see the old request. Both clocks must run during the reset.

``ring_rst_n``
   The main domain is not reset. An access that it has already taken is completed there, and its idle
   flag stays clear until it has seen the request fall and has dropped its acknowledge. A request that
   rose just before the reset can still reach the main side's synchronizer up to 3 ``clk`` cycles
   (25 ns) after the assertion, and it then clears the idle flag. The ring side's idle synchronizer is
   cleared by the reset and samples again only after the release, at least 133.3 ns after the
   assertion, so it cannot take an idle flag from before the main side caught the old request. The
   payload flops have no reset and are loaded only after the idle flag, so a ring reset cannot change
   a payload that the main side is sampling or a response that it is returning.

The testbench applies each reset at this length, alone and together, from a random start
state, in mid-traffic, in each cycle of a transfer between the clocks, and with an access in the first
cycle after the reset ends. It also asserts ``rst_n`` at the same delays after two ring writes with
opposite tags, and requires the same status for both.

Scan
----

Every flop is a scan flop. The partition has four chains of about equal length. At the top, chain k
(0 to 3) enters at ``scan_in[k]``, passes chain k of ``u_channel0`` to ``u_channel3`` from west to east, then
the top-level ``clk`` flops of chain k, and leaves at ``scan_out[k]``. Chain 4 holds the ``ring_clk`` flops,
so no chain mixes clocks. In ``shift`` both clocks run at 25 MHz, ``scan_mode`` holds all resets released
and ``scan_en`` opens all clock gates. In the release 1.3 build of record (commit ``170f0f7``) each
partition chain holds 471 flops, each of the top's chains 0 to 3 holds 2,428 and chain 4 holds 117.

Chains are stitched by location after global placement. In the partition, the flops outside the SRAM
channels are divided by x into four stripes, and each chain runs through its stripe in columns about
60 um wide, down one column and up the next. It then takes the flops of the SRAM channel whose mouth
lies in its stripe, in order of distance from the mouth. At the top, chains 0 to 3 each take the
``clk`` flops of one horizontal band of the strip from east to west, and chain 4 runs through the
``ring_clk`` flops from west to east.

Every chain ends on a flop with an asynchronous reset. Many flops of the datapath have no reset, and a
chain that ended on one would leave its ``scan_out`` unknown after reset, while no control output
may be unknown after reset. The last flop is chosen from the flops of the chain's clock whose
``RESET_B`` is not tied off and which data read from a memory cannot reach: the stitching step
follows every output of the partition's coefficient and record memories, and at the top the record
memories' outputs and the partitions' ``rec_data`` and ``cfg_rdata``, forward through every cell
and flop (scan inputs aside) and leaves out each flop that they reach, since a memory that was never
written reads unknown. It is never the first stage of a synchronizer
and never a flop that drives a reset, such as the last stage of a reset synchronizer. Of these flops,
the one that adds the least wire is moved to the end of the chain. The wire counted is the detour
between the chain's former last flop and its scan output and, for a flop taken from another chain,
the link to the flop that the other chain receives in exchange. The exchange keeps the length of every
chain.

Timing modes and corners
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - checks
   * - ``func``
     - ``clk`` 8.333 ns, ``ring_clk`` 33.333 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - setup and hold at slow_1p08V_125C and fast_1p32V_m40C
   * - ``shift``
     - every clock 40 ns
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - setup and hold at both corners

Setup uncertainty is 250 ps and hold uncertainty 50 ps in both modes, with a 5% derate early and late on
cells and nets. Power and IR drop are computed at typ_1p20V_25C. Each path between ``clk`` and ``ring_clk``
is bounded by a maximum delay of 8.333 ns without clock latency and has no hold check, so a payload
settles well before the two-flop synchronizer passes its request.

Port delays count from the mean clock arrival at the registers. Each port is driven by ``sg13g2_buf_4``
and loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - edge
     - external delay
     - left inside the block
   * - ``adc_*`` in
     - ``clk``
     - west
     - 3.75 ns
     - 4.33 ns
   * - ``stream_*`` out
     - ``clk``
     - east
     - 4.2 ns
     - 3.88 ns
   * - ``ring_*`` in and out
     - ``ring_clk``
     - north
     - 13 ns
     - 20.08 ns
   * - ``scan_*`` in and out, ``shift``
     - both
     - north
     - 10 ns (25%)
     - 29.75 ns

The last column is the period less the external delay and the setup uncertainty. Each port meets a
register at the edge, so the inside path is a buffer, a wire and a setup or clock-to-output time.

Floorplan
---------

Partition
^^^^^^^^^

The partition outline is a rectangle near 1.6:1 with its long edges horizontal. Its macros form a
strip along the south edge, flush with the core edge. All signal pins of these macros lie on one
long edge, on Metal2 and Metal3, and each macro blocks Metal1 to Metal4. The two ``64x64`` macros stack
at the west end and the capture pair stacks at the east end. In each stack both macros face north
(mirrored about the x axis), and a channel under the upper macro holds the output registers and
tie cells of the lower one. The channel is 80 um in the coefficient stack and 40 um in the capture
stack. The lower coefficient macro has about 200 nets, and no vertical layer crosses a macro, so they
all run along its channel to the exit. A 40 um channel gives about 130 tracks for them and overflowed
in global routing. The stacks sit flush with the west and east ends of the core, so the exit between
them takes the whole spare width (at least 70 um) and carries the nets of both lower macros to the
logic. Soft blockages keep the placer's cells out of the channels, and a buffer at each channel mouth
keeps the router from taking a net straight across a macro. The resampler sits against the coefficient stack and the
capture logic against the capture stack. Signal pins are on the north edge, facing the top strip, in
the order of the data flow.

Starting utilization, counted as cells and macros over the core after scan replacement, is 52%. The
first cut uses 340,000 um\ :sup:`2` of cells (19,000 cells at about 18 um\ :sup:`2` with scan flops) and
191,600 um\ :sup:`2` of macros. The measured cell area of the first synthesis will replace the cell
figure, and the outline will be rescaled at 1.6:1.

.. list-table::
   :header-rows: 1

   * - quantity
     - first cut
     - derivation
   * - macro area
     - 191,597 um\ :sup:`2`
     - 2 x 784.48 x 64.36 + 2 x 236.80 x 191.34
   * - core area
     - 1,022,300 um\ :sup:`2`
     - (340,000 + 191,597) / 0.52
   * - core outline
     - 1,280 x 800 um
     - width sqrt(1.6 x area) = 1,279 um, height 799 um
   * - strip length
     - 1,121 um
     - 784.48 + 70 exit + 236.80 + 30 of halos
   * - spare along the south edge
     - 159 um
     - 1,280 - 1,121
   * - coefficient stack height
     - 169 um
     - 2 x 64.36 + 40 channel
   * - capture stack height
     - 423 um
     - 2 x 191.34 + 40 channel, leaving 377 um of rows above it

The strip with its channels, exit and halos must fit within the long edge. It does so as long as the
cell area is at least about 217,000 um\ :sup:`2` (about 12,000 cells), since a smaller core at 1.6:1
would be shorter than 1,121 um. If it doesn't fit, the core grows at 1.6:1 and the lower utilization is
recorded with its reason.

The first synthesis at two equalizer taps gave 296,850 um\ :sup:`2` of cells after scan replacement,
which sets the built outline below (run record *Partition first pass*).

.. list-table::
   :header-rows: 1

   * - quantity
     - built
     - derivation
   * - core area
     - 941,000 um\ :sup:`2`
     - (296,850 + 191,597) / 0.52
   * - core outline
     - 1,226.4 x 767.3 um
     - 1.60:1, on the row and track grid
   * - utilization at the floorplan
     - 51.9%
     - cells after scan replacement and macros over the core
   * - coefficient channel
     - 83.1 um
     - 80 um set, measured between the macros
   * - capture channel
     - 43.0 um
     - 40 um set, measured between the macros
   * - exit between the stacks
     - 174.8 um
     - 1,226.4 less both stacks and their halos

Top
^^^

The four partitions stand in a row along the south part of the die, from ``u_channel0`` in the west to
``u_channel3`` in the east, with plain channels of 29.76 um between them. The top-level logic forms a
strip along the north edge over the whole row, and each partition connects straight up into it. The
ADC registers sit at the west end of the strip, the estimator in the middle, and the stream registers
at the east end. The power-record macros lie flush with the north edge, unrotated so that their pins
face south, each over a channel between partitions (section *Record macro sites*), with each pair's
multiplier and energy accumulator east of its macro. The ring node, the bridge and the scan ports sit
at the north edge.

The outline follows from the partition and the strip. The partitions abut the south core edge, and the
strip takes a whole number of rows above them. A margin of 10 um around the core, rounded up to the
site and row grid, holds the pins and the supply taps. The figures below are read from the floorplan
stage and the final database of the release 1.3 build of record (commit ``170f0f7``, run record
*Release 1.3 build*).

.. list-table::
   :header-rows: 1

   * - quantity
     - built
     - derivation
   * - partition outline
     - 1,237.92 x 782.46 um
     - core of 1,224.48 x 767.34 um with margins of 6.72 and 7.56 um, 207 rows of 3.78 um
   * - channel between partitions
     - 29.76 um
     - 30 um rounded down to 62 sites of 0.48 um
   * - row width and core width
     - 5,040.96 um
     - 4 x 1,237.92 + 3 x 29.76
   * - strip
     - 64 rows, 241.92 um
     - from y = 793.80 to 1,035.72 um, the project's target for release 1.2
   * - core height
     - 1,024.38 um
     - (207 + 64) x 3.78
   * - core margin
     - 10.08 um west and east, 11.34 um south and north
     - 10 um rounded up to 21 sites and to 3 rows
   * - die
     - 5,061.12 x 1,047.06 um
     - 5,299,296 um\ :sup:`2`, within the die-area goal of 5,691,000 um\ :sup:`2` and release 1.2's
       target of 5,310,000 um\ :sup:`2`
   * - power-record macros
     - x = 1,104.96 and 3,640.32 um, y = 844.38 um
     - flush with the north core edge, over the channels east of ``u_channel0`` and ``u_channel2``
   * - band under the record macros
     - 50.58 um, 30.58 um of it rows
     - 844.38 less 793.80, and less the 20 um halo at the macro pins for cells
   * - strip utilization
     - 44.2%
     - (379,190 + 159,440) / (5,040.96 x 241.92), placed cells and record macros
   * - stream pins
     - 215.0 um of the east edge
     - 129 pins at 1.68 um (four Metal3 tracks), y = 807.24 to 1,022.28 um
   * - ADC pins
     - 80.6 um of the west edge
     - 49 pins at 1.68 um, y = 874.44 to 955.08 um

The top-level logic was planned at 14,000 cells of about 18 um\ :sup:`2`, or 252,000 um\ :sup:`2`
after scan replacement. The flow's synthesis of the RTL of release 1.0 gave 17,509 logic cells, 25%
more, which took 282,506 um\ :sup:`2` after scan replacement (16.1 um\ :sup:`2` a cell), and that of
the RTL of release 1.3 gives 17,441, 25% more, which take 285,665 um\ :sup:`2` in the release 1.3
build of record. The rise lies in the arithmetic units, and the split below is release 1.0's. The
five 16 by 16 multipliers (two in the power unit, three in the estimator) take about 1,780 cells
each, and with the sequential interpolator and the two 64-bit energy accumulators they hold 12,115
cells. That leaves 1,885 cells of the estimate for the rest of the top, which needs 4,779 (run record
*Trial synthesis and the equalizer length*, section *Units of the top*). No unit was cut to reach the
estimate.

.. list-table::
   :header-rows: 1

   * - quantity
     - planned
     - RTL of release 1.0, as given at commit ``3b6769a``
     - release 1.3 build of record (``170f0f7``)
     - source
   * - logic cells
     - 14,000
     - 17,509 (2,234 flops, 42 clock gates, 15,233 others)
     - 17,441 (2,293 flops, 45 clock gates, 15,103 others)
     - synthesis report, buffers and ties left out
   * - cell area after scan replacement
     - 252,000 um\ :sup:`2`
     - 282,506 um\ :sup:`2`
     - 285,665 um\ :sup:`2`
     - final database, the synthesized cells as sized there
   * - placed cells
     -
     - 23,670, 374,567 um\ :sup:`2`, with 3,890 buffers, 1,682 ties and 589 antenna diodes
     - 23,868, 379,190 um\ :sup:`2`, with 3,905 buffers and delay cells, 1,665 ties and 763
       antenna diodes
     - final database

The strip height is set by routing under the power-record macros, not by the cell area. The cells
and the record macros would need (285,665 + 159,440) / 0.52 = 856,000 um\ :sup:`2`, only 170 um over
the row at 52%. With the record macros side by side over ``u_channel3``, a strip of 64 rows overflowed
under them by about 22,000 in global routing (run record *Top placement*), and releases 1.0 and 1.1
took 84 rows. Release 1.2 stands each macro over a channel and lets nets cross it on Metal5, and the
64-row strip routes without overflow (section *Record macro sites*).

The strip's rows break over the middle of each partition and of each channel, seven places with a
gap of six sites (2.88 um), so no row is longer than 632 um. Tie diffusion and n-wells merge along a
row, and the kit's latch-up and well rules slow down steeply with the length of the merged shapes
(run record *Top DRC run time and row breaks*). The gap keeps the n-wells 2.4 um apart.

The first cut assumed partitions of 1,280 x 800 um, which gave a row of 5,210 um and a core of 5,210 x
1,040 um with a strip of about 240 um. The built partition is 42 um narrower and 18 um lower, so the
row is 169 um shorter, and the strip of 64 rows is 2 um taller.

Record macro sites
^^^^^^^^^^^^^^^^^^

A record macro blocks Metal1 to Metal4, so every net with a pin under it must leave through the band
between the macro's keep-out and the partition row, on Metal3 and Metal5, and every net that passes
the macro's x range without a pin under it can cross over the macro on Metal5. At 64 rows the band is
241.92 - 191.34 = 50.58 um high, which gives 120 tracks on each of Metal3 and Metal5, or 162 after
the global router's adjustments of 0.5 and 0.15. Over a macro, Metal5 has 455 tracks, about 330 after
the adjustment and the macro grid's straps. Each macro has 77 signal nets (9 address, 32 data in, 32
data out and 4 control), all of them with pins on its south edge, and 111 tie nets, which end at a tie
cell beside the pin. The partitions' 130 north pins lie between x = 42 and 1,196 um of each partition,
with the output samples at 990 to 1,084 um, the scan ports at 1,140 to 1,196 um and the clock, reset and
input samples at 42 to 179 um.

The table counts each candidate site from the placed database of release 1.1, with a keep-out of
10 um beside the macro. The crossing nets are those with pins on both sides of the site and none
under it, taken at release 1.1's cell positions, so they are an estimate for the other sites. The
figures in parentheses are counted at the placement of the release 1.3 build of record.

.. list-table::
   :header-rows: 1

   * - site (macro x range)
     - partition pins under it
     - nets in the band, against 162 tracks
     - crossing nets, against about 330 Metal5 tracks
     - other constraint
   * - release 1.1 pair over ``u_channel3`` (4,051.68 to 4,905.12 um)
     - 105
     - 259
     - 48
     - none
   * - centred over the channel between ``u_channel0`` and ``u_channel1`` (1,055.52 to 1,472.16 um)
     - 33
     - 110
     - 100
     - the chains' scan inputs above ``u_channel0``'s move west of it
   * - centred over the channel between ``u_channel1`` and ``u_channel2`` (2,324.16 to 2,740.80 um)
     - 33
     - 110
     - 104
     - covers the clock, reset and ring pins at the middle of the north edge
   * - centred over the channel between ``u_channel2`` and ``u_channel3`` (3,592.80 to 4,009.44 um)
     - 33
     - 110
     - 104
     - none
   * - west end (10.08 to 426.72 um)
     - 38
     - 115
     - 0
     - covers the ADC pins on the west edge
   * - east end (4,638.24 to 5,054.88 um)
     - 38
     - 115
     - 0
     - covers the stream pins on the east edge
   * - built, pair 0 (1,104.96 to 1,521.60 um)
     - 27
     - 104
     - 103 (127 at the built placement)
     - the chains' scan inputs move west of it
   * - built, pair 1 (3,640.32 to 4,056.96 um)
     - 27
     - 104
     - 114 (185 at the built placement)
     - none

Pair 0's macro stands over the channel between ``u_channel0`` and ``u_channel1``, and pair 1's over the
channel between ``u_channel2`` and ``u_channel3``. These are the two channel sites that collide with
no pin group, and each lies between the two partitions whose samples its multiplier takes. Each macro
stands 50.40 um east of the channel's centre, where its keep-out just clears the west partition's
output samples, so that their bus rises beside the macro. That also leaves six fewer partition pins
under it. Each multiplier and its energy accumulator stand east of their macro, between the output samples
of the pair's two partitions, and the bus stages of each lane run from its partition's output pins to
that point, stacked down from the strip's top so that they pass a macro over it. The output registers
stay beside their macro's data-out pins. The record reads go to the ring bridge at the middle of the
north edge, about 1.0 and 1.3 mm from the two macros, and pair 0's power travels about 3.5 mm east to
the stream registers.

The global router blocks every routing layer over a block macro, Metal5 included, so with the macros
as blocks no net crossed them and the band carried about 150 nets at each macro's middle: the 64-row
floorplan overflowed there by about 18,000. The top's flow therefore types the record macros as plain
cells while the global router builds its grid (``flow/elkins_dpe/record_routing.tcl``), so that only
their own obstructions block the layers under them. The run record *Floorplan of release 1.2* gives the
three global routes.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - grid
     - supply pins
   * - ``dpe_channel``
     - Metal1 to Metal5
     - Metal5 horizontal, TopMetal1 vertical
     - TopMetal1
   * - ``elkins_dpe``
     - Metal1 to Metal5
     - TopMetal1 vertical, TopMetal2 horizontal
     - TopMetal2 taps

In the partition, Metal5 straps cross the Metal4 supply pins of the macros (``VDD!``, ``VDDARRAY!``,
``VSS!``), and ``VDDARRAY!`` joins VDD. Over the strip only Metal5 and TopMetal1 are available, so the
channels under the upper macros and the exit are fed only by Metal5 straps and stay uncapped. The worst
drop is expected there, beside the multipliers and the capture logic, where the worst congestion also
lies.

TopMetal1 inside a partition belongs to the partition, so over the partitions the top has only
TopMetal2. The top joins each partition from TopMetal2 to its TopMetal1 pins and runs its TopMetal1
straps only in the strip and in the channels between partitions. Each rail has six TopMetal2 taps, three
on the north edge and three on the south edge, near one sixth, one half and five sixths of the die
width. On the die of the release 1.3 build of record these are at x = 843.36, 2,530.56 and
4,217.76 um, and the middle pair lines up with the channel between ``u_channel1`` and
``u_channel2``. These twelve points are the only supply sources of the top's sign-off.

.. list-table::
   :header-rows: 1

   * - level
     - straps
     - width
     - pitch of a VDD and VSS pair
   * - ``dpe_channel``
     - Metal5, horizontal, between rails
     - 1.4 um
     - 75.6 um
   * - ``dpe_channel``
     - Metal5 over the SRAMs
     - 1.6 um
     - 15.12 um
   * - ``dpe_channel``
     - TopMetal1, vertical, which are the supply pins
     - 8.8 um
     - 75.6 um, with one more VDD strap at the west end and VSS strap at the east end
   * - ``elkins_dpe``
     - TopMetal1, vertical, in the strip and the channels
     - 8 um, 4 um apart
     - 79.23 um, a sixteenth of the partition pitch, one pair centred in each channel
   * - ``elkins_dpe``
     - TopMetal2, horizontal
     - 12 um, 6 um apart
     - about 40 um, 19 pairs over the partitions and 6 over the strip

The rail stacks from Metal1 to TopMetal1 are held at five cuts a row in the partition and ten at the
top, so the wide straps take no more routing tracks than the narrow ones did. Over the partition row
the partitions' TopMetal1 pins are the top's only upright metal, which is why they are wide.

Static drop scales with current. The limit of 2% per rail at 1.25 times the power-virus power is
therefore 1.6% at the workload's power, and the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - limit
     - share of 1.2 V
     - drop
   * - per rail at 1.25 times the workload power
     - 2.0%
     - 24.0 mV
   * - per rail at the workload power
     - 1.6%
     - 19.2 mV
   * - partition, from its TopMetal1 pins to its cells
     - 0.8%
     - 9.6 mV
   * - top, from its taps to the partition pins and the top-level cells
     - 0.8%
     - 9.6 mV

The workload is ``test=workload`` of the testbench. All four channels take uncorrelated full-scale noise,
every resampler, equalizer and multiplier is busy, the estimator correlates back to back and every
record macro is accessed each cycle. Hot spots are cleared with added straps and vias and by spreading
clock buffers, and setup and hold are closed again afterward.

Idle power
----------

With acquisition stopped and both clocks running, the standard-cell power of the whole block must be at
most 15% of its standard-cell power on the workload. The same bound is applied to the partition and to
the top's own logic, each against its own workload power. The idle activity comes from ``test=idle``,
in which the ADC keeps delivering valid samples, as a converter does while acquisition is stopped, and
the ring is quiet. Every root gate is then closed. The figures are measured by the project's idle-power
scripts on the final netlists with extracted parasitics at typ_1p20V_25C, and the macros are left out.

The root gates are placed as below in the final layouts of the release 1.3 build of record (commit
``170f0f7``, run record *Release 1.3 build*). The depth counts the clock buffers between
the clock pin of the level and the gate. Registers behind a gate include those behind the inferred
gates that hang below it.

.. list-table::
   :header-rows: 1

   * - gate
     - level
     - placed at (um)
     - depth
     - registers behind it
     - macros behind it
     - clock buffers behind it
   * - ``u_data_gate``
     - ``dpe_channel``
     - 681.1, 582.1
     - 3
     - 1,434
     - none
     - 572
   * - ``u_register_gate``
     - ``dpe_channel``
     - 619.2, 423.4
     - 9
     - 338
     - both coefficient macros
     - 115
   * - ``u_skew_estimator.u_clock_gate``
     - ``elkins_dpe``
     - 2,873.3, 873.2
     - 15
     - 824
     - none
     - 316

The clock pin of the partition is at 41.7, 781.5 um and that of the top at 2,530.5, 1,046.1 um. The
partition's flow leaves its two gates where placement puts them, near the middle of the core. The
fifth top build (sources of ``75d40c8``) had the estimator gate about 370 um from the clock pin, 19
levels down the tree, and the designed top tree moves it to the centre of the estimator's registers
below a tap of the trunk. None of the three gates therefore sits at the root, and every buffer above a
gate runs at idle.

The following stays clocked at idle:

- In each partition, 112 registers on the free clock (27 of them directly, the rest behind 6 inferred
  gates), the clock pins of both capture macros and 103 clock buffers. These are the port registers and
  the logic that forms the gate enables. They must see a request in the cycle it arrives, so that the
  gate opens before the logic behind it needs an edge.
- At the top, 1,352 registers on the free clock. Of these, 1,233 sit behind 43 inferred gates, which
  open only in cycles in which their registers load. The other 119 are clocked in every cycle. They
  are the valid and run bits of the ADC pipeline, the power unit, the energy accumulators, the power
  records and the capture control, the top registers with ``CYCLE``, which counts every cycle by
  definition, the configuration bus, and the reset and bridge synchronizers, which must sample in
  every cycle. The free tree also feeds the clock pins of the four partitions and of the two
  power-record macros through 865 buffers.
- The ring domain, which has no gate. Its registers are clocked but hold their values while the ring
  is quiet.

The west-edge ADC registers load only accepted samples, so the switching ADC inputs reach no further
than their input pins. The measured ratios stand in the run record *Project checks outside
sign-off*.

Figures still to come
---------------------

Every figure that the plan left open has been measured. The table gives each from the release 1.1
build (its second build: ``make signoff`` from a clean checkout of commit ``259bdc7``) unless it
names another run. The partition's figures repeat those of the first release 1.1 build (``edf3fe7``).

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - run that gave it
   * - ``EQ_TAPS``
     - 2
     - trial synthesis of the partition
   * - cell area after scan replacement
     - partition 299,122 um\ :sup:`2`, top 282,506 um\ :sup:`2`
     - partition floorplan of the release 1.1 build, top fifth build
   * - partition outline and utilization
     - 1,225.44 x 767.34 um core, 52.2% at the floorplan
     - release 1.1 build
   * - congestion at the stack channels and exit
     - no overflow with an 80 um coefficient channel, 706 with 40 um
     - partition first pass
   * - top outline and tap coordinates
     - 5,061.12 x 1,047.06 um die, taps at x = 843.36, 2,530.56 and 4,217.76 um, the north ones at
       y = 1,005.70 (VDD) and 1,023.70 um (VSS)
     - release 1.3 build of record (``170f0f7``)
   * - scan chain lengths
     - partition 470, 471, 471 and 471, top 2,424, 2,428, 2,428, 2,428 and 117
     - scan shift simulation on the final netlists of the release 1.1 build
   * - ``FIGURE channel_samples_per_cycle``
     - 1.000
     - ``test=workload``, partition sign-off of the release 1.1 build
   * - ``FIGURE update_latency_cycles``
     - 21
     - ``test=deskew``, partition sign-off of the release 1.1 build
   * - static IR drop
     - partition 0.094% VDD and 0.094% VSS, top 0.352% VDD and 0.377% VSS, estimates
     - whole sign-off of each level, release 1.1 build
   * - idle standard-cell power ratio, partition
     - 4.9%
     - idle-power script on the partition's final netlist, release 1.1 build
   * - idle standard-cell power ratio, top's own logic
     - 13.2%, and 7.0% for the whole block
     - whole-block idle-power script, release 1.1 build
   * - skew between gated and ungated branches, partition
     - 0.194 ns between branch means at the slow corner
     - clock report of the release 1.1 build
   * - skew between gated and ungated branches, top
     - 0.130 ns between branch means at the slow corner
     - clock report of the release 1.1 build

The IR drop figures are estimates, because the SRAMs enter the analysis only through their abstracts
(supply pins on Metal4, no internal grid) and their power through the typical Liberty alone.
