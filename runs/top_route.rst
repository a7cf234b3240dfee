Top: north-strip congestion at global route
===========================================

The first global route of the placed top (run t1, commit f5afd14) overflowed
148 gcell edges, almost all on Metal3 in the north strip near x = 3150 um.
The congestion map and the placed picture showed three causes:

- The pins of cores 1 and 2 and their port logic were packed at the centre
  (x of about 2820 to 3430 um), together with the clock mux, so every crossbar
  bus to banks 0 and 3 ran through one window.
- Metal5, which carries the crossbar, was held back by the same 30% reserve as
  Metal4.
- Every remaining overflowed edge sat on a TopMetal1 strap column of the
  strips, where the via stacks down to the rails take about five Metal3 and
  Metal5 tracks in each gcell.

Fixes in the next run (t2): each core's pins keep to a 400 um window over the
middle of its bank, Metal5 reserves 10%, the stacks are minimum width and on
track, and the strips' strap pitch is doubled to 151.2 um. Metal3's reserve is
0.05, so the zero overflow rests on a small margin.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - router violations
     - setup WNS slow (ns)
     - hold WNS fast (ns)
   * - t1 (trial route of the placed top)
     - 148
     - not routed
     - +0.255 (placement, ideal clocks)
     - n/a
   * - t2 (routed, sign-off extraction)
     - 0
     - 0
     - +0.801
     - +0.117

A 20 ps setup miss seen by the first sign-off of t2 (walker to bank 3, weak
buffers with 1.5 ns edges) was removed by a 0.6 ns slew limit in the layout
SDC. Sign-off of t2 also failed LVS at the bank's edge, because the bank's
GDS was older than the LEF that the top was placed with; the fix is a
rebuild of both from one final database, which make signoff now does.
