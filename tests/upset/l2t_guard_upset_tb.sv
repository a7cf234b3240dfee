// One upset of a guard register or blanking flop of one bank in each sequencer state.
`timescale 1ns/1ps
module l2t_guard_upset_tb;

  import l2t_pkg::*;
  import l2t_ref_model_pkg::*;

  localparam int TARGET_BANK = 1;
  localparam int NUM_REGISTERS = 7;
  localparam int NUM_STATES = 8;
  localparam int ISOLATE_CYCLES = SNOOP_LATENCY + 7;

  // traffic
  localparam int PREPARE_LINES = 64;
  localparam int STREAM_REQUESTS = 32;
  localparam int STREAM_BASE_SET = 256;
  localparam int SNOOP_SECOND_SET = 32;
  localparam int RUN_UPSET_START = 20;
  localparam int RUN_UPSETS = 16;
  localparam int OFF_REQUEST_AT = 60;
  localparam int BOARD_DELAY = 6;
  localparam int RAIL_OFF_CYCLES = 24;
  localparam int SNOOP_TAIL = 100;
  localparam int QUIET_CYCLES = 300;

  // limits of each wait
  localparam int RUN_WAIT = 3000;
  localparam int PREPARE_WAIT = 2000;
  localparam int DRAIN_WAIT = 2500;
  localparam int CYCLE_WAIT = 9000;
  localparam int FINISH_WAIT = 4000;

  // registers
  localparam int REG_ISO = 0;
  localparam int REG_ISO_CTL = 1;
  localparam int REG_WALK_READY = 2;
  localparam int REG_LOSS_FLAG = 3;
  localparam int REG_SNOOP_BLANK = 4;
  localparam int REG_CORE_BLANK = 5;
  localparam int REG_DCMD_BLANK = 6;

  // outcome classes
  localparam int CLASS_RESULT_LOST = 0;
  localparam int CLASS_CREDIT_LOST = 1;
  localparam int CLASS_SNOOP_MISS = 2;
  localparam int CLASS_DCMD_DROP = 3;
  localparam int CLASS_CLAMP_OPEN = 4;
  localparam int CLASS_POWER_CYCLE = 5;
  localparam int CLASS_STUCK = 6;
  localparam int CLASS_WRONG = 7;
  localparam int CLASS_DELAY = 8;
  localparam int NUM_CLASSES = 9;

  typedef logic [NUM_CLASSES-1:0] outcome_mask_t;

  localparam outcome_mask_t RL = outcome_mask_t'(1) << CLASS_RESULT_LOST;
  localparam outcome_mask_t CL = outcome_mask_t'(1) << CLASS_CREDIT_LOST;
  localparam outcome_mask_t SM = outcome_mask_t'(1) << CLASS_SNOOP_MISS;
  localparam outcome_mask_t DD = outcome_mask_t'(1) << CLASS_DCMD_DROP;
  localparam outcome_mask_t CO = outcome_mask_t'(1) << CLASS_CLAMP_OPEN;
  localparam outcome_mask_t PC = outcome_mask_t'(1) << CLASS_POWER_CYCLE;
  localparam outcome_mask_t ST = outcome_mask_t'(1) << CLASS_STUCK;
  localparam outcome_mask_t DL = outcome_mask_t'(1) << CLASS_DELAY;
  localparam outcome_mask_t HARMLESS = '0;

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

  // CLOCK
  // Inputs are driven and outputs sampled at the falling edge. The cycle
  // count restarts at each release of the block reset.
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
      $display("GUARD UPSETS FAIL: no clock period given (+period_ns=NS)");
      $error("no clock period");
      $finish;
    end
    $display("clock period %0.3f ns", clock_period);
    clk = 1'b0;
    forever #(clock_period / 2) clk = ~clk;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
    #1;
  endtask

  // NAMES
  function automatic string register_name(int index);
    case (index)
      REG_ISO: return "iso_q";
      REG_ISO_CTL: return "iso_ctl_q";
      REG_WALK_READY: return "walk_ready_q";
      REG_LOSS_FLAG: return "loss_flag";
      REG_SNOOP_BLANK: return "snoop blanking flop";
      REG_CORE_BLANK: return "core port blanking flop";
      default: return "command port blanking flop";
    endcase
  endfunction

  function automatic string state_name(int state);
    case (3'(state))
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

  function automatic string outcome_name(outcome_mask_t mask);
    string text;
    if (mask == HARMLESS)
      return "harmless";
    text = "";
    if (mask[CLASS_RESULT_LOST]) text = {text, " result-lost"};
    if (mask[CLASS_CREDIT_LOST]) text = {text, " credit-lost"};
    if (mask[CLASS_SNOOP_MISS]) text = {text, " snoop-hit-as-miss"};
    if (mask[CLASS_DCMD_DROP]) text = {text, " command-dropped"};
    if (mask[CLASS_CLAMP_OPEN]) text = {text, " clamp-open-in-reset"};
    if (mask[CLASS_POWER_CYCLE]) text = {text, " power-cycle"};
    if (mask[CLASS_STUCK]) text = {text, " stuck"};
    if (mask[CLASS_WRONG]) text = {text, " wrong-output"};
    if (mask[CLASS_DELAY]) text = {text, " delay"};
    return text.substr(1, text.len() - 1);
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // EXPECTED OUTCOMES
  // The union over the upset cycles swept in one state. Delay is named only
  // where no other class was seen.
  function automatic outcome_mask_t expected(int register, int state);
`ifdef VOTED_GUARD
    // three voted copies of each clamp enable, one of them upset
    if (register == REG_ISO || register == REG_ISO_CTL)
      return HARMLESS;
