Interface
=========

vikingite-l2t is seen from outside through four core ports, one snoop port, four
data-array command ports, the power-board handshake, clock, reset and scan. Every
port is synchronous to ``clk`` except ``rst_n``, ``tag_pwr_good``,
``tag_pwr_off_req`` and the scan pins. All fields below are given with bit 0 as
the least significant bit.

Encodings used throughout
-------------------------

.. list-table:: MESI state
   :header-rows: 1

   * - code
     - state
   * - 0
     - I (invalid)
   * - 1
     - S (shared, clean)
   * - 2
     - E (exclusive, clean)
   * - 3
     - M (modified)

The cacheable space is 2 GB of byte address. A line is 64 bytes, so the line
address is byte address bits 30:6 (25 bits). Within the line address, bits 1:0
select the bank, bits 10:2 the set and bits 24:11 the tag.

One SRAM word holds one set: way 0 in bits 15:0 and way 1 in bits 31:16. Each
way is ``{tag[13:0], state[1:0]}``, with the state in the two low bits. The
all-zero word is a set with both ways invalid.

Ports of l2t_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - functional clock, 120 MHz (133 MHz in the 133 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - west
     - block reset, low active, asynchronous assertion
   * - ``core<c>_req_valid``
     - in
     - 1
     - north
     - core c request valid, c = 0..3
   * - ``core<c>_req_ready``
     - out
     - 1
     - north
     - core c input buffer can take a request (registered)
   * - ``core<c>_req_data``
     - in
     - 48
     - north
     - core request, see below
   * - ``core<c>_rsp_valid``
     - out
     - 1
     - north
     - result valid; there is no ready, the core always takes it
   * - ``core<c>_rsp_data``
     - out
     - 12
     - north
     - result, see below
   * - ``snoop_req_valid``
     - in
     - 1
     - west
     - snoop or configuration packet valid
   * - ``snoop_req_ready``
     - out
     - 1
     - west
     - snoop unit takes a packet (registered)
   * - ``snoop_req_data``
     - in
     - 44
     - west
     - packet, see below
   * - ``snoop_rsp_valid``
     - out
     - 1
     - west
     - response valid, exactly ``SNOOP_LATENCY`` cycles after acceptance
   * - ``snoop_rsp_data``
     - out
     - 8
     - west
     - response code, see below
   * - ``darray<b>_cmd_valid``
     - out
     - 1
     - south
     - data-array command valid for bank b, b = 0..3
   * - ``darray<b>_cmd_data``
     - out
     - 16
     - south
     - data-array command, see below
   * - ``tag_pwr_good``
     - in
     - 1
     - west
     - VDD_TAG is up (asynchronous)
   * - ``tag_pwr_off_req``
     - in
     - 1
     - west
     - board asks for a planned power-down (asynchronous, level)
   * - ``tag_pwr_off_ack``
     - out
     - 1
     - west
     - domain is off-safe; the board may switch VDD_TAG off
   * - ``scan_clk``
     - in
     - 1
     - west
     - 25 MHz scan shift clock
   * - ``test_mode``
     - in
     - 1
     - west
     - selects ``scan_clk``, bypasses reset synchronizers, opens clamps
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - west
     - chain inputs; bits 4b+3:4b are bank b's, bits 19:16 the top's
   * - ``scan_out``
     - out
     - 20
     - west
     - chain outputs, same numbering

A transfer on a valid/ready port happens in a cycle in which both are high.
``core<c>_req_ready`` and ``snoop_req_ready`` are low while ``rst_n`` is low and
in the cycle after it is released.

Core request (``core<c>_req_data``, 48 bits)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 47:45
     - op
     - 0 READ, 1 READ_EXCL, 2 WRITE, 3 FLUSH, 4 PROBE; 5 to 7 reserved
   * - 44:41
     - id
     - transaction id, returned with the result
   * - 40:31
     - high address
     - byte address bits 40:31; must be zero (outside the cacheable space otherwise)
   * - 30:6
     - line address
     - byte address bits 30:6
   * - 5:0
     - offset
     - byte offset; must be zero, requests are line aligned

A request with a reserved op, a non-zero high address or a non-zero offset is
an error request. It is queued and issued like any other, reads its set (and
repairs it like any lookup), changes no state, gives no data-array command and
returns status ERROR.

Result (``core<c>_rsp_data``, 12 bits)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 11:8
     - id
     - the request's transaction id
   * - 7:6
     - status
     - 0 MISS, 1 HIT, 2 UPGRADE, 3 ERROR
   * - 5
     - way
     - hit way, or the allocated way on a miss that allocates; 0 otherwise
   * - 4:3
     - prior state
     - state of that way before the lookup (I on a miss)
   * - 2:1
     - new state
     - state of that way after the lookup
   * - 0
     - repaired
     - a copy disagreed with the voted word and was rewritten

Core operations
---------------

The hit way is the way whose tag equals the request tag and whose state is not
I. On a miss that allocates, the victim is the first invalid way (way 0 before
way 1); with both ways valid it is the way given by the request's tag bit 0. The
victim's tag is replaced at once by the request tag.

.. list-table::
   :header-rows: 1

   * - op
     - miss
     - hit in S
     - hit in E
     - hit in M
   * - READ
     - allocate in E, FILL, status MISS
     - S, READ, HIT
     - E, READ, HIT
     - M, READ, HIT
   * - READ_EXCL
     - allocate in M, FILL, status MISS
     - M, FILL, UPGRADE
     - M, READ, HIT
     - M, READ, HIT
   * - WRITE
     - no change, no command, MISS
     - no change, no command, UPGRADE
     - M, WRITE, HIT
     - M, WRITE, HIT
   * - FLUSH
     - no change, no command, MISS
     - I, no command, HIT
     - I, no command, HIT
     - I, EVICT, HIT
   * - PROBE
     - no change, no command, MISS
     - no change, no command, HIT
     - no change, no command, HIT
     - no change, no command, HIT

UPGRADE tells the core that the line was shared. After a READ_EXCL the bank
holds the line in M and gives a FILL of the hit way, with victim dirty 0, so the
data array fetches the line exclusively and the other bus holders are
invalidated before any later write to it. A WRITE to a line in S changes
nothing: the core must own the line first. The FILL of a miss whose victim was
in M has its victim-dirty bit set, so the data array writes the old line back
before it fetches the new one. A FILL fetches the line of the core request that
made it, whose address the data array takes from that core.

Snoop port packet (``snoop_req_data``, 44 bits)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 43:42
     - kind
     - 0 snoop, 1 configuration write, 2 configuration read, 3 reserved

For a snoop:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 41:40
     - op
     - 0 SNP_SHARED, 1 SNP_INVAL, 2 SNP_PROBE, 3 reserved
   * - 39:31
     - high address
     - byte address bits 39:31; must be zero
   * - 30:6
     - line address
     - byte address bits 30:6
   * - 5:0
     - offset
     - must be zero

For a configuration packet:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 41:16
     - reserved
     - must be zero
   * - 15:8
     - address
     - register address
   * - 7:0
     - data
     - write data; must be zero in a read

A packet of kind 3, a snoop with op 3, or any packet with a reserved or
must-be-zero bit set (a snoop's high address or offset, a read's data) is
invalid. It goes to no bank and no register, and its response is ERROR.

Snoop operations
----------------

.. list-table::
   :header-rows: 1

   * - op
     - miss
     - hit in S
     - hit in E
     - hit in M
   * - SNP_SHARED
     - no change
     - S
     - S
     - S, EVICT
   * - SNP_INVAL
     - no change
     - I
     - I
     - I, EVICT
   * - SNP_PROBE
     - no change
     - no change
     - no change
     - no change

A snoop never allocates. The EVICT command of a snoop hit in M has its supply
bit set, which tells the data array to supply the line to the bus.

Snoop response (``snoop_rsp_data``, 8 bits)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7
     - error
     - invalid packet; all other bits are zero
   * - 6
     - repaired
     - a copy disagreed with the voted word and was rewritten
   * - 5
     - dirty
     - the line was in M and an EVICT command was given
   * - 4
     - way
     - hit way; 0 on a miss
   * - 3:2
     - new state
     - state after the snoop
   * - 1:0
     - prior state
     - state before the snoop (I on a miss)

A miss answers 0x00, or 0x40 when its lookup repaired a copy. The local and
clamped miss code is 0x00. A configuration write answers 0x00 and a
configuration read answers the register's value. Every packet is answered
exactly ``SNOOP_LATENCY`` = 8 cycles after the cycle in which it was accepted,
in acceptance order. From ISOLATE until RUN the snoop unit answers every
snoop with the miss code without a lookup.

Data-array command (``darray<b>_cmd_data``, 16 bits)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 15:14
     - cmd
     - 0 READ, 1 WRITE, 2 EVICT, 3 FILL
   * - 13
     - way
     - the way
   * - 12:4
     - set
     - the set
   * - 3:2
     - core
     - requesting core; 0 for snoop and walker commands
   * - 1
     - victim dirty
     - FILL only: write the old line back first
   * - 0
     - supply
     - 1 only on the EVICT of a snoop hit in M: the line goes to the bus

The data array keeps the line address of each line it holds, so a command names
only the set and way. Commands of one bank leave in the order of the lookups
that made them, at most one a cycle.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - SEQ_STATUS
     - RO, RW1C
     - 2:0 sequencer state (RO); 3 lost contents (write 1 to clear); 4 synchronized tag_pwr_good (RO)
   * - 0x01
     - SCRUB_CTRL
     - RW
     - 0 scrub enable
   * - 0x02
     - INJ_CTRL
     - RW
     - 3:0 bank mask; 5:4 lane (3 is none); 6 every write (else once); 7 armed
   * - 0x03
     - INJ_BIT
     - RW
     - 4:0 bit of the SRAM word to flip
   * - 0x04
     - BANK_STATUS
     - RO
     - 3:0 sticky upset flag of banks 0..3; 7:4 core idle of banks 0..3
   * - 0x10 + 2b
     - REPAIR_LO_b
     - RO
     - repair count of bank b, bits 7:0
   * - 0x11 + 2b
     - REPAIR_HI_b
     - RO
     - repair count of bank b, bits 15:8

Unmapped addresses read 0 and ignore writes. Bits that the table does not list
read 0 and ignore writes. Every writable field resets to 0. The repair count is
16 bits and saturates at 0xFFFF.

Sequencer states, as read in SEQ_STATUS: 0 RUN, 1 DRAIN, 2 FLUSH, 3 ISOLATE,
4 OFF, 5 WAIT_GOOD, 6 RESET, 7 INIT.

Ports of l2t_bank
-----------------

``QUEUE_DEPTH`` and the field widths are constants of the package ``l2t_pkg``,
so the bank is instantiated without parameters. ``QUEUE_DEPTH`` is 7,
``STARVE_LIMIT`` 16 cycles and ``SCRUB_GUARD`` 1,024 cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - gated domain clock; bank reset from the sequencer
   * - ``req_valid``, ``req_data``
     - in
     - 1, 33
     - core request: ``{error, op[2:0], core[1:0], id[3:0], tag[13:0], set[8:0]}``
   * - ``req_credit``
     - out
     - 1
     - one pulse for each core request that the bank issues
   * - ``snp_valid``, ``snp_data``
     - in
     - 1, 25
     - snoop: ``{op[1:0], tag[13:0], set[8:0]}``
   * - ``walk_valid``, ``walk_op``, ``walk_way``, ``walk_set``
     - in
     - 1, 2, 1, 9
     - walker operation: 0 INVALIDATE, 1 FLUSH, 2 SCRUB
   * - ``tag_wr_hold``
     - in
     - 1
     - blocks every SRAM write
   * - ``rsp_credit``
     - in
     - 1
     - one pulse for each result that a core port takes from this bank
   * - ``inj_enable``, ``inj_lane``, ``inj_bit``, ``inj_every``
     - in
     - 1, 2, 5, 1
     - error injection settings for this bank
   * - ``stat_clear``
     - in
     - 1
     - clears the repair count and upset flag
   * - ``walk_ready``
     - out
     - 1
     - every lane is out of reset
   * - ``stat_repair_count``, ``stat_upset``, ``stat_core_idle``
     - out
     - 16, 1, 1
     - status
   * - ``rsp_valid``, ``rsp_core``, ``rsp_data``
     - out
     - 1, 2, 12
     - result of a core request
   * - ``snp_rsp_valid``, ``snp_rsp_data``
     - out
     - 1, 8
     - snoop response
   * - ``dcmd_valid``, ``dcmd_data``
     - out
     - 1, 16
     - data-array command
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 4
     - test
   * - ``scan_out``
     - out
     - 4
     - test

A bank takes a snoop in every cycle in which ``snp_valid`` is high. It takes the
walker's operation in a cycle with ``walk_valid`` high and ``snp_valid`` low.
Otherwise it issues its queue head, if it holds a result credit. The outputs of
an operation issued in cycle 0 are valid in cycle 4.

Where requests meet
-------------------

A bank performs its operations one at a time in issue order. Every lookup
sees the writes of every operation issued before it, repairs included, and the
writes still in flight reach it by forwarding. In one cycle a snoop issues
first, then a walker operation, then the queue head.

- Same set back to back. A lookup of a set issued one, two or three cycles
  after another lookup of that set sees the first one's write, repairs
  included. Any gap between same-set lookups is allowed.
- A snoop against a queued core request to the same line. The snoop issues in
  the cycle it reaches the bank, ahead of the queue, and the core request sees
  the snoop's result when it issues later. A core request and a snoop that
  reach the bank in the same cycle meet the same way.
- A fill against a snoop. A miss that allocates installs its tag and state at
  its lookup and gives FILL. A snoop that issues later sees the installed
  state and acts on it. The data array performs the snoop's EVICT after the
  FILL, because the commands of a bank leave in lookup order.
- Two cores on one bank. The arbiter above the bank grants one core a cycle in
  round-robin order, so the order between cores is free. The requests of one
  core to one bank issue, and their results leave, in that core's order.
- Results of one core from two banks may leave in either order.
- Packets on the snoop port are answered in acceptance order, each exactly
  ``SNOOP_LATENCY`` cycles after it was accepted.
- Configuration writes against traffic. A write takes effect for lookups
  issued after it reaches the bank. Which lookups in flight see it is free. A
  read of a bank's status may or may not count repairs still in flight.
- The walker against traffic. Walker operations take the issue slot between
  snoops and the queue head. A lookup of a set issued after a walker operation
  on that set sees its write.
- Commands on different data-array ports are not ordered against each other.
