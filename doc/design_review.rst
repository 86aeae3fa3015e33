Elkins-DPE design review
========================

The plan was reviewed against the requirements before design work began. The review worked concrete
cases through the plan, covering ordinary operation, limits with errors and mode changes, and the
budgets, and recomputed the budgets by hand. Each finding is listed with a case that fails without its
fix. The plan was fixed as stated, and each fix is part of the *Elkins-DPE specification* and the
*Elkins-DPE interface*. Runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The host loads the coefficients after reset and starts acquisition at the reset phase. The phase
       never changes, so no reload happens and every resampler filters with its reset taps. The power
       and IR drop of the workload then come out low.
     - high
     - The active taps reload on every ``dly_load`` and ``DELAY`` write, on each rise of ``acq_run``, after
       a write to the active phase, and on the reload command.
     - ``test=reload``, ``test=workload``
   * - R2
     - ``acq_run`` falls while about ten stages hold samples, and the root gate freezes them, so beats
       repeat or are lost. A tap write while stopped moves one channel alone, and a pass while stopped
       reads frozen data and loses its ``dly_load``.
     - high
     - Valid-qualified stages, ``in_valid`` forced low and the pipeline drained before the datapath gate
       closes, and a separate register gate opened by accesses, ``est_busy`` and reloads.
     - ``test=stop_start``, ``test=deskew_edges``
   * - R3
     - ``ring_rst_n`` pulses while a read is pending in the main domain. The late acknowledge of that read
       is taken as the end of the next write, which was never performed.
     - high
     - A one-bit transaction tag returned with each acknowledge, and no request after a ring reset until
       the synchronized idle flag of the main side is set.
     - ``test=reset_ring``, ``test=reset_both``
   * - R4
     - The lower macro of each stack faces the Metal1 to Metal4 blockage of the upper one and has no
       route out. The first-cut strip (1,258 um) also leaves 22 um of a 1,280 um core for every halo
       and exit.
     - high
     - Both pairs stack with a channel under the upper macro and an exit between the stacks, and the
       rescale rule counts channels, exit and halos. The planned 40 um channel and 70 um exit overflowed
       in global routing at the coefficient stack, so that channel is 80 um and the stacks sit at the
       two ends of the core, which leaves about 175 um of exit.
     - partition floorplan and global route, no overflow at the stack channels and exit
   * - R5
     - In the workload the estimator reads all read banks each cycle and each power-record macro is
       written each cycle of a capture, so a ring record read never completes.
     - medium
     - A ring access to a bank or macro in use completes at once with BUSY.
     - ``test=workload``, ``test=capture``
   * - R6
     - A record takes at least 4,096 cycles to read over the ring, but the next swap comes 512 cycles
       after a capture starts, and the single power record is overwritten. The host pairs a channel
       record with a mixed power record.
     - medium
     - A record hold bit that defers all capture starts until it is cleared.
     - ``test=capture``
   * - R7
     - With the energy adder split into two pipelined halves, a snapshot that copies both halves in one
       cycle is 2\ :sup:`32` off about one read in four at full-scale power, and a stop in the carry
       cycle loses the carry.
     - medium
     - The high half's enable is the low half's delayed by one cycle, and a snapshot copies the high
       half one cycle after the low half.
     - ``test=energy``

The SRAM read paths, the 40-bit correlation headroom, the 21 of 27 cycles of the deskew update, the
longest bus, the port budgets and the IR split were recomputed without a fault. They are confirmed by
the runs listed in the *Elkins-DPE specification*, section *Figures still to come*.

Second review
-------------

