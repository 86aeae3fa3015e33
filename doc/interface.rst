Elkins-DPE interface
====================

Elkins-DPE takes one 12-bit sample per channel per cycle of ``clk`` from four ADC channels, aligns the
channels in time, equalizes each probe, forms the instantaneous power of two voltage-current pairs and
sends the aligned samples and power east on a 128-bit stream. A register ring on its own clock
(``ring_clk``) configures the block and reads its status and records. This document gives what can be
seen at the ports and registers of the top (``elkins_dpe``) and of the channel partition
(``dpe_channel``), fully enough to verify the block from them.

Numbers are two's complement unless a field says otherwise. A cycle is a cycle of ``clk`` unless it
is called a ring cycle. "Cycle t" at a port means the value driven between rising edges t and t+1.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - main-domain reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 30 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring-domain reset, active low, asynchronous assertion
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - the four ``adc_data`` words hold one sample instant
   * - ``adc_data0`` to ``adc_data3``
     - in
     - 12 each
     - ``clk``
     - ADC sample of channel 0 to 3, signed
   * - ``stream_valid``
     - out
     - 1
     - ``clk``
     - ``stream_data`` holds one aligned beat
   * - ``stream_data``
     - out
     - 128
     - ``clk``
     - aligned samples and power, see `Stream`_
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, holds every reset released
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     -
     - scan chains 0 to 4, see `Scan`_

Inputs are sampled on the rising edge of their clock. Outputs change only after a rising edge of
their clock. ``scan_en`` and ``scan_mode`` must be low in functional operation.

Stream
------

``stream_data`` carries one beat per accepted sample instant.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - channel 0 output, signed
   * - 31:16
     - channel 1 output, signed
   * - 47:32
     - channel 2 output, signed
   * - 63:48
     - channel 3 output, signed
   * - 95:64
     - power of pair 0, channel 0 times channel 1, signed
   * - 127:96
     - power of pair 1, channel 2 times channel 3, signed

Every field of a beat belongs to the same sample instant. The power fields are the exact 32-bit
products of the two channel fields of the same beat. ``stream_data`` is 0 in every cycle in which
``stream_valid`` is low.

The stream has no back-pressure. A sample presented on ``adc_*`` in cycle t with ``adc_valid`` high is
accepted if the acquisition is running for it (see `Acquisition`_), and its beat leaves in cycle
t + 23. This latency is the same for every beat and every channel.

Channel output
^^^^^^^^^^^^^^

Each channel computes the following, with n counting the samples accepted since the acquisition
started (n = 0 for the first) and every history value before the first sample taken as 0.

1. Integer delay: x[n] = a[n - D(n)], where a is the ADC sample and D(n) in 0 to 15 is the integer
   delay in force for sample n. A value a[m] with m < 0 is 0.
2. Resampler: r[n] = sat16((sum over k = 0..7 of c(n)[k] * x[n - k] + 512) >> 10), where c(n) are the
   eight active taps (signed 16 bits) in force for sample n, ``>>`` is an arithmetic shift, and sat16
   limits to -32768 and 32767.
3. Equalizer: y[n] = satsym((sum over k = 0..EQ_TAPS-1 of g(n)[k] * r[n - k] + 8192) >> 14), where g are
   the equalizer taps (signed 16 bits) and satsym limits to -32767 and 32767.

y[n] is the channel field of beat n. With the tap value 16384 in ``EQ_TAP0`` and zeros in the rest,
and 16384 in tap 0 of the active phase and zeros in the rest, y[n] = 16 * a[n - D].

Acquisition
^^^^^^^^^^^

``CTRL.acq_run`` starts and stops the acquisition. When it is set, every filter history and the delay
line of each channel are cleared, the active taps of each channel are reloaded from its coefficient
bank, and the ADC samples are accepted from a cycle that lies at most 8 cycles after the register
write. The first accepted sample is filtered with the reloaded taps, unless a newer reload reads the
bank in the cycle in which that sample reaches the delay line (see `Coefficients and taps`_). When
it is cleared, samples are no longer accepted from a cycle at most 8 cycles after the write, and
every accepted sample leaves on the stream in order. No beat is repeated or dropped. The accepted
samples of one acquisition are consecutive valid ADC samples. Samples that are left in the delay line
when an acquisition stops are discarded and never appear in a later acquisition.