`endif
    case (register)
      REG_ISO:
        case (3'(state))
          SEQ_RUN, SEQ_DRAIN: return RL | CL | SM | DD | ST;
          SEQ_FLUSH: return SM | DD;
          SEQ_ISOLATE, SEQ_OFF, SEQ_WAIT_GOOD, SEQ_RESET: return CO;
          default: return HARMLESS;
        endcase
      REG_ISO_CTL:
        case (3'(state))
          SEQ_RUN, SEQ_DRAIN: return HARMLESS;
          SEQ_FLUSH, SEQ_INIT: return DL;
          default: return CO;
        endcase
      REG_WALK_READY:
        case (3'(state))
          SEQ_FLUSH, SEQ_INIT: return DL;
          default: return HARMLESS;
        endcase
      REG_LOSS_FLAG:
        case (3'(state))
          SEQ_RUN, SEQ_DRAIN: return RL | SM | DD | PC;
          SEQ_FLUSH: return SM | DD | PC;
          SEQ_ISOLATE, SEQ_RESET: return PC;
          SEQ_INIT: return RL | PC;
          default: return DL;
        endcase
      REG_SNOOP_BLANK:
        case (3'(state))
          SEQ_RUN, SEQ_DRAIN, SEQ_FLUSH: return SM;
          default: return HARMLESS;
        endcase
      REG_CORE_BLANK:
        case (3'(state))
          SEQ_RUN, SEQ_DRAIN: return RL;
          default: return HARMLESS;
        endcase
      default:
        case (3'(state))
          SEQ_RUN, SEQ_DRAIN, SEQ_FLUSH: return DD;
          default: return HARMLESS;
        endcase
    endcase
  endfunction

  // ERRORS
  int errors;
  int only_register;
  bit verbose;

  function automatic void fail(string message);
    errors++;
    if (errors <= 80)
      $display("GUARD UPSETS ERROR: %s", message);
  endfunction

  // TRIAL STATE
  outcome_mask_t measured;
  string         notes;
  int            note_count;

  function automatic void mark(int class_index, string message);
    measured[class_index] = 1'b1;
    if (note_count < (verbose ? 12 : 4)) begin
      notes = {notes, " [", message, "]"};
      note_count++;
    end
  endfunction

  // SEQUENCER STATE TRACKING
  // Sampled just after each rising edge. pass counts the visits of a state
  // since the block reset, and in_state the cycles of the present visit.
  logic [2:0] seq_state;
  logic [2:0] last_state;
  int         pass_of [8];
  int         visit_pass;
  int         in_state;
  int         length_of [8][4];
  int         golden_length [8][4];
  bit         tracking;

  // upset plan
  bit         armed;
  int         upset_register;
  int         upset_state;
  int         upset_pass;
  int         upset_cycle;
  int         t0_cycle;
  bit         upset_done;
  event       upset_now;

  always @(posedge clk) begin
    #1;
    if (tracking) begin
      seq_state = dut.u_power_seq.state_q;
      if (seq_state !== last_state) begin
        if ((seq_state == SEQ_OFF) && (last_state !== SEQ_ISOLATE))
          mark(CLASS_POWER_CYCLE, $sformatf("OFF entered from %s in cycle %0d", state_name(last_state), cycle));
        pass_of[seq_state]++;
        visit_pass = pass_of[seq_state];
        in_state = 0;
        last_state = seq_state;
      end else begin
        in_state++;
      end
      if (visit_pass < 4)
        length_of[seq_state][visit_pass] = in_state + 1;
      if (armed && !upset_done) begin
        if (upset_state == SEQ_RUN) begin
          if ((t0_cycle > 0) && (cycle == t0_cycle + upset_cycle))
            -> upset_now;
        end else if ((seq_state == 3'(upset_state)) && (visit_pass == upset_pass) && (in_state == upset_cycle)) begin
          -> upset_now;
        end
      end
    end
  end

  // UPSET
  // The register is forced to its inverted value just after a rising edge
  // and released just before the next one. A register that loads every cycle
  // then takes its next value at that edge. The loss flag loads only on its
  // clear or set, so it keeps the upset value as after a real upset.
  logic [3:0] capture;
  logic [3:0] after;
  logic       next_value;
  int         upset_at;
  int         reloaded_trials;
  int         held_trials;

  always @(upset_now) begin
    upset_done = 1'b1;
    upset_at = cycle;
    case (upset_register)
      REG_ISO: begin
        capture = 4'(dut.g_south[TARGET_BANK].u_guard.iso_q);
        force dut.g_south[TARGET_BANK].u_guard.iso_q = capture ^ 4'b0001;
      end
      REG_ISO_CTL: begin
        capture = 4'(dut.g_south[TARGET_BANK].u_guard.iso_ctl_q);
        force dut.g_south[TARGET_BANK].u_guard.iso_ctl_q = capture ^ 4'b0001;
      end
      REG_WALK_READY: begin
        capture = 4'(dut.g_south[TARGET_BANK].u_guard.walk_ready_q);
        force dut.g_south[TARGET_BANK].u_guard.walk_ready_q = capture[0] ^ 1'b1;
      end
      REG_LOSS_FLAG: begin
        capture = 4'(dut.g_south[TARGET_BANK].u_guard.loss_flag);
        force dut.g_south[TARGET_BANK].u_guard.loss_flag = capture[0] ^ 1'b1;
      end
      REG_SNOOP_BLANK: begin
        capture = dut.u_snoop_unit.iso_q;
        force dut.u_snoop_unit.iso_q = capture ^ (4'b0001 << TARGET_BANK);
      end
      REG_CORE_BLANK: begin
        capture = dut.g_core[0].u_core_port.iso_q;
        force dut.g_core[0].u_core_port.iso_q = capture ^ (4'b0001 << TARGET_BANK);
      end
      default: begin
        capture = dut.g_south[TARGET_BANK].u_dcmd_port.iso_q;
        force dut.g_south[TARGET_BANK].u_dcmd_port.iso_q = capture ^ (4'b0001 << TARGET_BANK);
      end
    endcase

    // functional next value, taken just before the edge
    #(clock_period - 2);
    case (upset_register)
      REG_ISO: next_value = dut.iso_next;
      REG_ISO_CTL: next_value = dut.iso_ctl_next;
      REG_WALK_READY: next_value = dut.clamped_walk_ready[TARGET_BANK];
      REG_LOSS_FLAG: next_value = dut.loss_clear ? 1'b0 : !capture[0];
      default: next_value = dut.tag_iso[TARGET_BANK];
    endcase
    case (upset_register)
      REG_ISO: release dut.g_south[TARGET_BANK].u_guard.iso_q;
      REG_ISO_CTL: release dut.g_south[TARGET_BANK].u_guard.iso_ctl_q;
      REG_WALK_READY: release dut.g_south[TARGET_BANK].u_guard.walk_ready_q;
      REG_LOSS_FLAG: release dut.g_south[TARGET_BANK].u_guard.loss_flag;
      REG_SNOOP_BLANK: release dut.u_snoop_unit.iso_q;
      REG_CORE_BLANK: release dut.g_core[0].u_core_port.iso_q;
      default: release dut.g_south[TARGET_BANK].u_dcmd_port.iso_q;
    endcase

    // after the edge: reloaded, or the upset value held
    @(posedge clk);
    #1;
    case (upset_register)
      REG_ISO: begin
        after = 4'(dut.g_south[TARGET_BANK].u_guard.iso_q);
        if (after[0] === next_value)
          reloaded_trials++;
      end
      REG_ISO_CTL: begin
        after = 4'(dut.g_south[TARGET_BANK].u_guard.iso_ctl_q);
        if (after[0] === next_value)
          reloaded_trials++;
      end
      REG_WALK_READY: begin
        if (dut.g_south[TARGET_BANK].u_guard.walk_ready_q === next_value)
          reloaded_trials++;
      end
      REG_LOSS_FLAG: begin
        if (dut.g_south[TARGET_BANK].u_guard.loss_flag === !capture[0])
          held_trials++;
        else if (dut.g_south[TARGET_BANK].u_guard.loss_flag === next_value)
          reloaded_trials++;
      end
      REG_SNOOP_BLANK: begin
        if (dut.u_snoop_unit.iso_q[TARGET_BANK] === next_value)
          reloaded_trials++;
      end
      REG_CORE_BLANK: begin
        if (dut.g_core[0].u_core_port.iso_q[TARGET_BANK] === next_value)
          reloaded_trials++;
      end
      default: begin
        if (dut.g_south[TARGET_BANK].u_dcmd_port.iso_q[TARGET_BANK] === next_value)
          reloaded_trials++;
      end
    endcase
  end

  // REFERENCE MODEL
  // Every line that the traffic touches is used by one core request only, so
  // each core result follows from the model without any ordering question.
  l2t_ref_model model;

  function automatic logic [13:0] tag_of(int set);
    return 14'h0100 + 14'(set);
  endfunction

  // CORE PORTS
  logic [47:0] core_list [4][$];
  int          core_accepted [4];
  int          core_answered [4];
  logic [11:0] expected_result [4][$];
  logic [11:0] expected_mask [4][$];
  logic [11:0] raw_result [4][$];

  function automatic void drive_cores();
    for (int c = 0; c < 4; c++) begin
      core_req_valid[c] = core_list[c].size() > 0;
      core_req_data[c] = (core_list[c].size() > 0) ? core_list[c][0] : 48'd0;
      if ((core_list[c].size() > 0) && (core_req_ready[c] === 1'b1)) begin
        core_request_t request;
        snoop_packet_t none;
        outcome_t      outcome;
        request = l2t_ref_model::decode_core(core_list[c][0]);
        outcome = model.lookup(request.bank, request.set, FWD_NO, 1'b0, request, c, none);
        expected_result[c].push_back(outcome.result);
        expected_mask[c].push_back(outcome.result_mask);
        core_accepted[c]++;
        void'(core_list[c].pop_front());
      end
    end
  endfunction

  function automatic void monitor_results();
    if (dut.raw_rsp_valid[TARGET_BANK] === 1'b1)
      raw_result[dut.raw_rsp_core[TARGET_BANK]].push_back(dut.raw_rsp_data[TARGET_BANK]);
    for (int c = 0; c < 4; c++) begin
      if (core_rsp_valid[c] === 1'b1) begin
        logic [11:0] value;
        logic [11:0] want;
        logic [11:0] mask;
        value = core_rsp_data[c];
        core_answered[c]++;

        // results that left the bank before this one and never arrived
        while ((raw_result[c].size() > 0) && (raw_result[c][0] !== value)) begin
          mark(CLASS_RESULT_LOST, $sformatf("core %0d result %03h left the bank and was lost", c, raw_result[c][0]));
          void'(raw_result[c].pop_front());
        end
        if (raw_result[c].size() == 0)
          mark(CLASS_WRONG, $sformatf("core %0d result %03h in cycle %0d that the bank never gave", c, value, cycle));
        else
          void'(raw_result[c].pop_front());

        // against the model, by id
        want = 12'hFFF;
        mask = 12'h000;
        for (int i = 0; i < expected_result[c].size(); i++) begin
          if (expected_result[c][i][11:8] == value[11:8]) begin
            want = expected_result[c][i];
            mask = expected_mask[c][i];
            expected_result[c].delete(i);
            expected_mask[c].delete(i);
            break;
          end
        end
        if ((mask == 12'h000) || ((value & mask) !== (want & mask)))
          mark(CLASS_WRONG, $sformatf("core %0d result %03h, model %03h", c, value, want));
      end
    end
  endfunction

  // SNOOP PORT
  // A bank response leaves the port exactly two cycles after it leaves the
  // bank, through response stages 1 and 2.
  bit          snoop_stream;
  int          snoop_index;
  bit          snoop_gap;
  int          snoop_accepted [$];
  logic [7:0]  raw_snoop [int];
  int          snoop_hits;
  int          snoop_answers;

  function automatic void drive_snoop_port();
    logic [43:0] packet;
    int          set;
    set = (snoop_index < SNOOP_SECOND_SET) ? (SNOOP_SECOND_SET + snoop_index)
                                           : (STREAM_BASE_SET + ((snoop_index - SNOOP_SECOND_SET) % (4 * STREAM_REQUESTS)));
    packet = l2t_ref_model::snoop_data(SNP_SHARED, TARGET_BANK, set, tag_of(set));
    snoop_req_valid = snoop_stream && !snoop_gap;
    snoop_req_data = snoop_req_valid ? packet : 44'd0;
    if (snoop_req_valid && (snoop_req_ready === 1'b1)) begin
      snoop_accepted.push_back(cycle);
      snoop_index++;
      snoop_gap = 1'b1;
    end else begin
      snoop_gap = 1'b0;
    end
  endfunction

  function automatic void monitor_snoops();
    if (dut.raw_snp_rsp_valid[TARGET_BANK] === 1'b1) begin
      raw_snoop[cycle] = dut.raw_snp_rsp_data[TARGET_BANK];
      if (dut.raw_snp_rsp_data[TARGET_BANK][1:0] != ST_I)
        snoop_hits++;
    end
    if (snoop_rsp_valid === 1'b1) begin
      snoop_answers++;
      if (snoop_accepted.size() == 0)
        mark(CLASS_WRONG, $sformatf("snoop response %02h in cycle %0d with none outstanding", snoop_rsp_data, cycle));
      else if (cycle != snoop_accepted.pop_front() + SNOOP_LATENCY)
        mark(CLASS_WRONG, $sformatf("snoop response in cycle %0d off its latency", cycle));
      if (raw_snoop.exists(cycle - 2)) begin
        logic [7:0] bank_value;
        bank_value = raw_snoop[cycle - 2];
        raw_snoop.delete(cycle - 2);
        if (snoop_rsp_data !== bank_value) begin
          if ((snoop_rsp_data === 8'h00) && (bank_value[1:0] != ST_I))
            mark(CLASS_SNOOP_MISS, $sformatf("bank answered %02h, port %02h in cycle %0d", bank_value, snoop_rsp_data,
                                            cycle));
          else
            mark(CLASS_WRONG, $sformatf("bank answered %02h, port %02h in cycle %0d", bank_value, snoop_rsp_data, cycle));
        end
      end else if (snoop_rsp_data !== 8'h00) begin
        mark(CLASS_WRONG, $sformatf("snoop response %02h in cycle %0d with no bank answer", snoop_rsp_data, cycle));
      end
    end
    begin
      int first;
      while (raw_snoop.first(first) && (first < cycle - 2)) begin
        mark(CLASS_WRONG, $sformatf("bank snoop answer of cycle %0d never reached the port", first));
        raw_snoop.delete(first);
      end
    end
  endfunction

  // DATA-ARRAY COMMANDS
  // Each port must give its bank's commands in order, two cycles later.
  logic [15:0] raw_command [4][$];
  int          commands_seen;
  int          evicts_seen;

  function automatic void monitor_commands();
    logic [3:0]       raw_valid;
    logic [3:0][15:0] raw_data;
    raw_valid = {dut.raw_dcmd_valid[3], dut.raw_dcmd_valid[2], dut.raw_dcmd_valid[1], dut.raw_dcmd_valid[0]};
    raw_data = {dut.raw_dcmd_data[3], dut.raw_dcmd_data[2], dut.raw_dcmd_data[1], dut.raw_dcmd_data[0]};
    for (int b = 0; b < 4; b++) begin
      if (raw_valid[b] === 1'b1)
        raw_command[b].push_back(raw_data[b]);
      if (darray_cmd_valid[b] === 1'b1) begin
        commands_seen++;
        if (darray_cmd_data[b][15:14] == DC_EVICT)
          evicts_seen++;
        while ((raw_command[b].size() > 0) && (raw_command[b][0] !== darray_cmd_data[b])) begin
          mark(CLASS_DCMD_DROP, $sformatf("port %0d command %04h dropped", b, raw_command[b][0]));
          void'(raw_command[b].pop_front());
        end
        if (raw_command[b].size() == 0)
          mark(CLASS_WRONG, $sformatf("port %0d command %04h that the bank never gave", b, darray_cmd_data[b]));
        else
          void'(raw_command[b].pop_front());
      end
    end
  endfunction

  // CLAMPS
  // No clamp enable of a bank may be low while its domain is in reset or its
  // rail is off.
  function automatic void monitor_clamps();
    for (int b = 0; b < 4; b++) begin
      if (((dut.bank_rst_n[b] !== 1'b1) || (tag_pwr_good !== 1'b1)) &&
          ((dut.tag_iso[b] !== 1'b1) || (dut.tag_iso_ctl[b] !== 1'b1)))
        mark(CLASS_CLAMP_OPEN, $sformatf("bank %0d clamps open (iso %b ctl %b) in reset in cycle %0d", b, dut.tag_iso[b],
                                         dut.tag_iso_ctl[b], cycle));
    end
  endfunction

  // TRACE AGAINST THE RUN WITHOUT AN UPSET
  logic [127:0] golden_trace [$];
  bit           recording;
  bit           trace_differs;

  function automatic logic [127:0] trace_word();
    return {seq_state, tag_pwr_off_ack, snoop_req_ready, snoop_rsp_valid, snoop_rsp_data, core_req_ready, core_rsp_valid,
            core_rsp_data, darray_cmd_valid, darray_cmd_data[TARGET_BANK], 2'b00};
  endfunction

  function automatic void compare_trace();
    logic [127:0] word;
    word = trace_word();
    if (recording) begin
      golden_trace.push_back(word);
    end else if ((cycle > golden_trace.size()) || (golden_trace[cycle - 1] !== word)) begin
      trace_differs = 1'b1;
    end
  endfunction

  // ONE CYCLE
  bit checking;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      monitor_results();
      monitor_snoops();
      monitor_commands();
      monitor_clamps();
      compare_trace();
      if (dut.lost_contents === 1'b1)
        if (!measured[CLASS_POWER_CYCLE])
          mark(CLASS_POWER_CYCLE, $sformatf("lost contents set in cycle %0d", cycle));
    end
    drive_snoop_port();
    drive_cores();
  end

  // CREDITS
  // Queue credits in the arbiter above the bank and result credits in each of
  // the bank's lanes, read when the bank holds no core work.
  function automatic void check_credits(string where);
    int queue_credits;
    int result_credits [3];
    queue_credits = int'(dut.g_crossbar[TARGET_BANK].u_arbiter.credit_q);
    result_credits[0] = int'(dut.u_bank1.g_lane[0].u_lane.credits_q);
    result_credits[1] = int'(dut.u_bank1.g_lane[1].u_lane.credits_q);
    result_credits[2] = int'(dut.u_bank1.g_lane[2].u_lane.credits_q);
    if (queue_credits != QUEUE_DEPTH)
      mark(CLASS_CREDIT_LOST, $sformatf("%s: %0d of %0d queue credits", where, queue_credits, QUEUE_DEPTH));
    for (int k = 0; k < 3; k++)
      if (result_credits[k] != RESULT_FIFO_DEPTH) begin
        mark(CLASS_CREDIT_LOST, $sformatf("%s: lane %0d holds %0d of %0d result credits", where, k, result_credits[k],
                                          RESULT_FIFO_DEPTH));
        break;
      end
  endfunction

  // WAITS
  task automatic wait_state(logic [2:0] state, int limit, string what, output bit reached);
    int waited;
    waited = 0;
    reached = 1'b1;
    while (dut.u_power_seq.state_q !== state) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        mark(CLASS_STUCK, $sformatf("%s not reached in %0d cycles, in %s", what, limit,
                                    state_name(dut.u_power_seq.state_q)));
        reached = 1'b0;
        return;
      end
    end
  endtask

  // TRIAL
  // Block reset and power-up, lines prepared in M, then core requests and
  // snoops that hit in M stream while the board asks for a power-down, cuts
  // the rail, restores it and lets the domain come back to RUN. The remaining
  // requests then run, and every credit and result is accounted for.
  task automatic run_trial(bit upset, int register, int state, int pass, int offset);
    bit reached;
    int waited;
    bit all_sent;

    // clean start
    measured = '0;
    notes = "";
    note_count = 0;
    trace_differs = 1'b0;
    model = new();
    for (int c = 0; c < 4; c++) begin
      core_list[c] = {};
      core_accepted[c] = 0;
      core_answered[c] = 0;
      expected_result[c] = {};
      expected_mask[c] = {};
      raw_result[c] = {};
    end
    for (int b = 0; b < 4; b++)
      raw_command[b] = {};
    raw_snoop.delete();
    snoop_accepted = {};
    snoop_stream = 1'b0;
    snoop_index = 0;
    snoop_gap = 1'b0;
    snoop_hits = 0;
    snoop_answers = 0;
    commands_seen = 0;
    evicts_seen = 0;
    foreach (pass_of[s])
      pass_of[s] = 0;
    last_state = 3'bxxx;
    visit_pass = 0;
    in_state = 0;
    t0_cycle = 0;
    armed = upset;
    upset_done = 1'b0;
    upset_register = register;
    upset_state = state;
    upset_pass = pass;
    upset_cycle = offset;
    tag_pwr_good = 1'b1;
    tag_pwr_off_req = 1'b0;

    // block reset at twice its minimum length
    rst_n = 1'b0;
    checking = 1'b0;
    tracking = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    cycle = 0;
    checking = 1'b1;
    tracking = 1'b1;

    // power-up
    wait_state(SEQ_RUN, RUN_WAIT, "RUN after power-up", reached);
    if (!reached)
      return;

    // lines in M: the first half for the flush walk, the second for the snoops
    for (int n = 0; n < PREPARE_LINES; n++)
      core_list[n % 4].push_back(l2t_ref_model::core_data(OP_READ_EXCL, 4'(n / 4), TARGET_BANK, n, tag_of(n)));
    // A request lost to a power cycle is counted at the end, so the wait is
    // for acceptance and for the results still in flight.
    waited = 0;
    while (((core_list[0].size() + core_list[1].size() + core_list[2].size() + core_list[3].size()) > 0) ||
           ((core_answered[0] + core_answered[1] + core_answered[2] + core_answered[3]) < PREPARE_LINES)) begin
      wait_cycles(1);
      waited++;
      if (waited > PREPARE_WAIT) begin
        if ((core_list[0].size() + core_list[1].size() + core_list[2].size() + core_list[3].size()) > 0) begin
          mark(CLASS_STUCK, "lines not prepared");
          return;
        end
        break;
      end
    end
    wait_state(SEQ_RUN, RUN_WAIT, "RUN after the lines were prepared", reached);
    if (!reached)
      return;
    wait_cycles(8);

    // streams
    t0_cycle = cycle;
    for (int n = 0; n < STREAM_REQUESTS; n++)
      for (int c = 0; c < 4; c++)
        core_list[c].push_back(l2t_ref_model::core_data(OP_READ_EXCL, 4'(n), TARGET_BANK, STREAM_BASE_SET + 4 * n + c,
                                                        tag_of(STREAM_BASE_SET + 4 * n + c)));
    snoop_stream = 1'b1;
    wait_cycles(OFF_REQUEST_AT);

    // board
    tag_pwr_off_req = 1'b1;
    wait_state(SEQ_FLUSH, DRAIN_WAIT, "FLUSH after the power-down request", reached);
    check_credits(reached ? "FLUSH entry" : "DRAIN");
    if (!reached)
      return;
    waited = 0;
    while (tag_pwr_off_ack !== 1'b1) begin
      wait_cycles(1);
      waited++;
      if (waited > CYCLE_WAIT) begin
        mark(CLASS_STUCK, "no acknowledge");
        return;
      end
    end
    wait_cycles(BOARD_DELAY);
    if (tag_pwr_off_ack === 1'b1) begin
      tag_pwr_good = 1'b0;
      wait_cycles(RAIL_OFF_CYCLES);
      tag_pwr_good = 1'b1;
    end
    tag_pwr_off_req = 1'b0;
    wait_state(SEQ_RUN, CYCLE_WAIT, "RUN after the power cycle", reached);
    if (!reached)
      return;
    model.invalidate_all();

    // remaining traffic, then quiet
    wait_cycles(SNOOP_TAIL);
    snoop_stream = 1'b0;
    waited = 0;
    all_sent = 1'b0;
    while (!all_sent) begin
      wait_cycles(1);
      waited++;
      all_sent = (core_list[0].size() + core_list[1].size() + core_list[2].size() + core_list[3].size()) == 0;
      if (waited > FINISH_WAIT) begin
        mark(CLASS_STUCK, "core requests no longer accepted");
        return;
      end
    end
    wait_cycles(QUIET_CYCLES);

    // accounting
    for (int c = 0; c < 4; c++) begin
      if (core_answered[c] < core_accepted[c])
        mark(CLASS_RESULT_LOST, $sformatf("core %0d: %0d of %0d accepted requests unanswered", c,
                                          core_accepted[c] - core_answered[c], core_accepted[c]));
      if (core_answered[c] > core_accepted[c])
        mark(CLASS_WRONG, $sformatf("core %0d: %0d results for %0d requests", c, core_answered[c], core_accepted[c]));
    end
    for (int b = 0; b < 4; b++)
      if (raw_command[b].size() > 0)
        mark(CLASS_DCMD_DROP, $sformatf("port %0d: %0d commands never left", b, raw_command[b].size()));
    if (snoop_accepted.size() != 0)
      mark(CLASS_WRONG, $sformatf("%0d snoops unanswered", snoop_accepted.size()));
    check_credits("end");
    if (dut.u_power_seq.state_q !== SEQ_RUN)
      mark(CLASS_STUCK, $sformatf("ends in %s", state_name(dut.u_power_seq.state_q)));
  endtask

  // CASES
  int cases_run;
  int cases_failed;
  int trials_run;
  int flip_case;

  task automatic run_case(int register, int state);
    outcome_mask_t union_mask;
    outcome_mask_t severe;
    outcome_mask_t want;
    bit            delayed;
    int            trials;
    int            passes [$];
    int            offsets [$];
    string         example;
    string         reload_text;
    string         counts_text;
    int            case_index;
    int            class_trials [NUM_CLASSES];
    int            delay_trials;

    // upset cycles: every cycle of the short states, a window of the others
    for (int p = 0; p < 2; p++) begin
      int length;
      if ((p == 1) && !(state == SEQ_WAIT_GOOD || state == SEQ_RESET || state == SEQ_INIT))
        continue;
      if (state == SEQ_RUN) begin
        for (int k = 0; k < RUN_UPSETS; k++) begin
          passes.push_back(1);
          offsets.push_back(RUN_UPSET_START + k);
        end
        continue;
      end
      length = golden_length[state][p + 1];
      if (state == SEQ_FLUSH)
        length = (length > 32) ? 32 : length;
      if (state == SEQ_DRAIN)
        length = (length > 24) ? 24 : length;
      if (state == SEQ_INIT) begin
        for (int k = 0; k < 12; k++) begin
          passes.push_back(p + 1);
          offsets.push_back(k);
        end
        passes.push_back(p + 1);
        offsets.push_back(length / 2);
        for (int k = length - 3; k < length; k++) begin
          passes.push_back(p + 1);
          offsets.push_back(k);
        end
        continue;
      end
      for (int k = 0; k < length; k++) begin
        passes.push_back(p + 1);
        offsets.push_back(k);
      end
    end

    union_mask = '0;
    foreach (class_trials[k])
      class_trials[k] = 0;
    delay_trials = 0;
    delayed = 1'b0;
    trials = 0;
    example = "";
    reloaded_trials = 0;
    held_trials = 0;
    foreach (offsets[i]) begin
      run_trial(1'b1, register, state, passes[i], offsets[i]);
      trials++;
      trials_run++;
      if (!upset_done)
        fail($sformatf("%s in %s pass %0d cycle %0d: the upset was never applied", register_name(register),
                       state_name(state), passes[i], offsets[i]));
      if (trace_differs)
        delayed = 1'b1;
      for (int k = 0; k < NUM_CLASSES; k++)
        if (measured[k])
          class_trials[k]++;
      if ((measured == '0) && trace_differs)
        delay_trials++;
      if (verbose)
        $display("  trial %s %s pass %0d cycle %0d: %s%s", register_name(register), state_name(state), passes[i],
                 offsets[i], (measured == '0) ? (trace_differs ? "delay" : "harmless") : outcome_name(measured), notes);
      if ((measured != '0) && ((measured & ~union_mask) != '0))
        example = {example, $sformatf("\n    pass %0d cycle %0d: %s:%s", passes[i], offsets[i], outcome_name(measured),
                                      notes)};
      union_mask |= measured;
    end

    severe = union_mask;
    if ((severe == '0) && delayed)
      severe = DL;

    // The listed outcome of one case can be turned wrong on purpose, which
    // the bench must then report as a failed case.
    case_index = register * NUM_STATES + state;
    want = expected(register, state);
    if (case_index == flip_case)
      want ^= CL;

    if (register == REG_LOSS_FLAG)
      reload_text = $sformatf("held past the next edge in %0d of %0d", held_trials, trials);
    else
      reload_text = $sformatf("reloaded at the next edge in %0d of %0d", reloaded_trials, trials);
    if ((register != REG_LOSS_FLAG) && (reloaded_trials != trials))
      fail($sformatf("%s in %s: reloaded in %0d of %0d trials only", register_name(register), state_name(state),
                     reloaded_trials, trials));
    if ((register == REG_LOSS_FLAG) && (held_trials == 0))
      fail($sformatf("loss_flag in %s: the upset value was never held", state_name(state)));

    counts_text = "";
    for (int k = 0; k < NUM_CLASSES; k++)
      if (class_trials[k] > 0)
        counts_text = {counts_text, $sformatf(" %s %0d,", outcome_name(outcome_mask_t'(1) << k), class_trials[k])};
    if (delay_trials > 0)
      counts_text = {counts_text, $sformatf(" delay only %0d,", delay_trials)};

    cases_run++;
    if (severe !== want) begin
      cases_failed++;
      fail($sformatf("%s in %s: measured %s, expected %s", register_name(register), state_name(state),
                     outcome_name(severe), outcome_name(want)));
    end
    $display("case %s %s %3d trials: %s %s, trials by class:%s %s%s", pad(register_name(register), 26),
             pad(state_name(state), 9), trials, pad(outcome_name(severe), 62),
             (severe === want) ? "as expected" : $sformatf("EXPECTED %s", outcome_name(want)), counts_text, reload_text,
             example);
  endtask

  // RUN WITHOUT AN UPSET
  // It gives the trace and state lengths, and must show no outcome at all.

  task automatic golden_run();
    recording = 1'b1;
    golden_trace = {};
    run_trial(1'b0, 0, 0, 0, 0);
    recording = 1'b0;
    golden_length = length_of;
    if (measured != '0)
      fail($sformatf("run without an upset: %s:%s", outcome_name(measured), notes));
    if ((snoop_hits < 40) || (evicts_seen < 40) || (commands_seen < 200))
      fail($sformatf("run without an upset: too little traffic, %0d snoop hits, %0d EVICTs, %0d commands", snoop_hits,
                     evicts_seen, commands_seen));
    $display("run without an upset: %0d cycles, %0d core results, %0d snoop answers (%0d hits at the bank), %0d commands (%0d EVICT); RUN %0d DRAIN %0d FLUSH %0d ISOLATE %0d OFF %0d WAIT_GOOD %0d/%0d RESET %0d/%0d INIT %0d/%0d cycles",
             golden_trace.size(), core_answered[0] + core_answered[1] + core_answered[2] + core_answered[3], snoop_answers,
             snoop_hits, commands_seen, evicts_seen, golden_length[SEQ_RUN][1], golden_length[SEQ_DRAIN][1],
             golden_length[SEQ_FLUSH][1], golden_length[SEQ_ISOLATE][1], golden_length[SEQ_OFF][1],
             golden_length[SEQ_WAIT_GOOD][1], golden_length[SEQ_WAIT_GOOD][2], golden_length[SEQ_RESET][1],
             golden_length[SEQ_RESET][2], golden_length[SEQ_INIT][1], golden_length[SEQ_INIT][2]);
    if (golden_length[SEQ_ISOLATE][1] != ISOLATE_CYCLES)
      fail($sformatf("ISOLATE lasted %0d cycles, %0d expected", golden_length[SEQ_ISOLATE][1], ISOLATE_CYCLES));
  endtask

  // SEQUENCE

  initial begin
    errors = 0;
    cases_run = 0;
    cases_failed = 0;
    trials_run = 0;
    recording = 1'b0;
    armed = 1'b0;
    checking = 1'b0;
    tracking = 1'b0;
    cycle = 0;
    rst_n = 1'b0;
    tag_pwr_good = 1'b1;
    tag_pwr_off_req = 1'b0;
    snoop_req_valid = 1'b0;
    snoop_req_data = 44'd0;
    for (int c = 0; c < 4; c++) begin
      core_req_valid[c] = 1'b0;
      core_req_data[c] = 48'd0;
    end
    if (!$value$plusargs("flip_case=%d", flip_case))
      flip_case = -1;
    if (!$value$plusargs("register=%d", only_register))
      only_register = -1;
    verbose = $test$plusargs("verbose");

    golden_run();
    for (int register = 0; register < NUM_REGISTERS; register++) begin
      if ((only_register >= 0) && (register != only_register))
        continue;
      for (int state = 0; state < NUM_STATES; state++)
        run_case(register, state);
    end

    if ((errors == 0) && (cases_run == ((only_register >= 0) ? NUM_STATES : NUM_REGISTERS * NUM_STATES))) begin
      $display("GUARD UPSETS PASS: %0d cases, %0d trials, every outcome as listed", cases_run, trials_run);
    end else begin
      $display("GUARD UPSETS FAIL: %0d errors, %0d of %0d cases differ from the listed outcome, %0d trials", errors,
               cases_failed, cases_run, trials_run);
      $error("guard upset simulation failed");
    end
    $finish;
  end

endmodule
