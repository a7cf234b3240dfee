// One bank's copy of the loss flag set alone while a snoop hit in M is in flight.
`timescale 1ns/1ps
module l2t_loss_copy_tb;

  import l2t_pkg::*;
  import l2t_ref_model_pkg::*;

  localparam int FIRST_OFFSET = 2;
  localparam int LAST_OFFSET = 8;
  localparam int NUM_OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int NUM_CASES = NUM_BANKS * NUM_OFFSETS;
  localparam int RESULT_WAIT = 40;
  localparam int RUN_WAIT = 3000;
  localparam int WATCHDOG_CYCLES = 40000;

  // response and status codes
  localparam logic [7:0] MISS_CODE = 8'h00;
  localparam logic [7:0] STATUS_RUN = 8'h10;
  localparam logic [7:0] STATUS_RUN_LOST = 8'h18;
  localparam logic [7:0] LOST_BIT = 8'h08;

  // PORTS
  logic              clk;
  logic              rst_n;
  logic [3:0]        core_req_valid;
  logic [3:0]        core_req_ready;
  logic [3:0][47:0]  core_req_data;
  logic [3:0]        core_rsp_valid;
  logic [3:0][11:0]  core_rsp_data;
  logic              snoop_req_valid;
  logic              snoop_req_ready;
  logic [43:0]       snoop_req_data;
  logic              snoop_rsp_valid;
  logic [7:0]        snoop_rsp_data;
  logic [3:0]        darray_cmd_valid;
  logic [3:0][15:0]  darray_cmd_data;
  logic              tag_pwr_good;
  logic              tag_pwr_off_req;
  logic              tag_pwr_off_ack;
  logic [19:0]       scan_out;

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

  // CLOCK AND CYCLE COUNT
  // Outputs are sampled and inputs driven at the falling edge, so the cycle
  // number seen there names the cycle whose rising edge ends it.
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
      $display("LOSS COPIES FAIL: no clock period given (+period_ns=NS)");
      $error("no clock period");
      $finish;
    end
    $display("clock period %0.3f ns", clock_period);
    clk = 1'b0;
    cycle = 0;
    forever #(clock_period / 2) clk = ~clk;
  end

  // ERRORS
  int errors;
  int agreement_failures;
  int outcome_failures;
  int sequence_failures;
  int copy_failures;
  int unknown_cycles;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("LOSS COPIES ERROR cycle %0d: %s", cycle, message);
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
    #1;
  endtask

  // LOSS-FLAG COPIES
  // A copy is set by a force released a fraction of a cycle later. The flop
  // keeps the value until the sequencer's clear in RESET, as after an upset.
  event            set_copy;
  int              set_copy_index;
  logic [NUM_BANKS-1:0] copy_value;

  for (genvar g = 0; g < NUM_BANKS; g++) begin : g_copy
    assign copy_value[g] = dut.g_south[g].u_guard.loss_flag;

    always @(set_copy) begin
      if (set_copy_index == g) begin
        force dut.g_south[g].u_guard.loss_flag = 1'b1;
        #(clock_period / 4);
        release dut.g_south[g].u_guard.loss_flag;
      end
    end
  end

  // UNKNOWN OUTPUTS
  bit checking;

  function automatic void check_unknown();
    string names;
    names = "";
    if ($isunknown(snoop_req_ready)) names = {names, " snoop_req_ready"};
    if ($isunknown(snoop_rsp_valid)) names = {names, " snoop_rsp_valid"};
    if ($isunknown(snoop_rsp_data)) names = {names, " snoop_rsp_data"};
    if ($isunknown(tag_pwr_off_ack)) names = {names, " tag_pwr_off_ack"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    for (int i = 0; i < 4; i++) begin
      if ($isunknown(core_req_ready[i])) names = {names, $sformatf(" core%0d_req_ready", i)};
      if ($isunknown(core_rsp_valid[i])) names = {names, $sformatf(" core%0d_rsp_valid", i)};
      if ($isunknown(core_rsp_data[i])) names = {names, $sformatf(" core%0d_rsp_data", i)};
      if ($isunknown(darray_cmd_valid[i])) names = {names, $sformatf(" darray%0d_cmd_valid", i)};
      if ($isunknown(darray_cmd_data[i])) names = {names, $sformatf(" darray%0d_cmd_data", i)};
    end
    if (names != "") begin
      unknown_cycles++;
      fail($sformatf("unknown outputs:%s", names));
    end
  endfunction

  // SNOOP PORT
  typedef struct {
    logic [43:0] data;
    int          ticket;
  } packet_t;

  typedef struct {
    int          ticket;
    int          accepted;
    logic        status_read;
  } flight_t;

  packet_t     packet_queue [$];
  flight_t     in_flight [$];
  int          next_ticket;
  int          accept_cycle [int];
  logic [7:0]  answer [int];
  bit          stream_status;

  // samples by cycle
  logic [7:0]  status_at [int];
  logic        ack_at [int];

  function automatic int send_packet(logic [43:0] data);
    packet_t item;
    item.data = data;
    item.ticket = next_ticket++;
    packet_queue.push_back(item);
    return item.ticket;
  endfunction

  function automatic logic is_status_read(logic [43:0] data);
    return data == l2t_ref_model::cfg_data(PK_CFG_READ, CFG_SEQ_STATUS, 8'h00);
  endfunction

  function automatic void monitor_snoop_port();
    if (snoop_rsp_valid === 1'b1) begin
      if (in_flight.size() == 0) begin
        fail($sformatf("snoop response %02h with no packet outstanding", snoop_rsp_data));
      end else begin
        flight_t head;
        head = in_flight.pop_front();
        if (cycle != head.accepted + SNOOP_LATENCY)
          fail($sformatf("response to the packet accepted in cycle %0d came after %0d cycles", head.accepted,
                         cycle - head.accepted));
        answer[head.ticket] = snoop_rsp_data;
        // a read decoded in the cycle after its acceptance gives that cycle's state
        if (head.status_read)
          status_at[head.accepted + 1] = snoop_rsp_data;
      end
    end else if ((in_flight.size() > 0) && (cycle >= in_flight[0].accepted + SNOOP_LATENCY)) begin
      fail($sformatf("no response to the packet accepted in cycle %0d", in_flight[0].accepted));
      void'(in_flight.pop_front());
    end
  endfunction

  // Ready is a register, so a valid driven here with ready high is a
  // transfer at the next rising edge.
  function automatic void drive_snoop_port();
    if (stream_status && (packet_queue.size() == 0))
      void'(send_packet(l2t_ref_model::cfg_data(PK_CFG_READ, CFG_SEQ_STATUS, 8'h00)));
    snoop_req_valid = packet_queue.size() > 0;
    snoop_req_data = (packet_queue.size() > 0) ? packet_queue[0].data : 44'd0;
    if ((packet_queue.size() > 0) && (snoop_req_ready === 1'b1)) begin
      flight_t item;
      item.ticket = packet_queue[0].ticket;
      item.accepted = cycle;
      item.status_read = is_status_read(packet_queue[0].data);
      in_flight.push_back(item);
      accept_cycle[item.ticket] = cycle;
      void'(packet_queue.pop_front());
    end
  endfunction

  task automatic wait_answer(int ticket, output logic [7:0] value);
    int waited;
    waited = 0;
    while (!answer.exists(ticket)) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) begin
        fail("snoop port gave no answer");
        value = 8'hFF;
        return;
      end
    end
    value = answer[ticket];
  endtask

  task automatic config_read(logic [7:0] address, output logic [7:0] value);
    wait_answer(send_packet(l2t_ref_model::cfg_data(PK_CFG_READ, address, 8'h00)), value);
  endtask

  task automatic config_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] value;
    wait_answer(send_packet(l2t_ref_model::cfg_data(PK_CFG_WRITE, address, data)), value);
  endtask

  task automatic expect_status(string what, logic [7:0] expected);
    logic [7:0] value;
    config_read(CFG_SEQ_STATUS, value);
    if (value !== expected) begin
      sequence_failures++;
      fail($sformatf("%s: SEQ_STATUS %02h, expected %02h", what, value, expected));
    end
  endtask

  // DATA-ARRAY COMMANDS
  typedef struct {
    int          port;
    int          seen;
    logic [15:0] data;
  } command_t;

  command_t    commands [$];

  function automatic void monitor_commands();
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (darray_cmd_valid[b] === 1'b1) begin
        command_t item;
        item.port = b;
        item.seen = cycle;
        item.data = darray_cmd_data[b];
        commands.push_back(item);
      end
    end
  endfunction

  function automatic logic evict_with_supply(logic [15:0] data);
    return (data[15:14] == DC_EVICT) && data[0];
  endfunction

  // CORE PORTS
  logic [3:0]  core_pending;
  logic [47:0] core_pending_data [4];
  logic [11:0] core_result [4];
  int          core_results [4];

  function automatic void monitor_results();
    for (int c = 0; c < 4; c++) begin
      if (core_rsp_valid[c] === 1'b1) begin
        core_result[c] = core_rsp_data[c];
        core_results[c]++;
      end
    end
  endfunction

  function automatic void drive_cores();
    for (int c = 0; c < 4; c++) begin
      core_req_valid[c] = core_pending[c];
      core_req_data[c] = core_pending[c] ? core_pending_data[c] : 48'd0;
      if (core_pending[c] && (core_req_ready[c] === 1'b1))
        core_pending[c] = 1'b0;
    end
  endfunction

  task automatic core_request(int core, logic [47:0] data, output logic [11:0] result, output bit answered);
    int results_before;
    int waited;
    results_before = core_results[core];
    core_pending_data[core] = data;
    core_pending[core] = 1'b1;
    waited = 0;
    answered = 1'b0;
    while (waited < RESULT_WAIT) begin
      wait_cycles(1);
      waited++;
      if (core_results[core] > results_before) begin
        answered = 1'b1;
        result = core_result[core];
        return;
      end
    end
    core_pending[core] = 1'b0;
  endtask

  // ONE CYCLE
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      check_unknown();
      monitor_snoop_port();
      monitor_commands();
      monitor_results();
      ack_at[cycle] = tag_pwr_off_ack;
    end
    drive_snoop_port();
    drive_cores();
    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog");
      $display("LOSS COPIES FAIL: watchdog at cycle %0d", cycle);
      $error("loss-flag copy simulation failed");
      $finish;
    end
  end

  // SEQUENCER TRACE
  // SEQ_STATUS is read in every cycle until RUN is read again, and the states
  // seen are folded into the order in which they came.
  typedef logic [2:0] state_list_t [$];

  function automatic string state_name(logic [2:0] state);
    case (state)
      SEQ_RUN: return "RUN";
      SEQ_DRAIN: return "DRAIN";
      SEQ_FLUSH: return "FLUSH";
      SEQ_ISOLATE: return "ISOLATE";
      SEQ_OFF: return "OFF";
      SEQ_WAIT_GOOD: return "WAIT_GOOD";
      SEQ_RESET: return "RESET";
      default: return "INIT";
    endcase
  endfunction

  function automatic string list_name(state_list_t states);
    string text;
    text = "";
    foreach (states[i])
      text = {text, (i > 0) ? " " : "", state_name(states[i])};
    return text;
  endfunction

  task automatic trace_until_run(bit leave_run_first, output int last);
    bit left_run;
    int waited;
    left_run = !leave_run_first;
    stream_status = 1'b1;
    waited = 0;
    last = -1;
    while (last < 0) begin
      wait_cycles(1);
      waited++;
      if (status_at.exists(cycle - SNOOP_LATENCY + 1)) begin
        logic [7:0] value;
        value = status_at[cycle - SNOOP_LATENCY + 1];
        if (value[2:0] != SEQ_RUN)
          left_run = 1'b1;
        else if (left_run)
          last = cycle - SNOOP_LATENCY + 1;
      end
      if (waited > RUN_WAIT) begin
        sequence_failures++;
        fail($sformatf("RUN not read again within %0d cycles", RUN_WAIT));
        last = cycle;
      end
    end
    stream_status = 1'b0;
    while ((packet_queue.size() > 0) || (in_flight.size() > 0))
      wait_cycles(1);
  endtask

  function automatic bit same_states(state_list_t got, state_list_t expected);
    if (got.size() != expected.size())
      return 1'b0;
    foreach (got[i])
      if (got[i] != expected[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic state_list_t fold_states(int first, int last, ref int cycles_in [8]);
    state_list_t states;
    for (int s = 0; s < 8; s++)
      cycles_in[s] = 0;
    for (int t = first; t <= last; t++) begin
      if (status_at.exists(t)) begin
        logic [2:0] state;
        state = status_at[t][2:0];
        cycles_in[state]++;
        if ((states.size() == 0) || (states[$] != state))
          states.push_back(state);
      end
    end
    return states;
  endfunction

  // CASES
  int          cases_run;
  int          hit_cases;
  int          miss_cases;

  task automatic run_case(int index, int copy, int offset);
    int          bank;
    int          set;
    int          core;
    logic [13:0] tag;
    logic [1:0]  snoop_op;
    logic [11:0] result;
    bit          answered;
    int          ticket;
    int          accepted;
    int          last;
    logic [7:0]  response;
    logic [7:0]  hit_code;
    int          supplies [NUM_BANKS];
    int          supplies_total;
    bit          matching;
    string       seen;
    state_list_t states;
    state_list_t expected_states;
    int          cycles_in [8];
    int          ack_cycles;
    int          ack_wrong;
    int          lost_wrong;
    int          good_wrong;
    string       name;

    // The line's bank turns against the copy, so that each copy meets
    // other banks' lines and its own.
    bank = (copy + offset) % NUM_BANKS;
    set = 40 + 17 * index;
    core = index % 4;
    tag = 14'h0A50 + 14'(index);
    snoop_op = index[0] ? SNP_INVAL : SNP_SHARED;
    name = $sformatf("copy %0d offset %0d (bank %0d set %0d %s)", copy, offset, bank, set,
                     index[0] ? "SNP_INVAL" : "SNP_SHARED");

    if (copy_value !== '0) begin
      copy_failures++;
      fail($sformatf("%s: copies %b set before the case", name, copy_value));
    end

    // line in M
    core_request(core, l2t_ref_model::core_data(OP_READ_EXCL, 4'(index), bank, set, tag), result, answered);
    if (!answered) begin
      fail($sformatf("%s: no result for READ_EXCL", name));
      return;
    end
    if ((result[11:8] != 4'(index)) || (result[7:6] != RS_MISS) || (result[4:3] != ST_I) || (result[2:1] != ST_M)) begin
      fail($sformatf("%s: READ_EXCL result %03h, expected a miss allocated in M", name, result));
      return;
    end
    hit_code = {1'b0, 1'b0, 1'b1, result[5], (snoop_op == SNP_INVAL) ? ST_I : ST_S, ST_M};
    wait_cycles(8);

    // snoop, then the copy set alone in cycle accepted + offset
    commands = {};
    ticket = send_packet(l2t_ref_model::snoop_data(snoop_op, bank, set, tag));
    while (!accept_cycle.exists(ticket))
      wait_cycles(1);
    accepted = accept_cycle[ticket];
    stream_status = 1'b1;
    while (cycle < accepted + offset - 1)
      wait_cycles(1);
    @(posedge clk);
    #(clock_period / 8);
    set_copy_index = copy;
    -> set_copy;
    #(clock_period / 4 + 0.1);
    if (copy_value !== (NUM_BANKS'(1) << copy)) begin
      copy_failures++;
      fail($sformatf("%s: copies %b after the set, expected copy %0d alone", name, copy_value, copy));
    end

    trace_until_run(1'b1, last);
    wait_answer(ticket, response);

    // every copy clear, and the lost contents reported, once RUN is back
    if (copy_value !== '0) begin
      copy_failures++;
      fail($sformatf("%s: copies %b still set in RUN", name, copy_value));
    end

    // response against the data-array commands
    foreach (supplies[b])
      supplies[b] = 0;
    matching = 1'b0;
    seen = "";
    foreach (commands[i]) begin
      if ((commands[i].seen >= accepted) && evict_with_supply(commands[i].data)) begin
        supplies[commands[i].port]++;
        seen = {seen, $sformatf(" port %0d cycle A+%0d %04h;", commands[i].port, commands[i].seen - accepted,
                                commands[i].data)};
        if ((commands[i].port == bank) && (commands[i].data[12:4] == 9'(set)) &&
            (commands[i].data[13] == response[4]) && (commands[i].data[3:2] == 2'd0))
          matching = 1'b1;
      end
    end
    supplies_total = 0;
    foreach (supplies[b])
      supplies_total += supplies[b];
    if (response === hit_code) begin
      hit_cases++;
      if ((supplies_total != 1) || (supplies[bank] != 1) || !matching) begin
        agreement_failures++;
        fail($sformatf("agreement: %s: response %02h (line modified) with %0d EVICT with supply in %0d cycles:%s",
                       name, response, supplies_total, last - accepted, seen));
      end
    end else if (response === MISS_CODE) begin
      miss_cases++;
      if (supplies_total != 0) begin
        agreement_failures++;
        fail($sformatf("agreement: %s: response %02h (miss) with %0d EVICT with supply in %0d cycles:%s",
                       name, response, supplies_total, last - accepted, seen));
      end
    end else begin
      agreement_failures++;
      fail($sformatf("agreement: %s: response %02h is neither the miss code nor %02h", name, response, hit_code));
    end

    // A copy set before the edge that loads the second stages blanks both
    // words. After that edge both leave as the lookup made them.
    if (response !== ((offset < SNOOP_LATENCY) ? MISS_CODE : hit_code)) begin
      outcome_failures++;
      fail($sformatf("outcome: %s: response %02h, expected %02h", name, response,
                     (offset < SNOOP_LATENCY) ? MISS_CODE : hit_code));
    end

    // sequencer from the acceptance to RUN
    states = fold_states(accepted + 1, last, cycles_in);
    expected_states = {SEQ_RUN, SEQ_OFF, SEQ_WAIT_GOOD, SEQ_RESET, SEQ_INIT, SEQ_RUN};
    if (!same_states(states, expected_states)) begin
      sequence_failures++;
      fail($sformatf("%s: sequencer went %s, expected %s", name, list_name(states), list_name(expected_states)));
    end
    if (cycles_in[SEQ_WAIT_GOOD] < DEBOUNCE_CYCLES) begin
      sequence_failures++;
      fail($sformatf("%s: WAIT_GOOD for %0d cycles, at least %0d expected", name, cycles_in[SEQ_WAIT_GOOD],
                     DEBOUNCE_CYCLES));
    end
    if (cycles_in[SEQ_RESET] != RESET_CYCLES) begin
      sequence_failures++;
      fail($sformatf("%s: RESET for %0d cycles, expected %0d", name, cycles_in[SEQ_RESET], RESET_CYCLES));
    end

    // acknowledge high exactly in OFF, lost contents from the loss on
    ack_cycles = 0;
    ack_wrong = 0;
    lost_wrong = 0;
    good_wrong = 0;
    for (int t = accepted + 1; t <= last; t++) begin
      if (status_at.exists(t) && ack_at.exists(t)) begin
        if (ack_at[t] === 1'b1)
          ack_cycles++;
        if (ack_at[t] !== (status_at[t][2:0] == SEQ_OFF))
          ack_wrong++;
        if ((status_at[t][2:0] == SEQ_WAIT_GOOD || status_at[t][2:0] == SEQ_RESET || status_at[t][2:0] == SEQ_INIT)
            && !status_at[t][3])
          lost_wrong++;
        if (!status_at[t][4])
          good_wrong++;
      end
    end
    if ((ack_cycles == 0) || (ack_wrong != 0)) begin
      sequence_failures++;
      fail($sformatf("%s: tag_pwr_off_ack high in %0d cycles, and differing from OFF in %0d", name, ack_cycles,
                     ack_wrong));
    end
    if (lost_wrong != 0) begin
      sequence_failures++;
      fail($sformatf("%s: lost contents clear in %0d cycles after the loss", name, lost_wrong));
    end
    if (good_wrong != 0) begin
      sequence_failures++;
      fail($sformatf("%s: synchronized tag_pwr_good low in %0d cycles", name, good_wrong));
    end

    expect_status({name, ": in RUN after the loss"}, STATUS_RUN_LOST);
    config_write(CFG_SEQ_STATUS, LOST_BIT);
    expect_status({name, ": after the lost-contents flag is cleared"}, STATUS_RUN);

    $display("%s: response %02h, EVICT with supply on ports %0d %0d %0d %0d, %s in %0d cycles, OFF %0d WAIT_GOOD %0d RESET %0d INIT %0d",
             name, response, supplies[0], supplies[1], supplies[2], supplies[3], list_name(states), last - accepted,
             cycles_in[SEQ_OFF], cycles_in[SEQ_WAIT_GOOD], cycles_in[SEQ_RESET], cycles_in[SEQ_INIT]);
    cases_run++;
  endtask

  // POWER-UP
  task automatic power_up();
    state_list_t states;
    state_list_t expected_states;
    int          cycles_in [8];
    int          last;
    int          first;

    // The block reset is held from time zero for twice its minimum length,
    // and the outputs are checked from the end of that minimum on.
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    first = cycle + 1;
    trace_until_run(1'b0, last);
    states = fold_states(first, last, cycles_in);
    expected_states = {SEQ_WAIT_GOOD, SEQ_RESET, SEQ_INIT, SEQ_RUN};
    if (!same_states(states, expected_states)) begin
      sequence_failures++;
      fail($sformatf("power-up: sequencer went %s, expected %s", list_name(states), list_name(expected_states)));
    end
    expect_status("power-up", STATUS_RUN);
    $display("power-up: %s, RUN read in cycle %0d", list_name(states), last);
  endtask

  // VERDICT
  task automatic verdict();
    if (hit_cases == 0 || miss_cases == 0) begin
      fail($sformatf("the cases gave %0d hits and %0d misses, both kinds are needed", hit_cases, miss_cases));
    end
    if ((errors == 0) && (cases_run == NUM_CASES)) begin
      $display("LOSS COPIES PASS: %0d cases, copies 0 to %0d set alone at offsets %0d to %0d: %0d hits with one EVICT with supply, %0d misses with none, every case through OFF, WAIT_GOOD, RESET and INIT to RUN with the lost contents set and every copy clear",
               cases_run, NUM_BANKS - 1, FIRST_OFFSET, LAST_OFFSET, hit_cases, miss_cases);
    end else begin
      $display("LOSS COPIES FAIL: %0d errors, %0d of %0d cases run: agreement broken in %0d cases, outcome wrong in %0d cases, %0d sequencer errors, %0d copy errors, unknown outputs in %0d cycles",
               errors, cases_run, NUM_CASES, agreement_failures, outcome_failures, sequence_failures, copy_failures,
               unknown_cycles);
      $error("loss-flag copy simulation failed");
    end
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    agreement_failures = 0;
    outcome_failures = 0;
    sequence_failures = 0;
    copy_failures = 0;
    unknown_cycles = 0;
    cases_run = 0;
    hit_cases = 0;
    miss_cases = 0;
    next_ticket = 0;
    checking = 1'b0;
    stream_status = 1'b0;
    set_copy_index = -1;
    rst_n = 1'b0;
    tag_pwr_good = 1'b1;
    tag_pwr_off_req = 1'b0;
    snoop_req_valid = 1'b0;
    snoop_req_data = 44'd0;
    core_pending = '0;
    for (int c = 0; c < 4; c++) begin
      core_req_valid[c] = 1'b0;
      core_req_data[c] = 48'd0;
      core_results[c] = 0;
    end

    power_up();
    for (int copy = 0; copy < NUM_BANKS; copy++)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        run_case(copy * NUM_OFFSETS + offset - FIRST_OFFSET, copy, offset);

    verdict();
    $finish;
  end

endmodule