Register ring
-------------

The ring carries frames of six bytes. Byte 0 is sent first. A frame occupies six consecutive ring
cycles with ``ring_in_valid`` high, and frames are separated by at least one ring cycle with
``ring_in_valid`` low. A valid byte that follows such an idle cycle starts a frame.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - node identifier
     - node identifier, unchanged
   * - 1
     - bit 7 write, bit 6 = 0, bits 5:4 = 0, bits 3:0 target
     - bit 7 write, bit 6 = 1, bits 5:4 status, bits 3:0 target
   * - 2
     - bits 3:0 offset 11:8, bits 7:4 = 0
     - unchanged
   * - 3
     - offset 7:0
     - unchanged
   * - 4
     - write data 15:8
     - read data 15:8, or the write data
   * - 5
     - write data 7:0
     - read data 7:0, or the write data

The node identifier of Elkins-DPE is 0x01. A frame whose byte 0 is 0x01 and whose byte 1 has bit 6
clear is a request to this block. Any other frame is forwarded unchanged, byte for byte and with its
gaps, two ring cycles after it arrives, because the decision needs byte 1. A request is not
forwarded. The block performs it and sends a response frame in its place on six consecutive ring
cycles. A read response carries 0 as data unless its status is OK. A request frame that ends before
its sixth byte, or goes on past it, is dropped without a response and sets ``RING_STATUS.overrun``.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0
     - OK
     - the access was performed
   * - 1
     - BUSY
     - the record or power-record macro is in use by the estimator or a capture, nothing was done
   * - 2
     - RESET
     - the main domain is in reset, nothing was done, except that an access already under way when
       ``rst_n`` asserted may have been performed (a coefficient write then holds its new value)
   * - 3
     - DECODE
     - no register at this address, or a write to a read-only register, nothing was done

Only one frame may be outstanding on the ring. The host sends the next frame, to any node, after
the response of the previous request has come back. The first byte of a response leaves within 16
ring cycles of the request's last byte. A request that arrives while an earlier request to this block is
still in progress, and bytes that arrive to be forwarded while a response is being sent, are dropped
and set ``RING_STATUS.overrun``.

Address map
-----------

A request addresses a target (byte 1) and a 12-bit offset within it. Registers are 16 bits wide.
Bits that a table leaves out read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - target
     - contents
   * - 0
     - top registers
   * - 1 to 4
     - channel 0 to 3 (the partition ``u_channel0`` to ``u_channel3``)
   * - 5, 6
     - power record of pair 0, pair 1
   * - 15
     - ring node registers
   * - others
     - none (DECODE)

Top registers
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xD9E1
     - block identifier
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - 0 ``acq_run``, 1 ``cap_auto`` (capture continuously), 2 ``rec_hold`` (defer every capture),
       3 ``est_auto`` (run estimator passes continuously), 4 ``est_apply`` (write results to the target)
   * - 0x002
     - ``CMD``
     - WO
     -
     - 0 ``cap_once`` (one capture), 1 ``est_once`` (one estimator pass), 2 ``energy_clear``, each
       acting when written as 1, and a read returns 0 with OK
   * - 0x003
     - ``STATUS``
     - RO
     - 0
     - 0 capture active, 1 hold effective, 2 estimator busy, 3 last capture incomplete, 4 a record is
       ready and not yet used by the estimator
   * - 0x004
     - ``EST_CFG``
     - RW
     - 0x0004
     - 1:0 reference channel, 3:2 target channel
   * - 0x005
     - ``EST_STATUS``
     - RO
     - 0
     - 0 off-peak, 1 flat, 2 clamped, 3 stale record, 4 applied, 15:8 pass count (wraps)
   * - 0x006
     - ``EST_OFFSET``
     - RO
     - 0
     - 15:0 measured peak offset in 1/64 sample, signed
   * - 0x007
     - ``EST_DELAY``
     - RO
     - 0
     - 9:0 new delay of the last pass in 1/64 sample (integer in 9:6, phase in 5:0)
   * - 0x008
     - ``EST_TIME``
     - RO
     - 0
     - ``CYCLE`` at the start event of the last pass, see `Update latency`_
   * - 0x009
     - ``CYCLE``
     - RO
     - 0
     - cycles since the main domain left reset, bits 15:0
   * - 0x00A
     - ``POWER_RECORD_IDLE``
     - RO
     - 0
     - cycles with the partitions' ``acq_run`` set in which either power-record macro was not
       accessed, bits 15:0 (wraps)
   * - 0x010 to 0x013
     - ``ENERGY0``
     - RO
     - 0
     - energy of pair 0, bits 15:0 at 0x010 to bits 63:48 at 0x013, see `Energy`_
   * - 0x014 to 0x017
     - ``ENERGY1``
     - RO
     - 0
     - energy of pair 1, as ``ENERGY0``
   * - 0x020 to 0x022
     - ``CORR_EARLY``
     - RO
     - 0
     - early correlation E of the last pass, bits 15:0, 31:16, and 39:32 sign-extended
   * - 0x023 to 0x025
     - ``CORR_PROMPT``
     - RO
     - 0
     - prompt correlation P, as ``CORR_EARLY``
   * - 0x026 to 0x028
     - ``CORR_LATE``
     - RO
     - 0
     - late correlation L, as ``CORR_EARLY``

