Protocol models
===============

Two Murphi models check the coherence rules of the bank and its pipeline
before the bank's state logic is trusted. ``model/l2t_protocol.m`` holds the
messages between the cores, the bank, the data array and the rest of the
system bus. ``model/l2t_pipeline.m`` holds the bank pipeline cycle by cycle,
with its forwarding, its write and repair rule and its three SRAM copies.
We check both with Rumur and compile its C output with ``-O2 -mcx16``.
``make model`` runs them outside CI, and fails on any violation, on a
deadlock and on a run longer than five minutes.

Coherence model
---------------

The model holds one set of one bank with its two ways, three lines that map
to that set, two cores and the rest of the system bus as one holder per line.
A lookup is one atomic step in lookup order, which the pipeline model
justifies. The data-array commands wait in a queue of two entries and are
performed in order, each as one step that also acts on the bus.

- Core requests: READ, READ_EXCL, WRITE, FLUSH and PROBE on any of the three
  lines. A core issues WRITE only to a line for which it holds write
  permission, which READ_EXCL gives.
- Snoops: SNP_SHARED and SNP_INVAL come from the bus holder of a line that
  wants it in S or in M, and SNP_PROBE at any time. A request waits for its
  data, either from the data array (a snoop hit in M, which gives an EVICT
  with the source bit) or from memory.
- Data array: FILL fetches the line exclusively, after writing back a dirty
  victim. READ returns the line to the core, WRITE stores the core's data, and
  EVICT writes the line back and, with the source bit, supplies it to the
  waiting bus request.
- Power sequence: a power-down request stops the cores, the flush walk takes
  one operation per way, the bank is isolated once the command queue is
  empty, and the invalidate walk runs after the rail returns. From ISOLATE to
  RUN the snoop unit answers every snoop with the miss code.

We track data with one flag per copy of a line (memory, the bus holder and
each data-array way) that says whether it holds the last written value.

.. list-table:: Coherence checks
   :header-rows: 1

   * - check
     - kind
   * - at most one owner (E or M) of a line between the bank and the bus, and
       no other valid holder beside an owner
     - invariant
   * - the last written value of every line survives in memory, at the bus
       holder or in the data array
     - invariant
   * - a bus holder in S or M holds the last written value
     - invariant
   * - a bus request that waits for the data array has its EVICT queued
     - invariant
   * - a line leaves M only with an EVICT or a FILL with victim dirty
     - assertion at each lookup
   * - READ, WRITE and EVICT reach a data-array way that holds their line, and
       a dirty victim is the line that the way holds
     - assertion in the data array
   * - a core read, a fill and a bus supply return the last written value,
       where a core read returns the line as it stood at its lookup
     - assertion in the data array
   * - an EVICT with the source bit finds a waiting bus request
     - assertion in the data array
   * - no line is valid at power-off, and no lookup runs from ISOLATE to RUN
     - assertion, and the tag state is undefined while off
   * - no state without a way forward
     - Rumur deadlock detection

A way whose FILL is still queued does not hold its line yet, and a line
whose core still has to invalidate the other holders after UPGRADE counts
as shared. ``make model`` runs the amended table entries given under
Findings, and ``make model-fault`` runs the entries as the interface states
them today, which fail.

Pipeline model
--------------

The model holds the issue slot, S0 to S5, the three copies and a sequential
reference word per set, which is the word that a bank without a pipeline
would hold. Each clock edge does the following:

- S2 takes the word of the youngest of S3, S4 and S5 with its set, or else
  votes the three captured words bitwise. It computes the next word from the
  operation tables of the interface and loads S3.
- Copy k is written when its captured word differs from the next word. After
  a forward, all three copies are written when the next word differs from the
  forwarded word and none otherwise. An invalidate writes all three.
  A repair is counted when a captured word differs from the voted word, never
  after a forward and never by an invalidate.
- The write of S3 lands on the edge that samples the read of S0. A copy that
  is written on that edge returns an undefined word, which a lookup may never
  use.
- The issue slot takes a new operation for either set or stays empty. In
  INIT only the invalidate walk issues, one set after the other, and RUN
  begins the cycle after the last one.
- The rail returns with every copy holding a word that matches no valid
  word.

We put every fault in one lane (lane 0). An injected flip changes the write data of that
lane for any write, as both injection modes can. An upset flips a stored word
of that lane while no lookup of its set is between its read and its write.
A flip in that window is left to the next lookup, which the model covers.

.. list-table:: Pipeline checks
   :header-rows: 1

   * - check
     - where
   * - the word that S2 uses (forwarded or voted) equals the reference word
     - every lookup
   * - no lookup uses an undefined word or a word from before the invalidate
       walk
     - every lookup
   * - a lookup of a set that the previous cycle's lookup wrote uses that
       lookup's word
     - every lookup
   * - a counted repair has a copy that really differs from the word used,
       once the write still in S3 has landed
     - every lookup
   * - after a write from a lookup without a forward, or from a forward that
       writes all three copies, every copy holds the written word unless the
       write was injected
     - every S3 write
   * - outside the fault lane every copy of a set with no lookup in S0 to S3
       equals the reference word
     - invariant

Results, commands and snoop responses are functions of the word that S2
uses, the operation and its tag, so the first check covers them. Only the
repaired bit depends on the copies, and the repair check covers it.

Sizes and run times
-------------------

