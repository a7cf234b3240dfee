// Bank bench: reset, invalidate walk, lookups checked at the ports, and the reset in test mode.
`timescale 1ns/1ps
module l2t_bank_tb;

  import l2t_pkg::*;

  localparam int NUM_SETS = 512;
  localparam int BLOCK_RESET_CYCLES = 6;
  localparam int WINDOW = 9;             // cycles watched after each operation
  localparam int CORE_LATENCY = 5;       // request in the queue, issued the next cycle
  localparam int ISSUE_LATENCY = 4;      // snoop and walker operations issue at once
  localparam int CREDIT_LATENCY = 2;
  localparam int WATCHDOG_CYCLES = 3000;

  // BANK PORTS
  logic        clk;
  logic        rst_n;
  logic        req_valid;
  logic [32:0] req_data;
  logic        req_credit;
  logic        snp_valid;
  logic [24:0] snp_data;
  logic        walk_valid;
  logic [1:0]  walk_op;
  logic        walk_way;
  logic [8:0]  walk_set;
  logic        rsp_credit;
  logic        inj_enable;
  logic [1:0]  inj_lane;
  logic [4:0]  inj_bit;
  logic        inj_every;
  logic        stat_clear;
  logic        walk_ready;
  logic [15:0] stat_repair_count;
  logic        stat_upset;
  logic        stat_core_idle;
  logic        rsp_valid;
  logic [1:0]  rsp_core;
  logic [11:0] rsp_data;
  logic        snp_rsp_valid;
  logic [7:0]  snp_rsp_data;
  logic        dcmd_valid;
  logic [15:0] dcmd_data;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_out;

  l2t_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_data          (req_data),
    .req_credit        (req_credit),
    .snp_valid         (snp_valid),
    .snp_data          (snp_data),
    .walk_valid        (walk_valid),
    .walk_op           (walk_op),
    .walk_way          (walk_way),
    .walk_set          (walk_set),
    .tag_wr_hold       (1'b0),
    .rsp_credit        (rsp_credit),
    .inj_enable        (inj_enable),
    .inj_lane          (inj_lane),
    .inj_bit           (inj_bit),
    .inj_every         (inj_every),
    .stat_clear        (stat_clear),
    .walk_ready        (walk_ready),
    .stat_repair_count (stat_repair_count),
    .stat_upset        (stat_upset),
    .stat_core_idle    (stat_core_idle),
    .rsp_valid         (rsp_valid),
    .rsp_core          (rsp_core),
    .rsp_data          (rsp_data),
    .snp_rsp_valid     (snp_rsp_valid),
    .snp_rsp_data      (snp_rsp_data),
    .dcmd_valid        (dcmd_valid),
    .dcmd_data         (dcmd_data),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  // CLOCK
  real period_ns;
  int cycle;

  // The period comes from +period_ns alone, and a run without it fails, so
  // that the bench never runs at another grade's period by default.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BANK BENCH ERROR: no clock period given (+period_ns=NS)");
      $display("BENCH FAIL");
      $finish;
    end
    $display("clock period %0.3f ns", period_ns);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BANK BENCH ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // CHECKS
  int errors;
  int checks;

  function automatic void check(logic condition, string message);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      if (errors <= 30) begin
        $display("BANK BENCH ERROR cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  // FIELDS OF THE INTERFACE TABLES
  function automatic logic [32:0] request(logic error, logic [2:0] op, logic [1:0] core, logic [3:0] id,
                                          logic [13:0] tag, logic [8:0] set);
    return {error, op, core, id, tag, set};
  endfunction

  function automatic logic [24:0] snoop(logic [1:0] op, logic [13:0] tag, logic [8:0] set);
    return {op, tag, set};
  endfunction

  function automatic logic [11:0] result(logic [3:0] id, logic [1:0] status, logic way, logic [1:0] prior,
                                         logic [1:0] state, logic repaired);
    return {id, status, way, prior, state, repaired};
  endfunction

  function automatic logic [7:0] snoop_response(logic repaired, logic dirty, logic way, logic [1:0] state,
                                                logic [1:0] prior);
    return {1'b0, repaired, dirty, way, state, prior};
  endfunction

  function automatic logic [15:0] command(logic [1:0] code, logic way, logic [8:0] set, logic [1:0] core,
                                          logic victim_dirty, logic supply);
    return {code, way, set, core, victim_dirty, supply};
  endfunction

  // no command has every bit set, because only an EVICT supplies the line
  localparam logic [15:0] NO_COMMAND = 16'hffff;

  // IDLE INPUTS
  task automatic drive_idle();
    req_valid = 1'b0;
    req_data = '0;
    snp_valid = 1'b0;
    snp_data = '0;
    walk_valid = 1'b0;
    walk_op = WALK_SCRUB;
    walk_way = 1'b0;
    walk_set = '0;
    rsp_credit = 1'b0;
    stat_clear = 1'b0;
  endtask

  // OUTPUTS WHILE IN RESET
  task automatic check_reset_outputs(string when);
    check(walk_ready === 1'b0, $sformatf("%s: walk_ready is %b, not 0", when, walk_ready));
    check(req_credit === 1'b0, $sformatf("%s: req_credit is %b", when, req_credit));
    check(rsp_valid === 1'b0, $sformatf("%s: rsp_valid is %b", when, rsp_valid));
    check(snp_rsp_valid === 1'b0, $sformatf("%s: snp_rsp_valid is %b", when, snp_rsp_valid));
    check(dcmd_valid === 1'b0, $sformatf("%s: dcmd_valid is %b", when, dcmd_valid));
    check(stat_core_idle === 1'b1, $sformatf("%s: stat_core_idle is %b, not 1", when, stat_core_idle));
    check(stat_repair_count === 16'd0, $sformatf("%s: stat_repair_count is %h", when, stat_repair_count));
    check(stat_upset === 1'b0, $sformatf("%s: stat_upset is %b", when, stat_upset));
  endtask

  // ONE OPERATION
  // The inputs change at a falling edge, and every output is compared at each
  // of the next WINDOW falling edges. A core result comes CORE_LATENCY cycles
  // after the request and its req_credit pulse CREDIT_LATENCY cycles after it;
  // a snoop response or walker command comes ISSUE_LATENCY cycles after the
  // operation. A command is given in the cycle of its operation's result.
  task automatic watch(string name, int result_at, logic [1:0] core, logic [11:0] expected_result,
                       int response_at, logic [7:0] expected_response, int command_at, logic [15:0] expected_command);
    for (int k = 1; k <= WINDOW; k++) begin
      @(negedge clk);
      drive_idle();
      check(req_credit === (result_at > 0 && k == CREDIT_LATENCY), $sformatf("%s: req_credit %b in cycle %0d", name, req_credit, k));
      check(rsp_valid === (k == result_at), $sformatf("%s: rsp_valid %b in cycle %0d", name, rsp_valid, k));
      check(snp_rsp_valid === (k == response_at), $sformatf("%s: snp_rsp_valid %b in cycle %0d", name, snp_rsp_valid, k));
      check(dcmd_valid === (k == command_at && expected_command !== NO_COMMAND),
            $sformatf("%s: dcmd_valid %b in cycle %0d", name, dcmd_valid, k));
      if (k == result_at) begin
        check(rsp_core === core, $sformatf("%s: rsp_core %0d, expected %0d", name, rsp_core, core));
        check(rsp_data === expected_result, $sformatf("%s: rsp_data %h, expected %h", name, rsp_data, expected_result));
        rsp_credit = 1'b1;
      end
      if (k == response_at) begin
        check(snp_rsp_data === expected_response,
              $sformatf("%s: snp_rsp_data %h, expected %h", name, snp_rsp_data, expected_response));
      end
      if (k == command_at && expected_command !== NO_COMMAND) begin
        check(dcmd_data === expected_command, $sformatf("%s: dcmd_data %h, expected %h", name, dcmd_data, expected_command));
      end
    end
    check(stat_core_idle === 1'b1, $sformatf("%s: stat_core_idle %b after the operation", name, stat_core_idle));
  endtask

  // the result goes to the core named in bits 28:27 of the request
  task automatic core_request(string name, logic [32:0] data, logic [11:0] expected_result, logic [15:0] expected_command);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = data;
    watch(name, CORE_LATENCY, data[28:27], expected_result, 0, 8'h00, CORE_LATENCY, expected_command);
  endtask

  task automatic snoop_request(string name, logic [24:0] data, logic [7:0] expected_response, logic [15:0] expected_command);
    @(negedge clk);
    snp_valid = 1'b1;
    snp_data = data;
    watch(name, 0, 2'd0, 12'h000, ISSUE_LATENCY, expected_response, ISSUE_LATENCY, expected_command);
  endtask

  task automatic walker_operation(string name, logic [1:0] op, logic way, logic [8:0] set, logic [15:0] expected_command);
    @(negedge clk);
    walk_valid = 1'b1;
    walk_op = op;
    walk_way = way;
    walk_set = set;
    watch(name, 0, 2'd0, 12'h000, 0, 8'h00, ISSUE_LATENCY, expected_command);
  endtask

  // ADDRESSES
  // The seed picks the set and the tags. Tags A and C have bit 0 clear and tag B
  // has it set, which decides the victim when both ways are valid.
  int seed;
  logic [8:0]  set;
  logic [8:0]  empty_set;
  logic [13:0] tag_a;
  logic [13:0] tag_b;
  logic [13:0] tag_c;
  real reset_phase;

  task automatic pick_addresses();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    set = 9'((seed * 181 + 67) % NUM_SETS);
    empty_set = set ^ 9'h155;
    tag_a = 14'((seed * 2741 + 1234) % 16384) & 14'h3ffe;
    tag_b = tag_a ^ 14'h2a51;
    tag_c = tag_a ^ 14'h1c0c;
    reset_phase = 0.1 + 0.1 * real'(seed % 5);
  endtask

  // ONE REPAIR
  // Line B, in E in way 0, is flushed and read again. The first write of
  // lane 1 after injection is armed flips one tag bit of its copy, and the
  // next lookup of the set rewrites that copy and counts the repair.
  task automatic repair(string name);
    core_request({name, ": FLUSH B"}, request(1'b0, OP_FLUSH, 2'd1, 4'd12, tag_b, set),
                 result(4'd12, RS_HIT, 1'b0, ST_E, ST_I, 1'b0), NO_COMMAND);
    inj_enable = 1'b1;
    inj_lane = 2'd1;
    inj_bit = 5'(seed % 14 + 2);
    inj_every = 1'b0;
    core_request({name, ": READ B with lane 1's write upset"}, request(1'b0, OP_READ, 2'd0, 4'd13, tag_b, set),
                 result(4'd13, RS_MISS, 1'b0, ST_I, ST_E, 1'b0), command(DC_FILL, 1'b0, set, 2'd0, 1'b0, 1'b0));
    inj_enable = 1'b0;
    core_request({name, ": PROBE B repairs lane 1"}, request(1'b0, OP_PROBE, 2'd1, 4'd14, tag_b, set),
                 result(4'd14, RS_HIT, 1'b0, ST_E, ST_E, 1'b1), NO_COMMAND);
    check(stat_repair_count === 16'd1, $sformatf("%s: stat_repair_count %0d after one repair", name, stat_repair_count));
    check(stat_upset === 1'b1, $sformatf("%s: stat_upset not set", name));
  endtask

  // TEST
  initial begin
    pick_addresses();
    errors = 0;
    checks = 0;
    drive_idle();
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    inj_enable = 1'b0;
    inj_lane = 2'd3;
    inj_bit = 5'd0;
    inj_every = 1'b0;

    // FUNCTIONAL RESET
    // The outputs are judged only once the reset has acted. Its release takes
    // two edges through each lane's synchronizer.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (BLOCK_RESET_CYCLES) @(negedge clk);
    check_reset_outputs("in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check(walk_ready === 1'b0, "walk_ready rose one edge after the release");
    @(negedge clk);
    check(walk_ready === 1'b1, "walk_ready not high two edges after the release");
    check(stat_core_idle === 1'b1, "stat_core_idle not 1 after the reset");

    // INVALIDATE WALK
    // One set a cycle, as after a power cycle: no result, response, command or repair.
    for (int s = 0; s < NUM_SETS; s++) begin
      walk_valid = 1'b1;
      walk_op = WALK_INVALIDATE;
      walk_way = 1'b0;
      walk_set = 9'(s);
      @(negedge clk);
      check(walk_ready === 1'b1, "walk_ready fell during the invalidate walk");
      check({req_credit, rsp_valid, snp_rsp_valid, dcmd_valid} === 4'b0000,
            $sformatf("an output is valid during the invalidate walk (set %0d)", s));
    end
    drive_idle();
    repeat (WINDOW) @(negedge clk);
    check({req_credit, rsp_valid, snp_rsp_valid, dcmd_valid} === 4'b0000, "an output is valid after the invalidate walk");
    check(stat_repair_count === 16'd0 && stat_upset === 1'b0, "the invalidate walk counted a repair");

    // CORE OPERATIONS AND SNOOPS ON ONE SET
    core_request("READ A misses", request(1'b0, OP_READ, 2'd1, 4'd1, tag_a, set),
                 result(4'd1, RS_MISS, 1'b0, ST_I, ST_E, 1'b0), command(DC_FILL, 1'b0, set, 2'd1, 1'b0, 1'b0));
    core_request("PROBE A hits in E", request(1'b0, OP_PROBE, 2'd2, 4'd2, tag_a, set),
                 result(4'd2, RS_HIT, 1'b0, ST_E, ST_E, 1'b0), NO_COMMAND);
    core_request("WRITE A hits in E", request(1'b0, OP_WRITE, 2'd1, 4'd3, tag_a, set),
                 result(4'd3, RS_HIT, 1'b0, ST_E, ST_M, 1'b0), command(DC_WRITE, 1'b0, set, 2'd1, 1'b0, 1'b0));
    core_request("READ B takes the invalid way 1", request(1'b0, OP_READ, 2'd3, 4'd4, tag_b, set),
                 result(4'd4, RS_MISS, 1'b1, ST_I, ST_E, 1'b0), command(DC_FILL, 1'b1, set, 2'd3, 1'b0, 1'b0));
    snoop_request("SNP_SHARED B hits in E", snoop(SNP_SHARED, tag_b, set),
                  snoop_response(1'b0, 1'b0, 1'b1, ST_S, ST_E), NO_COMMAND);
    core_request("READ_EXCL B hits in S", request(1'b0, OP_READ_EXCL, 2'd2, 4'd5, tag_b, set),
                 result(4'd5, RS_UPGRADE, 1'b1, ST_S, ST_M, 1'b0), command(DC_FILL, 1'b1, set, 2'd2, 1'b0, 1'b0));
    core_request("READ_EXCL C evicts dirty way 0", request(1'b0, OP_READ_EXCL, 2'd0, 4'd6, tag_c, set),
                 result(4'd6, RS_MISS, 1'b0, ST_I, ST_M, 1'b0), command(DC_FILL, 1'b0, set, 2'd0, 1'b1, 1'b0));
    snoop_request("SNP_INVAL B hits in M", snoop(SNP_INVAL, tag_b, set),
                  snoop_response(1'b0, 1'b1, 1'b1, ST_I, ST_M), command(DC_EVICT, 1'b1, set, 2'd0, 1'b0, 1'b1));
    snoop_request("SNP_PROBE C hits in M", snoop(SNP_PROBE, tag_c, set),
                  snoop_response(1'b0, 1'b0, 1'b0, ST_M, ST_M), NO_COMMAND);
    core_request("FLUSH C hits in M", request(1'b0, OP_FLUSH, 2'd3, 4'd7, tag_c, set),
                 result(4'd7, RS_HIT, 1'b0, ST_M, ST_I, 1'b0), command(DC_EVICT, 1'b0, set, 2'd3, 1'b0, 1'b0));
    core_request("READ B takes the first invalid way", request(1'b0, OP_READ, 2'd1, 4'd8, tag_b, set),
                 result(4'd8, RS_MISS, 1'b0, ST_I, ST_E, 1'b0), command(DC_FILL, 1'b0, set, 2'd1, 1'b0, 1'b0));

    // MISSES, ERRORS AND THE WALKER
    core_request("WRITE misses an empty set", request(1'b0, OP_WRITE, 2'd2, 4'd9, tag_a, empty_set),
                 result(4'd9, RS_MISS, 1'b0, ST_I, ST_I, 1'b0), NO_COMMAND);
    snoop_request("SNP_SHARED misses an empty set", snoop(SNP_SHARED, tag_b, empty_set), 8'h00, NO_COMMAND);
    core_request("error request", request(1'b1, OP_READ, 2'd0, 4'd10, tag_b, set),
                 result(4'd10, RS_ERROR, 1'b0, ST_I, ST_I, 1'b0), NO_COMMAND);
    walker_operation("SCRUB", WALK_SCRUB, 1'b0, set, NO_COMMAND);
    core_request("WRITE B after the error request and the scrub", request(1'b0, OP_WRITE, 2'd1, 4'd11, tag_b, set),
                 result(4'd11, RS_HIT, 1'b0, ST_E, ST_M, 1'b0), command(DC_WRITE, 1'b0, set, 2'd1, 1'b0, 1'b0));
    walker_operation("walker FLUSH of way 0 in M", WALK_FLUSH, 1'b0, set, command(DC_EVICT, 1'b0, set, 2'd0, 1'b0, 1'b0));
    walker_operation("walker FLUSH of way 1 in I", WALK_FLUSH, 1'b1, set, NO_COMMAND);
    core_request("PROBE B misses after the flush", request(1'b0, OP_PROBE, 2'd3, 4'd12, tag_b, set),
                 result(4'd12, RS_MISS, 1'b0, ST_I, ST_I, 1'b0), NO_COMMAND);
    check(stat_repair_count === 16'd0 && stat_upset === 1'b0, "a repair was counted without an upset copy");

    // REPAIR
    core_request("READ B takes way 0 again", request(1'b0, OP_READ, 2'd2, 4'd13, tag_b, set),
                 result(4'd13, RS_MISS, 1'b0, ST_I, ST_E, 1'b0), command(DC_FILL, 1'b0, set, 2'd2, 1'b0, 1'b0));
    repair("first repair");
    core_request("PROBE B finds the copies equal", request(1'b0, OP_PROBE, 2'd1, 4'd15, tag_b, set),
                 result(4'd15, RS_HIT, 1'b0, ST_E, ST_E, 1'b0), NO_COMMAND);
    check(stat_repair_count === 16'd1, "a lookup without a repair changed stat_repair_count");
    @(negedge clk);
    stat_clear = 1'b1;
    @(negedge clk);
    stat_clear = 1'b0;
    check(stat_repair_count === 16'd0 && stat_upset === 1'b0, "stat_clear left the repair count or the upset flag");

    // FUNCTIONAL RESET IN MID-TRAFFIC
    // The reset asserts at once, with a request in flight and a repair
    // counted. A request offered in the cycle before the lanes leave reset is
    // not taken, and one offered in the first cycle after is.
    repair("repair before the reset");
    @(negedge clk);
    req_valid = 1'b1;
    req_data = request(1'b0, OP_PROBE, 2'd3, 4'd6, tag_b, set);
    @(negedge clk);
    drive_idle();
    @(posedge clk);
    #(period_ns * reset_phase);
    rst_n = 1'b0;
    #(period_ns * 0.1);
    check_reset_outputs("as rst_n falls in mid-traffic");
    repeat (BLOCK_RESET_CYCLES) @(negedge clk);
    check_reset_outputs("in reset after traffic");
    rst_n = 1'b1;
    @(negedge clk);
    check(walk_ready === 1'b0, "walk_ready rose one edge after the release in mid-traffic");
    req_valid = 1'b1;
    req_data = request(1'b0, OP_READ, 2'd0, 4'd7, tag_a, empty_set);
    @(negedge clk);
    check(walk_ready === 1'b1, "walk_ready not high two edges after the release in mid-traffic");
    req_data = request(1'b0, OP_PROBE, 2'd2, 4'd8, tag_b, set);
    watch("PROBE B in the first cycle after the reset", CORE_LATENCY, 2'd2, result(4'd8, RS_HIT, 1'b0, ST_E, ST_E, 1'b0),
          0, 8'h00, CORE_LATENCY, NO_COMMAND);
    core_request("PROBE misses where the request in reset would have allocated", request(1'b0, OP_PROBE, 2'd0, 4'd9, tag_a, empty_set),
                 result(4'd9, RS_MISS, 1'b0, ST_I, ST_I, 1'b0), NO_COMMAND);

    // TEST-MODE RESET
    // In test mode every synchronized reset follows the rst_n pin, so
    // walk_ready falls and rises with it in the same cycle, with the
    // functional clock running.
    repair("repair before the test-mode reset");
    @(negedge clk);
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    check(walk_ready === 1'b1, "walk_ready fell when test mode was entered");
    @(posedge clk);
    #(period_ns * reset_phase);
    rst_n = 1'b0;
    #(period_ns * 0.1);
    check(walk_ready === 1'b0, "in test mode walk_ready did not fall with rst_n");
    repeat (BLOCK_RESET_CYCLES) @(negedge clk);
    check_reset_outputs("in test mode in reset");
    @(posedge clk);
    #(period_ns * reset_phase);
    rst_n = 1'b1;
    #(period_ns * 0.1);
    check(walk_ready === 1'b1, "in test mode walk_ready did not rise with rst_n in the same cycle");
    @(posedge clk);
    @(negedge clk);
    check(walk_ready === 1'b1, "in test mode walk_ready low one edge after the release");
    test_mode = 1'b0;
    repeat (2) @(negedge clk);
    check(walk_ready === 1'b1, "walk_ready fell when test mode was left");

    // The reset clears the lanes but not the copies.
    core_request("PROBE B after the test-mode reset", request(1'b0, OP_PROBE, 2'd2, 4'd1, tag_b, set),
                 result(4'd1, RS_HIT, 1'b0, ST_E, ST_E, 1'b0), NO_COMMAND);

    // VERDICT
    $display("bank bench: %0d checks, %0d errors, set %0d, %0d cycles", checks, errors, set, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