``CYCLE`` is 0 in the cycle after the second rising edge of ``clk`` that follows the rise of
``rst_n``, and counts up by one every cycle after that.

Channel registers
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CH_CTRL``
     - RW
     - 0
     - 0 ``reload`` (written as 1, reloads the active taps, reads 0)
   * - 0x001
     - ``DELAY``
     - RW
     - 0
     - 3:0 integer delay, 9:4 phase
   * - 0x002
     - ``CH_STATUS``
     - RO
     - 0
     - 0 read bank, 1 capture active, 2 last capture incomplete, 3 reload in progress
   * - 0x003
     - ``RECORD_IDLE``
     - RO
     - 0
     - cycles with the partition's registered ``acq_run`` set in which either record macro of the
       channel was not accessed, bits 15:0 (wraps)
   * - 0x008 + k
     - ``EQ_TAP`` k, k = 0 to EQ_TAPS-1
     - RW
     - 16384 for k = 0, else 0
     - equalizer tap k, signed
   * - 0x200 to 0x3FF
     - ``COEF``
     - RW
     - none
     - coefficient bank: offset bits 8:3 phase, bits 2:0 tap, signed 16 bits
   * - 0x400 to 0x5FF
     - ``RECORD``
     - RO
     - none
     - word (offset bits 8:0) of the read bank's record

Power records
^^^^^^^^^^^^^

Offset bits 9:1 give the word and bit 0 the half: 0 reads bits 15:0 and 1 reads bits 31:16 of the
32-bit power sample. Offsets from 0x400 up are DECODE.

Ring node registers
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``RING_STATUS``
     - RW
     - 0
     - 0 ``overrun`` (sticky, written as 1 clears it), 1 main domain in reset (read only)

The ring node registers live in the ``ring_clk`` domain and answer while ``rst_n`` is asserted.

Coefficients and taps
---------------------

The coefficient bank of a channel holds 64 phases of eight taps. The eight taps of the phase in
``DELAY`` are held in flops as the active taps and are reloaded from the bank:

- after every ``dly_load`` and every write to ``DELAY``,
- when ``acq_run`` rises,
- after every write to a coefficient of the active phase,
- when ``CH_CTRL.reload`` is written as 1,

whether or not the phase changes. A reload reads the bank within 4 cycles and stays in progress
(``CH_STATUS`` bit 3) until a sample takes its values, or, while the acquisition is stopped, until they
are loaded without a sample. A new integer delay and the new taps take effect together, on one sample
s: x[n] for n >= s uses the new integer delay and r[n] for n >= s uses the new taps. Sample s is the
first sample that reaches the delay line after the reload has read the bank, except that a sample
that reaches the delay line in a cycle in which a newer reload reads the bank keeps the delay and taps
in force, so that no sample mixes two versions. A reload that is asked for while another is in
progress replaces it, and only the newest values take effect. A write of an equalizer tap takes effect
on the samples that reach the equalizer after the write, tap by tap, in the order of the writes.

