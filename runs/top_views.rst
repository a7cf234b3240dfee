Top: timing views against the layout
====================================

The chip reads ``l2t_top`` through its Liberty views, one a corner, written by
``flow/top/views.tcl`` from the final database in a session with that corner
alone, on the functional constraints without their driving cells, and with
the top's wires extracted at the technology's via resistance and sign-off's
capacitance scale of the corner. ``make top-view-compare`` holds each view
against the layout it came from:

- the view in a wrapper of one instance, the layout flat with the four
  banks' views and sign-off's own SPEF of the corner;
- in both, ``clk`` as the only clock, propagated, zero input and output
  delays, and ``test_mode``, ``scan_en`` and ``scan_clk`` held at 0;
- the worst setup and hold slack of every port, view minus layout.

In this run the layout had the constraints' 5% OCV derates and the view
none, since a chip applies its own. The comparison now times each side with
and without them, as the run record "Timing views: one derate convention at
both levels" describes.

Result
------

On the layout of r8 (commit 4ca26aa; the views from 3ee9450, on a layout
byte-identical to r8's):

::

   slow setup: 396 ports, view minus layout from -0.019 (core3_req_data[7]) to +0.222 (core0_rsp_data[1]) ns, 198 within 10 ps
   slow hold: 396 ports, view minus layout from -0.023 (scan_in[19]) to +0.245 (darray0_cmd_valid) ns, 192 within 10 ps
   fast setup: 396 ports, view minus layout from -0.008 (core0_req_data[32]) to +0.101 (darray0_cmd_data[11]) ns, 257 within 10 ps
   fast hold: 396 ports, view minus layout from -0.017 (scan_in[14]) to +0.098 (darray2_cmd_data[12]) ns, 258 within 10 ps

The 20 scan outputs are unconstrained in both, since ``test_mode`` closes
their gates in the functional mode.

- Inputs agree within 23 ps at slow and 17 ps at fast. Their setup and hold
  arcs already hold the 5% derates of the functional constraints.
- Outputs read up to 0.25 ns (slow) and 0.10 ns (fast) better in the view.
  With the derates left off the layout as well, and the view session's own
  extraction in place of sign-off's, every output agrees within 1 ps and the
  inputs then read up to 0.31 ns worse in the view. So the clock-to-output
  arcs hold no derate, and the difference is the 5% OCV of the path from the
  clock pin to the port. The extraction engines differ by less than 40 ps
  on these ports.

A chip that applies its own 5% cell derate to the block's arcs reads the
outputs as sign-off does. Without a derate the outputs are up to 0.25 ns
optimistic at slow. The integration notes say so.

The view's hold arcs on inputs are large (about 2 ns at slow), because the
block's clock insertion delay is 3.3 ns at slow and its first registers sit
about 1.4 ns behind the pins. The chip must balance its clock to that
insertion, as the integration notes give it.

Not checked
-----------

The typical view was not compared here. It is compared in the run record
"Timing views: one derate convention at both levels". The abstract's supply
pins and obstructions were read, not checked by a router: every layer is
obstructed over the whole outline, and each supply pin is a 10 um square on
TopMetal2 at each of its taps (five each for VDD and VDD_TAG, ten for VSS).
