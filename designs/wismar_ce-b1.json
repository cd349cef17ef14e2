{
  "top": "wismar_ce",
  "files": [
    "build/a1/build/b0/rtl/ce_segment_pkg.sv",
    "build/a1/build/b0/rtl/ce_bank_scheduler.sv",
    "build/a1/build/b0/rtl/ce_clock_gate.sv",
    "build/a1/build/b0/rtl/ce_complex_multiplier.sv",
    "build/a1/build/b0/rtl/ce_config_decoder.sv",
    "build/a1/build/b0/rtl/ce_config_register.sv",
    "build/a1/build/b0/rtl/ce_difference_energy.sv",
    "build/a1/build/b0/rtl/ce_fit_solver.sv",
    "build/a1/build/b0/rtl/ce_half_products.sv",
    "build/a1/build/b0/rtl/ce_input_stage.sv",
    "build/a1/build/b0/rtl/ce_length_select.sv",
    "build/a1/build/b0/rtl/ce_loop_filter.sv",
    "build/a1/build/b0/rtl/ce_loop_register.sv",
    "build/a1/build/b0/rtl/ce_ltf_accumulator.sv",
    "build/a1/build/b0/rtl/ce_output_buffer.sv",
    "build/a1/build/b0/rtl/ce_output_pass.sv",
    "build/a1/build/b0/rtl/ce_output_skid.sv",
    "build/a1/build/b0/rtl/ce_packet_sequencer.sv",
    "build/a1/build/b0/rtl/ce_part_product.sv",
    "build/a1/build/b0/rtl/ce_phasor_generator.sv",
    "build/a1/build/b0/rtl/ce_phasor_stage.sv",
    "build/a1/build/b0/rtl/ce_pilot_correlator.sv",
    "build/a1/build/b0/rtl/ce_pilot_fill.sv",
    "build/a1/build/b0/rtl/ce_pilot_fit.sv",
    "build/a1/build/b0/rtl/ce_pilot_queue.sv",
    "build/a1/build/b0/rtl/ce_pilot_stage.sv",
    "build/a1/build/b0/rtl/ce_product_array.sv",
    "build/a1/build/b0/rtl/ce_reciprocal_seed.sv",
    "build/a1/build/b0/rtl/ce_reply_merge.sv",
    "build/a1/build/b0/rtl/ce_reset_distribution.sv",
    "build/a1/build/b0/rtl/ce_reset_sync.sv",
    "build/a1/build/b0/rtl/ce_rotation_cordic.sv",
    "build/a1/build/b0/rtl/ce_rotation_lane.sv",
    "build/a1/build/b0/rtl/ce_rotation_table.sv",
    "build/a1/build/b0/rtl/ce_segment.sv",
    "build/a1/build/b0/rtl/ce_segment_registers.sv",
    "build/a1/build/b0/rtl/ce_segment_sequencer.sv",
    "build/a1/build/b0/rtl/ce_smoothing_sweep.sv",
    "build/a1/build/b0/rtl/ce_smoothing_window.sv",
    "build/a1/build/b0/rtl/ce_split_accumulator.sv",
    "build/a1/build/b0/rtl/ce_sram_256x128.sv",
    "build/a1/build/b0/rtl/ce_tone_class.sv",
    "build/a1/build/b0/rtl/ce_tone_input.sv",
    "build/a1/build/b0/rtl/ce_top_registers.sv",
    "build/a1/build/b0/rtl/ce_tracker.sv",
    "build/a1/build/b0/rtl/ce_tracker_multiplier.sv",
    "build/a1/build/b0/rtl/ce_tracker_registers.sv",
    "build/a1/build/b0/rtl/ce_vectoring_cordic.sv",
    "build/a1/build/b0/rtl/wismar_ce.sv"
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
    "sync": false
  },
  "bench": {
    "top": "wismar_ce_tb",
    "files": [
      "build/a1/build/b0/tb/fakeram_256x128.sv",
      "build/a1/build/b0/tb/wismar_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=b0_workload +then=b0_cut_stopped_row",
      "+test=b0_stall_pass0",
      "+test=b0_overrun +then=b0_early_pilots_dense",
      "+test=b0_reset_traffic",
      "+test=b0_ltf_two +then=b0_early_pilots",
      "+test=b0_early_pilots_flush +then=b0_ltf_four",
      "+test=b0_flat_shift +then=b0_cut_while_moving",
      "+test=b0_symmetric +then=b0_cut_stopped_status",
      "+test=b0_threshold +then=b0_set_clear",
      "+test=b0_reset +then=b0_stopped_last_row",
      "+test=b0_tracker_sweep +then=b0_reply_polling",
      "+test=b0_limits +then=b0_no_data"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wismar_ce.py",
  "macros": [
    "fakeram_256x128",
    "ce_segment",
    "ce_tracker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wismar_ce/config.mk",
    "sdc": [
      "constraints/wismar_ce.func.sdc",
      "constraints/wismar_ce.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