A reload and a ring access can meet on one coefficient macro. The reload wins, and the ring access
waits at most 2 cycles. A write to the active phase that lands while a reload is in progress is seen
by a reload that starts after it, so the taps in force after both have finished always equal the bank.

Capture and records
-------------------

A capture writes 512 consecutive channel outputs into the write bank of every channel, and the power
of the same 512 sample instants into the two power-record macros. After a complete capture, word k of
each of the six records belongs to the same sample instant, which is also one beat of the stream. A
capture starts on ``CMD.cap_once`` or, with ``CTRL.cap_auto`` set, continuously, in both cases only while
``acq_run`` is set and ``rec_hold`` is clear. A capture that ``CMD.cap_once`` starts at once takes as word
0 the first beat that leaves on the stream 11 or more cycles after the register write. When the write
that sets ``acq_run`` also sets ``cap_auto`` and leaves ``rec_hold`` clear, and no capture is active, word
0 of the first record is the first sample of the acquisition. A capture that starts while another is
running is queued behind it, and its word 0 is the first sample after the running capture's swap.
From the cycle in which the partitions write word 503 of the running capture until its swap, the top
sends the queued start one cycle after the first cycle in which ``CTRL`` and ``CMD`` ask for a capture.
With a sample accepted in every cycle and ``cap_auto`` set, the records follow each other without a
gap.

When the 512th word is written, the banks of each channel swap, so the new record is in the read bank.
The estimator holds the read banks from the first to the last word of a pass, and the swap may happen
only in a cycle in which no pass holds them or in the cycle in which a pass reads its word 511 (the
record boundary). A capture that ends while a pass is still reading waits for the boundary, and no
further sample is written until the swap. The queued capture starts at the swap. ``STATUS.capture
active`` is set from the start of a capture until its last power-record word is written, 6 cycles
after the partitions' last record write of the last capture queued behind it, and ``CH_STATUS.capture
active`` until that capture's swap.

``CTRL.rec_hold`` defers every capture start while it is set. A capture that is already running goes on
to its swap, and so does a capture that was already queued behind it, which is queued at most 8 words
before the running capture ends. ``CMD.cap_once`` written while a start is already waiting to be sent
is merged with it. ``STATUS.hold effective`` is set only while ``rec_hold`` is set and no capture is
active, so a host that sees it with ``STATUS.last capture incomplete`` clear can read a whole set of
records, which then stay unchanged until ``rec_hold`` is cleared.

When ``acq_run`` is cleared while a capture has written fewer than 512 words, the capture is aborted
once the last accepted sample has left the pipeline: no bank swaps, a queued capture is dropped, the
macros are released, and ``STATUS.last capture incomplete`` and ``CH_STATUS.last capture incomplete`` are
set. They are cleared when the next capture starts, and that capture begins at word 0. Until the next
capture completes, the power records hold the aborted capture's words from word 0 up to the abort,
while the channel read banks keep the last complete record. Only the channel records then form a
set, and the power of each instant in it is the exact product of the pair's two channel words. A
capture that has written all 512 words still swaps after ``acq_run`` is cleared. A capture queued
behind it is dropped, without setting ``last capture incomplete``, if the partition's registered
``acq_run`` is low in the swap cycle, and otherwise starts and is aborted once the pipeline has drained.

A ring read of ``RECORD`` returns BUSY while a pass holds the read banks. A ring read of a power record
returns BUSY while a capture is writing it. Neither waits. While estimator passes or captures run
back to back, these reads therefore return BUSY in every cycle, and the host sets ``rec_hold`` and waits
for ``hold effective`` before it reads records. With ``est_auto`` set, a pass may still read the last
record for up to 512 cycles after hold becomes effective, and ``RECORD`` reads return BUSY until
``STATUS.estimator busy`` falls. Without ``hold effective``, a read of ``RECORD`` close to a
swap may return a word of either record.

Skew estimator
--------------

A pass reads word 0 to 511 of the read bank of the reference channel R and the target channel T, one
word per cycle, and forms, with r and t the two records,

