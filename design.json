{
  "top": "rfc",
  "files": [
    "rtl/rfc_sync2.v",
    "rtl/rfc_reset_sync.v",
    "rtl/rfc_clock_gate.v",
    "rtl/rfc_async_fifo.v",
    "rtl/rfc_afe_capture.v",
    "rtl/rfc_sram_512x64.v",
    "rtl/rfc_sram_256x64.v",
    "rtl/rfc_sram_512x32.v",
    "rtl/rfc_sram_256x32.v",
    "rtl/rfc_sine_table.v",
    "rtl/rfc_complex_multiply.v",
    "rtl/rfc_carry_save.v",
    "rtl/rfc_carry_save_multiply.v",
    "rtl/rfc_out_buffer.v",
    "rtl/rfc_symbol_timer.v",
    "rtl/rfc_sample_buffer.v",
    "rtl/rfc_osc_lane.v",
    "rtl/rfc_osc_bank.v",
    "rtl/rfc_window_fold.v",
    "rtl/rfc_output_path.v",
    "rtl/rfc_tone_input.v",
    "rtl/rfc_packet_port.v",
    "rtl/rfc_registers.v",
    "rtl/rfc_status_port.v",
    "rtl/rfc_tone_model.v",
    "rtl/rfc_param_store.v",
    "rtl/rfc_refit_search.v",
    "rtl/rfc_refit_engine.v",
    "rtl/rfc_mbist.v",
    "rtl/rfc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "afe_clk", "period_ns": 28.306, "target_ns": 28.306}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "afe_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rfc_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=full", "+test=partial", "+test=idle", "+test=impulse", "+test=config", "+test=backpressure +seed=1", "+test=stall", "+test=malformed", "+test=core_reset", "+test=afe_reset", "+test=realign", "+test=bist"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["flow/constraints/func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design Concept for the IIP Radiometer RFI Processor"]}
}
