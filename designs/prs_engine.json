{
  "top": "prs_engine",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/prs_bin_ram.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_clock_mux.sv",
    "rtl/prs_combine.sv",
    "rtl/prs_cordic.sv",
    "rtl/prs_cordic_angle.sv",
    "rtl/prs_derotate.sv",
    "rtl/prs_engine.sv",
    "rtl/prs_engine_ctrl.sv",
    "rtl/prs_gold.sv",
    "rtl/prs_gold_jump.sv",
    "rtl/prs_ifft.sv",
    "rtl/prs_ifft_butterfly.sv",
    "rtl/prs_lane.sv",
    "rtl/prs_lane_queue.sv",
    "rtl/prs_mult16.sv",
    "rtl/prs_path_search.sv",
    "rtl/prs_re_select.sv",
    "rtl/prs_reset_sync.sv",
    "rtl/prs_sram_256x128.sv",
    "rtl/prs_track.sv",
    "rtl/prs_twiddle.sv",
    "rtl/prs_twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "shift_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pilica_prs_tb",
    "files": [
      "rtl/pilica_prs.sv",
      "rtl/prs_assigner.sv",
      "rtl/prs_broadcast_tap.sv",
      "rtl/prs_complete.sv",
      "rtl/prs_context.sv",
      "rtl/prs_csr.sv",
      "rtl/prs_csr_core.sv",
      "rtl/prs_ingress.sv",
      "rtl/prs_memory_clear.sv",
      "rtl/prs_profile.sv",
      "rtl/prs_regfile_64x64.sv",
      "rtl/prs_report.sv",
      "rtl/prs_return_tap.sv",
      "rtl/prs_context_tap.sv",
      "rtl/prs_secded_decode.sv",
      "rtl/prs_secded_encode.sv",
      "rtl/prs_sram_256x64.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/pilica_prs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=gap40",
      "+test=resets",
      "+test=ecc",
      "+test=arming",
      "+test=period1",
      "+test=slots",
      "+test=backpressure",
      "+test=rearm",
      "+test=capture",
      "+test=complete_drain,complete_start_edge,complete_backpressure,complete_clear_read",
      "+test=complete_profile,complete_overlap,complete_rearm,complete_resets"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prs_engine.json",
    "sdc": [
      "constraints/prs_engine/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
