Bench: expected commands lost in sign-off's simulator
=====================================================

The first runs of the testbench in the simulator that sign-off uses failed
every run at the first data-array command:

::

   ERROR [cycle 632] bank 0: command 0xc000, expected 0xc080 (op accepted at 631)

The same bench passed the workload in the four-state simulator, so the
design was not the first suspect. A trace of the expectation queue of bank 0
showed that each push left the queue with one entry. A ten-line module that
pushes onto an element of a fixed-size array of queues reproduced it in that
simulator (5.046), with packed and unpacked structures alike; an associative
array of queues kept every entry. The bench's arrays of queues are now
associative.

With the queues mended, the remaining failures were the bench's own: the
reference model still had the first tables for WRITE and READ_EXCL in S and
for the supply bit, which the message model had amended; a request taken in
the first RUN cycle was flagged because the bench learns the state only
through an eight-cycle status read; a sub-cycle glitch was followed by a poll
that still saw RUN; and the snoop-stream run asked for a new set from one-set
ranges, which its own set rule never allows. After those fixes all ten runs
pass in sign-off's bench check (72 s with the build), and 26 of 30 general
and at least 14 of 20 control mutants are caught once the disarmed injection
keeps a lane selected and the loss runs write a read-only register.

.. list-table::
   :header-rows: 1

   * - commit
     - bench runs passing
     - mutants (all, control)
     - coverage
   * - 15dae07
     - 0 of 10
     - not run
     - not run
   * - 8d36c09
     - 10 of 10
     - 24 of 30 (80%), passed
     - passed
   * - bdaf137
     - 10 of 10
     - passed both
     - passed

Survivors that no short test reaches: a lane's status register stuck (the
vote masks one lane by design), the command-register busy term (FLUSH ends
one cycle earlier with no visible effect), the control clamp of one bank
(bank outputs are never unknown in RTL simulation), and three arbiter and
core-port round-robin bits whose effect is an order that the bench leaves
free.
