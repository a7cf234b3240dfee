Integration notes
=================

vikingite-l2t is delivered as the hardened block ``l2t_top``, 6,000 x 1,200 um,
which holds four placements of the hardened bank ``l2t_bank``. It sits between
the four cores on its north edge and the four L2 data arrays on its south edge,
with the system bus snoop port, the power board and test on its west edge. The
ports and their fields are given in the Interface, and the structure and timing
behind them in the Specification.

Release 1.6 is one hard macro for two speed grades (Specification, "Speed
grades"): ``clk`` at 8.333 ns (120 MHz) or at 7.5 ns (133 MHz). The layout,
closed at 7.5 ns, and its views and timing models are the same for both, and
each grade has its own set of mode constraints, ``l2t_top_120.*.sdc`` or
``l2t_top_133.*.sdc``. Release 1.6 keeps the function, floorplan, pins and
layouts of release 1.5, which added decap cells in the free sites of both
levels to release 1.4, and hands off a corrected UPF. Both levels carry
spare cells, and a metal-only ECO on
the routed top votes each guard's clamp enables (run record "Spare cells and
the ECO of the guards' clamp enables"). The top that is handed off is the
ECO'd one, signed off as ``l2t_top_eco`` at 120 MHz and as ``l2t_top_133``
at 133 MHz.

Every layout and sign-off figure below comes from the release run r16 at
commit 4f195b1 (release 1.5), one ``make signoff`` for both grades. The
release run r17 at commit 7fd3c81 rebuilt the same final DEFs of the bank,
the base top and the ECO'd top byte for byte and recorded the same sign-off
figures. b29 and b30 are the
bank's sign-offs at 120 and 133 MHz, t29 the base top's at 120 MHz, and e10
and e11 the ECO'd top's at 120 and 133 MHz. Every figure of the top is e10's
or e11's unless another run is named. Build files named below are those of
r16 under ``build/``, the ECO'd top's in ``build/l2t_top_eco/`` and the
sign-off runs in ``build/signoff/``. Sections give the 120 MHz figures first
and the 133 MHz figures after them where they differ. The block is not
signed off, and `Open items`_ says why.

Outline
-------

.. list-table::
   :header-rows: 1

   * - part
     - x (um)
     - y (um)
   * - die
     - 0 to 6,000
     - 0 to 1,200
   * - rows
     - 20.16 to 5,979.84
     - 22.68 to 1,179.36
   * - bank b (``u_bank0`` to ``u_bank3``)
     - from 300 + 1,420.32 b, 1,400.16 wide
     - 83.16 to 1,043.28
   * - channels between banks
     - 20.16 wide
     - 83.16 to 1,043.28
   * - west end
     - up to 300
     - every row
   * - north strip
     - east of the west end
     - 1,043.28 to 1,179.36
   * - south strip
     - east of the west end
     - 22.68 to 83.16

The positions are those of r16's final DEF of the ECO'd top
(``build/l2t_top_eco/final/l2t_top.def``), and they hold at both periods,
since both grades sign off that one layout. The die, the rows and the bank
positions are the same as in releases 1.4, 1.3 and 1.2. The top's cells,
its spare cells among them, sit in the west end and the two strips, and the
channels hold none (r16's ``build/figures/figures.txt``). The last bank ends
at x = 5,961.12.

Pins
----

Every pin has a fixed place, given by the pin table of the specification
("Pins") and held to it by the pin check on the floorplan and the final
layout. The places are kept from release 1.4 on.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position (um)
   * - north
     - ``core0_*``
     - 63
     - Metal2
     - x = 821.76 to 1,178.88
   * - north
     - ``core1_*``
     - 63
     - Metal2
     - x = 2,242.08 to 2,599.20
   * - north
     - ``core2_*``
     - 63
     - Metal2
     - x = 3,662.40 to 4,019.52
   * - north
     - ``core3_*``
     - 63
     - Metal2
     - x = 5,082.72 to 5,439.84
   * - north
     - ``clk``
     - 1
     - Metal2
     - x = 3,000.00
   * - south
     - ``darray0_cmd_*``
     - 17
     - Metal2
     - x = 908.16 to 1,092.48
   * - south
     - ``darray1_cmd_*``
     - 17
     - Metal2
     - x = 2,328.48 to 2,512.80
   * - south
     - ``darray2_cmd_*``
     - 17
     - Metal2
     - x = 3,748.80 to 3,933.12
   * - south
     - ``darray3_cmd_*``
     - 17
     - Metal2
     - x = 5,169.12 to 5,353.44
   * - west
     - ``snoop_req_*``, ``snoop_rsp_*``
     - 55
     - Metal3
     - y = 1,088.64 down to 771.12
   * - west
     - ``tag_pwr_good``, ``tag_pwr_off_req``, ``tag_pwr_off_ack``,
       ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``
     - 7
     - Metal3
     - y = 637.56 down to 602.28, in this order
   * - west
     - ``scan_in[0:19]``, ``scan_out[0:19]``
     - 40
     - Metal3
     - y = 434.70 down to 205.38, in this order
   * - east
     - none
     - 0
     -
     -

That is 253 pins on the north edge, 68 on the south and 102 on the west.
Within a group the bits stand in the order of the ports' declaration, a bus
in ascending bit order, westmost or northmost first, on a pitch of 5.76 um
for the core groups, 11.52 um for the command groups and 5.88 um on the west
edge. North and south pins are 0.2 x 0.72 um at the die edge, west pins
0.72 x 0.2 um. The ECO moved no pin (e10's ``frozen`` check), and every
pin of r16's final DEF stands where it stood in r15's.

Release 1.4's pins differ from both of release 1.3's layouts, whose pin
placer put each bit within its group from the grade's own placement (177 of
426 pins stood elsewhere between its two grades). A chip built on a release
1.3 abstract must take its pins again from release 1.4's (`Hand-off views`_).
From release 1.4 on, a layout change leaves every pin where the table puts
it, and the pin check fails a layout that moves one.

Routing over the block
----------------------

The top routes its signals on Metal2 to Metal5 and the bank on Metal2 to
Metal4. Neither routes a signal on Metal1, TopMetal1 or TopMetal2 (the
``wire_length_*_um`` figures of e10 in
``build/signoff/l2t_top_eco/report.json`` and of b29 in
``build/signoff/l2t_bank/report.json``). The routing is the same at both
periods, and e11 and b30 give the same figures. The top's final DEF shows
these layers in use:

.. list-table::
   :header-rows: 1

   * - layer
     - over the banks
     - over the strips, the west end and the channels
   * - Metal1
     - the bank's cell rails
     - the top's cell rails, no signal
   * - Metal2 to Metal4
     - the bank's signals
     - the top's signals (126, 857 and 179 mm of wire in e10), and the via
       stacks from the rails to TopMetal1
   * - Metal5
     - the bank's grid straps
     - the top's signals (897 mm in e10), most of them along the north strip
   * - TopMetal1
     - the bank's grid straps, which are its supply pins
     - the top's VDD and VSS straps, 4 um wide and each every 151.2 um in
       the strips, four across the west end, and a 7 um VDD strap in each
       channel and east of bank 3
   * - TopMetal2
     - the top's straps
     - the top's straps

The bank's signals take 264, 596 and 327 mm on Metal2 to Metal4 (b29). The
top has 28 mm more on Metal3 than in r15 and 43 mm less on Metal5. It
routes no signal over a bank, and its wires in the channels are almost all
on Metal4 (49 mm, against 74 um on Metal5 and 28 um on Metal2, in r16's
final DEF).

TopMetal2 carries 39 straps, each 10 um wide, from x = 20.16 to 5,979.84. Over
the bank row VDD_TAG, VSS and VDD repeat every 87.81 um, 11 straps each. The
south strip holds one VDD and VSS pair and the north strip two. TopMetal2 is
clear only below y = 25.68 um, above y = 1,146.28 um, within 20.16 um of the
east and west edges, and in the 12 to 26.5 um gaps between straps.

The Metal5, TopMetal1 and TopMetal2 straps of r16's final top DEF are the
same as those of r15 and of both release 1.3 layouts (r14). No layer is free
over the block, and the abstract obstructs every layer over the whole
outline. The chip should route nothing across it. We have not checked chip
wires in the TopMetal2 gaps against the straps.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - volts
     - feeds
     - switched
   * - VDD
     - 1.2
     - the top: crossbar, snoop unit, walker, sequencer, clamps
     - never
   * - VDD_TAG
     - 1.2
     - the four banks and their twelve SRAMs
     - by the power board
   * - VSS
     - 0
     - both, one net joined in metal
     - never

- The block contains no power switch, no isolation cell, no level shifter and
  no retention. The board switches VDD_TAG. The block isolates the domain with
  clamps written in its RTL, and the UPF states the supplies, the domains
  PD_TOP and PD_TAG, their power states and the isolation strategies that
  name those clamps and the nets that enable them.
- The contents of the banks are lost when VDD_TAG is off. The block
  invalidates every set itself before it serves requests again.

Supply taps
~~~~~~~~~~~

Each rail enters at points on its own TopMetal2 straps, given in the top's
sign-off configuration (``[power]`` sources). The chip grid must connect at
every tap. Both grades' configurations (``l2t_top_eco`` and ``l2t_top_133``)
name the same taps, and the one abstract has its supply pins there.

.. list-table::
   :header-rows: 1

   * - rail
     - taps on TopMetal2, x (um)
     - y (um)
   * - VDD
     - 600, 1,800, 3,000, 4,200, 5,400
     - 1,111.28
   * - VDD_TAG
     - 600, 1,800, 3,000, 4,200, 5,400
     - 528.21
   * - VSS
     - 620, 1,820, 3,020, 4,220, 5,420
     - 558.21 and 1,141.28

Current at the taps
~~~~~~~~~~~~~~~~~~~

Sign-off measured 179.55 mW at 120 MHz over the peak workload's steady
window, the 3,000 cycles in which every bank and the snoop port are busy
each cycle with a repair per lookup (r16 e10,
``build/signoff/l2t_top_eco/report.json``, ``power_mw``). Of this,
157.15 mW is the four banks (``macro_power_mw``, 39.29 mW each from b29) on
VDD_TAG, and 22.40 mW the top's cells on VDD. The current of a rail is its
power over 1.2 V, as the static analysis draws it.

======== ========== ============== ==================
rail     power mW   current mA     at 1.25 times, mA
======== ========== ============== ==================
VDD      22.40      18.66          23.33
VDD_TAG  157.15     130.96         163.70
VSS      179.55     149.63         187.03
======== ========== ============== ==================

The share of each tap, in mA at the measured power, is the sum of the branch
currents that cross the edge of its 10 um pin in the solver's output
(``build/signoff/l2t_top_eco/ir/``), as ``make em-check`` adds them up. The
taps of one rail add up to the rail's current.

=================  ======  ======  ======  ======  ======
tap x (um)         600     1,800   3,000   4,200   5,400
=================  ======  ======  ======  ======  ======
VDD                3.77    4.21    4.32    3.70    2.61
VDD_TAG            24.90   23.87   24.65   27.44   30.09
VSS, y = 558.21    27.37   22.83   22.90   27.27   30.98
VSS, y = 1,141.28  4.31    3.53    3.80    3.41    3.17
=================  ======  ======  ======  ======  ======

(VSS taps sit 20 um east of the x given.)

At 133 MHz the same workload takes 199.49 mW over its window, since the
power grows with the clock (r16 e11, ``build/signoff/l2t_top_133/report.json``,
``power_mw``). Of this, 174.61 mW is the four banks (``macro_power_mw``,
43.65 mW each from b30) on VDD_TAG, and 24.88 mW the top's cells on VDD.

======== ========== ============== ==================
rail     power mW   current mA     at 1.25 times, mA
======== ========== ============== ==================
VDD      24.88      20.73          25.91
VDD_TAG  174.61     145.51         181.89
VSS      199.49     166.24         207.80
======== ========== ============== ==================

The taps share it so (``build/signoff/l2t_top_133/ir/``, mA at the measured
power):

=================  ======  ======  ======  ======  ======
tap x (um)         600     1,800   3,000   4,200   5,400
=================  ======  ======  ======  ======  ======
VDD                4.19    4.68    4.80    4.11    2.90
VDD_TAG            27.67   26.52   27.39   30.49   33.43
VSS, y = 558.21    30.41   25.36   25.45   30.30   34.42
VSS, y = 1,141.28  4.79    3.92    4.22    3.79    3.52
=================  ======  ======  ======  ======  ======

These currents are estimates. They are averages over the window, not
instantaneous peaks, and they come from power at the typical corner alone,
from a simulation without cell delays that leaves glitches out. The split
between taps holds every tap at the ideal rail voltage, and a chip grid with
its own resistance will share the current differently.

IR drop left to the chip
~~~~~~~~~~~~~~~~~~~~~~~~

The Specification ("IR drop") allows 2% of 1.2 V on each rail at 1.25 times
the peak workload's power, with the drops of all levels added. The block's own
drops at 1.25 times, bank and top summed, are those of r16's figures
(``build/figures/figures.txt``, from b29 and e10). The rest is left to the
chip grid, from its supply to the taps, at the currents above times 1.25.

========  ==================  =====  ====================  =====
rail      block at 1.25x, %   mV     left to the chip, %   mV
========  ==================  =====  ====================  =====
VDD       0.574               6.89   1.426                 17.1
VDD_TAG   0.305               3.66   1.695                 20.3
VSS       0.707               8.48   1.293                 15.5
========  ==================  =====  ====================  =====

At 133 MHz the block drops more, because its current is higher, and the
chip is left less (``build/grade_133/figures/figures.txt``, from b30 and
e11). The chip's share must then hold at the 133 MHz currents times 1.25.

========  ==================  =====  ====================  =====
rail      block at 1.25x, %   mV     left to the chip, %   mV
========  ==================  =====  ====================  =====
VDD       0.637               7.64   1.363                 16.4
VDD_TAG   0.339               4.07   1.661                 19.9
VSS       0.785               9.42   1.215                 14.6
========  ==================  =====  ====================  =====

The block's figures are static drops with every tap held at the ideal rail
voltage. They rest on typical power, and on the SRAM's abstract, since the
drop inside each SRAM is not counted. They are estimates too. The taps are
points on the block's own straps, which run the whole length of the block.
Sign-off counts the drop along the straps from each tap, but not the drop of
any current that the chip brings along them from the block's east and west
ends.

Supply at the taps
~~~~~~~~~~~~~~~~~~

The block is timed at 1.08 V, the slow corner, with every tap at the ideal
rail voltage. Its own static drop and the droop at a clock edge come on top,
so the chip must hold each rail at the taps at no less than 1.08 V plus
both. The droop is an estimate with stated assumptions (specification,
"Edge droop"), and so is the static drop, which rests on typical power.

=========================  ==============  ==============  ==========  ============  ===========  ==========
rails at the taps, 133     decap cells,    charge at the   droop       static drop,  static       least
MHz at 1.25 times          nF at slow      edge, pC        estimate,   the rail, mV  drop, VSS,   voltage at
                           1.2 V                           mV                        mV           the taps
=========================  ==============  ==============  ==========  ============  ===========  ==========
VDD_TAG to VSS (a bank)    1.474           98.6            61.6        4.07          9.42         1.155 V
VDD to VSS (the top)       3.022           113.3           67.7        7.64          9.42         1.165 V
=========================  ==============  ==============  ==========  ============  ===========  ==========

At 120 MHz the static drops are lower (``build/figures/figures.txt``) and
the droop the same, so the least voltages are 1.154 V and 1.163 V. The
charge at the edge is that of the rows' logic, the droop the worst region's
(the whole bank, the top's north strip), from ``make edge-droop`` on r16.
The figures add the VSS drop to each rail's own, since the cells see the
difference.

The chip's regulation, package and grid must fit between 1.2 V and these
figures at 1.25 times the 133 MHz grade's currents above, which leaves them
45 mV on VDD_TAG and 35 mV on VDD. The SRAMs' own draw is not in the droop. Taken whole at the
clock edge against the bank's decap cells it would raise the bank's figure
to 147.8 mV, more than the whole window, so the chip's power analysis should
supply the SRAMs' current through the chip grid and the banks' supply pins,
with the SRAM vendor's current profile where it has one. The decoupling is
the decap cells alone, as measured. The cells' own capacitance between the
rails, the SRAMs' and the wells' are in no view, so each rail's total
capacitance is larger than the table's, which is a lower bound.

Current density at the taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tap's current, at 1.25 times the 133 MHz grade's peak power, over the
10 um width of the TopMetal2 strap under it, against the kit's TopMetal2
limit derated to 125 C (9.33 mA/um, specification, "Electromigration"). The
figure takes the tap's whole current as arriving from one side, which the
strap does not do, since each tap feeds both ways.

========  =================  =====  =====  =====  =====  =====  ===========
rail      y (um)             600    1,800  3,000  4,200  5,400  limit, mA
========  =================  =====  =====  =====  =====  =====  ===========
VDD       1,111.28           5.24   5.85   6.00   5.14   3.62   93.3
VDD_TAG   528.21             34.59  33.15  34.24  38.11  41.79  93.3
VSS       558.21             38.01  31.70  31.81  37.88  43.03  93.3
VSS       1,141.28           5.98   4.90   5.28   4.73   4.40   93.3
========  =================  =====  =====  =====  =====  =====  ===========

The figures are mA at 1.25 times the 133 MHz grade's power, from ``make
em-check`` on r16 (``build/em/l2t_top.rpt``), with the VSS taps 20 um east of
the x given. The highest, VSS at x = 5,420 um, is 0.46 of the limit.

In-rush on VDD_TAG
~~~~~~~~~~~~~~~~~~

When the board switches VDD_TAG on, it charges the banks' decap cells with
the rest of the rail: 5.90 nF of decap cells in the four banks at the slow
corner (6.17 nF at typical), 7.1 nC at 1.2 V. The cells' and SRAMs' own
supply capacitance comes on top, so the board's switch must be sized for
more than this charge. VDD holds 3.02 nF of decap cells in the top's strips
and west end, which stay charged, since VDD is never switched.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - edge and place
     - use
   * - ``clk``
     - 120 MHz (8.333 ns) or 133 MHz (7.5 ns)
     - north, x = 3,000.00
     - functional clock
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - west, y = 614.04
     - scan shift clock, asynchronous to ``clk``

A clock mux at the north centre, selected by ``test_mode``, drives the top's
tree and the four domain clock gates, which drive the banks' own trees. The
chip's tree must balance the block's insertion delay, the mean clock arrival
at the block's port registers (midway between early and late) measured from
the pin. One layout serves both grades, so the figures hold at both:

=============  ===========  ========  ============  ========
clock          mode         slow ns   typical ns    fast ns
=============  ===========  ========  ============  ========
``clk``        func         3.823     2.429         1.655
``clk``        func_iso     3.826     2.431         1.657
``scan_clk``   scan_shift   5.131     3.201         2.124
=============  ===========  ========  ============  ========

These are r16's ``clock_arrival_<clock>_<mode>_<corner>_ns`` figures, the
same in e10's and e11's ``report.json``. Their ``clock_latency_ns``, 5.131 ns,
is the largest of them, that of ``scan_clk`` at slow. The port registers
spread at most 0.336 ns (slow), 0.235 ns (typical) and 0.165 ns (fast) about
the mean, in every mode (``clocks`` check, ``port_skew`` items), and sign-off
has already timed that spread inside the block.

The insertion delay of ``clk`` at slow rose by 0.492 ns from r15's 3.331 ns.
The top's synthesis and placement read the bank's new views, and from the
changed placement the clock tree builder made a tree 24 levels deep against
20 in r15, already at the clock tree stage, before any decap cell is placed.
A chip tree balanced for release 1.4 must therefore be balanced again. The figure is now 0.100 ns above that of
release 1.3's 120 MHz top and 0.407 ns below its 133 MHz top's.

The insertion delay of ``clk`` changes by 2.2 ns between the fast and slow
corners, and the chip's tree to the registers that meet the block's ports
must track it. Any skew between those registers and the block's mean
arrival comes out of the port budgets below.

Port timing
-----------

The budgets are the time that the chip may use outside the block. They count
from the mean clock arrival at the block's port registers (Specification,
"Budgets", "Ports"), and every port has a register at the block boundary.
Sign-off timed them in r16 (e10 at 8.333 ns and e11 at 7.5 ns) with 5% OCV
derates, 0.25 ns setup and 0.05 ns hold uncertainty, inputs driven by an
``sg13g2_buf_4`` and outputs into 10 fF, at the slow, typical and fast
corners. The budgets in ns are the same in both grades (Specification,
"Speed grades"), so at 133 MHz the block's side of every port has 0.833 ns
less.

.. list-table::
   :header-rows: 1

   * - ports
     - func and func_iso, ns
     - scan_shift, ns
   * - ``core<c>_req_valid``, ``core<c>_req_data``
     - 3.3 in
     - 10 in
   * - ``core<c>_req_ready``, ``core<c>_rsp_*``
     - 3.3 out
     - 10 out
   * - ``snoop_req_valid``, ``snoop_req_data``
     - 4.5 in
     - 10 in
   * - ``snoop_req_ready``, ``snoop_rsp_*``
     - 4.5 out
     - 10 out
   * - ``darray<b>_cmd_*``
     - 3.8 out
     - 10 out
   * - ``tag_pwr_off_ack``
     - 3.3 out
     - 10 out
   * - ``scan_in``, ``scan_out``
     - 3.3 in and out (idle)
     - 10 in and out
   * - ``rst_n``
     - at most 4.0 from the pin, no hold check
     - at most 20.0 from the pin, no hold check
   * - ``tag_pwr_good``, ``tag_pwr_off_req``
     - at most 4.0 from the pin, no hold check
     - at most 4.0 from the pin, no hold check
   * - ``test_mode``, ``scan_en``
     - constant, not timed
     - constant, not timed

In func and func_iso the reference is the mean arrival of ``clk``, in
scan_shift that of ``scan_clk``. Every synchronous port has a hold budget of
0 ns. The constraints are those of each mode
(``constraints/l2t_top.<mode>.sdc``), and ``make handoff`` writes them with
their reference resolved on the final layout, once for each grade.

Every port meets its budget at both periods. The worst setup slack of each
port class at slow, in the functional mode, is that of ``make path-classes``
on the ECO'd top with sign-off's extraction (``build/path_classes/l2t_top.rpt``
from e10 and ``build/grade_133/path_classes/l2t_top.rpt`` from e11). One layout
serves both grades, so every class has exactly 0.833 ns less at 7.5 ns.

=====================  ==============================  ============  ==========
class                  worst path                      8.333 ns      7.5 ns
=====================  ==============================  ============  ==========
core in                ``core1_req_data[45]``          +1.366        +0.533
core out               ``core2_rsp_data[7]``           +2.121        +1.288
snoop in               ``snoop_req_data[29]``          +1.241        +0.408
snoop out              ``snoop_rsp_data[7]``           +2.037        +1.204
data-array out         ``darray2_cmd_data[9]``         +1.564        +0.731
power acknowledge      ``tag_pwr_off_ack``             +3.761        +2.928
scan in, into the top  ``scan_in[19]``                 +1.103        +0.270
=====================  ==============================  ============  ==========

Slacks are in ns. The worst core input has 0.463 ns less slack than in r15
and the worst snoop input 0.250 ns less. Sign-off's own worst items agree on
the inputs: ``scan_in[19]``, into the top's own chain, is the worst setup
item of the functional mode at slow, +1.098 ns in e10 and +0.265 ns in
e11. Sign-off's worst output item,
``darray2_cmd_data[9]``, reads +1.8815 ns in e10 and +1.0485 ns in e11, so
the class report reads the outputs up to 0.32 ns more pessimistically than
sign-off does, and the table keeps the lower figure. Output hold has at
least +0.234 ns at fast in both runs. ``rst_n``, ``tag_pwr_good`` and
``tag_pwr_off_req`` are timed by their bounds alone. The 4.0 ns bound from
``tag_pwr_good`` to bank 3's loss flag has +1.267 ns at slow in e10 and e11
alike, since it does not depend on the period.

``tag_pwr_off_ack`` comes from a register on ``clk``, and the board may read it
without a clock. No mode times a scan capture (``test_mode`` high with
``scan_en`` low). ``test_mode`` and ``scan_en`` should change only while the
clocks are stopped, since no path from them is timed.

The Liberty views of both levels keep one derate convention. The setup and
hold checks at the inputs already hold sign-off's 5% OCV derates, and the
chip adds none to them. The clock-to-output arcs hold none, and the chip's
own 5% cell derate applies to them once, as the top's does to the bank's
views. The clock tree arcs give the insertion delay without derate. Read so,
r16's views of the ECO'd top agree with its layout within 66 ps at every port
at slow, 34 ps at typical and 21 ps at fast, and the bank's views with the
bank's layout within 57 ps (``make top-view-compare`` and ``make
bank-view-compare``, ``build/view_compare/`` at 8.333 ns and
``build/grade_133/view_compare/`` at 7.5 ns, by the method of the run record
"Timing views: one derate convention at both levels"). The differences are
the same at both periods. Without the chip's derate, the top's clock-to-output
arcs read a median 0.234 ns optimistic at slow, 0.154 ns at typical and
0.108 ns at fast.

Resets
------

- ``rst_n`` is low-active and asserts asynchronously. It must be low for at
  least 4 ``clk`` cycles with ``clk`` running (Specification, "Block reset
  minimum length"). The release is synchronized by two flops in the west end.
- After the release the block waits for ``tag_pwr_good``, then resets and
  invalidates the banks, and only then opens the core ports.
  ``snoop_req_ready`` rises at the third ``clk`` edge after ``rst_n`` rises,
  and until the core ports open every snoop is answered with the miss code.
- The banks' resets are the domain reset, which the power sequencer drives
  and the chip never sees. It is held from the 13th cycle of ISOLATE to the
  end of RESET, and RESET holds it for RESET_CYCLES = 16 cycles with the rail
  up and the domain clock running (Specification, "Domain reset minimum
  length").
- In test mode ``rst_n`` drives every internal reset directly, the bank
  resets among them.

Inside the top the synchronized reset reaches the base top's 372 reset pins
through a planned tree (Specification, "Top reset tree"). In r16 the tree is
8 levels deep with 80 buffers, and its pins see the release 1.68 to 2.76 ns
after the mux at slow on the flow's extraction
(``build/l2t_top/reports/10_reset_trees.rpt``). In r15 it was 6 levels deep
with 78 buffers, and the release arrived 1.31 to 2.79 ns after the mux. The
ECO moves no buffer, and it joins the reset pins of the clamp enables' copies
to the tree's leaves beside them.
The release has +3.644 ns of recovery slack at slow in e10 and +2.811 ns in
e11, and removal has +0.878 ns at fast in both.

Power-board handshake
---------------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - use
   * - ``tag_pwr_good``
     - in
     - VDD_TAG is within its operating range
   * - ``tag_pwr_off_req``
     - in
     - level, the board asks for a planned power-down
   * - ``tag_pwr_off_ack``
     - out
     - the domain is safe to switch off

Both inputs are asynchronous and pass two-flop synchronizers in the west end.

Planned power-down and restore:

1. The board raises ``tag_pwr_off_req`` and holds it.
2. The block stops accepting core requests, completes those it has, writes
   back every modified line through the data-array command ports, closes the
   clamps, resets the banks and raises ``tag_pwr_off_ack``. Without snoops
   the flush walk alone takes 1,024 cycles, and under a continuous snoop
   stream up to about 2,048 (Specification, "FLUSH"). In r16's bench
   (e10, ``build/signoff/l2t_top_eco/bench``, runs ``powerdown``, ``loss`` and
   ``resets``) six power-downs took 1,061 to 1,574 cycles from the request to
   the acknowledge, the longest with 3,959 write-backs and 418 snoop hits.
   e11's bench at 133 MHz gives the same six counts.
3. The board may switch VDD_TAG off only while ``tag_pwr_off_ack`` is high. It
   lowers ``tag_pwr_good`` when the rail leaves its range, and the block
   lowers the acknowledge.
4. The board lowers ``tag_pwr_off_req`` no later than it raises
   ``tag_pwr_good`` again. A request still high when the block returns to
   RUN starts a new power-down. The board may also withdraw the request while
   the acknowledge is high without switching the rail, and the block then
   restores the domain in the same way.
5. Once the synchronized ``tag_pwr_good`` has been high for 16 cycles, the
   block holds the banks in reset for 16 cycles, runs the invalidate walk in
   INIT, about 530 cycles, and returns to RUN (Specification, "Power
   sequence"). With the two synchronizer cycles that adds up to about 560
   cycles (4.7 us, or 4.2 us at 133 MHz) from the rise of ``tag_pwr_good``.

The sequence, its pins and its cycle counts are the same in both grades,
since they run the same sequencer. Only the times in us scale with ``clk``.

The Specification gives no shortest off time, and the sequencer needs none.
How long the rail must stay off to clear a latch-up is for the board to set.

Outputs while the domain is isolated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ISOLATE until RUN the ports read as follows (Specification, "Ports
during reset" and "Clamps"):

.. list-table::
   :header-rows: 1

   * - port
     - value
   * - ``core<c>_req_ready``
     - low, from DRAIN on
   * - ``core<c>_rsp_valid``, ``core<c>_rsp_data``
     - 0
   * - ``darray<b>_cmd_valid``, ``darray<b>_cmd_data``
     - 0
   * - ``snoop_req_ready``
     - accepts packets
   * - ``snoop_rsp_*``
     - every packet is answered 8 cycles after acceptance. A snoop accepted
       from ISOLATE on gets the miss code 0x00 without a lookup, an invalid
       packet 0x80, and configuration packets are answered as in RUN
   * - ``tag_pwr_off_ack``
     - high in OFF only
   * - ``scan_out``
     - 0 outside test mode

Inside the block every bank output passes an AND gate to 0, except the bank's
idle flag, which an OR gate holds at 1. The clamped snoop response of a bank is
therefore the miss code. ``test_mode`` holds every clamp open.

Unplanned loss
~~~~~~~~~~~~~~

Any fall of ``tag_pwr_good`` outside the planned sequence is taken as a loss
of the rail, such as a latch-up. It sets the loss flag without a clock, which
closes the clamps at once. Each bank keeps its own copy of the flag beside
its clamps, and the pin reaches all four within 4.0 ns. A pulse too short to
set every copy still counts as a loss, and from the first copy that is set
no bank output reaches a port. The block then drops the core requests in flight,
sets the lost-contents flag (SEQ_STATUS bit 3) and restores the domain when
``tag_pwr_good`` returns. A short low pulse is handled the same way, and
``tag_pwr_good`` should therefore come from a filtered rail monitor.

After a loss in RUN, DRAIN, FLUSH, ISOLATE or INIT the sequencer passes
through OFF for one cycle (RTL of the power sequencer). ``tag_pwr_off_ack`` is
then high for one ``clk`` cycle even with no request. The board should act on
the acknowledge only while its request is high.

Scan
----

There are 20 chains. No chain leaves its level, and none crosses between the
domains. The lengths are those of r16's layout
(``build/l2t_bank/reports/scan_chains.rpt`` and
``build/l2t_top/reports/scan_chains.rpt``), traced and shifted on the routed netlists of the bank and
the base top (``build/netlist_sims/scan_top/sim.log``: "TOP SCAN PASS: 20
chains, every bit checked"). The spare flops are on the chains, 18 in each
bank and 52 in the top (``build/netlist_sims/scan_bank/chains.json`` and
``build/netlist_sims/scan_top/chains.json``).

=============  ==========================  ==============================
chains         ``scan_in``, ``scan_out``   flops a chain
=============  ==========================  ==============================
bank b, 4      bits 4b+3 to 4b             417
top, 4         bits 19 to 16               451
=============  ==========================  ==============================

The same lengths trace and shift on the ECO'd top's netlist, which is handed
off (``build/netlist_sims_eco/scan_top/sim.log``: "TOP SCAN PASS: 20 chains,
every bit checked"). The spare flops that the ECO took keep their places on
the chains. The chains, pins, modes and settings below are the same in both
grades, and the 133 MHz checks shift the same netlists with the same result
(``build/grade_133/netlist_sims/`` and ``build/grade_133/netlist_sims_eco/``).

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``scan_clk``
     - shift clock, 25 MHz. A shift of the longest chain takes 451 x 40 ns =
       18.0 us
   * - ``test_mode``
     - static for the whole test. It selects ``scan_clk`` at the clock mux,
       holds the domain clock gates on, opens the clamps, takes every reset
       from ``rst_n`` and turns off the loss flag's asynchronous set
   * - ``scan_en``
     - shift enable, also the test enable of every other clock gate
   * - ``scan_in[19:0]``
     - chain inputs
   * - ``scan_out[19:0]``
     - chain outputs, held at 0 by an AND gate with ``test_mode`` outside
       test mode

Scanning the banks needs VDD_TAG on. ``test_mode`` must stay low while VDD_TAG
is off, because it opens every clamp of the banks' outputs; the UPF makes that
state illegal. The shift simulation held ``test_mode``, ``scan_en``, ``rst_n``
and ``tag_pwr_good`` high and ``clk`` low, and no shift was simulated under
other settings. The SDC names the modes ``func``, ``func_iso`` (domain
isolated) and ``scan_shift``, and the clocks ``clk`` and ``scan_clk``.

What the cores and the bus must do
----------------------------------

- A core must take a result in every cycle in which ``core<c>_rsp_valid`` is
  high, because the result port has no ready.
- A core should keep the ids of its outstanding requests distinct. Results
  from different banks can return in either order, and the id is the only way
  to match them.
- A core must time out a request that gets no result. After an unplanned loss
  the requests in flight are dropped and are never answered, so a timed-out id
  can be reused at once. The timeout must exceed the longest latency in RUN,
  which is a few hundred cycles when all four cores and a snoop stream load
  one bank (an estimate). We suggest 4,096 cycles.
- After an unplanned loss the lost-contents flag is set. The tags of modified
  lines were lost with the rail, so the data arrays can hold modified data
  that nothing refers to any more. The system must treat the L2 contents as
  lost and clear the flag by writing 1 to it.
- The snoop port can drop ``snoop_req_ready`` for single cycles to give the
  walker and starving queues an issue slot, and during the flush walk it
  accepts in every other cycle at most. Every accepted packet is answered
  exactly 8 cycles later, in acceptance order.
- An upset of a single flop of the top can lose a result, drop a data-array
  command or answer a snoop hit as a miss (`Single flops and their upsets`_).

What the data array must do
---------------------------

- Take a command in every cycle in which ``darray<b>_cmd_valid`` is high,
  because the port has no ready, and perform the commands of one port in the
  order they arrive. A bank gives them in lookup order, at most one a cycle.
- On a FILL with victim dirty, write the old line back before fetching the
  new one, and fetch the new line exclusively. Perform the FILL after any bus
  request that the bank looked up before it and that memory serves.
- On an EVICT with bit 0 (supply) set, supply the line to the bus request
  that waits for it, which the snoop hit in M found. An EVICT without it
  writes the line back. The bus request is served by that EVICT even when
  the FILL that brought the line in is still queued ahead of it.
- On a core READ, return the line as it stood at the READ's lookup.
- Hold a bus request that memory serves behind a queued write-back of the
  same line.
- A FILL does not carry the address of the line to fetch. The data array
  takes it from the core request that made the FILL, which the command's core
  field names.

Spare cells and the ECO
-----------------------

Both levels contain clusters of spare cells, so that a later fix needs new
metal only (Specification, "Spare cells"). A cluster is 21 cells. The bank
holds 9 clusters, 189 cells with 18 flops (0.93% of its cell area), and the
top 26, 546 cells with 52 flops (3.22%), in r16's final DEFs
(``build/figures/spare_cells.txt``). The ECO has taken 16 of the top's
spare flops, two for each voted register, and 36 remain free.

- Every spare cell is named ``spare_*`` in the netlist, the DEF and the GDS,
  and its tie nets ``spare_*_low<n>`` and ``spare_*_high<n>``. The inputs of
  the spare gates are tied and their outputs open, so a tool can take them
  for dead logic. The chip's flow must keep them, neither removing, resizing
  nor optimizing any of them.
- The spare flops are clocked by their level's free-running clock and sit on
  the scan chains (`Scan`_). Removing one breaks its chain.

The ECO on the routed base top makes each guard's clamp-enable registers
``iso_q`` and ``iso_ctl_q`` three copies with a two-of-three vote, built from
spare flops and gates (Specification, "Voted clamp enables"). Both grades take
it, since both sign off the one ECO'd layout. It is metal only. e10 counts 0
cells added, removed, resized or moved, and its frozen check finds no change
to the base layers, ports, pins, outline or clock tree. The ECO routed 102
nets again (``build/l2t_top_eco/logs/eco.log`` and
``build/l2t_top_eco/reports/eco_nets.txt``), while e10's own
``nets_rerouted`` figure counts 107, a difference that we have not traced.

The copies of each register stand at least 27.84 um apart
(``build/l2t_top_eco/reports/copy_spacing.rpt``). Copy 0 is the base
layout's register, and copies 1 and 2 are the spare flops that the copy map
(``build/l2t_top_eco/reports/eco_copies.txt``) names for it.

=====  ==============  ==============  ==========
bank   register        closest pair    apart, um
=====  ==============  ==============  ==========
0      ``iso_q``       0 and 1         49.32
0      ``iso_ctl_q``   1 and 2         28.32
1      ``iso_q``       0 and 1         39.36
1      ``iso_ctl_q``   1 and 2         28.32
2      ``iso_q``       0 and 1         40.02
2      ``iso_ctl_q``   1 and 2         27.84
3      ``iso_q``       1 and 2         28.32
3      ``iso_ctl_q``   1 and 2         28.32
=====  ==============  ==============  ==========

In normal operation the vote equals each copy, so the behaviour at the ports
is that of release 1.1, and one upset of a copy closes or opens no clamp. The
upset runs on the ECO'd netlist show this at both periods
(``build/eco_tests/netlist/sim.log`` and
``build/grade_133/eco_tests/netlist/sim.log``, each "VOTE UPSETS PASS: 192
cases, 24 copies in each of the 8 sequencer states").

Every hand-off view of the top comes from the ECO'd top
(``build/l2t_top_eco/final/``). Views of the base top must not be mixed with
them.

Single flops and their upsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some flops of the top that decide what leaves a port are still single. One
upset of each was simulated on the RTL of one bank in every sequencer state
(Specification, "Upsets in the guards"). Those that can change a port are:

.. list-table::
   :header-rows: 1

   * - flop
     - one upset, as seen at the ports
   * - blanking flop of the snoop response, one a bank
     - a snoop that hits a line in M is answered as a miss, while the EVICT
       with supply of the same lookup still leaves on the bank's command
       port
   * - blanking flop of a core result port, one a bank on each port
     - one result is lost and never answered
   * - blanking flop of a data-array command port, one a bank on each port
     - one command is dropped and never repeated
   * - loss-flag copy, one a guard
     - an unplanned loss (`Unplanned loss`_): the requests in flight are
       dropped and the domain is restored, and in some states the
       lost-contents flag is set although nothing was lost
   * - ``walk_ready_q``, one a guard
     - a power-down or restore takes longer, nothing is lost

There are 36 blanking flops. A vote of them needs 72 spare flops, more than
the 36 that the top has left after the ECO, so they stay single until the RTL
changes. The chip should
plan for these outcomes:

- A core must already time out a request that gets no result
  (`What the cores and the bus must do`_), which covers a lost result. A
  dropped FILL can leave a core request without its line, and the same
  timeout covers it.
- A dropped EVICT with supply leaves the bus request that waits for it
  unserved. The bus should time out such a request as the cores do theirs.
- After a snoop hit answered as a miss the bus takes the line from memory,
  whose copy of a line in M is out of date, and the data array is given an
  EVICT with supply for which no bus request waits. The data array should
  complete such a command without a waiting request. The block does not
  detect the stale data, and only a change of the RTL removes this case
  (Design review, row R32).

Hand-off views
--------------

``make handoff`` gathers the views in ``build/handoff/`` from the final
layouts of the bank and the ECO'd top. The layout views and timing models
serve both grades, and each grade has its own mode constraints, written on
the final layout at its period. The manifest names both grades with their
clock periods. The views are never committed. r17's folder holds 24 files and
the manifest, and each file's checksum in the manifest matches the file.

The two grades' ``scan_shift`` files are identical, since that mode clocks
only ``scan_clk`` at 40 ns. The manifest script checks ``clk`` at the
grade's period in ``func`` and ``func_iso`` and no ``clk`` in
``scan_shift``. The manifest says "commit 7fd3c81, run r17", with no local
change, since the figures that sign-off recorded equal those of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``l2t_top.gds``
     - the full stream of the handed-off ``l2t_top``, the ECO'd one, with
       the banks, the SRAMs and the kit's cells merged
   * - ``l2t_top.lef``
     - abstract of ``l2t_top``: outline, signal pins as in `Pins`_, every layer
       obstructed over the outline, and each supply pin a 10 um square on
       TopMetal2 at each of its taps
   * - ``l2t_top_slow.lib``, ``l2t_top_typ.lib``, ``l2t_top_fast.lib``
     - timing models of ``l2t_top`` in the functional mode, one a corner:
       slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C for
       the cells, with the kit's fast SRAM model at -55 C). They hold no input
       drivers. Their input checks hold the 5% OCV derates and their
       clock-to-output arcs none (see `Port timing`_)
   * - ``l2t_top.v``
     - netlist of ``l2t_top`` after layout and the ECO, with the banks as
       instances and the spare cells included
   * - ``l2t_top_slow_1p08V_125C.spef``, ``l2t_top_typ_1p20V_25C.spef``,
       ``l2t_top_fast_1p32V_m40C.spef``
     - the top's wires, one a corner, from sign-off's own extraction
   * - ``l2t_top_120.func.sdc``, ``l2t_top_120.func_iso.sdc``,
       ``l2t_top_120.scan_shift.sdc``
     - constraints of each mode at 120 MHz (``clk`` 8.333 ns), written on
       the final layout
   * - ``l2t_top_133.func.sdc``, ``l2t_top_133.func_iso.sdc``,
       ``l2t_top_133.scan_shift.sdc``
     - the same at 133 MHz (``clk`` 7.5 ns)
   * - ``l2t_bank.lef``, ``l2t_bank.v``, ``l2t_bank_<corner>.lib``,
       ``l2t_bank_<corner>.spef``
     - the bank's abstract, netlist, timing models and wires
   * - ``l2t.upf``
     - the power intent
   * - ``MANIFEST.txt``
     - the grades and clock periods, the commit and run that the views come
       from, and each file's level, kind, corner or grade and mode, and
       checksum

The SRAM's timing comes from the kit's Liberty at all three corners, and no
timing view rests on a typical-only model. The kit's extraction rules are
nominal only, and the slow and fast SPEF take their capacitance times 1.12
and 0.88, as sign-off does. The figures in this document that rest on
typical power or on the SRAM's abstract (tap currents and IR drop) are marked
as estimates where they are given.

Open items
----------

The block is not signed off. r16 and r17 end SIGNOFF OPEN in all five
configurations, each on the rows of ``signoff/pending`` alone, and every
other check passed (bank 28 in b29 and in b30, base top 29 in t29, ECO'd top
30 in e10 and in e11).

- Bank mutants, a ``tool:`` row. Sign-off's mutant proof treats the lanes'
  clock-gate cell ``sg13g2_slgcp_1`` as an empty box, like the SRAM. A fault
  in one lane that the vote hides at every bank port then survives. The bank
  catches 6 of 9 general and 8 of 13 control mutants, against 85% and 70%
  (b29, and the same in b30, b33 and b34). ``make lane-fault-proofs`` proves
  the other eight survivors equal to the bank at its ports and SRAM pins, and
  the bank's own bench catches the ninth (run record "Bank: mutants that the
  vote hides").
- The top's check of levels (t29, e10 and e11), which waits for the bank's
  PASS.

The release runs of sign-off on the bank (b31 and b32 in r16, b35 and b36 in
r17) end SIGNOFF FAIL on the same row alone, with 29 checks passed and 6 of
9 general and 7 of 13 control mutants caught at both periods. The release
runs of the three tops end SIGNOFF FAIL on the check of levels alone, since
the bank is not signed off (t30 and t32 with 30 checks passed, e12, e13,
e16 and e17 with 31 each).

The three copies of every sequential cell of a lane are held apart. In r16
the closest copies of the 566 sequential cells a lane lie 15.84 um apart, and
none within 10 um (``build/l2t_bank/reports/lane_spacing_final.rpt``, from
``make bank-check-lane-spacing-final``, which runs in CI and in ``make
signoff``). The figure holds at both periods, since both sign off the one
bank layout. The lanes' voters and other logic are not held apart
(Specification, "Separation of the copies").

Sign-off also leaves out some things that concern the chip. r16's final
DEFs hold no metal fill, and neither level's DRC checked density. Both are
left to the chip. The SRAMs are black boxes to DRC and LVS, as the kit
delivers them. Equivalence was proved with ``test_mode`` and ``scan_en`` at 0,
and the scan chains are covered by the shift simulation instead, which ran
on the netlists of the base top and the ECO'd top at both periods (`Scan`_).
