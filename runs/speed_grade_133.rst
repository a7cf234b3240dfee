Speed grade 133 MHz
===================

The 133 MHz grade closes the block at 7.5 ns in release 1.2's outline, port
list, pin groups, supplies and taps, with the RTL of release 1.2 and the
patch of ``eco/`` (specification, "Speed grades"). Its pins keep their
edges, layers and groups, but 177 of 426 stand elsewhere within their groups
than at 120 MHz, since the pin placer follows each grade's placement
(integration notes, "Pins at 133 MHz"); one pin table for both grades is
open. This record holds the grade's path table
with the figures that r12's layouts predicted and those that the grade's
release run r14 measured, the causes found on the way and the figures of
each level before (r12, 120 MHz) and after (r14, at 120 and at 133 MHz).

r14 is ``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=133
SIGNOFF_FLAGS=--record``, run side by side from one clean clone at d0673fc.
Its sign-off runs are b21 (``l2t_bank``), t23 (``l2t_top``), e4
(``l2t_top_eco``), b22 (``l2t_bank_133``) and t24 (``l2t_top_133``). The
first attempt, r13 at 1edaa1c, was stopped after its grade bank run b22 had
failed design, bench, coverage, gatesim, power and ir: the grade's bench
lists the top's patched RTL, which a clean clone had not made yet when the
bank was signed off. d0673fc makes the bank's sign-off wait for it.

The grade's measured figures come from sign-off (b22, t24), from ``make
path-classes`` on the same extraction with the same Liberty, and from r14's
flat timing. Setup is at the slow corner and hold at the fast corner.

Reading r12 at 7.5 ns
---------------------

