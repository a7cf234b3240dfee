Top: antennas across the bank edge
==================================

Sign-off reads each bank through its abstract, which carries no antenna
values, so a net that crosses a bank's edge is judged by no check: the top's
router sees neither the gates behind a bank input nor the drivers behind a
bank output. The top's global-route stage therefore places an antenna diode
beside each bank input pin and beside each gate that a bank output drives
(630 in the whole run at 4ca26aa). The kit's own antenna deck counts a gate
as protected when a diode reaches it through any metal, even one that joins
only above the layer being judged, so it would pass most such nets.

We ran a stricter copy of the kit's antenna deck once on the top's final GDS,
the flattened top with the four banks' GDS inside it. ``make antenna-strict``
writes the copy under ``build/antenna_strict/`` from the kit's deck at run
time and changes three expressions of it: no net counts as protected by a
diode as a whole, and each metal's ratio counts as zero only where a diode is
joined on that layer or below. Every marker fails the target, which is
stricter than the 220 that may stand against the limit of 200.

Result
------

The GDS of the whole run at 4ca26aa (top cell ``l2t_top``, 6000 x 1200 um,
sha256 prefix 7fe3a3c28d11e3b0) took 10 min 46 s with two threads. No net
exceeds any ratio, so there is nothing to repair:

::

   Total area of the design is 7200000.0 um^2.
   recog_diode has 2028 polygons
   Ant.a              0
   Ant.c              0
   Ant.b_Metal1       0
   Ant.b_Metal2       0
   Ant.b_Metal3       0
   Ant.b_Metal4       0
   Ant.b_Metal5       0
   Ant.b_TopMetal1    0
   Ant.b_TopMetal2    0
   Ant.d_Via1         0
   Ant.d_TopVia2      0
   PASS antenna.lyrdb: 31 rules, 0 markers

The Ant.e and Ant.f rules (with a diode) and Ant.g to Ant.i read 0 as well.
The same run on the top built at 2635b43, before the via resistance changed
its hold repair, also read 0 markers in all 31 rules (12 min 42 s).

Self-test
---------

``make antenna-strict-selftest`` draws one ``sg13g2_inv_1`` from the kit's
cell GDS with 400 um of 0.5 um Metal2 on its input (a gate area of
0.2418 um2, so a ratio of about 830). The strict deck marks it on Ant.b from
Metal2 to TopMetal2, two markers a rule, and the target fails that report:

::

   marker Ant.b_Metal2: ... [#m2_ratio] float: 828.422249793 ...
   FAIL .../selftest/antenna.lyrdb: 32 rules, 12 markers

Not checked
-----------

The deck was run on the top alone. The bank's own GDS is judged inside it,
and by sign-off's antenna check at the bank level, but the strict copy was not
run on the bank by itself. ``make antenna-strict`` is not part of
``make signoff``, since it adds about 11 minutes.
