{
  "top": "l2t_bank",
  "files": [
    "rtl/l2t_pkg.sv",
    "rtl/l2t_bank_pkg.sv",
    "rtl/l2t_sram.sv",
    "rtl/l2t_clock_gate.sv",
    "rtl/l2t_reset_sync.sv",
    "rtl/l2t_voter.sv",
    "rtl/l2t_lane_register.sv",
    "rtl/l2t_lane_lookup.sv",
    "rtl/l2t_lane.sv",
    "rtl/l2t_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "l2t_tb",
    "files": [
      "build/eco/rtl/l2t_clock_mux.sv",
      "build/eco/rtl/l2t_sync.sv",
      "build/eco/rtl/l2t_keep_buffer.sv",
      "build/eco/rtl/l2t_scan_out_gate.sv",
      "build/eco/rtl/l2t_clamp.sv",
      "build/eco/rtl/l2t_bank_guard.sv",
      "build/eco/rtl/l2t_core_port.sv",
      "build/eco/rtl/l2t_arbiter.sv",
      "build/eco/rtl/l2t_result_fifo.sv",
      "build/eco/rtl/l2t_snoop_unit.sv",
      "build/eco/rtl/l2t_config.sv",
      "build/eco/rtl/l2t_walker.sv",
      "build/eco/rtl/l2t_power_seq.sv",
      "build/eco/rtl/l2t_dcmd_port.sv",
      "build/eco/rtl/l2t_top.sv",
      "tb/l2t_ref_model.sv",
      "tb/l2t_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=resets +seed=3",
      "+test=powerdown",
      "+test=loss",
      "+test=fifo",
      "+test=resultport",
      "+test=config",
      "+test=snoopstream",
      "+test=uniform",
      "+test=cases"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/l2t_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/l2t_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
