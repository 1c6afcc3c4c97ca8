{
  "top": "pilica_prs",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/pilica_prs.sv",
    "rtl/prs_assigner.sv",
    "rtl/prs_bin_ram.sv",
    "rtl/prs_broadcast_tap.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_clock_mux.sv",
    "rtl/prs_combine.sv",
    "rtl/prs_complete.sv",
    "rtl/prs_context.sv",
    "rtl/prs_cordic.sv",
    "rtl/prs_cordic_angle.sv",
    "rtl/prs_csr.sv",
    "rtl/prs_csr_core.sv",
    "rtl/prs_derotate.sv",
    "rtl/prs_engine.sv",
    "rtl/prs_engine_ctrl.sv",
    "rtl/prs_gold.sv",
    "rtl/prs_gold_jump.sv",
    "rtl/prs_ifft.sv",
    "rtl/prs_ifft_butterfly.sv",
    "rtl/prs_ingress.sv",
    "rtl/prs_lane.sv",
    "rtl/prs_lane_queue.sv",
    "rtl/prs_memory_clear.sv",
    "rtl/prs_mult16.sv",
    "rtl/prs_path_search.sv",
    "rtl/prs_profile.sv",
    "rtl/prs_re_select.sv",
    "rtl/prs_regfile_64x64.sv",
    "rtl/prs_report.sv",
    "rtl/prs_reset_sync.sv",
    "rtl/prs_return_tap.sv",
    "rtl/prs_context_tap.sv",
    "rtl/prs_secded_decode.sv",
    "rtl/prs_secded_encode.sv",
    "rtl/prs_sram_256x128.sv",
    "rtl/prs_sram_256x64.sv",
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
      "port": "cfg_clk",
      "period_ns": 1.7776,
      "target_ns": 1.7776
    },
    {
      "port": "shift_clk_p0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk_p1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk_p2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk_p3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pilica_prs_tb",
    "files": [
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
      "+test=complete_drain,complete_start_edge,complete_backpressure,complete_clear_read,window_kept_half,format_one_beat,late_context,reset_pins,restart_reports,report_order,queued_rearm,restart_reads,store_after_start,held_zero_store",
      "+test=complete_profile,complete_overlap,complete_rearm,complete_resets,start_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "prs_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pilica_prs.json",
    "sdc": [
      "constraints/pilica_prs/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
