Whole run r8 at 4ca26aa
=======================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran from a clean clone at
commit 4ca26aa, with an empty ``build/``, and took 55 minutes. It rebuilt both
levels from RTL to GDS and ran every step of the target. The bank's sign-off
(b9) and the top's (t11) recorded their figures in ``runs/signoff.csv``.

::

   PASS bank-views (35 s, log build/ci/bank-views.log)
   PASS bank-signoff (1291 s, log build/ci/bank-signoff.log)
   PASS top-signoff (1881 s, log build/ci/top-signoff.log)
   PASS top-views (2 s, log build/ci/top-views.log)
   PASS netlist-sims (46 s, log build/ci/netlist-sims.log)
   PASS review-sims (8 s, log build/ci/review-sims.log)
   PASS lane-faults (46 s, log build/ci/lane-faults.log)
   PASS flat-timing (14 s, log build/ci/flat-timing.log)
   PASS figures (1 s, log build/ci/figures.log)
   ci: 9 passed, 0 failed

Sign-off
--------

The bank ends SIGNOFF OPEN on its mutants alone, the ``tool:`` row of
``signoff/pending``, and the top on levels alone, which waits for the bank's
PASS. Both levels pass lock and goals with the outline goals of the limits
(bank 1,344,300 um2 against at most 1,372,000, top 7,200,000 against at most
7,200,000).

::

   b9  PASS  goals        1 of 1 items passed
             die_area_um2 1.3443e+06 (at most 1.372e+06)
       PASS  slack        42 of 42 items passed
       PASS  power        3 of 3 items passed      37.66 mW on the run test=workload
       PASS  ir           2 of 2 items passed      drop/VDD 0.036833 %, drop/VSS 0.032333 %
       PASS  drc          3 of 3 items passed      ran 862 KLayout rules
       PASS  lvs          10 of 10 items passed    compared 70414 instances, 20326 nets and 160 ports
       OPEN  mutants      0 of 2 items passed
             fail all: 66.667 % (at least 85), 6 of 9 caught (80 others proved equivalent, 1 set aside)
             fail control: 61.538 % (at least 70), 8 of 13 caught (45 others proved equivalent, 2 set aside)
       SIGNOFF OPEN l2t_bank (not signed off): 28 passed; open: mutants

   t11 PASS  goals        3 of 3 items passed
             die_area_um2 7.2e+06 (at most 7.2e+06)
       PASS  slack        69 of 69 items passed    setup +0.571 ns, hold +0.123 ns
       PASS  power        3 of 3 items passed      171.3 mW on the run test=workload
       PASS  ir           3 of 3 items passed      VDD 0.4665 %, VDD_TAG 0.19575 %, VSS 0.58008 %
       PASS  drc          3 of 3 items passed
       PASS  mutants      2 of 2 items passed      86.7 % and 75.0 %
       OPEN  levels       0 of 1 items passed
             fail l2t_bank: build/signoff/l2t_bank/report.json says OPEN
       SIGNOFF OPEN l2t_top (not signed off): 29 passed; open: levels

The bank reads setup +0.404 ns and hold +0.096 ns, as in b7, since its
layout did not change. The top's figures differ from t6 because its
synthesis reads the bank's corrected timing views and its hold repair the
corrected via resistance (see "Worst paths and the bank's timing views").

Project checks
--------------

::

   POWER CYCLE PASS: 6600 flops, 192 latches and 12 SRAMs forced unknown in every off period
   TOP SCAN PASS: 20 chains, every bit checked
   BANK SCAN PASS: 4 chains, every bit checked
   XPROP PASS: control outputs known in all 2500 cycles after reset
   LANE FAULTS PASS: 8 single-lane faults change no bank port
   PASS build/flat_timing/func_slow.rpt: setup WNS 0.377, hold WNS 0.186
   PASS build/flat_timing/func_fast.rpt: setup WNS 2.666, hold WNS 0.060
   PASS build/flat_timing/scan_shift_fast.rpt: setup WNS 3.770, hold WNS 0.077
   bank utilization                          | 54.11% | 53% +- 2 | PASS
   IR drop VDD at 1.25 x workload power      | 0.583% (top VDD 0.467%) | at most 2.0% | PASS
   IR drop VDD_TAG at 1.25 x workload power  | 0.291% (bank VDD 0.037%, top VDD_TAG 0.196%) | at most 2.0% | PASS
   IR drop VSS at 1.25 x workload power      | 0.766% (bank VSS 0.032%, top VSS 0.580%) | at most 2.0% | PASS

Flat timing reads each level's parasitics from this run's sign-off
extraction and the kit's cell Liberty, which is why its func setup (+0.377)
lies below the top's sign-off (+0.571). The review runs passed upset reload,
torn capture with SDF and the FIFO at depths 4, 8 and 12.

Outside the run
---------------

- ``make antenna-strict`` on this run's top GDS: 31 rules, 0 markers
  (record "Top: antennas across the bank edge").
- ``.ci/run`` from a fresh clone at 4ca26aa with an empty home folder:
  5 of 5 parts passed in 9 min 2 s, beside this run.
- The self-tests of the review runs, lane-fault proofs and bank bench ran in
  that CI run. ``make flat-timing-selftest`` passed on the afd9cd4 layouts
  before this run, and the antenna self-test on the kit's cells.
