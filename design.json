{
  "top": "rxbf",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_synchroniser.v",
    "rtl/rls_accumulator.v",
    "rtl/rls_carry_save.v",
    "rtl/rls_divider.v",
    "rtl/rls_engine.v",
    "rtl/rls_multiplier.v",
    "rtl/rls_schedule.v",
    "rtl/rxbf.v",
    "rtl/rxbf_tile.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/tile_band.v",
    "rtl/tile_coefficients.v",
    "rtl/tile_lane.v",
    "rtl/tile_round.v",
    "rtl/tile_steer.v",
    "rtl/tile_weights.v",
    "rtl/top_beam_adder.v",
    "rtl/top_capture.v",
    "rtl/top_control_decoder.v",
    "rtl/top_ingress.v",
    "rtl/top_lane_feeder.v",
    "rtl/top_output.v",
    "rtl/top_pass_control.v",
    "rtl/top_readback.v",
    "rtl/top_reset_distribution.v",
    "rtl/top_snapshot_arbiter.v",
    "rtl/top_status.v",
    "rtl/top_tone_reference.v",
    "rtl/top_wide_counter.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rxbf_tb",
    "files": [
      "tb/rxbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=calibration",
      "+test=calibration_long",
      "+test=readback",
      "+test=reset",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=gaps",
      "+test=full_scale",
      "+test=quiet",
      "+test=tone_phase",
      "+test=first_packet",
      "+test=covariance_limit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "rxbf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxbf/config.mk",
    "sdc": [
      "constraints/rxbf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_element_samples_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}