{
  "top": "stripe_splitter",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/ingress_port.sv",
    "rtl/packet_decoder.sv",
    "rtl/tile_writer.sv",
    "rtl/window_sync.sv",
    "rtl/config_sync.sv",
    "rtl/track_control.sv",
    "rtl/address_generator.sv",
    "rtl/bank_rotator.sv",
    "rtl/lane_selector.sv",
    "rtl/interp_lane.sv",
    "rtl/gray_packer.sv",
    "rtl/stripe_splitter.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "in_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "defines": {"SPLITTER_LANES": "16"},
  "more_resets": [
    {"port": "in_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "stripe_splitter_tb",
    "files": ["tb/stripe_splitter_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "plusargs": [
      "+test=workload +case=workload_16",
      "+test=reset_core +case=restart_phase_16",
      "+test=reset_ingress +case=restart_phase_16",
      "+test=config_update +case=config_update_16",
      "+test=window_full_empty +case=window_full_empty_16",
      "+test=limits +case=limits_16",
      "+test=gray_saturation +case=gray_saturation_16",
      "+test=release_range +case=release_range_16",
      "+test=window_lap +case=window_lap_16",
      "+test=collision +case=collision_16",
      "+test=due_flag +case=due_flag_16",
      "+test=reset_ingress +case=workload_16 +seed=2 +in_phase_ns=0.93 +reset_cycles=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stripe_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
