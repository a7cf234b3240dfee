Bank: mutants that the vote hides
=================================

Sign-off's mutant check on ``l2t_bank`` (b3 and b4, and a run of the check
alone with the bench of 01bcb0d) caught 6 of 9 general and 7 of 13 control
mutants, against bars of 85% and 70%. The draw found only 9 and 13 mutants
that its proof could not show equal, because most of the bank is three
identical lanes. The same nine survived each time:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - at the bank's ports
   * - 69
     - lane 2's reset synchronizer: first stage never reset
     - none (proved equal)
   * - 79
     - lane 0's S1 register: clock gate input inverted
     - none (proved equal)
   * - 82
     - lane 0's reset synchronizer output stuck at 1
     - none (proved equal)
   * - 108
     - lane 2's reset synchronizer: second stage never reset
     - none (proved equal)
   * - 116
     - lane 0's reset synchronizer: test-mode input stuck at 1
     - none (proved equal)
   * - 119, 124, 149
     - one lane's ``repair_event`` (the status register's load) changed
     - none (proved equal)
   * - 92
     - lane 2's reset synchronizer: test-mode select inverted
     - ``walk_ready`` rises two edges late after a reset in test mode

Each change sits in one lane. The other two lanes outvote it, and the lane
reloads the voted value in the next cycle, so no bank port changes.

Sign-off's help says that its proof starts from zeros with latches and
instances cut out, clock gates aside. The lanes' clock gates are the kit's
``sg13g2_slgcp_1`` cell, instantiated in ``l2t_clock_gate``, and the run of
the check alone with sign-off 1.6d (at commit e643aae,
``build/signoff/mut_bank``) cut all 48 of them out of the proof as empty
boxes, as it does the SRAM. Its box file and the proof of mutant 119 read:

::

   mutants/boxes.v:72:  module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
   mutants/boxes.v:73:  endmodule
   proofs/proof119.log: Output 0 of miter "proof_proof_miter" was asserted in frame 4.
   proofs/proof119.log: Networks are not equivalent.

With the gate cut out, a change that reaches only one lane's gate inputs
is a difference in the proof, and the eight survivors below end the same way.
That run caught the same 6 of 9 general and 8 of 13 control mutants as b7.

Our own proof (``make lane-fault-proofs``) compares the bank's RTL with the
changed copy at the 65 port bits and the SRAM pins, with the clock gates
modelled, every flop starting at zero and every input free, the clocks,
resets, ``test_mode`` and ``scan_en`` among them. It proves the eight changes
equal, and finds the same changes in two lanes, and the change of 92, at
once (``make lane-fault-proofs-selftest``). Mutant 92 is a real difference
at a bank port, but in test mode the bank's reset follows the ``rst_n`` pin,
which also resets the sequencer and the walker, so ``walk_ready`` is not read
then and no port of the top shows it. A bench of the bank alone
(``tests/bank/l2t_bank_tb.sv``, ``make bank-bench``) checks that in test mode
``walk_ready`` rises with ``rst_n``, and sign-off runs it as an extra bench of
the bank. With it the check caught 92, and read 6 of 9 general and 8 of 13
control mutants in a run of the mutant check alone.

With the eight counted as equal, the check would read 6 of 6 general and 8 of
8 control mutants caught. The row stays open in ``signoff/pending`` with a
reason that starts with ``tool:``. Sign-off does not count an extra bench at
a release.

We ran the check again in release run r10 (b15, sign-off 1.6d), on the bank
with its lane columns. The draw, the eight survivors that the vote hides and
the verdict are the same, 6 of 9 general and 8 of 13 control mutants caught,
and ``mutants/boxes.v`` still lists the clock-gate cell as an empty box at
line 72.
