Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: areas and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each row below is a fault shown by a
failing case, with the fix now in the specification and the run that covers
it. Rows R15 to R19 were found by a second review of the fixed plan, and
rows R20 to R23 by the protocol models and R24 by the power-cycle simulation
on the placed netlist. Rows R25 to R28 were found by a review of the change
that gave each bank a guard of its own, with copies of the loss flag and of
the clamp-enable registers beside its clamps and ``walk_ready`` registered
there (specification, "Guards"). Rows R29 to R31 were found by a review of
the release 1.2 ECO that votes the guards' clamp enables on spare cells
(specification, "Spare cells" and "Voted clamp enables"). That review also
worked through single upsets of each copy in every sequencer state, upsets in
consecutive cycles, reset and isolation in mid-traffic, test mode and the
isolated mode's case analysis, and the timing of the vote, and found them
sound. Rows R32 to R34, and the severity of R27, come from the upsets of
every guard register and blanking flop in every sequencer state
(specification, "Upsets in the guards"). Rows G1 to G4 were found by a
review of the plan of the 133 MHz speed grade (specification, "Speed
grades"), which worked the path classes at 7.5 ns from release 1.2's
layouts, rows H1 to H5 by a review of the plan of one macro for both
grades (specification, "Speed grades"), and rows P1 to P8 by a review of the
plan for power integrity (specification, "Power integrity"), which
recomputed the charge per cycle from r15's per-instance power, measured the
decap cells with the kit's device models, counted the free sites of the
final bank and read the flow's repair stages.

Checked and found sound: the address map and the 256 KB sum; forwarding from
S3, S4 and S5; the snoop latency count; the bank area at 1,400 x 960 um and the
die stack; the gap for the command pins; the SRAM read budget; the I/O
budgets; the IR split; the Metal5 straps across the SRAMs' Metal4 supply
pins; the pin counts on every edge. The review of the power-integrity plan
found sound the charge per cycle (272 pC a bank at either grade, 155 pC for
the top's cells) and the SRAMs' share of it; the decap cells' sizes and gate
areas; the current densities against the technology LEF; VDD_TAG's
decoupling in the banks alone; the clamps on a ramping VDD_TAG, which draw no
crowbar current; the in-rush charge of about 7.4 nC for four banks; and that
decap cells count in neither utilization, activity coverage, the netlist
runs nor the LVS netlist.

Runs are named as the testbench names them (``+test=NAME``). A row is open
while its run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - The bank resets were asserted whenever the domain was not in INIT or
       RUN. DRAIN then cleared accepted requests, whose results never
       returned, and FLUSH walked banks held in reset, so ``walk_ready``
       stayed low or write-backs were lost.
     - serious
     - Bank resets are asserted only from ISOLATE (after the clamps) through
       OFF, WAIT_GOOD and RESET.
     - ``powerdown``: planned power-down in mid-traffic; every accepted
       core request gets its result, every M line its write-back, and the
       acknowledge rises.
     - covered
   * - R2
     - ``walk_ready`` was clamped through INIT. With an AND clamp the
       invalidate walk never started and RUN was never reached. With an OR
       clamp the first sets were walked while the lanes were still in reset
       and kept arbitrary words.
     - serious
     - A second clamp enable, ``tag_iso_ctl``, for ``walk_ready`` and the
       status only, released in INIT after the lane synchronizers have let
       go. ``walk_ready`` is low while any lane is in reset.
     - Power-cycle simulation on the final netlist (four states, every flop
       and SRAM output unknown through the off period): the walk completes,
       RUN is reached, and snoops to sets 0, 1 and 511 answer miss.
       ``powerdown`` checks the same on RTL.
     - covered (``make power-cycle-netlist`` on the routed netlists)
   * - R3
     - A four-entry result FIFO against the six-cycle credit loop allowed 4
       issues in 6 cycles, 67% a bank. Counting "not full" instead let four
       results in flight overflow it.
     - serious
     - Eight-entry result FIFO per bank and a result-credit counter in the
       bank, returned on each pop. The loop is 7 cycles.
     - ``workload`` (``lookup_rate_pct``) and ``resultport``. Core 0 offers
       a request every cycle, three of four to bank 0 and the fourth to banks
       1 to 3 in turn, and snoops on banks 1 to 3 delay some of those
       lookups, so results of two or more banks wait at core 0's port in
       about a quarter of the cycles. Bank 0 gives core 0 a result in 75.00%
       of the cycles, against a bound of 74.62% (99.5% of the 75% offered),
       every result matches the model, and the port never idles while a
       result waits. With RESULT_FIFO_DEPTH at 4 the run fails at 54.70%, and
       with a four-entry FIFO against eight credits it fails with wrong
       results. No FIFO reached eight entries in any run, so the credit
       counter's stop at 8 is not exercised, and the run does not tell a
       FIFO of 7 from one of 8.
     - covered
   * - R4
     - With ``req_ready`` from an S3 register, transfers in flight were not
       counted. With the queue at 7 and one transfer arriving, a second one
       followed and the 8-entry queue reached 9.
     - serious
     - Queue credits held by the arbiter above each bank and returned by the
       bank per issued request. The 4-cycle loop is covered by QUEUE_DEPTH.
     - ``fifo`` with all four cores on one bank, and ``make queue-depths``,
       which runs it again with QUEUE_DEPTH at 4, 8 and 12; the bank's
       queue-overflow assertion. These runs found that the guard of unused
       pointer codes truncated the depth to 0 at a power of two, which is
       fixed. A copy of the lane with the old guard fails the run at 8.
     - covered
   * - R5
     - In scan shift the reset synchronizers, the sequencer and the lane
       synchronizers are on chains, so shifted zeros reset whole banks and
       corrupt the chains, and shifted bits open the SRAM write enables.
     - serious
     - In test mode every synchronized reset and bank ``rst_n`` follows the
       ``rst_n`` pin, and the SRAM wrapper holds A_MEN and B_MEN low while
       ``scan_en`` is high.
     - Scan shift simulation through every chain on the final netlists, with
       alternating and walking patterns.
     - covered (``make netlist-scan-top``, 20 chains)
   * - R6
     - DRAIN waited for every bank's pipeline to empty, but snoops keep
       arriving, so the acknowledge never rose. Answering miss from DRAIN on
       gave wrong answers for lines still in M.
     - serious
     - DRAIN waits for core work only. Snoops reach the banks through DRAIN
       and FLUSH, and the snoop unit answers miss from ISOLATE on.
     - ``powerdown`` under a snoop stream: the acknowledge rises, and every
       snoop during DRAIN and FLUSH answers as the reference model does.
     - covered
   * - R7
     - The flush walk took one operation per set. A set with both ways in M
       needs two write-backs and the command port carries one a cycle, so one
       dirty line was lost.
     - serious
     - One flush operation per way, 1,024 a bank.
     - ``powerdown`` with every set of every bank holding two M ways: 1,024
       write-backs a bank, each matched to the reference model.
     - covered
   * - R8
     - The invalidate walk used the compare-based write rule. With every word
       unknown after the off period the write enable was unknown and every
       word stayed unknown, and in silicon each restore logged about 1,000
       false repairs.
     - serious
     - Invalidate operations write all three copies unconditionally and count
       no repair. The repair count and upset flag are cleared at the end of
       INIT.
     - Power-cycle simulation on the final netlist: no block output unknown,
       snoop responses after restore match the model, repair count zero
       after INIT.
     - covered (``make power-cycle-netlist`` on the routed netlists)
   * - R9
     - Injection could be armed in one bank only, but the peak workload needs
       a repair per lookup in every bank. Three banks would miss about 15 mW
       of writes, about 10% of the VDD_TAG power that the IR check uses.
     - serious
     - Injection can be armed in any set of the four banks at once, and the
       peak workload arms all four.
     - ``workload``: a repair per lookup in each bank, read through
       configuration packets. The IR check uses the workload's activity.
     - covered
   * - R10
     - Snoops had absolute priority, so a snoop stream to one bank starved
       that bank's queue and the walker.
     - minor
     - The snoop unit leaves snoop-free cycles while the walker asks for a
       slot or a queue head has waited STARVE_LIMIT cycles.
     - ``snoopstream``: 10,000 cycles of snoops to bank 0; scrub and queued
       core requests progress, and snoops keep their fixed latency.
     - covered
   * - R11
     - The plan put the binding SRAM hold at the fast corner. The Liberty
       gives up to 1.38 ns (address) and about 1 ns (B_DIN) at slow and at
       most 0.64 ns at fast.
     - minor
     - Hold is repaired at both corners, with delay cells on the SRAM inputs.
     - Sign-off hold slack at slow and fast on the routed bank.
     - covered
   * - R12
     - Long wires were bounded at 5.7 mm, but the crossbar grant loop and the
       result pop loop are about 8.5 mm and the snoop response from bank 3
       about 7 mm.
     - minor
     - The budgets name these paths, about 2.8 ns of wire at slow. The
       arbiters move toward the middle of the north strip if they do not
       close.
     - Routed top timing at slow; flat timing across the hierarchy.
     - covered
   * - R13
     - A fall of ``tag_pwr_good`` in any state also fired in OFF, when the
       board switches the rail after a planned power-down, so the
       lost-contents flag could not tell a latch-up from a plan.
     - minor
     - A fall in OFF, or while the domain holds no contents (from a planned
       power-down or the block reset until RESET), sets no flag.
     - ``powerdown`` (flag stays clear) against ``loss`` in RUN,
       DRAIN, FLUSH and INIT (flag set, no block output unknown).
     - covered
   * - R14
     - The core buffers serve their heads in order, so under uniform random
       traffic at saturation head-of-line blocking holds the crossbar near
       65%.
     - minor
     - None. The throughput requirement is per bank for traffic that offers
       every bank a request each cycle, and the specification states both
       figures.
     - ``workload`` (``lookup_rate_pct``) and ``uniform``
       (``uniform_lookup_rate_pct``).
     - covered
   * - R15
     - DRAIN ended when the banks were idle and the FIFOs empty. A request
       granted by an arbiter in the last RUN cycle was then still on its way
       to the bank, and it issued after its set had been flushed.
     - serious
     - DRAIN also waits until every arbiter holds all its queue credits,
       every core input buffer is empty, and all conditions have held for 8
       cycles.
     - ``powerdown`` in mid-traffic, and its last case: one request from
       each core to an idle bank at 3, 2, 1 and 0 cycles before the first
       DRAIN cycle, so that one is accepted in the last RUN cycle and one is
       refused. Each accepted request is answered as the model says before
       the flush walk's first write-back, and the run fails unless the
       request in the last RUN cycle was seen. Against a copy of the
       sequencer with the old DRAIN condition the case fails: a modified
       line gets no write-back.
     - covered
   * - R16
     - With the arbiters stopped outside RUN, a request left in a core input
       buffer at DRAIN was stranded. After an unplanned loss such a request
       was answered after the core had timed it out and reused its id.
     - serious
     - In DRAIN the core ports stop accepting but the arbiters keep serving
       the input buffers. After a loss the input buffers are cleared with the
       result FIFOs and the credits.
     - ``loss`` in DRAIN with requests buffered; no result arrives for
       a request lost to the loss.
     - covered
   * - R17
     - A low pulse on ``tag_pwr_good`` shorter than the synchronizer saw
       closed the clamps asynchronously while the sequencer stayed in RUN,
       so the block stopped answering.
     - serious
     - The fall sets a sticky loss flag that holds both clamps, is
       synchronized, always forces the move to OFF and is cleared only in
       RESET.
     - ``loss``: a pulse of a few nanoseconds between clock edges in
       RUN, followed by a full restore.
     - covered
   * - R18
     - A clamp that closes near a ``clk`` edge lets the register behind it
       capture a word with some bits clamped and some not, which could leave
       the block as a wrong snoop answer or data-array command.
     - serious
     - Snoop response and command paths have a second register stage and one
       flop that samples ``tag_iso`` and blanks the whole word as it leaves.
       Core results are blanked at the core port output register, with the
       FIFO as first stage, and no FIFO is popped while that flop is set. The
       snoop response uses its eighth cycle, and its latency is exactly 8.
     - ``loss`` (every response after a loss is the bank's or the miss
       code), the snoop latency figure, and ``make torn-capture``. There the
       clamp and the port stages of the command and snoop paths are
       synthesized alone and simulated with slow and fast SDF, while
       ``tag_iso`` closes and opens the clamp at 834 moments 10 ps apart
       across a period. The first stage sampled inside its setup and hold
       window at 9 to 33 of the closing moments and captured mixed words at 5
       to 22 of them, and every word at the ports was the bank's whole or
       blanked. The netlists are not placed, so wire and clock-tree delays
       are left out. Opening the clamp is not covered by the blanking flop.
       It is safe because ``tag_iso`` falls only from a sequencer register
       while the bank has nothing in flight.
     - covered (unplaced netlists)
   * - R19
     - A clock-gated lane register keeps an upset while its gate is closed,
       until a second upset in another lane defeats the vote.
     - serious
     - A gated lane register's clock also opens when its own value differs
       from the vote, and it reloads the voted value.
     - ``make upset-reload``: two banks run the same random traffic in
       lockstep. Each of the 15 gated registers of a lane is upset in one
       lane while its gate is closed, and three cycles later in another lane
       with the same bits. All 480 upsets were reloaded with the vote at the
       next edge and no output differed from the other bank. The same flip
       in two lanes at once changed the outputs in 5 of 5 cases, which is the
       limit of triple redundancy. With a lane register that loads only on a
       load, 480 upsets stayed and the outputs differed.
     - covered
   * - R20
     - (coherence model) A core gets M by READ_EXCL, a SNP_SHARED takes the
       line to S, and the core's WRITE then hits in S and takes the line to M
       by the interface's table. The bus holder keeps its S copy and never
       sees the write.
     - serious
     - WRITE hit in S makes no change, gives no command and answers UPGRADE.
       The core asks again with READ_EXCL.
     - ``make model`` and ``make model-fault``; ``cases`` plays the same
       sequence (READ_EXCL, SNP_SHARED, WRITE) at gaps of one to four cycles.
     - covered
   * - R21
     - (coherence model) READ_EXCL hit in S takes the line to M and leaves
       the invalidation of the other holders to the core. Another core that
       still holds write permission writes the line first, and a bus holder
       keeps an old copy.
     - serious
     - READ_EXCL hit in S takes the line to M with a FILL of the same way
       (victim dirty 0) and answers UPGRADE, so the exclusive fetch removes
       the other holders.
     - ``make model`` and ``make model-fault``; ``forward`` checks the FILL
       and UPGRADE of a READ_EXCL that hits a shared line.
     - covered
   * - R22
     - (coherence model) The flush walk's EVICT carries source 1, which asks
       the data array to supply the line to a bus request that does not
       exist.
     - serious
     - Bit 0 of a command (supply) is set only on the EVICT of a snoop hit in
       M, so walker commands carry 0.
     - ``make model`` and ``make model-fault``; ``powerdown`` takes a flush
       walk's EVICT only with the supply bit clear.
     - covered
   * - R23
     - A FILL names a set and a way but not the line to fetch, and the data
       array holds no address for a line it has not fetched yet, so it
       cannot perform the FILL.
     - serious
     - The data array takes the line address from the core request that
       made the FILL, named by the command's core field.
     - Nothing in this block; the data array's own tests.
     - fixed in the interface
   * - R24
     - In the power-cycle simulation on the placed netlist, ``scan_out``
       goes unknown in functional mode, because a chain ends in a register
       that may have no reset.
     - serious
     - Every ``scan_out`` bit is ANDed with ``test_mode`` at the pin, so it
       is 0 outside test mode.
     - Power-cycle simulation on the final netlist; the four-state
       simulation in which no control output is unknown after reset.
     - covered (``make power-cycle-netlist`` and ``make xprop-netlist``)
   * - R25
     - One bank's loss-flag copy is set alone (an upset, or a short fall of
       ``tag_pwr_good`` that reaches one copy only) while a snoop that hits a
       line in M of another bank is in flight. The snoop unit blanks the
       response to a miss, but that bank's data-array port, which sampled
       only its own bank's enable, still sends the EVICT with supply. The bus
       sees a miss and the data array supplies a line that no request waits
       for.
     - serious
     - Every port stage that blanks a torn word (snoop response, core result,
       data-array command) samples all four banks' ``tag_iso``, one flop a
       bank, and blanks when any is set.
     - ``make loss-copies`` forces each copy alone at offsets of 2 to 8
       cycles after such a snoop and requires response and command to agree;
       ``make loss-copies-selftest`` fails on ports that sample their own
       bank only.
     - covered (CI)
   * - R26
     - With one copy set alone, the other banks' clamps stay open until the
       sequencer reaches OFF, three to five cycles later, where one flag
       closed every clamp at once.
     - minor
     - No change. From the first copy every blanking stage blanks, so no
       bank output reaches a port in between, and the sequencer runs the
       domain through OFF and RESET as for any loss. The specification
       ("Unplanned loss") states it.
     - ``make loss-copies``; the ``loss`` run.
     - covered
   * - R27
     - An upset of a guard's ``iso_q`` closes one bank's clamps for a cycle,
       losing results and queue credits with no status, and an upset of a
       loss-flag copy costs a full OFF, RESET and INIT with the contents
       lost. There are now four of each flop where there was one. Accepted
       as minor in release 1.1, but a queue credit lost this way is lost
       until the block reset, and DRAIN then never ends, so no planned
       power-down is acknowledged again.
     - serious
     - Release 1.2 votes ``iso_q`` and ``iso_ctl_q`` in three copies each by
       a metal-only ECO on spare cells (specification, "Voted clamp
       enables"). The loss-flag copies, ``walk_ready_q`` and the blanking
       flops stay single (rows R32 to R34).
     - ``make guard-upsets`` (DRAIN stuck after 8 of 16 upsets in RUN);
       ``make guard-upsets-eco`` and ``make eco-vote-upsets-rtl`` and
       ``-netlist`` (each copy upset in each of the 8 states changes no
       port and no clamp enable; the self-tests fail on the unpatched guard
       and the base netlist).
     - covered for the clamp enables
   * - R28
     - Files that name the old single enables (the kept buffers' names in
       the floorplan and the isolated mode's constraints, the isolation
       strategies of the UPF) and a floorplan with no place for the guards,
       which would then be fenced in the west end and cross the die twice.
     - serious
     - The floorplan places each guard in the north strip over its bank;
       the constraints and the floorplan name the eight kept buffers by
       pattern; the UPF has four strategies a bank, each naming the net
       that enables its clamps in that bank's ``l2t_clamp``.
     - ``make top-place`` (unconstrained endpoints, unmatched constraints);
       sign-off's timing of ``func_iso``; the layout picture; ``make
       upf-check`` (the UPF against the RTL and the ECO's patched RTL).
     - covered
   * - R29
     - The voted registers' copies hold equal values in every fault-free
       state, so any wiring of the vote that returns a copy's value when all
       three agree (its third input on copy 0, or a copy held in the other
       polarity) proves equal to the patched RTL. The equivalence checks
       cannot see a wrong vote.
     - serious
     - The vote is tested by upsets on the ECO's own netlist, with the
       copies named by the ECO's map, and the bench also upsets every pair
       of copies, which must turn the enable. The plan's option of a copy
       held in true polarity on the set pin was dropped.
     - ``make eco-vote-upsets-netlist`` (192 single and 24 paired upsets);
       its self-tests fail on a copy of another bank named in the map and
       on the base netlist.
     - covered (make signoff)
   * - R30
     - Two copies made from the two flops of one spare cluster sit side by
       side, so one particle upsets both and outvotes the third. A
       metal-only ECO cannot move them afterwards.
     - serious
     - Each guard has three clusters 45 to 135 um apart along the row. The
       ECO takes copies 1 and 2 from the pair of free spare flops that stand
       farthest from the register and from each other, and stops below
       10 um.
     - ``make eco-check-copy-spacing`` (closest copies 27.84 um apart); its
       self-test fails two copies from one cluster.
     - covered (make signoff)
   * - R31
     - Wiring the spares' reset pins to the register's own reset net puts up
       to 9 loads on nets that the fanout limit holds to 8, and an ECO can
       add no buffer.
     - minor
     - Each copy takes the nearest leaf of the same reset tree (the same
       first cell behind the buffers) that has room for one more load.
     - Sign-off's electrical check on the ECO'd top.
     - covered
   * - R32
     - An upset of the snoop unit's blanking flop for a bank answers a hit in
       M as a miss while the EVICT with supply of that lookup still leaves,
       and an upset of a command port's blanking flop drops such an EVICT or
       a FILL. One flop breaks the agreement that R25 established.
     - serious
     - Not in this ECO. Three copies of each of the 36 blanking flops in the
       snoop unit, the core ports and the command ports take 72 spare flops,
       more than the top holds, so the vote waits for a change of the RTL.
     - ``make guard-upsets`` (snoop hit as miss after 8 of 16 upsets in
       RUN, command dropped after 16 of 16).
     - open
   * - R33
     - An upset of a core port's blanking flop blanks a result after the
       FIFO has popped it. The result is lost, its credit is not.
     - minor
     - As R32. The core times out a request that gets no result, as after a
       loss.
     - ``make guard-upsets``.
     - open
   * - R34
     - An upset of a loss-flag copy in ISOLATE after the flush walk, in the
       last two cycles of RESET or in INIT sets the lost-contents flag
       although the domain held no contents, and late in INIT it also loses
       requests accepted in the first cycles of RUN.
     - minor
     - No change. An upset of a copy counts as a loss by design, and the
       specification ("Upsets in the guards") says so.
     - ``make guard-upsets``.
     - accepted
   * - G1
     - At 7.5 ns the SRAM read's capture flop, with 0.33 ns of setup, leaves
       the read at about 0 ns when the read clock and the capture clock
       arrive together, and clocking the capture registers later takes the
       time from the S2 stage, which holds the forwarding loop and whose
       slack was not reported. On release 1.2's layout the read is
       -0.118 ns at 7.5 ns and the S2 stage's worst path +0.093 ns.
     - serious
     - The skew comes from the SRAM side: each read port's clock (A_CLK)
       is fed from higher up the tree through a buffer of its own and
       arrives 0.43 to 0.49 ns ahead of the capture registers at the clock
       tree stage (0.26 ns between late read clock and early capture clock
       in sign-off's read of lane 1), and the read
       port's inputs gain in hold what they lose in setup. The S2 stage and
       the read paths were reported on release 1.2's layout first, and the
       SRAM read and S2 tables are restated at 7.5 ns (specification,
       "Speed grades").
     - ``l2t_bank_133`` sign-off b22 (setup +0.310 ns at slow, hold
       +0.101 ns at fast) and ``make path-classes`` on it: SRAM read
       +0.306, S2 loop +0.621, S2 stage +0.949, SRAM write +0.506 ns (run
       record "Speed grade 133 MHz").
     - closed
   * - G2
     - ``inj_bit[2]`` reaches lane 1's ``B_DIN[21]`` with +0.70 ns under
       the bank's 4.5 ns west budget after 1.37 ns of hold delay cells,
       which the least input delay of 0.0 ns called for: -0.13 ns at
       7.5 ns. ``walk_valid`` into S0 is of the same class.
     - serious
     - The walker inputs take 2.0 ns with a least delay of 0.1 ns, and the
       control and injection inputs 4.5 ns with 0.2 ns, from the arrivals
       in release 1.2's top; the top's own hold repair meets the rest at
       the bank pins from the bank's timing views, and the bank's input
       buffers are ``sg13g2_buf_4``.
     - b22 (SRAM write from ``inj_lane[0]`` +0.506 ns, walker input
       +1.240 ns) and flat timing of the grade in every mode at slow and
       fast (worst setup +0.107 ns, worst hold +0.039 ns, r14).
     - closed
   * - G3
     - At 7.5 ns the top's ports fall to about +0.03 ns (``scan_in[15]``
       into bank 3, and ``core3_req_data[47]`` into ``head_payload_q[30]``),
       and the rule of 3.5 ns inside a port fails for the snoop port
       (2.75 ns) and the data-array port (3.45 ns).
     - serious
     - The inside time of each port class is restated at 7.5 ns
       (specification, "Ports at 7.5 ns"). The paths were fixed at the
       causes found in the grade's layouts: the ports' reference register
       was chosen on bare cells in the top's flow, the bank clocks ran
       ahead of the top's registers on extracted routes, the repair ended
       on global routes, and hold repair took setup margin. ``scan_en`` is
       timed to a 40 ns scan clock in the layout's constraints. The bank
       scan inputs are buffered by the flow's repair, and the core ports'
       decode stays as the RTL has it.
     - ``l2t_top_133`` sign-off t24 (setup +0.241 ns, ``scan_in[10]`` into
       bank 2; hold +0.126 ns) and ``make path-classes`` on it: core in
       +0.488, core out +1.275, snoop in +0.590, snoop out +0.765,
       data-array out +0.535, scan in +0.269 ns; flat timing of the grade.
     - closed
   * - G4
     - The project's own period-dependent checks stay at 8.333 ns (the
       torn-capture sweeps and their SDC, the view comparison, the clamp
       forces, the bank bench), and the bench takes its period from the
       design files, so a grade that reused the 120 MHz design files would
       run every bench at 120 MHz with no check failing.
     - serious
     - ``make GRADE=133`` sets ``CLOCK_PERIOD`` to 7.5 for every
       constraint file, bench, sweep and script, the grade's design files
       state clk at 7.5 ns, each of the project's benches refuses a run
       with no period and prints the one it ran at, and make fails a run
       whose printed period is not the grade's.
     - b22 and t24 figures ``period_ns`` 7.5; ``make GRADE=133
       review-sims`` (torn-capture sweeps of 750 points over 7.5 ns at slow
       and fast); a grade run given 8.333 ns fails its period check.
     - closed
   * - H1
     - Buffers at a set spacing along the north strip reach the taps above
       the bank clock pins at 1,627, 207, 1,213 and 2,634 um from the mux,
       so at about 0.32 ns/mm of buffered wire at slow the taps spread by
       0.78 ns, which the bank-clock step (it only adds buffers) cannot pull
       back. One port group would sit about 0.39 ns from the port
       registers' mean, and the west end has no tap.
     - serious
     - Every tap, the west end's included, is reached through the same wire
       length and buffer stages: a spine at the centre of the tap span and
       arms of equal length and stages. The specification derives the taps'
       arrival and bounds their spread at 0.1 ns (specification, "Clock
       trunk trial"). The trunk met the bound, but the trees below it did
       not beat the tree from the mux, which stays.
     - Trunk trial k1: taps 1.222 to 1.238 ns at slow, 0.580 to 0.592 ns at
       fast (spread 0.016 and 0.012 ns); against the tree p1 on the same
       base, port registers within 0.418 against 0.401 ns of their mean and
       ``grant_loop`` +0.417 against +0.541 ns (run record "One macro for
       both grades"). The tree's figures at each release are in the top's
       ``10_clock.rpt`` and sign-off's clocks check (r15: e6, e7).
     - closed
   * - H2
     - Folding the patch into the frozen RTL and retiring the ECO breaks the
       requirement that a change asked for as an ECO leaves the frozen RTL
       and scripts as they are, with the ECO a script on the database, its
       own configuration, frozen table and targets. The plan also named
       2ba5517 as the commit that rebuilds release 1.3's 120 MHz top, which
       is e4 at d0673fc.
     - serious
     - The RTL and the ECO stay. One base is closed at 7.5 ns from the
       frozen RTL, the metal-only ECO is made on it, and the ECO'd top is
       signed off at 8.333 ns (``l2t_top_eco``) and 7.5 ns
       (``l2t_top_133``), both with the frozen start and the ECO's goals.
       d0673fc is named as the commit that rebuilds e4 and the grade's top
       of release 1.3.
     - r15: e6 and e7, each with frozen, equiv and goals passing; ``make
       eco-tests``, ``make eco-check-copy-spacing`` and the netlist runs of
       the ECO'd top at both periods (``make checks``, ``make checks-133``).
       A clean clone of d0673fc rebuilt r14's five final DEFs byte for
       byte.
     - closed
   * - H3
     - A pin table copied once from the 1.3 grade's pin placement fixes a
       placement artefact: between 1.3's two layouts 72 of 252 core pins,
       66 of 68 command pins and 39 of 55 snoop pins moved within their
       groups, so the bit order is not designed and a check of the DEF
       only confirms the copy.
     - serious
     - The pins are placed by a script that finds each group by name and
       places its bits in bus order at a fixed pitch, centred in a window
       taken from the floorplan. The specification gives the table, the pin
       check holds the floorplan and the final DEF to it, and the
       integration notes say that release 1.4's pins are kept from then on.
     - ``make top-check-pins`` and its self-test (a pin moved by one pitch
       fails) in CI and in ``make signoff``, ``make top-check-pins-final``
       on the final DEF, and the top's LEF in the hand-off (r15).
     - closed
   * - H4
     - Removing the ECO's make fragment would break the grade's bank bench,
       which lists the patched copy that the fragment makes (the failure of
       r13).
     - minor
     - Moot with H2's fix. The patched copy stays a prerequisite of every
       bank sign-off, whichever grade.
     - The whole run r15 from a clean clone, with both banks' runs (b25,
       b26).
     - closed
   * - H5
     - With the vote synthesized, the top's spare clusters beside the
       guards would serve no known change, so their count would lose its
       derivation.
     - minor
     - Moot with H2's fix: the ECO uses them.
     - The spare report (``make spare-report``) and the ECO's copy map in
       r15.
     - closed
   * - P1
     - The droop's share of the 120 mV between 1.2 V and the 1.08 V corner
       depends on the board's regulation, which no document gives. With the
       static 24 mV, a board held to 3% leaves 60 mV, one held to 5% leaves
       36 mV and one held to 10% leaves nothing, so the share cannot be
       derived.
     - serious
     - The block fills every free site with decap cells, estimates its edge
       droop, and the integration notes state the voltage that the chip
       must hold at the taps (1.08 V plus the block's static drop and
       estimated droop), with the charge per edge and each rail's
       decoupling.
     - ``make edge-droop`` on both levels at both grades in r16, and the
       integration notes' table "Supply at the taps".
     - closed
   * - P2
     - Sizing the decoupling per tile cannot be met. The bank's free sites
       hold about 1.5 nF of decap cells, and 144 of the 243 tiles with clock
       or register cells would fall short at a 60 mV share. The SRAMs' 138
       pC a cycle lies under tiles with no rows.
     - serious
     - Decap cells in every free site that the repair does not need,
       reported per rail and region, and the edge droop estimated per level
       and marked as an estimate, with the SRAMs' share apart.
     - ``make decap-report`` and ``make edge-droop`` on r16's layouts.
     - closed
   * - P3
     - Both levels' post-route repair removes every spacer cell before it
       inserts buffers and refills after routing, so decap cells placed
       before routing are lost, and locked in place they leave the repair no
       room.
     - serious
     - The repair records the decap cells, removes them with the fill, and
       puts back each one whose sites it did not take, before its routing.
       Plain fill takes the rest after routing.
     - The decap count of each stage's log (r16: the bank 45,389 before the
       repair and 45,159 after, the top 90,739 and 90,311), and sign-off's drc and
       timing at both periods (b29 to e13).
     - closed
   * - P4
     - The plan's 9 fF/um2 of gate is low. The kit's models give 33.8 fF
       (11.9 fF/um2) at slow and 35.5 fF at typical for
       ``sg13g2_decap_8``.
     - minor
     - The specification gives the measured figures, from a simulation that
       make runs.
     - ``make decap-cap`` (33.92 fF at slow, 35.47 fF at typical, at 1.2 V).
     - closed
   * - P5
     - The flow's note that the decap cells break Metal1 rule M1.b has no
       run behind it, and the kit's cells abutted to every library cell show
       no Metal1 space under 0.18 um.
     - minor
     - The cause was looked for on decap-filled layouts and not found: no
       layout of this design breaks M1.b, with the cells placed before
       routing or after it, because the router lays no signal wire on
       Metal1. The note is replaced by the reason for placing them before
       routing.
     - Sign-off's drc on r16's layouts, and on r15's routed bank and top
       with decap cells added after routing (drc passes on both, and
       routing on the top).
     - closed
   * - P6
     - The kit's current densities hold for a life at 105 C, and the block
       is signed off at 125 C.
     - minor
     - The specification derates them by Black's equation to 125 C with the
       life kept (0.7 eV, exponent 2, factor 0.583).
     - ``make em-check`` on r16's 133 MHz runs, with r15's for comparison.
     - closed
   * - P7
     - A pass or fail check of current density is a check of the project's
       own, not a target of the requirements.
     - minor
     - It stays, because sign-off leaves current density to the project and
       a hand-off states it. It reads sign-off's own current files and has a
       self-test.
     - ``make em-check-selftest`` and ``make em-check`` in ``make signoff``
       (r16).
     - closed
   * - P8
     - No view carries the cells' own supply capacitance, so a rail's total
       capacitance cannot be measured.
     - minor
     - The decoupling is given as measured and the rail's total as a lower
       bound.
     - The integration notes, "Supply at the taps" and "In-rush on
       VDD_TAG".
     - closed
