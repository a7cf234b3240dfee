Release 1.0 run r9 at 2d26d40
=============================

From a clean clone at commit 2d26d40, with an empty ``build/``, we ran
``make signoff THREADS=6 SIGNOFF_FLAGS=--record``, then ``make handoff
HANDOFF_RUN=r9``, ``make top-view-compare`` and ``signoff run --release`` at
each level (``build/signoff/release_bank`` and ``build/signoff/release_top``).
Nothing of the design changed since r8 (4ca26aa): the commits between add the
top's views, the hand-off and documents. Both levels' final netlists are
byte-identical to r8's, and ``runs/signoff.csv`` did not change.

::

   PASS bank-views (21 s)
   PASS bank-signoff (788 s)
   PASS top-signoff (1882 s)
   PASS top-views (10 s)
   PASS netlist-sims (32 s)
   PASS review-sims (7 s)
   PASS lane-faults (34 s)
   PASS flat-timing (9 s)
   PASS figures (1 s)
   ci: 9 passed, 0 failed

Verdicts
--------

=====  ========  ===========  =========================================================
run    level     command      verdict
=====  ========  ===========  =========================================================
b12    l2t_bank  whole run    SIGNOFF OPEN, 28 passed, open: mutants
t13    l2t_top   whole run    SIGNOFF OPEN, 29 passed, open: levels
b13    l2t_bank  --release    SIGNOFF FAIL, 29 passed, failed: mutants
t14    l2t_top   --release    SIGNOFF FAIL, 30 passed, failed: levels
=====  ========  ===========  =========================================================

A release run allows no open row, so the pending rows fail there. The bank's
release run also leaves out its extra bench, which catches mutant 92:

::

   b13 FAIL  mutants      0 of 2 items passed
         fail all: 66.667 % (at least 85), 6 of 9 caught (80 others proved equivalent, 1 set aside)
         fail control: 53.846 % (at least 70), 7 of 13 caught (45 others proved equivalent, 2 set aside)
       SIGNOFF FAIL l2t_bank (not signed off): 29 passed; failed: mutants
   t14 FAIL  levels       0 of 1 items passed
         fail l2t_bank: build/signoff/release_bank/report.json says FAIL
       SIGNOFF FAIL l2t_top (not signed off): 30 passed; failed: levels

Every other check passed at both levels in both kinds of run, DRC, LVS,
slack, power, IR, goals and record among them. Figures of r9: bank setup
+0.404 ns, hold +0.096 ns, 37.66 mW; top setup +0.571 ns, hold +0.123 ns,
171.26 mW; flat func slow +0.377 ns, func fast hold +0.060 ns; summed IR
drop at 1.25 times VDD 0.583%, VDD_TAG 0.291%, VSS 0.766%.

Netlist runs
------------

::

   POWER CYCLE PASS: 6600 flops, 192 latches and 12 SRAMs forced unknown in every off period
   TOP SCAN PASS: 20 chains, every bit checked
   BANK SCAN PASS: 4 chains, every bit checked
   XPROP PASS: control outputs known in all 2500 cycles after reset

Hand-off
--------

``make handoff`` wrote 21 files and ``MANIFEST.txt`` to ``build/handoff/``
(``PASS hand-off: 21 files``, commit 2d26d40, run r9), none of them referring
to a path of the machine. The view comparison read as in the run record
"Top: timing views against the layout".

Not run
-------

The strict antenna deck was not run again on r9's GDS, whose netlist is the
same as r8's, on which it found no marker. ``make bank-check-lane-spacing``
was not part of the run and fails on this layout. CI passed from a clean
clone at b13086f, which adds only documents to the release commit.
