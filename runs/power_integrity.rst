Power integrity
===============

Release 1.4 (commit f990dc7, release run r15) checked static IR drop alone.
Neither level had a decap cell: every free site held plain fill, the bank
49,857 fill cells on 580,082 um2 and the top 86,439, so the charge of each
clock edge came from the cells' own capacitance and through the grid.
Release 1.5 fills both levels' free sites with decap cells, estimates the
edge droop, checks the current density of both grids, and signs the one
macro off again at both periods. The function and the RTL are unchanged.

Decap cells through the flow
----------------------------

Both levels place decap cells before detailed routing, in every gap that
they fit, with plain fill in the narrower gaps. The post-route repair stages
(``flow/bank/eco.tcl``, ``flow/top/hold_eco.tcl``) remove every spacer cell
before they insert buffers, so they now record the decap cells first, put
back each one whose sites no repair cell took, ahead of their own routing,
and fill the rest with plain fill after it (``flow/common/decap_cells.tcl``).
Each stage's log counts them (r16):

==============================  =========  ==========
stage                           bank       top
==============================  =========  ==========
before detailed routing         45,389     90,739
given to the repair             230        428
after the repair                45,159     90,311
after the ECO                              90,311
==============================  =========  ==========

Both routes end with no router violation and no antenna violation, and the
ECO adds, removes and moves no cell, so the handed-off top keeps every decap
cell of its base.

The M1.b note
-------------

The fill stages had said that the kit's decap cells break the Metal1 spacing
rule M1.b. We looked for the cause on decap-filled layouts and found none.

- Runs m1 and m2: r15's routed bank and ECO'd top, with every spacer cell
  removed and decap cells placed in every gap after routing (45,328 in the
  bank, 90,398 in the top), streamed and checked by sign-off's drc group
  alone (m1) and its drc and routing groups (m2). Both passed: no marker of
  any rule, M1.b among them, and in the top no short. r15's DEFs hold no signal wire on Metal1 at either level
  (the bank routes signals on Metal2 to Metal4, and the top's Metal1 entries
  are all vias onto the cells' pins), so a decap cell meets only the rails
  and its neighbours' pins.
- r16: both final layouts, with decap cells placed before routing, pass
  sign-off's drc at both levels.

The note is therefore replaced by the reason for placing the cells before
routing (the router then sees their Metal1 supply shapes), and the sites
that the repair leaves get plain fill after routing, so that no decap cell
goes in under finished wires.

The first whole run, d2
-----------------------

d2 ran the sign-off of both levels in the working tree at 55434a7, with the
decap cells in and the electromigration check run on its outputs. It found
two faults.

- Three idle clock buffers in the bank. The charging-current check listed
  ``clknet_leaf_38_clk``, ``clknet_leaf_52_clk`` and ``clknet_leaf_60_clk``
  as nets with one pin and no wire. When ``flow/bank/sram_clocks.tcl`` moves
  an SRAM's read clock up the tree, the leaf buffer that drove that pin
  alone was left driving nothing, and toggled each cycle. It is now removed
  (commit 36220ca). They were in r15 as well.
- Setup at 7.5 ns on the ECO'd top. ``l2t_top_133`` failed slack at
  -0.024 ns, from ``u_power_seq.state_q[1]`` into bank 3's
  ``g_south[3].u_guard.iso_q``, 5 mm along the north strip through seven
  repair inverters. The base top's worst path had +0.101 ns at 7.5 ns (d2's
  +0.934 ns at 8.333 ns less 0.833), and the ECO's copies of ``iso_q`` hang
  their data inputs on the last net of this one. d2's top read setup
  0.38 ns worse than r15's before its repair on extracted routes (+0.003
  against +0.381 ns), and sign-off read its base 0.2 ns worse than the flow
  did. Its netlist and placement differed from r15's as well, since the
  top's synthesis reads the bank's views, so the loss is not the decap
  cells' alone. The repair on extracted routes now keeps 0.3 ns in hand on
  the paths into the guards' ``iso_q`` and ``iso_ctl_q``, as the layout
  already did for the paths out of them (commit 4f195b1). The ECO'd top then
  read +0.280 ns in the flow (against +0.106), and sign-off's slack group
  alone on it read +0.265 ns setup and +0.117 ns hold at 7.5 ns (run s1).

