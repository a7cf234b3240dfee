// Scan shift through all twenty chains of the top netlist with its four bank netlists.
`timescale 1ns/1ps
module l2t_top_scan_tb;

  localparam real SCAN_PERIOD = 40.0;

  logic        scan_clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        sram_fault;
  logic        done;
  logic        core0_req_ready;
  logic        core0_rsp_valid;
  logic [11:0] core0_rsp_data;
  logic        core1_req_ready;
  logic        core1_rsp_valid;
  logic [11:0] core1_rsp_data;
  logic        core2_req_ready;
  logic        core2_rsp_valid;
  logic [11:0] core2_rsp_data;
  logic        core3_req_ready;
  logic        core3_rsp_valid;
  logic [11:0] core3_rsp_data;
  logic        snoop_req_ready;
  logic        snoop_rsp_valid;
  logic [7:0]  snoop_rsp_data;
  logic        darray0_cmd_valid;
  logic [15:0] darray0_cmd_data;
  logic        darray1_cmd_valid;
  logic [15:0] darray1_cmd_data;
  logic        darray2_cmd_valid;
  logic [15:0] darray2_cmd_data;
  logic        darray3_cmd_valid;
  logic [15:0] darray3_cmd_data;
  logic        tag_pwr_off_ack;

  // SCAN CLOCK
  initial scan_clk = 1'b0;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // TOP IN SCAN SHIFT
  // clk is held low and only scan_clk runs; test_mode, scan_en and rst_n are
  // high from the start, so every flop begins unknown.
  l2t_top dut (
    .clk               (1'b0),
    .rst_n             (1'b1),
    .core0_req_valid   (1'b0),
    .core0_req_ready   (core0_req_ready),
    .core0_req_data    (48'd0),
    .core0_rsp_valid   (core0_rsp_valid),
    .core0_rsp_data    (core0_rsp_data),
    .core1_req_valid   (1'b0),
    .core1_req_ready   (core1_req_ready),
    .core1_req_data    (48'd0),
    .core1_rsp_valid   (core1_rsp_valid),
    .core1_rsp_data    (core1_rsp_data),
    .core2_req_valid   (1'b0),
    .core2_req_ready   (core2_req_ready),
    .core2_req_data    (48'd0),
    .core2_rsp_valid   (core2_rsp_valid),
    .core2_rsp_data    (core2_rsp_data),
    .core3_req_valid   (1'b0),
    .core3_req_ready   (core3_req_ready),
    .core3_req_data    (48'd0),
    .core3_rsp_valid   (core3_rsp_valid),
    .core3_rsp_data    (core3_rsp_data),
    .snoop_req_valid   (1'b0),
    .snoop_req_ready   (snoop_req_ready),
    .snoop_req_data    (44'd0),
    .snoop_rsp_valid   (snoop_rsp_valid),
    .snoop_rsp_data    (snoop_rsp_data),
    .darray0_cmd_valid (darray0_cmd_valid),
    .darray0_cmd_data  (darray0_cmd_data),
    .darray1_cmd_valid (darray1_cmd_valid),
    .darray1_cmd_data  (darray1_cmd_data),
    .darray2_cmd_valid (darray2_cmd_valid),
    .darray2_cmd_data  (darray2_cmd_data),
    .darray3_cmd_valid (darray3_cmd_valid),
    .darray3_cmd_data  (darray3_cmd_data),
    .tag_pwr_good      (1'b1),
    .tag_pwr_off_req   (1'b0),
    .tag_pwr_off_ack   (tag_pwr_off_ack),
    .scan_clk          (scan_clk),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SRAM ENABLES
  // Bit 3b + l is lane l of bank b.
  logic [11:0] write_enable;
  logic [11:0] read_enable;
  assign write_enable = {dut.u_bank3.\g_lane[2].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank3.\g_lane[1].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank3.\g_lane[0].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank2.\g_lane[2].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank2.\g_lane[1].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank2.\g_lane[0].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank1.\g_lane[2].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank1.\g_lane[1].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank1.\g_lane[0].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank0.\g_lane[2].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank0.\g_lane[1].u_lane.u_sram.u_mem .B_MEN,
                         dut.u_bank0.\g_lane[0].u_lane.u_sram.u_mem .B_MEN};
  assign read_enable = {dut.u_bank3.\g_lane[2].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank3.\g_lane[1].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank3.\g_lane[0].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank2.\g_lane[2].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank2.\g_lane[1].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank2.\g_lane[0].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank1.\g_lane[2].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank1.\g_lane[1].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank1.\g_lane[0].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank0.\g_lane[2].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank0.\g_lane[1].u_lane.u_sram.u_mem .A_MEN,
                        dut.u_bank0.\g_lane[0].u_lane.u_sram.u_mem .A_MEN};

  sram_enable_monitor #(.COPIES(12), .NAME("top scan")) u_sram_monitor (
    .scan_clk     (scan_clk),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .done         (done),
    .fault        (sram_fault)
  );

  // CHAINS
  scan_chain_checker #(.CHAINS(20), .NAME("TOP SCAN")) u_checker (
    .scan_clk   (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .sram_fault (sram_fault),
    .done       (done)
  );

endmodule
