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

Records:

- ``queue_depth.rst``: the first synthesis and the choice of the queue depth.