The first layout with the idle buffers gone stopped at the top's global
route, one Metal5 edge above bank 0 over its adjusted capacity by one track
with free tracks left. Metal5, which had 0.05 of its tracks held back, now
keeps none back, and the route passed.

d2 also found the electromigration check too strict on Metal1 in the top: it
read 1.07 of the limit on a segment that the solver runs across a rail
between two cells' pins, judged on the 0.26 um pin, where the 0.12 mA on it
is rail current. Such segments are now judged on the rail's width (commit
cdbd15c), and the worst Metal1 figure, on a pin segment off the rails, is
0.63.

The release run r16
-------------------

r16 ran ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` once, from one
clean clone at 4f195b1. All six steps passed: layouts (71 s), the banks'
sign-off (22 minutes), the tops' (31 minutes) with the strict antenna deck,
the project's checks at 120 MHz (14 of 14) and at 133 MHz (14 of 14), and
the power checks (8 of 8). Its final DEFs equal those of the working tree
byte for byte.

::

    SIGNOFF OPEN l2t_bank (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN l2t_bank_133 (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN l2t_top (not signed off): 29 passed; open: levels
    SIGNOFF OPEN l2t_top_eco (not signed off): 30 passed; open: levels
    SIGNOFF OPEN l2t_top_133 (not signed off): 30 passed; open: levels

The mutants row is the ``tool:`` row of release 1.4, tried again with the
same result (6 of 9 and 8 of 13 caught; the lanes' clock-gate cell is still
an empty box in ``mutants/boxes.v``), and levels follows it. ``make handoff
HANDOFF_RUN=r16`` wrote the 24 files and passed its manifest.

``signoff run --release`` on each configuration, in the same clone:

::

    SIGNOFF FAIL l2t_bank (not signed off): 29 passed; failed: mutants
    SIGNOFF FAIL l2t_bank_133 (not signed off): 29 passed; failed: mutants
    SIGNOFF FAIL l2t_top (not signed off): 30 passed; failed: levels
    SIGNOFF FAIL l2t_top_eco (not signed off): 31 passed; failed: levels
    SIGNOFF FAIL l2t_top_133 (not signed off): 31 passed; failed: levels

These are b31, b32, t30, e12 and e13, as r15's were. The banks' release
draw caught 6 of 9 and 7 of 13 mutants, and the record check passed in all
five.

Decoupling by rail and region (``make decap-report``, r16):

=================================  ====================  ==========  ==========  =============  =============
level and region                   rail                  decap_8     decap_4     nF at slow     plain fill
                                                                                 1.2 V          um2
=================================  ====================  ==========  ==========  =============  =============
bank, around the three SRAMs       VDD_TAG               4,724       510         0.169          3,487
bank, the lanes' area              VDD_TAG               36,990      2,935       1.305          20,851
bank, all                          VDD_TAG               41,714      3,445       1.474          24,338
four banks                         VDD_TAG               166,856     13,780      5.896
top, north strip                   VDD                   42,597      1,995       1.479          14,519
top, south strip                   VDD                   23,606      214         0.804          1,522
top, west end                      VDD                   21,669      230         0.739          2,419
top, all                           VDD                   87,872      2,439       3.022          18,460
=================================  ====================  ==========  ==========  =============  =============

Decap cells take 95.8% of the bank's free area (579,142 um2) and 98.4% of
the top's (1,152,206 um2). The rest is gaps narrower than a decap cell and
the sites that the repair took: of the plain fill, runs wide enough for a
decap cell cover 724 um2 in the bank and 1,223 um2 in the top, all of it in
sites that the repair had freed after routing. At typical the bank holds
1.542 nF and the top 3.161 nF (``make decap-report``, r16).

Droop and current density, r15 against r16 (each grade gives the same
droop):

=========================================================  ==========  ==========
figure, estimates marked                                   r15         r16
=========================================================  ==========  ==========
bank: decap cells, nF at slow 1.08 V                       0           1.467
bank: droop of the rows' logic, whole bank, estimate, mV   747 (*)     61.6
bank: droop with every SRAM's charge at once, estimate     1,788 (*)   147.8 (*)
top: decap cells, nF at slow 1.08 V                        0           3.009
top: droop, whole top, estimate, mV                        602 (*)     35.5
top: droop, worst region, estimate, mV                     2,166 (*)   67.7
bank: worst Metal1 rail, ratio to the limit                0.185       0.214
bank: worst via, ratio                                     0.026       0.027
bank: reset tree's widest net, ratio                       0.173       0.174
top: worst Metal1 rail or pin, ratio                       0.624       0.588
top: worst single-cut via stack, ratio                     0.377       0.410
top: worst tap, ratio                                      0.460       0.461
top: reset tree's widest net, ratio                        0.486       0.567
=========================================================  ==========  ==========

(*) Above 120 mV the linear estimate no longer holds; the figure says only
that the capacitance on the die does not hold the edge. The current
densities are at 1.25 times the 133 MHz grade's peak power, against the
limits derated to 125 C (``make em-check``; r15's by the same check on
r15's layouts and runs).

The droop figures come from ``make edge-droop`` at d9c4792 on r16's layouts
and runs, with r15's as the layouts before. ``make power`` at 79fd691 (the
droop with the top's straps and the electromigration self-test with the
top's cases) passed 8 of 8 on r16's build as well, and the droop, decoupling
and electromigration steps with their self-tests passed again at 46c5c6e,
where two of the scripts share code, with the same reports. r16's own power step, at
4f195b1, timed the bank's reach on its own grid alone, where the Metal1
rails along x reach 333 um, and read its worst region at 171 mV against
61.6 mV for the whole bank. The top's VDD_TAG straps over the bank join its
grid (0.081 ohm/sq along x), and d9c4792 counts them.

Setup and hold by path class, in ns (``make path-classes``, sign-off's
parasitics; r15 at f990dc7, r16 at 4f195b1):

==============  ========  ========  ========  ========
bank class      r15 120   r16 120   r15 133   r16 133
==============  ========  ========  ========  ========
sram_read       +1.139    +1.145    +0.306    +0.312
s2_loop         +1.454    +1.600    +0.621    +0.767
s2_stage        +1.782    +1.649    +0.949    +0.816
read_vote       +1.635    +1.633    +0.802    +0.800
s2_control      +1.588    +1.470    +0.755    +0.637
into_s2         +1.707    +1.636    +0.874    +0.803
sram_write      +1.339    +1.163    +0.506    +0.330
walker_in       +2.073    +2.492    +1.240    +1.659
west_out        +1.508    +1.538    +0.675    +0.705
==============  ========  ========  ========  ========

==============  ========  ========  ========  ========
top class       r15 120   r16 120   r15 133   r16 133
==============  ========  ========  ========  ========
grant_loop      +1.318    +1.310    +0.485    +0.477
arbiter_in      +1.289    +1.238    +0.456    +0.405
result_loop     +1.163    +1.450    +0.330    +0.617
guard_fifo      +1.714    +1.944    +0.881    +1.111
snoop_bank3     +1.847    +1.512    +1.014    +0.679
config_bank3    +1.401    +1.648    +0.568    +0.815
core_in         +1.829    +1.366    +0.996    +0.533
snoop_in        +1.491    +1.241    +0.658    +0.408
darray_out      +1.735    +1.564    +0.902    +0.731
scan_in         +1.131    +1.103    +0.298    +0.270
==============  ========  ========  ========  ========

Whole levels in sign-off: the bank +1.143 and +0.310 ns in r15, +1.149 and
+0.316 ns in r16; the ECO'd top +1.120 and +0.287 ns in r15, +1.098 and
+0.265 ns in r16; hold +0.101 and +0.099 ns in the bank, +0.109 and +0.117
ns in the top. Flat timing at 120 MHz gave +0.917 ns setup and +0.067 ns
hold (r15 +0.954 and +0.099), at 133 MHz +0.084 and +0.067 ns (r15 +0.121
and +0.099).

Per level, from sign-off's figures and the final DEFs:

=================================  ==========  ==========  ==========  ==========
figure                             bank r15    bank r16    top r15     top r16
=================================  ==========  ==========  ==========  ==========
hold buffers (final DEF)           274         280         1,391       1,177
other repair buffers (final DEF)   2,289       2,381       4,705       4,725
cell area, um2 (sign-off)          277,331     278,271     236,427     235,215
leakage at typical, mW             0.0045      0.0389      0.0036      0.0741
power at 120 MHz, mW               39.22       39.29       179.21      179.55
power at 133 MHz, mW               43.58       43.65       199.14      199.49
=================================  ==========  ==========  ==========  ==========

The top's power includes its four banks, each at its own run's figure.

The repair took 230 decap cells' sites in the bank and 428 in the top, and
hold buffers in the top fell from 1,391 to 1,177. On the flow's extraction
the top's clock reached its 505 port registers at 3.71 ns on average at slow,
against 3.23 ns in r15, with the farthest 0.30 ns from the mean (0.34 in
r15); sign-off's ``clock_arrival_clk_func_slow_ns`` rose from 3.331 to
3.823 ns. The block-reset tree came out 8 buffers deep with 80 buffers
(r15: 6 and 78), reaching its pins 1.68 to 2.76 ns after the mux, with two
more repair buffers between the mux and the tree's root, which were not
traced. The later clock does not come from the decap cells. The top's
synthesis reads the bank's views, which changed
with the bank's layout, so the top's netlist (5,221 cells against 5,246)
and placement changed too, and from them the tree builder made a tree 24
levels deep with 668 buffers, against 20 levels and 660 in r15, already at
the clock tree stage (latency 1.95 to 3.61 ns against 1.59 to 3.21 ns),
before any decap cell is placed. The clock nets' wire capacitance per um in
sign-off's extraction stayed within 2% (0.157 against 0.154 fF/um). Leakage grew by the decap
cells' own, 35 uW a bank and 70 uW in the top at typical, a tenth of a per
cent of the power.

What was estimated or left unchecked
------------------------------------

- The droop is a first-order estimate: all clock and register charge at the
  edge, the SRAMs' charge whole at once, nothing from the taps during the
  edge, a charge time of 0.5 ns that is assumed, not derived, and the cells'
  own capacitance as a lower bound from the nets that stay high. No
  transient of the grid was run.
- The decap cells' capacitance leaves out the well junction and their
  wiring, so it is a lower bound.
- The derating assumes an activation energy of 0.7 eV and an exponent of 2;
  with 0.5 or 0.9 eV the factor is 0.68 or 0.50, and the worst ratio of
  r16 (0.59) would be 0.50 or 0.69.
- The charging current of the clock, reset and loss-flag nets assumes a full
  charge every cycle, which the reset and loss-flag lines never see. The
  kit gives no AC rule.
- The bank's TopMetal1 straps are ideal sources in the bank's own run and
  carry no current there. Their current is seen at the top, on the bank's
  pin shapes.
- The narrow-line allowance of the process specification (a fixed current
  for narrow Metal1 to Metal5 lines) is not used; every line is judged on
  its width.
- The top's tap figures take a tap's whole current as arriving from one
  side.
- The electromigration check's self-test on the top (a raised tap feed and a
  raised loss-line load) was added after r16 and run on r16's top; r16's
  own power step ran the bank's cases alone.
- The cause of the M1.b note was not found; what was shown is that no
  decap-filled layout of this design breaks the rule.
- The top's lower static drop in r16 (VDD 0.637% against 0.680% at 133 MHz)
  was not traced.
