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

The first whole run d1
----------------------

The first whole sign-off of the one macro (d1, the layout of p1 with the
build of commit 08c3fa2, without ``--record``) passed every check of all
five configurations but record and the open rows, and showed two faults of
the build itself. The tops at 120 MHz had no bank run named, and took the
one they found for the bank's GDS, which was l2t_bank_133's: the power check
counted each bank at 43.58 mW, its power at 7.5 ns, and gave the top with
four banks 196.91 mW instead of about 179 mW. ``l2t_top`` and
``l2t_top_eco`` now name the 120 MHz bank run (commit ae72ea4). And flat
timing at 7.5 ns read the ECO's copy of bank 2's ``iso_q`` into the snoop
unit's response gate at -0.023 ns, where sign-off read +0.146 ns, which led
to the 1.0 ns of room and the planned loss-flag set line (p2).

Release run r15
---------------

Release 1.4 was built from one clean clone at f990dc7 with an empty
``build/``, by ``make signoff SIGNOFF_FLAGS=--record`` at THREADS 4: the
layouts, the two banks' runs side by side, the three tops' runs and the
strict antenna deck side by side, then the project's checks at 120 MHz and
at 133 MHz.

::

   PASS layouts (80 s, log build/ci/layouts.log)
   PASS signoff-banks (1251 s, log build/ci/signoff-banks.log)
   PASS signoff-tops (2106 s, log build/ci/signoff-tops.log)
   PASS checks (196 s, log build/ci/checks.log)
   PASS checks-133 (176 s, log build/ci/checks-133.log)
   ci: 5 passed, 0 failed

Each of the two check steps passed its 14 steps: the netlist runs of the
base and the ECO'd top, the ECO's views, copy spacing and upset runs, the
clamp forces, the review runs, the lane faults, flat timing, path classes,
both view comparisons, the figures and the spare report. Every bench run
printed the period it ran at, 8.333 ns in ``build/`` and 7.5 ns in
``build/grade_133/``. The final DEFs of the bank, the base top and the ECO'd
top equal those of the same flow in the working tree byte for byte, and the
pictures come from them.

::

   SIGNOFF OPEN l2t_bank (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN l2t_bank_133 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN l2t_top (not signed off): 29 passed; open: levels
   SIGNOFF OPEN l2t_top_eco (not signed off): 30 passed; open: levels
   SIGNOFF OPEN l2t_top_133 (not signed off): 30 passed; open: levels

b25 (``l2t_bank``) and b26 (``l2t_bank_133``) sign off the same bank, t27
the base top at 8.333 ns, and e6 (``l2t_top_eco``) and e7 (``l2t_top_133``)
the same ECO'd top at 8.333 and 7.5 ns, both with frozen (0 changes in base
layers, ports, pins, outline and clock tree) and the goals of no cell added,
removed or moved. The banks' mutants row stays open as in every release
(6 of 9 and 8 of 13 mutants caught, ``signoff/pending``), and the tops'
levels row follows it.

``make handoff`` at f990dc7 gathered the 24 views but failed its manifest:
the manifest required a ``clk`` period in every SDC, and the shift mode's
SDC times ``scan_clk`` alone. Commit 88120cc lets that mode time no ``clk``;
its manifest script passed on the same folder with 24 files, and failed a
copy whose ``l2t_top_133.func.sdc`` had ``clk`` at 8.333 ns.

Before and after
----------------

Release 1.3 (r14) against release 1.4 (r15). At 120 MHz r14's figures are
b21's and e4's and r15's b25's and e6's; at 133 MHz r14's are b22's and
t24's, the grade's own top, and r15's b26's and e7's. Slacks are sign-off's
at slow (setup) and fast (hold), the path classes those of ``make
path-classes`` on sign-off's extraction, in ns.

