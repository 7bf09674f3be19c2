{
  "top": "tce",
  "files": [
    "rtl/tce_reset_sync.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_sram_256x64.sv",
    "rtl/tce_sram_128x64.sv",
    "rtl/tce_sram_64x28.sv",
    "rtl/tce_sram_64x21.sv",
    "rtl/tce_init.sv",
    "rtl/tce_axi_slave.sv",
    "rtl/tce_core_config.sv",
    "rtl/tce_pixel_in.sv",
    "rtl/tce_power_est.sv",
    "rtl/tce_pixel_gain.sv",
    "rtl/tce_solver_lane.sv",
    "rtl/tce_power_scale.sv",
    "rtl/tce_solver.sv",
    "rtl/tce_state_store.sv",
    "rtl/tce_converter.sv",
    "rtl/tce_interp.sv",
    "rtl/tce_gain_path.sv",
    "rtl/tce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_axi",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tce_tb",
    "files": [
      "tb/tce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges,north_across_frames",
      "+test=short_row,power_saturate,waiting_sums_cut",
      "+test=settings,row1_into_frame",
      "+test=curve,width_overlap",
      "+test=tall",
      "+test=hblank,fetch_after_solve,last_row_chase",
      "+test=phases,width_overlap_sums",
      "+test=resets,lock_drop,temperature_clamp +verilator+rand+reset+2 +verilator+seed+2",
      "+test=geometry,onebeat_rows",
      "+test=sensors,owed_range,waiting_sums_wide",
      "+test=gaps,row0_cut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/tce_func.sdc",
      "constraints/tce_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}