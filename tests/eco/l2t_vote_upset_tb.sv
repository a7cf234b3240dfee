// Upsets of each copy of the voted clamp enables, in every sequencer state, against an identical top.
`timescale 1ns/1ps
module l2t_vote_upset_tb;

  import l2t_pkg::*;
  import l2t_ref_model_pkg::*;

  localparam int DUT = 0;
  localparam int REFERENCE = 1;
  localparam int NUM_STATES = 8;
  localparam int UPSET_SPACING = 2;
  localparam int MAX_WALKS = 12;
  localparam int RUN_CYCLES = 160;
  localparam int HOLD_CYCLES = 12;
  localparam int HOLD_LIMIT = 400;
  localparam int LOSS_CLEAR_CYCLES = 3;
  localparam int STATE_WAIT = 20000;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int ERROR_LINES = 60;

  // traffic pool: four banks, three sets, three tags for two ways
  localparam int POOL_SETS = 3;
  localparam int POOL_TAGS = 3;
  localparam int POOL_LINES = NUM_BANKS * POOL_SETS * POOL_TAGS;

  // PORTS
  // Index DUT is the top whose registers are upset, REFERENCE its untouched copy.
  logic                   clk;
  logic                   rst_n;
  logic [3:0]             core_req_valid;
  logic [3:0][47:0]       core_req_data;
  logic                   snoop_req_valid;
  logic [43:0]            snoop_req_data;
  logic                   tag_pwr_good;
  logic                   tag_pwr_off_req;

  logic [1:0][3:0]        core_req_ready;
  logic [1:0][3:0]        core_rsp_valid;
  logic [1:0][3:0][11:0]  core_rsp_data;
  logic [1:0]             snoop_req_ready;
  logic [1:0]             snoop_rsp_valid;
  logic [1:0][7:0]        snoop_rsp_data;
  logic [1:0][3:0]        darray_cmd_valid;
  logic [1:0][3:0][15:0]  darray_cmd_data;
  logic [1:0]             tag_pwr_off_ack;
  logic [1:0][19:0]       scan_out;

  l2t_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .core0_req_valid   (core_req_valid[0]),
    .core0_req_ready   (core_req_ready[DUT][0]),
    .core0_req_data    (core_req_data[0]),
    .core0_rsp_valid   (core_rsp_valid[DUT][0]),
    .core0_rsp_data    (core_rsp_data[DUT][0]),
    .core1_req_valid   (core_req_valid[1]),
    .core1_req_ready   (core_req_ready[DUT][1]),
    .core1_req_data    (core_req_data[1]),
    .core1_rsp_valid   (core_rsp_valid[DUT][1]),
    .core1_rsp_data    (core_rsp_data[DUT][1]),
    .core2_req_valid   (core_req_valid[2]),
    .core2_req_ready   (core_req_ready[DUT][2]),
    .core2_req_data    (core_req_data[2]),
    .core2_rsp_valid   (core_rsp_valid[DUT][2]),
    .core2_rsp_data    (core_rsp_data[DUT][2]),
    .core3_req_valid   (core_req_valid[3]),
    .core3_req_ready   (core_req_ready[DUT][3]),
    .core3_req_data    (core_req_data[3]),
    .core3_rsp_valid   (core_rsp_valid[DUT][3]),
    .core3_rsp_data    (core_rsp_data[DUT][3]),
    .snoop_req_valid   (snoop_req_valid),
    .snoop_req_ready   (snoop_req_ready[DUT]),
    .snoop_req_data    (snoop_req_data),
    .snoop_rsp_valid   (snoop_rsp_valid[DUT]),
    .snoop_rsp_data    (snoop_rsp_data[DUT]),
    .darray0_cmd_valid (darray_cmd_valid[DUT][0]),
    .darray0_cmd_data  (darray_cmd_data[DUT][0]),
    .darray1_cmd_valid (darray_cmd_valid[DUT][1]),
    .darray1_cmd_data  (darray_cmd_data[DUT][1]),
    .darray2_cmd_valid (darray_cmd_valid[DUT][2]),
    .darray2_cmd_data  (darray_cmd_data[DUT][2]),
    .darray3_cmd_valid (darray_cmd_valid[DUT][3]),
    .darray3_cmd_data  (darray_cmd_data[DUT][3]),
    .tag_pwr_good      (tag_pwr_good),
    .tag_pwr_off_req   (tag_pwr_off_req),
    .tag_pwr_off_ack   (tag_pwr_off_ack[DUT]),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out[DUT])
  );

  l2t_top reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .core0_req_valid   (core_req_valid[0]),
    .core0_req_ready   (core_req_ready[REFERENCE][0]),
    .core0_req_data    (core_req_data[0]),
    .core0_rsp_valid   (core_rsp_valid[REFERENCE][0]),
    .core0_rsp_data    (core_rsp_data[REFERENCE][0]),
    .core1_req_valid   (core_req_valid[1]),
    .core1_req_ready   (core_req_ready[REFERENCE][1]),
    .core1_req_data    (core_req_data[1]),
    .core1_rsp_valid   (core_rsp_valid[REFERENCE][1]),
    .core1_rsp_data    (core_rsp_data[REFERENCE][1]),
    .core2_req_valid   (core_req_valid[2]),
    .core2_req_ready   (core_req_ready[REFERENCE][2]),
    .core2_req_data    (core_req_data[2]),
    .core2_rsp_valid   (core_rsp_valid[REFERENCE][2]),
    .core2_rsp_data    (core_rsp_data[REFERENCE][2]),
    .core3_req_valid   (core_req_valid[3]),
    .core3_req_ready   (core_req_ready[REFERENCE][3]),
    .core3_req_data    (core_req_data[3]),
    .core3_rsp_valid   (core_rsp_valid[REFERENCE][3]),
    .core3_rsp_data    (core_rsp_data[REFERENCE][3]),
    .snoop_req_valid   (snoop_req_valid),
    .snoop_req_ready   (snoop_req_ready[REFERENCE]),
    .snoop_req_data    (snoop_req_data),
    .snoop_rsp_valid   (snoop_rsp_valid[REFERENCE]),
    .snoop_rsp_data    (snoop_rsp_data[REFERENCE]),
    .darray0_cmd_valid (darray_cmd_valid[REFERENCE][0]),
    .darray0_cmd_data  (darray_cmd_data[REFERENCE][0]),
    .darray1_cmd_valid (darray_cmd_valid[REFERENCE][1]),
    .darray1_cmd_data  (darray_cmd_data[REFERENCE][1]),
    .darray2_cmd_valid (darray_cmd_valid[REFERENCE][2]),
    .darray2_cmd_data  (darray_cmd_data[REFERENCE][2]),
    .darray3_cmd_valid (darray_cmd_valid[REFERENCE][3]),
    .darray3_cmd_data  (darray_cmd_data[REFERENCE][3]),
    .tag_pwr_good      (tag_pwr_good),
    .tag_pwr_off_req   (tag_pwr_off_req),
    .tag_pwr_off_ack   (tag_pwr_off_ack[REFERENCE]),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out[REFERENCE])
  );

  // COPY LIST
  // The include names the copies of the target (RTL or netlist), their force
  // and read paths, the sequencer state flops and the guards' clamp enables.
  `include "vote_copies.svh"

  localparam int TOTAL_CASES = NUM_STATES * COPIES_LISTED;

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
      $display("VOTE UPSETS FAIL: no clock period given (+period_ns=NS)");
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
  int difference_cycles;
  int copy_failures;
  int state_failures;
  int unknown_cycles;
  int protocol_failures;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LINES)
      $display("VOTE UPSETS ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string state_name(logic [2:0] state);
    case (state)
      SEQ_RUN: return "RUN";
      SEQ_DRAIN: return "DRAIN";
      SEQ_FLUSH: return "FLUSH";
      SEQ_ISOLATE: return "ISOLATE";
      SEQ_OFF: return "OFF";
      SEQ_WAIT_GOOD: return "WAIT_GOOD";
      SEQ_RESET: return "RESET";
      SEQ_INIT: return "INIT";
      default: return "unknown";
    endcase
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
    #1;
  endtask

  // SEQUENCER STATE
  // The state flops are read directly to place the upsets. A netlist may hold
  // a bit inverted, so the polarity is taken in block reset, where the state is
  // WAIT_GOOD, and every SEQ_STATUS read on the snoop port must then agree.
  logic [2:0] state_polarity;
  logic [2:0] state_at [int];
  int         status_checked [NUM_STATES];

  function automatic logic [2:0] current_state();
    return state_raw(REFERENCE) ^ state_polarity;
  endfunction

  // SNOOP PACKETS IN FLIGHT
  typedef struct {
    int   accepted;
    logic status_read;
  } flight_t;

  flight_t     in_flight [$];

  // CASES
  // A case is one copy upset for one cycle in one state. Per state the copies
  // are taken in list order, one every UPSET_SPACING cycles while the state lasts.
  typedef struct {
    int         index;
    logic [2:0] state;
    int         copy;
    int         upset_cycle;
    int         in_flight;
    logic       original;
    logic       forced;
    logic       reloaded;
    int         differences;
  } case_t;

  case_t      records [$];
  int         next_copy [NUM_STATES];
  int         cases_in_state [NUM_STATES];
  bit         upsets_enabled;
  bit         rail_loss;
  int         upsets_active;
  string      last_case;

  // For the self-test, +upset_state=NAME limits the upsets to one state, so
  // that the unpatched guard is seen to fail in each state alone. Such a run
  // never passes, since the other states' cases are missing.
  int         only_state;

  function automatic void read_upset_state();
    string name;
    only_state = -1;
    if ($value$plusargs("upset_state=%s", name)) begin
      for (int s = 0; s < NUM_STATES; s++)
        if (state_name(3'(s)) == name)
          only_state = s;
      if (only_state < 0)
        fail($sformatf("+upset_state=%s names no state", name));
      else
        $display("upsets in %s only", name);
    end
  endfunction

  function automatic int cases_left(logic [2:0] state);
    return COPIES_LISTED - next_copy[state];
  endfunction

  function automatic string case_label(int index, logic [2:0] state, int copy);
    return $sformatf("case %0d %s bank %0d %s copy %0d (%s)", index, state_name(state), copy_bank(copy),
                     copy_register(copy), copy_number(copy), copy_name(copy));
  endfunction

  function automatic void print_case(case_t item);
    $display("%s cycle %0d: %0d snoop packets in flight, copy read %b, forced to %b, reloaded to %b, %0d cycles with a difference",
             case_label(item.index, item.state, item.copy), item.upset_cycle, item.in_flight, item.original, item.forced,
             item.reloaded, item.differences);
  endfunction

  // One pass per rising edge: a netlist force ends just after the edge, then
  // the copy must be back to the reference's value, then the next upset starts.
  task automatic upset_loop();
    int  active;
    int  spacing;
    active = -1;
    spacing = 0;
    forever begin
      @(posedge clk);
      #(clock_period / 8);
      if (active >= 0) begin
        if (RELEASE_AFTER_EDGE)
          release_copy(records[active].copy);
        #(clock_period / 100);
        records[active].reloaded = copy_value(DUT, records[active].copy);
        if ((records[active].reloaded !== copy_value(REFERENCE, records[active].copy)) ||
            $isunknown(records[active].reloaded)) begin
          copy_failures++;
          fail($sformatf("%s: copy %b after the reload, reference %b",
                         case_label(active, records[active].state, records[active].copy),
                         records[active].reloaded, copy_value(REFERENCE, records[active].copy)));
        end
        upsets_active = 0;
        active = -1;
      end
      spacing++;
      if (upsets_enabled && !rail_loss && (spacing >= UPSET_SPACING) && (cases_left(current_state()) > 0) &&
          ((only_state < 0) || (current_state() == 3'(only_state)))) begin
        case_t item;
        logic [2:0] state;
        state = current_state();
        if (records.size() > 0)
          print_case(records[$]);
        item.index = records.size();
        item.state = state;
        item.copy = next_copy[state];
        item.upset_cycle = cycle + 1;
        item.in_flight = in_flight.size();
        item.original = copy_value(DUT, item.copy);
        item.differences = 0;
        if ((item.original !== copy_value(REFERENCE, item.copy)) || $isunknown(item.original)) begin
          copy_failures++;
          fail($sformatf("%s: copy %b before the upset, reference %b", case_label(item.index, state, item.copy),
                         item.original, copy_value(REFERENCE, item.copy)));
        end
        force_copy(item.copy);
        #(clock_period / 100);
        item.forced = copy_value(DUT, item.copy);
        if ((item.forced !== ~item.original) || (copy_value(REFERENCE, item.copy) !== item.original)) begin
          copy_failures++;
          fail($sformatf("%s: copy read %b after the force, %b expected, reference %b",
                         case_label(item.index, state, item.copy), item.forced, ~item.original,
                         copy_value(REFERENCE, item.copy)));
        end
        records.push_back(item);
        next_copy[state]++;
        cases_in_state[state]++;
        last_case = case_label(item.index, state, item.copy);
        active = item.index;
        upsets_active = 1;
        spacing = 0;
        // A variable released before the edge keeps its forced value until it reloads there.
        if (!RELEASE_AFTER_EDGE) begin
          #(clock_period * 3 / 4);
          release_copy(item.copy);
        end
      end
    end
  endtask

  // LOCKSTEP
  // Every output port and every guard's clamp enables of the two tops must be
  // equal in every cycle.
  bit checking;
  bit lockstep;

  function automatic void compare(string name, logic [63:0] upset, logic [63:0] untouched, ref string names);
    if (upset !== untouched)
      names = {names, $sformatf(" %s %0h/%0h", name, upset, untouched)};
  endfunction

  function automatic void check_lockstep();
    string names;
    names = "";
    compare("snoop_req_ready", snoop_req_ready[DUT], snoop_req_ready[REFERENCE], names);
    compare("snoop_rsp_valid", snoop_rsp_valid[DUT], snoop_rsp_valid[REFERENCE], names);
    compare("snoop_rsp_data", snoop_rsp_data[DUT], snoop_rsp_data[REFERENCE], names);
    compare("tag_pwr_off_ack", tag_pwr_off_ack[DUT], tag_pwr_off_ack[REFERENCE], names);
    compare("scan_out", scan_out[DUT], scan_out[REFERENCE], names);
    for (int i = 0; i < 4; i++) begin
      compare($sformatf("core%0d_req_ready", i), core_req_ready[DUT][i], core_req_ready[REFERENCE][i], names);
      compare($sformatf("core%0d_rsp_valid", i), core_rsp_valid[DUT][i], core_rsp_valid[REFERENCE][i], names);
      compare($sformatf("core%0d_rsp_data", i), core_rsp_data[DUT][i], core_rsp_data[REFERENCE][i], names);
      compare($sformatf("darray%0d_cmd_valid", i), darray_cmd_valid[DUT][i], darray_cmd_valid[REFERENCE][i], names);
      compare($sformatf("darray%0d_cmd_data", i), darray_cmd_data[DUT][i], darray_cmd_data[REFERENCE][i], names);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      compare($sformatf("g_south[%0d].tag_iso", b), guard_tag_iso(DUT)[b], guard_tag_iso(REFERENCE)[b], names);
      compare($sformatf("g_south[%0d].tag_iso_ctl", b), guard_tag_iso_ctl(DUT)[b], guard_tag_iso_ctl(REFERENCE)[b],
              names);
    end
    if (names != "") begin
      difference_cycles++;
      if (records.size() > 0)
        records[$].differences++;
      fail($sformatf("in %s, last upset %s%s: differs (upset/reference):%s", state_name(current_state()),
                     (records.size() > 0) ? last_case : "none", upsets_active ? " (in progress)" : "", names));
    end
  endfunction

  function automatic void check_unknown();
    string names;
    names = "";
    if ($isunknown(snoop_req_ready[REFERENCE])) names = {names, " snoop_req_ready"};
    if ($isunknown(snoop_rsp_valid[REFERENCE])) names = {names, " snoop_rsp_valid"};
    if ($isunknown(snoop_rsp_data[REFERENCE])) names = {names, " snoop_rsp_data"};
    if ($isunknown(tag_pwr_off_ack[REFERENCE])) names = {names, " tag_pwr_off_ack"};
    if ($isunknown(core_req_ready[REFERENCE])) names = {names, " core_req_ready"};
    if ($isunknown(core_rsp_valid[REFERENCE])) names = {names, " core_rsp_valid"};
    if ($isunknown(core_rsp_data[REFERENCE])) names = {names, " core_rsp_data"};
    if ($isunknown(darray_cmd_valid[REFERENCE])) names = {names, " darray_cmd_valid"};
    if ($isunknown(darray_cmd_data[REFERENCE])) names = {names, " darray_cmd_data"};
    if ($isunknown(guard_tag_iso(REFERENCE))) names = {names, " tag_iso"};
    if ($isunknown(guard_tag_iso_ctl(REFERENCE))) names = {names, " tag_iso_ctl"};
    if ($isunknown(current_state())) names = {names, " sequencer state"};
    if (names != "") begin
      unknown_cycles++;
      fail($sformatf("unknown in the reference:%s", names));
    end
  endfunction

  // COPY AGREEMENT
  // In the top that is never upset, every listed copy must hold its
  // register's value in every cycle, reset included, so that a copy loaded or
  // reset from the wrong net is found.
  int agreement_cycles;

  function automatic void check_agreement();
    string names;
    names = "";
    for (int first = 0; first < COPIES_LISTED; first++) begin
      for (int second = first + 1; second < COPIES_LISTED; second++) begin
        if ((copy_bank(first) != copy_bank(second)) || (copy_register(first) != copy_register(second)))
          continue;
        if ((copy_value(REFERENCE, first) !== copy_value(REFERENCE, second)) || $isunknown(copy_value(REFERENCE, first)))
          names = {names, $sformatf(" bank %0d %s copy %0d %b copy %0d %b;", copy_bank(first), copy_register(first),
                                    copy_number(first), copy_value(REFERENCE, first), copy_number(second),
                                    copy_value(REFERENCE, second))};
      end
    end
    if (names != "") begin
      agreement_cycles++;
      copy_failures++;
      fail($sformatf("in %s, copies disagree in the reference:%s", state_name(current_state()), names));
    end
  endfunction

  // TRAFFIC
  // The cores and the snoop port are driven from the reference's ready, so
  // both tops see the same inputs. Cores take lines of a small pool to modified
  // and the snoop port alternates SEQ_STATUS reads with snoops of the same pool.
  logic [3:0]  core_pending;
  logic [47:0] core_pending_data [4];
  logic [43:0] snoop_pending_data;
  bit          snoop_pending;
  bit          next_is_status;
  int          core_results;
  int          snoop_hits_modified;
  int          supply_evicts;
  int          flush_commands;
  int          walk_hits_modified;

  function automatic void pool_line(output int bank, output int set, output logic [13:0] tag);
    int line;
    line = $urandom_range(POOL_LINES - 1);
    bank = line % NUM_BANKS;
    set = 40 + 3 * ((line / NUM_BANKS) % POOL_SETS);
    tag = 14'h0100 * (1 + line / (NUM_BANKS * POOL_SETS));
  endfunction

  function automatic logic [47:0] core_packet(int core);
    int          bank;
    int          set;
    logic [13:0] tag;
    int          pick;
    logic [2:0]  op;
    pool_line(bank, set, tag);
    pick = $urandom_range(99);
    if (pick < 35)
      op = OP_READ_EXCL;
    else if (pick < 60)
      op = OP_READ;
    else if (pick < 80)
      op = OP_WRITE;
    else if (pick < 90)
      op = OP_FLUSH;
    else
      op = OP_PROBE;
    return l2t_ref_model::core_data(op, 4'($urandom_range(15)), bank, set, tag);
  endfunction

  function automatic logic [43:0] snoop_packet();
    int          bank;
    int          set;
    logic [13:0] tag;
    int          pick;
    logic [1:0]  op;
    pool_line(bank, set, tag);
    pick = $urandom_range(99);
    op = (pick < 40) ? SNP_SHARED : ((pick < 80) ? SNP_INVAL : SNP_PROBE);
    return l2t_ref_model::snoop_data(op, bank, set, tag);
  endfunction

  // A valid driven with ready high is a transfer at the next rising edge.
  function automatic void drive_inputs();
    for (int c = 0; c < 4; c++) begin
      if (!core_pending[c] && ($urandom_range(1) == 1)) begin
        core_pending[c] = 1'b1;
        core_pending_data[c] = core_packet(c);
      end
      core_req_valid[c] = core_pending[c];
      core_req_data[c] = core_pending[c] ? core_pending_data[c] : 48'd0;
      if (core_pending[c] && (core_req_ready[REFERENCE][c] === 1'b1))
        core_pending[c] = 1'b0;
    end
    if (!snoop_pending) begin
      snoop_pending = 1'b1;
      snoop_pending_data = next_is_status ? l2t_ref_model::cfg_data(PK_CFG_READ, CFG_SEQ_STATUS, 8'h00) : snoop_packet();
      next_is_status = !next_is_status;
    end
    snoop_req_valid = snoop_pending;
    snoop_req_data = snoop_pending_data;
    if (snoop_req_ready[REFERENCE] === 1'b1) begin
      flight_t item;
      item.accepted = cycle;
      item.status_read = snoop_pending_data[43:42] == PK_CFG_READ;
      in_flight.push_back(item);
      snoop_pending = 1'b0;
    end
  endfunction

  // A status read decoded in the cycle after its acceptance gives that cycle's state.
  function automatic void monitor_reference();
    if (snoop_rsp_valid[REFERENCE] === 1'b1) begin
      if (in_flight.size() == 0) begin
        protocol_failures++;
        fail("snoop response with no packet outstanding");
      end else begin
        flight_t head;
        head = in_flight.pop_front();
        if (cycle != head.accepted + SNOOP_LATENCY) begin
          protocol_failures++;
          fail($sformatf("response to the packet accepted in cycle %0d came after %0d cycles", head.accepted,
                         cycle - head.accepted));
        end
        if (head.status_read) begin
          logic [2:0] status;
          status = snoop_rsp_data[REFERENCE][2:0];
          if (!state_at.exists(head.accepted + 1) || (state_at[head.accepted + 1] !== status)) begin
            state_failures++;
            fail($sformatf("SEQ_STATUS reads %s for cycle %0d, the state flops %s", state_name(status),
                           head.accepted + 1, state_at.exists(head.accepted + 1) ?
                           state_name(state_at[head.accepted + 1]) : "unread"));
          end else begin
            status_checked[status]++;
          end
        end else if (snoop_rsp_data[REFERENCE][5] === 1'b1) begin
          snoop_hits_modified++;
          walk_hits_modified++;
        end
      end
    end else if ((in_flight.size() > 0) && (cycle >= in_flight[0].accepted + SNOOP_LATENCY)) begin
      protocol_failures++;
      fail($sformatf("no response to the packet accepted in cycle %0d", in_flight[0].accepted));
      void'(in_flight.pop_front());
    end
    for (int c = 0; c < 4; c++)
      if (core_rsp_valid[REFERENCE][c] === 1'b1)
        core_results++;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (darray_cmd_valid[REFERENCE][b] === 1'b1) begin
        if ((darray_cmd_data[REFERENCE][b][15:14] == DC_EVICT) && darray_cmd_data[REFERENCE][b][0])
          supply_evicts++;
        if (state_at[cycle] == SEQ_FLUSH)
          flush_commands++;
      end
    end
  endfunction

  // ONE CYCLE
  always @(negedge clk) begin
    cycle++;
    state_at[cycle] = current_state();
    if (checking) begin
      check_unknown();
      check_agreement();
      if (lockstep)
        check_lockstep();
      monitor_reference();
    end
    drive_inputs();
    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog");
      $display("VOTE UPSETS FAIL: watchdog at cycle %0d", cycle);
      $error("vote upset simulation failed");
      $finish;
    end
  end

  // POWER WALKS
  task automatic wait_state(logic [2:0] state, string what);
    int waited;
    waited = 0;
    while (current_state() !== state) begin
      wait_cycles(1);
      waited++;
      if (waited > STATE_WAIT) begin
        state_failures++;
        fail($sformatf("%s: %s not reached within %0d cycles, in %s", what, state_name(state), STATE_WAIT,
                       state_name(current_state())));
        return;
      end
    end
  endtask

  // Holds a state that the bench controls until its cases are done.
  task automatic hold_state(logic [2:0] state, int least);
    int held;
    held = 0;
    while ((held < least) || ((cases_left(state) > 0) && (held < HOLD_LIMIT))) begin
      wait_cycles(1);
      held++;
      if (current_state() !== state) begin
        state_failures++;
        fail($sformatf("%s left while held, now %s", state_name(state), state_name(current_state())));
        return;
      end
    end
  endtask

  // A walk runs traffic in RUN, asks for power-down, waits for the
  // acknowledge in OFF and gives the rail back. Even walks switch the rail off
  // in OFF, so that the guards' loss flags are set through WAIT_GOOD. Odd
  // walks withdraw the request with the rail on, so that the clamp enables
  // alone hold the clamps.
  task automatic walk(int number);
    bit rail_off;
    int hits_before;
    rail_off = (number % 2) == 0;
    walk_hits_modified = 0;
    hold_state(SEQ_RUN, RUN_CYCLES);
    hits_before = walk_hits_modified;
    tag_pwr_off_req = 1'b1;
    wait_state(SEQ_OFF, $sformatf("walk %0d", number));
    if (tag_pwr_off_ack[REFERENCE] !== 1'b1) begin
      state_failures++;
      fail($sformatf("walk %0d: tag_pwr_off_ack low in OFF", number));
    end
    hold_state(SEQ_OFF, HOLD_CYCLES);
    // The guards' loss flags close the clamps while the rail is off, whatever
    // the enables hold, so no copy is upset from the fall of tag_pwr_good
    // until RESET has cleared the flags.
    if (rail_off) begin
      rail_loss = 1'b1;
      tag_pwr_good = 1'b0;
      wait_state(SEQ_WAIT_GOOD, $sformatf("walk %0d", number));
      wait_cycles(HOLD_CYCLES);
      tag_pwr_good = 1'b1;
    end
    tag_pwr_off_req = 1'b0;
    wait_state(SEQ_RESET, $sformatf("walk %0d", number));
    wait_cycles(LOSS_CLEAR_CYCLES);
    rail_loss = 1'b0;
    wait_state(SEQ_INIT, $sformatf("walk %0d", number));
    wait_state(SEQ_RUN, $sformatf("walk %0d", number));
    $display("walk %0d (rail %s): %0d snoop hits in modified lines before the request, back in RUN in cycle %0d, %0d of %0d cases done",
             number, rail_off ? "switched off" : "kept on", hits_before, cycle, records.size(), TOTAL_CASES);
    if (hits_before == 0) begin
      protocol_failures++;
      fail($sformatf("walk %0d: no snoop hit a modified line before the power-down request", number));
    end
  endtask

  // COPIES IN THE VOTE
  // Two copies of one register upset together must turn its bank's clamp
  // enable, which shows that each listed copy feeds the vote. This runs in RUN,
  // where the loss flag is clear, after the single upsets, since the two tops
  // differ from the first pair on.
  int pairs_total;
  int pairs_turned;

  function automatic logic guard_enable(bit side, int copy);
    return (copy_register(copy) == "iso_q") ? guard_tag_iso(side)[copy_bank(copy)] :
                                              guard_tag_iso_ctl(side)[copy_bank(copy)];
  endfunction

  task automatic pair_upsets();
    lockstep = 1'b0;
    for (int first = 0; first < COPIES_LISTED; first++) begin
      for (int second = first + 1; second < COPIES_LISTED; second++) begin
        string name;
        logic  upset_enable;
        logic  untouched_enable;
        if ((copy_bank(first) != copy_bank(second)) || (copy_register(first) != copy_register(second)))
          continue;
        pairs_total++;
        name = $sformatf("pair bank %0d %s copies %0d and %0d (%s, %s)", copy_bank(first), copy_register(first),
                         copy_number(first), copy_number(second), copy_name(first), copy_name(second));
        wait_cycles(UPSET_SPACING);
        @(posedge clk);
        #(clock_period / 8);
        if ((state_raw(DUT) !== state_raw(REFERENCE)) || (current_state() !== SEQ_RUN)) begin
          state_failures++;
          fail($sformatf("%s: not both tops in RUN", name));
          continue;
        end
        force_copy(first);
        force_copy(second);
        #(clock_period / 100);
        upset_enable = guard_enable(DUT, first);
        untouched_enable = guard_enable(REFERENCE, first);
        if ((upset_enable === ~untouched_enable) && !$isunknown(untouched_enable)) begin
          pairs_turned++;
          $display("%s: clamp enable %b against %b", name, upset_enable, untouched_enable);
        end else begin
          copy_failures++;
          fail($sformatf("%s: clamp enable %b against %b, the vote did not follow two copies", name, upset_enable,
                         untouched_enable));
        end
        if (RELEASE_AFTER_EDGE) begin
          @(posedge clk);
          #(clock_period / 8);
        end else begin
          #(clock_period * 3 / 4);
        end
        release_copy(first);
        release_copy(second);
      end
    end
  endtask

  // VERDICT
  task automatic verdict();
    string missing;
    missing = "";
    if (records.size() > 0)
      print_case(records[$]);
    for (int s = 0; s < NUM_STATES; s++) begin
      if (cases_in_state[s] != COPIES_LISTED)
        missing = {missing, $sformatf(" %s %0d/%0d", state_name(3'(s)), cases_in_state[s], COPIES_LISTED)};
      if (status_checked[s] == 0) begin
        state_failures++;
        fail($sformatf("no SEQ_STATUS read confirmed %s", state_name(3'(s))));
      end
    end
    if (missing != "")
      fail($sformatf("cases not run:%s", missing));
    if ((core_results == 0) || (snoop_hits_modified == 0) || (supply_evicts == 0) || (flush_commands == 0)) begin
      protocol_failures++;
      fail($sformatf("traffic too thin: %0d core results, %0d snoop hits in M, %0d EVICT with supply, %0d commands in FLUSH",
                     core_results, snoop_hits_modified, supply_evicts, flush_commands));
    end
    $display("traffic: %0d core results, %0d snoop hits in M, %0d EVICT with supply, %0d commands in FLUSH",
             core_results, snoop_hits_modified, supply_evicts, flush_commands);
    $display("states confirmed by SEQ_STATUS reads: RUN %0d DRAIN %0d FLUSH %0d ISOLATE %0d OFF %0d WAIT_GOOD %0d RESET %0d INIT %0d",
             status_checked[0], status_checked[1], status_checked[2], status_checked[3], status_checked[4],
             status_checked[5], status_checked[6], status_checked[7]);
    if ((errors == 0) && (records.size() == TOTAL_CASES) && (pairs_turned == pairs_total)) begin
      $display("VOTE UPSETS PASS: %0d cases, %0d copies in each of the 8 sequencer states, every copy read back inverted and reloaded, no port or clamp enable different from the reference, %0d pairs of copies turned their clamp enable, the copies of each register equal in every cycle",
               records.size(), COPIES_LISTED, pairs_turned);
    end else begin
      $display("VOTE UPSETS FAIL: %0d errors, %0d of %0d cases run: ports or clamp enables different in %0d cycles, %0d copy errors, %0d state errors, %0d traffic errors, unknown values in %0d cycles, %0d of %0d pairs turned their clamp enable, copies unequal in %0d cycles",
               errors, records.size(), TOTAL_CASES, difference_cycles, copy_failures, state_failures,
               protocol_failures, unknown_cycles, pairs_turned, pairs_total, agreement_cycles);
      $error("vote upset simulation failed");
    end
  endtask

  // SEQUENCE
  initial begin
    int walks;
    errors = 0;
    difference_cycles = 0;
    copy_failures = 0;
    state_failures = 0;
    unknown_cycles = 0;
    protocol_failures = 0;
    core_results = 0;
    snoop_hits_modified = 0;
    supply_evicts = 0;
    flush_commands = 0;
    checking = 1'b0;
    lockstep = 1'b1;
    pairs_total = 0;
    pairs_turned = 0;
    agreement_cycles = 0;
    upsets_enabled = 1'b0;
    rail_loss = 1'b0;
    upsets_active = 0;
    read_upset_state();
    state_polarity = 3'b000;
    for (int s = 0; s < NUM_STATES; s++) begin
      next_copy[s] = 0;
      cases_in_state[s] = 0;
      status_checked[s] = 0;
    end
    rst_n = 1'b0;
    tag_pwr_good = 1'b1;
    tag_pwr_off_req = 1'b0;
    snoop_pending = 1'b0;
    next_is_status = 1'b1;
    core_pending = '0;

    // block reset, the state polarity taken in it
    repeat (4) @(negedge clk);
    #1;
    state_polarity = state_raw(REFERENCE) ^ SEQ_WAIT_GOOD;
    if ((state_raw(DUT) !== state_raw(REFERENCE)) || $isunknown(state_polarity)) begin
      state_failures++;
      fail($sformatf("state flops in reset: %b and %b", state_raw(DUT), state_raw(REFERENCE)));
    end
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_state(SEQ_RUN, "power-up");
    $display("power-up: RUN in cycle %0d, state flop polarity %b", cycle, state_polarity);

    // traffic fills the banks with modified lines before the first upset
    wait_cycles(RUN_CYCLES);
    fork
      upset_loop();
    join_none
    upsets_enabled = 1'b1;
    walks = 0;
    while ((records.size() < TOTAL_CASES) && (walks < MAX_WALKS) && (errors < ERROR_LINES)) begin
      walk(walks);
      walks++;
    end
    hold_state(SEQ_RUN, RUN_CYCLES);
    upsets_enabled = 1'b0;
    wait_cycles(4 * SNOOP_LATENCY);
    pair_upsets();
    verdict();
    $finish;
  end

endmodule
