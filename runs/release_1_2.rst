Release 1.2 runs r11 and r12
============================

Release 1.2 was built twice from a clean clone with an empty ``build/``, each
time with ``make signoff SIGNOFF_FLAGS=--record`` (THREADS 6 for r11, 8 for
r12), which rebuilds
the bank and the base top, makes the ECO on the base's routed top and signs
off all three configurations before the project's own checks. ``signoff run
--release`` then ran on each configuration (``build/signoff/release_bank``,
``release_top`` and ``release_top_eco``), and ``make handoff`` gathered the
views of the ECO'd top and of the bank.

r11 at 9b02979
--------------

Every sign-off run of r11 ended as expected (b17 OPEN on mutants, t19 and e1
OPEN on levels, b18 and t20 FAIL on the same rows), but ``make signoff``
failed one of its own steps:

::

   PASS top-eco-signoff (1945 s)
   PASS eco-check-copy-spacing (3 s)
   PASS netlist-sims (55 s)
   FAIL eco-netlist-sims (49 s)
       FAIL chain of scan_out[18]: gate spare_guard2_b_nand21 (sg13g2_nand2_1) has 0 inputs from a chain
   ci: 15 passed, 1 failed

Bank 2's ``iso_ctl_q`` drove one buffer (``load_slew4419``) that fed a gate
and, through ``load_slew4420``, the scan input of the next flop on chain 18.
The ECO had moved that buffer's input to the vote, so in shift the flop took
the vote of three chain bits. Sign-off compares the ECO in functional mode
only, where nothing changed, so only the project's chain trace saw it. The
ECO script now leaves a buffer that the chain shares on the register and
moves the logic behind it (commit 2ba5517). r11 is not the release.

r12 at 2ba5517
--------------

::

   PASS bank-views (28 s)
   PASS bank-check-lane-spacing-final (5 s)
   PASS bank-signoff (655 s)
   PASS top-signoff (1681 s)
   PASS top-views (7 s)
   PASS top-eco-signoff (1564 s)
   PASS top-eco-views (7 s)
   PASS eco-check-copy-spacing (2 s)
   PASS netlist-sims (34 s)
   PASS eco-netlist-sims (35 s)
   PASS eco-tests (9 s)
   PASS clamp-forces (6 s)
   PASS review-sims (6 s)
   PASS lane-faults (33 s)
   PASS flat-timing (13 s)
   PASS figures (1 s)
   ci: 16 passed, 0 failed

The bank and the base top are byte for byte r11's (same final DEFs), since
nothing of their flow changed. The ECO'd top's DEF equals the one that the
fixed script made on the same base during development.

Verdicts
--------

=====  ===========  ===========  ==========================================================
run    config       command      verdict
=====  ===========  ===========  ==========================================================
b19    l2t_bank     whole run    SIGNOFF OPEN, 28 passed, open: mutants
t21    l2t_top      whole run    SIGNOFF OPEN, 29 passed, open: levels
e2     l2t_top_eco  whole run    SIGNOFF OPEN, 30 passed, open: levels
b20    l2t_bank     --release    SIGNOFF FAIL, 29 passed, failed: mutants
t22    l2t_top      --release    SIGNOFF FAIL, 30 passed, failed: levels
e3     l2t_top_eco  --release    SIGNOFF FAIL, 31 passed, failed: levels
=====  ===========  ===========  ==========================================================

A release run allows no open row, so the pending rows fail there. The
``tool:`` row of the bank's mutants was tried again in b19 and b20 and gave
the same 6 of 9 and 7 or 8 of 13 with the lanes' clock gate still an empty
box:

::

   b20 FAIL  mutants      0 of 2 items passed
         fail all: 66.667 % (at least 85), 6 of 9 caught (80 others proved equivalent, 1 set aside)
         fail control: 53.846 % (at least 70), 7 of 13 caught (45 others proved equivalent, 2 set aside)
   t22 FAIL  levels       0 of 1 items passed
   e3  FAIL  levels       0 of 1 items passed
       SIGNOFF FAIL l2t_top_eco (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

The whole runs wrote their figures to ``runs/signoff.csv``, against which the
release runs' record check passed.

Project checks
--------------

::

   PASS build/l2t_bank/final/l2t_bank.def: 566 sequential cells in 3 lanes, the closest copies 15.84 um apart (at least 10.0), 0 under, 0 incomplete []
   PASS build/l2t_top_eco/final/l2t_top.def: 8 voted registers, copies at least 10.0 um apart, 0 failures
   TOP SCAN PASS: 20 chains, every bit checked
   POWER CYCLE PASS: 6672 flops, 192 latches and 12 SRAMs forced unknown in every off period
   VOTE UPSETS PASS: 192 cases, 24 copies in each of the 8 sequencer states, ...
   NOTE [cycle 12348] clamped power cycle: 0 forced values or results seen at the ports
   PASS build/flat_timing/func_slow.rpt: setup WNS 0.605, hold WNS 0.292, ..., 32 named figures, 0 untimed, 0 named paths failed
   PASS build/flat_timing/func_fast.rpt: setup WNS 2.581, hold WNS 0.052, ..., 32 named figures, 0 untimed, 0 named paths failed

The scan, power-cycle and vote lines are those of the ECO netlist's runs
(``eco-netlist-sims``, ``eco-tests``), and the clamp line that of the ECO
netlist in ``clamp-forces``.

``make guard-upsets`` and ``make guard-upsets-eco`` ran beside r11 at
9b02979, whose RTL, patch and benches are those of 2ba5517, and both gave
``GUARD UPSETS PASS: 56 cases, 1526 trials, every outcome as listed``.
``make antenna-strict`` ran on r12's ECO'd GDS: ``PASS build/antenna_strict/antenna.lyrdb: 31 rules, 0 markers``. The clean clones of
releases 1.1 and 1.0 rebuilt both final DEFs byte for byte with ``make
bank-views top-gds``.

``make handoff HANDOFF_RUN=r12`` ended ``PASS hand-off: 21 files``. Its
manifest names the commit "2ba5517 with local changes", which are the
figures that ``--record`` wrote to ``runs/signoff.csv`` and the two layout
pictures that ``make pictures`` drew in the clone, both committed after it.

Figures of the run are in the run record "Spare cells and the ECO of the
guards' clamp enables". Not run in r12: ``make bank-view-compare`` and ``make
top-view-compare``, which hold the base top's views, not the ECO'd top's.
