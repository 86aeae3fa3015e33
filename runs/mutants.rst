Mutants
=======

The mutant check draws 30 mutants over all modules and 20 more in control logic, from the RTL as Yosys
reads it, and runs the twelve testbench runs on each. Both levels use the same testbench, since the
partition is tested where it stands in the top.

.. list-table::
   :header-rows: 1

   * - level
     - general
     - control
     - survivors
   * - ``elkins_dpe``
     - 29 of 30
     - 18 of 20
     - 21, 112, 114
   * - ``dpe_channel``
     - 29 of 30
     - 18 of 20
     - 2, 102, 104

The counts and survivors above were found again with the bench of commit ``00e726d``, which added the
power-virus checks of the workload (``--only mutants,coverage`` at each level, build/signoff/mutcov_top
and build/signoff/mutcov_channel). Coverage stayed at 99.8% of lines and 99.6% of branches at the top
and 100% in the partition.

The first run on the top stopped before any mutant, because the workload failed on the RTL as Yosys
reads it while it passed under Verilator. The coefficient bank built its bit mask with an indexed
part-select write, which came back from synthesis as a select at a negative offset, so lanes 1 to 3 of
every coefficient write were lost. The mask is now a shift. That run also found the stale-record rule
too narrow (``test=deskew``), and the bench was held to the wider rule before the counts above.

Reading the RTL, none of the survivors can be told apart at the ports. This rests on that reading,
not on a proof:

- Top 21 ORs ``scan_mode`` into the reset input of ``u_channel2``'s synchronizer. That input is the
  top synchronizer's output, which is already forced high whenever ``scan_mode`` is high.
- Top 112 leaves ``ring_read_ready`` of ``u_channel1``'s coefficient bank without reset. It copies a
  signal that reset holds at 0 on a clock that runs during reset, so it is clear before any output
  leaves reset.
- Top 114 drops the ring state check from the acknowledge. It matters only while the acknowledge is
  still high, a few ring cycles after an access, when a host that keeps one frame outstanding sends
  nothing.
- Partition 2 removes ``cfg_req_q`` from the register clock gate's enable. The access state that
  follows it opens the gate in time for every register that the access loads.
- Partition 102 leaves ``rec_read_q`` without reset. Reset holds the estimator's ``rec_read`` low, so the
  flop is 0 after the first cycle of reset.
- Partition 104 holds the capture macro's read enable high. Reads with no consumer change only the
  macro's idle pins and its power, not an output.