``scripts/stage_paths.tcl`` reads a routed level's database, sign-off's
parasitics of the slow corner and the level's functional constraints, and
reports the worst setup path of each path class with its clock terms (``make
path-classes`` runs it on a build's final layouts with the platform's
Liberty, which gives the grade's column below). We ran it in the layout tool
(see ``tools/``) on r12's final bank and on the ECO'd
top, at ``CLOCK_PERIOD`` 8.333 and 7.5, once with the kit's cell Liberty
(``SLOW_LIBS``, as the flow and flat timing read it) and once with the
platform's copy that sign-off reads. The settings of the bank's session, in
r12's clone:

::

   STAGE_LEVEL=bank
   STAGE_DB=build/l2t_bank/final/l2t_bank.odb
   STAGE_SPEF=build/signoff/l2t_bank/parasitics/slow_1p08V_125C.spef
   STAGE_SDC=constraints/l2t_bank.func.sdc
   STAGE_LIBS="$SLOW_LIBS"     CLOCK_PERIOD=7.5     STAGE_OUTPUT=bank_7.5.rpt

The top's session reads ``build/l2t_top_eco/final/l2t_top.odb``, the ECO'd
top's parasitics, ``constraints/l2t_top.func.sdc``, and the bank's abstract
and slow timing view besides. The constraints are those of the present tree,
which take the period from ``CLOCK_PERIOD``. Their bank input budgets
differ from r12's, which only the input rows below show.

Every one-cycle path and every port path read exactly 0.833 ns less at
7.5 ns. With the platform's Liberty the sessions give sign-off's own slacks
on the register paths (S2 loop +1.056, S2 copy write +0.926, grant loop
+1.135, snoop response from bank 3 +1.475 ns), within 7 ps on the SRAM read,
and within 0.06 ns on the S1 compares into S2. They differ in two places,
which we did not pursue: the ECO's two vote gates on guard 0's ``iso_q``
read 0.09 ns slower than in sign-off, and the output ports read up to 0.3 ns
worse than sign-off's port check. For those rows the table gives sign-off's
figure.

Paths at 7.5 ns
---------------

Setup is at the slow corner and hold at the fast corner unless a row says
otherwise. "r12" is the sign-off figure (the flow's or flat timing's where
named), "at 7.5" is the same layout at 7.5 ns, the prediction, and figures
in parentheses are read with the kit's Liberty. "grade" is r14's figure for
the class, which may be another path of it. All figures are in ns.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 10 24 22

   * - path class
     - r12, 120 MHz
     - r12 at 7.5
     - grade
     - cause
     - planned fix
   * - SRAM read, A_DOUT into lane 1's ``read_word[9]``
     - +0.715 (b19), flow +0.681, (+0.679)
     - -0.118 (-0.154)
     - +0.306 (b22)
     - A_DOUT 6.97 ns after A_CLK, and A_CLK 0.115 ns after the capture clock
     - SRAM read clocks. Expected +0.31 to +0.50 (estimate)
   * - bank register to register, lane 2's S2 tag bit 7 to lane 0's copy
       write enable (``control_q[3]``)
     - +0.926 (b19), (+0.734)
     - +0.093 (-0.099)
     - +0.755 (b22, S2 into ``control_q[5]``)
     - 17 stages, the voter gate of lane 0 (``sg13g2_a22oi_1``) drives
       0.11 pF in 1.15 ns
     - none planned. The flow's own setup repair at 7.5 ns must gain about
       0.1 ns on it, which is open
   * - bank register to register, S1 compares into S2
     - +1.322 (b19), (+1.106)
     - +0.489 (+0.273)
     - +0.874 (b22, into S2)
     - one cycle
     - none needed, positive on the same layout
   * - S2 loop, lane 2's S3 through the voter and forward choice into lane
       1's S3
     - +1.056 (b19), (+0.883)
     - +0.223 (+0.050)
     - +0.621 (b22)
     - a ``sg13g2_nand2_1`` drives 0.15 pF in 1.15 ns and a
       ``sg13g2_inv_1`` 0.07 pF in 0.99 ns
     - none needed, positive on the same layout, thin with the kit's
       Liberty
   * - bank recovery, lane 1's reset synchronizer to ``read_word[29]``
     - +0.768 (b19), (+0.677)
     - -0.065 (-0.156)
     - +4.665 (b22)
     - repair chain of 57 buffers in lane 1
     - lane reset trees, five buffers deep. Several ns expected (estimate)
   * - bank removal, ``rst_n`` into lane 2's synchronizer (fast)
     - +0.220 (b19)
     - +0.220
     - +0.202 (b22, ``rst_n`` into lane 2's synchronizer)
     - hold-type check
     - none needed, the period does not enter
   * - top recovery, block reset synchronizer to command port 2
     - +1.695 (e2)
     - +0.862
     - +0.428 (t24, block reset synchronizer to command port 3)
     - one cycle along the south strip
     - none needed
   * - top removal, block reset synchronizer to ``u_config`` (fast)
     - +0.408 (e2)
     - +0.408
     - +0.334 (t24, to the snoop unit)
     - hold-type check
     - none needed
   * - crossbar grant loop, core 0's head through the arbiter above bank 3
       to core 3's head
     - +1.135 (e2), (+0.909)
     - +0.302 (+0.076)
     - +0.336 (t24)
     - 8.5 mm round trip, capture clock 0.415 ns early, CRPR 0.105
     - none needed, positive on the same layout
   * - result pop loop, FIFO 0's offer to FIFO 1's head
     - +1.329 (e2), (+1.112)
     - +0.496 (+0.279)
     - +0.656 (t24)
     - capture clock 0.365 ns early, CRPR 0.164
     - none needed
   * - guard 0's voted ``iso_q`` into FIFO 0's offer register
     - +0.914 (e2), flat +0.605
     - +0.081, flat -0.228
     - +1.540 (t24, guard 2's synthesized vote)
     - the ECO's vote from spare cells, whose last ``sg13g2_nand2_1`` drives
       64 fF in 0.58 ns. t21 without the vote read +1.334 at this register
     - voted copies synthesized and placed in the guard's row. About +0.2
       to +0.3 expected (estimate)
   * - snoop response, bank 3 into the first response stage
     - +1.475 (e2), (+1.415)
     - +0.642 (+0.582)
     - +1.255 (t24)
     - 7 mm from bank 3 to the west end
     - none needed
   * - core in, ``core3_req_data[47]`` to ``head_payload_q[30]``
     - +0.924 (e2), flow +0.875 (t21), (+0.821)
     - +0.091, flow +0.042, (-0.012)
     - +0.488 (t24, ``core3_req_data[46]``)
     - about 2.5 ns of hold delay cells and buffers on the input
     - none planned. The grade's input hold repair decides it, open with
       the kit's Liberty
   * - core out, core 3's blanking flop to ``core3_rsp_data[0]``
     - +1.896 (e2)
     - +1.063
     - +1.275 (t24)
     - blanking AND and output buffer
     - none needed
   * - snoop in, ``snoop_req_data[25]`` to the input register
     - +1.311 (e2)
     - +0.478
     - +0.590 (t24)
     - 1.30 ns of hold delay cells
     - none needed
   * - snoop out, the snoop unit's blanking flop to ``snoop_rsp_data[4]``
     - +1.809 (e2)
     - +0.976
     - +0.765 (t24)
     - second stage and blanking AND
     - none needed
   * - data-array out, command port 0's blanking flop to
       ``darray0_cmd_data[15]``
     - +1.874 (e2)
     - +1.041
     - +0.535 (t24)
     - second stage and blanking AND
     - none needed
   * - power acknowledge, ``ack_q`` to ``tag_pwr_off_ack``
     - +3.629 (e2)
     - +2.796
     - +2.896 (t24)
     - register at the west edge
     - none needed
   * - ``tag_pwr_good`` to bank 3's loss flag, 4.0 ns bound
     - +1.948 (e2)
     - +1.948
     - +0.684 (t24)
     - wire of 4.4 mm with repeaters
     - none needed, the bound does not depend on the period
   * - scan in, functional mode, ``scan_in[15]`` to bank 3's ``scan_in[3]``
     - +0.862 (e2), t21 +0.856, (+0.750)
     - +0.029 (-0.083)
     - +0.241 (t24, ``scan_in[10]`` into bank 2, func_iso), +0.269 (func)
     - west-edge pin to bank 3 with the 3.3 ns budget of the scan pins
     - none planned. Open with the kit's Liberty
   * - scan shift, ``scan_in`` and ``scan_out`` at 40 ns
     - setup +25.705 and +23.929 (slow), hold +0.208 and +0.300 (fast),
       e2
     - unchanged
     - setup +23.105 (slow), hold +0.126 (fast), t24
     - the scan clock stays 25 MHz
     - none needed
   * - ``scan_en`` in the top's layout, to command port 3's ``iso_q[2]``
     - +0.824 (t21 flow)
     - -0.009 (flow)
     - timed to the 40 ns scan clock in layout; not a path at ``clk``
     - timed at ``clk`` with 3.3 ns, a setup that never occurs in function
     - ``scan_en`` timed to a 40 ns scan clock in the layout's constraints
   * - bank control input, ``inj_bit[2]`` to lane 1's ``B_DIN[21]``
     - +0.640 (b19), flow +0.699
     - -0.193, flow -0.134
     - +0.506 (b22, ``inj_lane[0]`` to lane 0's ``B_DIN[30]``)
     - 1.37 ns of hold cells (flow) ahead of an SRAM setup of 0.8 ns
     - least input delay 0.2 ns, so fewer hold cells. About 0.0 to +0.2
       expected (estimate)
   * - bank walker input, ``walk_valid`` to S0
     - +0.720 (b19, 4.5 ns budget), +3.220 at the new 2.0 ns budget
     - +2.387
     - +1.240 (b22)
     - budget of the west end
     - walker budget 2.0 ns, least 0.1 ns
   * - bank west outputs, ``walk_ready`` and ``snp_rsp_data[4]``
     - +0.974 and +1.027 (b19)
     - +0.141 and +0.194
     - +0.675 (b22, ``snp_rsp_data[4]``)
     - 4.5 ns of the cycle left to the top, which passes one clamp gate
     - none needed
   * - cross-die, flat ``loss_to_blanking``, bank 3
     - r10 +2.415, r12 +1.593
     - +0.760
     - +1.051 (bank 3)
     - flag through the clamps to the west end
     - none needed
   * - cross-die, flat ``sequencer_to_enables``, bank 3
     - r10 +0.864, r12 +1.268
     - +0.435
     - +0.763 (bank 3)
     - west end to the guard above bank 3
     - none needed
   * - cross-die, flat ``reset_sync_to_guard``, worst bank
     - r10 +4.697 (bank 3), r12 +4.341 (bank 2)
     - +3.508
     - +4.508 (bank 2)
     - lane synchronizer to the guard
     - none needed
   * - cross-die, flat ``guard_to_walker``, worst bank
     - r10 +3.865, r12 +3.276 (bank 3)
     - +2.443
     - +2.991 (bank 3)
     - guard above bank 3 to the walker in the west end
     - none needed
   * - cross-die hold, flat, worst of the named paths
     - +0.350 (``loss_to_blanking`` bank 2), flat hold WNS +0.052
     - unchanged
     - +0.288 (``loss_to_blanking`` bank 0), flat hold WNS +0.039
     - hold-type checks
     - none needed
   * - hold into the SRAM inputs (fast)
     - A_ADDR[2] lane 1 +0.164, B_ADDR[8] lane 0 +0.174, B_DIN[28] lane 0
       +0.179, from ``inj_bit[4]`` +0.189 (b19)
     - unchanged
     - +0.261 at slow from ``inj_bit[1]`` (b22); worst bank hold +0.147 at fast, between lanes
     - the period does not enter. At slow, B_DIN[30] +0.536 and A_ADDR[3]
       +0.609
     - read-port inputs gain the read clock's advance, the injection inputs
       their 0.2 ns least delay

The flat figures are those of ``make flat-timing`` in r12 and, for r10, of
the run record "Guards beside the banks and lane columns". Flat timing reads
the kit's Liberty.

Loops across the die
--------------------

Clock terms of the top's loops and of the snoop response from bank 3, from
the session on e2's database with sign-off's Liberty (ns, slow corner).
Launch and capture are the clock arrivals at the two registers, the capture
one counted from its own edge. The snoop response launches at bank 3's
``clk`` pin, and the bank's own insertion delay (1.545 ns in b19) lies in
its timing view's arc.

==========================  ======  =======  =====  =====  ===========  ========  ======================
path                        launch  capture  setup  CRPR   r12          at 7.5    grade (launch, capture)
==========================  ======  =======  =====  =====  ===========  ========  ======================
crossbar grant loop         4.307   3.892    0.346  0.105  +1.135       +0.302    +0.336 (4.535, 3.918)
result pop loop             4.307   3.942    0.416  0.164  +1.328       +0.495    +0.656 (4.615, 4.038)
guard 0's vote to FIFO 0    4.177   3.897    0.377  0.210  +0.825       -0.008    +1.540 (4.569, 4.038)
snoop response, bank 3      2.675   3.838    0.359  0.105  +1.475       +0.642    +1.255 (2.808, 4.041)
snoop steering to bank 3    4.260   2.420    2.287  0.220  +3.450       +2.617    +2.864 (4.380, 2.539)
configuration to bank 3     4.257   2.420    1.227  0.105  +1.082       +0.249    +0.407 (4.437, 2.539)
==========================  ======  =======  =====  =====  ===========  ========  ======================

For a path into a bank pin, setup is the bank view's setup arc at the pin.
Sign-off reads the guard row +0.914, with the vote gates 0.09 ns faster.

Known causes
------------

Each figure was looked up in r12's reports. Where it differs from the figure
we started from, both are given.

- Lane reset chains. The flow's reset tree report, run on r12's final bank,
  gives each lane's reset multiplexer 548 pins:

  ::

     root                            pins  depth  buffers
     g_lane[0].u_lane._04893_/X       548     36      186
     g_lane[1].u_lane._04893_/X       548     57      226
     g_lane[2].u_lane._04893_/X       548     19      138

  Of those buffers 166, 216 and 107 are ``rebuffer`` cells of timing repair,
  the rest ``fanout`` and ``load_slew`` buffers. The bank holds 2,538
  ``rebuffer`` cells (1,756 buffers and 782 inverters). b19's worst recovery
  path passes 57 ``rebuffer`` cells and one ``fanout`` buffer. We started
  from 218 buffers 55 deep in lane 1, 167 (35 deep) in lane 0 and 109 (18
  deep) in lane 2, and could not reproduce those counts by the same trace
  on r12's final database or on its databases of stages 6 to 10. The 2,538
  matches.
- SRAM read. The flow's ``final_sram_read.rpt`` gives A_DOUT[9] of lane 1
  6.964 ns after A_CLK at slow, and sign-off 6.968 ns.

  ::

     0.000    1.515 ^ g_lane[1].u_lane.u_sram.u_mem/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     6.964    8.479 ^ g_lane[1].u_lane.u_sram.u_mem/A_DOUT[9] (RM_IHPSG13_2P_512x32_c2_bm_bist)
              0.681   slack (MET)

- Injection into the write data. The flow's ``final_setup_slow.rpt`` gives
  ``inj_bit[2]`` to lane 1's ``B_DIN[21]`` +0.699 ns through ``hold6819``,
  ``hold6831``, ``hold6833`` and ``hold6836`` (0.424, 0.181, 0.128 and
  0.641 ns, 1.37 ns in all). Sign-off gives the same path +0.640 ns with
  1.39 ns in those cells, and it is b19's worst setup path.
- ``scan_in[15]`` into bank 3's ``scan_in[3]``: +0.862 ns in e2's sign-off,
  the top's worst setup item, and +0.856 ns in t21.
- ``core3_req_data[47]`` into ``g_core[3].u_core_port.head_payload_q[30]``:
  +0.875 ns in the top flow's ``10_setup_slow.rpt`` (t21), and +0.929 ns
  in t21's sign-off and +0.924 ns in e2's.
- ``scan_en`` in the top flow: +0.824 ns into
  ``g_south[3].u_dcmd_port.iso_q[2]`` in ``10_setup_slow.rpt``, the flow's
  worst setup path. Sign-off holds ``scan_en`` and does not time it.
- The top's clock. e2's ``clock_latency_ns`` is 5.283 ns, but that is
  ``scan_clk``'s insertion in scan shift at slow. ``clk``'s mean arrival at
  the port registers is 4.048 ns at slow. ``clock_skew_ns`` is 0.506 ns. On
  the loops above, the capture register's clock comes 0.37 to 0.42 ns before
  the launch register's.

Two more causes came out of the sessions:

- The S2 stage's worst path is the exact per-copy write compare into
  ``control_q``, not the forwarding loop. In the lane that receives the
  voted S2 tag, an ``sg13g2_a22oi_1`` drives 0.11 pF in 1.15 ns.
- Flat timing's worst setup path in r12 (+0.605 ns) is guard 0's ``iso_q``
  through the ECO's spare-cell vote into result FIFO 0's offer register,
  which the run record "Spare cells and the ECO of the guards' clamp
  enables" counts as on no worst path. At 7.5 ns it is -0.228 ns on the same
  layout. The grade synthesizes the vote instead.

Closure of the grade
--------------------

The bank closed at its first layout with the reset trees, the read clocks
and the new input budgets: +0.285 ns in the flow, and sign-off timing
+0.310/+0.101 ns. The top took the trials below, each judged on the flow's
extracted routes, sign-off's timing checks (``signoff run --only timing``)
and flat timing.

- Copies placed 20 um apart along the row (centre to centre) were 2.88 um
  apart at the cells' edges, under the 10 um that the copy-spacing check
  asks: the offsets became -40, 0 and +40 um (gaps of 23.04 um).
- The flow ended at -0.020 ns on the data-array outputs and sign-off at
  -0.005 ns on the grant path from core 3 to crossbar 0. The data-array
  outputs carried four delay cells for a hold miss of about 0.1 ns at fast,
  1.9 ns of delay at slow, and their hold at fast then read +0.26 to
  +0.47 ns. The repair on extracted routes now repairs setup too.
- Sign-off then read +0.173 ns, but flat timing -0.017 ns (data-array
  outputs) and, with a second trial, -0.096 ns (``scan_in[15]`` into bank 3)
  and -0.063 ns hold at fast in scan shift. The flow and sign-off disagreed
  by up to 0.38 ns on the ports' reference clock: every post-tree stage of
  the top had read its constraints before its wires, so the reference
  register was the mean of bare cells. The stages now read them again on
  their wires.
- On extracted routes the top's registers came 0.47 ns later than at the
  clock tree stage, while the bank pins did not, and the banks' registers
  sit 0.22 ns further in than their views' insertion says. The repair on
  extracted routes now first gives each bank's clock one to four buffers
  until its registers meet the top's mean at slow (``10_bank_clocks.rpt``;
  the bank's final stage writes its measured latency).
- A scan input of bank 3 crossed the bank from a ``sg13g2_buf_1`` port
  buffer with 1.2 ns edges at its chain's first flop. Bank inputs now get
  ``sg13g2_buf_4``.
- One global-route edge over capacity on Metal5 above bank 1 stopped a
  trial: Metal5 now keeps 0.05 of its tracks back, as Metal3 does.
- The 120 MHz ECO then found no spare pair 10 um from guard 0's
  ``iso_ctl_q``, which sat between two of the guard's spare clusters, too
  near both: the guard's clusters now centre on its clamp-enable registers.

With these, the grade's top reads +0.301 ns in the flow, +0.241/+0.126 ns
in sign-off (t24) and +0.107/+0.039 ns in flat timing, every mode and
corner.

Each level before and after
---------------------------

r12 is release 1.2's run at 120 MHz, and r14 this run at 120 MHz (b21, t23,
e4) and at 133 MHz (b22, t24). The top's figures are those of the top that
is handed off (the ECO'd top at 120 MHz). Buffer counts are instances of
timing repair in the final layout, by the name that the repair gives them.
Reset-tree figures are the flow's report on the routed bank (r14) and the
same report run on r12's final bank with sign-off's slow extraction, both
with the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - r12, 120 MHz
     - r14, 120 MHz
     - r14, 133 MHz
   * - bank setup, slow / hold, fast (ns)
     - +0.640 / +0.156 (b19)
     - +0.977 / +0.086 (b21)
     - +0.310 / +0.101 (b22)
   * - top setup, slow / hold, fast (ns)
     - +0.862 / +0.105 (e2)
     - +0.124 / +0.109 (e4)
     - +0.241 / +0.126 (t24)
   * - flat timing setup, slow / hold, fast (ns)
     - +0.605 / +0.052
     - +0.069 / +0.030
     - +0.107 / +0.039
   * - lane reset trees: depth, buffers, insertion (ns), skew (ns), lanes
       0 / 1 / 2
     - 36, 186, 0.89-5.91, 5.02 / 57, 226, 0.42-6.55, 6.13 / 19, 138,
       0.27-4.57, 4.30
     - 5, 82, 1.03-1.27, 0.24 / 5, 82, 1.05-1.32, 0.27 / 5, 82,
       1.08-1.37, 0.29
     - 5, 82, 1.03-1.28, 0.25 / 5, 82, 1.07-1.30, 0.23 / 5, 82,
       0.97-1.20, 0.22
   * - bank clock insertion / skew (ns)
     - 1.545 / 0.147
     - 1.338 / 0.177
     - 1.537 / 0.199
   * - top clock insertion / skew (ns, sign-off's figures)
     - 5.283 / 0.506
     - 4.968 / 0.428
     - 5.647 / 0.609
   * - bank repair buffers: ``rebuffer``, ``hold``, slew and length
     - 2,538, 372, 49
     - 2,053, 155, 10
     - 2,118, 274, 21
   * - top repair buffers: ``rebuffer``, ``hold``, slew and length, bank
       clock buffers
     - 4,114, 870, 506, 0
     - 3,401, 1,022, 898, 4
     - 3,983, 1,237, 530, 6
   * - bank cells, function and spare (spare area share)
     - 20,742 and 189 (0.92%)
     - 20,320 and 189 (0.94%)
     - 20,350 and 189 (0.93%)
   * - top cells, function and spare (spare area share)
     - 11,633 and 546 (3.18%)
     - 11,711 and 546 (3.14%)
     - 12,445 and 546 (3.15%)
   * - bank utilization, routed
     - 54.90%
     - 54.57%
     - 54.72%
   * - power at the peak workload (mW): bank, top with four banks
     - 39.19, 178.33
     - 39.06, 178.66
     - 43.58, 199.18
   * - IR drop summed over the levels at 1.25 times that power (%): VDD,
       VDD_TAG, VSS
     - 0.588, 0.294, 0.738
     - 0.636, 0.295, 0.817
     - 0.678, 0.325, 0.935

At 120 MHz, ``make path-classes`` on r14 (b21, e4) reads the bank's SRAM
read +1.133, S2 loop +1.106, S2 stage +1.168, S2 into ``control_q`` +1.091,
SRAM write +1.148 and reset release +5.555 ns, and the ECO'd top's grant
loop +1.330, result loop +1.292, guard vote into the FIFOs +1.730, snoop
response from bank 3 +1.204, core in +1.609, snoop in +1.397, data-array
out +1.533 and scan in +1.302 ns. Its worst class is the configuration
registers into bank 3, +0.123 ns: ``inj_bit[2]`` crosses 5 mm through
repair buffers of size 1 and 2 with 0.3 to 0.5 ns edges, where r12 had
+0.842 ns in the flow. The grade's layout reads +0.407 ns there.

What was not checked
--------------------

- Hold was not read by path class, only per level and for the named
  cross-die paths and the SRAM inputs.
- The RTL benches of the project that read ``rtl/`` as it stands (power
  cycle, unknown-state, loss copies, queue depths, guard upsets) run the
  unpatched guard at the grade's period; the patched guard is run by the
  vote upsets, the clamp forces on the patched RTL and on the grade's
  netlist, the netlist runs and sign-off's bench of the grade.
- The grade's view comparisons (``make top-view-compare``) were not run.
