Workload activity
=================

``test=workload`` is the power-virus run of the testbench, and its activity feeds the power and IR
checks of both levels. Over its measured window of 16,000 cycles the run now checks that it is a
power virus, using only the ports and the ring registers, so the same checks apply where the sign-off
runs the bench on the RTL and on the netlists.

.. list-table::
   :header-rows: 1

   * - property
     - how the bench sees it
     - bound
   * - uncorrelated noise on all four channels
     - correlation between the ADC samples of every pair of channels at lags of -15 to 15 samples, and
       of each channel with itself at lags of 1 to 15
     - below 0.05 in magnitude
   * - full-scale noise
     - smallest and largest ADC sample and rms of each channel
     - within 8 codes of -2048 and 2047, rms within 5% of 1182.4 (uniform noise)
   * - a new sample in every stage in every cycle
     - ``adc_valid`` and ``stream_valid`` high in every cycle of the window
     - every cycle
   * - resamplers, equalizers and power multipliers take new operands
     - each of the four channel fields and the two power fields differs from the field of the beat before
     - 99% of the beats
   * - correlator and record SRAMs busy
     - ``EST_TIME`` and the pass count of ``EST_STATUS``, read at least once per pass. A pass reads one
       word of every read bank per cycle and ends at ``EST_TIME``, and every pass takes a record that no
       pass has used, so the write banks and power records are written at least as often.
     - 512 reads in every 544 cycles

The specification asks for every record SRAM to be accessed in every cycle and gives no duty for the
correlator. The frozen RTL cannot meet that. Each record period is about 533 cycles, of which 512 are
reads of the read banks and 512 are writes of the write banks and power records. The rest goes to
arming the capture (seven cycles), waiting for ``est_busy`` to stay low before the swap (three
cycles), the lead cycles of the next pass and the swap guard. The bench therefore checks the back to
back sequence with a bound of 32 idle cycles per record, which a lost pass or a deferred capture
exceeds. The miss against the requirement stands in the pending list.

Results
-------

Figures from ``signoff run signoff/elkins_dpe.toml --only bench --out build/signoff/bench_top -j 3`` on
the sources of commit ``00e726d``. The same command for ``dpe_channel`` (``build/signoff/bench_channel``)
passed as well. The twelve runs took 34 s together. ``--only gatesim`` passed at both levels, with every run on
the synthesized and the final netlist from three random starts and from all ones (build/signoff/gatesim_top
and build/signoff/gatesim_channel), and
the workload also passed on the final netlists of all five instances in the whole-block idle-power run,
so the window checks hold on the netlists as well.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ADC range and rms, channels 0 to 3
     - -2048 to 2047, rms 1183.1, 1179.6, 1184.6 and 1187.7
   * - largest correlation
     - 0.0225 (channel 2 against channel 3, lag -3)
   * - beats in the window
     - 16,380 in 16,380 cycles
   * - fields that changed from one beat to the next
     - 16,378 or 16,379 of 16,379 for every field
   * - estimator passes
     - 29 passes of 512 reads in 15,457 cycles, duty 0.9606 (25 of them read back)

The duty agrees with a count of the macro enables in an RTL simulation of the same run, which gave
0.9588 to 0.9606 for the eight capture macros and 0.9597 for the two power-record macros, with gaps of
at most 36 and 21 cycles. That count reaches inside the design, so it is not part of the bench.

``python3 tests/cases/workload_faults.py`` builds the bench on the RTL and runs the workload once
without a fault and once with each stimulus fault of ``+workload_fault=NAME``. It passes when the clean
run passes and every fault fails with its own error.

