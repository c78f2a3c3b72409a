{
  "top": "tdec",
  "files": [
    "rtl/tdec_pkg.sv",
    "rtl/tdec.sv",
    "rtl/tdec_acs.sv",
    "rtl/tdec_bist.sv",
    "rtl/tdec_bmu.sv",
    "rtl/tdec_boundary_control.sv",
    "rtl/tdec_clock_gate.sv",
    "rtl/tdec_core.sv",
    "rtl/tdec_decoder.sv",
    "rtl/tdec_extrinsic.sv",
    "rtl/tdec_hd_output.sv",
    "rtl/tdec_llr_fifo.sv",
    "rtl/tdec_llr_load.sv",
    "rtl/tdec_loop_buffer.sv",
    "rtl/tdec_op_decode.sv",
    "rtl/tdec_qpp.sv",
    "rtl/tdec_qpp_setup.sv",
    "rtl/tdec_read_path.sv",
    "rtl/tdec_reset_sync.sv",
    "rtl/tdec_sram_1p_1024x64.sv",
    "rtl/tdec_sram_1p_256x48.sv",
    "rtl/tdec_sram_1p_64x64.sv",
    "rtl/tdec_sram_2p_1024x32.sv",
    "rtl/tdec_state_rf.sv",
    "rtl/tdec_sync.sv",
    "rtl/tdec_tail_metrics.sv",
    "rtl/tdec_window_buffer.sv",
    "rtl/tdec_window_sequencer.sv",
    "rtl/tdec_write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "llr_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "llr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb_pkg.sv",
      "tb/tdec_tb_sequencer.sv",
      "tb/tdec_tb_demapper.sv",
      "tb/tdec_tb_sink.sv",
      "tb/tdec_tb_protocol.sv",
      "tb/tdec_tb_scoreboard.sv",
      "tb/tdec_tb_fault_pkg.sv",
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=flow +seed=1",
      "+test=flow +seed=2",
      "+test=framing +seed=3",
      "+test=resets",
      "+test=reset_sweep",
      "+test=bist",
      "+test=stall",
      "+test=rf",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}