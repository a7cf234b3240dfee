// Upsets in the gated lane registers of one bank, against a reference bank that runs the same traffic without them.
`timescale 1ns/1ps
module l2t_upset_tb;

  import l2t_pkg::*;
  import l2t_bank_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int NUM_SETS = 512;
  localparam int WALK_TAIL = 8;

  // entries, then the pointers, the result credits, S0 to S4 and the status
  localparam int REG_POINTERS = QUEUE_DEPTH;
  localparam int REG_CREDITS = QUEUE_DEPTH + 1;
  localparam int REG_S0 = QUEUE_DEPTH + 2;
  localparam int REG_S1 = QUEUE_DEPTH + 3;
  localparam int REG_S2 = QUEUE_DEPTH + 4;
  localparam int REG_S3 = QUEUE_DEPTH + 5;
  localparam int REG_S4 = QUEUE_DEPTH + 6;
  localparam int REG_STATUS = QUEUE_DEPTH + 7;
  localparam int NUM_REGISTERS = QUEUE_DEPTH + 8;
  localparam int PROBE_W = 128;

  localparam int ROUNDS = 16;            // single-lane upset pairs per register
  localparam int SECOND_UPSET_GAP = 3;   // cycles from the first upset to the second
  localparam int CLOSED_GATE_TRIES = 400;
  localparam int DOUBLE_UPSET_WATCH = 300;

  // BANK PORTS
  typedef struct packed {
    logic                   req_credit;
    logic                   walk_ready;
    logic [REPAIR_W-1:0]    stat_repair_count;
    logic                   stat_upset;
    logic                   stat_core_idle;
    logic                   rsp_valid;
    logic [1:0]             rsp_core;
    logic [RESULT_W-1:0]    rsp_data;
    logic                   snp_rsp_valid;
    logic [SNOOP_RSP_W-1:0] snp_rsp_data;
    logic                   dcmd_valid;
    logic [DCMD_W-1:0]      dcmd_data;
    logic [3:0]             scan_out;
  } outputs_t;

  logic       clk;
  logic       rst_n;
  logic       req_valid;
  request_t   req_data;
  logic       snp_valid;
  snoop_t     snp_data;
  logic       walk_valid;
  logic [1:0] walk_op;
  logic       walk_way;
  logic [SET_W-1:0] walk_set;
  logic       rsp_credit;
  logic       inj_enable;
  logic [1:0] inj_lane;
  logic [4:0] inj_bit;
  logic       inj_every;
  logic       stat_clear;
  outputs_t   dut_out;
  outputs_t   reference_out;

  // BANKS
  // Both banks see the same inputs. Only dut is upset.
  `define BANK_INSTANCE(NAME, OUT) \
    l2t_bank NAME ( \
      .clk               (clk), \
      .rst_n             (rst_n), \
      .req_valid         (req_valid), \
      .req_data          (req_data), \
      .req_credit        (OUT.req_credit), \
      .snp_valid         (snp_valid), \
      .snp_data          (snp_data), \
      .walk_valid        (walk_valid), \
      .walk_op           (walk_op), \
      .walk_way          (walk_way), \
      .walk_set          (walk_set), \
      .tag_wr_hold       (1'b0), \
      .rsp_credit        (rsp_credit), \
      .inj_enable        (inj_enable), \
      .inj_lane          (inj_lane), \
      .inj_bit           (inj_bit), \
      .inj_every         (inj_every), \
      .stat_clear        (stat_clear), \
      .walk_ready        (OUT.walk_ready), \
      .stat_repair_count (OUT.stat_repair_count), \
      .stat_upset        (OUT.stat_upset), \
      .stat_core_idle    (OUT.stat_core_idle), \
      .rsp_valid         (OUT.rsp_valid), \
      .rsp_core          (OUT.rsp_core), \
      .rsp_data          (OUT.rsp_data), \
      .snp_rsp_valid     (OUT.snp_rsp_valid), \
      .snp_rsp_data      (OUT.snp_rsp_data), \
      .dcmd_valid        (OUT.dcmd_valid), \
      .dcmd_data         (OUT.dcmd_data), \
      .test_mode         (1'b0), \
      .scan_en           (1'b0), \
      .scan_in           (4'd0), \
      .scan_out          (OUT.scan_out) \
    );

  `BANK_INSTANCE(dut, dut_out)
  `BANK_INSTANCE(reference, reference_out)

  // CLOCK
  int cycle;
  // The period is the run's +period_ns, which make takes from the speed
  // grade. A run without it fails, so that no run is timed at a default.
  function automatic real plusarg_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.0;
    return period;
  endfunction

  real clock_period = plusarg_period();

  initial begin
    if (clock_period <= 0.0) begin
      $display("UPSET FAIL: no clock period given (+period_ns=NS)");
      $error("no clock period");
      $finish;
    end
    $display("clock period %0.3f ns", clock_period);
    clk = 1'b0;
    cycle = 0;
    forever #(clock_period / 2) clk = ~clk;
  end
  always @(posedge clk) cycle <= cycle + 1;

  // ERRORS
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("UPSET ERROR cycle %0d: %s", cycle, message);
  endfunction

  // REGISTER PROBES
  // Each gated lane register of dut has its value, gate enable and load
  // visible here, and takes a deposit: a force released at once, so the
  // register keeps the deposited value until its clock next loads it.
  wire [PROBE_W-1:0] probe_q [NUM_LANES][NUM_REGISTERS];
  wire               probe_enable [NUM_LANES][NUM_REGISTERS];
  wire               probe_load [NUM_LANES][NUM_REGISTERS];
  wire [PROBE_W-1:0] reference_q [NUM_LANES][NUM_REGISTERS];

  event              deposit;
  logic [NUM_LANES-1:0] deposit_lanes;
  int                deposit_index;
  logic [PROBE_W-1:0] deposit_value;

  `define REGISTER_PROBE(INDEX, PATH, WIDTH) \
    assign probe_q[l][INDEX] = PROBE_W'(dut.g_lane[l].u_lane.PATH.q); \
    assign probe_enable[l][INDEX] = dut.g_lane[l].u_lane.PATH.enable; \
    assign probe_load[l][INDEX] = dut.g_lane[l].u_lane.PATH.load; \
    assign reference_q[l][INDEX] = PROBE_W'(reference.g_lane[l].u_lane.PATH.q); \
    always @(deposit) begin \
      if (deposit_lanes[l] && deposit_index == INDEX) begin \
        force dut.g_lane[l].u_lane.PATH.q = deposit_value[WIDTH-1:0]; \
        release dut.g_lane[l].u_lane.PATH.q; \
      end \
    end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_probe
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      `REGISTER_PROBE(e, g_entry[e].u_entry, $bits(request_t))
    end
    `REGISTER_PROBE(REG_POINTERS, u_pointers, $bits(queue_pointers_t))
    `REGISTER_PROBE(REG_CREDITS, u_credits, CREDIT_W)
    `REGISTER_PROBE(REG_S0, u_s0, $bits(operation_t))
    `REGISTER_PROBE(REG_S1, u_s1, $bits(operation_t))
    `REGISTER_PROBE(REG_S2, u_s2, $bits(lookup_t))
    `REGISTER_PROBE(REG_S3, u_s3, $bits(result_t))
    `REGISTER_PROBE(REG_S4, u_s4, $bits(written_t))
    `REGISTER_PROBE(REG_STATUS, u_status, $bits(status_t))
  end

  function automatic string register_name(int index);
    if (index < QUEUE_DEPTH)
      return $sformatf("entry %0d", index);
    case (index)
      REG_POINTERS: return "pointers";
      REG_CREDITS: return "credits";
      REG_S0: return "S0";
      REG_S1: return "S1";
      REG_S2: return "S2";
      REG_S3: return "S3";
      REG_S4: return "S4";
      default: return "status";
    endcase
  endfunction

  function automatic int register_width(int index);
    if (index < QUEUE_DEPTH)
      return $bits(request_t);
    case (index)
      REG_POINTERS: return $bits(queue_pointers_t);
      REG_CREDITS: return CREDIT_W;
      REG_S0, REG_S1: return $bits(operation_t);
      REG_S2: return $bits(lookup_t);
      REG_S3: return $bits(result_t);
      REG_S4: return $bits(written_t);
      default: return $bits(status_t);
    endcase
  endfunction

  function automatic logic [PROBE_W-1:0] voted_value(int index);
    return (probe_q[0][index] & probe_q[1][index]) | (probe_q[0][index] & probe_q[2][index])
         | (probe_q[1][index] & probe_q[2][index]);
  endfunction

  // a nonzero flip of one to three random bits within the register
  function automatic logic [PROBE_W-1:0] random_mask(int index);
    logic [PROBE_W-1:0] mask;
    int width;
    width = register_width(index);
    mask = '0;
    for (int i = 0; i <= $urandom_range(2); i++)
      mask[$urandom_range(width - 1)] = 1'b1;
    return mask;
  endfunction

  // OUTPUT COMPARISON
  // Every output of the two banks is compared at every falling edge, when
  // the outputs of the last rising edge have settled.
  bit compare_expect_equal;
  int mismatch_cycles;
  int first_mismatch;

  always @(negedge clk) begin
    if (dut_out !== reference_out) begin
      mismatch_cycles++;
      if (first_mismatch < 0)
        first_mismatch = cycle;
      if (compare_expect_equal)
        fail($sformatf("outputs differ: dut %h, reference %h", dut_out, reference_out));
    end
  end

  // TRAFFIC
  // The bench holds the queue credits of the arbiter above each bank, and
  // sends a request only while both banks have room for it, so that a bank
  // upset in two lanes cannot overflow its queue. It returns a result credit
  // for each result of the reference bank a few cycles after it leaves.
  int queue_credits;
  int reference_credits;
  int pending_results;
  bit traffic_on;
  bit injection_on;
  int requests_sent;
  int snoops_sent;
  int scrubs_sent;
  int results_seen;
  int commands_seen;

  localparam logic [TAG_W-1:0] TAGS [4] = '{14'h0123, 14'h2a5c, 14'h1ff0, 14'h3007};

  function automatic logic [SET_W-1:0] random_set();
    return SET_W'($urandom_range(7) * 37);
  endfunction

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

  task automatic drive_traffic();
    drive_idle();
    if (queue_credits > 0 && reference_credits > 0 && $urandom_range(1) == 0) begin
      req_valid = 1'b1;
      req_data.error = ($urandom_range(15) == 0);
      req_data.op = ($urandom_range(7) == 0) ? 3'($urandom_range(7)) : 3'($urandom_range(4));
      req_data.core = 2'($urandom_range(3));
      req_data.id = 4'($urandom_range(15));
      req_data.tag = TAGS[$urandom_range(3)];
      req_data.set = random_set();
      queue_credits--;
      reference_credits--;
      requests_sent++;
    end
    if ($urandom_range(2) == 0) begin
      snp_valid = 1'b1;
      snp_data.op = 2'($urandom_range(2));
      snp_data.tag = TAGS[$urandom_range(3)];
      snp_data.set = random_set();
      snoops_sent++;
    end else if ($urandom_range(11) == 0) begin
      walk_valid = 1'b1;
      walk_op = WALK_SCRUB;
      walk_set = random_set();
      scrubs_sent++;
    end
    if (pending_results > 0 && $urandom_range(1) == 0) begin
      rsp_credit = 1'b1;
      pending_results--;
    end
    stat_clear = ($urandom_range(199) == 0);

    // Injection flips one bit of one lane's writes in stretches, which gives
    // repairs and so loads of the status register.
    if ($urandom_range(63) == 0) begin
      injection_on = ~injection_on;
      inj_lane = 2'($urandom_range(2));
      inj_bit = 5'($urandom_range(31));
      inj_every = 1'($urandom_range(1));
    end
    inj_enable = injection_on;
  endtask

  // Inputs change at the falling edge, after the credits and results of the
  // last rising edge are counted from the reference bank.
  always @(negedge clk) begin
    if (dut_out.req_credit === 1'b1)
      queue_credits++;
    if (reference_out.req_credit === 1'b1)
      reference_credits++;
    if (reference_out.rsp_valid === 1'b1) begin
      pending_results++;
      results_seen++;
    end
    if (reference_out.dcmd_valid === 1'b1)
      commands_seen++;
    if (traffic_on)
      drive_traffic();
  end

  // RESET AND INVALIDATE WALK
  // The SRAM copies start unknown, so both banks are reset and every set is
  // invalidated before traffic, as after a power cycle.
  task automatic restart_banks();
    traffic_on = 1'b0;
    injection_on = 1'b0;
    @(negedge clk);
    drive_idle();
    inj_enable = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    queue_credits = QUEUE_DEPTH;
    reference_credits = QUEUE_DEPTH;
    pending_results = 0;
    while (reference_out.walk_ready !== 1'b1 || dut_out.walk_ready !== 1'b1)
      @(negedge clk);
    for (int set = 0; set < NUM_SETS; set++) begin
      walk_valid = 1'b1;
      walk_op = WALK_INVALIDATE;
      walk_set = SET_W'(set);
      @(negedge clk);
    end
    drive_idle();
    repeat (WALK_TAIL) @(negedge clk);
    stat_clear = 1'b1;
    @(negedge clk);
    stat_clear = 1'b0;
  endtask

  // DEPOSIT
  // A deposit is made one nanosecond after the falling edge, once the
  // inputs for the next rising edge are settled.
  task automatic make_deposit(int index, logic [NUM_LANES-1:0] lanes, logic [PROBE_W-1:0] value);
    deposit_index = index;
    deposit_lanes = lanes;
    deposit_value = value;
    -> deposit;
    #0.1;
  endtask

  // The gate of lane l is closed when neither a load nor a disagreement opens it.
  function automatic bit gate_closed(int index, int l);
    return probe_enable[l][index] === 1'b0 && probe_load[l][index] === 1'b0;
  endfunction

  int upsets_made;
  int reloads_seen;
  int reload_failures;
  int single_mismatches;
  int gate_waits;
  int upsets_per_register [NUM_REGISTERS];

  // One upset of one lane while its gate is closed and it holds the vote.
  // The first upset of a pair also waits until all three lanes agree. The
  // deposited value must be seen behind the open gate, and after the next
  // rising edge all three lanes must hold the vote from before the upset, as
  // the reference does.
  task automatic single_upset(int index, int l, logic [PROBE_W-1:0] mask, bit first);
    logic [PROBE_W-1:0] held;
    logic [PROBE_W-1:0] wrong;
    int tries;
    tries = 0;
    @(negedge clk);
    #1;
    while (!(gate_closed(index, l) && probe_q[l][index] === voted_value(index)
             && (!first || (probe_q[0][index] === probe_q[1][index] && probe_q[1][index] === probe_q[2][index])))) begin
      tries++;
      if (tries == CLOSED_GATE_TRIES) begin
        fail($sformatf("%s of lane %0d: gate not closed in %0d cycles", register_name(index), l, tries));
        return;
      end
      @(negedge clk);
      #1;
    end
    gate_waits += tries;
    held = probe_q[l][index];
    wrong = held ^ mask;
    make_deposit(index, NUM_LANES'(1) << l, wrong);
    upsets_made++;
    upsets_per_register[index]++;
    if (probe_q[l][index] !== wrong) begin
      fail($sformatf("%s of lane %0d: deposit of %h not taken, reads %h", register_name(index), l, wrong,
                     probe_q[l][index]));
      return;
    end
    if (probe_enable[l][index] !== 1'b1 || probe_load[l][index] !== 1'b0)
      fail($sformatf("%s of lane %0d: after the upset the gate enable is %b and the load %b", register_name(index), l,
                     probe_enable[l][index], probe_load[l][index]));
    @(posedge clk);
    #1;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (probe_q[k][index] !== held) begin
        reload_failures++;
        fail($sformatf("%s of lane %0d: %h after the edge that follows the upset of lane %0d, vote was %h",
                       register_name(index), k, probe_q[k][index], l, held));
        return;
      end
      if (probe_q[k][index] !== reference_q[k][index])
        fail($sformatf("%s of lane %0d: %h after the reload, reference %h", register_name(index), k,
                       probe_q[k][index], reference_q[k][index]));
    end
    reloads_seen++;
  endtask

  // SINGLE-LANE UPSETS
  // Each register is upset in one lane and, a few cycles later, in another
  // lane with the same bits flipped. Without the reload the second upset
  // would find the first still in place and outvote the good lane.
  task automatic single_lane_rounds();
    compare_expect_equal = 1'b1;
    traffic_on = 1'b1;
    for (int index = 0; index < NUM_REGISTERS; index++) begin
      for (int round = 0; round < ROUNDS; round++) begin
        int first_lane;
        int second_lane;
        logic [PROBE_W-1:0] mask;
        first_lane = $urandom_range(NUM_LANES - 1);
        second_lane = (first_lane + 1 + $urandom_range(1)) % NUM_LANES;
        mask = random_mask(index);
        repeat ($urandom_range(20, 4)) @(negedge clk);
        single_upset(index, first_lane, mask, 1'b1);
        repeat (SECOND_UPSET_GAP - 1) @(negedge clk);
        single_upset(index, second_lane, mask, 1'b0);
      end
    end
    repeat (50) @(negedge clk);
  endtask

  // TWO-LANE UPSETS
  // The same flip in two lanes at once defeats the vote, which triple
  // redundancy cannot mask. The outputs must then differ from the
  // reference, or the comparison above would be blind.
  int double_cases;
  int double_seen;

  task automatic double_upset(int index, logic [PROBE_W-1:0] mask, string what);
    logic [PROBE_W-1:0] wrong;
    int lanes;
    int earlier_mismatches;
    restart_banks();
    compare_expect_equal = 1'b0;
    traffic_on = 1'b1;
    repeat (40) @(negedge clk);

    // the queue entry is taken at the head of a queue with requests waiting
    if (index < QUEUE_DEPTH) begin
      queue_pointers_t pointers;
      int tries;
      tries = 0;
      #1;
      pointers = queue_pointers_t'(voted_value(REG_POINTERS));
      while (pointers.count < 2 && tries < CLOSED_GATE_TRIES) begin
        @(negedge clk);
        #1;
        pointers = queue_pointers_t'(voted_value(REG_POINTERS));
        tries++;
      end
      index = int'(pointers.read_ptr);
    end else begin
      @(negedge clk);
      #1;
    end
    for (int tries = 0; !(gate_closed(index, 0) && gate_closed(index, 1) && gate_closed(index, 2)); tries++) begin
      if (tries == CLOSED_GATE_TRIES) begin
        fail($sformatf("%s: gates not closed in %0d cycles", register_name(index), tries));
        return;
      end
      @(negedge clk);
      #1;
    end
    lanes = $urandom_range(NUM_LANES - 1);
    wrong = voted_value(index) ^ mask;
    earlier_mismatches = mismatch_cycles;
    first_mismatch = -1;
    make_deposit(index, ~(NUM_LANES'(1) << lanes), wrong);
    double_cases++;
    repeat (DOUBLE_UPSET_WATCH) @(negedge clk);
    if (mismatch_cycles > earlier_mismatches) begin
      double_seen++;
      $display("two-lane upset of %s (%s): outputs differ from the reference in %0d of %0d cycles, first seen %0d cycles after it",
               register_name(index), what, mismatch_cycles - earlier_mismatches, DOUBLE_UPSET_WATCH,
               first_mismatch - (cycle - DOUBLE_UPSET_WATCH));
    end else begin
      fail($sformatf("two-lane upset of %s (%s) changed no output in %0d cycles", register_name(index), what,
                     DOUBLE_UPSET_WATCH));
    end
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    mismatch_cycles = 0;
    first_mismatch = -1;
    compare_expect_equal = 1'b1;
    traffic_on = 1'b0;
    injection_on = 1'b0;
    inj_lane = '0;
    inj_bit = '0;
    inj_every = 1'b0;
    upsets_made = 0;
    reloads_seen = 0;
    reload_failures = 0;
    gate_waits = 0;
    double_cases = 0;
    double_seen = 0;
    requests_sent = 0;
    snoops_sent = 0;
    scrubs_sent = 0;
    results_seen = 0;
    commands_seen = 0;
    rst_n = 1'b1;
    drive_idle();
    inj_enable = 1'b0;
    #1;
    restart_banks();

    single_lane_rounds();
    single_mismatches = mismatch_cycles;
    $display("single-lane upsets: %0d upsets of %0d registers in %0d cycles, %0d reloaded at the next edge, %0d output mismatches",
             upsets_made, NUM_REGISTERS, cycle, reloads_seen, single_mismatches);
    $display("cycles spent waiting for a closed gate: %0d", gate_waits);
    for (int index = 0; index < NUM_REGISTERS; index++)
      if (upsets_per_register[index] != 2 * ROUNDS)
        fail($sformatf("%s was upset %0d times, expected %0d", register_name(index), upsets_per_register[index],
                       2 * ROUNDS));
    $display("traffic: %0d requests, %0d snoops, %0d scrubs, %0d results, %0d data-array commands",
             requests_sent, snoops_sent, scrubs_sent, results_seen, commands_seen);
    if (requests_sent == 0 || snoops_sent == 0 || results_seen == 0 || commands_seen == 0)
      fail("the traffic did not reach every output");

    double_upset(REG_STATUS, PROBE_W'(1) << 3, "repair count bit 2");
    double_upset(REG_POINTERS, PROBE_W'(1) << COUNT_W, "read pointer bit 0");
    double_upset(REG_S3, PROBE_W'(1) << 2, "command bit 1");
    double_upset(0, PROBE_W'(1) << (SET_W + TAG_W), "head entry, id bit 0");
    double_upset(REG_CREDITS, PROBE_W'(1) << (CREDIT_W - 1), "top credit bit");
    $display("two-lane upsets: %0d of %0d changed the outputs, the known limit of triple redundancy",
             double_seen, double_cases);

    if (errors == 0)
      $display("UPSET PASS: %0d single-lane upsets of %0d gated registers reloaded at the next edge, no output differed; %0d of %0d two-lane upsets seen at the outputs",
               upsets_made, NUM_REGISTERS, double_seen, double_cases);
    else begin
      $display("UPSET FAIL: %0d errors, %0d single-lane upsets not reloaded, outputs different in %0d cycles after single-lane upsets",
               errors, reload_failures, single_mismatches);
      $error("upset simulation failed");
    end
    $finish;
  end

  initial begin
    #(clock_period * 200000);
    fail("watchdog");
    $display("UPSET FAIL: %0d errors", errors);
    $error("upset simulation failed");
    $finish;
  end

endmodule
