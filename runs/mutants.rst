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
