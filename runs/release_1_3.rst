Release 1.3 runs r13 and r14
============================

Release 1.3 was built from one clean clone with an empty ``build/``, with
``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=133
SIGNOFF_FLAGS=--record`` run side by side at THREADS 4. The first rebuilds
the bank and the base top at 120 MHz, makes the ECO on the base's routed
top and signs off all three configurations; the second rebuilds the bank and
the top of the 133 MHz grade, whose top is synthesized from the patched RTL,
and signs off both. Each then runs the project's own checks on the top that
it hands off. ``signoff run --release`` then ran on every configuration
(``build/signoff/release_bank``, ``release_top``, ``release_top_eco``,
``release_bank_133`` and ``release_top_133``), and ``make handoff`` gathered
each grade's views.

r13 at 1edaa1c
--------------

The grade's bank sign-off ran before anything had made the patched RTL,
which the grade's design lists for its bench:

::

   ERROR bench        0 of 1 items passed, 0 s
         error run: the design's bench: there is no file build/grade_133/eco/rtl/l2t_clock_mux.sv
   SIGNOFF FAIL l2t_bank_133 (not signed off): 22 passed; failed: design, bench, coverage, gatesim, power, ir; open: mutants

In the working tree the patched RTL had been made by an earlier synthesis
of the grade's top, so only a clean clone showed it. The bank's sign-off
target now waits for the patched RTL at the grade (commit d0673fc). Both
runs of r13 were stopped there; r13 is not the release.

r14 at d0673fc
--------------

::

   120 MHz                                     133 MHz
   PASS bank-views (46 s)                      PASS bank-views (49 s)
   PASS bank-check-lane-spacing-final (6 s)    PASS bank-check-lane-spacing-final (5 s)
   PASS bank-signoff (1434 s)                  PASS bank-signoff (1506 s)
   PASS top-signoff (2391 s)                   PASS top-signoff (2689 s)
   PASS top-views (14 s)                       PASS top-views (11 s)
   PASS top-eco-signoff (2370 s)               PASS check-copy-spacing (2 s)
   PASS top-eco-views (8 s)                    PASS netlist-sims (59 s)
   PASS eco-check-copy-spacing (2 s)           PASS eco-tests (18 s)
   PASS netlist-sims (37 s)                    PASS clamp-forces (11 s)
   PASS eco-netlist-sims (35 s)                PASS review-sims (12 s)
   PASS eco-tests (10 s)                       PASS lane-faults (58 s)
   PASS clamp-forces (7 s)                     PASS flat-timing (24 s)
   PASS review-sims (7 s)                      PASS figures (2 s)
   PASS lane-faults (41 s)                     ci: 13 passed, 0 failed
   PASS flat-timing (17 s)
   PASS figures (1 s)
   ci: 16 passed, 0 failed

The grade's final DEFs and its flat timing equal those of the same commit's
flow in the working tree, where the grade was closed.

Verdicts
--------

=====  ============  ===========  ==========================================================
run    config        command      verdict
=====  ============  ===========  ==========================================================
b21    l2t_bank      whole run    SIGNOFF OPEN, 28 passed, open: mutants
t23    l2t_top       whole run    SIGNOFF OPEN, 29 passed, open: levels
e4     l2t_top_eco   whole run    SIGNOFF OPEN, 30 passed, open: levels
b22    l2t_bank_133  whole run    SIGNOFF OPEN, 28 passed, open: mutants
t24    l2t_top_133   whole run    SIGNOFF OPEN, 29 passed, open: levels
b23    l2t_bank      --release    SIGNOFF FAIL, 29 passed, failed: mutants
t25    l2t_top       --release    SIGNOFF FAIL, 30 passed, failed: levels
e5     l2t_top_eco   --release    SIGNOFF FAIL, 31 passed, failed: levels
b24    l2t_bank_133  --release    SIGNOFF FAIL, 29 passed, failed: mutants
t26    l2t_top_133   --release    SIGNOFF FAIL, 30 passed, failed: levels
=====  ============  ===========  ==========================================================

A release run allows no open row, so the pending rows fail there. The
``tool:`` row of the bank's mutants was tried again in both grades and gave
the same 6 of 9 and 7 or 8 of 13, with the lanes' clock gate still an empty
box:

