// Power cycles of the switched domain with every domain flop and SRAM word unknown through each off period.
`timescale 1ns/1ps
module l2t_power_cycle_tb;

  import l2t_pkg::*;
  import l2t_ref_model_pkg::*;

  localparam int RUN_TIMEOUT = 6000;
  localparam int ACK_TIMEOUT = 8000;
  localparam int RESULT_TIMEOUT = 200;
  localparam int OFF_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 60000;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic [3:0]        core_req_valid;
  logic [3:0]        core_req_ready;
  logic [3:0][47:0]  core_req_data;
  logic [3:0]        core_rsp_valid;
  logic [3:0][11:0]  core_rsp_data;
  logic        snoop_req_valid;
  logic        snoop_req_ready;
  logic [43:0] snoop_req_data;
  logic        snoop_rsp_valid;
  logic [7:0]  snoop_rsp_data;
  logic [3:0]        darray_cmd_valid;
  logic [3:0][15:0]  darray_cmd_data;
  logic        tag_pwr_good;
  logic        tag_pwr_off_req;
  logic        tag_pwr_off_ack;
  logic [19:0] scan_out;

  l2t_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .core0_req_valid   (core_req_valid[0]),
    .core0_req_ready   (core_req_ready[0]),
    .core0_req_data    (core_req_data[0]),
    .core0_rsp_valid   (core_rsp_valid[0]),
    .core0_rsp_data    (core_rsp_data[0]),
    .core1_req_valid   (core_req_valid[1]),
    .core1_req_ready   (core_req_ready[1]),
    .core1_req_data    (core_req_data[1]),
    .core1_rsp_valid   (core_rsp_valid[1]),
    .core1_rsp_data    (core_rsp_data[1]),
    .core2_req_valid   (core_req_valid[2]),
    .core2_req_ready   (core_req_ready[2]),
    .core2_req_data    (core_req_data[2]),
    .core2_rsp_valid   (core_rsp_valid[2]),
    .core2_rsp_data    (core_rsp_data[2]),
    .core3_req_valid   (core_req_valid[3]),
    .core3_req_ready   (core_req_ready[3]),
    .core3_req_data    (core_req_data[3]),
    .core3_rsp_valid   (core_rsp_valid[3]),
    .core3_rsp_data    (core_rsp_data[3]),
    .snoop_req_valid   (snoop_req_valid),
    .snoop_req_ready   (snoop_req_ready),
    .snoop_req_data    (snoop_req_data),
    .snoop_rsp_valid   (snoop_rsp_valid),
    .snoop_rsp_data    (snoop_rsp_data),
    .darray0_cmd_valid (darray_cmd_valid[0]),
    .darray0_cmd_data  (darray_cmd_data[0]),
    .darray1_cmd_valid (darray_cmd_valid[1]),
    .darray1_cmd_data  (darray_cmd_data[1]),
    .darray2_cmd_valid (darray_cmd_valid[2]),
    .darray2_cmd_data  (darray_cmd_data[2]),
    .darray3_cmd_valid (darray_cmd_valid[3]),
    .darray3_cmd_data  (darray_cmd_data[3]),
    .tag_pwr_good      (tag_pwr_good),
    .tag_pwr_off_req   (tag_pwr_off_req),
    .tag_pwr_off_ack   (tag_pwr_off_ack),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out)
  );

  // DOMAIN FORCES
  // domain_power_off() and domain_power_on() come from the generated list.
  `include "domain_forces.svh"

  // CLOCK AND CYCLE COUNT
  int cycle;
  int errors;
  bit checking;
  bit loss_window;
  bit domain_off;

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
      $display("POWER CYCLE FAIL: no clock period given (+period_ns=NS)");
      $error("no clock period");
      $finish;
    end
    $display("clock period %0.3f ns", clock_period);
    clk = 1'b0;
    cycle = 0;
    forever #(clock_period / 2) clk = ~clk;
  end
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("POWER CYCLE ERROR cycle %0d: %s", cycle, message);
  endfunction

  // UNKNOWN OUTPUTS
  // Every output port is checked at every falling edge once the block reset
  // has been released, through every off period. Each port's unknown cycles
  // are counted, and the first few are printed with the port's value.
  int unknown_cycles;
  int unknown_count [string];
  int unknown_first [string];
  int unknown_last [string];
  logic [47:0] unknown_value [string];

  function automatic void check_known(string name, logic [47:0] value, bit unknown);
    if (unknown) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = cycle;
      end
      unknown_count[name]++;
      unknown_last[name] = cycle;
      unknown_value[name] = value;
      if (unknown_count[name] <= 3)
        fail($sformatf("unknown output %s = %b", name, value));
      else
        errors++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      int errors_before;
      errors_before = errors;
      for (int c = 0; c < 4; c++) begin
        check_known($sformatf("core%0d_req_ready", c), 48'(core_req_ready[c]), $isunknown(core_req_ready[c]));
        check_known($sformatf("core%0d_rsp_valid", c), 48'(core_rsp_valid[c]), $isunknown(core_rsp_valid[c]));
        check_known($sformatf("core%0d_rsp_data", c), 48'(core_rsp_data[c]), $isunknown(core_rsp_data[c]));
        check_known($sformatf("darray%0d_cmd_valid", c), 48'(darray_cmd_valid[c]), $isunknown(darray_cmd_valid[c]));
        check_known($sformatf("darray%0d_cmd_data", c), 48'(darray_cmd_data[c]), $isunknown(darray_cmd_data[c]));
      end
      check_known("snoop_req_ready", 48'(snoop_req_ready), $isunknown(snoop_req_ready));
      check_known("snoop_rsp_valid", 48'(snoop_rsp_valid), $isunknown(snoop_rsp_valid));
      check_known("snoop_rsp_data", 48'(snoop_rsp_data), $isunknown(snoop_rsp_data));
      check_known("tag_pwr_off_ack", 48'(tag_pwr_off_ack), $isunknown(tag_pwr_off_ack));
      check_known("scan_out", 48'(scan_out), $isunknown(scan_out));
      if (errors != errors_before)
        unknown_cycles++;
    end
  end

  // DATA-ARRAY COMMANDS
  logic [15:0] commands [4][$];
  int evicts_seen;
  always @(negedge clk) begin
    if (checking) begin
      for (int b = 0; b < 4; b++) begin
        if (darray_cmd_valid[b] === 1'b1) begin
          commands[b].push_back(darray_cmd_data[b]);
          if (darray_cmd_data[b][15:14] == DC_EVICT)
            evicts_seen++;
        end
      end
    end
  end

  // CORE RESULTS
  // Every result is queued for its core, and one that no sent request can
  // account for is an error outside the window of an unplanned loss.
  logic [11:0] results [4][$];
  int results_owed [4];
  always @(negedge clk) begin
    if (checking) begin
      for (int c = 0; c < 4; c++) begin
        if (core_rsp_valid[c] === 1'b1) begin
          if (loss_window) begin
            $display("cycle %0d: core %0d result %h in the loss window, not checked", cycle, c, core_rsp_data[c]);
          end else if (results_owed[c] <= results[c].size()) begin
            fail($sformatf("core %0d result %h with no request outstanding", c, core_rsp_data[c]));
          end else begin
            results[c].push_back(core_rsp_data[c]);
          end
        end
      end
    end
  end

  // SNOOP PORT
  task automatic snoop_transfer(input logic [43:0] data, output logic [7:0] response);
    int accepted;
    int waited;
    @(negedge clk);
    snoop_req_valid = 1'b1;
    snoop_req_data = data;
    waited = 0;
    while (snoop_req_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        fail("snoop port never ready");
        snoop_req_valid = 1'b0;
        response = 8'hxx;
        return;
      end
    end
    accepted = cycle;
    @(negedge clk);
    snoop_req_valid = 1'b0;
    snoop_req_data = '0;
    while (snoop_rsp_valid !== 1'b1 && cycle < accepted + 20)
      @(negedge clk);
    if (snoop_rsp_valid !== 1'b1) begin
      fail($sformatf("no response to packet %h", data));
      response = 8'hxx;
      return;
    end
    if (cycle != accepted + SNOOP_LATENCY)
      fail($sformatf("response to packet %h after %0d cycles", data, cycle - accepted));
    response = snoop_rsp_data;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    snoop_transfer(l2t_ref_model::cfg_data(PK_CFG_READ, address, 8'h00), value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] response;
    snoop_transfer(l2t_ref_model::cfg_data(PK_CFG_WRITE, address, value), response);
    if (response !== 8'h00)
      fail($sformatf("configuration write answered %h", response));
  endtask

  // REFERENCE MODEL
  l2t_ref_model model;
  core_request_t no_request;
  snoop_packet_t no_packet;
  int snoops_checked;
  int results_checked;
  int commands_checked;

  task automatic expect_command(int bank, logic [15:0] command, string what);
    int waited;
    waited = 0;
    while (commands[bank].size() == 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (commands[bank].size() == 0) begin
      fail($sformatf("%s: no data-array command on bank %0d, expected %h", what, bank, command));
      return;
    end
    if (commands[bank][0] !== command)
      fail($sformatf("%s: data-array command %h on bank %0d, expected %h", what, commands[bank][0], bank, command));
    commands_checked++;
    void'(commands[bank].pop_front());
  endtask

  task automatic snoop_check(logic [1:0] op, int bank, int set, logic [13:0] tag);
    logic [43:0] data;
    logic [7:0] response;
    outcome_t outcome;
    data = l2t_ref_model::snoop_data(op, bank, set, tag);
    snoop_transfer(data, response);
    outcome = model.lookup(bank, set, FWD_NO, 1'b1, no_request, 0, l2t_ref_model::decode_snoop(data));
    if ((response & outcome.response_mask) !== (outcome.response & outcome.response_mask))
      fail($sformatf("snoop op %0d bank %0d set %0d tag %h answered %h, model %h", op, bank, set, tag, response, outcome.response));
    snoops_checked++;
    if (outcome.command_valid)
      expect_command(bank, outcome.command, "snoop");
  endtask

  // CORE PORTS
  task automatic core_send(int core, logic [47:0] data);
    int waited;
    @(negedge clk);
    core_req_valid[core] = 1'b1;
    core_req_data[core] = data;
    waited = 0;
    while (core_req_ready[core] !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("core %0d port never ready", core));
        break;
      end
    end
    results_owed[core]++;
    @(negedge clk);
    core_req_valid[core] = 1'b0;
    core_req_data[core] = '0;
  endtask

  task automatic core_check(int core, logic [2:0] op, int bank, int set, logic [13:0] tag);
    logic [47:0] data;
    logic [11:0] result;
    outcome_t outcome;
    int waited;
    data = l2t_ref_model::core_data(op, 4'(set), bank, set, tag);
    core_send(core, data);
    waited = 0;
    while (results[core].size() == 0 && waited < RESULT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (results[core].size() == 0) begin
      fail($sformatf("core %0d: no result for op %0d bank %0d set %0d", core, op, bank, set));
      results_owed[core]--;
      return;
    end
    result = results[core].pop_front();
    results_owed[core]--;
    outcome = model.lookup(bank, set, FWD_NO, 1'b0, l2t_ref_model::decode_core(data), core, no_packet);
    if ((result & outcome.result_mask) !== (outcome.result & outcome.result_mask))
      fail($sformatf("core %0d op %0d bank %0d set %0d tag %h: result %h, model %h", core, op, bank, set, tag,
                     result, outcome.result));
    results_checked++;
    if (outcome.command_valid)
      expect_command(bank, outcome.command, "core request");
  endtask

  // SEQUENCER
  task automatic wait_for_run(string after);
    logic [7:0] status;
    int start;
    start = cycle;
    status = 8'hff;
    while (cycle < start + RUN_TIMEOUT) begin
      read_register(CFG_SEQ_STATUS, status);
      if (status[2:0] === SEQ_RUN)
        break;
      repeat (40) @(negedge clk);
    end
    if (status[2:0] !== SEQ_RUN) begin
      fail($sformatf("%s: sequencer not in RUN after %0d cycles (SEQ_STATUS %h)", after, cycle - start, status));
      report_and_finish();
    end
    $display("%s: RUN reached after %0d cycles, SEQ_STATUS %h", after, cycle - start, status);
  endtask

  // STATE AFTER RESTORE
  // The model holds every set invalid. Snoops to sets 0, 1, 511 and a sample
  // of others answer the miss code, a core READ misses and allocates, and a
  // second snoop of that line sees its new state.
  task automatic check_restored(string after, logic lost_expected);
    logic [7:0] value;
    int sample [9] = '{0, 1, 511, 2, 100, 255, 256, 384, 510};
    model.invalidate_all();

    read_register(CFG_SEQ_STATUS, value);
    if (value[3] !== lost_expected)
      fail($sformatf("%s: lost-contents flag %b, expected %b", after, value[3], lost_expected));
    if (value[3] === 1'b1) begin
      write_register(CFG_SEQ_STATUS, 8'h08);
      read_register(CFG_SEQ_STATUS, value);
      if (value[3] !== 1'b0)
        fail($sformatf("%s: lost-contents flag not cleared by writing 1", after));
    end

    for (int b = 0; b < 4; b++) begin
      logic [7:0] low;
      logic [7:0] high;
      read_register(CFG_REPAIR_BASE + 8'(2 * b), low);
      read_register(CFG_REPAIR_BASE + 8'(2 * b + 1), high);
      if ({high, low} !== 16'd0)
        fail($sformatf("%s: repair count of bank %0d is %h after INIT", after, b, {high, low}));
    end
    read_register(CFG_BANK_STATUS, value);
    if (value[3:0] !== 4'd0)
      fail($sformatf("%s: upset flags %b after INIT", after, value[3:0]));

    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 9; i++)
        snoop_check(SNP_PROBE, b, sample[i], 14'(16'h1234 + 16'(i * 97 + b)));
      snoop_check(SNP_SHARED, b, $urandom_range(511), 14'($urandom()));
    end

    for (int b = 0; b < 4; b++) begin
      core_check(b, OP_READ, b, 511, 14'h2a5 + 14'(b));
      snoop_check(SNP_SHARED, b, 511, 14'h2a5 + 14'(b));
      core_check((b + 1) % 4, OP_READ_EXCL, b, 0, 14'h1c3 + 14'(b));
      snoop_check(SNP_PROBE, b, 0, 14'h1c3 + 14'(b));
    end
    $display("%s: restore checks done, %0d errors so far", after, errors);
  endtask

  // TRAFFIC
  // Lines left in M give the flush walk its write-back commands.
  task automatic traffic(int count);
    for (int i = 0; i < count; i++) begin
      int bank;
      int set;
      logic [2:0] op;
      bank = $urandom_range(3);
      set = 2 + $urandom_range(500);
      op = ($urandom_range(2) == 0) ? OP_READ : OP_READ_EXCL;
      core_check($urandom_range(3), op, bank, set, 14'($urandom()));
      if ($urandom_range(3) == 0)
        snoop_check(2'($urandom_range(2)), bank, set, 14'($urandom()));
    end
  endtask

  function automatic int modified_lines();
    int count;
    count = 0;
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 512; s++)
        for (int w = 0; w < 2; w++)
          if (model.way_state(b, s, w) == ST_M)
            count++;
    return count;
  endfunction

  // RAIL
  // The rail changes 2 ns after a falling edge, away from the edges at which
  // the outputs are checked. The forced points must all read unknown while it
  // is off, and the sampled SRAM words must still read unknown once it is back.
  task automatic rail_off();
    int unknown;
    #2;
    tag_pwr_good = 1'b0;
    domain_off = 1'b1;
    domain_power_off();
    #1;
    unknown = domain_unknown_points();
    if (unknown != DOMAIN_FORCED)
      fail($sformatf("only %0d of %0d forced points read unknown with the rail off", unknown, DOMAIN_FORCED));
    unknown = bank_outputs_unknown();
    if (unknown != 16)
      fail($sformatf("only %0d of 16 bank valid and ready outputs read unknown at the clamps with the rail off", unknown));
  endtask

  // The clamps are only tested if the unknowns reach the bank ports.
  function automatic int bank_outputs_unknown();
    return int'($isunknown(dut.u_bank0.rsp_valid)) + int'($isunknown(dut.u_bank0.snp_rsp_valid))
         + int'($isunknown(dut.u_bank0.dcmd_valid)) + int'($isunknown(dut.u_bank0.walk_ready))
         + int'($isunknown(dut.u_bank1.rsp_valid)) + int'($isunknown(dut.u_bank1.snp_rsp_valid))
         + int'($isunknown(dut.u_bank1.dcmd_valid)) + int'($isunknown(dut.u_bank1.walk_ready))
         + int'($isunknown(dut.u_bank2.rsp_valid)) + int'($isunknown(dut.u_bank2.snp_rsp_valid))
         + int'($isunknown(dut.u_bank2.dcmd_valid)) + int'($isunknown(dut.u_bank2.walk_ready))
         + int'($isunknown(dut.u_bank3.rsp_valid)) + int'($isunknown(dut.u_bank3.snp_rsp_valid))
         + int'($isunknown(dut.u_bank3.dcmd_valid)) + int'($isunknown(dut.u_bank3.walk_ready));
  endfunction

  task automatic rail_on();
    int unknown;
    #2;
    domain_power_on();
    domain_off = 1'b0;
    tag_pwr_good = 1'b1;
    #1;
    unknown = domain_unknown_words();
    if (unknown != DOMAIN_SAMPLED_WORDS)
      fail($sformatf("only %0d of %0d sampled SRAM words read unknown as the rail returns", unknown, DOMAIN_SAMPLED_WORDS));
  endtask

  task automatic snoop_while_off();
    for (int b = 0; b < 4; b++) begin
      logic [7:0] response;
      snoop_transfer(l2t_ref_model::snoop_data(SNP_INVAL, b, 3 + b, 14'h0abc), response);
      if (response !== 8'h00)
        fail($sformatf("snoop to bank %0d while the domain is off answered %h", b, response));
    end
  endtask

  // VERDICT
  task automatic report_and_finish();
    $display("against the model: %0d snoop responses, %0d core results, %0d data-array commands",
             snoops_checked, results_checked, commands_checked);
    $display("cycles with an unknown output: %0d, checks ended at cycle %0d", unknown_cycles, cycle);
    foreach (unknown_count[name])
      $display("  %s unknown in %0d cycles, first at cycle %0d, last at cycle %0d as %b", name, unknown_count[name],
               unknown_first[name], unknown_last[name], unknown_value[name]);
    if (errors == 0)
      $display("POWER CYCLE PASS: %0d flops, %0d latches and %0d SRAMs forced unknown in every off period",
               DOMAIN_FLOPS, DOMAIN_LATCHES, DOMAIN_SRAMS);
    else begin
      $display("POWER CYCLE FAIL: %0d errors", errors);
      $error("power-cycle simulation failed");
    end
    $finish;
  endtask

  initial begin
    #(clock_period * WATCHDOG_CYCLES);
    fail("watchdog");
    report_and_finish();
  end

  // SEQUENCE
  initial begin
    int modified;
    logic [7:0] status;
    errors = 0;
    snoops_checked = 0;
    results_checked = 0;
    commands_checked = 0;
    unknown_cycles = 0;
    evicts_seen = 0;
    checking = 1'b0;
    loss_window = 1'b0;
    domain_off = 1'b0;
    model = new();
    for (int c = 0; c < 4; c++)
      results_owed[c] = 0;
    rst_n = 1'b0;
    core_req_valid = '0;
    core_req_data = '0;
    snoop_req_valid = 1'b0;
    snoop_req_data = '0;
    tag_pwr_good = 1'b1;
    tag_pwr_off_req = 1'b0;

    // POWER-UP FROM UNKNOWN STATE
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    wait_for_run("power-up");
    check_restored("power-up", 1'b0);

    // PLANNED POWER-DOWN
    traffic(40);
    modified = modified_lines();
    evicts_seen = 0;
    fork
      core_check(0, OP_READ, 1, 77, 14'h0777);
      core_check(1, OP_READ_EXCL, 2, 78, 14'h0778);
      core_check(2, OP_READ, 3, 79, 14'h0779);
      core_check(3, OP_READ_EXCL, 0, 80, 14'h0780);
      begin
        repeat (2) @(negedge clk);
        tag_pwr_off_req = 1'b1;
      end
    join
    modified += 2;
    begin
      int start;
      start = cycle;
      while (tag_pwr_off_ack !== 1'b1 && cycle < start + ACK_TIMEOUT)
        @(negedge clk);
      if (tag_pwr_off_ack !== 1'b1) begin
        fail("planned power-down: no acknowledge");
        report_and_finish();
      end
      $display("planned power-down: acknowledge after %0d cycles, %0d write-backs for %0d lines in M",
               cycle - start, evicts_seen, modified);
    end
    if (evicts_seen != modified)
      fail($sformatf("flush walk gave %0d write-backs, the model holds %0d lines in M", evicts_seen, modified));
    for (int b = 0; b < 4; b++)
      commands[b].delete();
    repeat (4) @(negedge clk);
    rail_off();
    repeat (OFF_CYCLES / 2) @(negedge clk);
    snoop_while_off();
    read_register(CFG_SEQ_STATUS, status);
    if (status[2:0] !== SEQ_OFF && status[2:0] !== SEQ_WAIT_GOOD)
      fail($sformatf("planned power-down: SEQ_STATUS %h while the rail is off", status));
    tag_pwr_off_req = 1'b0;
    repeat (OFF_CYCLES / 2) @(negedge clk);
    rail_on();
    wait_for_run("planned power cycle");
    check_restored("planned power cycle", 1'b0);

    // UNPLANNED LOSS IN MID-TRAFFIC
    traffic(20);
    loss_window = 1'b1;
    @(negedge clk);
    for (int c = 0; c < 4; c++) begin
      core_req_valid[c] = 1'b1;
      core_req_data[c] = l2t_ref_model::core_data(OP_READ, 4'(c), c, 200 + c, 14'h0300);
    end
    @(negedge clk);
    core_req_valid = '0;
    repeat (2) @(negedge clk);
    rail_off();
    repeat (OFF_CYCLES / 2) @(negedge clk);
    snoop_while_off();
    repeat (OFF_CYCLES / 2) @(negedge clk);
    rail_on();
    for (int b = 0; b < 4; b++)
      commands[b].delete();
    wait_for_run("unplanned loss");
    loss_window = 1'b0;
    for (int c = 0; c < 4; c++) begin
      results[c].delete();
      results_owed[c] = 0;
    end
    check_restored("unplanned loss", 1'b1);

    // UNPLANNED LOSS DURING INIT
    rail_off();
    repeat (OFF_CYCLES) @(negedge clk);
    rail_on();
    begin
      logic [7:0] value;
      int start;
      start = cycle;
      value = 8'h00;
      while (value[2:0] !== SEQ_INIT && cycle < start + RUN_TIMEOUT)
        read_register(CFG_SEQ_STATUS, value);
      if (value[2:0] !== SEQ_INIT)
        fail("loss during INIT: INIT not seen");
    end
    rail_off();
    repeat (OFF_CYCLES) @(negedge clk);
    rail_on();
    for (int b = 0; b < 4; b++)
      commands[b].delete();
    wait_for_run("loss during INIT");
    check_restored("loss during INIT", 1'b1);

    report_and_finish();
  end

endmodule
