Integration notes
=================

vikingite-l2t is delivered as the hardened block ``l2t_top``, 6,000 x 1,200 um,
which contains four placements of the hardened bank ``l2t_bank``. It sits
between the four cores (north edge) and the four L2 data arrays (south edge),
with the system bus snoop port, the power board and test on the west edge.
Ports and fields are given in ``doc/interface.rst``, and the structure and
timing behind them in ``doc/spec.rst``.

Supplies
--------

=========  ======  ==========================================  ===============
supply     volts   feeds                                       switched
=========  ======  ==========================================  ===============
VDD        1.2     the top: crossbar, snoop unit, walker,      never
                   sequencer, clamps
VDD_TAG    1.2     the four banks and their twelve SRAMs       by the power
                                                               board
VSS        0       both, one net joined in metal               never
=========  ======  ==========================================  ===============

- VDD and VDD_TAG each enter at five TopMetal2 taps at x = 600, 1,800, 3,000,
  4,200 and 5,400 um, with a VSS tap beside each. The chip grid must connect
  at every tap.
- The block's own static drop is at most 1.6% of 1.2 V on each rail at the
  peak workload's power, so the chip grid must deliver the taps within the
  rest of the chip's budget.
- The block contains no power switch, no isolation cell, no level shifter and
  no retention. The board switches VDD_TAG. The block isolates the domain with
  clamps written in its RTL, and ``upf/l2t.upf`` states the supplies, the
  domains PD_TOP and PD_TAG and the isolation strategies that name those
  clamps.
- The contents of the banks are lost when VDD_TAG is off. The block
  invalidates every set itself before it serves requests again.

Power-board handshake
---------------------

===================  =====  =================================================
pin                  dir    use
===================  =====  =================================================
``tag_pwr_good``     in     VDD_TAG is within its operating range
``tag_pwr_off_req``  in     level, the board asks for a planned power-down
``tag_pwr_off_ack``  out    the domain is safe to switch off
===================  =====  =================================================

Both inputs are asynchronous and are synchronized inside the block.

Planned power-down and restore:

1. The board raises ``tag_pwr_off_req`` and holds it.
2. The block stops accepting core requests, completes those it has, writes
   back every modified line through the data-array command ports, isolates
   and resets the banks and raises ``tag_pwr_off_ack``. This takes about
   1,100 cycles without snoops and up to about 2,100 under a continuous snoop
   stream (estimates).
3. The board may switch VDD_TAG off only while ``tag_pwr_off_ack`` is high. It
   lowers ``tag_pwr_good`` when the rail leaves its range, and the block
   lowers the acknowledge.
4. The board lowers ``tag_pwr_off_req`` no later than it raises
   ``tag_pwr_good`` again. A request still high when the block returns to
   RUN starts a new power-down.
5. After ``tag_pwr_good`` has been high for 16 cycles the block resets and
   invalidates the banks and returns to RUN, about 560 cycles (4.7 us) later.

``tag_pwr_good`` must be driven from a filtered rail monitor. Any fall outside
the planned sequence is taken as an unplanned loss of the rail, such as a
latch-up: the block closes its clamps at once without a clock, drops the core
requests in flight, sets the lost-contents flag and restores the domain when
``tag_pwr_good`` returns. A short low pulse is handled the same way.

Reset
-----

- ``rst_n`` is low-active and asserts asynchronously. It must be low for at
  least 4 ``clk`` cycles with ``clk`` running. The release is synchronized
  inside the block.
- After the release the block waits for ``tag_pwr_good``, resets and
  invalidates the banks and only then opens the core ports, about 560 cycles
  after ``tag_pwr_good`` is high. ``snoop_req_ready`` rises at the third
  ``clk`` edge after ``rst_n`` rises, and until the core ports open every
  snoop is answered with the miss code.
- In test mode ``rst_n`` drives every internal reset directly.

Clocks and scan
---------------

==============  =====================  ==========================================
pin             frequency              notes
==============  =====================  ==========================================
``clk``         120 MHz                north edge, x = 3,000 um
``scan_clk``    25 MHz                 west edge; asynchronous to ``clk``
``test_mode``   static                 selects ``scan_clk``, opens the clamps,
                                       takes the resets from the ``rst_n`` pin
``scan_en``     scan                   shift enable
==============  =====================  ==========================================

- There are 20 scan chains. ``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]`` are
  bank b's four chains, and ``scan_in[19:16]`` and ``scan_out[19:16]`` the
  top's four. A bank chain holds 412 or 413 flops and a top chain 428.
