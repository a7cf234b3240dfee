// Reset from an all-unknown start, then random traffic, with every control output checked for unknowns.
`timescale 1ns/1ps
module l2t_xprop_tb;

  localparam int RESET_CYCLES = 4;
  localparam int TRAFFIC_START = 700;
  localparam int CHECK_CYCLES = 2500;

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
      $display("XPROP FAIL: no clock period given (+period_ns=NS)");
      $error("no clock period");
      $finish;
    end
    $display("clock period %0.3f ns", clock_period);
    clk = 1'b0;
    cycle = 0;
    forever #(clock_period / 2) clk = ~clk;
  end
  always @(posedge clk) cycle <= cycle + 1;

  // CONTROL OUTPUTS
  logic [13:0] control;
  assign control = {core_req_ready, core_rsp_valid, snoop_req_ready, snoop_rsp_valid, darray_cmd_valid, tag_pwr_off_ack};

  function automatic string unknown_names();
    string names;
    names = "";
    for (int c = 0; c < 4; c++) begin
      if ($isunknown(core_req_ready[c])) names = {names, $sformatf(" core%0d_req_ready", c)};
      if ($isunknown(core_rsp_valid[c])) names = {names, $sformatf(" core%0d_rsp_valid", c)};
      if ($isunknown(darray_cmd_valid[c])) names = {names, $sformatf(" darray%0d_cmd_valid", c)};
    end
    if ($isunknown(snoop_req_ready)) names = {names, " snoop_req_ready"};
    if ($isunknown(snoop_rsp_valid)) names = {names, " snoop_rsp_valid"};
    if ($isunknown(tag_pwr_off_ack)) names = {names, " tag_pwr_off_ack"};
    return names;
  endfunction

  // RANDOM TRAFFIC
  // Valid inputs and every data bit are random from TRAFFIC_START on, so
  // reserved fields and configuration packets are hit as well.
  task automatic drive_random();
    for (int c = 0; c < 4; c++) begin
      core_req_valid[c] = ($urandom_range(3) == 0);
      core_req_data[c] = {$urandom(), $urandom()};
      if ($urandom_range(1) == 0)
        core_req_data[c][40:31] = '0;
      if ($urandom_range(1) == 0)
        core_req_data[c][5:0] = '0;
    end
    snoop_req_valid = ($urandom_range(2) == 0);
    snoop_req_data = {$urandom(), $urandom()};
    if ($urandom_range(3) != 0) begin
      snoop_req_data[43:42] = 2'd0;
      snoop_req_data[39:31] = '0;
      snoop_req_data[5:0] = '0;
    end
  endtask

  // ACTIVITY
  int results;
  int responses;
  int commands;
  always @(negedge clk) begin
    results += $countones(core_rsp_valid === 4'bxxxx ? 4'd0 : core_rsp_valid);
    responses += int'(snoop_rsp_valid === 1'b1);
    commands += $countones(darray_cmd_valid === 4'bxxxx ? 4'd0 : darray_cmd_valid);
  end

  // SEQUENCE
  initial begin
    int unknown_cycles;
    int checked;
    unknown_cycles = 0;
    checked = 0;
    results = 0;
    responses = 0;
    commands = 0;
    rst_n = 1'b0;
    core_req_valid = '0;
    core_req_data = '0;
    snoop_req_valid = 1'b0;
    snoop_req_data = '0;
    tag_pwr_good = 1'b1;
    tag_pwr_off_req = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int step = 0; step < CHECK_CYCLES; step++) begin
      @(negedge clk);
      checked++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 20)
          $display("XPROP cycle %0d after reset: unknown control output:%s", step, unknown_names());
      end
      if (step >= TRAFFIC_START)
        drive_random();
    end
    $display("traffic: %0d core results, %0d snoop responses, %0d data-array commands", results, responses, commands);
    if (unknown_cycles == 0)
      $display("XPROP PASS: control outputs known in all %0d cycles after reset", checked);
    else begin
      $display("XPROP FAIL: control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, checked);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
