Specification
=============

vikingite-l2t is the tag and coherence-state pipeline of the 256 KB, 2-way L2
cache of a radiation-hardened quad-core processor, in IHP SG13G2 at 120 MHz,
with a speed grade at 133 MHz (see `Speed grades`_).
It is one hardened bank partition, ``l2t_bank``, placed four times
(``u_bank0`` to ``u_bank3``), and a top level, ``l2t_top``. The banks and their
twelve SRAMs are on the switched rail VDD_TAG, and the top is on VDD. Both
rails are 1.2 V.

A bank keeps three copies of its tag and MESI array and runs every lookup in
three identical lanes, with every register and every SRAM word voted. The top
holds the 4x4 crossbar from the core ports to the banks, the snoop unit with
its configuration registers, the data-array command ports, the walker, the
power sequencer and the isolation clamps.

Ports, field encodings, packets, the operation tables and the configuration
registers are given in ``doc/interface.rst``. This document gives the structure,
the timing and the rules behind them. Constants are those of the package
``l2t_pkg``.

Array
-----

- The cacheable space is 2 GB with 64-byte lines, so a line address has 25
  bits. Line address bits 1:0 select the bank, so consecutive lines go to
  consecutive banks. Bits 10:2 select one of 512 sets and bits 24:11 are the
  14-bit tag.
- A bank holds 512 sets of 2 ways, so the cache holds 4 x 512 x 2 x 64 bytes
  = 256 KB.
