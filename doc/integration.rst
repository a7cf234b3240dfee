Integration notes
=================

vikingite-l2t is delivered as the hardened block ``l2t_top``, 6,000 x 1,200 um,
which holds four placements of the hardened bank ``l2t_bank``. It sits between
the four cores on its north edge and the four L2 data arrays on its south edge,
with the system bus snoop port, the power board and test on its west edge. The
ports and their fields are given in the Interface, and the structure and timing
behind them in the Specification.

Release 1.3 comes in two speed grades of the same block (Specification,
"Speed grades"):

- 120 MHz (``clk`` 8.333 ns), the product. Both levels carry spare cells, and
  a metal-only ECO on the routed top votes each guard's clamp enables (run
  record "Spare cells and the ECO of the guards' clamp enables"). The hand-off
  top is the ECO'd one (configuration ``l2t_top_eco``).
- 133 MHz (``clk`` 7.5 ns, ``make GRADE=133``). Its top is synthesized from
  the RTL with the ECO's patch applied, so it has no ECO stage and hands off
  its own top (configuration ``l2t_top_133``).

Every layout and sign-off figure below comes from the release run r14 at
commit d0673fc, one ``make signoff`` for each grade. At 120 MHz b21 is the
bank's sign-off, t23 the base top's and e4 the ECO'd top's, and every figure
of the top is e4's unless another run is named. At 133 MHz b22 is the bank's
sign-off and t24 the top's. Build files named below are those of r14 under
``build/``, the ECO'd top's in ``build/l2t_top_eco/`` and
``build/signoff/l2t_top_eco/``. Those of the 133 MHz grade are under
``build/grade_133/``, with its sign-off runs in
``build/signoff/l2t_bank_133/`` and ``build/signoff/l2t_top_133/``. Sections
give the 120 MHz figures first and the grade's after them. The block is not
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

The positions are those of r14's final DEF of the ECO'd top
(``build/l2t_top_eco/final/l2t_top.def``), the same as in release 1.2. The
133 MHz grade's final DEF (``build/grade_133/l2t_top/final/l2t_top.def``)
has the same die, rows and bank positions. The top's cells, its spare cells
among them, sit in the west end and the two strips, and the channels hold
none in either grade (r14's figures, ``build/figures/figures.txt`` and
``build/grade_133/figures/figures.txt``). The last bank ends at x = 5,961.12.

Pins
----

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
     - x = 1,050.24 to 1,199.04
   * - north
     - ``core1_*``
     - 63
     - Metal2
     - x = 2,471.04 to 2,619.84
   * - north
     - ``core2_*``
     - 63
     - Metal2
     - x = 3,642.24 to 3,791.04
   * - north
     - ``core3_*``
     - 63
     - Metal2
     - x = 5,063.04 to 5,211.84
   * - north
     - ``clk``
     - 1
     - Metal2
     - x = 3,000.00
   * - south
     - ``darray0_cmd_*``
     - 17
     - Metal2
     - x = 990.24 to 1,038.24
   * - south
     - ``darray1_cmd_*``
     - 17
     - Metal2
     - x = 2,394.24 to 2,437.44
   * - south
     - ``darray2_cmd_*``
     - 17
     - Metal2
     - x = 3,793.44 to 3,841.44
   * - south
     - ``darray3_cmd_*``
     - 17
     - Metal2
     - x = 5,173.44 to 5,240.64
   * - west
     - ``snoop_req_*``, ``snoop_rsp_*``
     - 55
     - Metal3
     - y = 946.68 to 1,102.08
   * - west
     - ``scan_en``, ``rst_n``, ``scan_clk``, ``tag_pwr_good``,
       ``tag_pwr_off_ack``, ``tag_pwr_off_req``, ``test_mode``
     - 7
     - Metal3
     - y = 667.38 to 679.98, in this order from the south
   * - west
     - ``scan_out[19:0]``, ``scan_in[15:0]``
     - 36
     - Metal3
     - y = 465.78 to 539.28
   * - west
     - ``scan_in[19:16]``
     - 4
     - Metal3
     - y = 100.38 to 106.68
   * - east
     - none
     - 0
     -
     -

