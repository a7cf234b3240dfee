Power and IR drop at the peak workload's window
===============================================

The IR limit is stated at the peak workload's power, but neither level's
sign-off configuration gave the power check a window. Power, and the static
drop that follows from it, was therefore the average over the whole workload
run of 39,757 ns. Only 25,002 ns of it (3,000 cycles) is the steady window in
which all four banks and the snoop port are busy every cycle with a repair per
lookup. The rest is reset, configuration, the fill of every set, the ramp and
the drain, all at lower activity, so the figures understated the peak.

The fix has two parts:

- The bench's workload run prints the window's start and end in ns
  (``FIGURE workload_window_start_ns`` and ``workload_window_end_ns``) at the
  same clock edges between which it counts the lookup rate.
- Both levels' sign-off configurations name these two figures as the window
  of their power table, so the power and ir checks count activity from
  12,788.5 to 37,790.5 ns of the run.

The bench passes at both levels with the new lines (``pw_bench_top``, 15 of 15
items, and ``pw_bench_bank``, 14 of 14), and the lookup rate over the window is
100%.

Runs
----

The runs are sign-off's power and ir checks, with 4 threads, on commit cbdb845
with uncommitted changes to ``tb/l2t_tb.sv`` and ``signoff/*.toml``. The
commits made while they ran change no file that the runs read. Both pairs ran
on the same layouts and the same bench (top DEF 941cf786, bank DEF bb0c35f7,
bank GDS ef1679d6, sha256 prefixes from each run's report). The bench already
printed the window in the before runs, which did not use it.

The top counts each bank with the power of a bank run that has read the bank's
GDS, so the bank runs include lvs as well, which passed both times. A first
pair of before runs without it gave the same bank figures, but the top then
read no bank power and reported 0% on VDD_TAG. Those folders were reused.

- Before, with no window: ``build/signoff/pw_before_bank`` and
  ``build/signoff/pw_before_top``.
- After, with the window: ``build/signoff/pw_after_bank`` and
  ``build/signoff/pw_after_top``.

Results
-------

Drops are in % of 1.2 V, at the workload's power, against the level's 0.8%
share. Inside the bank the rail is named VDD, and it is VDD_TAG at the top.
The sums add the bank's drop to the top's VDD_TAG and VSS drop and scale by
1.25, since static drop is proportional to current, against the limit of 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - before (whole run)
     - after (window)
   * - bank power, mW
     - 33.18
     - 37.66
   * - bank VDD (VDD_TAG)
     - 0.0339
     - 0.0368
   * - bank VSS
     - 0.0295
     - 0.0323
   * - top power with four banks, mW
     - 150.82
     - 171.54
   * - top power of its own, mW
     - 18.10
     - 20.90
   * - top VDD
     - 0.449
     - 0.509
   * - top VDD_TAG
     - 0.172
     - 0.196
   * - top VSS
     - 0.473
     - 0.578
   * - sum at 1.25 times, VDD
     - 0.561
     - 0.636
   * - sum at 1.25 times, VDD_TAG
     - 0.258
     - 0.291
   * - sum at 1.25 times, VSS
     - 0.628
     - 0.763

Power rose by 13.5% in the bank and 13.7% at the top, and the drops rose with
it. Top VSS rose by 22%, more than the power, and its worst point moved from
the south strip (3,142, 76) to the west end of the north strip (168, 1,073).
Each level is still within its 0.8% share on every rail, at most 0.723% at
1.25 times on the top's VSS, and every sum is within 2%.

The top's after run, as printed:

::

   PASS  power        3 of 3 items passed, 88 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 12788.5 to 37790.5 ns of the run's 39757.3
           note: each l2t_bank counts with the 37.66 mW of its own run
   PASS  ir           3 of 3 items passed, 125 s
   figures: power_mw=171.54

The ir items of the after runs, from their report.json (bank, then top):

::

   drop/VDD: 0.036833 % (at most 0.8), 0.442 mV at clkbuf_0_g_lane_2__u_lane__00070_ (517.2, 514.587)
   drop/VSS: 0.032333 % (at most 0.8), 0.388 mV at clkbuf_0_g_lane_1__u_lane__00071_ (498, 465.329)

   drop/VDD: 0.50883 % (at most 0.8), 6.11 mV at rebuffer6821 (4010.86, 1084.41)
   drop/VDD_TAG: 0.19575 % (at most 0.8), 2.35 mV at u_bank3 (5273.46, 550.779)
   drop/VSS: 0.57825 % (at most 0.8), 6.94 mV at clkbuf_leaf_4__00302_ (168.437, 1073.22)

Not checked
-----------

- The 1.25 times figures are scaled from the runs, not measured at that power.
- Power is at the typical corner without glitches, and the bank's power is
  that of bank 0 alone, counted for all four banks.
- The drop is static, with ideal supplies at the taps. Dynamic drop and
  current density were not checked.
- The bank's timing views were rebuilt between the top's before and after
  runs, so the two top runs read different bank Liberty files. The banks'
  power comes from the bank runs, so this moves only the loads at the bank
  pins.
- No whole sign-off was run with the window. runs/signoff.csv still holds the
  whole-run power (bank 33.18 mW, top 150.82 mW), which the record check will
  find more than 2% below the new figures.

In the whole run
----------------

The extraction fix of afd9cd4 changed the top's hold repair, so the top's
layout in the whole run r8 (commit 4ca26aa, ``make signoff`` from a clean
clone) differs a little from the one above. The bank's layout and figures are
unchanged. The windowed figures of r8, which the specification and the README
quote:

=====================================  =========  =======  ========  =======
r8, drop in % of 1.2 V                 power mW   VDD      VDD_TAG   VSS
=====================================  =========  =======  ========  =======
bank                                   37.66               0.037     0.032
top with four banks                    171.26     0.467    0.196     0.580
both levels summed, at 1.25 times                 0.583    0.291     0.766
=====================================  =========  =======  ========  =======

::

   drop/VDD: 0.4665 % (at most 0.8), 5.6 mV at g_core[2].u_core_port.head_payload_q[27]$_DFF_P_ (3728.21, 1152.41)
   drop/VDD_TAG: 0.19575 % (at most 0.8), 2.35 mV at u_bank3 (5273.46, 550.779)
   drop/VSS: 0.58008 % (at most 0.8), 6.96 mV at clkbuf_6_0_0__00302_ (3084.44, 75.902)
   IR drop VSS at 1.25 x workload power | 0.766% (bank VSS 0.032%, top VSS 0.580%) | at most 2.0% | PASS
