{
  "top": "rxbf_tile",
  "files": [
    "rtl/clock_gate.v",
    "rtl/rxbf_tile.v",
    "rtl/tile_band.v",
    "rtl/tile_coefficients.v",
    "rtl/tile_lane.v",
    "rtl/tile_round.v",
    "rtl/tile_steer.v",
    "rtl/tile_weights.v"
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
    "sync": true
  },
  "bench": {
    "top": "rxbf_tb",
    "files": [
      "rtl/reset_synchroniser.v",
      "rtl/rls_accumulator.v",
      "rtl/rls_carry_save.v",
      "rtl/rls_divider.v",
      "rtl/rls_engine.v",
      "rtl/rls_multiplier.v",
      "rtl/rls_schedule.v",
      "rtl/rxbf.v",
      "rtl/sram_256x128.v",
      "rtl/sram_256x32.v",
      "rtl/sram_256x64.v",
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
      "rtl/top_wide_counter.v",
      "tb/rxbf_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.tile3",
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
      "+test=first_packet"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxbf_tile/config.mk",
    "sdc": [
      "constraints/rxbf_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
