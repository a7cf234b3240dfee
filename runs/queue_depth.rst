Queue depth from the first synthesis
====================================

The first synthesis of the whole RTL set the queue depth. We synthesized the
bank and the top at the slow corner with the kit's technology LEF, registers
kept and the lanes kept apart, once for each queue depth, changing only
``QUEUE_DEPTH`` in a scratch copy of the package. The top was synthesized with
the four banks as black boxes, so its count is its own logic. Counts include
the three SRAMs of a bank and the tie cells, and come before scan insertion.

.. list-table:: Cells against queue depth
   :header-rows: 1

   * - depth
     - bank
     - top
     - whole block
   * - 4
     - 13,551
     - 5,220
     - 59,424
   * - 5
     - 14,489
     - 5,180
     - 63,136
   * - 6
     - 15,474
     - 5,227
     - 67,123
   * - 7
     - 16,576
     - 5,244
     - 71,548
   * - 8
     - 17,547
     - 5,304
     - 75,492
   * - 12
     - 21,205
     - 5,202
     - 90,022

The top came out at about 5,200 cells against the estimate of 11,000, so no
depth meets both estimates. Depth 6 is nearest 15,000 a bank, and depth 7 is
nearest 71,000 in all. We chose 7:

- The whole block is the figure that the size estimate states first, and 7
  lands within 1% of it.
- The bank's placed utilization at depth 8 was 55.4% of its 1,400 x 960 um
  outline. Scaling its cell area by the cell count gives about 53.6% at depth 7
  and 52.4% at depth 6, both near the 53% target.
- The queue credit loop is 4 cycles (the bank returns a credit from S0), so
  every depth from 4 up sustains one request a cycle. The depth only sets how
  long a snoop burst the queue absorbs without stalling a core.

Nothing was added to reach a size. The bank is above its 15,000 estimate
because every register is voted in each lane, and each gated group compares
its own copy with the vote (about a third of the lane's cells).
