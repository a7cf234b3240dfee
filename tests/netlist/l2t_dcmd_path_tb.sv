// Moment of the clamp's close and release swept across a clock period, on the command path netlist with cell delays.
`timescale 1ns/1ps
module l2t_dcmd_path_tb;

  localparam real LAUNCH_DELAY = 1.5;   // the bank's command changes this long after the edge
  localparam real SAMPLE_DELAY = 7.0;   // registers and ports are read this long after the edge
  localparam real SWEEP_STEP = 0.01;
  localparam real STABLE_MARGIN = 2.0;  // a change this far from both edges is outside every window
  localparam int RESET_CYCLES = 4;
  localparam int HOLD_CYCLES = 4;       // cycles between the close and the release of a sweep point
  localparam int SETTLE_CYCLES = 4;     // cycles between the release and the next close

  logic        clk;
  logic        rst_n;
  logic        tag_iso;
  logic        bank_valid;
  logic [15:0] bank_data;
  logic        port_valid;
  logic [15:0] port_data;
  logic        busy;

  l2t_dcmd_path dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .tag_iso         (tag_iso),
    .bank_dcmd_valid (bank_valid),
    .bank_dcmd_data  (bank_data),
    .port_valid      (port_valid),
    .port_data       (port_data),
    .busy            (busy)
  );

  // FIRST STAGE
  // The first register stage is read through the netlist's own nets.
  logic        stage1_valid;
  logic [15:0] stage1_data;

  assign stage1_valid = dut.\u_port.stage1_valid_q ;
  assign stage1_data = {dut.\u_port.stage1_data_q[15] , dut.\u_port.stage1_data_q[14] ,
                        dut.\u_port.stage1_data_q[13] , dut.\u_port.stage1_data_q[12] ,
                        dut.\u_port.stage1_data_q[11] , dut.\u_port.stage1_data_q[10] ,
                        dut.\u_port.stage1_data_q[9] , dut.\u_port.stage1_data_q[8] ,
                        dut.\u_port.stage1_data_q[7] , dut.\u_port.stage1_data_q[6] ,
                        dut.\u_port.stage1_data_q[5] , dut.\u_port.stage1_data_q[4] ,
                        dut.\u_port.stage1_data_q[3] , dut.\u_port.stage1_data_q[2] ,
                        dut.\u_port.stage1_data_q[1] , dut.\u_port.stage1_data_q[0] };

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

  // BANK COMMANDS
  // A new command every cycle, with about three bits in four set, so that a
  // clamped bit differs from the bank's bit in most places.
  localparam int HISTORY = 16;
  int          word_cycle [HISTORY];
  logic        word_valid [HISTORY];
  logic [15:0] word_data [HISTORY];
  bit          commands_on;

  function automatic bit launched(int at);
    return at >= 0 && word_cycle[at % HISTORY] == at;
  endfunction

  always @(posedge clk) begin
    int launch;
    logic [15:0] data;
    launch = cycle;
    #(LAUNCH_DELAY);
    data = 16'($urandom() | $urandom());
    while (data == 16'h0000 || (launched(launch - 1) && data == word_data[(launch - 1) % HISTORY]))
      data = 16'($urandom() | $urandom());
    word_cycle[launch % HISTORY] = launch;
    word_valid[launch % HISTORY] = commands_on;
    word_data[launch % HISTORY] = data;
    bank_valid = commands_on;
    bank_data = data;
  end

  // CLAMP ENABLE
  // The time of every change of tag_iso is kept, so that each edge can be
  // told to be near one or not.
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
  // command launched before its edge, and the port against the command
  // launched two edges before. The port must show that command whole or the
  // blanked word (valid low and data zero). Where tag_iso did not change
  // near either edge, the port must show the one that tag_iso asks for.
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
  logic [15:0] stage1_held;
  realtime     checked_edge;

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
    if (checking && launched(now - 1) && launched(now - 2)) begin
      logic [15:0] fresh;
      logic [15:0] expected;
      bit near;
      fresh = word_data[(now - 1) % HISTORY];

      // first stage, loaded at this edge
      if ((^{stage1_valid, stage1_data}) === 1'bx)
        fail($sformatf("first stage unknown: valid %b data %b", stage1_valid, stage1_data));
      else if (stage1_data != fresh && stage1_data != stage1_held && stage1_data != 16'h0000) begin
        stage1_mixed[phase_fall]++;
        point_hit = 1'b1;
      end else if (stage1_valid != (stage1_data == fresh && stage1_data != stage1_held)) begin
        stage1_split[phase_fall]++;
        point_hit = 1'b1;
      end
      stage1_held = stage1_data;

      // port, from the command launched two edges before
      expected = word_data[(now - 2) % HISTORY];
      near = iso_changed_between(last_edge - STABLE_MARGIN, this_edge + STABLE_MARGIN);
      if ((^{port_valid, port_data}) === 1'bx) begin
        port_mixed[phase_fall]++;
        fail($sformatf("port unknown: valid %b data %b", port_valid, port_data));
      end else if (port_valid && port_data == expected && word_valid[(now - 2) % HISTORY]) begin
        port_whole[phase_fall]++;
        if (!near && !iso_low)
          fail($sformatf("command %h left the port with tag_iso high", expected));
      end else if (!port_valid && port_data == 16'h0000) begin
        port_blank[phase_fall]++;
        if (!near && iso_low && word_valid[(now - 2) % HISTORY])
          fail($sformatf("command %h blanked with tag_iso low", expected));
      end else begin
        port_mixed[phase_fall]++;
        fail($sformatf("%s sweep point %0d: port valid %b data %h, command %h",
                       phase_fall ? "release" : "close", point, port_valid, port_data, expected));
      end
    end
  end

  // PORT DELAY
  // A port that changes on the edge itself would mean that the delays were
  // not applied.
  realtime port_delay_min;
  always @(port_valid) begin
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
    checking = 1'b0;
    commands_on = 1'b1;
    phase_fall = 1'b0;
    port_delay_min = clock_period;
    stage1_held = '0;
    checked_edge = 0.0;
    rst_n = 1'b0;
    bank_valid = 1'b0;
    bank_data = '0;
    for (int i = 0; i < HISTORY; i++)
      word_cycle[i] = -1;
    set_iso(1'b1);
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    set_iso(1'b0);
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    sweep();
    checking = 1'b0;
    repeat (2) @(posedge clk);

    $display("sweep of %0d points at %0.0f ps steps over %0d cycles, port valid %0.3f ns after the edge at the earliest",
             sweep_points, SWEEP_STEP * 1000.0, cycle, port_delay_min);
    $display("close:   %0d points in a first-stage window (%0d mixed words, %0d with valid and data split); port %0d whole, %0d blank, %0d mixed",
             points_hit[0], stage1_mixed[0], stage1_split[0], port_whole[0], port_blank[0], port_mixed[0]);
    $display("release: %0d points in a first-stage window (%0d mixed words, %0d with valid and data split); port %0d whole, %0d blank, %0d mixed",
             points_hit[1], stage1_mixed[1], stage1_split[1], port_whole[1], port_blank[1], port_mixed[1]);
    if (stage1_mixed[0] == 0)
      fail("no close of the clamps tore a first-stage capture, so the sweep shows nothing");
    if (port_delay_min < 0.01)
      fail($sformatf("port valid changed %0.3f ns after an edge: delays not applied", port_delay_min));
    if (errors == 0)
      $display("TORN CAPTURE PASS: %0d sweep points, %0d torn first-stage captures, no mixed word at the port",
               sweep_points, stage1_mixed[0] + stage1_mixed[1]);
    else begin
      $display("TORN CAPTURE FAIL: %0d errors, %0d mixed words at the port", errors, port_mixed[0] + port_mixed[1]);
      $error("torn capture simulation failed");
    end
    $finish;
  end

endmodule