- P = sum over i = 0..511 of r[i] * t[i],
- E = sum over i = 0..510 of r[i] * t[i + 1],
- L = sum over i = 1..511 of r[i] * t[i - 1].

A pass starts when a record is ready that no pass has used and either ``est_auto`` is set or ``est_once``
has been written since the last pass. A pass takes its reference and target from ``EST_CFG`` in the
cycle in which it starts, the cycle before its ``rec_addr`` 0 is on the partition ports. ``rec_addr`` 0
of a pass can be on the partition ports in the cycle after ``rec_addr`` 511 of the previous pass, so
with ``est_auto`` set and the records following each other, the passes read without a gap, each during
the capture of the next record. A pass that starts one cycle before a swap reads the newer record,
with that record's stale state. The pass then sets the delay of T by these rules, with the current
delay d = 64 * integer + phase of T:

1. If E > P and E >= L, the offset is +64 (off-peak). If L > P and L > E, the offset is -64
   (off-peak).
2. Else, if L - 2P + E >= 0, the offset is 0 (flat).
3. Else the offset is q = sign(E - L) * floor(64 * abs(E - L) / abs(2 * (L - 2P + E))).
4. The new delay is d - offset, limited to 0 to 1023 (clamped if it was outside). For a pass on a
   stale record, ``EST_DELAY`` and ``clamped`` may be formed from the delay before or after the update
   that made it stale.

``EST_STATUS`` gives which rule applied, and ``EST_OFFSET`` and ``EST_DELAY`` the offset and the new delay.
The new delay is written to T through ``dly_load`` only when ``est_apply`` is set and the record is not
stale. A record is stale if its capture started less than 32 cycles after a delay update of any
channel, or if a delay update happened after its capture started and before the pass that reads it
has decided. A record captured during a pass therefore never repeats that pass's correction, and back
to back passes apply a correction at most every third pass. A delay update is counted in the cycle in
which the top drives ``dly_load``, or in which it sends a ring write request to a partition (whatever
the status of that write). The capture start is counted two cycles before the first cycle in which
word 0 can be written at the partition: in the cycle in which the top drives ``cap_start`` for a
capture that starts at once, and in the cycle before the swap for a capture queued behind another. A
pass on a stale record completes, sets ``stale record`` and leaves every delay unchanged. Each pass
decides on its own record, target and stale state even while the next pass is already reading. A
pass decides in cycle S + 15, S being its start event (see `Update latency`_), and takes ``est_apply``
in that cycle. Its ``dly_load``, when it applies, is on the partition ports in S + 16. A delay update
in cycle S + 15 or before it still makes the pass stale. The top moves the target and stale state of
a pass to the deciding context in the cycle in which it drives ``rec_addr`` 511, and a delay update in
that cycle counts for the deciding pass, for the next pass and for a capture that starts in it. When a
``dly_load`` and a ring write of ``DELAY`` reach a partition in the same cycle, the ``dly_load`` value is
kept.

Update latency
^^^^^^^^^^^^^^

The start event is the cycle in which word 511 of the target's record leaves its capture SRAM in the
last cycle of a pass. ``EST_TIME`` holds ``CYCLE`` of that cycle. The end event is the cycle in which
sample s, the first with the new taps, enters the first multiply stage of the target's resampler. That
sample leaves on the stream 16 cycles later. With a sample accepted in every cycle, ``est_apply`` set
and a record that is not stale, the end event comes at most 27 cycles after the start event.

Energy
------

Each pair has a 64-bit energy accumulator, which adds the power of every accepted sample and wraps
modulo 2^64. ``CMD.energy_clear`` and ``rst_n`` clear it. A read of offset 0x010 (0x014) takes a snapshot of
the accumulator and returns its bits 15:0. Reads of 0x011 to 0x013 (0x015 to 0x017) return the rest of
the last snapshot. A snapshot is always a value that the accumulator held after a whole number of
samples.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - does not clear
   * - ``rst_n``
     - 4 ring cycles (133.3 ns)
     - every register of the main domain, including ``CTRL``, the delays, the active taps, the
       equalizer taps and the energy
     - the contents of every SRAM, the ring domain
   * - ``ring_rst_n``
     - 4 ring cycles (133.3 ns)
     - the ring node, its registers and the ring side of the bridge
     - the main domain, which goes on acquiring and streaming

