Runs
====

One row for each run that reached a layout stage. Slack is the worst at the
slow corner for setup and at the fast corner for hold, in ns, from the flow's
own reports unless the row says sign-off. Overflow counts global-route edges
over capacity. Area is the standard-cell area in um2, without SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - cells
   * - b1
     - l2t_bank
     - f5afd14
     - placement, ideal clocks
     - +0.463
     - 0
     - -0.317 (slow, before hold repair)
     - n/a
     - n/a
     - n/a
     - 19,840 placed
   * - t1
     - l2t_top
     - f5afd14
     - placement, ideal clocks
     - +0.255
     - 0
     - +0.199 (ideal)
     - 148 (trial route)
     - n/a
     - 178,000
     - 8,411 placed
   * - b2
     - l2t_bank
     - 0dd0e8e
     - routed, sign-off
     - +0.536
     - 0
     - +0.063
     - 4 (adjusted capacity)
     - 0
     - 285,875
     - 21,418 placed
   * - b3
     - l2t_bank
     - f0b2d74
     - routed, whole sign-off from a clean clone
     - +0.404
     - 0
     - +0.096
     - 0
     - 0
     - 269,226
     - 20,132 placed
   * - t2
     - l2t_top
     - e1bff5c
     - routed, whole sign-off
     - +0.801
     - 0
     - +0.102
     - 0
     - 0
     - 221,333
     - 11,699 placed
   * - t3
     - l2t_top
     - f0b2d74
     - routed, whole sign-off from a clean clone
     - +0.806
     - 0
     - +0.048
     - 0
     - 0
     - 224,900
     - 5,217 synthesized
   * - b4
     - l2t_bank
     - 8133736
     - routed, whole sign-off from a clean clone (same layout as b3)
     - +0.404
     - 0
     - +0.096
     - 0
     - 0
     - 269,226
     - 16,594 synthesized
   * - t4
     - l2t_top
     - 8133736
     - routed, whole sign-off from a clean clone, VDD straps in the channels
     - +0.284
     - 0
     - +0.052
     - 0
     - 0
     - 222,930
     - 5,217 synthesized
   * - t5
     - l2t_top
     - 0066a4e
     - routed, flow reports and flat timing, input hold margin 0.1 ns
     - +0.917
     - 0
     - +0.098
     - 0
     - n/a
     - 223,413 movable
     - 5,217 synthesized

   * - b6
     - l2t_bank
     - f648704
     - routed, whole ``make signoff`` from a clean clone (layout as b3)
     - +0.404
     - 0
     - +0.096
     - 0
     - 0
     - 269,226
     - 16,594 synthesized
   * - t6
     - l2t_top
     - f648704
     - routed, whole ``make signoff`` from a clean clone (layout as t5)
     - +0.182
     - 0
     - +0.108
     - 0
     - 0
     - 224,897
     - 5,217 synthesized
   * - b7
     - l2t_bank
     - 29143d8
     - sign-off of the b6 layout with the bank's own bench and the resultport run
     - +0.404
     - 0
     - +0.096
     - 0
     - 0
     - 269,226
     - 16,594 synthesized
   * - t7
     - l2t_top
     - 29143d8
     - sign-off of the t6 layout with the resultport run; stopped unfinished when its machine was replaced, no result kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,217 synthesized
   * - b8
     - l2t_bank
     - 2b3d551
     - whole sign-off from a clean clone, with the outline goal (same layout as b7)
     - +0.404 (sign-off)
     - 0
     - +0.096 (sign-off)
     - 21 (global route)
     - 0
     - 269,226
     - 16,594 synthesized
   * - t8
     - l2t_top
     - 2b3d551
     - whole sign-off from a clean clone; stopped in DRC once the bank's views were found wrong
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,217 synthesized
   * - t9
     - l2t_top
     - cbdb845 with the corrected bank views
     - routed, sign-off timing alone (paths_top_rebuilt)
     - +0.571 (sign-off)
     - 0
     - +0.119 (sign-off)
     - n/a
     - n/a
     - n/a
     - n/a
   * - t10
     - l2t_top
     - afd9cd4
     - routed, via resistance restored in every extraction, sign-off timing alone (via_top)
     - +0.571 (sign-off)
     - 0
     - +0.123 (sign-off)
     - 1 (global route)
     - n/a
     - n/a
     - 5,209 synthesized
   * - b9
     - l2t_bank
     - 4ca26aa
     - whole run r8 from a clean clone (same layout as b7)
     - +0.404 (sign-off)
     - 0
     - +0.096 (sign-off)
     - 21 (global route)
     - 0
     - 269,226
     - 16,594 synthesized
   * - t11
     - l2t_top
     - 4ca26aa
     - whole run r8 from a clean clone (same layout as t10)
     - +0.571 (sign-off)
     - 0
     - +0.123 (sign-off)
     - 1 (global route)
     - 0
     - 226,348
     - 5,209 synthesized
   * - b10
     - l2t_bank
     - 4ca26aa with lane regions, not committed
     - lane regions; stopped at global route with congestion
     - +0.411 (after the tree)
     - 0
     - +0.103 (after the tree)
     - 67,446 (global route)
     - n/a
     - n/a
     - 16,594 synthesized
   * - b11
     - l2t_bank
     - 5374b80 with lane columns, not committed
     - routed, sign-off timing alone; register copies at least 15.36 um apart
     - +0.297 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 575 (global route)
     - 0 (router)
     - n/a
     - 16,594 synthesized
   * - t12
     - l2t_top
     - 5374b80 on the b11 views, not committed
     - routed, sign-off timing alone, setup margins 0.1 and 0.35 ns
     - +0.001 to +0.133 (sign-off), -0.090 flat
     - 0
     - +0.121 (sign-off)
     - 0 (0.6 ns margin: 1)
     - 0 (router)
     - n/a
     - n/a
   * - b12
     - l2t_bank
     - 2d26d40
     - release run r9 from a clean clone (same layout as b9)
     - +0.404 (sign-off)
     - 0
     - +0.096 (sign-off)
     - 21 (global route)
     - 0
     - 269,226
     - 16,594 synthesized
   * - t13
     - l2t_top
     - 2d26d40
     - release run r9 from a clean clone (same layout as t11)
     - +0.571 (sign-off)
     - 0
     - +0.123 (sign-off)
     - 1 (global route)
     - 0
     - 226,348
     - 5,209 synthesized
   * - b13
     - l2t_bank
     - 2d26d40
     - sign-off --release on the b12 layout
     - +0.404 (sign-off)
     - 0
     - +0.096 (sign-off)
     - n/a
     - 0
     - 269,226
     - 16,594 synthesized
   * - t14
     - l2t_top
     - 2d26d40
     - sign-off --release on the t13 layout
     - +0.571 (sign-off)
     - 0
     - +0.123 (sign-off)
     - n/a
     - 0
     - 226,348
     - 5,209 synthesized
   * - t15
     - l2t_top
     - b5e62b8 on the b12 views
     - routed, sign-off slack and electrical alone
     - +0.273 (sign-off)
     - 0
     - +0.109 (sign-off)
     - 0 (after repair)
     - 0 (router)
     - n/a
     - 5,205 synthesized
   * - b14
     - l2t_bank
     - ec2f034
     - routed, lane columns, whole sign-off in the working build
     - +0.689 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 1 (global route)
     - 0
     - 274,700
     - 16,594 synthesized
   * - t16
     - l2t_top
     - 7d00f2a on the b14 views
     - routed, sign-off slack and electrical alone, flat timing
     - +0.286 (sign-off), +0.267 flat
     - 0
     - +0.105 (sign-off), +0.047 flat
     - 0 (after repair)
     - 0 (router)
     - n/a
     - 5,205 synthesized
   * - b15
     - l2t_bank
     - e6b8ff1
     - release run r10 from a clean clone (same layout as b14)
     - +0.689 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 1 (global route)
     - 0
     - 274,700
     - 16,594 synthesized
   * - t17
     - l2t_top
     - e6b8ff1
     - release run r10 from a clean clone (same layout as t16)
     - +0.286 (sign-off)
     - 0
     - +0.105 (sign-off)
     - 0 (after repair)
     - 0
     - 231,231
     - 5,205 synthesized
   * - b16
     - l2t_bank
     - e6b8ff1
     - sign-off --release on the b15 layout
     - +0.689 (sign-off)
     - 0
     - +0.076 (sign-off)
     - n/a
     - 0
     - 274,700
     - 16,594 synthesized
   * - t18
     - l2t_top
     - e6b8ff1
     - sign-off --release on the t17 layout
     - +0.286 (sign-off)
     - 0
     - +0.105 (sign-off)
     - n/a
     - 0
     - 231,231
     - 5,205 synthesized
   * - b17
     - l2t_bank
     - 9b02979
     - release run r11 from a clean clone, spare cells, hold repair on the routed bank
     - +0.640 (sign-off)
     - 0
     - +0.156 (sign-off)
     - 2 (global route)
     - 0
     - 279,773
     - 16,594 synthesized, 189 spare
   * - t19
     - l2t_top
     - 9b02979
     - release run r11, base top with spare cells
     - +0.856 (sign-off)
     - 0
     - +0.105 (sign-off)
     - 0 (after repair)
     - 0
     - 237,864
     - 5,203 synthesized, 546 spare
   * - e1
     - l2t_top_eco
     - 9b02979
     - r11, metal-only ECO on t19; the ECO netlist broke scan chain 18
     - +0.862 (sign-off)
     - 0
     - +0.105 (sign-off)
     - n/a
     - 0
     - 237,864
     - 5,386 resynthesized
   * - b18
     - l2t_bank
     - 9b02979
     - sign-off --release on the b17 layout
     - +0.640 (sign-off)
     - 0
     - +0.156 (sign-off)
     - n/a
     - 0
     - 279,773
     - 16,594 synthesized
   * - t20
     - l2t_top
     - 9b02979
     - sign-off --release on the t19 layout
     - +0.856 (sign-off)
     - 0
     - +0.105 (sign-off)
     - n/a
     - 0
     - 237,864
     - 5,203 synthesized
   * - b19
     - l2t_bank
     - 2ba5517
     - release run r12 from a clean clone (same layout as b17)
     - +0.640 (sign-off)
     - 0
     - +0.156 (sign-off)
     - 2 (global route)
     - 0
     - 279,773
     - 16,594 synthesized, 189 spare
   * - t21
     - l2t_top
     - 2ba5517
     - release run r12 (same layout as t19)
     - +0.856 (sign-off)
     - 0
     - +0.105 (sign-off)
     - 0 (after repair)
     - 0
     - 237,864
     - 5,203 synthesized, 546 spare
   * - e2
     - l2t_top_eco
     - 2ba5517
     - r12, metal-only ECO on t21, shared chain buffers left on the registers
     - +0.862 (sign-off)
     - 0
     - +0.105 (sign-off)
     - n/a
     - 0
     - 237,864
     - 5,386 resynthesized
   * - b20
     - l2t_bank
     - 2ba5517
     - sign-off --release on the b19 layout
     - +0.640 (sign-off)
     - 0
     - +0.156 (sign-off)
     - n/a
     - 0
     - 279,773
     - 16,594 synthesized
   * - t22
     - l2t_top
     - 2ba5517
     - sign-off --release on the t21 layout
     - +0.856 (sign-off)
     - 0
     - +0.105 (sign-off)
     - n/a
     - 0
     - 237,864
     - 5,203 synthesized
   * - e3
     - l2t_top_eco
     - 2ba5517
     - sign-off --release on the e2 layout
     - +0.862 (sign-off)
     - 0
     - +0.105 (sign-off)
     - n/a
     - 0
     - 237,864
     - 5,386 resynthesized
   * - g1
     - l2t_bank_133
     - working tree after 5b539d8
     - first grade bank at 7.5 ns, release 1.2's flow, routed
     - -0.124
     - -6.839
     - +0.143
     - 0
     - 0
     - n/a
     - 16,751 synthesized
   * - g2
     - l2t_bank_133
     - c4c9ed7
     - reset trees, SRAM read clocks, west budgets, routed
     - +0.285
     - 0
     - +0.146
     - 0
     - 0
     - n/a
     - 16,751 synthesized
   * - g3
     - l2t_top_133
     - 169ab6c
     - first grade top, copies 20 um apart (2.88 um gaps), routed
     - +0.406
     - 0
     - +0.102
     - 0
     - 0
     - n/a
     - 5,372 synthesized
   * - g4
     - l2t_top_133
     - working tree after 010a52d
     - copies 40 um apart, then setup repair on extracted routes
     - -0.020, then +0.101; -0.005 (sign-off timing)
     - -0.048, then 0
     - +0.098
     - 0
     - 0
     - n/a
     - 5,372 synthesized
   * - g5
     - l2t_top_133
     - working tree after 010a52d
     - constraints read on the stage's wires, bank clocks balanced on extracted routes
     - +0.154; +0.035 (sign-off timing); flat -0.074
     - 0
     - +0.099
     - 0
     - 0
     - n/a
     - 5,372 synthesized
   * - g6
     - l2t_top_133
     - working tree after 010a52d
     - bank inputs buffered with sg13g2_buf_4, guard clusters on the enables, Metal5 0.05; the layout of t24
     - +0.301; +0.241 (sign-off timing); flat +0.107
     - 0
     - +0.087
     - 0
     - 0
     - n/a
     - 5,372 synthesized
   * - b21
     - l2t_bank
     - d0673fc
     - release run r14 from a clean clone, 120 MHz, reset trees and read clocks
     - +0.977 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0
     - 275,310
     - 16,572 synthesized, 189 spare
   * - t23
     - l2t_top
     - d0673fc
     - release run r14, 120 MHz base top
     - +0.128 (sign-off)
     - 0
     - +0.109 (sign-off)
     - 0 (after repair)
     - 0
     - 240,580
     - 5,208 synthesized, 546 spare
   * - e4
     - l2t_top_eco
     - d0673fc
     - r14, metal-only ECO on t23, 90 nets routed again
     - +0.124 (sign-off)
     - 0
     - +0.109 (sign-off)
     - n/a
     - 0
     - 240,580
     - 5,405 resynthesized
   * - b22
     - l2t_bank_133
     - d0673fc
     - release run r14, 133 MHz bank
     - +0.310 (sign-off)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0
     - 277,331
     - 16,751 synthesized, 189 spare
   * - t24
     - l2t_top_133
     - d0673fc
     - release run r14, 133 MHz top from the patched RTL
     - +0.241 (sign-off)
     - 0
     - +0.126 (sign-off)
     - 0 (after repair)
     - 0
     - 239,677
     - 5,372 synthesized, 546 spare
   * - b23
     - l2t_bank
     - d0673fc
     - sign-off --release on the b21 layout
     - +0.977 (sign-off)
     - 0
     - +0.086 (sign-off)
     - n/a
     - 0
     - 275,310
     - 16,572 synthesized
   * - t25
     - l2t_top
     - d0673fc
     - sign-off --release on the t23 layout
     - +0.128 (sign-off)
     - 0
     - +0.109 (sign-off)
     - n/a
     - 0
     - 240,580
     - 5,208 synthesized
   * - e5
     - l2t_top_eco
     - d0673fc
     - sign-off --release on the e4 layout
     - +0.124 (sign-off)
     - 0
     - +0.109 (sign-off)
     - n/a
     - 0
     - 240,580
     - 5,405 resynthesized
   * - b24
     - l2t_bank_133
     - d0673fc
     - sign-off --release on the b22 layout
     - +0.310 (sign-off)
     - 0
     - +0.101 (sign-off)
     - n/a
     - 0
     - 277,331
     - 16,751 synthesized
   * - t26
     - l2t_top_133
     - d0673fc
     - sign-off --release on the t24 layout
     - +0.241 (sign-off)
     - 0
     - +0.126 (sign-off)
     - n/a
     - 0
     - 239,677
     - 5,372 synthesized
   * - p1
     - l2t_top
     - 02e8a75
     - release 1.4 base top at 7.5 ns: pins by design, planned block-reset tree, 0.8 ns of ECO room; the tree from the mux
     - +0.302; ECO'd +0.227
     - 0
     - +0.099; ECO'd +0.053
     - 0
     - 0
     - n/a
     - 5,246 synthesized
   * - k1
     - l2t_top
     - 4e6066b
     - trial: clock trunk to five taps by matched arms, tree builder below the taps, group delays
     - -0.450
     - -0.450
     - +0.138
     - 0
     - 0
     - n/a
     - 5,246 synthesized
   * - d1
     - all five
     - 08c3fa2
     - first whole sign-off of the one macro, without --record: bank, bank_133, top, top_eco, top_133
     - +1.143, +0.310, +1.111, +0.979, +0.146 (sign-off); flat at 7.5 ns -0.023
     - 0
     - +0.101, +0.101, +0.109, +0.109, +0.109 (sign-off)
     - n/a
     - 0
     - 277,331 (bank), 238,720 (top)
     - 16,751 and 5,372 synthesized
   * - p2
     - l2t_top
     - 174adc7
     - planned loss-flag set line, 1.0 ns of ECO room; sign-off slack alone on the ECO'd top
     - +0.423; ECO'd +0.307; sign-off +0.287 (7.5 ns), +1.120 (8.333 ns); flat at 7.5 ns +0.121
     - 0
     - +0.100; sign-off +0.109
     - 0
     - 0
     - n/a
     - 5,246 synthesized
   * - b25
     - l2t_bank
     - f990dc7
     - release run r15 from a clean clone, the one bank signed off at 8.333 ns
     - +1.143 (sign-off)
     - 0
     - +0.101 (sign-off)
     - n/a
     - 0
     - 277,331
     - 16,751 synthesized, 189 spare
   * - b26
     - l2t_bank_133
     - f990dc7
     - r15, the same bank at 7.5 ns
     - +0.310 (sign-off)
     - 0
     - +0.101 (sign-off)
     - n/a
     - 0
     - 277,331
     - 16,751 synthesized, 189 spare
   * - t27
     - l2t_top
     - f990dc7
     - r15, base top laid out at 7.5 ns, signed off at 8.333 ns
     - +1.137 (sign-off)
     - 0
     - +0.109 (sign-off)
     - n/a
     - 0
     - 236,427
     - 5,246 synthesized, 546 spare
   * - e6
     - l2t_top_eco
     - f990dc7
     - r15, metal-only ECO on t27, 98 nets routed again, at 8.333 ns
     - +1.120 (sign-off); flat +0.954
     - 0
     - +0.109 (sign-off); flat +0.099
     - n/a
     - 0
     - 236,427
     - 5,372 resynthesized
   * - e7
     - l2t_top_133
     - f990dc7
     - r15, the same ECO'd top at 7.5 ns
     - +0.287 (sign-off); flat +0.121
     - 0
     - +0.109 (sign-off); flat +0.099
     - n/a
     - 0
     - 236,427
     - 5,372 resynthesized
   * - b27
     - l2t_bank
     - f990dc7
     - sign-off --release on b25
     - +1.143 (sign-off)
     - 0
     - +0.101 (sign-off)
     - n/a
     - 0
     - 277,331
     - 16,751 synthesized
   * - b28
     - l2t_bank_133
     - f990dc7
     - sign-off --release on b26
     - +0.310 (sign-off)
     - 0
     - +0.101 (sign-off)
     - n/a
     - 0
     - 277,331
     - 16,751 synthesized
   * - t28
     - l2t_top
     - f990dc7
     - sign-off --release on t27
     - +1.137 (sign-off)
     - 0
     - +0.109 (sign-off)
     - n/a
     - 0
     - 236,427
     - 5,246 synthesized
   * - e8
     - l2t_top_eco
     - f990dc7
     - sign-off --release on e6
     - +1.120 (sign-off)
     - 0
     - +0.109 (sign-off)
     - n/a
     - 0
     - 236,427
     - 5,372 resynthesized
   * - e9
     - l2t_top_133
     - f990dc7
     - sign-off --release on e7
     - +0.287 (sign-off)
     - 0
     - +0.109 (sign-off)
     - n/a
     - 0
     - 236,427
     - 5,372 resynthesized
   * - m1
     - l2t_bank
     - f990dc7
     - trial: r15's routed bank with decap cells placed in every gap after routing (45,328), sign-off drc alone
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (M1.b among the rules run)
     - 277,331
     - 16,751 synthesized
   * - m2
     - l2t_top_eco
     - f990dc7
     - trial: r15's ECO'd top with decap cells placed after routing (90,398), sign-off drc and routing alone
     - n/a
     - n/a
     - n/a
     - n/a
     - 0, no short
     - 236,427
     - 5,372 resynthesized
   * - d2
     - all five
     - 55434a7
     - first sign-off with decap cells (bank 45,314, top 89,835), working tree, without --record
     - +1.143, +0.310, +0.934, +0.809, -0.024 (sign-off)
     - 0; l2t_top_133 failed slack
     - +0.101, +0.101, +0.120, +0.120, +0.120 (sign-off)
     - n/a
     - 0
     - 276,840 (bank), 241,190 (top)
     - 16,751 and 5,392 synthesized
   * - s1
     - l2t_top_133
     - 4f195b1
     - sign-off slack alone on the top with 0.3 ns kept for the ECO's copies and without the bank's idle clock buffers
     - +0.265 (sign-off)
     - 0
     - +0.117 (sign-off)
     - 0
     - n/a
     - 235,215
     - 5,377 resynthesized
   * - b29
     - l2t_bank
     - 4f195b1
     - release run r16 from a clean clone, the bank with decap cells (45,159) at 8.333 ns
     - +1.149 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0
     - 278,271
     - 16,751 synthesized, 189 spare
   * - b30
     - l2t_bank_133
     - 4f195b1
     - r16, the same bank at 7.5 ns
     - +0.316 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0
     - 278,271
     - 16,751 synthesized, 189 spare
   * - t29
     - l2t_top
     - 4f195b1
     - r16, base top with decap cells (90,311) at 8.333 ns
     - +1.098 (sign-off)
     - 0
     - +0.117 (sign-off)
     - 0
     - 0
     - 235,215
     - 5,221 synthesized, 546 spare
   * - e10
     - l2t_top_eco
     - 4f195b1
     - r16, metal-only ECO on t29, at 8.333 ns
     - +1.098 (sign-off); flat +0.917
     - 0
     - +0.117 (sign-off); flat +0.067
     - n/a
     - 0
     - 235,215
     - 5,377 resynthesized
   * - e11
     - l2t_top_133
     - 4f195b1
     - r16, the same ECO'd top at 7.5 ns
     - +0.265 (sign-off); flat +0.084
     - 0
     - +0.117 (sign-off); flat +0.067
     - n/a
     - 0
     - 235,215
     - 5,377 resynthesized
   * - b31
     - l2t_bank
     - 4f195b1
     - sign-off --release on b29
     - +1.149 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0
     - 278,271
     - 16,751 synthesized
   * - b32
     - l2t_bank_133
     - 4f195b1
     - sign-off --release on b30
     - +0.316 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0
     - 278,271
     - 16,751 synthesized
   * - t30
     - l2t_top
     - 4f195b1
     - sign-off --release on t29
     - +1.098 (sign-off)
     - 0
     - +0.117 (sign-off)
     - n/a
     - 0
     - 235,215
     - 5,221 synthesized
   * - e12
     - l2t_top_eco
     - 4f195b1
     - sign-off --release on e10
     - +1.098 (sign-off)
     - 0
     - +0.117 (sign-off)
     - n/a
     - 0
     - 235,215
     - 5,377 resynthesized
   * - e13
     - l2t_top_133
     - 4f195b1
     - sign-off --release on e11
     - +0.265 (sign-off)
     - 0
     - +0.117 (sign-off)
     - n/a
     - 0
     - 235,215
     - 5,377 resynthesized
   * - b33
     - l2t_bank
     - 7fd3c81
     - release run r17 from a clean clone, the bank of release 1.5 at 8.333 ns, final DEF byte for byte 4f195b1's
     - +1.149 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0
     - 278,271
     - 16,751 synthesized, 189 spare
   * - b34
     - l2t_bank_133
     - 7fd3c81
     - r17, the same bank at 7.5 ns
     - +0.316 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0
     - 278,271
     - 16,751 synthesized, 189 spare
   * - t31
     - l2t_top
     - 7fd3c81
     - r17, base top at 8.333 ns, final DEF byte for byte 4f195b1's
     - +1.098 (sign-off)
     - 0
     - +0.117 (sign-off)
     - 0
     - 0
     - 235,215
     - 5,221 synthesized, 546 spare
   * - e14
     - l2t_top_eco
     - 7fd3c81
     - r17, metal-only ECO on t31, at 8.333 ns, final DEF byte for byte 4f195b1's
     - +1.098 (sign-off); flat +0.917
     - 0
     - +0.117 (sign-off); flat +0.067
     - n/a
     - 0
     - 235,215
     - 5,377 resynthesized
   * - e15
     - l2t_top_133
     - 7fd3c81
     - r17, the same ECO'd top at 7.5 ns
     - +0.265 (sign-off); flat +0.084
     - 0
     - +0.117 (sign-off); flat +0.067
     - n/a
     - 0
     - 235,215
     - 5,377 resynthesized
   * - b35
     - l2t_bank
     - 7fd3c81
     - sign-off --release on b33
     - +1.149 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0
     - 278,271
     - 16,751 synthesized
   * - b36
     - l2t_bank_133
     - 7fd3c81
     - sign-off --release on b34
     - +0.316 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0
     - 278,271
     - 16,751 synthesized
   * - t32
     - l2t_top
     - 7fd3c81
     - sign-off --release on t31
     - +1.098 (sign-off)
     - 0
     - +0.117 (sign-off)
     - n/a
     - 0
     - 235,215
     - 5,221 synthesized
   * - e16
     - l2t_top_eco
     - 7fd3c81
     - sign-off --release on e14
     - +1.098 (sign-off)
     - 0
     - +0.117 (sign-off)
     - n/a
     - 0
     - 235,215
     - 5,377 resynthesized
   * - e17
     - l2t_top_133
     - 7fd3c81
     - sign-off --release on e15
     - +0.265 (sign-off)
     - 0
     - +0.117 (sign-off)
     - n/a
     - 0
     - 235,215
     - 5,377 resynthesized
   * - b37
     - l2t_bank
     - a592ff7
     - r18 from a clean clone on a new machine, r17's bank again at 8.333 ns
     - +1.149 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0
     - 278,271
     - 16,751 synthesized, 189 spare
   * - b38
     - l2t_bank_133
     - a592ff7
     - r18, the same bank at 7.5 ns
     - +0.316 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0
     - 278,271
     - 16,751 synthesized, 189 spare
   * - t33
     - l2t_top
     - a592ff7
     - r18, base top at 8.333 ns
     - +1.098 (sign-off)
     - 0
     - +0.117 (sign-off)
     - 0
     - 0
     - 235,215
     - 5,221 synthesized, 546 spare
   * - e18
     - l2t_top_eco
     - a592ff7
     - r18, metal-only ECO on t33, at 8.333 ns
     - +1.098 (sign-off); flat +0.917
     - 0
     - +0.117 (sign-off); flat +0.067
     - n/a
     - 0
     - 235,215
     - 5,377 resynthesized
   * - e19
     - l2t_top_133
     - a592ff7
     - r18, the same ECO'd top at 7.5 ns
     - +0.265 (sign-off); flat +0.084
     - 0
     - +0.117 (sign-off); flat +0.067
     - n/a
     - 0
     - 235,215
     - 5,377 resynthesized

