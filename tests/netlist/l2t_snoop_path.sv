// Snoop unit of the top with the clamp of bank 0's snoop response, for a simulation with cell delays.
module l2t_snoop_path
  import l2t_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   steer_enable,
  input  logic                   tag_iso,
  input  logic                   snoop_req_valid,
  output logic                   snoop_req_ready,
  input  logic [43:0]            snoop_req_data,
  output logic                   snoop_rsp_valid,
  output logic [SNOOP_RSP_W-1:0] snoop_rsp_data,
  output logic                   bank_snp_valid,
  input  logic                   bank_snp_rsp_valid,
  input  logic [SNOOP_RSP_W-1:0] bank_snp_rsp_data
);

  logic                                 clamped_valid;
  logic [SNOOP_RSP_W-1:0]               clamped_data;
  logic [NUM_BANKS-1:0]                 snp_valid;
  logic [NUM_BANKS-1:0][BANK_SNP_W-1:0] snp_data;

  // The other outputs of the clamp are tied off and their gates removed.
  l2t_clamp u_clamp (
    .test_mode              (test_mode),
    .tag_iso                (tag_iso),
    .tag_iso_ctl            (tag_iso),
    .bank_req_credit        (1'b0),
    .bank_rsp_valid         (1'b0),
    .bank_rsp_core          (2'd0),
    .bank_rsp_data          ('0),
    .bank_snp_rsp_valid     (bank_snp_rsp_valid),
    .bank_snp_rsp_data      (bank_snp_rsp_data),
    .bank_dcmd_valid        (1'b0),
    .bank_dcmd_data         ('0),
    .bank_scan_out          (4'd0),
    .bank_walk_ready        (1'b0),
    .bank_stat_repair_count (16'd0),
    .bank_stat_upset        (1'b0),
    .bank_stat_core_idle    (1'b0),
    .req_credit             (),
    .rsp_valid              (),
    .rsp_core               (),
    .rsp_data               (),
    .snp_rsp_valid          (clamped_valid),
    .snp_rsp_data           (clamped_data),
    .dcmd_valid             (),
    .dcmd_data              (),
    .scan_out               (),
    .walk_ready             (),
    .stat_repair_count      (),
    .stat_upset             (),
    .stat_core_idle         ()
  );

  // Only bank 0 answers, so every snoop is steered there.
  l2t_snoop_unit u_snoop (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .steer_enable    (steer_enable),
    .tag_iso         ({NUM_BANKS{tag_iso}}),
    .snoop_req_valid (snoop_req_valid),
    .snoop_req_ready (snoop_req_ready),
    .snoop_req_data  (snoop_req_data),
    .snoop_rsp_valid (snoop_rsp_valid),
    .snoop_rsp_data  (snoop_rsp_data),
    .bank_snp_valid  (snp_valid),
    .bank_snp_data   (snp_data),
    .bank_rsp_valid  ({3'd0, clamped_valid}),
    .bank_rsp_data   ({{3 * SNOOP_RSP_W{1'b0}}, clamped_data}),
    .slot_request    (1'b0),
    .starve          (4'd0),
    .slot_free       (),
    .cfg_write       (),
    .cfg_address     (),
    .cfg_write_data  (),
    .cfg_read_data   (8'd0)
  );

  assign bank_snp_valid = snp_valid[0];

endmodule
