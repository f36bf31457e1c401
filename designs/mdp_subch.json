{
  "top": "mdp_subch",
  "files": [
    "rtl/mdp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/mdp_crc8.sv",
    "rtl/mdp_rs_encoder.sv",
    "rtl/mdp_wr_ingress.sv",
    "rtl/mdp_wr_gearbox.sv",
    "rtl/mdp_hold_buffer.sv",
    "rtl/mdp_rd_capture.sv",
    "rtl/mdp_rd_rank_tracker.sv",
    "rtl/mdp_rd_align_fifo.sv",
    "rtl/mdp_rd_syndrome.sv",
    "rtl/mdp_rd_decode.sv",
    "rtl/mdp_rd_ecc.sv",
    "rtl/mdp_rd_return.sv",
    "rtl/mdp_rd_path.sv",
    "rtl/mdp_subch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bracken_mdp_tb",
    "files": [
      "rtl/mdp_regs_pkg.sv",
      "rtl/sram_128x64.sv",
      "rtl/mdp_alert_filter.sv",
      "rtl/mdp_retry_queue.sv",
      "rtl/mdp_retry_retire.sv",
      "rtl/mdp_retry_walk.sv",
      "rtl/mdp_retry_launch.sv",
      "rtl/mdp_channel_retry.sv",
      "rtl/mdp_axi_regs.sv",
      "rtl/mdp_shadow_regs.sv",
      "rtl/mdp_counters.sv",
      "rtl/bracken_mdp.sv",
      "tb/mdp_tb_pkg.sv",
      "tb/bracken_mdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ecc_crc_vectors.hex",
      "tests/cases/read_error_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=write_cadence",
      "+test=alert_sweep",
      "+test=credits_window",
      "+test=ranks",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=skew_clamp",
      "+test=read_phases",
      "+test=walk_alert",
      "+test=read_backpressure",
      "+test=registers"
    ],
    "instance": "dut.u_subch0"
  },
  "spec": "doc/interface.rst",
  "model": "model/mdp_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mdp_subch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps_per_channel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
