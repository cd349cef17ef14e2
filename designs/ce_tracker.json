{
  "top": "ce_tracker",
  "files": [
    "rtl/ce_clock_gate.sv",
    "rtl/ce_fit_solver.sv",
    "rtl/ce_loop_filter.sv",
    "rtl/ce_loop_register.sv",
    "rtl/ce_pilot_fit.sv",
    "rtl/ce_pilot_queue.sv",
    "rtl/ce_reciprocal_seed.sv",
    "rtl/ce_rotation_cordic.sv",
    "rtl/ce_rotation_table.sv",
    "rtl/ce_split_accumulator.sv",
    "rtl/ce_tracker.sv",
    "rtl/ce_tracker_multiplier.sv",
    "rtl/ce_tracker_registers.sv",
    "rtl/ce_vectoring_cordic.sv"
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
      "rtl/ce_segment_pkg.sv",
      "rtl/ce_bank_scheduler.sv",
      "rtl/ce_complex_multiplier.sv",
      "rtl/ce_config_decoder.sv",
      "rtl/ce_config_register.sv",
      "rtl/ce_difference_energy.sv",
      "rtl/ce_half_products.sv",
      "rtl/ce_input_stage.sv",
      "rtl/ce_length_select.sv",
      "rtl/ce_ltf_accumulator.sv",
      "rtl/ce_output_buffer.sv",
      "rtl/ce_output_pass.sv",
      "rtl/ce_output_skid.sv",
      "rtl/ce_packet_sequencer.sv",
      "rtl/ce_part_product.sv",
      "rtl/ce_phasor_generator.sv",
      "rtl/ce_phasor_stage.sv",
      "rtl/ce_pilot_correlator.sv",
      "rtl/ce_pilot_fill.sv",
      "rtl/ce_pilot_stage.sv",
      "rtl/ce_product_array.sv",
      "rtl/ce_reply_merge.sv",
      "rtl/ce_reset_distribution.sv",
      "rtl/ce_reset_sync.sv",
      "rtl/ce_rotation_lane.sv",
      "rtl/ce_segment.sv",
      "rtl/ce_segment_registers.sv",
      "rtl/ce_segment_sequencer.sv",
      "rtl/ce_smoothing_sweep.sv",
      "rtl/ce_smoothing_window.sv",
      "rtl/ce_sram_256x128.sv",
      "rtl/ce_tone_class.sv",
      "rtl/ce_tone_input.sv",
      "rtl/ce_top_registers.sv",
      "rtl/wismar_ce.sv",
      "tb/fakeram_256x128.sv",
      "tb/wismar_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stall_pass0",
      "+test=overrun",
      "+test=reset",
      "+test=ltf_two",
      "+test=ltf_four +then=window_rounding",
      "+test=flat_shift",
      "+test=packet_spacing",
      "+test=no_packet_end",
      "+test=tracker_sweep",
      "+test=limits +then=no_data"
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
