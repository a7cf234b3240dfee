Guards beside the banks and lane columns
========================================

Release 1.0 left the three copies of a lane register side by side, and the
column placement that held them apart (b11, run record "Bank: lane
separation") cost the top its margin on two paths that crossed the die
twice. We moved the clamp enables and ``walk_ready`` into a guard beside each
bank first, then put the columns into the bank flow, and rebuilt both levels.

Cause
-----

The two paths, as flat timing with the kit's cell Liberty read them on the
release layouts of r9 (func, slow):

::

   u_power_seq.loss_flag/Q -> tag_iso buffer -> g_south[3].u_clamp
       -> u_snoop_unit.g_response[3].data_q[0]/D              slack +0.377
   u_bank3/g_lane[1].u_lane.u_reset_sync.stage2/Q -> walk_ready pin
       -> g_south[3].u_clamp -> u_walker.ready_all_q/D        slack +0.616

The first runs from the sequencer at the west end to bank 3's clamps at the
east end and back to the snoop unit. The second starts at a lane's reset
synchronizer deep in bank 3, and with the columns those synchronizers moved
further from the pin (b11: flat -0.090 ns).

Fix
---

- RTL (b5e62b8). Each bank has a guard, ``g_south[b].u_guard``, placed in the
  north strip over the bank's pins. It holds the bank's copy of the loss flag,
  copies of the two clamp-enable registers loaded from the sequencer's next
  state, and a register of the bank's clamped ``walk_ready``. The sequencer
  synchronizes the OR of the four flags. A review of the plan before the RTL
  found that port stages blanking on their own bank's enable only could send
  an EVICT for a snoop answered as a miss, so every blanking stage samples
  all four enables (design review rows R25 to R28, ``make loss-copies``).
- Bank flow (ec2f034). ``flow/bank/lane_columns.tcl`` locks every sequential
  cell of a lane in a 45 um column of its lane, with 15 um gaps, and places
  the logic again around them. Write-data pins whose driver lies over 150 um
  away get a buffer beside the SRAM's pin edge (55 buffers). The spacing
  check now takes the sequential cells from the Liberty, so it counts the 48
  clock gates of the lanes as well as the flops.
- Top flow (7d00f2a). The repair at global route hung ``tag_pwr_good``'s
  synchronizer on the pin beside a new buffer for the four guards, and
  sign-off's electrical check failed (``port_buffers: tag_pwr_good``) on the
  first top with guards (t15). Each port's net to its port buffer is now kept
  from repair.

The two paths after the change were first read in a scratch session of flat
timing on the layouts of b14 and t16. ``make flat-timing`` now reports them as
named paths of every bank, and on the release run r10's layouts it gives the
same four figures for bank 3 (functional mode, slow corner):

::

   g_south[3].u_guard.loss_flag/Q -> g_south[3].u_clamp
       -> u_snoop_unit.g_response[3].data_q[4]/D              slack +2.415
   u_power_seq.state_q[1]/Q -> g_south[3].u_guard.iso_ctl_q/D slack +0.864
   u_bank3/g_lane[2].u_lane.u_reset_sync.stage2/Q
       -> g_south[3].u_guard.walk_ready_q/D                   slack +4.697
   g_south[3].u_guard.walk_ready_q/Q -> u_walker.ready_all_q/D slack +3.865

Spacing
-------

``make bank-check-lane-spacing-final`` on the final DEF of the release layout
of r9 (b12), which it fails, and on that of the columns:

::

   covered in 3 lanes: 48 clock gates, 1644 register flip-flops, 6 reset synchronizer flip-flops; 0 sequential cells outside the lanes
   r9:  cells with two copies under 10 um: 376, under 20 um: 473
        FAIL ...: 566 sequential cells in 3 lanes, the closest copies 0.00 um apart (at least 10.0), 376 under, 0 incomplete []
   b14: cells with two copies under 10 um: 0, under 20 um: 175
        PASS ...: 566 sequential cells in 3 lanes, the closest copies 15.84 um apart (at least 10.0), 0 under, 0 incomplete []

The check runs in CI and in ``make signoff``.

Before and after
----------------

Release 1.0's run r9 against release 1.1's run r10 (b15 and t17), both from
a clean clone; sign-off figures from ``runs/signoff.csv``, spacing and drop
from the project's checks in the same run, and the two paths from the
scratch sessions above.

==============================================  ====================  ====================
figure                                          r9 (2d26d40)          r10 (e6b8ff1)
==============================================  ====================  ====================
bank sign-off setup, hold (ns)                  +0.404, +0.096        +0.689, +0.076
top sign-off setup, hold (ns)                   +0.571, +0.123        +0.286, +0.105
flat func setup at slow, hold at fast (ns)      +0.377, +0.060        +0.267, +0.047
loss flag through bank 3's clamps to the        +0.377                +2.415
snoop unit, flat (ns)
bank 3's ``walk_ready`` to the walker, flat     +0.616                +4.697 to the guard,
(ns)                                                                  +3.865 on to the walker
closest copies of a lane's sequential cell      0.00 um               15.84 um
cells with copies under 10 um, under 20 um      376, 473              0, 175
bank global-route wire length, overflow         1.44 m, 21            1.55 m, 1
bank routed wire length                         1.10 m                1.21 m
bank utilization (cells and SRAMs over core)    54.11%                54.52%
bank cell area                                  269,226 um2           274,700 um2
top synthesized cells, flops                    5,209, 1,712          5,205, 1,752
top cell area, routed wire length               226,348 um2, 1.95 m   231,231 um2, 2.02 m
power at the peak window, bank and top          37.66, 171.26 mW      38.45, 174.84 mW
summed IR drop at 1.25 times, VDD, VDD_TAG,     0.583, 0.291,         0.602, 0.289,
VSS                                             0.766%                0.753%
==============================================  ====================  ====================

The bank's worst setup path is now the SRAM read into the capture register
(+0.689 ns), where r9's was the injection input into an SRAM's write data
through hold buffers (+0.404 ns); we did not analyse why the latter gained.
Hold into the SRAMs' write data lost 20 ps. The top's worst setup path is now the 4.0 ns bound
from the ``tag_pwr_good`` pin at the west end to bank 3's loss-flag copy at
the east end (+0.286 ns), an asynchronous set that the guards brought across
the die once. The 55 write-data buffers and the longer lane wires add 2% to
the bank's power.

What was not checked
--------------------

- The guards' registers are single flops in the top, as every top register
  is. An upset of one closes or opens one bank's clamps for a cycle or, for a
  loss-flag copy, costs a whole OFF, RESET and INIT (design review R27).
- The voters and the lanes' other logic are not held apart (specification,
  "Separation of the copies").
- The path figures above come from a scratch session on sign-off's
  parasitics, not from a committed script. ``make flat-timing`` reports only
  the worst paths.
