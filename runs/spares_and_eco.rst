Spare cells and the ECO of the guards' clamp enables
====================================================

Release 1.1 had no spare cells, so a fix found after the masks would have
needed every layer again, and its design review accepted single clamp-enable
registers in the four guards (R27). Release 1.2 places spare cells in both
levels and then uses them once, for a metal-only ECO on the routed top that
votes each guard's ``iso_q`` and ``iso_ctl_q`` in three copies. Every figure
below is from the release run r12 at commit 2ba5517 (run record "Release 1.2
runs r11 and r12"), against release 1.1's run r10.

Why the clamp enables
---------------------

``make guard-upsets`` upset each guard register and blanking flop once in
every sequencer state. One upset of ``iso_q`` in RUN or DRAIN closes the
bank's clamps for a cycle in which the bank returns a queue credit:

::

   case iso_q  RUN  16 trials: result-lost credit-lost snoop-hit-as-miss command-dropped stuck as expected,
        trials by class: result-lost 16, credit-lost 16, snoop-hit-as-miss 16, command-dropped 16, stuck 8,
        reloaded at the next edge in 16 of 16
   GUARD UPSETS PASS: 56 cases, 1526 trials, every outcome as listed

The arbiter then holds 6 of its 7 credits, DRAIN waits for all 7, and no
planned power-down is acknowledged again until the block reset (8 of 16
trials in RUN). R27 was raised to serious. With the patched guard
(``make guard-upsets-eco``) every ``iso_q`` and ``iso_ctl_q`` case is
harmless and the other 40 are unchanged.

The plan was given, with the requirements, to a reviewer who had no part in
it. Its faults are rows R29 to R31 of the review table: equivalence cannot
see a wrong vote, since the copies agree in every fault-free state (so the
ECO netlist is tested by upsets named from the ECO's own map); copies made
from the two flops of one cluster would sit side by side (so each guard has
three clusters and the ECO picks the pair farthest apart); and the reset nets
had no room for two more loads (so each copy takes a leaf of the same reset
tree that has room).

Spares and the ECO
------------------

- ``flow/common/spare_cells.tcl`` with one stage script a level places
  clusters of 21 cells after global placement and locks them, ahead of the
  scan stitch, the lane columns and the clock tree. The first bank with
  spares put its middle cluster in the channel between the south SRAMs, so
  rows shorter than 100 um take none.
- The bank then missed hold by 5 ps into an SRAM's write data at the fast
  corner after routing. The bank's scripted hold repair on its routed
  extraction (``BANK_ECO = hold``) is now on, and the bank holds +0.156 ns.
- ``eco/vote_clamp_enables.tcl`` reconnects 16 spare flops and 24 spare gates
  of the top, removes the wires of the touched nets and routes them again.
  The router and the antenna check found nothing, so no diode was needed.
- In the first release run r11, bank 2's ``iso_ctl_q`` drove one buffer that
  fed both a gate and, through a second buffer, the next flop's scan input.
  The ECO moved that buffer to the vote, so in shift the flop took the vote
  of three chain bits, and ``make eco-netlist-sims`` failed on the ECO
  netlist (``FAIL chain of scan_out[18]: gate spare_guard2_b_nand21
  (sg13g2_nand2_1) has 0 inputs from a chain``). The ECO now leaves a shared
  buffer on the register and moves only the logic behind it.

::

   bank 0 iso_q: copies spare_guard0_a_flop0 and spare_guard0_b_flop0, 72.96 um apart at the least, vote on 1 loads
   bank 3 iso_ctl_q: copies spare_guard3_b_flop1 and spare_guard3_c_flop1, 27.84 um apart at the least, vote on 1 loads
   eco route: 0 router violations, 0 antenna violations
   PASS  frozen       5 of 5 items passed
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 101

Before and after
----------------

=================================================  =====================  =====================
figure                                             r10 (release 1.1)      r12 (release 1.2)
=================================================  =====================  =====================
bank sign-off setup at slow, hold at fast          +0.689, +0.076 ns      +0.640, +0.156 ns
top sign-off setup at slow, hold at fast           +0.286, +0.105 ns      base +0.856, +0.105;
                                                                          ECO +0.862, +0.105 ns
flat func setup at slow, hold at fast              +0.267, +0.047 ns      +0.605, +0.052 ns
bank utilization, cells and SRAMs, routed          54.52%                 54.90%
bank cells, spare and function (final DEF)         none and 20,854        189 and 20,742
top cells, spare and function (final DEF)          none and 12,466        546 and 11,633
spare share of the standard-cell area              none                   bank 0.92%, top 3.18%
scan chains, bank and top                          412 or 413, and 438    417, and 451
frozen: cells added, removed, resized, moved       not applicable         0, 0, 0, 0
frozen: nets routed again                          not applicable         101
power at the peak window, bank and top             38.45, 174.84 mW       39.19, 178.33 mW
summed IR drop at 1.25 times, VDD, VDD_TAG, VSS    0.602, 0.289, 0.753%   0.588, 0.294, 0.738%
=================================================  =====================  =====================

The r10 cell counts include fill-free cells of every kind as sign-off
counted them (its ``placed_cells``), while the r11 counts are those of
``make spare-report``, without antenna diodes. The top's worst setup item
moved from the 4.0 ns bound on ``tag_pwr_good`` (+0.286 ns in r10, +1.947 ns
now) to the port budget from ``scan_in[15]`` into bank 3 (+0.856 ns). The
ECO adds two gate stages on each clamp enable. They are on no worst path of
the ECO'd top's sign-off, but flat timing's worst setup path of r12 (+0.605
ns, func at slow) runs from guard 0's ``iso_q`` through them into result FIFO
0's offer register, whose last ``sg13g2_nand2_1`` drives 64 fF in 0.61 ns
(run record "Speed grade 133 MHz"). The flat named path
``loss_to_blanking`` of bank 3 reads +1.593 ns.

Tests of the ECO
----------------

::

   VOTE UPSETS PASS: 192 cases, 24 copies in each of the 8 sequencer states, every copy read back inverted and reloaded, no port or clamp enable different from the reference, 24 pairs of copies turned their clamp enable, the copies of each register equal in every cycle
   PASS build/l2t_top_eco/final/l2t_top.def: 8 voted registers, copies at least 10.0 um apart, 0 failures
   TOP SCAN PASS: 20 chains, every bit checked
   POWER CYCLE PASS: 6672 flops, 192 latches and 12 SRAMs forced unknown in every off period

The first line is the ECO netlist's run (``make eco-vote-upsets-netlist``);
the RTL run gives the same line. The scan, power-cycle and unknown-state runs
pass on the ECO netlist as on the base's (``make eco-netlist-sims``).

The sign-off's mutant runs of the top left alive a guard's enable held at 0
and a clamp held open, which its bench cannot see because a bank's outputs
are at reset values whenever its clamps are closed. The bench cannot reach
inside the design, so ``make clamp-forces`` builds the powerdown run with
every bank output forced active behind the closed clamps, on the RTL, the
patched RTL and the ECO netlist, and both mutants fail it.

What failed or was not checked
------------------------------

- r11's ECO netlist broke scan chain 18, as above, which only the project's
  chain trace saw: sign-off compares the ECO in functional mode.
- The first placement of the top's west cluster took the snoop unit's mean
  place, which lies over bank 0, and global routing overflowed one gcell edge
  there. The cluster now sits at the configuration registers.
- The bench with the forces inline failed sign-off's design check (the bench
  reached inside the design in 100 places). The forces are a separate build.
- The blanking flops, the loss-flag copies and ``walk_ready_q`` stay single
  (review rows R32 to R34). A vote of the 36 blanking flops needs 72 spare
  flops, more than the top holds.
- The guard upsets ran on bank 1 only and on the RTL, not on netlists, and
  no double upset was simulated.