The corrected plan was reviewed once more in the same way. Its cases are numbered 1 to 6, and the plan
was again fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A capture that overlaps a delay update still shows the old skew. The estimator corrects the same
       skew again, so each correction is applied twice and the delay oscillates.
     - high
     - The stale-record rule. A pass changes no delay if its record's capture began less than 32 cycles
       after an update, or an update came after the capture began and before the pass decided. The
       first form of the rule ended at the end of the capture, and ``test=deskew`` showed the delay
       still swinging between 640 and 768, because the record captured during a pass ends before that
       pass's ``dly_load``.
     - ``test=deskew``, ``test=deskew_edges``
   * - 2
     - A capture that ends during an estimator pass or a host read swaps the banks under it, so the pass
       or the read mixes two records.
     - high
     - The swap is deferred while ``est_busy`` is set, and hold becomes effective only after the running
       capture has swapped.
     - ``test=deskew_edges``, ``test=capture``
   * - 3
     - Samples left in the delay line when acquisition stops come out at the start of the next
       acquisition and corrupt its first beats.
     - medium
     - Histories and the delay line are cleared when an acquisition starts, and samples left in the
       delay line do not hold the datapath gate open.
     - ``test=stop_start``
   * - 4
     - The ring has no flow control, so a response collides with traffic passing the node.
     - high
     - Six-byte frames, a response that takes the place of its request, one outstanding frame on the
       ring, and a rule that drops colliding bytes and sets the overrun status.
     - ``test=ring``
   * - 5
     - ``ring_rst_n`` clears the payload of a request while the main domain samples it, so the main side
       performs an access that was never sent.
     - high
     - The payload sits in flops without reset, loaded only after the idle flag, and the returned data is
       held in the same way.
     - ``test=reset_ring``, ``test=reset_both``
   * - 6
     - Acquisition stops during a capture. The power-record macros stay busy, and the next capture
       continues the old record and splices two acquisitions into one.
     - medium
     - The capture is aborted once the pipeline has drained, with no swap and the incomplete status
       set, and the next capture starts at word 0.
     - ``test=capture``, ``test=stop_start``

The resets are also tested at their minimum length, alone and together, by ``test=reset_main``,
``test=reset_ring`` and ``test=reset_both``, and the idle power target is measured with ``test=idle``.

Review of the gapless record sequence
-------------------------------------

