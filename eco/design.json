{
  "top": "pilica_prs",
  "files": [
    "build/pilica_prs_eco/src/rtl/prs_pkg.sv",
    "build/pilica_prs_eco/src/rtl/pilica_prs.sv",
    "build/pilica_prs_eco/src/rtl/prs_assigner.sv",
    "build/pilica_prs_eco/src/rtl/prs_bin_ram.sv",
    "build/pilica_prs_eco/src/rtl/prs_broadcast_tap.sv",
    "build/pilica_prs_eco/src/rtl/prs_clock_gate.sv",
    "build/pilica_prs_eco/src/rtl/prs_clock_mux.sv",
    "build/pilica_prs_eco/src/rtl/prs_combine.sv",
    "build/pilica_prs_eco/src/rtl/prs_complete.sv",
    "build/pilica_prs_eco/src/rtl/prs_context.sv",
    "build/pilica_prs_eco/src/rtl/prs_cordic.sv",
    "build/pilica_prs_eco/src/rtl/prs_cordic_angle.sv",
    "build/pilica_prs_eco/src/rtl/prs_csr.sv",
    "build/pilica_prs_eco/src/rtl/prs_csr_core.sv",
    "build/pilica_prs_eco/src/rtl/prs_derotate.sv",
    "build/pilica_prs_eco/src/rtl/prs_engine.sv",
    "build/pilica_prs_eco/src/rtl/prs_engine_ctrl.sv",
    "build/pilica_prs_eco/src/rtl/prs_gold.sv",
    "build/pilica_prs_eco/src/rtl/prs_gold_jump.sv",
    "build/pilica_prs_eco/src/rtl/prs_ifft.sv",
    "build/pilica_prs_eco/src/rtl/prs_ifft_butterfly.sv",
    "build/pilica_prs_eco/src/rtl/prs_ingress.sv",
    "build/pilica_prs_eco/src/rtl/prs_lane.sv",
    "build/pilica_prs_eco/src/rtl/prs_lane_queue.sv",
    "build/pilica_prs_eco/src/rtl/prs_memory_clear.sv",
    "build/pilica_prs_eco/src/rtl/prs_mult16.sv",
    "build/pilica_prs_eco/src/rtl/prs_path_search.sv",
    "build/pilica_prs_eco/src/rtl/prs_profile.sv",
    "build/pilica_prs_eco/src/rtl/prs_re_select.sv",
    "build/pilica_prs_eco/src/rtl/prs_regfile_64x64.sv",
    "build/pilica_prs_eco/src/rtl/prs_report.sv",
    "build/pilica_prs_eco/src/rtl/prs_reset_sync.sv",
    "build/pilica_prs_eco/src/rtl/prs_return_tap.sv",
    "build/pilica_prs_eco/src/rtl/prs_context_tap.sv",
    "build/pilica_prs_eco/src/rtl/prs_secded_decode.sv",
    "build/pilica_prs_eco/src/rtl/prs_secded_encode.sv",
    "build/pilica_prs_eco/src/rtl/prs_sram_256x128.sv",
    "build/pilica_prs_eco/src/rtl/prs_sram_256x64.sv",
    "build/pilica_prs_eco/src/rtl/prs_track.sv",
    "build/pilica_prs_eco/src/rtl/prs_twiddle.sv",
    "build/pilica_prs_eco/src/rtl/prs_twiddle_rom.sv"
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
      "build/pilica_prs_eco/src/tb/pilica_prs_tb.sv"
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