- Each copy is one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` behind the wrapper
  ``l2t_sram``, one word per set. Port A only reads and port B only writes.
  The BIST ports are tied off and A_DLY and B_DLY are tied high.

Bank pipeline
-------------

A bank issues at most one operation a cycle. Cycles are counted from the
issue cycle of the operation.

=====  =====  ==============================================================
cycle  stage  work
=====  =====  ==============================================================
0      issue  pick a snoop, else a walker operation, else the queue head if
              a result credit is held, and load it into S0
1      S0     drive A_ADDR, A_MEN and A_REN of the lane's copy, which samples
              them at the end of the cycle; a core request also sends its
              ``req_credit`` pulse
2      S1     SRAM access; each lane loads its copy's word into a capture
              register beside the SRAM pins; the forwarding compares
              against S2, S3 and S4 are made here
3      S2     vote the three words, forward, compare both tags, hit, way,
              victim, next word, copy writes, result fields; load S3
4      S3     drive port B of every copy that is written; the bank's outputs
              are valid
5      S4     set and word that the operation wrote, kept for forwarding
6      S5     the same, held in the forwarding field of the operation behind
=====  =====  ==============================================================

Issue order
~~~~~~~~~~~

- A snoop takes the issue slot in the cycle it reaches the bank, so its
  latency through the bank is fixed.
- The walker's operation is taken in a cycle with no snoop. The walker drives
  all four banks with one set counter and issues only in cycles in which the
  snoop unit steers no snoop to any bank, so all four banks take the same
  operation in the same cycle.
- The queue head issues in a cycle with neither, while the bank holds a
  result credit. Core requests of a bank issue in queue order.

Forwarding
~~~~~~~~~~

A read samples its address at the end of cycle 1, but the three operations
ahead of it write at the ends of their cycle 4, which are the read's cycles 3,
2 and 1. The write of the operation three ahead lands on the same edge as the
read, and the SRAM gives an undefined word for that case. In S2 the bank
therefore takes, for all three lanes, the word written by the youngest of S3,
S4 and S5 whose set matches, and the SRAM words only when none matches.

The compares against the operations that will be in S4 and S5 are made in S1,
and the one against S2 (which becomes S3) is made in S1 as well. The loop
through S3 then holds a single 2:1 choice ahead of the tag compare. This loop
(S3 register, lane voter, forward choice, tag compare, way, next state, next
word, back into S3) is one cycle long and is not pipelined.

Writes and repairs
~~~~~~~~~~~~~~~~~~

With the next word n computed in S2:

- Copy k is written when the word read from it differs from n. This covers
  state changes and repairs together. A copy whose word differs from the voted
  word is a repair, and the lookup reports ``repaired``.
- When the word came from forwarding, every copy will hold the forwarded word
  once the earlier write lands. The lookup then writes all three copies on a
  change (a fill, a state change of the hit way, or a flush of a valid way),
  none otherwise, and reports no repair.
- An invalidate writes the all-zero word into all three copies whatever they
  held and reports no repair, because after a power cycle every word is
  arbitrary.
- A scrub reads, votes and repairs with no change of state. An error request
  does the same and returns status ERROR with way 0, prior state I and new
  state I.

The exact per-copy compare uses a second evaluation of the next word from the
SRAM words alone, beside the one from the forwarded word, so that the compare
stays out of the loop through S3.

Walker operations
~~~~~~~~~~~~~~~~~

=============  =========================  ===================================
operation      count a walk               effect
=============  =========================  ===================================
INVALIDATE     512, one a set             both ways written to zero
FLUSH          1,024, one a way           a way in M gives an EVICT; the
                                          way's state becomes I and its tag
                                          is kept
SCRUB          one a set, repeating       read, vote and repair
=============  =========================  ===================================

The flush walk takes one operation a way because the command port carries one
command a cycle, and a set can hold two ways in M.

Triple modular redundancy
-------------------------

Lanes
~~~~~

A bank is three instances of ``l2t_lane``, each with its own SRAM copy. Every
register of a lane feeds a bitwise majority voter that reads the same
register in all three lanes, and a lane's logic reads only voted values.
Synthesis keeps the three lanes as separate instances and keeps every register,
because it would otherwise merge the lanes' logic and registers.

Two kinds of register are deliberately not voted:

- The read-capture register holds its own copy's word. The three captured
  words differ by design and are voted in S2. It is loaded by every read and
  used once.
- The lane reset synchronizer. Each lane releases its own registers, and
  ``walk_ready`` is the AND of the three synchronizer outputs.

Output voters
~~~~~~~~~~~~~

Every bank output except ``walk_ready`` and ``scan_out`` comes from the S0,
S3 or status registers of the three lanes through one voter per bit. An upset
in one lane's register therefore never reaches a bank output.

Voted feedback and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register that is loaded every cycle takes its next value from voted inputs,
so an upset in one lane is overwritten on the next edge. A clock-gated
register holds between loads, and an upset in it would otherwise stay until a
second upset in another lane defeated the vote. Each gated lane register
(``l2t_lane_register``) therefore opens its own clock gate whenever its value
differs from the voted value, and then loads the voted value. Its gate enable
is ``load | (q != voted) | ~rst_n`` and its next value is
``load ? load_value : voted``. The gate is also open in reset, so that a
simulation that sees no reset edge at time zero still loads the reset value
on the first clock.

The top is not triplicated, and its gated registers have no such rule.

Separation of the copies
~~~~~~~~~~~~~~~~~~~~~~~~

The vote masks an upset of one copy only. A single ion can upset several
cells next to its track, so the copies of one lane's state must not lie side
by side. The rule is:

- The cell outlines of any two copies of one lane's sequential cell lie at
  least 10 um apart. That covers the lane registers, the capture registers,
  the lane's reset synchronizer and the latch inside each clock gate of a
  lane.
- The figure is several times the few micrometres over which one ion track's
  charge is collected in a bulk process of this generation, and clears the
  next two rows of cells on every side (rows are 3.78 um high).
- ``make bank-check-lane-spacing-final`` measures it on the routed bank, in CI
  and in ``make signoff``. In the release run r10 (b15) the closest copies of
  the 566 sequential cells a lane lie 15.84 um apart.

The voters and the rest of each lane's combinational logic are not held
apart. Every register feeds a voter in each of the three lanes, so a lane's
logic that sits in a region of its own pulls every voter input across a
region edge. Tried with one placement region a lane, that doubled the bank's
global-route wire length (1.44 to 3.23 m) and left 67,446 overflowed edges on
Metal2 to Metal4 (run record "Bank: lane separation"). Logic of two lanes can
therefore lie side by side, and one ion can disturb both. A static upset of
logic changes no state by itself, and a transient is captured only if it
reaches two lanes' registers at one clock edge and at the same bit, which
the spacing of the registers does not prevent. We accept that exposure.

SRAM copies
~~~~~~~~~~~

Every lookup reads all three copies, and S2 votes the three words bitwise. A
copy that disagreed is rewritten through port B in cycle 4, by the rule
above. A word that was upset in one copy is repaired by the next lookup of
its set, or by the scrub, which visits every set.

Error injection
~~~~~~~~~~~~~~~

The configuration registers INJ_CTRL and INJ_BIT can arm a flip of one bit of
one lane's write data, in any set of the four banks at once. The flip applies
only to the data written into that lane's copy, so forwarding keeps the true
word. A bank's ``inj_enable`` is high while INJ_CTRL bit 7 and the bank's mask
bit are set and the lane is not 3. With ``inj_every`` low a bank flips only its
first write of that lane after ``inj_enable`` rises, and flips again only after
``inj_enable`` has been low or the bank has been reset, so each domain power
cycle re-arms it. With ``inj_every`` high it flips every write of that lane. The
testbench uses injection to cause repairs at the ports, and the peak workload
arms all four banks for a repair per lookup.

Bank status
~~~~~~~~~~~

==================  =========================================================
output              meaning
==================  =========================================================
stat_repair_count   lookups that repaired a copy, 16 bits, saturating
stat_upset          set by the first repair and held
stat_core_idle      queue empty and no core request in S0 to S3
walk_ready          all three lanes out of reset
==================  =========================================================

The repair count and upset flag are cleared by the bank reset and by
``stat_clear``, which the sequencer pulses in the last cycle of INIT.

Top
---

Core ports
~~~~~~~~~~

- Each core port decodes its request into the 33-bit bank request and marks it
  as an error when the op is reserved, the high address is not zero or the
  offset is not zero.
- A two-entry input buffer holds the requests. The head is always a register,
  and ``core<c>_req_ready`` comes from a register and is high when the second
  entry will be free. A port accepts a request a cycle while its head leaves
  every cycle.
- The head is offered to the arbiter of the bank that its line address
  selects. The head leaves in the cycle that arbiter grants it.
- Results are taken from the heads of the four result FIFOs that are offered
  to this core, at most one a cycle, in round-robin order. The taken result
  passes an output register and leaves in the next cycle.

Crossbar arbiters
~~~~~~~~~~~~~~~~~

One arbiter sits above each bank. In each cycle it grants one of the core
heads that select its bank, in round-robin order after the last core granted,
while it holds a queue credit. It starts with QUEUE_DEPTH credits, spends one
per request sent and gets one back for each ``req_credit`` pulse. The granted
request is registered and reaches the bank's queue in the next cycle. The
bank can therefore never receive a request it has no queue entry for.

Each arbiter also counts the cycles in which it has credits outstanding and
gets none back. After STARVE_LIMIT such cycles it raises ``starve``, which
asks the snoop unit for a snoop-free cycle.

Result FIFOs
~~~~~~~~~~~~

An eight-entry result FIFO above each bank takes the bank's results. Its head
is offered to the core that the entry names. A pop sends a ``rsp_credit``
pulse to the bank in the next cycle. A bank starts with RESULT_FIFO_DEPTH
result credits and spends one for each core request it issues, so the FIFO
never overflows. Snoops and walker operations make no core result and spend no
result credit.

Snoop unit
~~~~~~~~~~

- The snoop unit in the west end accepts one packet a cycle into an input
  register. In the next cycle it decodes the packet. A valid snoop is steered
  into the snoop register of its bank and reaches the bank in the cycle after,
  as its issue cycle. Configuration packets go to the configuration
  registers, and an invalid packet goes nowhere.
- A tracking pipe carries each packet's bank, kind and local answer alongside
  the bank pipeline. Bank responses cross the die through the clamps into a
  first response stage in the west end. The second stage takes the bank's
  response, or the local answer (0x00 for a configuration write, the register
  value for a read, 0x80 for an invalid packet) and drives the port.
- Snoops are steered to the banks in RUN, DRAIN and FLUSH. In every other
  state the unit answers each snoop itself with the miss code, without a
  lookup.
- Free cycles. While snoops are steered to the banks (RUN, DRAIN and FLUSH),
  and the walker asks for a slot (the flush walk, or a scrub whose guard has
  expired) or any arbiter raises ``starve``, the unit drops
  ``snoop_req_ready`` in every other cycle. A cycle in which no
  packet is accepted reaches the banks two cycles later as a cycle with no
  snoop, which the walker or the starving queue head takes. Under a
  continuous snoop stream the snoops still get at least every other cycle.

Data-array command ports
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's command output passes its clamps into two register stages in the
south strip under the bank and then drives ``darray<b>_cmd_*``. The commands
of one bank leave in the order of the lookups that made them, at most one a
cycle.

Walker
~~~~~~

One set counter drives all four banks through a register per bank. It issues
only while every bank reports ``walk_ready`` and in a cycle with no snoop at
any bank. Each bank's ``walk_ready`` is registered in its guard beside the
bank's pins (see `Clamps`_) and again in the walker, so the walker acts on
it two cycles after the bank's lanes leave reset.

- The invalidate walk runs in INIT and writes the all-zero word to every set.
- The flush walk runs in FLUSH, one operation per way.
- The scrub runs in RUN while SCRUB_CTRL bit 0 is set. It takes cycles in
  which all four queues are idle, and after SCRUB_GUARD cycles without a scrub
  it asks for a slot and takes it even with busy queues.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers sit in the west end beside the snoop unit. A
write takes effect in the cycle after the packet's decode cycle. The bank
status (repair counts, upset flags, idle flags) is registered in the west end
every cycle after its clamps, and reads return that registered value.

Throughput and latency
----------------------

Credit loops
~~~~~~~~~~~~

======================  ===========================================  ======  =======
loop                    steps                                        cycles  entries
======================  ===========================================  ======  =======
queue credit            arbiter sends (0), queue write (end of 1),    4       8
                        issue (2), ``req_credit`` from S0 (3),
                        credit usable (4)
result credit           issue (0), FIFO write (end of 4), pop (5),    7       8
                        ``rsp_credit`` (6), credit usable (7)
======================  ===========================================  ======  =======

A loop of L cycles sustains one transfer a cycle with at least L credits. The
queue loop therefore needs QUEUE_DEPTH of at least 4, and the range 4 to 12
accepted for the size sustains the full rate. Entries beyond 4 hold requests
that wait while snoops and walker operations take the issue slot. The result
loop needs at least 7 entries, and the FIFO has 8. Its pointers wrap at a
power of two, so RESULT_FIFO_DEPTH must be one, and elaboration stops on any
other value. QUEUE_DEPTH may be any value in its range.

Throughput
~~~~~~~~~~

- A bank performs one lookup, core or snoop, each cycle for traffic that
  offers every bank a request each cycle, as the peak workload does. The
  specification's limit for the workload's figure ``lookup_rate_pct`` is
  99.5%.
- The core input buffers serve their heads in order. Under uniform random
  traffic at saturation a head that waits for a busy bank blocks the requests
  behind it, which holds the crossbar near 65% of its peak (an estimate from
  the known result for a 4x4 switch with in-order inputs, 65.5%). The
  testbench's uniform run measures it as ``uniform_lookup_rate_pct``, 65.65%
  in the release run r10 (t17).

Latency
~~~~~~~

=====================================  ==================================
transfer                               cycles, without contention
=====================================  ==================================
snoop response after acceptance        exactly 8 (SNOOP_LATENCY)
core result after acceptance           9
data-array command after issue         6
=====================================  ==================================

The snoop response count is:

=====  ===============================================================
cycle  place
=====  ===============================================================
0      accepted on the port
1      snoop unit input register, decode and steering
2      bank snoop register, issue
3      S0
4      S1
5      S2
6      S3, through the output voter and clamps to the first stage
7      first response stage
8      second response stage, on the port
=====  ===============================================================

The first response stage is there for the clamps (see `Clamps`_). Without
it the response would leave in cycle 7. Configuration and invalid packets are
answered after the same 8 cycles, and responses leave in acceptance order.

Clocks and modes
----------------

- ``clk`` is 120 MHz (8.333 ns) and enters at the middle of the north edge.
  The 133 MHz grade runs it at 7.5 ns (see `Speed grades`_). ``scan_clk`` is
  25 MHz (40 ns), enters on the west edge and is asynchronous to ``clk``.
- A clock mux at the north centre (``u_clock_mux``), selected by
  ``test_mode``, drives the top's tree and four domain clock gates
  (``g_domain_clock[b].u_gate``), one above each bank's clock pin.
- The domain clock gates share one enable from the sequencer. It is low in
  OFF and WAIT_GOOD and high in every other state. Their test enable is
  ``test_mode``, so they are held on in test mode.
- Every other clock gate (``l2t_clock_gate``, an ``sg13g2_slgcp_1``) takes
  ``scan_en`` as its test enable.

==============  ==============  ====================================
mode            clocks          case analysis
==============  ==============  ====================================
``func``        ``clk``         ``test_mode`` 0, ``scan_en`` 0
``func_iso``    ``clk``         as ``func``, and ``tag_iso`` and
                                ``tag_iso_ctl`` at 1 (through the loss
                                flag, which sets both), so bank
                                outputs are blocked at the clamps
``scan_shift``  ``scan_clk``    ``test_mode`` 1, ``scan_en`` 1
==============  ==============  ====================================

The SDC names the clocks ``clk`` and ``scan_clk``. In ``scan_shift`` the
bank's ``clk`` pin carries ``scan_clk``. The bank has the modes ``func`` and
``scan_shift`` only, because an isolated bank is unpowered and has nothing to
time.

Floorplan
---------

Outline
~~~~~~~

The die is 6,000 x 1,200 um (5:1), with the core area 20 um inside it. The
cores are to the north and the data arrays to the south.

==================  ===========================  ==========================
region              x (um)                       y (um)
==================  ===========================  ==========================
west end            20 to 280                    20 to 1,180
bank b (b = 0..3)   300 + 1,420 b, 1,400 wide    80 to 1,040
north strip         280 to 5,980                 1,040 to 1,180
south strip         280 to 5,980                 20 to 80
channels            1,700, 3,120, 4,540 and 280  80 to 1,040
                    (each 20 wide)
==================  ===========================  ==========================

Along x the die is 20 (margin) + 260 (west end) + 20 (channel) + 4 x 1,400
(banks) + 3 x 20 (channels) + 20 (core east of the row) + 20 (margin) =
6,000 um, so the bank row
ends at x = 5,960. Along y it is 20 + 60 (south strip) + 960 (banks) + 140
(north strip) + 20 = 1,200 um. The channels between banks carry no cells.

Contents of the top regions:

- North strip above bank b: core port b, arbiter b, result FIFO b, the snoop
  unit's register for bank b, the walker's register for bank b, the domain
  clock gate of bank b, bank b's guard (its clamp enables and loss flag copy)
  and the clamps of bank b's outputs except the command.
  The clock mux sits in the north strip at x = 3,000.
- South strip under bank b: the command port of bank b and the clamps of its
  command outputs.
- West end: the snoop unit's input, decode, tracking and response stages, the
  configuration registers, the walker's counter, the sequencer and the block
  reset synchronizer.

Bank
~~~~

Bank coordinates have their origin at the bank's lower left corner.

======  ====  ===========  ================  ===================
copy    lane  orientation  origin (um)       pin edge
======  ====  ===========  ================  ===================
0       0     MX           0, 0              top, y = 219.77
1       1     MX           714.51, 0         top, y = 219.77
2       2     R0           357.255, 740.23   bottom, y = 740.23
======  ====  ===========  ================  ===================

- Copies 0 and 1 are flush with the bank's lower corners and leave a 29.02 um
  gap between them, which carries the command pins. Copy 2 is centred at the
  top edge.
- The SRAM pins of bit i sit at the same offset in every copy, so copy 2's are
  357.255 um right of copy 0's and 357.255 um left of copy 1's. The two pin
  rows face each other across a 520.46 um band.
- Every SRAM has a 10 um placement halo.
- The bank has no placement regions. Timing-driven global placement at a
  target density of 0.60, about twice the cells' share of the free area,
  gathers the cells near their SRAM pins and ports, and the three lanes'
  logic shares the band between the pin rows.
- The sequential cells of each lane then go to columns of their own lane
  (``flow/bank/lane_columns.tcl``): 45 um wide, the three lanes in turn,
  with 15 um gaps that hold only logic, so the copies of a cell lie at
  least 15 um apart across the gap (the rule in `Separation of the
  copies`_ asks 10 um). Each cell takes the nearest free site in a column
  of its lane and is locked, and the logic is placed again around them.
  The lanes repeat every 180 um, so the copies of one bit stay within one
  pitch of each other and every lane reaches all three pin rows alike.
- Write-data pins whose driver lies over 150 um away get a buffer beside
  the SRAM's pin edge, so that no long wire ends on an SRAM input, where
  the SRAM's small antenna allowance and its halo leave no room for a
  diode.

Pins
~~~~

Every port of the top has a fixed place, kept from release 1.4 on. A group's
bits stand in the order below, a bus in ascending bit order, each pin one
pitch from the last. On the north and south edges the first pin is the
westmost and the bits run east. On the west edge the first pin is the
northmost and the bits run south, so the pitch is negative. The pins are
0.2 um wide and reach 0.72 um in from the die edge.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - ports in order
     - first pin (um)
     - pitch (um)
     - count
   * - ``clk``
     - north
     - Metal2
     - ``clk``
     - x = 3,000.00
     - none
     - 1
   * - core 0
     - north
     - Metal2
     - ``core0_req_valid``, ``core0_req_ready``, ``core0_req_data[0:47]``,
       ``core0_rsp_valid``, ``core0_rsp_data[0:11]``
     - x = 821.76
     - 5.76
     - 63
   * - core 1
     - north
     - Metal2
     - as core 0, with prefix ``core1_``
     - x = 2,242.08
     - 5.76
     - 63
   * - core 2
     - north
     - Metal2
     - as core 0, with prefix ``core2_``
     - x = 3,662.40
     - 5.76
     - 63
   * - core 3
     - north
     - Metal2
     - as core 0, with prefix ``core3_``
     - x = 5,082.72
     - 5.76
     - 63
   * - command 0
     - south
     - Metal2
     - ``darray0_cmd_valid``, ``darray0_cmd_data[0:15]``
     - x = 908.16
     - 11.52
     - 17
   * - command 1
     - south
     - Metal2
     - as command 0, with prefix ``darray1_``
     - x = 2,328.48
     - 11.52
     - 17
   * - command 2
     - south
     - Metal2
     - as command 0, with prefix ``darray2_``
     - x = 3,748.80
     - 11.52
     - 17
   * - command 3
     - south
     - Metal2
     - as command 0, with prefix ``darray3_``
     - x = 5,169.12
     - 11.52
     - 17
   * - snoop
     - west
     - Metal3
     - ``snoop_req_valid``, ``snoop_req_ready``, ``snoop_req_data[0:43]``,
       ``snoop_rsp_valid``, ``snoop_rsp_data[0:7]``
     - y = 1,088.64
     - -5.88
     - 55
   * - power board, reset and test
     - west
     - Metal3
     - ``tag_pwr_good``, ``tag_pwr_off_req``, ``tag_pwr_off_ack``, ``rst_n``,
       ``scan_clk``, ``test_mode``, ``scan_en``
     - y = 637.56
     - -5.88
     - 7
   * - scan
     - west
     - Metal3
     - ``scan_in[0:19]``, ``scan_out[0:19]``
     - y = 434.70
     - -5.88
     - 40

We centre each core group over the middle of its bank and each command
group under it, with the middles taken from the placed banks (x = 1,000.08 +
1,420.32 b um). Each west group is centred in its window, which is y = 700
to 1,160 um for the snoop port, 560 to 680 um for the power board, reset and
test pins, and 100 to 540 um for scan. The first pin is then rounded to the
nearest track (0.48 um across on Metal2, 0.42 um up on Metal3), and every
pitch is a whole number of tracks, so each group lies within half a track of
its centre and every pin is on a track. A core group spans 357.12 um of its
400 um window, which keeps the pins of cores 1 and 2 and their port logic
away from the die centre, where the crossbar's wires also pass.

The floorplan script (``flow/top/pins.tcl``) finds each group by name and
places it from these rules. ``flow/top/pin_plan.txt`` holds the table above
as the script wrote it for release 1.4, and the pin check
(``make top-check-pins`` on the floorplan, ``make top-check-pins-final`` on
the final DEF) holds each pin's layer, edge and position to it and fails on
a port that the table lacks. Its self-test moves ``core2_req_data[7]`` by one
pitch and requires the check to fail on that pin. CI and ``make signoff``
run the check.

The bank's pins:

==========  ==========================================================  ======  =====
edge        ports                                                       layer   count
==========  ==========================================================  ======  =====
north       every port but the command; ``clk`` at x = 1,072.80, east   Metal4  141
            of copy 2's halo
south       ``dcmd_valid`` and ``dcmd_data``, in the gap between        Metal4  17
            copies 0 and 1
==========  ==========================================================  ======  =====

Power grid
~~~~~~~~~~

- A bank's grid is Metal1 rails, TopMetal1 straps and Metal5 straps across the
  SRAMs' Metal4 supply pins. Its supply pins are on TopMetal1.
- The top has TopMetal2 straps along the long axis that interleave VDD,
  VDD_TAG and VSS, with VDD_TAG over the bank row and VDD over the strips. The
  strips have Metal1 rails and TopMetal1 straps, and no Metal5 straps, because
  Metal5 carries the crossbar.
- VDD and VDD_TAG each enter at five TopMetal2 taps at x = 600, 1,800, 3,000,
  4,200 and 5,400 um (W/10 to 9W/10), and VSS at a tap beside each of them.
- VSS is one net, joined in metal across both domains.

Routing layers
~~~~~~~~~~~~~~

======  ==================  ==========================
level   signals             supply
======  ==================  ==========================
bank    Metal1 to Metal4    Metal5, TopMetal1
top     Metal1 to Metal5    TopMetal1 (strips), TopMetal2
======  ==================  ==========================

Clock tree
~~~~~~~~~~

The tree starts at the mux at the north centre and runs along the north strip
to the top's registers and the four domain clock gates. Each gate drives its
bank's ``clk`` pin, and the bank builds its own tree from there. The top tree
is balanced against the bank's own insertion delay, so that the port budgets
below hold from the mean clock arrival. ``scan_clk`` runs from the west edge
along the north strip to the mux. After routing, each bank's clock gains
buffers until its registers, at the bank's measured mean latency, meet the
top's mean at slow.

The extracted top reports its tree in ``10_clock.rpt``. At 7.5 ns on the
flow's extraction (run p1 of release 1.4):

=====================================  ========  ========
figure                                 slow      fast
=====================================  ========  ========
insertion, mean of 1,804 registers     4.306 ns  2.008 ns
skew over the top's registers          0.665 ns  0.319 ns
505 port registers, farthest from      0.401 ns  0.207 ns
their mean
banks' registers from the top's mean   -0.02 to  -0.02 to
                                       +0.05 ns  +0.04 ns
=====================================  ========  ========

Clock trunk trial
~~~~~~~~~~~~~~~~~

We tried a planned trunk in place of the top levels of the tree (run k1,
commit 4e6066b). A spine buffer stands at the centre of the five taps' span,
one tap at each domain clock gate (x = 1,378, 2,798, 4,219 and 5,639 um) and
one at the mean of the west end's clock pins (x = 206 um), so at x = 2,922
um. From it an arm runs to every tap, each of the same length as the
longest, 2,717 um, in five ``sg13g2_buf_16`` stages 543 um apart. An arm to
a nearer tap runs past it by half the difference and turns back. Each stage
drives about 0.11 pF of wire and the next stage, about 0.21 ns at slow, so we
expected every tap at about 1.3 ns at slow. The wire between two stages is
routed straight, so the segment that holds an arm's turn is shorter than the
others. It loses at most one segment's wire delay, which bounds the spread
between taps at 0.1 ns.

=====================================  =================  =================
figure (k1, flow extraction)           slow               fast
=====================================  =================  =================
tap arrivals                           1.222 to 1.238 ns  0.580 to 0.592 ns
spread between taps                    0.016 ns           0.012 ns
insertion, mean of 1,804 registers     3.952 ns           1.809 ns
skew over the top's registers          0.998 ns           0.634 ns
505 port registers, farthest from      0.418 ns           0.220 ns
their mean
=====================================  =================  =================

The taps met the bound, but the tree builder, given the nets below the
taps, balanced each net alone. The groups of registers behind the top's
clock gates and tap buffers came 2.31 to 4.49 ns after the mux at slow, and
the south strip's few registers, reached through a channel, came last. Delay behind each group's
root evened them out only in part, and the delay behind the clock gates cut
into the gates' enable paths (``snoop_req_valid`` to the snoop unit's input
gate, -0.380 ns). The loops' slack on the same base was +0.417 ns against
the tree's +0.541 ns (``grant_loop``), +0.794 against +0.705 ns
(``arbiter_in``) and +0.574 against +0.564 ns (``result_loop``). The trunk
does not beat the tree on the loops or on the port registers' spread, so the
tree stays.

Top reset tree
~~~~~~~~~~~~~~

The block reset leaves the reset synchronizer's test-mode mux for 372 reset
pins along the whole die. Left to repair, the net became a chain of 41
buffers (164 in all), whose far end was reached 6.0 ns after the mux at
slow. The detail stage now builds it as a planned tree, as the bank does for
each lane (``flow/common/reset_trees.tcl``): the pins are split across the
longer side of their spread into groups of at most 6, each group gets an
``sg13g2_buf_4`` at its centre, and the levels above use ``sg13g2_buf_16``
up to one root buffer beside the mux. A leaf drives 6 of the library's 8
loads, so that the spare flops that a metal-only ECO makes into copies of a
register can join the leaf beside them. The tree's nets and buffers are kept
from repair. Hold repair may still add buffers between the mux and the root
buffer.

=====================================  ==============  ==============  ==============
figure, slow corner                    repair chain    planned tree,   planned tree,
                                                       r15             r16
=====================================  ==============  ==============  ==============
depth, buffers between mux and pin     41              6               8
buffers                                164             78              80
arrival after the mux                  0.48 to 6.01    1.31 to 2.79    1.68 to 2.76
                                       ns              ns              ns
=====================================  ==============  ==============  ==============

The chain's figures are those of release 1.3's 120 MHz base top (r14, t23,
placement estimate), and the tree's those of the base top of release 1.4
(r15) and 1.5 (r16) on the flow's extraction (``10_reset_trees.rpt``). In
r16 repair put two more buffers between the mux and the root.
The tree is balanced in depth, not in wire: its top levels span the die, so
its pins are 1.5 ns apart. The reset release has +2.58 ns of recovery slack
at 7.5 ns in e7, so the spread costs nothing.

Budgets
-------

The sizes below are measured at QUEUE_DEPTH 7 by synthesis (``make
bank-synth``, ``make top-synth``) and by the bank's placement (``make
bank-place``), as the release run r10 built them. Synthesis counts cells
without taps, scan chain buffers or the clock tree.

Bank area
~~~~~~~~~

=====================================  ===============  ====================
item                                   area (um2)       basis
=====================================  ===============  ====================
one SRAM, 685.49 x 219.77 um           150,650          LEF
three SRAMs                            451,950
registers, 1,650 flops                 81,370           synthesis
other cells, 14,944                    136,090          synthesis
cells, 16,594 and three SRAMs          669,410          synthesis
placed, with taps and buffers          715,240          placement
bank, 1,400 x 960 um                   1,344,000
core area                              1,332,820        rows
utilization, SRAMs and cells           53.7%            placement
=====================================  ===============  ====================

Utilization is the area of every placed cell and SRAM over the core area,
which is the bounding box of the rows (one site in from each side and one row
height in from the top and bottom of the outline). ``make bank-check-floorplan``
holds the placed bank to 53% within 2 points. The clock tree, timing repair and
hold buffers add about a point after placement.

The 1,650 flops are the register bits of three lanes (queue, pointers and
credits, control, S0 to S4, status, read capture and reset synchronizer) at
QUEUE_DEPTH 7. Each queue entry adds 99 flops and about 9,000 um2 a bank, so
the accepted range of 4 to 12 moves the utilization by about 2% a step of two
entries. The other cells are the voters, the reload compares, the load
multiplexers, the lookup and queue logic and buffers.

Top area
~~~~~~~~

=============  ===========  ============  ===============  =========
region         area (um2)   placed cells  cell area (um2)  density
=============  ===========  ============  ===============  =========
north strip    779,304      10,366        183,390          23.53%
west end       324,800      1,226         29,670           9.14%
south strip    360,012      874           18,170           5.05%
=============  ===========  ============  ===============  =========

Synthesis gives the top 5,205 cells of its own (118,760 um2), 1,752 of them
flops, besides the four banks, so the block has 4 x 16,594 + 5,205 = 71,581
cells in all. The table gives the final layout of the release run r10 (t17).
Areas and densities are those of ``build/figures/figures.txt``, whose strips
span x = 280 to 5,980 um and whose west end takes the channel west of bank 0.
The cells are counted in the final DEF by the region that holds their centre,
without fill cells. They include the buffers that the flow adds along the 6 mm
strips, the clock tree, hold buffers and antenna diodes, 12,466 cells in all.
The top is about half the planned 11,000 cells because it is not triplicated
and most of its flops are FIFO entries and port registers, which need a load
enable and a read multiplexer each and little other logic. The strips are
sized by their routing and pin edges, not by their cells, so the smaller
count leaves the outline unchanged.

Release 1.2 adds the spare cells (see `Spare cells`_), 546 cells and
7,454 um2 in the top and 189 cells and 2,580 um2 in each bank. In its release
run r12 the densities are 24.08% in the north strip, 9.37% in the west end and
5.50% in the south strip, and the bank's utilization is 53.7% placed and
54.90% routed, inside the 53% +- 2 band (``build/figures/figures.txt``).

North strip routing
~~~~~~~~~~~~~~~~~~~

Between banks 1 and 2 the north strip carries the heads of cores 0 and 1 east
and of cores 2 and 3 west (4 x 37 wires), the grants (16), the FIFO heads and
takes between the two halves (80) and the west end's buses to banks 2 and 3
(about 100), about 344 wires in all (an estimate). The strip's 140 um give 333
horizontal tracks on each of Metal3 and Metal5 (0.42 um pitch), so the
crossing uses about half of them.

Ports
~~~~~

Every port of the top has a register at the block boundary. Budgets are
counted from the mean clock arrival at the port registers, with 0.25 ns setup
uncertainty.

==================  ==============  ================  ======================
ports               outside (ns)    inside (ns)       inside path
==================  ==============  ================  ======================
core, in and out    3.3             4.78              decode into the head
                                                      register; output
                                                      register and blanking
                                                      AND
data-array out      3.8             4.28              second stage and
                                                      blanking AND
snoop, in and out   4.5             3.58              input register; second
                                                      stage and blanking AND
==================  ==============  ================  ======================

The smallest inside budget, 3.58 ns, is above the 3.5 ns we require at
120 MHz. The 133 MHz grade holds each class to its own inside time instead
(see `Ports at 7.5 ns`_).

SRAM read
~~~~~~~~~

=================================================  =======
item                                               ns
=================================================  =======
clock period                                       8.333
setup uncertainty                                  -0.25
clock to A_DOUT, slow corner                       -6.56
5% OCV on it                                       -0.33
left for wire, capture setup and clock skew        1.19
=================================================  =======

The capture registers sit within 100 um of A_DOUT, whose load limit is 64 fF.
Hold into the SRAM inputs binds at the slow corner (address up to 1.38 ns and
B_DIN about 1 ns, against 0.35 to 0.64 ns at fast), so hold is repaired at
both corners and the SRAM inputs get delay cells.

S2 loop
~~~~~~~

===================================================  =======
item                                                 ns
===================================================  =======
clock period                                         8.333
setup uncertainty                                    -0.25
clock to Q and setup (estimate)                      -0.6
5% OCV on the path                                   -0.37
skew between lanes across the band (estimate)        -0.6
logic and wire                                       6.5
===================================================  =======

The loop holds the lane voter, the 2:1 forward choice, the 14-bit tag compares
of both ways, the choice between the ways' outcomes, the next-word
multiplexer and the register's load multiplexer. Each way's next state is
worked out beside the tag compare, which then only selects, and the per-copy
write compare is outside the loop. That is about 14 gate levels, which at
about 0.25 ns a level at the slow corner is about 3.5 ns (an estimate). The
path from the capture registers adds up to 1 mm of wire to the voters of the
other lanes, about 0.3 ns, and the read vote. In the layout of release 1.0
the loop had 1.15 ns of slack at the slow corner, over 17 stages (run record
"Worst paths and the bank's timing views"). With the lane columns the read
into the capture registers is the bank's worst path, at +0.689 ns in
sign-off (b15); the loop was not reported separately there. The figures of r12
for the loop and the rest of the S2 stage are in `S2 loop at 7.5 ns`_.

Long wires
~~~~~~~~~~

Buffered wire on Metal3 to Metal5 costs about 0.32 ns/mm at the slow corner.

====================================================  ======  ========
path, register to register                            mm      wire ns
====================================================  ======  ========
crossbar grant: core 0's head to the arbiter above    8.5     2.72
bank 3 and back as the pop
result pop: FIFO above bank 3 to core port 0 and      8.5     2.72
back as the pop
snoop response: bank 3 to the first response stage    7       2.24
snoop steering: input register to bank 3's register   5.8     1.86
sequencer and configuration to bank 3                 5.8     1.86
====================================================  ======  ========

For the grant loop, 8.333 ns less 0.25 ns uncertainty, 0.6 ns for the flops
(estimate), 0.37 ns OCV and 2.72 ns of wire leaves about 4.4 ns for the round
robin, the pop and the clock-gate enable of the head register. If the loop
does not close, the arbiters move toward the middle of the north strip.

IR drop
~~~~~~~

The limit is 2% of 1.2 V on each rail at 1.25 times the peak workload's power,
which is 1.6% at the workload's power. The drops of the two levels add, so we
give 0.8% (9.6 mV) to the top, from the taps to the bank pins and for all of
VDD, and 0.8% to a bank, from its pins to its cells and SRAMs. The peak
workload keeps every bank and the snoop port busy each cycle and arms the
injection in all four banks for a repair per lookup, so it looks up no set
twice within three cycles (see `Protocol models`_).

Power and drop are taken over the workload's steady window alone, the 3,000
cycles (12,863.5 to 37,865.5 ns of the run) in which the bench measures a
lookup rate of 100%. The reset, configuration, fill and quiet phases around it
would lower the average by about 12%. The bank's figure is that of bank 0, and
the top counts it for each of the four banks. Static drop is proportional to
current, so at 1.25 times the power it is 1.25 times the measured drop. Inside
a bank the rail is named VDD, and it is VDD_TAG at the top.

=============================================  =========  =======  ========  =======
drop in % of 1.2 V                             power mW   VDD      VDD_TAG   VSS
=============================================  =========  =======  ========  =======
bank, at the peak workload's power             38.45               0.032     0.035
bank, at 1.25 times                            48.06               0.040     0.043
top with four banks, at the peak power         174.84     0.482    0.200     0.568
top with four banks, at 1.25 times             218.55     0.602    0.250     0.710
both levels summed, at 1.25 times                         0.602    0.289     0.753
=============================================  =========  =======  ========  =======

Each level stays within its 0.8% share at the workload's power (1.0% at 1.25
times), and the sum stays within 2% on every rail. The largest is the top's
VSS, at 0.568% (0.710% at 1.25 times). The figures come from sign-off's power
and ir checks in the release run r10 at commit e6b8ff1 (b15 for the bank, t17
for the top), by the method of the run record "Power and IR drop at the peak
workload's window". The sums are taken from the unrounded drops.

Scan
~~~~

=======  ======  ======================  ======================  ============
level    chains  inputs                  flops                   per chain
=======  ======  ======================  ======================  ============
bank b   4       ``scan_in[4b+3:4b]``    1,668 (18 spare)        417
top      4       ``scan_in[19:16]``      1,804 (52 spare)        451
=======  ======  ======================  ======================  ============

The counts are those of the layouts with spare cells at QUEUE_DEPTH 7,
traced and shifted on their routed netlists. The spare flops are on the
chains (see `Spare cells`_). A shift of the longest chain, 451 flops, at
25 MHz takes 451 x 40 ns = 18.0 us. No chain leaves its level, so
no chain crosses between the domains. The bank chains reach ``scan_out``
through the clamps, which ``test_mode`` holds open. The four copies of the
loss flag are ``clk`` registers whose asynchronous set is off in test mode,
so they shift on the top chains like any other register.

A chain ends in a register that may have no reset, so outside test mode every
``scan_out`` bit is held at 0 by an AND gate with ``test_mode`` at the pin.
No block output is then unknown in functional mode.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a fix found after the
masks are made needs new metal layers only. Every cluster has the same mix,
drawn from the cells that the control logic of both levels uses:

====================  =====  ====================================================
cell                  count  use
====================  =====  ====================================================
``sg13g2_sdfbbp_1``   2      scan flip-flop with set and reset
``sg13g2_nand2_1``    4      the vote of one register takes two and an o21ai
``sg13g2_nor2_1``     2
``sg13g2_o21ai_1``    2
``sg13g2_a21oi_1``    1
``sg13g2_inv_1``      2
``sg13g2_mux2_1``     1      a load enable or a select
``sg13g2_xor2_1``     1      a compare or a parity
``sg13g2_buf_2``      1
``sg13g2_tielo``      4      every input of the cluster tied low, at most 8 a cell
``sg13g2_tiehi``      1      the set and reset pins of the flops
====================  =====  ====================================================

A cluster is 21 cells and 286.7 um2. Outputs stay open, and each gate input
is tied low. The flops have their data input tied low, their set and reset
tied high, and take the level's free-running clock (the bank's ``clk`` pin
ahead of the lanes' clock gates, and the top's clock behind its clock mux).
They are stitched into their level's chains like any other flop, so scan
stays full and an ECO that uses a spare flop changes neither the clock tree
nor the chains. A spare flop stands in for a register that resets to 0 with
its reset pin on the level's reset tree, and for one that resets to 1 with its
set pin there.

=======  ========  =============================================  =====  ===========
level    clusters  places                                         flops  share of
                                                                         cell area
=======  ========  =============================================  =====  ===========
bank     9         a 3 x 3 grid over the core                     18     0.9%
top      26        three beside each guard, one beside the        52     3.2%
                   sequencer, each core port, each command port,
                   each crossbar and the configuration registers
=======  ========  =============================================  =====  ===========

The bank follows the usual 1% of cell area, spread evenly, since a change in
its lanes or voters can fall anywhere. The top's count follows its control
logic. The guards are where the known change lands (see `Voted clamp
enables`_), which takes two flops and three gates a register, so two of each
guard's clusters serve the vote of both clamp enables and the third keeps the
same again for a further change there, such as the vote of ``walk_ready_q``.
The sequencer and the port stages are the other control that a protocol fix
would touch. The shares count the spare cells against the whole final cell
area, without fill, decap and antenna cells (``make spare-report``).

Each cluster takes the free sites nearest to its point, in a stage after
global placement, and is locked there before the scan chains, the lane
columns and the clock tree are made. The three clusters beside a guard stand
45 um west, 45 um east and 90 um east of the guard's centre, so that copies
of a guard register made from two of them and the register itself are more
than the 10 um of `Separation of the copies`_ apart. The bank's spares belong
to no lane. The lane columns fill around them, and the lane spacing check
still covers every lane's sequential cells by their names. An ECO that makes
a lane register's copy from a bank spare must pick flops at that spacing and
add them to the check, which no script does yet.

Cells are named ``spare_<cluster>_<kind><n>`` (for example
``spare_guard2_b_flop1`` or ``spare_grid0_2_nand23``), and their tie nets
``spare_<cluster>_low<n>`` and ``spare_<cluster>_high<n>``. A spare is free
while all its inputs but clock and chain are on its own cluster's tie nets.
The ECO script takes only free spares, and it fails where none is left.

Resets
------

Block reset
~~~~~~~~~~~

``rst_n`` resets the whole block. It asserts asynchronously and is released
through a two-flop reset synchronizer in the west end (``u_reset_sync``), so
the top's registers leave reset two ``clk`` edges after the pin rises.

- The sequencer enters WAIT_GOOD with both clamp enables set, the bank resets
  asserted, ``tag_wr_hold`` set and the domain clock stopped. A bank held this
  way has all its lane registers in reset.
- The configuration registers take their reset values, so scrub and injection
  are off and the lost-contents flag is clear. The loss flag is cleared.
- The core buffers, arbiters, result FIFOs, snoop pipeline, walker and command
  ports are empty, and every credit counter is full.
- After release the sequencer runs WAIT_GOOD, RESET and INIT before RUN (see
  `Power sequence`_).

Block reset minimum length
^^^^^^^^^^^^^^^^^^^^^^^^^^

``rst_n`` must be low for at least 4 ``clk`` cycles with ``clk`` running.

====================================================  ======  ================
what must be cleared                                  cycles  how
====================================================  ======  ================
registers with a reset, sequencer outputs, bank       0       asynchronous
resets and so the lane registers
clock-gate latches, including the domain clock        1       take their
gates                                                         reset-time
                                                              enable in the
                                                              next low phase
the pin's phase against ``clk``                       1       asynchronous
                                                              pin
synchronizer depth                                    2       release after
                                                              two edges
total                                                 4
====================================================  ======  ================

The logic needs one complete ``clk`` cycle while the pin is low. The other
three cycles cover the pin's arbitrary phase and keep the pulse at least as
long as the internal reset that the synchronizer holds after release, so a
reset at the minimum length clears the same state at any phase.

Domain reset
~~~~~~~~~~~~

The sequencer drives each bank's ``rst_n`` low from the 13th cycle of ISOLATE
through OFF and WAIT_GOOD to the end of RESET, and releases it on entering
INIT. In each lane a reset synchronizer (``l2t_reset_sync``) asserts the lane's
reset at once and releases it after two edges of the domain clock.

While a bank's reset is asserted:

- Every lane register is in reset: the queue is empty, the result credits are
  full, every stage is invalid, the status is clear and ``stat_core_idle`` is 1.
- The SRAM wrapper ANDs B_MEN and B_WEN with the lane reset and with
  ``tag_wr_hold``, so no copy is written. A_MEN comes from the reset S0 valid,
  so no copy is read. The contents are not cleared. The invalidate walk does
  that in INIT.
- The top holds the bank's side in its initial state every cycle: the core
  input buffers are emptied with their ready low, the arbiters' credits are
  full and their request registers empty, the result FIFOs are empty and no
  ``rsp_credit`` pulse is sent.
- ``walk_ready`` is low while any lane is in reset.

The top's own state (configuration, sequencer, snoop unit, walker counters)
is not touched by a domain reset.

Domain reset minimum length
^^^^^^^^^^^^^^^^^^^^^^^^^^^

RESET holds the bank resets for RESET_CYCLES = 16 cycles with the rail up
(``tag_pwr_good`` debounced) and the domain clock running. We size it as the
sum of everything that could need clock edges, as if each were cleared
synchronously, so that the length holds whichever way the RTL clears each
part:

==================================================  ======
what must settle before INIT releases the banks      cycles
==================================================  ======
domain clock gate opens (enable register, latch)     1
loss-flag clear through its two-flop synchronizer    2
pipeline issue to S5 flushed with invalid stages     6
result-credit loop, the longer credit loop           7
total                                                16
==================================================  ======

A credit pulse launched before the clamps closed lands within one loop length,
while both ends are still held in their initial state, so it is absorbed.
The present RTL resets the lane registers asynchronously, so the bank itself
needs fewer cycles than this.

Lane release
^^^^^^^^^^^^

INIT releases the bank resets and ``tag_wr_hold`` in its first cycle, and the
lane synchronizers let go two domain clock edges later, so the lanes are out
of reset in INIT's third cycle. INIT releases ``tag_iso_ctl`` in its fifth
cycle, LANE_RELEASE_CYCLES = 4 cycles after the first, which leaves two cycles
of margin. The walker and the status registers therefore see only lanes that
are out of reset.

Ports during reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

==========================  ======================  =========================
port                        block reset             domain reset (ISOLATE to
                                                    INIT)
==========================  ======================  =========================
``core<c>_req_ready``       low                     low; core ports accept
                                                    only in RUN
``core<c>_rsp_valid``       low                     low
``snoop_req_ready``         low, and until the      accepts; the snoop unit,
                            third ``clk`` edge      which is not in reset,
                            after the pin rises     answers locally
``darray<b>_cmd_valid``     low                     low
``tag_pwr_off_ack``         low                     high only in OFF
bank ``req_valid``          low                     low; arbiters send only in
                                                    RUN and DRAIN
bank ``snp_valid``          low                     low; steering only in RUN,
                                                    DRAIN and FLUSH
bank ``walk_valid``         low                     only after ``walk_ready``
                                                    from all four banks
bank ``rsp_credit``         low                     low; FIFOs held empty
==========================  ======================  =========================

Power sequence
--------------

The sequencer (``u_power_seq``, in the west end) runs the domain through eight
states. Its outputs are registered from the next state, so they change with
the state. ``tag_pwr_off_req`` and ``tag_pwr_good`` are synchronized by two
flops each.

=========  ======================  =====  =====  ======  =====  =====  ====
state      leaves when             iso    ctl    bank    hold   dclk   ack
                                                 reset
=========  ======================  =====  =====  ======  =====  =====  ====
RUN        off request: DRAIN      0      0      0       0      on     0
DRAIN      drained 8 cycles:       0      0      0       0      on     0
           FLUSH
FLUSH      walk done, command      0      0      0       0      on     0
           ports empty 8 cycles:
           ISOLATE
ISOLATE    after 15 cycles: OFF    from   from   from    from   on     0
                                   11th   11th   13th    13th
OFF        rail low, request low   1      1      1       1      off    1
           or loss: WAIT_GOOD
WAIT_GOOD  good for 16 cycles:     1      1      1       1      off    0
           RESET
RESET      after 16 cycles: INIT;  1      1      1       1      on     0
           good low: WAIT_GOOD
INIT       walk done, then 9       1      from   0       0      on     0
           cycles: RUN                    5th
=========  ======================  =====  =====  ======  =====  =====  ====

(iso is ``tag_iso``, ctl is ``tag_iso_ctl``, dclk is the domain clock and ack
is ``tag_pwr_off_ack``.)

RUN
~~~

The core ports accept, the arbiters send, snoops go to the banks and the scrub
runs when enabled. A synchronized ``tag_pwr_off_req`` moves to DRAIN.

DRAIN
~~~~~

The core ports stop accepting (ready low), but the arbiters keep serving the
core input buffers, and snoops keep going to the banks. DRAIN moves to FLUSH
when all of these have held for 8 consecutive cycles:

- every arbiter holds all QUEUE_DEPTH queue credits and has no request on its
  way to the bank,
- every bank reports ``stat_core_idle``,
- every result FIFO is empty,
- every core input buffer is empty.

In every cycle from its acceptance until its result leaves the FIFO, a core
request is seen by at least one of these conditions. A request that was on its
way to a bank in the last RUN cycle is therefore issued and answered before
FLUSH. The 8 cycles cover the registers between the bank's idle flag and the
sequencer.

FLUSH
~~~~~

The flush walk runs its 1,024 operations in every bank, and snoops go on
reaching the banks, in every other cycle at most while the walk asks for
slots. A way in M gives an EVICT command, and every way is written invalid.
FLUSH moves to ISOLATE when the walk has issued its last
operation and both command stages of every bank have been empty for 8
consecutive cycles, which covers the last operation's way through S3 and the
command stages. The walk takes 1,024 cycles without snoops and up to about
2,048 under a continuous snoop stream.

ISOLATE
~~~~~~~

From the first ISOLATE cycle the snoop unit answers snoops itself. Snoops
steered in FLUSH finish within SNOOP_LATENCY, so the clamps close in the 11th
cycle (``tag_iso`` and ``tag_iso_ctl``), after the last bank response has
passed them. The bank resets and ``tag_wr_hold`` follow in the 13th cycle, two
cycles after the clamps, and OFF follows after the 15th.

OFF
~~~

``tag_pwr_off_ack`` is high and the domain clock is stopped. The board may
now switch VDD_TAG off. OFF moves to WAIT_GOOD when the synchronized
``tag_pwr_good`` falls, when ``tag_pwr_off_req`` is withdrawn, or at once
after an unplanned loss.

WAIT_GOOD
~~~~~~~~~

The sequencer waits until the synchronized ``tag_pwr_good`` has been high for
DEBOUNCE_CYCLES = 16 consecutive cycles, then moves to RESET.

RESET
~~~~~

The bank resets, ``tag_wr_hold`` and both clamp enables stay asserted for
RESET_CYCLES with the domain clock running, and the loss flag is cleared. If
``tag_pwr_good`` falls the sequencer returns to WAIT_GOOD.

INIT
~~~~

INIT releases the bank resets and ``tag_wr_hold`` in its first cycle and
``tag_iso_ctl`` in its 5th. The walker then runs the invalidate walk as soon
as the guards' registers show ``walk_ready`` from every bank. Its writes are the only ones made while
``tag_iso`` is set. Nine cycles after the walk's last issue, when its last
write has landed, the sequencer pulses ``stat_clear`` and moves to RUN, where
``tag_iso`` falls and the core ports open. INIT takes about 530 cycles
(4.4 us).

Unplanned loss
~~~~~~~~~~~~~~

A fall of ``tag_pwr_good`` that is not the board's planned switch-off is a
loss of the rail, such as a latch-up.

- The fall sets a sticky loss flag at once, without a clock, through the
  flag's asynchronous set. Each bank's guard holds its own copy, so four
  copies are set, one beside each bank's clamps. A copy closes both clamps of
  its bank directly, ahead of any register, so that no bank output reaches a
  port while the rail collapses.
- The sequencer synchronizes the OR of the four copies by two flops, and in
  RUN, DRAIN, FLUSH, ISOLATE or INIT it always forces the move to OFF. A short
  low pulse therefore never leaves a clamp closed while the sequencer stays in
  RUN.
- A pulse shorter than the set pins need can set some copies and not others,
  and an upset can set one copy alone. Any copy that is set counts as a loss.
  Its bank's clamps close at once and the other banks' clamps close with the
  sequencer's enables on entering OFF, three to five cycles later. From the
  first copy that is set, every port stage that blanks a torn word blanks
  (see `Words caught by a closing clamp`_), so no bank output reaches a port
  in between either.
- The copies are cleared together, only in RESET and by the block reset.
- Core requests in flight are lost. Results already in the FIFOs are not
  popped while the port's blanking flop is set, and the FIFOs, the core input
  buffers and the credits are cleared from OFF on with the bank resets.
- The lost-contents flag (SEQ_STATUS bit 3) is set when the synchronized loss
  flag rises, unless the sequencer is in OFF or the domain holds no contents.
  It holds none from the block reset, and from the entry to OFF after a
  planned power-down, until INIT. The flag is cleared by writing 1, or by
  the block reset.

A core must therefore time out a request that gets no result (see
``doc/integration.rst``).

Bound on tag_pwr_good
^^^^^^^^^^^^^^^^^^^^^

The pin has five loads: the two-flop synchronizer of the good level in the
west end and the asynchronous sets of the four loss-flag copies, the farthest
over bank 3, about 4.4 mm from the pin. The constraints bound the wire from
the pin to every one of them by one figure, B = 4.0 ns at the slow corner. B
must give three things.

- Response. A fall closes every bank's clamps within one clock period, which
  is what the board may count on as the architecture's "at once". That is
  B + d_close <= T - 0.25 ns of setup uncertainty, where d_close runs from a
  copy's set to its bank's clamp outputs. In the flat timing of release 1.1
  (``make flat-timing``, named path ``loss_to_blanking`` of bank 3), the
  flag's clock pin is at 3.50 ns, its output at 3.93 ns and the clamp gate's
  output at 5.71 ns, so d_close is about 2.2 ns, with the flop's clock to
  output standing in for its set to output. B may then be up to
  8.333 - 0.25 - 2.2 = 5.9 ns.
- Release before clear. When the rail returns, each copy's set must let go,
  with the flop's recovery time met, before the sequencer's clear in RESET.
  The sequencer enters RESET only after the synchronized good level has held
  for 16 cycles, so B may be up to about 18 periods (150 ns).
- Reach. The wire must reach the farthest copy. With repeaters it took
  3.71 ns at the slow corner to bank 3's copy in release 1.1 (4.0 ns less
  the 0.286 ns of slack in its sign-off), and 2.05 ns in the layout of
  release 1.2 (slack +1.947 ns). Repair guards a net ahead of a set pin
  against coupled noise with a buffer every 150 to 300 um, and in the
  layouts of release 1.4 that took the farthest copy to anything from 1.9
  to 3.7 ns. The top's detail stage therefore plans the net: the gate that
  sets all four copies drives a line of ``sg13g2_buf_16`` at most 600 um
  apart along the north strip to the farthest copy, each copy on the
  segment beside it, kept from repair (``flow/top/detail.tcl``). In
  release 1.4's layout six buffers span the 4,120 um, and bank 3's copy is
  reached with +1.466 ns of slack in the flow.

B = 4.0 ns is release 1.1's reach with about 0.3 ns for repair and
extraction, inside the response bound with 1.9 ns to spare. A looser bound would only slow the
response, and a tighter one would need a second pin nearer the east end. The
synchronizer's wire needs only to be shorter than a period. A fall that
reaches all copies sets them within B of each other, which no logic depends
on, since every blanking stage samples all four banks' enables and the
sequencer reads the OR of the copies.

Power-up
~~~~~~~~

The block reset leaves the sequencer in WAIT_GOOD. The domain then runs
RESET and INIT, with the invalidate walk, before the first RUN. A fall of
``tag_pwr_good`` before the first RESET, while the rail comes up, sets no
lost-contents flag.

Clamps
------

The library has no isolation cells, so the clamps are AND gates, or an OR gate
where the safe value is 1, in the always-on top: one ``l2t_clamp`` instance per
bank (``g_south[b].u_clamp``) on every bank output. ``test_mode`` holds every
clamp open, so that the bank's scan chains reach the pins.

=====================  =====  ===============  =====  ========================
bank output            bits   enable           value  read by
=====================  =====  ===============  =====  ========================
``req_credit``         1      ``tag_iso``      0      arbiter
``rsp_valid``          1      ``tag_iso``      0      result FIFO
``rsp_core``           2      ``tag_iso``      0      result FIFO
``rsp_data``           12     ``tag_iso``      0      result FIFO
``snp_rsp_valid``      1      ``tag_iso``      0      first response stage
``snp_rsp_data``       8      ``tag_iso``      0      first response stage
``dcmd_valid``         1      ``tag_iso``      0      first command stage
``dcmd_data``          16     ``tag_iso``      0      first command stage
``scan_out``           4      ``test_mode``    0      ``scan_out`` pins
                              (low)
``walk_ready``         1      ``tag_iso_ctl``  0      walker
``stat_repair_count``  16     ``tag_iso_ctl``  0      status registers
``stat_upset``         1      ``tag_iso_ctl``  0      status registers
``stat_core_idle``     1      ``tag_iso_ctl``  1      status registers
=====================  =====  ===============  =====  ========================

That is 65 clamped outputs a bank. The clamped snoop response is the miss
code. An isolated bank reads as idle, because it holds no core work.

Guards
~~~~~~

Each bank's clamp enables come from its guard (``g_south[b].u_guard``, module
``l2t_bank_guard``), which sits in the north strip over the bank's pins, so
that no enable crosses the die on its way to a clamp.

================  ======  =====================================================
register          reset   next value
================  ======  =====================================================
``iso_q``         1       the sequencer's next ``tag_iso``
``iso_ctl_q``     1       the sequencer's next ``tag_iso_ctl``
``loss_flag``     none    1 at once while ``tag_pwr_good`` is low outside test
                          mode; 0 while the sequencer's clear register is set
``walk_ready_q``  0       the bank's clamped ``walk_ready``
================  ======  =====================================================

The bank's ``tag_iso`` is ``iso_q | loss_flag`` and its ``tag_iso_ctl`` is
``iso_ctl_q | loss_flag``, each through a kept buffer. The four guards load the
same next values in the same cycle, so in normal operation their enables
change together, as one register's would. The sequencer's clear register
resets to 1, which clears the flag on the clock edges of a block reset.

Voted clamp enables
^^^^^^^^^^^^^^^^^^^

From release 1.2 on, ``iso_q`` and ``iso_ctl_q`` are each three copies with a
bitwise two-of-three vote, and the vote takes the register's place ahead of
the OR with the loss flag. Every copy loads the same next value and resets
to 1, so in normal operation the vote equals each copy and the ports behave
exactly as before. An upset of one copy changes no clamp. The change is a
metal-only ECO on the release 1.1 layout with spare cells (patch
``eco/l2t_bank_guard.patch``, script ``eco/vote_clamp_enables.tcl``).

- Copy 0 is the register of the base layout. Synthesis keeps it inverted in a
  flop that resets to 0, so copies 1 and 2 are spare flops that take the same
  data net and a leaf of the same reset tree, and hold the same inverted
  value. Their set pins stay tied.
- The vote is ``nand2(nand2(a, b), o21ai(a, b, c))``, three spare gates from
  the cluster of copy 1. It drives every load of copy 0 outside the scan
  chain. Each copy keeps its own place on a chain, so in shift the three
  copies are independent bits.
- Copies 1 and 2 come from two of the guard's three clusters, chosen to stand
  farthest from copy 0 and from each other, at least 10 um apart as lane
  copies are (``make eco-check-copy-spacing``).
- The loss flag, ``walk_ready_q`` and the blanking flops stay single (see
  `Upsets in the guards`_).

Upsets in the guards
^^^^^^^^^^^^^^^^^^^^

One upset of each guard register and of each flop that samples a bank's
``tag_iso`` in a port stage was made on the RTL in every sequencer state, one
trial for each cycle swept, under core and snoop traffic to that bank with a
planned power cycle in each trial (``make guard-upsets``, 56 cases and 1,526
trials on bank 1, core port 0 and bank 1's command port). An upset is the
inverted value held for one cycle. Every register but the loss flag reloads at
the next edge, which the testbench checks, and the loss flag holds the upset
until its clear. Outcomes are measured against the bank's own outputs ahead
of the clamps.

=====================  ==========================  ===================  =================  ===================
register               RUN, DRAIN                  FLUSH                ISOLATE to RESET   INIT
=====================  ==========================  ===================  =================  ===================
``iso_q``              result, queue or result     snoop hit as miss,   clamp open in      harmless
                       credit, snoop answer and    command dropped      reset (rail up)
                       command lost; DRAIN stuck
``iso_ctl_q``          harmless                    delay                clamp open in      delay
                                                                        reset (rail up)
``walk_ready_q``       harmless                    delay                harmless           delay
loss flag              power cycle, with the       power cycle          power cycle or     power cycle, lost
                       work in flight lost                              delay              contents flagged
snoop blanking flop    snoop hit as miss, EVICT    the same             harmless           harmless
                       still sent
core blanking flop     one result lost             harmless             harmless           harmless
command blanking flop  one command dropped         the same             harmless           harmless
=====================  ==========================  ===================  =================  ===================

- An upset of ``iso_q`` while the clamps are open closes them for one cycle.
  Whatever the bank sends in that cycle is lost, and the blanking flops
  blank the cycle after it on every port. A lost queue credit is permanent:
  DRAIN waits for every arbiter to hold all 7, so the next planned power-down
  never leaves DRAIN and ``tag_pwr_off_ack`` never rises (8 of 16 trials in
  RUN, 12 of 24 in DRAIN). A lost result credit lasts until the next domain
  reset. Lost results, snoop answers and commands are not retried.
- An upset of ``iso_q`` or ``iso_ctl_q`` while the clamps are closed opens
  them for one cycle. With the rail off the loss-flag copies keep them
  closed. With the rail up the bank is in reset and drives reset values, so
  no harm was seen, but a rail that collapses in that cycle ahead of
  ``tag_pwr_good`` was not simulated.
- An upset of a loss-flag copy is an unplanned loss of the domain. In
  ISOLATE after the flush walk, in the last two cycles of RESET and in INIT
  it also sets the lost-contents flag, although the domain held no contents
  that a core could miss.
- An upset of a blanking flop blanks its own port's second stage for one
  cycle. That of the snoop unit answers a hit in M as a miss while the EVICT
  with supply of the same lookup still leaves, which is the disagreement of
  review row R25 from one flop.

With the ECO's voted enables (``make guard-upsets-eco``, one copy upset) every
``iso_q`` and ``iso_ctl_q`` case is harmless and the other 40 cases are
unchanged. No upset left in the block loses a credit. The loss flag, the
blanking flops and ``walk_ready_q`` keep the outcomes above. Voting the 36
blanking flops would take 72 spare flops, more than the top holds, so they are
listed in the review table and left for a change of the RTL.

Words caught by a closing clamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After an unplanned loss the clamps close at an arbitrary time, and a register
that samples a clamped word near that moment can take some bits clamped and
some not. Each output path that carries a word therefore has two register
stages after its clamps and four flops, one for each bank's ``tag_iso``, that
sample on the edge that loads the second stage. While any of them is set, the
whole word leaving the second stage is blanked at once. Every path blanks on
every bank's enable, not only on the enable of its own clamp, so that when a
loss sets one guard's copy first the snoop response and the data-array
command of one snoop are blanked together, and no EVICT leaves for a snoop
that was answered as a miss. One flop a bank keeps each of these paths to one
crossing of the die.

=====================  ==========================  =========================
path                   first stage                 second stage and blanking
=====================  ==========================  =========================
snoop response         response stage 1, west end  response stage 2; a bank
                                                   response becomes the miss
                                                   code, local answers pass
data-array command     command stage 1, south      command stage 2; valid and
                       strip                       data become 0
core result            result FIFO                 core port output register;
                                                   valid and data become 0,
                                                   and no FIFO is popped
                                                   while the flop is set
=====================  ==========================  =========================

A word torn at one edge is in the second stage one edge later, when the
blanking flops have already sampled the closed clamp. The snoop response uses
its spare eighth cycle for the extra stage.

Protocol models
---------------

The coherence messages and the bank pipeline are model-checked in Murphi
(``doc/protocol_models.rst``). What the models found, and the rules that had
to be fixed to write them, are part of this specification.

Findings
~~~~~~~~

- The pipeline model found no fault in the forwarding, write, repair and
  invalidate rules above.
- A forwarded lookup leaves a flipped copy as it is and counts no repair, and
  the next lookup that reads the SRAM repairs it. A set looked up in every
  cycle therefore keeps one wrong copy until its lookups leave a gap of three
  cycles. A workload that aims at one repair a lookup, as the peak workload
  does, must not look up one set twice within three cycles.
- The coherence model found three faults in the first operation tables of
  ``doc/interface.rst``, which now carry the amended entries:

=====================  ===================================  ======================================
entry                  failing case                         amended entry
=====================  ===================================  ======================================
WRITE hit in S         the line goes to M while another     no change, no command, status UPGRADE;
                       bus holder keeps its copy in S       the core asks again with READ_EXCL
READ_EXCL hit in S     the line goes to M and the           M, with a FILL of the same way
                       invalidation of the other holders    (victim dirty 0), status UPGRADE
                       is left to the core, so an old
                       copy survives a later write
walker commands        a flush EVICT with bit 0 set asks    bit 0 (supply) is set only on the
                       the data array to supply a line      EVICT of a snoop hit in M
                       that no bus request waits for
=====================  ===================================  ======================================

Each counterexample is a test case (``tests/cases/model_write_in_s.txt``,
``model_excl_upgrade.txt`` and ``model_walker_source.txt``).

- A FILL names a set and a way but not the line to fetch, and the data array
  holds no address for a line it has not fetched yet. The data array takes
  the address from the core request that made the FILL, which the command's
  core field names.

Rules fixed for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface leaves the bus beyond the block open. These rules were fixed to
write the coherence model, and the data array and the bus must keep them:

- A lookup orders the bank's own ownership of a line against snoops. A FILL
  fetches its line exclusively, and is performed after any bus request that
  the bank looked up before it and that memory serves.
- A bus request that found the line in M is served by the bank's EVICT, even
  when the FILL that brought the line in is still queued ahead of it.
- A bus request that memory serves waits behind a queued write-back of the
  same line.
- A core READ returns the line as it stood at its lookup, even when a later
  snoop has taken the line before the data array performs the READ.
- RUN may begin in the cycle after the invalidate walk's last issue, because
  forwarding serves a lookup of a set whose invalidate is still in the
  pipeline. The sequencer waits nine cycles more.

Asynchronous inputs
-------------------

==========================  ======================================  =========
signal                      scheme                                  reader
==========================  ======================================  =========
``rst_n``                   asynchronous assertion, two-flop        top
                            release
bank ``rst_n``              asynchronous assertion, two-flop        lanes
                            release in each lane
``tag_pwr_off_req``         two-flop synchronizer                   sequencer
``tag_pwr_good``            two-flop synchronizer, 16-cycle         sequencer
                            debounce in WAIT_GOOD
fall of ``tag_pwr_good``    sets the four loss flag copies          clamps,
                            without a clock; each closes its        sequencer
                            bank's clamps, and their OR is
                            synchronized by two flops
``tag_iso`` after a loss    each bank's enable sampled by one flop  port
                            per word path; any of them blanks the   outputs
                            whole word
==========================  ======================================  =========

``clk`` and ``scan_clk`` are used in different modes and never meet in one.
A blanking flop that samples ``tag_iso`` as it changes has the part of the
cycle before the port's output budget to settle, and this happens once per
loss. The asynchronous set of each copy is bounded at 4.0 ns from the pin (see
`Bound on tag_pwr_good`_).

Speed grades
------------

The block is one hard macro for two speed grades, with ``clk`` at 8.333 ns
(120 MHz) and at 7.5 ns (133 MHz). Each level is laid out once, closed at
7.5 ns, and signed off at both periods. The macro's ports are registered or
budgeted in ns, so its timing arcs do not depend on the period, and every
layout view and timing model serves both grades.

=====================  ===========================================  ==========================
item                   shared by both grades                        per grade
=====================  ===========================================  ==========================
function               the RTL of release 1.1 with the metal-only
                       ECO of ``eco/`` (release 1.2)
layout and views       GDS, LEF, netlist, SPEF and UPF of the bank
                       and the ECO'd top
timing models          Liberty of the bank and the top at three
                       corners
pins                   the pin table (see `Pins`_)
clock period                                                        8.333 ns or 7.5 ns
mode constraints                                                    ``l2t_top_120.*.sdc`` or
                                                                    ``l2t_top_133.*.sdc``
sign-off                                                            ``l2t_bank`` and
                                                                    ``l2t_top_eco``, or
                                                                    ``l2t_bank_133`` and
                                                                    ``l2t_top_133``
bench, power and IR                                                 at the grade's period
=====================  ===========================================  ==========================

The base top, before the ECO, is signed off at 8.333 ns as ``l2t_top``.
``make`` builds the layouts under ``build/`` at 7.5 ns whatever the grade,
and ``GRADE=133`` selects only the period of the sign-off and of the
project's checks. Release 1.3 built each grade as a layout of its own, and
its commit d0673fc still rebuilds both.

What the grades share
~~~~~~~~~~~~~~~~~~~~~

Every target other than the period holds at both grades:

- the corners (slow 1.08 V 125 C, and fast for hold), 5% OCV, and 0.25 ns
  setup and 0.05 ns hold uncertainty,
- the scan shift clock at 25 MHz,
- the port budgets in ns (core ports 3.3, data-array ports 3.8, snoop port
  4.5), so the inside of every port pays the whole 0.833 ns at 7.5 ns,
- latency and throughput in cycles,
- the outline, pins, routing layers, 53% bank utilization and the channels,
- the IR-drop limit of 2% at 1.25 times the peak workload's power at the
  grade's own clock.

Layout at 7.5 ns
~~~~~~~~~~~~~~~~

The period reaches every constraint file through ``CLOCK_PERIOD``, which the
layout sets to 7.5 and each sign-off mode to its grade's period. The RTL is
locked, so the rest is physical. Release 1.3 brought the first eight rows for
its grade, and release 1.4 the last four:

======================================  ======================================================
change                                  purpose
======================================  ======================================================
lane reset trees                        Each lane's reset reaches its 548 pins through a
(``flow/common/reset_trees.tcl``)       planned tree of fanout 8, every pin at the same
                                        depth, kept from later repair. Repair had made chains
                                        of up to 57 buffers, which set the bank's worst
                                        recovery check.
SRAM read clocks                        Each SRAM's A_CLK is taken from higher in the tree
(``flow/bank/sram_clocks.tcl``)         through a buffer of its own, so that it arrives about
                                        0.35 to 0.5 ns ahead of the capture registers.
bank input budgets                      The walker inputs get 2.0 ns (least 0.1 ns), since
                                        their registers sit beside the bank, and the control
                                        and injection inputs 4.5 ns (least 0.2 ns), so hold
                                        repair adds fewer delay cells ahead of the SRAMs'
                                        write inputs. r12 gave both the west end's 4.5 ns
                                        and a least delay of 0.
bank input buffers                      Each bank input's port buffer is ``sg13g2_buf_4``. The
                                        smallest size left a scan input with 1.2 ns edges at
                                        its chain's far first flop.
``scan_en`` in the top's layout         The layout's constraints time ``scan_en`` to a 40 ns
                                        scan clock. Sign-off holds it in every mode.
top's timing on its own wires           Each post-tree stage of the top reads its constraints
                                        again once its wires are estimated or extracted, so
                                        that the ports' reference register is the mean of
                                        those wires. Read on bare cells it sat up to 0.4 ns
                                        from sign-off's.
bank clocks on extracted routes         Each bank's clock gains buffers ahead of its clock
                                        buffer until its registers, at the bank's measured
                                        mean latency, meet the top's mean at slow.
repair on extracted routes              Setup is repaired there too, with 0.3 ns of margin,
                                        and hold repair keeps the setup margin. Layout repairs
                                        outputs 0.15 ns beyond their budget for flat timing.
top pins by design                      Every pin at its place in the pin table, not where the
(``flow/top/pins.tcl``)                 pin placer put it after each layout's placement.
top reset tree                          The block reset through a planned tree of fanout 6
                                        (see `Top reset tree`_).
loss-flag set line                      The net that sets the four loss-flag copies as a
(``flow/top/detail.tcl``)               planned line of repeaters (see `Bound on
                                        tag_pwr_good`_).
room for the ECO                        The layout keeps 1.0 ns in hand on the paths from the
(``constraints/l2t_top.flow.sdc``)      guards' ``iso_q`` and ``iso_ctl_q``, which the ECO's
                                        spare-flop copies and vote then spend. The ECO is
                                        timed on the functional constraints.
======================================  ======================================================

Release 1.3's grade placed its own voted copies of the clamp enables, 40 um
apart along each guard's row. Release 1.4 takes them from the ECO in both
grades, at least 27.84 um apart.

Release 1.4 at both periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one layout of release 1.4, read by ``make path-classes`` on sign-off's
extraction at slow (release run r15, bank runs b25 and b26, ECO'd top runs
e6 and e7), in ns:

================================  ==========  ==========
path class                        8.333 ns    7.5 ns
================================  ==========  ==========
bank SRAM read                    +1.139      +0.306
bank S2 loop                      +1.454      +0.621
bank S2 stage                     +1.782      +0.949
bank SRAM write                   +1.339      +0.506
bank reset release                +5.498      +4.665
top grant loop                    +1.318      +0.485
top arbiter input                 +1.289      +0.456
top result loop                   +1.163      +0.330
guard to result FIFO              +1.714      +0.881
snoop response from bank 3        +1.847      +1.014
configuration to bank 3           +1.401      +0.568
core ports in / out               +1.829 /    +0.996 /
                                  +2.200      +1.367
snoop port in / out               +1.491 /    +0.658 /
                                  +1.965      +1.132
data-array port out               +1.735      +0.902
scan in                           +1.131      +0.298
================================  ==========  ==========

Every class loses the 0.833 ns of the period and nothing else, since the
layout is the same. Sign-off's worst setup slack is +1.120 ns at 8.333 ns
and +0.287 ns at 7.5 ns, and hold +0.109 ns at both. The power and drop of
each grade are those of its own clock (integration notes, "Current at the
taps").

Reading the period
~~~~~~~~~~~~~~~~~~

On one layout, a path of one cycle loses exactly 0.833 ns at 7.5 ns, and so
does a port path, because its outside budget is fixed in ns. The subsections
down to `IR drop at 133 MHz`_ derived the 7.5 ns bounds for release 1.3,
before its grade had a layout of its own, and keep its figures. The figures
below come from r12's layouts, read at both periods (run record "Speed grade
133 MHz"). The flow and flat timing read the kit's cell Liberty (revision
0.1.4), and sign-off reads the platform's copy (0.1.3), which reads r12's
long paths up to 0.22 ns faster. We give both where they differ, and
take the kit's as true (run record "Worst paths and the bank's timing
views"). The grade's own figures come from its release run r14 (bank b22,
top t24), read with the platform's Liberty as sign-off reads it (``make
path-classes``). Figures marked as estimates rest on the settings of the
flow, not on a layout.

Ports at 7.5 ns
~~~~~~~~~~~~~~~

The inside time of a port is the period less its outside budget and the
0.25 ns setup uncertainty. The inside path in r12 is that inside time less
the worst slack of the class in r12's sign-off of the ECO'd top (e2).

==================  =======  ===========  ===========  ===========  ============  ==============
ports               outside  inside at    inside at    r12 inside   expected at   grade
                    (ns)     8.333 (ns)   7.5 (ns)     path (ns)    7.5 (ns)      (ns)
==================  =======  ===========  ===========  ===========  ============  ==============
core in             3.3      4.78         3.95         3.86         +0.09         +0.49
core out            3.3      4.78         3.95         2.89         +1.06         +1.28
data-array out      3.8      4.28         3.45         2.41         +1.04         +0.54
snoop in            4.5      3.58         2.75         2.27         +0.48         +0.59
snoop out           4.5      3.58         2.75         1.77         +0.98         +0.77
power acknowledge   3.3      4.78         3.95         1.15         +2.80         +2.90
==================  =======  ===========  ===========  ===========  ============  ==============

At 120 MHz we required 3.5 ns inside every port. At 7.5 ns the snoop port
has 2.75 ns and the data-array port 3.45 ns, and the outside budgets are the
specification's, so the grade does not keep that floor. Each class must
instead fit its own inside time in the table. The snoop input is a register
beside the west-edge pins, and its 2.27 ns in r12 hold 1.30 ns of hold delay
cells. The core input's 3.86 ns hold about 2.5 ns of hold delay cells and
buffers, and with the kit's Liberty the same path reads -0.01 ns at 7.5 ns,
so the grade's hold repair on the inputs decides whether the core port
closes.

SRAM read at 7.5 ns
~~~~~~~~~~~~~~~~~~~

=================================================  =========  ==================
item                                               8.333 ns   7.5 ns, grade
=================================================  =========  ==================
clock period                                       8.333      7.5
setup uncertainty                                  -0.25      -0.25
clock to A_DOUT, slow corner                       -6.56      -6.56
5% OCV on it                                       -0.33      -0.33
read clock ahead of the capture clock (estimate)   0          +0.35 to +0.50
left for wire, capture setup and clock skew        1.19       0.71 to 0.86
=================================================  =========  ==================

Without the offset the read leaves 0.36 ns at 7.5 ns, about the capture
register's setup time alone (0.33 ns in r12). In r12 (b19) A_DOUT came
6.96 ns after A_CLK at the slow corner, and A_CLK arrived 0.115 ns after the
capture register's clock. The read had +0.715 ns in sign-off (+0.679 ns with
the kit's Liberty), which is -0.118 ns at 7.5 ns on the same layout. The
offset gains 0.115 ns and the advance, less whatever clock reconvergence
credit the shorter shared clock path gives up (0.041 ns in r12), so we
expect +0.31 to +0.50 ns (an estimate, +0.27 to +0.46 ns with the kit's
Liberty). The grade's read has +0.306 ns in b22, where the late read clock
of lane 1 arrives 0.257 ns before the early capture clock, and the SRAM
write from ``inj_lane[0]`` has +0.506 ns.

The offset moves the read port's clock alone, and the write port stays on
its leaf. The read port's inputs (A_ADDR, A_MEN and A_REN) lose in setup
what their hold gains. In r12 their setup had 3.81 ns at slow, which is about
2.4 ns at 7.5 ns after the offset. Their worst hold was +0.164 ns at fast
(A_ADDR[2] of lane 1), which the offset raises by its value at the fast
corner, less than at slow because the tree is faster there, so hold repair
on the read addresses has less to do. The hold of the capture registers
loses as much, from +2.19 ns at fast in r12.

S2 loop at 7.5 ns
~~~~~~~~~~~~~~~~~

===================================================  =========  =========
item                                                 8.333 ns   7.5 ns
===================================================  =========  =========
clock period                                         8.333      7.5
setup uncertainty                                    -0.25      -0.25
clock to Q and setup (estimate)                      -0.6       -0.6
5% OCV on the path                                   -0.37      -0.33
skew between lanes across the band (estimate)        -0.6       -0.6
logic and wire                                       6.5        5.72
===================================================  =========  =========

The S2 stage in r12 (b19), setup at the slow corner. Launch and capture are
the clock arrivals at the two registers, and the skew between them and the
reconvergence credit (CRPR) are in the slack:

===============================  ======  =======  =====  =====  ============  ============  ==============
path                             launch  capture  setup  CRPR   8.333 ns      7.5 ns        grade
===============================  ======  =======  =====  =====  ============  ============  ==============
loop, S3 of lane 2 through the   1.630   1.483    0.401  0.065  +1.056        +0.223        +0.621
voter and forward choice into                                   (+0.883)      (+0.050)
S3 of lane 1
S2 tag bit to the copy write     1.617   1.458    0.341  0.041  +0.926        +0.093        +0.755
enable in ``control_q``                                         (+0.734)      (-0.099)
S2 to S3                         1.575   1.475    0.359  0.041  +1.302        +0.469        +0.949
                                                                (+1.091)      (+0.258)
capture register to S3           1.655   1.475    0.350  0.065  +1.237        +0.404        +0.802
                                                                (+1.033)      (+0.200)
===============================  ======  =======  =====  =====  ============  ============  ==============

(Times in ns, with the platform's Liberty, and with the kit's in
parentheses.) The worst path of the stage is not the loop but the exact
per-copy write compare, which decides each copy's write enable in the same
cycle, and with the kit's Liberty it fails by 0.099 ns at 7.5 ns on r12's
layout. On both paths a small gate of the receiving lane drives a long net
(0.07 to 0.15 pF) in about 1 ns, twice on the loop, so the grade's setup
repair has room there. Nothing in the list of changes aims at the S2 stage
itself.

Long wires and credit loops at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wire delays of `Long wires`_ do not depend on the period. For the grant
loop, 7.5 ns less 0.25 ns uncertainty, 0.6 ns for the flops (estimate),
0.33 ns OCV and 2.72 ns of wire leaves about 3.6 ns for the round robin, the
pop and the clock-gate enable of the head register, where 120 MHz left
4.4 ns. The credit loops are counted in cycles and keep their depths. Their
wires run in the north strip directly above each bank.

In r12 (e2, slow corner) the loops across the die read:

==========================================  ======  =======  =====  ============  ============  ==============
path                                        launch  capture  CRPR   8.333 ns      7.5 ns        grade
==========================================  ======  =======  =====  ============  ============  ==============
crossbar grant, core 0's head through the   4.307   3.892    0.105  +1.135        +0.302        +0.336
arbiter above bank 3 to core 3's head                               (+0.909)      (+0.076)
result pop, FIFO 0's offer to FIFO 1's      4.307   3.942    0.164  +1.329        +0.496        +0.656
head                                                                (+1.112)      (+0.279)
snoop response, bank 3 to the first         2.675   3.838    0.105  +1.475        +0.642        +1.255
response stage                                                      (+1.415)      (+0.582)
==========================================  ======  =======  =====  ============  ============  ==============

The snoop response launches at bank 3's ``clk`` pin, and the bank's own
insertion delay (1.55 ns at slow) is inside its timing view. On the two loops
in the north strip the capture register's clock comes 0.37 to 0.42 ns before
the launch register's, of which the reconvergence credit returns 0.1 to
0.16 ns.

Bound on tag_pwr_good at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three terms of `Bound on tag_pwr_good`_ at 7.5 ns:

- Response. B + d_close <= 7.5 - 0.25 ns. In the flat timing of r12 (named
  path ``loss_to_blanking`` of bank 3, slow corner) the flag's clock pin is at
  4.32 ns and the clamp gate's output at 6.58 ns, so d_close is about
  2.26 ns and B may be up to 4.99 ns.
- Release before clear. The 16 cycles of debounce are about 18 periods, now
  135 ns.
- Reach. The wire does not depend on the period. It took 2.05 ns in r12.

B therefore stays 4.0 ns, inside the response bound with about 1.0 ns to
spare, where 120 MHz left 1.9 ns.

Clamps at 7.5 ns
~~~~~~~~~~~~~~~~

A clamp gate lies on every bank output, inside the top's share of the bank's
port budget. The bank's west outputs keep 4.5 ns for the top, so 2.75 ns stay
inside the bank. In r12 (b19) ``walk_ready`` had +0.974 ns and
``snp_rsp_data`` +1.027 ns there, which is +0.141 and +0.194 ns at 7.5 ns.
The north and south outputs keep 3.0 ns for the top and had +2.585 ns or
more.

A blanking flop that samples ``tag_iso`` as it changes has its output
path's slack to settle (see `Words caught by a closing clamp`_). Those flops
start the worst output path of each port class. In r12 (e2) that slack was
1.90 ns (core), 1.87 ns (data array) and 1.81 ns (snoop), and in the grade
(t24) 1.28 ns, 0.54 ns and 0.77 ns. This happens
once per loss, and we have not computed a failure rate for it.

Resets at 7.5 ns
~~~~~~~~~~~~~~~~

Every reset length is counted in ``clk`` cycles, because what it clears is
counted in cycles, so the counts hold and their time shrinks. A reset pulse
long enough at 120 MHz is long enough at 133 MHz.

=================================  ===============  ============  ============
figure                             count            120 MHz       133 MHz
=================================  ===============  ============  ============
block reset, least length          4 cycles         33.3 ns       30.0 ns
domain reset, RESET_CYCLES         16 cycles        133 ns        120 ns
lane release, LANE_RELEASE_CYCLES  4 cycles         33.3 ns       30.0 ns
debounce of ``tag_pwr_good``       16 cycles        133 ns        120 ns
INIT                               about 530        4.4 us        4.0 us
                                   cycles
=================================  ===============  ============  ============

Two figures are in ns. The wire from ``rst_n`` to the block's reset
synchronizer is bounded at 4.0 ns as before. The release of each lane's
registers from its synchronizer must reach every register within one cycle
(recovery). In r12 (b19) that check had +0.768 ns across a repair chain of 57
buffers in lane 1, which is -0.065 ns at 7.5 ns. The planned trees put
every pin five buffers below the lane's reset multiplexer, and the grade's
check has +4.665 ns (b22), with the trees' insertion 0.97 to 1.30 ns.

IR drop at 133 MHz
~~~~~~~~~~~~~~~~~~

The power of the peak workload is energy per cycle times the clock rate,
and leakage is below 0.01 mW, so it grows with the clock by 8.333/7.5, about
11%. Static drop follows the current. The power column is the top's with its
four banks, at the workload's power.

========================================  =========  =======  ========  =======
summed drop in % of 1.2 V, at 1.25 times  top power  VDD      VDD_TAG   VSS
the peak workload's power                 mW
========================================  =========  =======  ========  =======
r12, 120 MHz                              178.33     0.588    0.294     0.738
133 MHz (estimate)                        198.1      0.653    0.327     0.820
133 MHz, r14 (b22, t24)                   199.18     0.678    0.325     0.935
120 MHz, r16 (b29, e10), decap cells      179.55     0.574    0.305     0.707
133 MHz, r16 (b30, e11), decap cells      199.49     0.637    0.339     0.785
========================================  =========  =======  ========  =======

Both stay well inside 2%, and each level inside its 0.8% share at the
workload's power (the top's largest, VSS, 0.711% in t24). The top's VDD
and VSS drops are lower in r16 than in r15 (0.680% and 0.865% at 133 MHz).
The cause was not traced; the decap cells' supply pins, which the solver
counts as part of the grid beside the rails, are the likely one.

Power integrity
---------------

Both rails are 1.2 V, and the slow corner at which the block is timed is
1.08 V. The 120 mV between them is shared by the chip's regulation and
package, the static drop in the block and the chip grid (2% of 1.2 V, 24 mV,
at 1.25 times the peak power, see `IR drop`_), and the droop at each clock
edge. The board's share is not known to the block, so we fill every free
site of both levels with decap cells, estimate the edge droop that remains,
and give the chip the voltage that it must hold at the taps (integration
notes, "Supply at the taps"). The grids' current density is checked against
the kit's limits as well.

Decap cells
~~~~~~~~~~~

The kit has two decap cells, each a thin-oxide gate between the rails. We
measured their capacitance between VDD and VSS with the kit's device models
(``make decap-cap``): an AC analysis of each cell's transistor netlist at the
DC bias, at 1, 10 and 100 MHz, with the MOS models of the slow corner at
125 C and of the typical corner at 25 C. Leakage is the Liberty's, which the
models' DC supply current matches within 2%.

==================  ===========  ========  ===========  ===========  ============  ===========  ==========
cell                size um      gate um2  slow 1.2 V   typ 1.2 V    slow 1.08 V   leakage      leakage
                                           fF           fF           fF            slow, nW     typ, nW
==================  ===========  ========  ===========  ===========  ============  ===========  ==========
``sg13g2_decap_8``  3.36 x 3.78  2.84      33.92        35.47        33.77         0.197        0.791
``sg13g2_decap_4``  1.92 x 3.78  1.42      17.14        17.92        17.07         0.099        0.396
==================  ===========  ========  ===========  ===========  ============  ===========  ==========

That is 11.9 fF per um2 of gate at slow, and 2.67 fF per um2 of cell area
for ``sg13g2_decap_8``. The netlist holds the two transistors only, so the
well junction and the cell's wiring are left out and the figures are a lower
bound. Slow leakage is the library's, at 1.08 V. It is gate tunnelling, so
it rises with the thinner oxide of the typical models rather than with
temperature.

Decoupling in the layouts
~~~~~~~~~~~~~~~~~~~~~~~~~

Decap cells are placed in both levels before detailed routing, in every gap
of a row that one fits, and plain fill takes the narrower gaps. The router
then sees their Metal1 supply shapes. The post-route repair removes every
spacer cell before it inserts buffers, so the flow records the decap cells
first, puts back each one whose sites no repair cell has taken, and routes
the repair's nets around them. Plain fill takes the sites that the repair
left after routing, since no decap cell goes in under finished wires. The
banks' decap cells are on VDD_TAG, the only place for that rail's
decoupling, and the top's are on VDD in the strips and the west end, which
hold all of the top's rows.

=================================  ====================  ==========  ==========  =============  =============
level and region                   rail                  decap_8     decap_4     nF at slow     plain fill
                                                                                 1.2 V          um2
=================================  ====================  ==========  ==========  =============  =============
bank, around the three SRAMs       VDD_TAG               4,724       510         0.169          3,487
bank, the lanes' area              VDD_TAG               36,990      2,935       1.305          20,851
bank, all                          VDD_TAG               41,714      3,445       1.474          24,338
four banks                         VDD_TAG               166,856     13,780      5.896
top, north strip                   VDD                   42,597      1,995       1.479          14,519
top, south strip                   VDD                   23,606      214         0.804          1,522
top, west end                      VDD                   21,669      230         0.739          2,419
top, all                           VDD                   87,872      2,439       3.022          18,460
=================================  ====================  ==========  ==========  =============  =============

Decap cells take 95.8% of the bank's free area (579,142 um2) and 98.4% of
the top's (1,152,206 um2). The rest is gaps narrower than a decap cell and
the sites that the repair took: of the plain fill, runs wide enough for a
decap cell cover 724 um2 in the bank and 1,223 um2 in the top, all of it in
sites that the repair had freed after routing. At typical the bank holds
1.542 nF and the top 3.161 nF (``make decap-report``, r16).

A cell counts as around an SRAM when it lies within 50 um of the SRAM's
outline, one pitch of the bank's TopMetal1 straps, which join the SRAM's
supply pins. Utilization counts cells and SRAMs alone, without fill or
decap cells, as before.

The flow's fill stages had said that the kit's decap cells break the Metal1
spacing rule M1.b. No layout of this design shows it. Sign-off's drc, which
runs M1.b, passes both decap-filled layouts, and it also passed r15's routed
bank and top with decap cells put into every gap after routing, the top with
sign-off's routing check as well (no short). The router lays no signal wire on
Metal1 in either level (r15: none in the bank, whose signals route on Metal2
to Metal4, and none in the top, where only vias land on the cells' Metal1
pins), so a decap cell meets only the rails and its neighbours' pins, which
the cells' own spacing keeps apart. The note is replaced by the reason for
placing the cells before routing.

Charge per cycle
~~~~~~~~~~~~~~~~

Charge per cycle is each instance's power in sign-off's peak window times
the period, over 1.2 V. Energy per cycle does not depend on the clock, so
both grades draw the same charge a cycle and the current grows with the
clock.

=====================  ==========  ==================  ===========  ======  ======  ===============
level                  rail        clock tree and      other cells  SRAMs   total   at the edge,
                                   registers, pC       pC           pC      pC      rows' logic, pC
=====================  ==========  ==================  ===========  ======  ======  ===============
bank (r16)             VDD_TAG     86.4                48.5         137.9   272.8   98.6
top's own cells (r16)  VDD         105.7               49.8                 155.5   113.3
=====================  ==========  ==================  ===========  ======  ======  ===============

The figures are those of the 120 MHz runs (b29, e10); the 133 MHz runs
(b30, e11) give the same within 0.1 pC. The four banks draw 1,091 pC a cycle
on VDD_TAG, each against its own decap cells. Of the other cells, a quarter
of the bank's charge and a sixth of the top's switch within the edge.

The clock tree and registers are the cells traced from ``clk`` and
``scan_clk`` through buffers, inverters, multiplexers and clock gates (the
same cells as sign-off's clock group), and every flop.

Edge droop
~~~~~~~~~~

The droop at a clock edge is an estimate, by ``make edge-droop``, with these
assumptions:

- The clock tree and the registers draw all of their charge at the rising
  edge. Of the other cells, those one stage behind a register output switch
  within the edge and count with it, and deeper logic settles later in the
  cycle and is left out.
- An SRAM draws its whole charge at the edge at its own supply pins, under
  which no row lies. No view gives its current profile or its own array
  capacitance, so this is a bound, not a figure.
- Nothing comes from the taps during the edge, so the package's inductance
  and the chip grid are left out.
- The capacitance is the decap cells' (measured, slow corner) and the cells'
  own, counted as the wire and pin capacitance of nets that stay high through
  the edge. Wells, junctions and the SRAMs' own capacitance are in no view, so
  the capacitance is a lower bound and every droop an upper bound.
- Locally, a region of the grid charges out to a reach of
  L = sqrt(t / (R c)) within the charge time t = 0.5 ns (a leaf clock
  transition and a register's clock to output at slow), with R the sheet
  resistance of the rails and straps (technology LEF, widths and pitches from
  the DEF) and c the capacitance over the rows. A 10 um tile's droop is its
  edge charge over the capacitance within that reach.

==========================================  =============  =============  =============  =============
estimate, each grade                        bank, r15      bank, r16      top, r15       top, r16
==========================================  =============  =============  =============  =============
charge at the edge, rows' logic, pC         98.9           98.6           113.6          113.3
decap cells at slow 1.08 V, nF              0              1.467          0              3.009
cells' own capacitance, lower bound, nF     0.132          0.133          0.189          0.184
droop, whole level, mV                      747 (*)        61.6           602 (*)        35.5
droop, worst region, mV                     747 (*)        61.6           2,166 (*)      67.7 (north
                                                                                         strip, x 3,855)
droop with every SRAM's charge at once, mV  1,788 (*)      147.8 (*)
droop at the worst SRAM with the logic in   1,247 (*)      103.0
its reach, mV
==========================================  =============  =============  =============  =============

(*) Above 120 mV the linear estimate no longer holds, since the cells'
current falls as the rail drops and the chip grid supplies the rest. The
figure says only that the capacitance on the die does not hold the edge.

The bank's reach counts the top's VDD_TAG straps over the bank as well as
its own grid (0.081 ohm/sq along x and 0.261 along y), so it spans the
whole bank and its worst region is the whole bank. The top's strips and
west end each have their own reach. The figures come from ``make
edge-droop`` on r16's layouts and runs, with r15's given as the layouts
before decap cells.

Charge per cycle and droop are the same at both grades, because the energy
per cycle is. With decap cells in every free site, the rows' own logic
droops an estimated 61.6 mV at the bank, and 67.7 mV in the top's worst
region (35.5 mV over the whole top). With the static drop that leaves 45 mV
of the 120 mV to the chip on VDD_TAG and 35 mV on VDD (integration notes,
"Supply at the taps").
The SRAMs' charge, taken whole at the edge, would raise the bank's figure to
147.8 mV, more than the whole window, so the chip's power analysis must
supply the SRAMs' current through the chip grid and the banks' supply pins,
with the SRAMs' own capacitance, which the block cannot state. Before decap
cells (r15) the same estimate found no more than 0.19 nF on either level's
rail and read several hundred mV, so the cells' own capacitance alone does
not hold an edge.

Electromigration
~~~~~~~~~~~~~~~~

Sign-off writes the current of every supply segment and via, and the project
checks it (``make em-check``). The kit's DC current densities are given in
the technology LEF, and the kit's process specification ("Maximum Current
Densities") gives them for a failure rate below 0.01% in 11 years at 105 C.
The block is signed off at 125 C, so we derate them by Black's equation with
the life kept, an activation energy of 0.7 eV and a current exponent of 2,
typical of aluminium lines with tungsten vias: a factor of
exp(Ea / (n k) (1/398 K - 1/378 K)) = 0.583.

======================  ============  ============  =============
layer                   kit at 105 C  at 125 C      unit
======================  ============  ============  =============
Metal1                  1.0           0.583         mA/um
Metal2 to Metal5        2.0           1.166         mA/um
TopMetal1               15.0          8.745         mA/um
TopMetal2               16.0          9.328         mA/um
Via1 to Via4            0.4           0.233         mA a cut
TopVia1                 1.4           0.816         mA a cut
TopVia2                 10.0          5.830         mA a cut
======================  ============  ============  =============

The current checked is 1.25 times that of the 133 MHz grade's peak power,
the larger of the two grades, from the sign-off runs ``l2t_bank_133`` and
``l2t_top_133``. Each segment takes its width, and each via its cut count,
from the final layout: rails, straps, the top's taps, the bank's supply pins,
the SRAMs' pins and the via stacks under the straps. The solver joins a
rail's nodes through the nodes of cells' pins that overlap it, so a segment
from a rail to a pin, or across the rail between two pins, carries rail
current and is judged on the rail's width. A segment inside a pin keeps the
pin's width. The clock nets, the reset trees and the loss-flag set lines are
held to the same DC figures with their one-way charging current, C x 1.2 V
at 7.5 ns, on their narrowest wire and a single cut, since the kit gives no
AC rule.

=======  ==========================================  ==============  ==============
level    worst item, at 1.25 times 133 MHz            r15, ratio      r16, ratio
=======  ==========================================  ==============  ==============
bank     Metal1 rail (VSS)                            0.176           0.214
bank     Metal4, Metal5 and TopMetal1 straps          0.042           0.042
bank     via stacks (Via1 to TopVia1)                 0.026           0.027
bank     clock net, charging current                  0.120           0.118
bank     reset tree, charging current                 0.173           0.174
top      Metal1 rail or cell pin (VDD, VSS)           0.624           0.588
top      single-cut via stacks in the strips (VSS)    0.377           0.410
top      bank supply pins on TopMetal1 (VDD_TAG)      0.218           0.218
top      TopMetal2 straps (VSS)                       0.240           0.241
top      TopVia2 (VSS)                                0.192           0.192
top      taps, whole current over the strap (VSS)     0.460           0.461
top      clock net, charging current                  0.217           0.173
top      reset tree, charging current                 0.486           0.567
top      loss-flag set line, charging current         0.141           0.147
=======  ==========================================  ==============  ==============

r15's figures come from the same check on r15's layouts and 133 MHz runs.

Every ratio is below 1 with margin. The highest are the Metal1 pins and the
single-cut via stacks in the top's strips and the reset tree's widest net.

In-rush
~~~~~~~

When the board switches VDD_TAG back on, it charges the banks' decap cells
with the rest of the rail. The four banks hold 5.90 nF of decap cells at
the slow corner (6.17 nF at typical), 7.1 nC at 1.2 V. The
cells' own supply capacitance and the SRAMs' are in no view, so the rail's
total is larger, and the figure is a lower bound. While the rail ramps, the
clamps on VDD hold their enables, which keep the stack that a mid-rail input
from a bank would open turned off, so they draw no crowbar current.
