Worst paths and the bank's timing views
=======================================

We recorded the worst setup path at the slow corner and the worst hold path at
the fast corner of each level and mode, as sign-off reports them, and held the
top's sign-off against flat timing of the same layouts. The bank's timing views
were off in both directions, so we fixed their extraction and rebuilt the views
and the top.

Runs
----

- Sign-off timing (``signoff run ... --only timing``) at 2635b43 of the bank,
  ``build/signoff/paths_bank``, and of the top, ``build/signoff/paths_top``,
  on the b6 and t6 layouts, whose figures they repeat.
- After ``make bank-views THREADS=4`` with the change below, at cbdb845, the
  top on the new views, ``build/signoff/paths_top_views2``, and after
  ``make top-gds THREADS=4`` on them, ``build/signoff/paths_top_rebuilt``.
  ``make flat-timing`` after each top run.
- With the via resistance restored in every extraction of the flow as well
  (afd9cd4), the bank's layout is unchanged and the top's hold repair differs:
  ``build/signoff/via_bank`` and ``build/signoff/via_top``. The top table
  below is from ``via_top``. These layouts are the ones that the whole run
  at 4ca26aa rebuilds.
- Flat reference: a scratch session of standalone OpenSTA, not kept, on the
  two levels' sign-off netlists, SPEFs (the bank's under each instance) and
  cell Liberty. On top-only paths it equals sign-off (+0.1825 on t6, +0.5707
  against +0.5705 rebuilt).

Stages count the cells of the data path, the launching register included.

Bank (b6 layout)
----------------

========== ===== ====================== ========================= ======= ====== ===============================
mode       check start                  end                       slack   stages dominated by
========== ===== ====================== ========================= ======= ====== ===============================
func       setup inj_bit[1], 4.5 ns in  g_lane[0] SRAM B_DIN[22]  +0.404  13     hold delay cells, 2.3 of 3.8 ns
func       hold  g_lane[2] u_s3.q[36]   g_lane[1] SRAM B_DIN[19]  +0.096  7      the SRAM's hold time, 0.37 ns
scan_shift setup rst_n                  walk_ready                +10.923 11     reset fan-out buffers
scan_shift hold  g_lane[0] control_q[6] g_lane[0] u_s3.q[7] SCD   +0.118  1      clock, capture 88 ps late
========== ===== ====================== ========================= ======= ====== ===============================

Top (afd9cd4)
-------------

========== ===== ============================= ============================== ====== ====== ==========================================
mode       check start                         end                            slack  stages dominated by
========== ===== ============================= ============================== ====== ====== ==========================================
func       setup u_power_seq.loss_flag         g_response[3].data_q[0]        +0.571 37     wire: clamp enable tree 3.5 ns, route 2.6 ns
func       hold  u_snoop_unit.snp_valid_q[0]   u_walker g_bank[0].op_q[1] SCD +0.123 1      clock, capture 206 ps late
func_iso   setup scan_in[7], 3.3 ns in         u_bank1 scan_in[3]             +0.658 5      wire, 2.2 ns of repeaters from the west edge
func_iso   hold  u_snoop_unit.snp_valid_q[0]   u_walker g_bank[0].op_q[1] SCD +0.123 1      clock, capture 206 ps late
scan_shift setup tag_pwr_good, 4.0 ns bound    u_good_sync.stage1             +3.402 1      input buffer and wire
scan_shift hold  as in func                                                   +0.123 1      clock
========== ===== ============================= ============================== ====== ====== ==========================================

On t6, sign-off read +0.182 in func (loss_flag to ``g_response[3].data_q[6]``),
+0.408 in func_iso (``clock_enable_q`` to bank 3's clock gate), +3.435 in
scan_shift and +0.108 hold in every mode (``track_bank_q[7]`` to
``track_bank_q[9]`` in the snoop unit).

Named paths
-----------

Both lie inside the bank and read the same in the flat reference.

- S2 forwarding loop, ``g_lane[0].u_lane.u_s3.q[35]`` to
  ``g_lane[2].u_lane.u_s3.q[2]``: +1.148 ns at slow, 17 stages. One voter
  NAND (``_05292_``, nand2_1) drives 154 fF at a 1.43 ns slew and takes
  1.18 ns, and the inverter behind it takes 0.80 ns from that slew.
- SRAM read, ``g_lane[2]`` A_CLK to ``read_word[28]``: +0.733 ns at slow, one
  stage. A_DOUT's 6.97 ns dominates, and the capture register is clocked 93 ps
  before A_CLK. From the capture registers the words reach the voters
  (``read_word[31]`` to ``control_q[4]``, +1.116 ns, 23 stages).

Sign-off +0.182 against flat +0.735
-----------------------------------

The +0.182 path lies in the top alone, with no bank arc on it. The path from
``u_config.inj_bit_q[1]`` into ``u_bank3`` read +0.847 in that run. The flat
reference read +0.1825 on the same path and as its worst, so +0.182 is true.

``make flat-timing`` read +0.735 because its worst there is the SRAM read; a
session on the same inputs finds the loss-flag path at +0.884. It extracted
the top from the top's database, whose via layers hold the flow's estimate
values (2 ohm for Via1 to Via4 against 20 in the technology LEF), at nominal
capacitance. On the rebuilt top that SPEF holds 1.05 Mohm against sign-off's
2.84, and putting it in place of sign-off's moves the loss path from +0.571
to +1.299. So the +0.735 was optimistic and +0.182 was the true figure.

Flat timing now reads both levels' parasitics from sign-off's own extraction
(``build/signoff/l2t_*/parasitics``), so the wires are the same in both. On
the afd9cd4 layouts (``via_bank``, ``via_top``) the loss-flag path reads:

================================================ ======== ========
timer, cell Liberty                              setup    flat hold
================================================ ======== ========
sign-off, the platform's copy (revision 0.1.3)   +0.571   (top +0.123)
flat, the platform's copy                        +0.604   +0.097
flat, the kit's Liberty (0.1.4), as make runs it +0.377   +0.060
================================================ ======== ========

The flow and ``make flat-timing`` read the kit's cell Liberty, revision 0.1.4,
and sign-off reads the platform's copy, 0.1.3. With the same Liberty as
sign-off, flat timing is within 33 ps of it on the top's worst path, and the
worst hold (bank 1, lane 2's S3 into lane 1's B_DIN) equals the bank's
sign-off +0.096. The newer Liberty costs the loss-flag path 0.23 ns and the
hold path 37 ps. We take the kit's figures as true, since they are the later
characterization and the more pessimistic, and both pass.

Bank timing views
-----------------

For 24 paths across bank pins (the worst of each pin kind, 12 setup at slow
and 12 hold at fast) we held the top's sign-off slack against the flat
reference. On ``inj_bit[1]`` the slow view's setup arc read 2.163 ns at the
top's slews (clock 37 ps, data 208 ps). Inside bank 3 the path takes 3.898 ns
from the pin to B_DIN[22], the SRAM's setup is -0.840 ns and the early clock
insertion to B_CLK is 1.044 ns, so the arc should be 2.014 ns. Regenerating
the slow view one change at a time showed two causes in the view session:

- It extracts after the stage has read the platform's estimate settings,
  which set every via layer to a tenth of the LEF's resistance (a copy of
  the session printed ``CUT Via1 2.0``). The bank SPEF held 0.78 Mohm against
  sign-off's 3.48, so weak drivers on long nets looked fast, and
  clock-to-output arcs most of all.
