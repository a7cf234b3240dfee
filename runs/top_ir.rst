Top: static IR drop on VDD
==========================

The top's whole run on the current layout (t3, commit f0b2d74, from a clean
clone with ``make signoff``) passed every check it had finished, but static
drop on VDD failed its level's share:

::

   FAIL  ir           2 of 3 items passed
           fail drop/VDD: 1.1357 % (at most 0.8), 13.6 mV at
           g_south[3].u_dcmd_port.u_stage1_gate.u_icg (5227.41, 64.624)

The five VDD taps sit on the north strip's middle TopMetal2 strap, and the
worst point is in the south strip under bank 3, the farthest cell from
them. VDD_TAG (over the bank row) and VSS (ten points, beside both rails'
taps) passed.

We tried the taps on the VDD strap nearest the middle of the die, which
crosses the bank row, to feed both strips from halfway (sign-off's power and
ir checks only, same layout). It was worse:

.. list-table::
   :header-rows: 1

   * - VDD taps
     - VDD drop
     - VSS drop
     - worst VDD point
   * - north strip, middle strap
     - 1.136%
     - passed
     - south strip under bank 3
   * - middle of the die
     - 4.694%
     - 1.522%
     - north strip, result FIFO of bank 3

So the strips are joined to each other only weakly through the straps over
the bank row, and each strip's cells draw mainly from its own straps. Over
the banks TopMetal1 belongs to the banks, so the south strip's VDD straps
met the north strip's only through the TopMetal1 straps of the west end, and
the south strip's east end was 5 mm of 10 um TopMetal2 away from them.

The fix is in the grid (``flow/top/pdn.tcl``, commit 45da23c). A 7 um VDD
strap of TopMetal1 now runs the core's full height in each of the three
20 um channels between banks and in the gap east of bank 3, and joins every
VDD TopMetal2 strap it crosses, the south strip's among them. pdngen drops a
core strap that comes within about 3 um of a bank or of another strap
without a message, so the stage counts the four straps and fails without
them. The taps stay where they were. Sign-off's power and ir checks on the
new layout:

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VDD_TAG
     - VSS
   * - t3, before
     - 1.136%
     - 0.17%
     - passed
   * - working build, power and ir only (bank's power not read)
     - 0.40%
     - n/a
     - 0.46%
   * - t4, whole run from a clean clone
     - 0.45%
     - 0.17%
     - 0.48%

The level's share of 0.8% is met on every rail. With the bank's own 0.034%
the sum on VDD_TAG is about 0.2% at the workload's power.
