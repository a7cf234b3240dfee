// Two copies of the bank on the same inputs and SRAM read data, compared at their ports and SRAM pins.
`default_nettype none
module l2t_bank_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [32:0] req_data,
  input  logic        snp_valid,
  input  logic [24:0] snp_data,
  input  logic        walk_valid,
  input  logic [1:0]  walk_op,
  input  logic        walk_way,
  input  logic [8:0]  walk_set,
  input  logic        tag_wr_hold,
  input  logic        rsp_credit,
  input  logic        inj_enable,
  input  logic [1:0]  inj_lane,
  input  logic [4:0]  inj_bit,
  input  logic        inj_every,
  input  logic        stat_clear,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  input  logic [31:0] sram0_A_DOUT,
  input  logic [31:0] sram1_A_DOUT,
  input  logic [31:0] sram2_A_DOUT,
  output logic        port_differs,
  output logic        sram_differs,
  output logic        walk_ready_differs
);

  typedef struct packed {
    logic        req_credit;
    logic        walk_ready;
    logic [15:0] stat_repair_count;
    logic        stat_upset;
    logic        stat_core_idle;
    logic        rsp_valid;
    logic [1:0]  rsp_core;
    logic [11:0] rsp_data;
    logic        snp_rsp_valid;
    logic [7:0]  snp_rsp_data;
    logic        dcmd_valid;
    logic [15:0] dcmd_data;
    logic [3:0]  scan_out;
  } bank_ports_t;

  typedef struct packed {
    logic        A_MEN;
    logic        A_REN;
    logic [8:0]  A_ADDR;
    logic        B_MEN;
    logic        B_WEN;
    logic [8:0]  B_ADDR;
    logic [31:0] B_DIN;
  } sram_pins_t;

  bank_ports_t      reference_ports;
  bank_ports_t      faulty_ports;
  sram_pins_t       reference_sram0;
  sram_pins_t       reference_sram1;
  sram_pins_t       reference_sram2;
  sram_pins_t       faulty_sram0;
  sram_pins_t       faulty_sram1;
  sram_pins_t       faulty_sram2;

  // Address and write data count only while their port is enabled.
  function automatic logic pins_differ(sram_pins_t reference, sram_pins_t faulty);
    logic enables_differ;
    logic read_differs;
    logic write_differs;
    enables_differ = {reference.A_MEN, reference.A_REN, reference.B_MEN, reference.B_WEN}
                  != {faulty.A_MEN, faulty.A_REN, faulty.B_MEN, faulty.B_WEN};
    read_differs = reference.A_MEN & (reference.A_ADDR != faulty.A_ADDR);
    write_differs = reference.B_MEN & ({reference.B_ADDR, reference.B_DIN} != {faulty.B_ADDR, faulty.B_DIN});
    pins_differ = enables_differ | read_differs | write_differs;
  endfunction

  // REFERENCE COPY
  l2t_bank_reference u_reference (
    .*,
    .req_credit        (reference_ports.req_credit),
    .walk_ready        (reference_ports.walk_ready),
    .stat_repair_count (reference_ports.stat_repair_count),
    .stat_upset        (reference_ports.stat_upset),
    .stat_core_idle    (reference_ports.stat_core_idle),
    .rsp_valid         (reference_ports.rsp_valid),
    .rsp_core          (reference_ports.rsp_core),
    .rsp_data          (reference_ports.rsp_data),
    .snp_rsp_valid     (reference_ports.snp_rsp_valid),
    .snp_rsp_data      (reference_ports.snp_rsp_data),
    .dcmd_valid        (reference_ports.dcmd_valid),
    .dcmd_data         (reference_ports.dcmd_data),
    .scan_out          (reference_ports.scan_out),
    .sram0_A_MEN       (reference_sram0.A_MEN),
    .sram0_A_REN       (reference_sram0.A_REN),
    .sram0_A_ADDR      (reference_sram0.A_ADDR),
    .sram0_B_MEN       (reference_sram0.B_MEN),
    .sram0_B_WEN       (reference_sram0.B_WEN),
    .sram0_B_ADDR      (reference_sram0.B_ADDR),
    .sram0_B_DIN       (reference_sram0.B_DIN),
    .sram1_A_MEN       (reference_sram1.A_MEN),
    .sram1_A_REN       (reference_sram1.A_REN),
    .sram1_A_ADDR      (reference_sram1.A_ADDR),
    .sram1_B_MEN       (reference_sram1.B_MEN),
    .sram1_B_WEN       (reference_sram1.B_WEN),
    .sram1_B_ADDR      (reference_sram1.B_ADDR),
    .sram1_B_DIN       (reference_sram1.B_DIN),
    .sram2_A_MEN       (reference_sram2.A_MEN),
    .sram2_A_REN       (reference_sram2.A_REN),
    .sram2_A_ADDR      (reference_sram2.A_ADDR),
    .sram2_B_MEN       (reference_sram2.B_MEN),
    .sram2_B_WEN       (reference_sram2.B_WEN),
    .sram2_B_ADDR      (reference_sram2.B_ADDR),
    .sram2_B_DIN       (reference_sram2.B_DIN)
  );

  // FAULTY COPY
  l2t_bank_faulty u_faulty (
    .*,
    .req_credit        (faulty_ports.req_credit),
    .walk_ready        (faulty_ports.walk_ready),
    .stat_repair_count (faulty_ports.stat_repair_count),
    .stat_upset        (faulty_ports.stat_upset),
    .stat_core_idle    (faulty_ports.stat_core_idle),
    .rsp_valid         (faulty_ports.rsp_valid),
    .rsp_core          (faulty_ports.rsp_core),
    .rsp_data          (faulty_ports.rsp_data),
    .snp_rsp_valid     (faulty_ports.snp_rsp_valid),
    .snp_rsp_data      (faulty_ports.snp_rsp_data),
    .dcmd_valid        (faulty_ports.dcmd_valid),
    .dcmd_data         (faulty_ports.dcmd_data),
    .scan_out          (faulty_ports.scan_out),
    .sram0_A_MEN       (faulty_sram0.A_MEN),
    .sram0_A_REN       (faulty_sram0.A_REN),
    .sram0_A_ADDR      (faulty_sram0.A_ADDR),
    .sram0_B_MEN       (faulty_sram0.B_MEN),
    .sram0_B_WEN       (faulty_sram0.B_WEN),
    .sram0_B_ADDR      (faulty_sram0.B_ADDR),
    .sram0_B_DIN       (faulty_sram0.B_DIN),
    .sram1_A_MEN       (faulty_sram1.A_MEN),
    .sram1_A_REN       (faulty_sram1.A_REN),
    .sram1_A_ADDR      (faulty_sram1.A_ADDR),
    .sram1_B_MEN       (faulty_sram1.B_MEN),
    .sram1_B_WEN       (faulty_sram1.B_WEN),
    .sram1_B_ADDR      (faulty_sram1.B_ADDR),
    .sram1_B_DIN       (faulty_sram1.B_DIN),
    .sram2_A_MEN       (faulty_sram2.A_MEN),
    .sram2_A_REN       (faulty_sram2.A_REN),
    .sram2_A_ADDR      (faulty_sram2.A_ADDR),
    .sram2_B_MEN       (faulty_sram2.B_MEN),
    .sram2_B_WEN       (faulty_sram2.B_WEN),
    .sram2_B_ADDR      (faulty_sram2.B_ADDR),
    .sram2_B_DIN       (faulty_sram2.B_DIN)
  );

  // BANK PORTS
  assign port_differs = reference_ports != faulty_ports;
  assign walk_ready_differs = reference_ports.walk_ready != faulty_ports.walk_ready;

  // SRAM PINS
  assign sram_differs = pins_differ(reference_sram0, faulty_sram0)
                      | pins_differ(reference_sram1, faulty_sram1)
                      | pins_differ(reference_sram2, faulty_sram2);

endmodule