While ``rst_n`` is asserted, no ADC sample is accepted, ``stream_valid`` is low, and a request to targets 0
to 6 is answered at once with RESET. After ``rst_n`` rises, requests are answered with RESET, or
performed, for at most 4 ring cycles, and then performed. The main domain leaves reset on the second
rising edge of ``clk`` after ``rst_n`` rises, and each partition two cycles after that. ``acq_run`` is clear
after reset, so no sample is accepted until it is written.

While ``ring_rst_n`` is asserted, ``ring_out_valid`` is low and every ring byte is ignored. The ring node
leaves reset on the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises. A frame whose first byte
arrives before then is ignored with all its bytes. A request that was in progress in the main domain
when ``ring_rst_n`` asserted may still be performed there, exactly as it was sent, and its response is
never sent. After the ring node leaves reset it starts no request until the main domain has shown that
it is idle, so the first request after the reset is performed and answered normally.

When both resets are asserted together, both domains are cleared, and after both have risen the block
behaves as after power-up, apart from the contents of the SRAMs.

Scan
----

Every flop is on a scan chain. Chains 0 to 3 run on ``clk`` and pass through ``u_channel0`` to ``u_channel3``
in turn (chain k enters at ``scan_in[k]``, passes partition chain k of each channel from west to east,
then the top's own ``clk`` flops of chain k, and leaves at ``scan_out[k]``). Chain 4 holds the ``ring_clk``
flops. With ``scan_en`` high, the chains shift on the rising edge of their clock. ``scan_mode`` high
holds every reset released and every clock gate follows ``scan_en``.

Channel partition ports
-----------------------

Every input is registered at the partition's edge and every output comes from a register, so the top
sees the partition only through flops.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, and the top's synchronized reset, which is synchronized again inside
   * - ``in_valid``, ``in_data``
     - in
     - 1, 12
     - samples from the top's ADC pipeline, ignored while ``acq_run`` is low
   * - ``out_valid``, ``out_data``
     - out
     - 1, 16
     - channel output y[n], 14 cycles after the sample was on ``in_data``; ``out_data`` is 0 when
       ``out_valid`` is low
   * - ``acq_run``
     - in
     - 1
     - acquisition on; the top raises it at least 6 cycles before the first ``in_valid``
   * - ``cap_start``
     - in
     - 1
     - one-cycle pulse in cycle c: with no capture active, word 0 of the capture is the first
       ``out_valid`` sample at the port from cycle c + 2 on; with a capture active, the capture is
       queued and starts at that capture's swap, and its word 0 is the first ``out_valid`` sample after
       the swap cycle; ignored while a capture is already queued
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 16
     - one-cycle request pulse with its address and data
   * - ``cfg_ack``, ``cfg_rdata``, ``cfg_status``
     - out
     - 1, 16, 2
     - one-cycle acknowledge with read data and status (OK, BUSY or DECODE coded as on the ring)
   * - ``rec_read``, ``rec_addr``
     - in
     - 1, 9
     - the estimator's read of the read bank, performed one cycle after the port. A pass holds the
       read bank in the cycles of its reads, which defers the swap, and the swap may happen in the
       cycle of the read of address 511 (the record boundary). A configuration read of ``RECORD``
       returns BUSY exactly when ``rec_read`` is at the port in the cycle after its ``cfg_req``.
   * - ``rec_data``
     - out
     - 16
     - read data, 3 cycles after ``rec_read`` at the port
   * - ``dly_load``, ``dly_int``, ``dly_frac``
     - in
     - 1, 4, 6
     - one-cycle pulse loading a new integer delay and phase, as a write to ``DELAY``
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - four scan chains

The top sends at most one configuration request to a partition at a time and waits for its
acknowledge, which comes 3 to 8 cycles after ``cfg_req``. Register offsets and fields are those of the
channel registers above.

The first resampler multiply stage lies 10 cycles before ``out_data``. A ``dly_load`` reaches the first
multiply stage with the new taps in at most 6 cycles from the port, given a sample in every cycle.