::

   b24 FAIL  mutants      0 of 2 items passed
         fail all: 66.667 % (at least 85), 6 of 9 caught (80 others proved equivalent, 1 set aside)
         fail control: 53.846 % (at least 70), 7 of 13 caught (45 others proved equivalent, 2 set aside)
   t26 FAIL  levels       0 of 1 items passed
         fail l2t_bank: build/signoff/l2t_bank_133/report.json says OPEN [open: the bank's whole run is open, on its mutants row alone]

The whole runs wrote their figures to ``runs/signoff.csv``, the grade's for
the first time, against which the release runs' record check passed.

Project checks
--------------

::

   120 MHz
   PASS build/l2t_bank/final/l2t_bank.def: 566 sequential cells in 3 lanes, the closest copies 15.84 um apart (at least 10.0), 0 under, 0 incomplete []
   PASS build/l2t_top_eco/final/l2t_top.def: 8 voted registers, copies at least 10.0 um apart, 0 failures
   PASS build/flat_timing/func_slow.rpt: setup WNS 0.069, hold WNS 0.205, ..., 32 named figures, 0 untimed, 0 named paths failed
   PASS build/flat_timing/func_fast.rpt: setup WNS 2.640, hold WNS 0.030, ..., 32 named figures, 0 untimed, 0 named paths failed
   133 MHz
   PASS build/grade_133/l2t_bank/final/l2t_bank.def: 566 sequential cells in 3 lanes, the closest copies 15.84 um apart (at least 10.0), 0 under, 0 incomplete []
   PASS build/grade_133/l2t_top/final/l2t_top.def: 8 voted registers, copies at least 10.0 um apart, 0 failures
   TOP SCAN PASS: 20 chains, every bit checked
   POWER CYCLE PASS: 6672 flops, 192 latches and 12 SRAMs forced unknown in every off period
   VOTE UPSETS PASS: 192 cases, 24 copies in each of the 8 sequencer states, ...
   TORN CAPTURE PASS: 750 sweep points, 30 torn first-stage captures, no mixed word at the port
   sweep spans 7.5 ns of the 7.5 ns period
   clock period 7.500 ns in build/grade_133/review_sims/torn/dcmd/slow.log
   PASS build/grade_133/flat_timing/func_slow.rpt: setup WNS 0.107, hold WNS 0.330, ..., 32 named figures, 0 untimed, 0 named paths failed
   PASS build/grade_133/flat_timing/func_fast.rpt: setup WNS 1.800, hold WNS 0.039, ..., 32 named figures, 0 untimed, 0 named paths failed

Every flat timing report of both grades passed, in func, func_iso and
scan_shift at slow and fast. In the same clone, ``make GRADE=133
eco-vote-upsets-selftest`` failed every bad input as it must (the unpatched
guard in each of the 8 states and the five spoiled copy lists), and
``eco-vote-upsets-netlist-selftest`` failed the 120 MHz base netlist, whose
single registers stand as copy 0 (``VOTE UPSETS FAIL: 1507 errors``). ``make antenna-strict`` ran on each grade's
handed-off GDS, ``PASS build/antenna_strict/antenna.lyrdb: 31 rules, 0 markers`` and the same line under ``build/grade_133``. ``make spare-report`` gave the bank 189 spare
cells (0.94% and 0.93% of the cell area) and the top 546 (3.14% and 3.15%)
in the two grades.

A clean clone at release 1.2's commit 2ba5517 rebuilt the bank's, the base
top's and the ECO'd top's final DEF byte for byte (``make bank-views
top-eco-gds``, compared with r12's).

``make handoff HANDOFF_RUN=r14`` and ``make GRADE=133 handoff
HANDOFF_RUN=r14`` each ended ``PASS hand-off: 21 files``. Their manifests
name commit d0673fc "with local changes", which are the whole runs' lines
in ``runs/signoff.csv``:

::

   # l2t_top hand-off views
   # grade 133 MHz, clk period 7.5 ns
   # commit d0673fc with local changes, run r14

What was not run
----------------

- ``make guard-upsets`` and ``guard-upsets-eco`` (about 18 minutes each).
  Both passed at ``GRADE=133`` on this commit's RTL and benches outside the
  release clone, during the work on the grade.
- The view comparisons of the handed-off tops' views.