- One nominal extraction served every corner, where sign-off scales the
  capacitance by 1.12 at slow and 0.88 at fast.

The views' SDC has no driving cell (at zero slews the arc equals the bank's
own path within 5 ps), and a view without clock uncertainty was identical.
``flow/bank/views.tcl`` now restores each via layer's resistance from the
technology LEF before extraction, and fails if it finds none (seen on a LEF
copy without them). It writes each SPEF's capacitance unit as 1.12, 1 or
0.88 PF for slow, typ and fast. Flat timing reads these SPEFs too.

=================================== ====== ====== ====== ====== ======
path, t6 layout                     corner before after  flat   error after
=================================== ====== ====== ====== ====== ======
inj_bit[1] into u_bank3             slow   +0.847 +0.861 +0.995 -0.134
tag_wr_hold into u_bank3            slow   +1.004 +0.908 +0.890 +0.018
req_valid into u_bank3              slow   +2.959 +2.840 +3.027 -0.187
rsp_data[0] out of u_bank0          slow   +3.798 +3.474 +3.523 -0.048
tag_wr_hold into u_bank0            fast   +0.533 +0.463 +0.487 -0.024
dcmd_valid out of u_bank0           fast   +0.620 +0.628 +0.705 -0.077
=================================== ====== ====== ====== ====== ======

Over all 24 the view's error went from -0.149 to +0.275 ns at slow and from
-0.085 to +0.047 ns at fast, to -0.187 to +0.018 and -0.077 to -0.016. What
is left is pessimistic but for one path:

- Not a cause, though first read as one: the top's 5% cell derate acts on
  the views' clock-to-output arcs (``walk_ready``: 3.689 ns in the view,
  3.872 ns, 1.05 times as much, in the top's path). The arcs hold no derate
  of their own, so it is applied once, as flat timing applies it to the
  bank's cells (run record "Timing views: one derate convention at both
  levels").
- The flow reads the kit's cell Liberty (revision 0.1.4, with pin capacitance
  ranges) and sign-off the platform's copy (0.1.3). A view written with the
  latter took ``req_valid`` to -0.030 but ``tag_wr_hold`` to +0.046.
- The layout tool's extraction differs from sign-off's by a few percent a
  net (``net3412``, 62.6 against 64.5 fF), which leaves ``tag_wr_hold``
  18 ps optimistic.

The rebuilt top read +0.571 setup and +0.119 hold in sign-off, and its 24
paths err by -0.187 to +0.019 ns at slow and -0.077 to -0.017 ns at fast.

::

   sign-off, paths_top, func slow, u_config.inj_ctrl_q[4] to u_bank3/inj_lane[0]
                              -1.8048    8.3570   library setup time
                                          0.8059   slack (MET)
   flat reference, the same path, at lane 2's B_DIN[4]
                               0.6342   11.8889   library setup time
                                          0.9058   slack (MET)
   PASS build/flat_timing/func_slow.rpt: setup WNS 0.735, hold WNS 0.124, ...  (t6)

Next on the worst path
----------------------

The loss flag reaches bank 3's clamps through 25 inverters (3.5 ns), and the
clamped bit then crosses back to the snoop unit (2.6 ns), whose register is
clocked 0.45 ns before the flag's. If margin were needed we would give each
bank's clamps their own copy of the loss flag beside the bank, set by the same
asynchronous input. In the bank, ``inj_bit`` would be registered at the west
edge, so that the SRAM's write data no longer needs 2.3 ns of hold delay cells.

Not checked
-----------

The views come from the func constraints alone and also serve the top's
scan_shift timing, which we did not compare flat, nor the typical views. The
capacitance-unit guard in ``views.tcl`` was not seen to fail. The
residuals above are unchanged. The whole run at 4ca26aa gives the sign-off
figures of these layouts (see the run table).