That is 253 pins on the north edge, 68 on the south and 102 on the west, as
r14's final DEF of the ECO'd top places them. The ECO moved no pin (e4's
``frozen`` check, and the PINS sections of t23's and e4's final DEFs are the
same). Against release 1.2 (r12) the command ports' groups moved by up to
55.2 um, the snoop group starts 8.4 um further north, and pins changed places
within the core groups, whose ends stayed. Each core's group sits on the
north edge above its own bank, and each command port on the south edge
under its own bank. North and south pins are 0.2 x 0.72 um
(``clk`` 0.2 x 1.0 um) at the die edge, on a 2.4 um pitch within a group.
West pins are 0.72 x 0.2 um, on a 2.1 um pitch. ``clk`` is fixed at the
middle of the north edge, and the flow places the others within their groups,
so their exact places can change from one layout to the next.

Pins at 133 MHz
~~~~~~~~~~~~~~~

We compared the PINS sections of the two grades' final DEFs (r14 e4 against
r14 t24). Both hold the same 426 pins, each on the same edge and layer, with
the same size, direction and pitch, and the core groups, ``clk``, the seven
control pins and the 40 scan pins are where the table above puts them. The
pin plan is the same, but 177 pins stand elsewhere within their groups:

- 72 of the 252 core pins changed places within their groups, whose ends are
  the same,
- 66 of the 68 command port pins moved, and each group spans other x values,
- 39 of the 55 snoop pins moved, and the group starts further south.

The groups that differ are placed so at 133 MHz:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position at 133 MHz (um)
   * - south
     - ``darray0_cmd_*``
     - 17
     - Metal2
     - x = 1,014.24 to 1,055.04
   * - south
     - ``darray1_cmd_*``
     - 17
     - Metal2
     - x = 2,418.24 to 2,463.84
   * - south
     - ``darray2_cmd_*``
     - 17
     - Metal2
     - x = 3,776.64 to 3,827.04
   * - south
     - ``darray3_cmd_*``
     - 17
     - Metal2
     - x = 5,161.44 to 5,228.64
   * - west
     - ``snoop_req_*``, ``snoop_rsp_*``
     - 55
     - Metal3
     - y = 940.38 to 1,102.08

The chip must therefore take each pin's place from the abstract of the grade
that it builds with (`Hand-off views`_), and a route made to one grade's pins
does not fit the other's.

Routing over the block
----------------------

The top routes its signals on Metal2 to Metal5 and the bank on Metal2 to
Metal4. Neither routes a signal on Metal1, TopMetal1 or TopMetal2 (the
``wire_length_*_um`` figures of r14 in
``build/signoff/l2t_top_eco/report.json`` and
``build/signoff/l2t_bank/report.json``, and the same in t24 and b22). The
top's final DEF shows these layers in use:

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
     - the top's signals (127, 772 and 168 mm of wire in e4), and the via
       stacks from the rails to TopMetal1
   * - Metal5
     - the bank's grid straps
     - the top's signals (958 mm in e4), most of them along the north strip
   * - TopMetal1
     - the bank's grid straps, which are its supply pins
     - the top's VDD and VSS straps, 4 um wide and each every 151.2 um in
       the strips, four across the west end, and a 7 um VDD strap in each
       channel and east of bank 3
   * - TopMetal2
     - the top's straps
     - the top's straps

The top routes no signal over a bank, and its wires in the channels are almost
all on Metal4. At 133 MHz the top's signals take 129, 830 and 167 mm on
Metal2 to Metal4 and 891 mm on Metal5 (t24).

TopMetal2 carries 39 straps, each 10 um wide, from x = 20.16 to 5,979.84. Over
the bank row VDD_TAG, VSS and VDD repeat every 87.81 um, 11 straps each. The
south strip holds one VDD and VSS pair and the north strip two. TopMetal2 is
clear only below y = 25.68 um, above y = 1,146.28 um, within 20.16 um of the
east and west edges, and in the 12 to 26.5 um gaps between straps.