Records:

- ``queue_depth.rst``: the first synthesis and the choice of the queue depth.
- ``top_route.rst``: north-strip congestion at the top's global route, t1 to t2.
- ``bench_simulator.rst``: the bench in sign-off's simulator, and the mutants.
- ``top_ir.rst``: static drop on the top's VDD, a tap placement that made it
  worse, and the channel straps that brought it from 1.136% to 0.45% (t4).
- ``flat_timing.rst``: the flat hold miss of t4 in shift and its repair (t5).
- ``bank_mutants.rst``: the bank's surviving mutants, what sign-off's proof
  does with the lanes' clock gates, the proofs that eight of them change no
  bank port, and the bank's own bench that caught the ninth.
- ``peak_power.rst``: power and IR drop over the workload's steady window.
- ``worst_paths.rst``: the worst path of each level and mode, the bank's
  timing views against flat timing, and the extraction fix (t9, t10).
- ``top_antenna.rst``: the strict antenna deck on the top's final GDS.
- ``whole_run.rst``: the whole run r8 (b9, t11) with its report excerpts.
- ``bank_lane_separation.rst``: the spacing of the lanes' register copies, a
  lane region each (b10), which overflowed global routing, and lane columns
  for the registers (b11, t12), which left the top without margin.
- ``release_1_0.rst``: the release run r9 (b12, t13) and the release
  verdicts (b13, t14), with the hand-off.