- ``scan_out`` is 0 outside test mode.
- Scanning the banks needs VDD_TAG on. The test controller must hold
  ``test_mode`` high for the whole test and hold ``tag_pwr_good`` high.
- The modes are ``func``, ``func_iso`` (domain isolated) and ``scan_shift``,
  with the clocks named ``clk`` and ``scan_clk`` in the SDC.

Port timing
-----------

The budgets are the time that the chip may use outside the block, counted from
the mean clock arrival at the block's port registers. Every port of the block
has a register at its boundary.

====================================================  ===========  ===========
ports                                                 input (ns)   output (ns)
====================================================  ===========  ===========
``core<c>_req_*``, ``core<c>_rsp_*``                  3.3          3.3
``darray<b>_cmd_*``                                   none         3.8
``snoop_req_*``, ``snoop_rsp_*``                      4.5          4.5
``rst_n``, ``tag_pwr_good``, ``tag_pwr_off_req``      async        none
``tag_pwr_off_ack``                                   none         async
====================================================  ===========  ===========

The power-board pins and ``rst_n`` are asynchronous (async above).
``tag_pwr_off_ack`` comes from a register on ``clk`` and is read by the board
without a clock.

The views assume inputs driven by an ``sg13g2_buf_4`` and outputs loaded with
10 fF.

Pin edges
---------

=====  =========================================================  ============
edge   ports                                                      layer
=====  =========================================================  ============
north  ``core<c>_*`` in core order, each above its bank           Metal4
       (x = 300 + 1,420 c to 1,700 + 1,420 c); ``clk`` at 3,000
west   snoop port, power board, ``rst_n``, ``scan_clk``,          Metal3
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
south  ``darray<b>_cmd_*`` under the centre of bank b             Metal4
       (x = 1,000 + 1,420 b)
=====  =========================================================  ============

Hand-off views
--------------

=========================  ==================================================
view                       content
=========================  ==================================================
GDS                        ``l2t_top`` with the banks and SRAMs merged
LEF                        abstract of ``l2t_top``: outline, pins, obstructions
                           on Metal1 to Metal5 and TopMetal1, supply pins on
                           TopMetal2
Liberty                    one per corner: slow (1.08 V, 125 C) and fast
                           (1.32 V, -40 C for the cells, with the SRAM's fast
                           model at -55 C)
netlist                    Verilog of ``l2t_top`` and ``l2t_bank`` after
                           layout, with the SRAMs as cells
SPEF                       one per corner, for each level
SDC                        one per mode: ``func``, ``func_iso``, ``scan_shift``
UPF                        ``upf/l2t.upf``
=========================  ==================================================

The Makefile builds the views under ``build/``. They are never committed.

What the cores and the bus must do
----------------------------------

- A core must take a result in every cycle in which ``core<c>_rsp_valid`` is
  high, because the result port has no ready.
- A core should keep the ids of its outstanding requests distinct. Results
  from different banks can return in either order, and the id is the only way
  to match them.
- A core must time out a request that gets no result. After an unplanned loss
  the requests in flight are dropped and are never answered, so a timed-out id
  can be reused at once. The timeout must exceed the longest latency in RUN,
  which is a few hundred cycles when all four cores and a snoop stream load
  one bank (an estimate). We suggest 4,096 cycles.
- After an unplanned loss the lost-contents flag (SEQ_STATUS bit 3) is set. The
  tags of modified lines were lost with the rail, so the data arrays can hold
  modified data that nothing refers to any more. The system must treat the
  L2 contents as lost and clear the flag by writing 1 to it.
- The snoop port can drop ``snoop_req_ready`` for single cycles to give the
  walker and starving queues an issue slot, and during a planned power-down
  it accepts in every other cycle at most. Every accepted packet is answered
  exactly 8 cycles later, in acceptance order.

What the data array must do
---------------------------

- Take a command in every cycle in which ``darray<b>_cmd_valid`` is high,
  because the port has no ready, and perform the commands of one port in the
  order they arrive. A bank gives them in lookup order, at most one a cycle.
- On a FILL with victim dirty, write the old line back before fetching the
  new one, and fetch the new line exclusively. Perform the FILL after any bus
  request that the bank looked up before it and that memory serves.
- On an EVICT with bit 0 (supply) set, supply the line to the bus request
  that waits for it, which the snoop hit in M found. An EVICT without it
  writes the line back. It is served by that EVICT even when
  the FILL that brought the line in is still queued ahead of it.
- On a core READ, return the line as it stood at the READ's lookup.
- Hold a bus request that memory serves behind a queued write-back of the
  same line.
- A FILL does not carry the address of the line to fetch. The data array
  takes it from the core request that made the FILL, which the command's core
  field names.