=======================================  ===============  ===============  ===============  ===============
figure                                   r14, 120 MHz     r15, 120 MHz     r14, 133 MHz     r15, 133 MHz
=======================================  ===============  ===============  ===============  ===============
bank setup / hold                        +0.977 / +0.086  +1.143 / +0.101  +0.310 / +0.101  +0.310 / +0.101
bank SRAM read                           +1.133           +1.139           +0.306           +0.306
bank S2 loop / S2 stage                  +1.106 / +1.168  +1.454 / +1.782  +0.621 / +0.949  +0.621 / +0.949
top setup / hold                         +0.124 / +0.109  +1.120 / +0.109  +0.241 / +0.126  +0.287 / +0.109
grant loop / arbiter in                  +1.330 / +1.390  +1.318 / +1.289  +0.336 / +0.565  +0.485 / +0.456
result loop                              +1.292           +1.163           +0.656           +0.330
guard to FIFO / snoop from bank 3        +1.730 / +1.204  +1.714 / +1.847  +1.540 / +1.255  +0.881 / +1.014
configuration to bank 3                  +0.123           +1.401           +0.407           +0.568
core in / core out                       +1.609 / +1.949  +1.829 / +2.200  +0.488 / +1.275  +0.996 / +1.367
snoop in / snoop out                     +1.397 / +1.948  +1.491 / +1.965  +0.590 / +0.765  +0.658 / +1.132
data-array out / scan in                 +1.533 / +1.302  +1.735 / +1.131  +0.535 / +0.269  +0.902 / +0.298
flat timing, func setup / hold           +0.069 / +0.030  +0.954 / +0.099  +0.107 / +0.039  +0.121 / +0.099
``clk`` at the port registers, slow      3.723            3.331            4.229            3.331
port registers from their mean, slow     0.288            0.365            0.385            0.365
top clock latency / skew (sign-off)      4.968 / 0.428    4.602 / 0.554    5.647 / 0.609    4.602 / 0.554
top reset: depth, buffers                41, 164          6, 78            34, 131          6, 78
top reset: latest pin after the mux      6.01             3.62             5.75             3.62
lane reset trees: depth, buffers         5, 82            5, 82            5, 82            5, 82
top rebuffer, hold buffers               3,401, 1,022     3,906, 1,391     3,983, 1,237     3,906, 1,391
top slew and length, bank clock buffers  898, 4           422, 3           530, 6           422, 3
bank rebuffer, hold, slew and length     2,053, 155, 10   2,118, 274, 21   2,118, 274, 21   2,118, 274, 21
top cells, function and spare            11,711 and 546   12,154 and 546   12,445 and 546   12,154 and 546
bank cells, function and spare           20,320 and 189   20,350 and 189   20,350 and 189   20,350 and 189
bank utilization, routed                 54.57%           54.72%           54.72%           54.72%
power (mW): bank, top with four banks    39.06, 178.66    39.22, 179.21    43.58, 199.18    43.58, 199.14
IR at 1.25 times (%): VDD, VDD_TAG       0.636, 0.295     0.612, 0.293     0.678, 0.325     0.680, 0.325
IR at 1.25 times (%): VSS                0.817            0.779            0.935            0.865
=======================================  ===============  ===============  ===============  ===============

The reset figures come from one script (``report_reset_trees`` on the final
ECO'd or grade top, placement estimate at slow), for 388 reset pins with the
voted copies; the top's ``10_reset_trees.rpt`` gives 2.79 ns for r15's base
top on its extraction.

The 120 MHz top's worst path of r14, a configuration register into bank 3's
``inj_bit[2]`` (+0.124 ns through size-1 and size-2 repair buffers), is
+1.401 ns at 8.333 ns and +0.568 ns at 7.5 ns in r15. The 133 MHz figures
of r15 lose on the guard's paths into the result FIFO, which now carry the
ECO's vote instead of synthesized copies (+0.881 against +1.540 ns), and on
the result loop, and gain on the ports. The top's clock insertion at slow is
0.9 ns below the 133 MHz top's of r14, with the same tree builder and
settings. We have not traced the cause; the layouts differ in the RTL that
is laid out (frozen against patched), the pins and the reset tree. Power at
120 MHz is 0.55 mW above r14's, and the top's function cells rose from
11,711 to 12,154 with the repair that 7.5 ns needed.

Every pin of release 1.4 is placed by the pin table. Against both final
DEFs of r14, all 423 signal pins stand elsewhere, ``clk`` only in its shape
(0.72 um deep instead of 1.0 um), and only the three supply pins are where
they were.

Release verdicts
----------------

``signoff run --release`` on each configuration, each with its own
``--out`` under ``build/signoff/``:

::

   SIGNOFF FAIL l2t_bank (not signed off): 29 passed; failed: mutants
   SIGNOFF FAIL l2t_bank_133 (not signed off): 29 passed; failed: mutants
   SIGNOFF FAIL l2t_top (not signed off): 30 passed; failed: levels
   SIGNOFF FAIL l2t_top_eco (not signed off): 31 passed; failed: levels
   SIGNOFF FAIL l2t_top_133 (not signed off): 31 passed; failed: levels

b27 and b28 fail on the mutants alone (6 of 9 and 7 of 13 of the mutants
that a release run draws again), t28, e8 and e9 on levels alone, which
reads the bank's whole run as open. Record passes in all five against the
figures that r15 wrote to ``runs/signoff.csv``.

::

         fail control: 53.846 % (at least 70), 7 of 13 caught (45 others proved equivalent, 2 set aside)
   FAIL  levels       0 of 1 items passed, 0 s
         fail l2t_bank: build/signoff/l2t_bank_133/report.json says OPEN [open: the bank's whole run is open, on its mutants row alone]
