{
  "top": "ce_segment",
  "files": [
    "build/a1/rtl/ce_segment_pkg.sv",
    "build/a1/rtl/ce_bank_scheduler.sv",
    "build/a1/rtl/ce_clock_gate.sv",
    "build/a1/rtl/ce_complex_multiplier.sv",
    "build/a1/rtl/ce_config_register.sv",
    "build/a1/rtl/ce_difference_energy.sv",
    "build/a1/rtl/ce_half_products.sv",
    "build/a1/rtl/ce_length_select.sv",
    "build/a1/rtl/ce_ltf_accumulator.sv",
    "build/a1/rtl/ce_output_pass.sv",
    "build/a1/rtl/ce_output_skid.sv",
    "build/a1/rtl/ce_part_product.sv",
    "build/a1/rtl/ce_phasor_generator.sv",
    "build/a1/rtl/ce_pilot_correlator.sv",
    "build/a1/rtl/ce_pilot_fill.sv",
    "build/a1/rtl/ce_product_array.sv",
    "build/a1/rtl/ce_rotation_lane.sv",
    "build/a1/rtl/ce_segment.sv",
    "build/a1/rtl/ce_segment_registers.sv",
    "build/a1/rtl/ce_segment_sequencer.sv",
    "build/a1/rtl/ce_smoothing_sweep.sv",
    "build/a1/rtl/ce_smoothing_window.sv",
    "build/a1/rtl/ce_sram_256x128.sv",
    "build/a1/rtl/ce_tone_class.sv",
    "build/a1/rtl/ce_tone_input.sv"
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
      "build/a1/rtl/ce_config_decoder.sv",
      "build/a1/rtl/ce_fit_solver.sv",
      "build/a1/rtl/ce_input_stage.sv",
      "build/a1/rtl/ce_loop_filter.sv",
      "build/a1/rtl/ce_loop_register.sv",
      "build/a1/rtl/ce_output_buffer.sv",
      "build/a1/rtl/ce_packet_sequencer.sv",
      "build/a1/rtl/ce_phasor_stage.sv",
      "build/a1/rtl/ce_pilot_fit.sv",
      "build/a1/rtl/ce_pilot_queue.sv",
      "build/a1/rtl/ce_pilot_stage.sv",
      "build/a1/rtl/ce_reciprocal_seed.sv",
      "build/a1/rtl/ce_reply_merge.sv",
      "build/a1/rtl/ce_reset_distribution.sv",
      "build/a1/rtl/ce_reset_sync.sv",
      "build/a1/rtl/ce_rotation_cordic.sv",
      "build/a1/rtl/ce_rotation_table.sv",
      "build/a1/rtl/ce_split_accumulator.sv",
      "build/a1/rtl/ce_top_registers.sv",
      "build/a1/rtl/ce_tracker.sv",
      "build/a1/rtl/ce_tracker_multiplier.sv",
      "build/a1/rtl/ce_tracker_registers.sv",
      "build/a1/rtl/ce_vectoring_cordic.sv",
      "build/a1/rtl/wismar_ce.sv",
      "build/a1/tb/fakeram_256x128.sv",
      "build/a1/tb/wismar_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +then=cut_stopped_row",
      "+test=backpressure +then=early_pilots",
      "+test=stall_pass0",
      "+test=overrun",
      "+test=reset +then=cut_stopped_status",
      "+test=ltf_two +then=stopped_last_row",
      "+test=ltf_four +then=window_rounding",
      "+test=flat_shift +then=cut_while_moving",
      "+test=packet_spacing",
      "+test=no_packet_end",
      "+test=tracker_sweep +then=reply_polling",
      "+test=limits +then=no_data"
    ],
    "instance": "dut.u_segment0"
  },
  "spec": "doc/plan.rst",
  "model": "model/segment.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ce_segment/config.mk",
    "sdc": [
      "constraints/ce_segment.func.sdc",
      "constraints/ce_segment.shift.sdc"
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