- ``top_views.rst``: the top's Liberty views against the layout.
- ``timing_views.rst``: what the views of each level hold, one script and
  one derate convention for both, and the bank's views against its layout.
- ``guards_and_lane_columns.rst``: the guard beside each bank (t15, t16) and
  the lane columns in the bank flow (b14), with the figures before and after.
- ``release_1_1.rst``: the release run r10 (b15, t17) and the release
  verdicts (b16, t18), with the hand-off.
- ``spares_and_eco.rst``: spare cells in both levels and the metal-only ECO
  that votes the guards' clamp enables, with the figures before (r10) and
  after (r12).
- ``release_1_2.rst``: the release runs r11, which failed a netlist run of
  the ECO, and r12 (b19, t21, e2), with the release verdicts (b20, t22, e3)
  and the hand-off.
- ``power_intent.rst``: the UPF's isolation strategies against the clamps,
  the mend, ``make upf-check`` with its proofs before and after, the
  release run r17 (b33, b34, t31, e14, e15) with its release verdicts, and
  r18 (b37, b38, t33, e18, e19), the same whole run repeated on a new
  machine with the same recorded figures.
- ``power_integrity.rst``: decap cells in both levels, the M1.b trials (m1,
  m2), the first sign-off with them (d2) and its two fixes (s1), the edge
  droop and current density before (r15) and after (r16), and the release
  verdicts.