Release 1.1 changes the record sequence so that every record macro is accessed in every cycle of the
power virus (specification, section *Record sequence*). Being a change of the architecture, the new
sequence was reviewed in the same way as the plan before its RTL was written, twice and independently,
each review working the cases cycle by cycle against the pipeline latencies of the release 1.0 RTL.
Findings that both reviews gave are listed once. The sequence was fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - While passes and captures run back to back, every ring read of a record or power record returns
       BUSY, and the correlation results depend on the reference and target channels alone. A netlist
       in which two partitions never enable their read bank, or a power-record writer that skips one
       cycle per record, passes every check.
     - high
     - ``RECORD_IDLE`` in each channel and ``POWER_RECORD_IDLE`` at the top count the cycles of a running
       acquisition in which a record macro was not accessed, and must not change across the power-virus
       window. A variant with one idle cycle per record must fail that check. Record contents are
       checked in a ``rec_hold`` phase.
     - ``test=workload``, the record-gap case in tests/cases
   * - T2
     - The first text let the top drive ``rec_addr`` 0 of the next pass in the cycle in which ``rec_addr``
       511 of the last pass is on the same ports. Read as a start after the partition's read of word
       511, the read banks idle for two cycles at every boundary and each capture is deferred.
     - medium
     - ``rec_addr`` 0 of a pass is on the ports in the cycle after ``rec_addr`` 511 of the previous pass.
     - ``test=workload``
   * - T3
     - The power-record writer trails the partitions by 5 cycles. With ``STATUS.capture active`` and
       power-record BUSY ending at the swap, a ring read reaching a power-record macro in the next five
       cycles meets a write, gets the write's address and returns wrong data as OK, and hold becomes
       effective while power words 507 to 511 are still written.
     - medium
     - A capture stays active until its last power-record word is written.
     - ``test=capture``, ``test=workload``
   * - T4
     - Passes overlap, and the cycle in which a pass hands its target and stale state to the deciding
       context was not fixed. Read as the partition's read of word 511, the reading context already
       belongs to the next pass, so the last pass writes ``dly_load`` to the next pass's target and
       decides on its stale state.
     - medium
     - The hand-over is in the top cycle in which ``rec_addr`` 511 is driven, and a delay update in that
       cycle counts for the deciding pass, the next pass and a capture that starts in it.
     - ``test=deskew``
   * - T5
     - The decision cycle was not defined. A delay update in the cycle of the decision was not counted,
       and a ring write of ``DELAY`` that meets ``dly_load`` at the partition was lost with no stated
       outcome.
     - medium
     - A pass decides in the cycle before its ``dly_load`` is on the ports, an update in that cycle still
       makes it stale, and ``dly_load`` wins over a ring write of ``DELAY`` in the same cycle.
     - ``test=deskew``
   * - T6
     - Without the clear at a pass start, the previous-sample registers hold unknown values for the
       first pass after reset or scan, so word 0 adds an arbitrary product to E and L.
     - medium
     - The registers are reset to 0 and cleared after word 511.
     - ``test=deskew``, four-state check
   * - T7
     - The inputs of the top's copy were named loosely. Taking the west-edge valid gives a copy three
       cycles ahead, and a pipeline-empty window of x - 14 to x - 1 aborts one cycle off, so the top and
       the partitions disagree on a swap and a pass can read a record already used.
     - medium
     - The copy takes ``in_valid`` and ``acq_run`` as driven to the partitions, 13 cycles earlier for the
       output valid, and the window x - 13 to x for pipeline empty.
     - every run through the idle counts and record checks
   * - T8
     - A capture that fills after ``acq_run`` is cleared swaps, and the fate of the capture queued
       behind it was not stated.
     - low
     - It is dropped, without the incomplete status, if the partition's registered ``acq_run`` is low in
       the swap cycle, and otherwise starts and is aborted once the pipeline has drained.
     - ``test=capture``, ``test=stop_start``
   * - T9
     - A deferred swap can come after the datapath gate has closed.
     - low
     - Both sequences run on the ungated ``clk``.
     - ``test=deskew_edges``
   * - T10
     - The record-sequence and update-latency tables counted the accumulate in different cycles.
     - low
     - Memory accesses in the cycle of the enable and registers in the cycle in which they hold the
       value, in both tables.
     - none, a text fault
   * - T11
     - A pass started one cycle before a swap reads the newer record, which the text did not say.
     - low
     - Stated, with the newer record's stale state.
     - ``test=deskew_edges``
   * - T12
     - A ring write of ``DELAY`` starts its reload two cycles after a ``dly_load`` would, so the 32-cycle
       stale window leaves 4 cycles to spare for it, not 6.
     - low
     - Stated.
     - ``test=deskew``
   * - T13
     - The queued start was given only as at most 8 words before the end, so a ``rec_hold`` or
       ``cap_once`` written near the end had no stated outcome, and two ``cap_once`` writes could merge.
     - low
     - The queued start is sent one cycle after the first cycle, from the write of word 503 on, in which
       ``CTRL`` and ``CMD`` ask for a capture, and a ``cap_once`` written while a start waits is merged.
     - ``test=capture``
   * - T14
     - The interface gave word 0 of a queued capture as the sample after word 511, which is wrong when
       the swap was deferred.
     - low
     - Word 0 is the first sample after the swap.
     - ``test=capture``

The reviews also worked through, without a further fault, the steady state around a swap (all ten
macros accessed in every cycle from W - 3 to W + 8), the start-up (gapless from the cycle after the
first swap), sample gaps during a capture and during a pass, aborts with and without a queued capture
and a reading pass, ``rec_hold`` early, near the end and during deferral, reset of the copy, the
update latency (still 21 cycles), the one-cycle accumulate, and the word alignment of the six
records. ``est_busy``, which rows R2 and 2 above name, was removed with this change, and a pass now
holds the read banks through its reads.

Review of the shorter top strip
-------------------------------

