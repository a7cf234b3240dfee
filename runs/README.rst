Runs
====

One row for each run that reached a layout stage. Slack is the worst at the
slow corner for setup and at the fast corner for hold, in ns, from the flow's
own reports unless the row says sign-off. Overflow counts global-route edges
over capacity. Area is the standard-cell area in um2, without SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - cells
   * - b1
     - l2t_bank
     - f5afd14
     - placement, ideal clocks
     - +0.463
     - 0
     - -0.317 (slow, before hold repair)
     - n/a
     - n/a
     - n/a
     - 19,840 placed
   * - t1
     - l2t_top
     - f5afd14
     - placement, ideal clocks
     - +0.255
     - 0
     - +0.199 (ideal)
     - 148 (trial route)
     - n/a
     - 178,000
     - 8,411 placed
   * - b2
     - l2t_bank
     - 0dd0e8e
     - routed, sign-off
     - +0.536
     - 0
     - +0.063
     - 4 (adjusted capacity)
     - 0
     - 285,875
     - 21,418 placed
   * - b3
     - l2t_bank
     - f0b2d74
     - routed, whole sign-off from a clean clone
     - +0.404
     - 0
     - +0.096
     - 0
     - 0
     - 269,226
     - 20,132 placed
   * - t2
     - l2t_top
     - e1bff5c
     - routed, whole sign-off
     - +0.801
     - 0
     - +0.102
     - 0
     - 0
     - 221,333
     - 11,699 placed
   * - t3
     - l2t_top
     - f0b2d74
     - routed, whole sign-off from a clean clone
     - +0.806
     - 0
     - +0.048
     - 0
     - 0
     - 224,900
     - 5,217 synthesized
   * - b4
     - l2t_bank
     - 8133736
     - routed, whole sign-off from a clean clone (same layout as b3)
     - +0.404
     - 0
     - +0.096
     - 0
     - 0
     - 269,226
     - 16,594 synthesized
   * - t4
     - l2t_top
     - 8133736
     - routed, whole sign-off from a clean clone, VDD straps in the channels
     - +0.284
     - 0
     - +0.052
     - 0
     - 0
     - 222,930
     - 5,217 synthesized
   * - t5
     - l2t_top
     - 0066a4e
     - routed, flow reports and flat timing, input hold margin 0.1 ns
     - +0.917
     - 0
     - +0.098
     - 0
     - n/a
     - 223,413 movable
     - 5,217 synthesized

   * - b6
     - l2t_bank
     - f648704
     - routed, whole ``make signoff`` from a clean clone (layout as b3)
     - +0.404
     - 0
     - +0.096
     - 0
     - 0
     - 269,226
     - 16,594 synthesized
   * - t6
     - l2t_top
     - f648704
     - routed, whole ``make signoff`` from a clean clone (layout as t5)
     - +0.182
     - 0
     - +0.108
     - 0
     - 0
     - 224,897
     - 5,217 synthesized
   * - b7
     - l2t_bank
     - 29143d8
     - sign-off of the b6 layout with the bank's own bench and the resultport run
     - +0.404
     - 0
     - +0.096
     - 0
     - 0
     - 269,226
     - 16,594 synthesized
   * - t7
     - l2t_top
     - 29143d8
     - sign-off of the t6 layout with the resultport run and the FIFO depth check; still running when these figures were written
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,217 synthesized

Records:

- ``queue_depth.rst``: the first synthesis and the choice of the queue depth.
- ``top_route.rst``: north-strip congestion at the top's global route, t1 to t2.
- ``bench_simulator.rst``: the bench in sign-off's simulator, and the mutants.
- ``top_ir.rst``: static drop on the top's VDD, a tap placement that made it
  worse, and the channel straps that brought it from 1.136% to 0.45% (t4).
- ``flat_timing.rst``: the flat hold miss of t4 in shift and its repair (t5).
- ``bank_mutants.rst``: the bank's surviving mutants, the proofs that eight
  of them change no bank port, and the bank's own bench that caught the ninth.
- ``signoff.csv``: the figures recorded with ``--record``, the bank's by b7
  and the top's by t6, which later runs are compared with.
- ``l2t_bank.png``: the routed bank of b3 (signal metal and the top rails).

Sign-off verdicts: b6 and b7 ended SIGNOFF OPEN, with 27 checks passed and
only the mutants open (the ``tool:`` row of ``signoff/pending``). t6 ended
SIGNOFF OPEN, with 29 checks passed and only levels open, since the bank's
run is not PASS. In the same ``make signoff`` all eight steps passed: the
netlist runs, the review runs, flat timing and the figures. t7 had passed
every check it had finished (lock to power) when this table was written.
Earlier, b3 ended SIGNOFF FAIL on mutants, gatesim and record, and t3 on ir
(VDD), levels and record. Excerpt of b7:

::

   PASS  slack        42 of 42 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      0 of 2 items passed
           fail all: 66.667 % (at least 85), 6 of 9 caught
           fail control: 61.538 % (at least 70), 8 of 13 caught
   SIGNOFF OPEN l2t_bank (not signed off): 27 passed; open: mutants

Excerpt of t6:

::

   PASS  slack        69 of 69 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN l2t_top (not signed off): 29 passed; open: levels