- ``one_macro.rst``: one layout of each level for both grades, the top's
  pins, reset tree, loss-flag set line and ECO room (p1, p2), the clock
  trunk trial (k1), the first whole run (d1) and the release run r15.
- ``speed_grade_133.rst``: the 133 MHz grade, its path table predicted from
  r12 and measured in r14, the causes found while closing it (g1 to g6), and
  each level's figures before and after at both grades.
- ``release_1_3.rst``: the release runs r13, stopped on the grade's bank
  bench, and r14 (b21, t23, e4 at 120 MHz, b22, t24 at 133 MHz), with the
  release verdicts (b23, t25, e5, b24, t26) and the hand-off of each grade.
- ``signoff.csv``: the figures recorded with ``--record`` by r16 (b29,
  b30, t29, e10 and e11), which r17 and r18 recorded again unchanged.
- ``l2t_bank.png``: the routed bank of r16 (b29, b30), cells coloured by
  lane, the spare cells, the output voter and the clock tree, the decap
  cells and plain fill apart, with the SRAMs outlined and the TopMetal1
  straps; the lanes' columns show as vertical stripes. ``l2t_bank_133.png``
  and ``l2t_top_133.png``: release 1.3's grade layouts of b22 and t24.

Sign-off verdicts: the release run r17 ended as r16 did, b33 and b34
SIGNOFF OPEN on mutants, t31, e14 and e15 on levels, and the release
verdicts b35, b36, t32, e16 and e17 are SIGNOFF FAIL on the same rows, with
29, 29, 30, 31 and 31 checks passed (``power_intent.rst``). The release run
r16 ended as r15 did, b29 and b30
SIGNOFF OPEN on mutants, t29, e10 and e11 on levels, and the release
verdicts b31, b32, t30, e12 and e13 are SIGNOFF FAIL on the same rows, with 29, 29, 30, 31 and 31 checks passed (``power_integrity.rst``). The
release run r15 is recorded in ``one_macro.rst``. The release run r14 ended as r12 did in both grades, b21
and b22 SIGNOFF OPEN on mutants, t23, e4 and t24 on levels, and the release
verdicts b23, t25, e5, b24 and t26 are SIGNOFF FAIL on the same rows
(``release_1_3.rst``). The release run r12 ended as r10 did, b19 SIGNOFF OPEN on
mutants, t21 and e2 on levels, and the release verdicts b20, t22 and e3 are
SIGNOFF FAIL on the same rows (``release_1_2.rst``); r11 gave the same
verdicts but failed a netlist run of its ECO. The release run r10 ended as r9 did, b15 SIGNOFF OPEN on
mutants and t17 on levels, and the release verdicts b16 and t18 are
SIGNOFF FAIL on the same two rows (``release_1_1.rst``). The release run r9 ended as r8 did,
b12 SIGNOFF OPEN on mutants and t13 on levels, and the release verdicts b13
and t14 are SIGNOFF FAIL on the same two rows (``release_1_0.rst``). b9 ended SIGNOFF OPEN, with 28 checks passed and only the
mutants open (the ``tool:`` row of ``signoff/pending``). t11 ended SIGNOFF
OPEN, with 29 checks passed and only levels open, since the bank's run is not
PASS. In the same ``make signoff`` all nine steps passed: the netlist runs,
the review runs, the lane-fault proofs, flat timing and the figures (see
``whole_run.rst``). b8 gave the same verdict as b9. Earlier, b6 and b7 ended
OPEN on mutants with 27 checks passed, before the outline goal, and t6 OPEN on
levels; b3 ended SIGNOFF FAIL on mutants, gatesim and record, and t3 on ir
(VDD), levels and record. Excerpt of b9:

::

   PASS  slack        42 of 42 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed
   OPEN  mutants      0 of 2 items passed
           fail all: 66.667 % (at least 85), 6 of 9 caught
           fail control: 61.538 % (at least 70), 8 of 13 caught
   SIGNOFF OPEN l2t_bank (not signed off): 28 passed; open: mutants

Excerpt of t11:

::

   PASS  slack        69 of 69 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN l2t_top (not signed off): 29 passed; open: levels