.. list-table::
   :header-rows: 1

   * - fault
     - stimulus change
     - error seen
   * - ``correlated``
     - channel 1 repeats channel 0 five samples later
     - channels 0 and 1 correlate by 1.000 at lag 5
   * - ``half_scale``
     - noise of plus or minus 1024
     - every channel spans -1024 to 1023, rms about 593
   * - ``gaps``
     - ``adc_valid`` high in 99% of the cycles
     - ``adc_valid`` was low in 166 of 16,380 cycles, and 16,214 beats left
   * - ``zero_equalizer``
     - the equalizer taps of channel 2 left at 0
     - the channel 2 and power 1 fields changed in 0 of 16,059 beats
   * - ``no_est_auto``
     - ``est_auto`` left clear
     - only 1 estimator pass seen
   * - ``estimator_pauses``
     - ``est_auto`` cleared for 200 cycles in every loop of the window
     - passes up to 676 cycles apart, duty 0.8835

Every record macro in every cycle
---------------------------------

The tables above describe the release 1.0 sequence, in which each record period left about 21 cycles
without a record access. Release 1.1 makes the sequence gapless (specification, section *Record
sequence*), and the workload is now judged by the idle counts that the block itself keeps:
``RECORD_IDLE`` of each channel and ``POWER_RECORD_IDLE`` count the cycles of a running acquisition in
which one of their macros was not accessed. The bench reads all five over the ring before and after
the power-virus window, and each must be unchanged across it. It also requires each to have counted
before the first swap, where the read banks are idle, so a count that never moves cannot pass. Ring
reads of records and power records must be BUSY in the window, and after it the bench sets
``rec_hold``, waits for hold to become effective and the estimator to finish, and compares words of all
six records with the stream. The duty of the passes is kept only as a note.

Figures from ``signoff run signoff/elkins_dpe.toml --only lock,design,bench,mutants,coverage -j 4`` on
the sources of commit ``dcd7e05`` (run folder main_fn_top):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - idle counts before the window, channels 0 to 3 and power records
     - 531, 531, 531, 531 and 25
   * - idle counts across the window
     - unchanged, all five
   * - estimator passes
     - 30 passes of 512 reads in 15,360 cycles, duty 1.0000 (27 read back)
   * - ring reads in the window
     - 9 record reads and 11 power-record reads, all BUSY
   * - records under ``rec_hold``
     - 16 words of each of the 6 records match the 512 beats of the last capture

``tests/cases/record_gap.sh`` applies ``tests/cases/record_gap.patch`` to a copy of the RTL, in which a
pass starts only when no pass reads, so each pass begins one cycle late. On that copy the workload ends
in ``BENCH FAIL`` with ``RECORD_IDLE`` of a channel changed across the window, 64 idle cycles in each
channel and 33 at the power records. The ``estimator_pauses`` fault of ``workload_faults.py`` now fails
on ``RECORD_IDLE`` as well. The pending row ``record_access_duty`` is removed once the whole sign-off has
run the workload on the final netlists of the 1.1 build.

Activity by unit
----------------

The sign-off's power check writes the power of every leaf instance to ``power/instances.tsv`` of its
run folder, and the activity that it applied, by pin, to ``activity/activity.tcl``. The tables below are
printed by ``python3 scripts/unit_activity.py RUN_FOLDER``. A unit is the first part of a name. Only
registers, clock gates and named wires keep the unit's name after synthesis, so the flattened logic,
the clock tree and the fill cells are counted together. The activity is that of the whole workload run
(207 us), because the sign-off configuration sets no window.

Partition, from the fifth whole sign-off run of ``dpe_channel`` (sources of commit ``d92f1a3``):

.. include:: unit_activity_dpe_channel.inc

Top, from the fifth whole sign-off run of ``elkins_dpe`` (sources of commit ``75d40c8``). The partitions
appear only by their port pins, since their Liberty view carries no power.

.. include:: unit_activity_elkins_dpe.inc

Over the whole run the partition draws 27.6 mW. Over the workload window alone the idle-power script
measures 32.6 mW of standard cells and 3.9 mW of macros, 36.5 mW in all, so the sign-off's figure, and
the IR drop computed from it at both levels, lies about 24% below the power virus (see the note in
Project checks outside sign-off).