The bench was improved for top mutant 13 (a bit of the top's copy of ``DELAY`` ignored), which
``test=ring`` now catches.

Release 1.1
-----------

The gapless record sequence changed the RTL, so the draw moved. ``signoff run signoff/elkins_dpe.toml
--only lock,design,bench,mutants,coverage -j 4`` on the sources of commit ``dcd7e05`` (run folder
main_fn_top) passed both bars with 4 survivors, and coverage reached 99.8% of lines and branches (the
uncovered lines are ``rtl/ring_bridge.sv`` 85 and 86). The same check on the partition, on the bench of
commit ``ec2db88``, caught 29 of 30 and 18 of 20 in control logic, with 100% of lines and branches.

Two new survivors got better tests. Top survivor 111 inverted ``|accepted_history`` in the top copy's
pipeline-empty term, and ``test=stop_start`` now stops an acquisition while the last words of a capture
are still in the pipeline, so the record must be ready and every bank swapped. Partition survivor 101
inverted a bit of the ``RECORD_IDLE`` adder, and ``test=workload`` now requires every idle count to rise
by one in every cycle under ``rec_hold``. The survivors left are those read above or like them:

- Top 22 (``scan_mode`` in the partition's reset synchronizer) and top 108 (``ring_read_ready`` of a
  coefficient bank without reset) are top 21 and top 112 of the list above.
- Top 109 (ring state check of the acknowledge stuck at 1) is top 114 above.
- Top 110 drops ``~ring_in_valid`` from the ring node's response start. It changes the outcome only for a
  byte that arrives in the ring cycle in which a response would start, which the interface does not
  define, so no test can expect either outcome.
- Partition 1 (a term of the register clock gate's enable) and partition 107 (``read_active`` stuck at
  1) change only gating or ``rec_data`` outside passes, which no port shows. Partition 104 is
  partition 102 above.

These rest on reading the RTL, not on a proof.

Release 1.3
-----------

The mended ring node, bridge and partition registers moved the draw again. ``signoff run
signoff/elkins_dpe.toml --only coverage,mutants`` on the sources of ``11613fa`` caught 29 of 30 and
17 of 20 in control logic, with 99.8% of lines and branches (``rtl/ring_bridge.sv`` 85 and 86 not
reached). The partition's whole sign-off in the first partition run of run record *Release 1.3
build* caught 29 of 30 and 18 of 20, with 100% of lines and branches. The survivors are those of
release 1.1 under new numbers:

- Top 22 is top 22 of release 1.1 (``scan_mode`` in a partition's reset synchronizer), top 107 is
  top 108 (``ring_read_ready`` without reset), top 108 is top 109 (ring state check of the
  acknowledge stuck at 1), and top 109 is top 110 (``~ring_in_valid`` dropped from the response start).
- Partition 1 is partition 1 (``cfg_req_q`` in the register clock gate's enable), partition 103 is
  partition 104 (``rec_read_q`` without reset), and partition 106 is partition 107 (``read_active``
  stuck at 1).

Three mutants fell in the mended logic and were caught: top 104 (``frame_long`` of the ring node stuck
at 1), and partition 14 and 23 (``delay_tie`` of the partition registers inverted, in the DELAY write
and at the flop).

Faults outside the draw
-----------------------

Two one-line faults that the draw does not hold have a test of their own. Each test passes on the
RTL as it stands and fails on a copy of the RTL with the fault, which a case in ``tests/cases``
applies from a patch (both cases run in ``make ci``).

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - result on the faulty copy
   * - ``capture_sequence.sv`` line 43 removed, so ``capture_incomplete`` keeps its value through
       ``rst_n``
     - ``test=reset_main`` aborts a capture, checks that ``STATUS`` and every ``CH_STATUS`` show
       the capture incomplete, pulses ``rst_n`` and requires both registers to read 0
     - ``STATUS`` reads 0x0008 and ``CH_STATUS`` of every channel 0x0004 after the reset,
       ``BENCH FAIL`` (``incomplete_reset.sh``)
   * - ``channel_equalizer.sv`` line 93 tests ``2 * j - 1 < EQ_TAPS``, so at odd ``EQ_TAPS`` the last
       group adds a product past the last tap
     - ``scripts/equalizer_taps.py`` runs ``tb/dpe_channel_taps_tb.sv`` on ``dpe_channel`` at each
       ``EQ_TAPS`` from 2 to 6 and compares ``out_data`` with the model
     - ``out_data`` differs from the model from the first outputs at ``EQ_TAPS`` 3 and 5 with both
       seeds, and the runs at 2, 4 and 6 pass (``equalizer_group.sh``)

At ``EQ_TAPS`` = 2, as built, the second fault leaves the function unchanged, since the one group
sums both products under either test. The top testbench sees only the built value, so the
equalizer check builds the partition alone with the parameter set. Verilator is two-state, and the
check gives every unknown value a random value of the seed (``--x-assign unique``,
``--x-initial unique``), so the product read past the end of the array shows as a wrong output. A
random value equal to the model's would pass unseen.

``signoff run signoff/elkins_dpe.toml --only lock,design,bench,mutants,coverage -j 6`` and the same
on ``dpe_channel``, with the testbench of ``afc146a``, passed at both levels with the counts of
release 1.3: 29 of 30 and 17 of 20 at the top, 29 of 30 and 18 of 20 in the partition, and the same
coverage. The whole sign-off in the ``make signoff`` of ``9ca141e`` gave the same counts at both
levels (run record *Release 1.3 build*, section *Sign-off with the testbench of afc146a*).
