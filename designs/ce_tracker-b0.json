{
  "top": "ce_tracker",
  "files": [
    "build/b0/rtl/ce_clock_gate.sv",
    "build/b0/rtl/ce_fit_solver.sv",
    "build/b0/rtl/ce_loop_filter.sv",
    "build/b0/rtl/ce_loop_register.sv",
    "build/b0/rtl/ce_pilot_fit.sv",
    "build/b0/rtl/ce_pilot_queue.sv",
    "build/b0/rtl/ce_reciprocal_seed.sv",
    "build/b0/rtl/ce_rotation_cordic.sv",
    "build/b0/rtl/ce_rotation_table.sv",
    "build/b0/rtl/ce_split_accumulator.sv",
    "build/b0/rtl/ce_tracker.sv",
    "build/b0/rtl/ce_tracker_multiplier.sv",
    "build/b0/rtl/ce_tracker_registers.sv",
    "build/b0/rtl/ce_vectoring_cordic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bb",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wismar_ce_tb",
    "files": [
      "build/b0/rtl/ce_segment_pkg.sv",
      "build/b0/rtl/ce_bank_scheduler.sv",
      "build/b0/rtl/ce_complex_multiplier.sv",
      "build/b0/rtl/ce_config_decoder.sv",
      "build/b0/rtl/ce_config_register.sv",
      "build/b0/rtl/ce_difference_energy.sv",
      "build/b0/rtl/ce_half_products.sv",
      "build/b0/rtl/ce_input_stage.sv",
      "build/b0/rtl/ce_length_select.sv",
      "build/b0/rtl/ce_ltf_accumulator.sv",
      "build/b0/rtl/ce_output_buffer.sv",
      "build/b0/rtl/ce_output_pass.sv",
      "build/b0/rtl/ce_output_skid.sv",
      "build/b0/rtl/ce_packet_sequencer.sv",
      "build/b0/rtl/ce_part_product.sv",
      "build/b0/rtl/ce_phasor_generator.sv",
      "build/b0/rtl/ce_phasor_stage.sv",
      "build/b0/rtl/ce_pilot_correlator.sv",
      "build/b0/rtl/ce_pilot_fill.sv",
      "build/b0/rtl/ce_pilot_stage.sv",
      "build/b0/rtl/ce_product_array.sv",
      "build/b0/rtl/ce_reply_merge.sv",
      "build/b0/rtl/ce_reset_distribution.sv",
      "build/b0/rtl/ce_reset_sync.sv",
      "build/b0/rtl/ce_rotation_lane.sv",
      "build/b0/rtl/ce_segment.sv",
      "build/b0/rtl/ce_segment_registers.sv",
      "build/b0/rtl/ce_segment_sequencer.sv",
      "build/b0/rtl/ce_smoothing_sweep.sv",
      "build/b0/rtl/ce_smoothing_window.sv",
      "build/b0/rtl/ce_sram_256x128.sv",
      "build/b0/rtl/ce_tone_class.sv",
      "build/b0/rtl/ce_tone_input.sv",
      "build/b0/rtl/ce_top_registers.sv",
      "build/b0/rtl/wismar_ce.sv",
      "build/b0/tb/fakeram_256x128.sv",
      "build/b0/tb/wismar_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=b0_workload",
      "+test=b0_backpressure",
      "+test=b0_reset_traffic",
      "+test=b0_ltf_four",
      "+test=b0_flat_shift",
      "+test=b0_edges_flat +then=b0_edges_sloped",
      "+test=b0_threshold +then=b0_set_clear",
      "+test=b0_reset",
      "+test=b0_tracker_sweep",
      "+test=b0_limits +then=b0_no_data"
    ],
    "instance": "dut.u_tracker"
  },
  "spec": "doc/plan.rst",
  "model": "model/tracker.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ce_tracker/config.mk",
    "sdc": [
      "constraints/ce_tracker.func.sdc",
      "constraints/ce_tracker.shift.sdc"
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
