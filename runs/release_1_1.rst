Release 1.1 run r10 at e6b8ff1
==============================

From a clean clone at commit e6b8ff1, with an empty ``build/``, we ran
``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` (42 minutes), then ``make
handoff HANDOFF_RUN=r10``, ``make top-view-compare``, ``make
bank-view-compare``, ``make antenna-strict`` and ``signoff run --release`` at
each level (``build/signoff/release_bank`` and ``build/signoff/release_top``).
The release carries the guards beside the banks, the lane columns and the one
derate convention of the timing views (run records "Guards beside the banks
and lane columns" and "Timing views: one derate convention at both levels").

::

   PASS bank-views (20 s)
   PASS bank-check-lane-spacing-final (4 s)
   PASS bank-signoff (656 s)
   PASS top-signoff (1699 s)
   PASS top-views (9 s)
   PASS netlist-sims (45 s)
   PASS review-sims (10 s)
   PASS lane-faults (40 s)
   PASS flat-timing (12 s)
   PASS figures (2 s)
   ci: 10 passed, 0 failed

Verdicts
--------

=====  ========  ===========  =========================================================
run    level     command      verdict
=====  ========  ===========  =========================================================
b15    l2t_bank  whole run    SIGNOFF OPEN, 28 passed, open: mutants
t17    l2t_top   whole run    SIGNOFF OPEN, 29 passed, open: levels
b16    l2t_bank  --release    SIGNOFF FAIL, 29 passed, failed: mutants
t18    l2t_top   --release    SIGNOFF FAIL, 30 passed, failed: levels
=====  ========  ===========  =========================================================

A release run allows no open row, so the pending rows fail there, as they
did for release 1.0. The bank's release run also leaves out its extra bench,
which catches mutant 92:

::

   b16 FAIL  mutants      0 of 2 items passed
         fail all: 66.667 % (at least 85), 6 of 9 caught (80 others proved equivalent, 1 set aside)
         fail control: 53.846 % (at least 70), 7 of 13 caught (45 others proved equivalent, 2 set aside)
       SIGNOFF FAIL l2t_bank (not signed off): 29 passed; failed: mutants
   t18 FAIL  levels       0 of 1 items passed
         fail l2t_bank: build/signoff/release_bank/report.json says FAIL
       SIGNOFF FAIL l2t_top (not signed off): 30 passed; failed: levels

Every other check passed at both levels in both kinds of run, DRC, LVS,
slack, power, IR, goals and mutants of the top among them. The record check
was written afresh by the whole run (``runs/signoff.csv``), and the release
runs then compared against it and passed.

Figures
-------

====================================================  =====================
figure                                                r10
====================================================  =====================
bank sign-off setup at slow, hold at fast             +0.689, +0.076 ns
top sign-off setup at slow, hold at fast              +0.286, +0.105 ns
flat func setup at slow, hold at fast                 +0.267, +0.047 ns
power at the peak window, bank and top                38.45, 174.84 mW
summed IR drop at 1.25 times, VDD, VDD_TAG, VSS       0.602, 0.289, 0.753%
closest copies of a lane's sequential cell            15.84 um
synthesized cells, bank and top                       16,594 and 5,205
====================================================  =====================

Project checks
--------------

::

   PASS build/l2t_bank/final/l2t_bank.def: 566 sequential cells in 3 lanes, the closest copies 15.84 um apart (at least 10.0), 0 under, 0 incomplete []
   POWER CYCLE PASS: 6600 flops, 192 latches and 12 SRAMs forced unknown in every off period
   TOP SCAN PASS: 20 chains, every bit checked
   BANK SCAN PASS: 4 chains, every bit checked
   XPROP PASS: control outputs known in all 2500 cycles after reset
   LANE FAULTS PASS: 8 single-lane faults change no bank port
   PASS build/flat_timing/func_slow.rpt: setup WNS 0.267, hold WNS 0.309, 15 setup and 10 hold paths, 0 violated
   PASS build/flat_timing/func_fast.rpt: setup WNS 2.497, hold WNS 0.047, 15 setup and 10 hold paths, 0 violated
   PASS build/antenna_strict/antenna.lyrdb: 31 rules, 0 markers

The top's chains are 438 flops each, 40 more in all than in release 1.0: the
guards' 16 flops and 27 more blanking flops, less the sequencer's three.

Views and hand-off
------------------

``make handoff`` wrote 21 files and ``MANIFEST.txt`` to ``build/handoff/``
(``PASS hand-off: 21 files``, commit e6b8ff1, run r10). The views against the
layouts, view minus layout with the view derated as the level above reads
it, worst port at each corner:

=====  ======  ======  ======  ======  ===================================
level  slow    typ     fast    ports   convention
=====  ======  ======  ======  ======  ===================================
bank   45 ps   25 ps   14 ps   154     input checks derated, outputs not
top    63 ps   33 ps   26 ps   396     input checks derated, outputs not
=====  ======  ======  ======  ======  ===================================

The top's worst, ``core3_rsp_data[10]`` at slow, is a little larger than on
release 1.0's layout (45 ps), within the comparisons' 0.1 ns limit.

Release 1.0
-----------

Release 1.0 still builds from its commit. In a clean clone at 2d26d40, ``make
bank-views top-gds THREADS=4`` took 72 seconds, and both final DEFs are
byte-identical to those of r9. Sign-off was not run on that rebuild.

Not run
-------

CI passed from a clean clone at e6b8ff1 with an empty home folder in 6
minutes 41 seconds, before the release run. The commits after the release
commit add documents, run records, pictures and ``runs/signoff.csv``, and
comments in two SDC files. ``make loss-copies`` runs in CI, not in ``make signoff``.
