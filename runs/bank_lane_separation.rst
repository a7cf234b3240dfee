Bank: lane separation
=====================

The bank's placer mixes the three lanes' cells across the band between the
SRAM pin rows (``l2t_bank.png``). Since the three copies of a register feed
the same voters, timing-driven placement pulls them together, and one
particle that upsets adjacent cells could then upset two copies and defeat
the vote. ``make bank-check-lane-spacing`` (``scripts/check_lane_spacing.py``)
measures the gap between the cell outlines of the copies of each of the 550
lane registers. On the layout of b9 it fails:

::

   registers with two copies under 2 um: 179
   registers with two copies under 5 um: 292
   registers with two copies under 10 um: 367
   registers with two copies under 20 um: 461
   FAIL build/l2t_bank/6_detail.def: 550 registers in 3 lanes, the closest copies
   0.00 um apart (at least 10.0), 367 under, 0 incomplete []

Regions
-------

We first tried one placement region a lane at 4ca26aa (b10), from a copy of
the flow that was not committed:

- Lane 0 above the south-west SRAM and lane 1 above the south-east SRAM, each
  245 um tall, split at the gap between the two SRAMs, and lane 2 in the
  upper half of the band under the north SRAM, with 10 um between regions.
- Regions of the inclusive kind, so that buffers and the output voter could
  go anywhere, from global placement until before repair, as in the top.

Each region held its 5,377 lane cells, but every register feeds a voter in
each of the three lanes, so every voter input now crosses a region:

=====================================  ===========  ===========
figure                                 b9           b10
=====================================  ===========  ===========
placed half-perimeter wire length      0.90 m       1.82 m
global-route wire length               1.44 m       3.23 m
Metal3 usage                           30.5%        80.3%
global-route overflow                  21           67,446
setup and hold after the clock tree    met          met
=====================================  ===========  ===========

::

   [WARNING GRT-9012] 48% of the die asks for more than detailed routing can fill,
   up to 1211% near (648.0, 187.2) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The run stopped at global route. The bank routes signals on Metal2 to Metal4
only, and lane regions of this size need about twice its routing.

Columns
-------

Next (b11, again not committed) only the registers were held apart. After
the detail stage's incremental placement, each lane register moved to the
nearest free site in a 45 um column of its own lane, the lanes taking
columns in turn with 15 um gaps that only logic used. The registers stayed
locked through the later legalizations. The voters and other logic stayed
free. Two more changes were needed on the way to a routed bank:

- Write-data wires into the SRAMs grew long, and one ran along the SRAM's
  edge on Metal3 to a ratio of 215 against 200, where no diode fits behind
  the halo and the SRAM's own allowance leaves no bridge. A buffer in the
  row beside each SRAM input whose driver lay over 150 um away (33 to 37
  buffers) cured it, with 17 more nets bridged after detailed routing.
- The top was rebuilt on the new bank views.

===================================  ==========  ==========
figure                               b9          b11
===================================  ==========  ==========
closest copies of a register         0.00 um     15.36 um
registers with copies under 10 um    367         0
registers with copies under 20 um    461         106
global-route wire length             1.44 m      1.87 m
bank sign-off setup, hold            +0.404,     +0.297,
                                     +0.096      +0.130
top sign-off setup                   +0.571      +0.001 to +0.133
flat timing, func slow setup         +0.377      -0.090
===================================  ==========  ==========

The bank closed, but the top did not keep its margin. Its worst paths are
the ones that cross the die twice, the loss flag into bank 3's clamps and
back to the snoop unit, and bank 3's ``walk_ready`` into the walker at the
west end, and their slack moved between +0.001 and +0.133 ns in sign-off as
the bank views and the top's setup margin changed (0.1, then 0.35 ns; 0.6
overflowed the north strip). Flat timing with the kit's newer cell Liberty
read -0.090 ns on ``walk_ready``, whose lane reset synchronizers now sit
further from the pin. The layout keeps the mixed placement of b9 until those
two paths have margin, and the spacing stays open:

- ``make bank-check-lane-spacing`` fails on the present layout and is in
  neither CI nor the sign-off run. It passed on b11, and fails on b9 as
  shown above, so it was seen both ways.
- The next step is the column placement with the top's two cross-die paths
  fixed first, for example a copy of the loss flag beside each bank's clamps
  and ``walk_ready`` registered in the bank, which the frozen RTL does not
  allow without a reason on record.

Outcome
-------

The columns are now in the bank flow, after the top's two cross-die paths
were given a guard beside each bank (run record "Guards beside the banks and
lane columns"). The check now also counts the lanes' clock gates.