Release 1.2 shortens the top's strip from 84 rows to at most 64 by moving the power-record macros,
within the frozen RTL and with the partition, its views and the sign-off limits unchanged. The job
was reviewed before its scripts were changed, against the requirements, the plan with its release 1.2
section, the released specification, the top's floorplan, grid and clock scripts, the partition's pin
script, the release 1.1 build record and the kit's views of the 512x32 macro. Each finding changed the
job as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At 64 rows the band under the two power-record macros (x = 4,051.68 to 4,905.12 um) is 50.58 um
       high, about 162 tracks on the adjusted Metal3 and Metal5. It must carry 105 of the 130 north pins
       of ``u_channel3``, 103 of them bound west, and about 122 record nets, about 225 nets in all. The
       stream buses are not the cause, because Metal5 crosses each macro with about 330 free tracks.
       The east pin order, the halo and a rotated macro (416.64 um tall) leave the band as it is.
     - high
     - Each macro's site is chosen before global routing by counting the nets with a pin under the
       macro against the band's tracks and the nets crossing it against the free Metal5 tracks over it.
       A macro over a channel between partitions covers about 25 partition pins, so the pair may be
       split and north pins in the way are moved. Each multiplier stays beside its energy accumulator.
     - ``runs/floorplan_1_2.rst`` (three global routes at 64 rows) and ``runs/release_1_2.rst``
   * - S2
     - The locked die-area goal is 5,691,000 um2. A 65-row die (5,322,463 um2) or the 84-row die
       therefore passes sign-off while it misses the job's 5,310,000 um2, and only a note in the README
       would show the miss.
     - medium
     - The objective stays out of the locked limits, as the target of a change after freeze, and is
       given in the README's table of targets. A miss after three well-founded floorplans is listed in
       ``signoff/pending`` under the project's own key with its best figure and cause.
     - README, section *Targets and results*, and ``runs/floorplan_1_2.rst``
   * - S3
     - The job held the top to release 1.1's setup margin and asked for the loss inside release 1.1
       back, but took its baseline from the wrong path. Release 1.0's worst paths ended in
       ``u_power_record1`` and at the bus inputs of the power multipliers. The path from
       ``u_multiplier1.product`` into ``u_energy1.carry`` is the worst path only of the two release 1.1
       builds (+0.383 and +0.175 ns), which differ only in the top's placement and clock-tree scripts.
     - medium
     - The loss is traced between those two builds, starting from +0.383 ns, and recovered as far as
       its cause allows.
     - ``runs/setup_loss_1_1.rst``
   * - S4
     - The hand-off LEF gives partial metal area only on each pin's own layer, and the partition view
       that the top's flow reads has no antenna figures at all. On the input of a hold buffer (gate area
       0.1092 um2), each 1 um2 of the partition's Metal1 to Metal3 on the net adds 9.2 to the cumulative
       ratio, which the top cannot see. The strict antenna markers of release 1.1 stand up to 9.6 over
       200 on such inputs.
     - high
     - The abstract that the top reads carries the gate area and the partial metal area of every layer
       inside the partition. The top's antenna repair keeps a margin under 200, and no strict-check
       marker may stand over 200.
     - ``runs/handoff_lef.rst``, ``runs/antenna_strict.rst``, ``runs/idle_antenna_1_2.rst`` and
       ``runs/release_1_2.rst``

Two of the findings' facts were corrected by the runs that cover them. The global router blocks every
routing layer over a block macro, so in release 1.1 no net crossed the record macros on Metal5 and the
band under them carried every passing net; the top's flow now opens Metal5 over them to the global
router (S1, run record *Floorplan of release 1.2*). The 18 strict antenna markers of release 1.1 stand
on two nets that touch no partition pin, a record macro's ``A_DIN[11]`` input, whose own Metal2 adds 8.9
to the ratio, and an ADC pipeline register, and OpenROAD's antenna checker counts a macro pin's gate area
but not its partial metal (S4, run record *Strict antenna check*). OpenROAD's repair also holds its
margin only for the partial ratio, not the cumulative one, and leaves out the gate pin's own Metal1,
so the first release 1.2 build kept one gate at 200.59; the last net-repair pass now holds cumulative
ratios under the margin as well (S4, run record *Idle clock and cumulative antenna ratios of release
1.2*).

The review also corrected the job's text on the supply taps. The top's sign-off configuration still
holds the tap positions of release 1.0 (x = 844.8, 2,534.4 and 4,224.0 um), which stand on the same
straps. All twelve taps are regenerated from the floorplan's tap positions, not only the north ones.
