// Scan shift through the four chains of the bank netlist, with the SRAM enables watched.
`timescale 1ns/1ps
module l2t_bank_scan_tb;

  localparam real SCAN_PERIOD = 40.0;

  logic        scan_clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        sram_fault;
  logic        done;

  logic        dcmd_valid;
  logic [15:0] dcmd_data;
  logic        req_credit;
  logic        rsp_valid;
  logic [1:0]  rsp_core;
  logic [11:0] rsp_data;
  logic        snp_rsp_valid;
  logic [7:0]  snp_rsp_data;
  logic [15:0] stat_repair_count;
  logic        stat_upset;
  logic        stat_core_idle;
  logic        walk_ready;

  // SCAN CLOCK
  initial scan_clk = 1'b0;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // BANK IN SCAN SHIFT
  // Functional inputs are held low; test_mode, scan_en and rst_n are high
  // from the start, so every flop begins unknown.
  l2t_bank dut (
    .clk               (scan_clk),
    .rst_n             (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .req_valid         (1'b0),
    .req_data          (33'd0),
    .req_credit        (req_credit),
    .snp_valid         (1'b0),
    .snp_data          (25'd0),
    .walk_valid        (1'b0),
    .walk_op           (2'd0),
    .walk_way          (1'b0),
    .walk_set          (9'd0),
    .tag_wr_hold       (1'b0),
    .rsp_credit        (1'b0),
    .inj_enable        (1'b0),
    .inj_lane          (2'd0),
    .inj_bit           (5'd0),
    .inj_every         (1'b0),
    .stat_clear        (1'b0),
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
    .dcmd_data         (dcmd_data)
  );

  // SRAM ENABLES
  logic [2:0] write_enable;
  logic [2:0] read_enable;
  assign write_enable = {dut.\g_lane[2].u_lane.u_sram.u_mem .B_MEN,
                         dut.\g_lane[1].u_lane.u_sram.u_mem .B_MEN,
                         dut.\g_lane[0].u_lane.u_sram.u_mem .B_MEN};
  assign read_enable = {dut.\g_lane[2].u_lane.u_sram.u_mem .A_MEN,
                        dut.\g_lane[1].u_lane.u_sram.u_mem .A_MEN,
                        dut.\g_lane[0].u_lane.u_sram.u_mem .A_MEN};

  sram_enable_monitor #(.COPIES(3), .NAME("bank scan")) u_sram_monitor (
    .scan_clk     (scan_clk),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .done         (done),
    .fault        (sram_fault)
  );

  // CHAINS
  scan_chain_checker #(.CHAINS(4), .NAME("BANK SCAN")) u_checker (
    .scan_clk   (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .sram_fault (sram_fault),
    .done       (done)
  );

endmodule
