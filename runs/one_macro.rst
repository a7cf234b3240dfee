One macro for both grades
=========================

Release 1.3 (commit d0673fc, release run r14) built each speed grade as a
layout of its own. The two tops had the same ports and pin groups, but 177
of 426 pins stood elsewhere within their groups, since the pin placer placed
each bit from each grade's own placement, so a chip could not swap one grade
for the other. The 120 MHz top, closed again with the grade's flow, ended at
+0.124 ns (e4, a configuration register into bank 3's ``inj_bit[2]`` through
5 mm of size-1 and size-2 repair buffers).

Release 1.4 lays out each level once, closed at 7.5 ns, and signs the same
layouts off at 8.333 ns and at 7.5 ns. The function is release 1.2's: the
frozen RTL, with the metal-only ECO of ``eco/`` made on the new base top.
The layout changes are the top's pins placed by design, a planned tree for
the top's block reset, a planned line for the net that sets the loss flags,
and 1.0 ns kept in hand in the layout on the guards' clamp-enable paths for
the ECO's vote. A planned clock trunk was tried and not kept.

Release 1.3 rebuilt
-------------------

A clean clone of d0673fc, with ``make bank-views top-eco-gds`` and ``make
GRADE=133 bank-views top-gds`` at THREADS 4, rebuilt r14's five final DEFs
byte for byte: b21's and b22's banks, t23's base top, e4's ECO'd top and
t24's grade top. Their GDS files have the same size and the same records but
for the library's and the cells' date stamps (BGNLIB and BGNSTR). Release
1.3 is therefore rebuilt by its own commit, and both its layouts leave the
build from release 1.4 on.

The bank
--------

The bank's flow is release 1.3's grade flow, so the bank laid out at 7.5 ns
is b22's, and its final DEF equals b22's byte for byte. Only its sign-off at
8.333 ns is new.

The top's layout
----------------

All three changes went into the base top at once, laid out at 7.5 ns from
the frozen RTL (run p1, commit 02e8a75, the flow's own figures on its
extraction after the repair on extracted routes).

- Pins. ``flow/top/pins.tcl`` places every port from the pin table of the
  specification ("Pins"). The check against the table passes on the
  floorplan and on the final DEF, and its self-test fails
  ``core2_req_data[7]`` moved by one pitch.
- Reset. The block reset's 372 pins had been reached through a chain of 41
  buffers, 164 in all, up to 6.01 ns after the mux at slow. The planned tree
  reaches them 7 buffers deep, 79 in all, 1.37 to 2.66 ns after the mux.
- Room for the ECO. On a base closed without room, the ECO'd top's worst
  path in the flow was a copy of bank 1's ``iso_q`` into the result FIFO's
  ``offer_q``, at +0.086 ns. With 0.8 ns kept in hand on the paths from the
  guards' clamp enables, the ECO'd top signed off at 7.5 ns with +0.146 ns
  (d1, a copy of bank 2's ``iso_q`` into the snoop unit's response gate),
  but flat timing, which reads the kit's slower Liberty and the banks' own
  wires on the top's clock, read that path at -0.023 ns. The layout now
  keeps 1.0 ns.
- Loss-flag set line. The gate that sets the four loss flags from
  ``tag_pwr_good`` drives them across up to 5 mm within a 4.0 ns bound.
  Repair buffered the net every 150 to 300 um against coupled noise, and
  bank 3's flag was reached in 1.9 ns in one layout and 3.7 ns (+0.145 ns)
  in the next, after the change of room alone. The detail stage now plans
  the net as a line of six ``sg13g2_buf_16`` along 4,120 um, and bank 3's
  flag has +1.466 ns in the flow.

The reset tree's leaves at first took the library's full fanout of 8, and
the ECO found no leaf with room for the copies' reset pins. The top's leaves
now drive 6.

Clock trunk trial
-----------------

Run k1 (commit 4e6066b) replaced the top levels of the tree by a trunk: a
spine buffer at x = 2,922 um, and arms of five ``sg13g2_buf_16`` stages,
each 2,717 um long, to the four domain clock gates and the west end. The
tree builder built the nets below the taps, the branches behind the top's
clock gates and behind a buffer for the registers that no gate serves, and a
last step added delay behind each group's root to meet the latest group.
Both runs on the same base, read from the flow's extraction at 7.5 ns:

=============================================  ==============  ==============
figure                                         tree (p1)       trunk (k1)
=============================================  ==============  ==============
tap arrivals at slow                           no taps         1.222 to 1.238
spread between taps, slow and fast             no taps         0.016, 0.012
insertion at slow                              4.306           3.952
skew of the top's registers at slow            0.665           0.998
port registers, farthest from their mean       0.401           0.418
worst setup slack                              +0.302          -0.450
``grant_loop``                                 +0.541          +0.417
``arbiter_in``                                 +0.705          +0.794
``result_loop``                                +0.564          +0.574
=============================================  ==============  ==============

All figures are in ns. The taps met the 0.1 ns bound that the specification
derives for them, but the tree builder balanced each net below them alone.
Before the delay step, the 89 groups' mean latencies ran from 2.31 to 4.49
ns at slow: the registers behind the clock gates came about 0.5 ns after the
ungated ones beside them, and the few south-strip registers of a tap, which
its tree reached through a channel between the banks, came last (3.72 to
4.49 ns). The delay step then hit its limit of 16 buffers in 82 of the 89
groups and left the top's registers 1.0 ns apart, and the delay behind each
clock gate moved the gate's own clock pin ahead of its group and cut into
its enable path (``snoop_req_valid`` into the snoop unit's input gate,
-0.380 ns). The trunk did not beat the tree on the loops or on the port
registers' spread, so commit 02e8a75 went back to the tree, and the trunk
stays in the history with these figures.
