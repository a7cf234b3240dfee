// Moment of the clamp's close and release swept across a clock period, on the snoop path netlist with cell delays.
`timescale 1ns/1ps
module l2t_snoop_path_tb;

  localparam real LAUNCH_DELAY = 1.5;   // the bank's response changes this long after the edge
  localparam real SAMPLE_DELAY = 7.0;   // registers and ports are read this long after the edge
  localparam real SWEEP_STEP = 0.01;
  localparam real STABLE_MARGIN = 2.0;  // a change this far from both edges is outside every window
  localparam int RESET_CYCLES = 4;
  localparam int HOLD_CYCLES = 4;       // cycles between the close and the release of a sweep point
  localparam int SETTLE_CYCLES = 4;     // cycles between the release and the next close
  localparam int SNOOP_LATENCY = 8;
  localparam int BANK_LATENCY = 4;      // from the cycle a bank takes a snoop to its response

  logic        clk;
  logic        rst_n;
  logic        tag_iso;
  logic        snoop_req_valid;
  logic        snoop_req_ready;
  logic [43:0] snoop_req_data;
  logic        snoop_rsp_valid;
  logic [7:0]  snoop_rsp_data;
  logic        bank_snp_valid;
  logic        bank_valid;
  logic [7:0]  bank_data;

  l2t_snoop_path dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .steer_enable       (1'b1),
    .tag_iso            (tag_iso),
    .snoop_req_valid    (snoop_req_valid),
    .snoop_req_ready    (snoop_req_ready),
    .snoop_req_data     (snoop_req_data),
    .snoop_rsp_valid    (snoop_rsp_valid),
    .snoop_rsp_data     (snoop_rsp_data),
    .bank_snp_valid     (bank_snp_valid),
    .bank_snp_rsp_valid (bank_valid),
    .bank_snp_rsp_data  (bank_data)
  );

  // FIRST STAGE
  // The first response stage of bank 0 is read through the netlist's own nets.
  logic       stage1_valid;
  logic [7:0] stage1_data;

  assign stage1_valid = dut.\u_snoop.rsp_valid_q[0] ;
  assign stage1_data = {dut.\u_snoop.g_response[0].data_q[7] , dut.\u_snoop.g_response[0].data_q[6] ,
                        dut.\u_snoop.g_response[0].data_q[5] , dut.\u_snoop.g_response[0].data_q[4] ,
                        dut.\u_snoop.g_response[0].data_q[3] , dut.\u_snoop.g_response[0].data_q[2] ,
                        dut.\u_snoop.g_response[0].data_q[1] , dut.\u_snoop.g_response[0].data_q[0] };

  // DELAYS
  string sdf_file;
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("TORN CAPTURE FAIL: no SDF file given (+sdf=FILE)");
      $error("no SDF file");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end

  // CLOCK
  int cycle;
  realtime edge_time;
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
      $display("TORN CAPTURE FAIL: no clock period given (+period_ns=NS)");
      $error("no clock period");
      $finish;
    end
    $display("clock period %0.3f ns", clock_period);
    clk = 1'b0;
    cycle = 0;
    edge_time = 0.0;
    forever #(clock_period / 2) clk = ~clk;
  end
  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_time = $realtime;
  end

  // SNOOPS
  // A snoop to bank 0 is offered in every cycle. Each accepted one is kept
  // with its cycle of acceptance, to time its response.
  int accepted [$];

  always @(posedge clk) begin
    int now;
    now = cycle;
    if (snoop_req_valid && snoop_req_ready && rst_n)
      accepted.push_back(now - 1);
    #1;
    snoop_req_valid = rst_n;
    snoop_req_data = '0;
    snoop_req_data[41:40] = 2'($urandom_range(2));
    snoop_req_data[30:8] = 23'($urandom());
    snoop_req_data[7:6] = 2'd0;
  end

  // BANK 0
  // The bank answers each snoop BANK_LATENCY cycles after it takes it, with
  // a random response whose error bit is clear. Its response bits change
  // every cycle, answered or not.
  localparam int HISTORY = 16;
  int         word_cycle [HISTORY];
  logic [7:0] bank_word [HISTORY];
  int         answer_cycle [HISTORY];
  logic [7:0] expected [$];

  function automatic bit launched(int at);
    return at >= 0 && word_cycle[at % HISTORY] == at;
  endfunction

  always @(posedge clk) begin
    int now;
    logic [7:0] data;
    now = cycle;
    if (bank_snp_valid === 1'b1)
      answer_cycle[(now - 1 + BANK_LATENCY) % HISTORY] = now - 1 + BANK_LATENCY;
    #(LAUNCH_DELAY);
    data = 8'($urandom() | $urandom()) & 8'h7f;
    while (data == 8'h00 || (launched(now - 1) && data == bank_word[(now - 1) % HISTORY]))
      data = 8'($urandom() | $urandom()) & 8'h7f;
    word_cycle[now % HISTORY] = now;
    bank_word[now % HISTORY] = data;
    bank_valid = answer_cycle[now % HISTORY] == now;
    bank_data = data;
    if (bank_valid)
      expected.push_back(data);
  end

  // CLAMP ENABLE
  realtime iso_changes [$];

  task automatic set_iso(logic value);
    tag_iso = value;
    iso_changes.push_back($realtime);
    if (iso_changes.size() > 8)
      void'(iso_changes.pop_front());
  endtask

  function automatic bit iso_changed_between(realtime start, realtime finish);
    foreach (iso_changes[i])
      if (iso_changes[i] >= start && iso_changes[i] <= finish)
        return 1'b1;
    return 1'b0;
  endfunction

  // CHECKS
  // Each cycle, late in the cycle, the first stage is classed against the
  // response launched before its edge, and each port response against the
  // bank's response to its snoop. A response must be the bank's whole or the
  // miss code, and must leave SNOOP_LATENCY cycles after its snoop. Where
  // tag_iso did not change near the edges of its two stages, it must be the
  // one that tag_iso asks for.
  int errors;
  bit checking;
  bit phase_fall;
  int point;
  int stage1_mixed [2];
  int stage1_split [2];
  int points_hit [2];
  bit point_hit;
  int port_whole [2];
  int port_blank [2];
  int port_mixed [2];
  logic [7:0] stage1_held;
  realtime    checked_edge;
  int responses;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("TORN CAPTURE ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    int now;
    realtime this_edge;
    realtime last_edge;
    bit iso_low;
    now = cycle;
    this_edge = $realtime;
    last_edge = checked_edge;
    checked_edge = this_edge;
    iso_low = !tag_iso;
    #(SAMPLE_DELAY);
    if (checking && launched(now - 1)) begin
      logic [7:0] fresh;
      fresh = bank_word[(now - 1) % HISTORY];
      if ((^{stage1_valid, stage1_data}) === 1'bx)
        fail($sformatf("first stage unknown: valid %b data %b", stage1_valid, stage1_data));
      else if (stage1_data != fresh && stage1_data != stage1_held && stage1_data != 8'h00) begin
        stage1_mixed[phase_fall]++;
        point_hit = 1'b1;
      end else if (stage1_valid != (stage1_data == fresh && stage1_data != stage1_held)) begin
        stage1_split[phase_fall]++;
        point_hit = 1'b1;
      end
      stage1_held = stage1_data;
    end
    if (snoop_rsp_valid === 1'b1) begin
      logic [7:0] answer;
      int latency;
      bit near;
      responses++;
      if (accepted.size() == 0 || expected.size() == 0) begin
        fail($sformatf("response %h with no snoop or bank response waiting", snoop_rsp_data));
      end else begin
        latency = now - accepted.pop_front();
        answer = expected.pop_front();
        if (latency != SNOOP_LATENCY)
          fail($sformatf("response %0d cycles after its snoop", latency));
        if (checking) begin
          near = iso_changed_between(last_edge - STABLE_MARGIN, this_edge + STABLE_MARGIN);
          if ((^snoop_rsp_data) === 1'bx) begin
            port_mixed[phase_fall]++;
            fail($sformatf("response unknown: %b", snoop_rsp_data));
          end else if (snoop_rsp_data == answer) begin
            port_whole[phase_fall]++;
            if (!near && !iso_low)
              fail($sformatf("bank response %h left the port with tag_iso high", answer));
          end else if (snoop_rsp_data == 8'h00) begin
            port_blank[phase_fall]++;
            if (!near && iso_low)
              fail($sformatf("bank response %h answered as a miss with tag_iso low", answer));
          end else begin
            port_mixed[phase_fall]++;
            fail($sformatf("%s sweep point %0d: response %h, bank response %h",
                           phase_fall ? "release" : "close", point, snoop_rsp_data, answer));
          end
        end
      end
    end
  end

  // PORT DELAY
  realtime port_delay_min;
  always @(snoop_rsp_data) begin
    if (checking && $realtime - edge_time < port_delay_min)
      port_delay_min = $realtime - edge_time;
  end

  // SWEEP
  // Each point closes the clamps at an offset after an edge, holds them,
  // and releases them at the same offset after a later edge. The offsets
  // run from the edge to the last step before the next one, a whole period.
  int sweep_points;

  task automatic sweep();
    sweep_points = $rtoi($ceil(clock_period / SWEEP_STEP - 0.001));
    for (point = 0; point < sweep_points; point++) begin
      realtime offset;
      offset = point * SWEEP_STEP;
      phase_fall = 1'b0;
      point_hit = 1'b0;
      @(posedge clk);
      #(offset);
      set_iso(1'b1);
      repeat (HOLD_CYCLES) @(posedge clk);
      points_hit[0] += int'(point_hit);
      phase_fall = 1'b1;
      point_hit = 1'b0;
      #(offset);
      set_iso(1'b0);
      repeat (SETTLE_CYCLES) @(posedge clk);
      points_hit[1] += int'(point_hit);
    end
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    responses = 0;
    checking = 1'b0;
    phase_fall = 1'b0;
    port_delay_min = clock_period;
    stage1_held = '0;
    checked_edge = 0.0;
    rst_n = 1'b0;
    snoop_req_valid = 1'b0;
    snoop_req_data = '0;
    bank_valid = 1'b0;
    bank_data = '0;
    for (int i = 0; i < HISTORY; i++) begin
      word_cycle[i] = -1;
      answer_cycle[i] = -1;
    end
    set_iso(1'b1);
    repeat (RESET_CYCLES) @(posedge clk);
    #2;
    rst_n = 1'b1;
    set_iso(1'b0);
    repeat (2 * SNOOP_LATENCY) @(posedge clk);
    checking = 1'b1;
    sweep();
    checking = 1'b0;
    repeat (2 * SNOOP_LATENCY) @(posedge clk);

    $display("sweep of %0d points at %0.0f ps steps over %0d cycles and %0d responses, response data %0.3f ns after the edge at the earliest",
             sweep_points, SWEEP_STEP * 1000.0, cycle, responses, port_delay_min);
    $display("close:   %0d points in a first-stage window (%0d mixed words, %0d with valid and data split); port %0d whole, %0d miss, %0d mixed",
             points_hit[0], stage1_mixed[0], stage1_split[0], port_whole[0], port_blank[0], port_mixed[0]);
    $display("release: %0d points in a first-stage window (%0d mixed words, %0d with valid and data split); port %0d whole, %0d miss, %0d mixed",
             points_hit[1], stage1_mixed[1], stage1_split[1], port_whole[1], port_blank[1], port_mixed[1]);
    if (responses < sweep_points * (HOLD_CYCLES + SETTLE_CYCLES))
      fail($sformatf("only %0d responses", responses));
    if (stage1_mixed[0] == 0)
      fail("no close of the clamps tore a first-stage capture, so the sweep shows nothing");
    if (port_delay_min < 0.01)
      fail($sformatf("response data changed %0.3f ns after an edge: delays not applied", port_delay_min));
    if (errors == 0)
      $display("TORN CAPTURE PASS: %0d sweep points, %0d torn first-stage captures, no mixed response at the port",
               sweep_points, stage1_mixed[0] + stage1_mixed[1]);
    else begin
      $display("TORN CAPTURE FAIL: %0d errors, %0d mixed responses at the port", errors, port_mixed[0] + port_mixed[1]);
      $error("torn capture simulation failed");
    end
    $finish;
  end

endmodule
