  // FORCED BANK OUTPUTS
  // The ports of the bank instances keep their names in the netlists, so the
  // same forces serve the RTL and the netlists.
  `define FORCE_BANK_OUTPUTS(bank, index) \
    force dut.bank.req_credit = 1'b1; \
    force dut.bank.rsp_valid = 1'b1; \
    force dut.bank.rsp_core = 2'(index); \
    force dut.bank.rsp_data = FORCED_RESULT ^ 12'(index); \
    force dut.bank.snp_rsp_valid = 1'b1; \
    force dut.bank.snp_rsp_data = FORCED_SNOOP; \
    force dut.bank.dcmd_valid = 1'b1; \
    force dut.bank.dcmd_data = FORCED_COMMAND ^ 16'(index); \
    force dut.bank.walk_ready = 1'b1; \
    force dut.bank.stat_repair_count = FORCED_REPAIRS; \
    force dut.bank.stat_upset = 1'b1; \
    force dut.bank.stat_core_idle = 1'b0;

  `define RELEASE_BANK_OUTPUTS(bank) \
    release dut.bank.req_credit; \
    release dut.bank.rsp_valid; \
    release dut.bank.rsp_core; \
    release dut.bank.rsp_data; \
    release dut.bank.snp_rsp_valid; \
    release dut.bank.snp_rsp_data; \
    release dut.bank.dcmd_valid; \
    release dut.bank.dcmd_data; \
    release dut.bank.walk_ready; \
    release dut.bank.stat_repair_count; \
    release dut.bank.stat_upset; \
    release dut.bank.stat_core_idle;

  task automatic force_bank_outputs();
    `FORCE_BANK_OUTPUTS(u_bank0, 0)
    `FORCE_BANK_OUTPUTS(u_bank1, 1)
    `FORCE_BANK_OUTPUTS(u_bank2, 2)
    `FORCE_BANK_OUTPUTS(u_bank3, 3)
  endtask

  task automatic release_bank_outputs();
    `RELEASE_BANK_OUTPUTS(u_bank0)
    `RELEASE_BANK_OUTPUTS(u_bank1)
    `RELEASE_BANK_OUTPUTS(u_bank2)
    `RELEASE_BANK_OUTPUTS(u_bank3)
  endtask

  function automatic logic [NUM_BANKS-1:0] bank_resets();
    return {dut.u_bank3.rst_n, dut.u_bank2.rst_n, dut.u_bank1.rst_n, dut.u_bank0.rst_n};
  endfunction

  // CLAMPED POWER CYCLE
  // The clamps of every bank are closed from ISOLATE until RUN (tag_iso) and
  // until the fifth INIT cycle (tag_iso_ctl), and the banks are held in reset
  // from ISOLATE until INIT, with the lanes released two domain clock edges
  // into INIT (specification, "Power sequence", "Clamps" and "Lane release").
  // The bench drives every clamped bank output active from OFF until the first
  // edge of INIT, while the bank pins are in reset and the lanes still are. The
  // status reads in OFF must show the clamped values, no result or command may
  // leave until RUN, and none of the forced values may appear after it. The
  // board either withdraws its request with the rail on, so that no loss flag
  // closes the clamps, or switches the rail off and on as usual.
  task automatic clamp_case(logic rail_off);
    int waited;
    string rail;
    rail = rail_off ? "switched off" : "kept on";
    bench_note($sformatf("clamped power cycle, rail %s", rail));
    power_down_to_off(0);
    if (bank_resets() !== '0) begin
      bench_error($sformatf("bank resets 0x%0h in OFF, expected all asserted", bank_resets()));
    end
    clamp_breaches = 0;
    @(negedge clk);
    force_bank_outputs();
    clamp_quiet = 1'b1;
    clamp_watch = 1'b1;

    // status of the isolated banks
    cfg_expect(CFG_BANK_STATUS, 8'hF0);
    for (int b = 0; b < NUM_BANKS; b++) begin
      cfg_expect(8'(CFG_REPAIR_BASE + 2 * b), 8'h00);
      cfg_expect(8'(CFG_REPAIR_BASE + 2 * b + 1), 8'h00);
      send_snoop(SNP_PROBE, b, 5, tag_pool[b]);
    end

    if (rail_off) begin
      board_restore();
    end else begin
      @(posedge clk);
      #(period_ns / 8.0);
      tag_pwr_off_req = 1'b0;
    end

    // release between the first and second domain clock edges of INIT
    waited = 0;
    while (bank_resets() !== '1) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        bench_error($sformatf("bank resets 0x%0h, never released after the clamped power-down", bank_resets()));
        break;
      end
    end
    @(posedge clk);
    @(negedge clk);
    release_bank_outputs();

    wait_state(SEQ_RUN);
    clamp_quiet = 1'b0;
    core_accept_forbidden = 1'b0;
    cfg_expect(CFG_SEQ_STATUS, 8'h10);
    cfg_expect(CFG_BANK_STATUS, 8'hF0);
    check_repair_counts("after the clamped power cycle");

    // every bank again takes more requests than it holds credits for
    for (int b = 0; b < NUM_BANKS; b++) begin
      fill_bank_sets(b, b, 64, 64 + 2 * QUEUE_DEPTH + 1, OP_READ, 1);
    end
    wait_quiet();
    clamp_watch = 1'b0;
    bench_note($sformatf("clamped power cycle: %0d forced values or results seen at the ports", clamp_breaches));
  endtask