We ran ``make model`` with four threads on the project machine. The whole
target, with the Rumur translation and the compiles, took 3 minutes.
``make model-fault`` took 55 seconds.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - l2t_protocol
     - 1 set, 2 ways, 3 lines, 2 cores, command queue of 2
     - 4,600,229
     - 29,436,734
     - 69 s
     - no error
   * - l2t_pipeline
     - 1 set, 2 ways, 2 tags, faults in lane 0
     - 261,684
     - 7,281,952
     - 36 s
     - no error
   * - l2t_pipeline, two sets
     - 2 sets, 2 ways, 2 tags, no faults, set 1 quiet
     - 458,699
     - 10,768,003
     - 56 s
     - no error

What the models leave out
-------------------------

- The coherence model takes lookups as atomic steps and leaves the pipeline
  to the pipeline model. It has no error requests and no scrub, which change
  no state, and no unplanned power loss, after which the lost-contents flag
  tells the cores that lines were lost.
- Only lines 0 and 1 are requested by the bus, and line 2 only by the cores.
  Lines 0 and 2 compete for way 0 when both ways are valid.
- The bus beyond the bank is one holder per line with the states I, S and M,
  and memory. Its own protocol is not checked.
- The command queue holds two entries, and a lookup waits while it is full.
  The bank itself never waits for the command port.
- The pipeline model has no queue, no credits and no starvation guard. The
  issue slot may take any operation in any cycle, which covers every order
  that the snoop, walker and queue priority can give.
- The pipeline model chooses the operation of a lookup when it reaches S2,
  because nothing before S2 depends on it. PROBE, an error request, SNP_PROBE
  and SCRUB leave the word as it is and are one choice.
- A pipeline run with two sets and faults was stopped after four minutes
  with more than 3.6 million states and a growing queue, and one with no
  faults and every operation on both sets after two minutes with more than
  1.2 million states. The two-set run therefore has no faults, and its second
  set takes only lookups that change no state. It checks the set compare of
  the forwarding and of the read on the write edge, and the one-set run checks
  faults, forwarding and repairs on a set with every operation.
- The one-set run drops a word in S4 or S5 once no lookup can forward it. The
  two-set run keeps them, so that a forward from the wrong set is seen.
- Flips hit a state bit of way 0 and the tag bit of way 1. The voter and the
  write rule treat every bit alike.

Seeded faults
-------------

Each model was seen to fail. ``make model-fault`` builds each variant below
from the model by changing one constant, runs it, and fails unless the
variant fails with the named violation.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - violation found
   * - pipeline_no_s5_forward
     - S2 does not forward from S5
     - lookup used an undefined or unwritten word
   * - pipeline_repair_on_forward
     - a forwarded lookup counts a repair from its captured words
     - repair counted on copies that agree
   * - pipeline_partial_write_on_forward
     - a forwarded lookup writes only the copies whose captured word differs
     - at most one lane of a settled set is wrong
   * - pipeline_s4_forward_any_set
     - S2 forwards from S4 without comparing the set (two-set run)
     - lookup saw a stale word
   * - protocol_snoop_without_evict
     - a snoop hit in M gives no EVICT
     - M line left without a write-back
   * - protocol_write_in_s
     - WRITE hit in S as the interface table states it
     - one owner and no sharer beside it
   * - protocol_excl_upgrade
     - READ_EXCL hit in S as the interface table states it
     - a bus holder has the last written value
   * - protocol_walker_source
     - walker commands with source 1, as the interface states it
     - line supplied to the bus with no request waiting

Findings
--------

The pipeline model found no violation of the planned forwarding, write,
repair and invalidate rules. A forwarded lookup leaves a flipped copy in
place and counts no repair. The next lookup of the set that reads the SRAM
repairs it, so a set looked up in every cycle keeps one wrong copy until a
gap of three cycles. For the same reason a workload that aims at one repair a
lookup must not look up one set twice within three cycles.

The coherence model found three faults in the interface tables. Each has a
counterexample in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample
     - amended entry
   * - ``model_write_in_s.txt``
     - A core gets M by READ_EXCL, a SNP_SHARED moves the line to S and
       supplies it, and the core's WRITE then hits in S and moves the line to
       M. The bus holder keeps its copy in S and never sees the write.
     - WRITE hit in S makes no change and gives no command, with status
       UPGRADE. The core asks again with READ_EXCL.
   * - ``model_excl_upgrade.txt``
     - READ_EXCL hit in S moves the line to M and leaves the invalidation of
       the other holders to the core. Before it is done, another core that
       still holds write permission writes the line, and the bus holder keeps
       an old copy.
     - READ_EXCL hit in S moves the line to M with a FILL of the same way
       (victim dirty 0) and status UPGRADE. The exclusive fetch removes the
       other holders before any later write to the data array.
   * - ``model_walker_source.txt``
     - The flush walk's EVICT has the source bit set, which tells the data
       array to supply the line to the bus when no bus request waits for it.
     - Walker commands have source 0. The source bit means a supply to the
       bus, given only by a snoop hit in M.

The data-array FILL names a set and a way but not the line to fetch. The
model assumes that the data array learns the new line's address with the
FILL, from the requesting core's request. The interface does not yet say how.

Decisions
---------

The interface leaves the bus beyond the bank open, so we had to fix the
following rules to write the coherence model. They belong in the specification with the amended
entries.

- The interface states that a snoop after a fill acts on the installed state
  and that its EVICT follows the FILL. The model adds that a FILL fetches its
  line exclusively, after any bus request that the bank looked up before it
  and that memory serves, and that a bus request which found the line in M
  waits for the bank's EVICT even while the FILL is still queued.
- A bus request that memory serves waits behind a queued write-back of the
  same line.
- A core READ returns the line as it stood at its lookup, even when a later
  snoop has taken the line before the data array performs the READ.
- RUN may begin in the cycle after the invalidate walk issues its last
  operation, because forwarding serves a lookup of a set whose invalidate is
  still in the pipeline.