The Metal5, TopMetal1 and TopMetal2 straps of r14's two final top DEFs are
the same as each other and as r12's. No layer is therefore free over the
block, and the abstract obstructs every layer over the whole outline. The
chip should route nothing across it. We have not checked chip wires in the
TopMetal2 gaps against the straps.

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
  PD_TOP and PD_TAG and the isolation strategies that name those clamps.
- The contents of the banks are lost when VDD_TAG is off. The block
  invalidates every set itself before it serves requests again.

Supply taps
~~~~~~~~~~~

Each rail enters at points on its own TopMetal2 straps, given in the top's
sign-off configuration (``[power]`` sources). The chip grid must connect at
every tap. The taps are the same at 133 MHz (``l2t_top_133``), and so are the
supply pins of the two grades' abstracts.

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

Sign-off measured 178.66 mW over the peak workload's steady window, the 3,000
cycles in which every bank and the snoop port are busy each cycle with a
repair per lookup (r14 e4, ``build/signoff/l2t_top_eco/report.json``,
``power_mw``). Of this, 156.25 mW is the four banks (``macro_power_mw``,
39.06 mW each from b21) on VDD_TAG, and 22.41 mW the top's cells on VDD.
The current of a rail is its power over 1.2 V, as the static analysis draws
it.

======== ========== ============== ==================
rail     power mW   current mA     at 1.25 times, mA
======== ========== ============== ==================
VDD      22.41      18.67          23.34
VDD_TAG  156.25     130.21         162.76
VSS      178.66     148.89         186.11
======== ========== ============== ==================

The share of each tap, in mA at the measured power, is the sum of the branch
currents that leave it in the solver's output
(``build/signoff/l2t_top_eco/ir/``, ``VDD.current.csv``,
``VDD_TAG.current.csv`` and ``VSS.current.csv``). The taps of one rail add up
to the rail's current.

=================  ======  ======  ======  ======  ======
tap x (um)         600     1,800   3,000   4,200   5,400
=================  ======  ======  ======  ======  ======
VDD                3.79    4.17    4.47    3.73    2.52
VDD_TAG            24.76   23.73   24.51   27.29   29.91
VSS, y = 558.21    27.10   22.66   22.74   27.09   30.73
VSS, y = 1,141.28  4.38    3.52    4.05    3.54    3.06
=================  ======  ======  ======  ======  ======

(VSS taps sit 20 um east of the x given.)

At 133 MHz the same workload takes 199.18 mW over its window, since the
power grows with the clock (r14 t24, ``build/signoff/l2t_top_133/report.json``,
``power_mw``). Of this, 174.33 mW is the four banks (``macro_power_mw``,
43.58 mW each from b22) on VDD_TAG, and 24.86 mW the top's cells on VDD.

======== ========== ============== ==================
rail     power mW   current mA     at 1.25 times, mA
======== ========== ============== ==================
VDD      24.86      20.71          25.89
VDD_TAG  174.33     145.27         181.59
VSS      199.18     165.99         207.48
======== ========== ============== ==================

The taps share it so (``build/signoff/l2t_top_133/ir/``, mA at the measured
power):

=================  ======  ======  ======  ======  ======
tap x (um)         600     1,800   3,000   4,200   5,400
=================  ======  ======  ======  ======  ======
VDD                4.20    4.79    4.91    4.03    2.78
VDD_TAG            27.63   26.48   27.34   30.45   33.38
VSS, y = 558.21    30.40   25.34   25.41   30.25   34.34
VSS, y = 1,141.28  4.78    4.00    4.38    3.77    3.33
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
drops at 1.25 times, bank and top summed, are those of r14's figures
(``build/figures/figures.txt``, from b21 and e4), with the ECO'd top's share.
The rest is left to the chip grid, from its supply to the taps, at the
currents above times 1.25.

========  ==================  =====  ====================  =====
rail      block at 1.25x, %   mV     left to the chip, %   mV
========  ==================  =====  ====================  =====
VDD       0.636               7.63   1.364                 16.4
VDD_TAG   0.295               3.54   1.705                 20.5
VSS       0.817               9.80   1.183                 14.2
========  ==================  =====  ====================  =====

At 133 MHz the block drops more, because its current is higher, and the
chip is left less (``build/grade_133/figures/figures.txt``, from b22 and
t24). The chip's share must then hold at the 133 MHz currents times 1.25.

