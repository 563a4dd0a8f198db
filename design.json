{
  "top": "sdd_top",
  "files": [
    "rtl/common/sdd_clock_gate.sv",
    "rtl/common/sdd_reset_sync.sv",
    "rtl/common/sdd_sync2.sv",
    "rtl/lane/sdd_accumulators.sv",
    "rtl/lane/sdd_address_generator.sv",
    "rtl/lane/sdd_band_writer.sv",
    "rtl/lane/sdd_bist_collar.sv",
    "rtl/lane/sdd_error_stage.sv",
    "rtl/lane/sdd_input_receiver.sv",
    "rtl/lane/sdd_interpolator.sv",
    "rtl/lane/sdd_leading_one.sv",
    "rtl/lane/sdd_lane.sv",
    "rtl/lane/sdd_multiplier.sv",
    "rtl/lane/sdd_plane_update.sv",
    "rtl/lane/sdd_range_port.sv",
    "rtl/lane/sdd_reciprocal.sv",
    "rtl/lane/sdd_residual_stage.sv",
    "rtl/lane/sdd_ring_writer.sv",
    "rtl/lane/sdd_row_streamer.sv",
    "rtl/lane/sdd_solver.sv",
    "rtl/lane/sdd_sram_512x32.sv",
    "rtl/lane/sdd_sram_512x64.sv",
    "rtl/lane/sdd_tile_engine.sv",
    "rtl/lane/sdd_tile_sequencer.sv",
    "rtl/top/sdd_ahb_front.sv",
    "rtl/top/sdd_ahb_regs.sv",
    "rtl/top/sdd_bist_controller.sv",
    "rtl/top/sdd_labeler.sv",
    "rtl/top/sdd_record_queue.sv",
    "rtl/top/sdd_record_reader.sv",
    "rtl/top/sdd_record_scheduler.sv",
    "rtl/top/sdd_region_table.sv",
    "rtl/top/sdd_region_update.sv",
    "rtl/top/sdd_run_list.sv",
    "rtl/top/sdd_skid_buffer.sv",
    "rtl/top/sdd_stream_splitter.sv",
    "rtl/top/sdd_tap.sv",
    "rtl/top/sdd_tck_crossing.sv",
    "rtl/top/sdd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdd_tb",
    "files": [
      "tb/sdd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=registration,offset_part,ramp_part,ramp_tilt_part,shift_a,shift_b,shift_c,shift_d,shift_e,shift_g,shift_h",
      "+test=regions,dense_runs,low_relief,ridge_p,ridge_q,ridge_r,ridge_s",
      "+test=config",
      "+test=reset_core,reset_mid_tile",
      "+test=reset_tap",
      "+test=ahb",
      "+test=fast_input,dense_runs_fast,ridge_w,ridge_y,ridge_y_256",
      "+test=stall,bist_abort_record",
      "+test=burst",
      "+test=frame"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "sdd_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sdd_top/setup.tcl",
    "sdc": [
      "constraints/sdd_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Variable Precision Floating Point Division and Square Root (Leeser and Wang)"
    ]
  }
}
