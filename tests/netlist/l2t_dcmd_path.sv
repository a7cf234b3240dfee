// One bank's data-array command path of the top: its clamp, the two port stages and the blanking flop.
module l2t_dcmd_path
  import l2t_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              tag_iso,
  input  logic              bank_dcmd_valid,
  input  logic [DCMD_W-1:0] bank_dcmd_data,
  output logic              port_valid,
  output logic [DCMD_W-1:0] port_data,
  output logic              busy
);

  logic              dcmd_valid;
  logic [DCMD_W-1:0] dcmd_data;

  // The other bank outputs of the clamp are tied off and their gates removed.
  l2t_clamp u_clamp (
    .test_mode              (test_mode),
    .tag_iso                (tag_iso),
    .tag_iso_ctl            (tag_iso),
    .bank_req_credit        (1'b0),
    .bank_rsp_valid         (1'b0),
    .bank_rsp_core          (2'd0),
    .bank_rsp_data          ('0),
    .bank_snp_rsp_valid     (1'b0),
    .bank_snp_rsp_data      ('0),
    .bank_dcmd_valid        (bank_dcmd_valid),
    .bank_dcmd_data         (bank_dcmd_data),
    .bank_scan_out          (4'd0),
    .bank_walk_ready        (1'b0),
    .bank_stat_repair_count (16'd0),
    .bank_stat_upset        (1'b0),
    .bank_stat_core_idle    (1'b0),
    .req_credit             (),
    .rsp_valid              (),
    .rsp_core               (),
    .rsp_data               (),
    .snp_rsp_valid          (),
    .snp_rsp_data           (),
    .dcmd_valid             (dcmd_valid),
    .dcmd_data              (dcmd_data),
    .scan_out               (),
    .walk_ready             (),
    .stat_repair_count      (),
    .stat_upset             (),
    .stat_core_idle         ()
  );

  l2t_dcmd_port u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tag_iso    ({NUM_BANKS{tag_iso}}),
    .cmd_valid  (dcmd_valid),
    .cmd_data   (dcmd_data),
    .port_valid (port_valid),
    .port_data  (port_data),
    .busy       (busy)
  );

endmodule
