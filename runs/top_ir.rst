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
the bank row, and each strip's cells draw mainly from its own straps. The tap
positions are kept on the north strip. The fix belongs to the grid: more or
wider VDD TopMetal2 straps over the bank row, joined to both strips' TopMetal1
at every strap column, so that the south strip's command registers are fed
without crossing 1 mm of thin metal. It needs a new top layout and has not
been run. The item stays in signoff/pending with its figure. The requirement
itself is 2% a rail summed over the levels; the bank's own drop is 0.034%, so
the sum is about 1.17% at the workload's power and 1.46% at 1.25 times it,
within 2%, but the level share of 0.8% is missed.