========  ==================  =====  ====================  =====
rail      block at 1.25x, %   mV     left to the chip, %   mV
========  ==================  =====  ====================  =====
VDD       0.678               8.14   1.322                 15.9
VDD_TAG   0.325               3.90   1.675                 20.1
VSS       0.935               11.22  1.065                 12.8
========  ==================  =====  ====================  =====

The block's figures are static drops with every tap held at the ideal rail
voltage. They rest on typical power, and on the SRAM's abstract, since the
drop inside each SRAM is not counted. They are estimates too. The taps are
points on the block's own straps, which run the whole length of the block.
Sign-off counts the drop along the straps from each tap, but not the drop of
any current that the chip brings along them from the block's east and west
ends.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - edge and place
     - use
   * - ``clk``
     - 120 MHz (8.333 ns), 133 MHz (7.5 ns) in the 133 MHz grade
     - north, x = 3,000.00
     - functional clock
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - west, y = 671.58
     - scan shift clock, asynchronous to ``clk``

A clock mux at the north centre, selected by ``test_mode``, drives the top's
tree and the four domain clock gates, which drive the banks' own trees. The
chip's tree must balance the block's insertion delay, the mean clock arrival
at the block's port registers (midway between early and late) measured from
the pin:

=============  ===========  ========  ============  ========
clock          mode         slow ns   typical ns    fast ns
=============  ===========  ========  ============  ========
``clk``        func         3.723     2.354         1.598
``clk``        func_iso     3.729     2.358         1.601
``scan_clk``   scan_shift   4.968     3.086         2.039
=============  ===========  ========  ============  ========

These are r14 e4's ``clock_arrival_<clock>_<mode>_<corner>_ns`` figures in
``build/signoff/l2t_top_eco/report.json``. Its ``clock_latency_ns``, 4.968 ns,
is the largest of them, that of ``scan_clk`` at slow. The port registers
spread at most 0.288 ns (slow), 0.176 ns (typical) and 0.104 ns (fast) about
the mean, in every mode (``clocks`` check, ``port_skew`` items), and sign-off
has already timed that spread inside the block. The insertion delay of
``clk`` at slow is 0.326 ns below release 1.2's, so a chip tree balanced for
release 1.2 must be balanced again.

The 133 MHz grade has its own tree, and its insertion delay is longer
(r14 t24, ``build/signoff/l2t_top_133/report.json``):

=============  ===========  ========  ============  ========
clock          mode         slow ns   typical ns    fast ns
=============  ===========  ========  ============  ========
``clk``        func         4.229     2.705         1.845
``clk``        func_iso     4.238     2.709         1.846
``scan_clk``   scan_shift   5.647     3.532         2.338
=============  ===========  ========  ============  ========

Its ``clock_latency_ns`` is 5.647 ns, that of ``scan_clk`` at slow. Its port
registers spread at most 0.385 ns (slow), 0.216 ns (typical) and 0.119 ns
(fast) about the mean, in every mode. The insertion delay of ``clk`` at slow
is 0.507 ns above that of the 120 MHz top, so a chip tree must be balanced
for the grade that it drives.

The insertion delay of ``clk`` changes by 2.1 ns between the fast and slow
corners (2.4 ns at 133 MHz), and the chip's tree to the registers that meet
the block's ports must track it. Any skew between those registers and the
block's mean arrival comes out of the port budgets below.

Port timing
-----------

The budgets are the time that the chip may use outside the block. They count
from the mean clock arrival at the block's port registers (Specification,
"Budgets", "Ports"), and every port has a register at the block boundary.
Sign-off timed them in r14 (e4, and t24 at 133 MHz) with 5% OCV derates,
0.25 ns setup and 0.05 ns hold uncertainty, inputs driven by an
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
their reference resolved on the final layout.

``tag_pwr_off_ack`` comes from a register on ``clk``, and the board may read it
without a clock. No mode times a scan capture (``test_mode`` high with
``scan_en`` low). ``test_mode`` and ``scan_en`` should change only while the
clocks are stopped, since no path from them is timed.

