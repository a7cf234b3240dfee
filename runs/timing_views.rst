Timing views: one derate convention at both levels
==================================================

The bank hands the top one Liberty view a corner, and the top hands the chip
its own. Both are written from the final database on the functional
constraints, which hold the 5% OCV derates on cell and net delays. A level
that reads a view applies its own 5% derate to the view's delay arcs, so a
view whose delay arcs already held the derate would be derated twice. The
run record "Worst paths and the bank's timing views" (section "Bank timing
views") gives that as one cause of the top's pessimism on bank outputs, and
the run record "Top: timing views against the layout" found the top's views
to leave the derate out of their outputs. We measured what each level's
views hold, made one script write them at both levels, and now hold the
bank's views against its layout as the top's are held.

Every figure below is from the release layouts of run r9 (b12 and t13,
commit 2d26d40) with sign-off's own SPEF of each corner. We ran ``make
bank-view-compare`` and ``make top-view-compare`` (``THREADS=4``) on the
views of r9, then ``make bank-views`` and ``make top-views`` with the shared
script below, and both comparisons again.

Method
------

``make bank-view-compare`` (new) and ``make top-view-compare`` time each
corner's view in a wrapper of one instance, and the layout flat with
sign-off's SPEF, both with ``clk`` propagated, zero port delays and the
functional case analysis. Each side is timed with the 5% derates on cell and
net delays and again without them. In the wrapper the derates scale the
view's delay arcs and leave its check arcs as written, which is how the level
above reads the view.

The view alone, without derates, lies close to the layout with derates where
its arcs hold the derate, and close to the layout without them where they do
not. The same holds for the clock tree arcs, the insertion delay from the
clock pin, which we compare with the earliest and latest clock arrival at the
layout's registers. The top's layout reads the banks through their views, so
its arrivals include the banks' own clock tree arcs.

What the views held
-------------------

Median distance of the view alone from the layout at slow, in ns, over the
90 timed inputs and 64 outputs of the bank and the 261 inputs and 135
outputs of the top:

=====  ============================  ===============  ==================  ============
level  arcs                          layout derated   layout not derated  view holds
=====  ============================  ===============  ==================  ============
bank   input setup checks            0.011            0.142               the derate
bank   input hold checks             0.006            0.116               the derate
bank   clock to output, late         0.145            0.013               none
bank   clock to output, early        0.119            0.010               none
top    input setup checks            0.006            0.228               the derate
top    input hold checks             0.007            0.226               the derate
top    clock to output, late         0.209            0.030               none
top    clock to output, early        0.225            0.019               none
=====  ============================  ===============  ==================  ============

Typical and fast give the same verdict for every row. The clock tree arcs
hold no derate at either level:

=====  ======  ================  ==================  ======================
level  corner  view, ns          layout derated, ns  layout not derated, ns
=====  ======  ================  ==================  ======================
bank   slow    1.062 to 1.270    1.012 to 1.329      1.066 to 1.266
bank   typ     0.685 to 0.815    0.653 to 0.856      0.687 to 0.815
bank   fast    0.471 to 0.558    0.446 to 0.587      0.470 to 0.559
top    slow    2.966 to 3.467    2.804 to 3.625      2.952 to 3.453
top    typ     1.883 to 2.187    1.782 to 2.290      1.875 to 2.181
top    fast    1.293 to 1.513    1.224 to 1.558      1.289 to 1.511
=====  ======  ================  ==================  ======================

Neither level has a combinational arc, since every port has a register at
the boundary. Both levels therefore held one convention already, and the
bank's clock-to-output arcs do not hold the bank's derates. Read directly,
the slow view gives ``dcmd_valid`` 3.013 ns from ``clk`` at zero slew and pin
load, and the layout's path takes 3.020 ns without derates and 3.171 ns with
them. The top's sign-off therefore derates the bank's outputs once. The
bank pessimism in the worst-paths record has another cause, which we did not
look for here.

Convention and generation
-------------------------

Both ``flow/bank/views.tcl`` and ``flow/top/views.tcl`` now source
``flow/common/timing_view.tcl``, which loads the final database with one
corner and the functional constraints without driving cells, extracts the
corner's SPEF and writes the model. The convention is stated there:

- Check arcs (setup and hold at the inputs) hold the 5% derates, as the
  block's own paths are signed off.
- Delay arcs (clock to output, and the clock tree arcs) hold none. The level
  above derates the clock-to-output arcs once with its own cell derate, and
  reads the clock tree arcs as the insertion delay without derate.

The layout tool's model already keeps the derates in its check arcs and
leaves them out of its delay arcs. A single model a corner therefore follows
the convention, and no merge of two models is needed. Both comparisons now
fail where a view breaks the convention at any corner, and where any port
differs from the layout by more than 0.1 ns. The largest difference seen is
45 ps, and a derate applied twice or left out moves the median port by 0.10
to 0.23 ns at slow. The regenerated views (``make bank-views`` and ``make
top-views`` with ``THREADS=4``) are byte-identical to those of r9, namely the
bank's three Liberty files, abstract, netlist and SPEF, and the top's three
Liberty files and abstract.

Errors before and after
-----------------------

The views did not change, so the figures after regeneration equal those
before. The table gives the error, view minus layout in ns, in two readings:
the view alone against the layout with derates, which is what the earlier
top comparison printed (the bank had none), and the view with the level
above's derates, as a level above reads it. Only the second reading is held
to the limit.

=====  ======  =======  =====  ==================  ==================  =====
level  corner  ports    check  view alone          read from above     worst
=====  ======  =======  =====  ==================  ==================  =====
bank   slow    inputs   setup  -0.036 to +0.043    -0.036 to +0.043    0.043
bank   slow    inputs   hold   -0.018 to +0.015    -0.018 to +0.015    0.018
bank   slow    outputs  setup  +0.090 to +0.257    -0.031 to +0.043    0.043
bank   slow    outputs  hold   +0.093 to +0.162    -0.025 to +0.021    0.025
bank   typ     inputs   setup  -0.019 to +0.023    -0.019 to +0.023    0.023
bank   typ     inputs   hold   -0.010 to +0.010    -0.010 to +0.010    0.010
bank   typ     outputs  setup  +0.059 to +0.152    -0.017 to +0.024    0.024
bank   typ     outputs  hold   +0.058 to +0.099    -0.013 to +0.011    0.013
bank   fast    inputs   setup  -0.011 to +0.013    -0.011 to +0.013    0.013
bank   fast    inputs   hold   -0.006 to +0.006    -0.006 to +0.006    0.006
bank   fast    outputs  setup  +0.041 to +0.098    -0.010 to +0.014    0.014
bank   fast    outputs  hold   +0.039 to +0.064    -0.009 to +0.006    0.009
top    slow    inputs   setup  -0.019 to +0.024    -0.019 to +0.024    0.024
top    slow    inputs   hold   -0.023 to +0.005    -0.023 to +0.005    0.023
top    slow    outputs  setup  +0.175 to +0.222    -0.045 to -0.016    0.045
top    slow    outputs  hold   +0.206 to +0.245    +0.008 to +0.031    0.031
top    typ     inputs   setup  -0.011 to +0.021    -0.011 to +0.021    0.021
top    typ     inputs   hold   -0.020 to +0.004    -0.020 to +0.004    0.020
top    typ     outputs  setup  +0.111 to +0.147    -0.022 to -0.009    0.022
top    typ     outputs  hold   +0.128 to +0.151    +0.004 to +0.017    0.017
top    fast    inputs   setup  -0.008 to +0.019    -0.008 to +0.019    0.019
top    fast    inputs   hold   -0.017 to +0.004    -0.017 to +0.004    0.017
top    fast    outputs  setup  +0.077 to +0.101    -0.012 to -0.004    0.012
top    fast    outputs  hold   +0.085 to +0.098    +0.001 to +0.009    0.009
=====  ======  =======  =====  ==================  ==================  =====

What is left is the difference between the view session's extraction and
sign-off's, largest on the top's outputs at slow. From the bank's summary
(``build/view_compare/l2t_bank/summary.txt``):

::

   slow outputs setup: 64 ports, view minus layout from -0.031 (rsp_valid) to +0.043 (dcmd_data[4]) ns, worst 0.043, 25 within 10 ps
   slow input setup arcs: view alone against the layout with derates 0.011, without 0.142 ns (median), derated
   slow output setup arcs: view alone against the layout with derates 0.145, without 0.013 ns (median), not derated
   slow clock tree arcs: view 1.062 to 1.270, layout with derates 1.012 to 1.329, without 1.066 to 1.266 ns, not derated

Checks on bad views
-------------------

Two scratch sets of bank views, not kept, were compared by the same target:

- Views written with the derates set to 1 before the model, so that the
  check arcs hold none, failed at every corner with "input setup arcs not
  derated". At slow 132 port checks lay beyond the limit, the worst
  ``inj_bit[0]`` setup by 0.216 ns.
- The release views with every clock-to-output table scaled by 1.05 (late)
  and 0.95 (early), the state that the worst-paths record describes, failed
  at every corner with "output setup arcs derated". At slow 109 port checks
  lay beyond the limit, the worst ``rsp_data[0]`` setup by 0.220 ns.

A missing SPEF stops the target with the layout session's error, and a view
session given two corners stops at once ("a timing view takes one corner, not
slow fast").

Release 1.1
-----------

On release 1.1's layouts (run r10, e6b8ff1) the same comparisons pass with
the worst port at 45, 25 and 14 ps for the bank and 63, 33 and 26 ps for the
top at slow, typical and fast, with the same convention at both levels (run
record "Release 1.1 run r10 at e6b8ff1").

Not checked
-----------

- The views come from the functional constraints alone. The scan_shift and
  func_iso modes were not compared.
- The minimum pulse width and minimum period arcs were not compared.
- The comparisons use zero port delays, no driver and no load, so the arcs
  are read at one slew and load. The clock tree arcs are compared at their
  extremes on the rising edge only.
- At the top ``rst_n``, ``tag_pwr_good`` and ``tag_pwr_off_req`` are left
  out, since they are bounded from the pin without a hold check. The 20
  ``scan_out`` bits of the top and ``snp_rsp_data[7]`` of the bank are
  unconstrained in both.
- Sign-off and flat timing were not run again, since the views are
  byte-identical. The cause of the bank pessimism in the worst-paths record
  was not looked for.