The Liberty views of both levels keep one derate convention. The setup and
hold checks at the inputs already hold sign-off's 5% OCV derates, and the
chip adds none to them. The clock-to-output arcs hold none, and the chip's
own 5% cell derate applies to them once, as the top's does to the bank's
views. The clock tree arcs give the insertion delay without derate. Read so,
release 1.1's views of the top (r10) agreed with its layout within 63 ps at
every port and corner, and without the chip's derate their outputs read up to
0.27 ns optimistic at slow, 0.17 ns at typical and 0.12 ns at fast
(``make top-view-compare`` on r10, by the method of the run record "Timing
views: one derate convention at both levels"). These are r10's figures. The
comparison has not been run on r14's views, of the ECO'd top or of the
133 MHz top.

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
   stream up to about 2,048 (Specification, "FLUSH"). In r14's bench
   (e4, ``build/signoff/l2t_top_eco/bench``, runs ``powerdown``, ``loss`` and
   ``resets``) six power-downs took 1,061 to 1,574 cycles from the request to
   the acknowledge, the longest with 3,959 write-backs and 418 snoop hits.
   t24's bench at 133 MHz gives the same six counts.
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
domains. The lengths are those of r14's layout, traced and shifted on the
routed netlists of the bank and the base top
(``build/netlist_sims/scan_top/sim.log``: "TOP SCAN PASS: 20 chains, every
bit checked"). The spare flops are on the chains, 18 in each bank and 52 in
the top (``build/netlist_sims/scan_bank/chains.json`` and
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
the chains.

At 133 MHz the bank's chains are the same length, but the top's four are
455 flops long, since the voted copies of the clamp enables are flops of
their own there and not spare flops. They trace and shift on the grade's
netlists (``build/grade_133/netlist_sims/scan_top/sim.log``: "TOP SCAN PASS:
20 chains, every bit checked"), with the same 18 and 52 spare flops on them.
The pins, modes and settings below are the same in both grades.

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``scan_clk``
     - shift clock, 25 MHz. A shift of the longest chain takes 451 x 40 ns =
       18.0 us (455 x 40 ns = 18.2 us at 133 MHz)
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

Scanning the banks needs VDD_TAG on. The shift simulation held ``test_mode``,
``scan_en``, ``rst_n`` and ``tag_pwr_good`` high and ``clk`` low, and we have
not simulated a shift under other settings. The SDC names the modes ``func``,
``func_iso`` (domain isolated) and ``scan_shift``, and the clocks ``clk`` and
``scan_clk``.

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
  walker and starving queues an issue slot, and during a planned power-down
  it accepts in every other cycle at most. Every accepted packet is answered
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
holds 9 clusters, 189 cells with 18 flops, and the top 26, 546 cells with 52
flops (r14's final DEFs, in both grades).

- Every spare cell is named ``spare_*`` in the netlist, the DEF and the GDS,
  and its tie nets ``spare_*_low<n>`` and ``spare_*_high<n>``. The inputs of
  the spare gates are tied and their outputs open, so a tool can take them
  for dead logic. The chip's flow must keep them, neither removing, resizing
  nor optimizing any of them.
- The spare flops are clocked by their level's free-running clock and sit on
  the scan chains (`Scan`_). Removing one breaks its chain.

The ECO on the routed top makes each guard's clamp-enable registers
``iso_q`` and ``iso_ctl_q`` three copies with a two-of-three vote, built from
spare flops and gates (Specification, "Voted clamp enables"). It is metal
only. e4 counts 0 cells added, removed, resized or moved, and its frozen
check finds no change to the base layers, ports, pins, outline or clock tree.
The ECO routed 90 nets again (``build/l2t_top_eco/reports/eco_nets.txt``),
while e4's own ``nets_rerouted`` figure counts 93, a difference that we have
not traced. The copies of one register stand at least 27.84 um
apart (``build/l2t_top_eco/reports/copy_spacing.rpt``). In normal operation
the vote equals each copy, so the behaviour at the ports is that of release
1.1, and one upset of a copy closes or opens no clamp.

Every hand-off view of the top comes from the ECO'd top
(``build/l2t_top_eco/final/``). Views of the base top must not be mixed with
them.

The 133 MHz grade takes no ECO. Synthesis makes the three copies of each
clamp-enable register from the patched RTL, and they stand at least
23.04 um apart (``build/grade_133/l2t_top/reports/copy_spacing.rpt``). Every
spare cell of that grade is still free.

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
the top holds, so they stay single until the RTL changes. The chip should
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
layouts of the bank and the ECO'd top, and ``make handoff GRADE=133`` those
of the 133 MHz grade in ``build/grade_133/handoff/`` from the grade's bank
and its own top. Each folder holds the files below, and its manifest names
the grade and clock period. Views of the two grades must not be mixed,
since their pins (`Pins at 133 MHz`_), insertion delays and timing differ.
They are never committed.

r14's build holds both folders, each with 21 files and a manifest naming
its grade and clock period, commit d0673fc (with local changes, the whole
runs' lines in ``runs/signoff.csv``) and run r14.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``l2t_top.gds``
     - the full stream of the handed-off ``l2t_top`` (the ECO'd one at
       120 MHz), with the banks, the SRAMs and the kit's cells merged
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
     - netlist of ``l2t_top`` after layout (and the ECO at 120 MHz), with the
       banks as instances and the spare cells included
   * - ``l2t_top_slow_1p08V_125C.spef``, ``l2t_top_typ_1p20V_25C.spef``,
       ``l2t_top_fast_1p32V_m40C.spef``
     - the top's wires, one a corner, from sign-off's own extraction
   * - ``l2t_top.func.sdc``, ``l2t_top.func_iso.sdc``,
       ``l2t_top.scan_shift.sdc``
     - constraints of each mode, written on the final layout
   * - ``l2t_bank.lef``, ``l2t_bank.v``, ``l2t_bank_<corner>.lib``,
       ``l2t_bank_<corner>.spef``
     - the bank's abstract, netlist, timing models and wires
   * - ``l2t.upf``
     - the power intent
   * - ``MANIFEST.txt``
     - the grade and clock period, the commit and run that the views come
       from, and each file's level, kind, corner or mode and checksum

The SRAM's timing comes from the kit's Liberty at all three corners, and no
timing view rests on a typical-only model. The kit's extraction rules are
nominal only, and the slow and fast SPEF take their capacitance times 1.12
and 0.88, as sign-off does. The figures in this document that rest on
typical power or on the SRAM's abstract (tap currents and IR drop) are marked
as estimates where they are given.

Open items
----------

The block is not signed off. r14 ends SIGNOFF OPEN in every configuration
of both grades, each on the rows of ``signoff/pending`` alone, and every other
check passed (bank 28 in b21, base top 29 in t23 and ECO'd top 30 in e4 at
120 MHz, bank 28 in b22 and top 29 in t24 at 133 MHz).

- Bank mutants, a ``tool:`` row. Sign-off's mutant proof treats the lanes'
  clock-gate cell ``sg13g2_slgcp_1`` as an empty box, like the SRAM. A fault
  in one lane that the vote hides at every bank port then survives. The bank
  catches 6 of 9 general and 8 of 13 control mutants, against 85% and 70%
  (b21, and the same in b22). ``make lane-fault-proofs`` proves the other
  eight survivors equal to the bank at its ports and SRAM pins, and the
  bank's own bench catches the ninth (run record "Bank: mutants that the
  vote hides").
- The top's check of levels (t23, e4 and t24), which waits for the bank's
  PASS.

The three copies of every sequential cell of a lane are held apart. In
r14 the closest copies of the 566 sequential cells a lane lie 15.84 um apart
in both grades, and none within 10 um
(``make bank-check-lane-spacing-final``, which runs in CI and in
``make signoff``). The lanes' voters and other logic are not held
apart (Specification, "Separation of the copies").

Sign-off also leaves out some things that concern the chip. r14's final top
DEFs hold no metal fill, and neither level's DRC checked density. Both are
left to the chip. The SRAMs are black boxes to DRC and LVS, as the kit
delivers them. Equivalence was proved with ``test_mode`` and ``scan_en`` at 0,
and the scan chains are covered by the shift simulation instead, which ran
on the netlists of the base top, the ECO'd top and the 133 MHz top (`Scan`_).
