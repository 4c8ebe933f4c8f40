{
  "top": "rot_top",
  "files": [
    "build/eco/engine_status/src/rtl/rot_top.v",
    "build/eco/engine_status/src/rtl/rot_dispatch.v",
    "build/eco/engine_status/src/rtl/rot_merge.v",
    "build/eco/engine_status/src/rtl/rot_ring_node.v",
    "build/eco/engine_status/src/rtl/rot_core_regs.v",
    "build/eco/engine_status/src/rtl/rot_engine_status.v",
    "build/eco/engine_status/src/rtl/rot_reset_sync.v",
    "build/eco/engine_status/src/rtl/rot_sync.v",
    "build/eco/engine_status/src/rtl/rot_clock_gate.v",
    "build/eco/engine_status/src/rtl/rot_lane.v",
    "build/eco/engine_status/src/rtl/rot_lane_ctrl.v",
    "build/eco/engine_status/src/rtl/rot_mq_decoder.v",
    "build/eco/engine_status/src/rtl/rot_dec_strip.v",
    "build/eco/engine_status/src/rtl/rot_mq_encoder.v",
    "build/eco/engine_status/src/rtl/rot_enc_strip.v",
    "build/eco/engine_status/src/rtl/rot_ctx_ram.v",
    "build/eco/engine_status/src/rtl/rot_buffer.v",
    "build/eco/engine_status/src/rtl/rot_bank_alloc.v",
    "build/eco/engine_status/src/rtl/rot_write_xbar.v",
    "build/eco/engine_status/src/rtl/rot_read_xbar.v",
    "build/eco/engine_status/src/rtl/rot_block_perm.v",
    "build/eco/engine_status/src/rtl/rot_bank_ram.v"
  ],
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/packets.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T T.88, Information technology - Lossy/lossless coding of bi-level images"
    ]
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rot_tb",
    "files": [
      "build/eco/engine_status/src/rtl/rot_top.v",
      "build/eco/engine_status/src/rtl/rot_dispatch.v",
      "build/eco/engine_status/src/rtl/rot_merge.v",
      "build/eco/engine_status/src/rtl/rot_ring_node.v",
      "build/eco/engine_status/src/rtl/rot_core_regs.v",
      "build/eco/engine_status/src/rtl/rot_engine_status.v",
      "build/eco/engine_status/src/rtl/rot_reset_sync.v",
      "build/eco/engine_status/src/rtl/rot_sync.v",
      "build/eco/engine_status/src/rtl/rot_clock_gate.v",
      "build/eco/engine_status/src/rtl/rot_lane.v",
      "build/eco/engine_status/src/rtl/rot_lane_ctrl.v",
      "build/eco/engine_status/src/rtl/rot_mq_decoder.v",
      "build/eco/engine_status/src/rtl/rot_dec_strip.v",
      "build/eco/engine_status/src/rtl/rot_mq_encoder.v",
      "build/eco/engine_status/src/rtl/rot_enc_strip.v",
      "build/eco/engine_status/src/rtl/rot_ctx_ram.v",
      "build/eco/engine_status/src/rtl/rot_buffer.v",
      "build/eco/engine_status/src/rtl/rot_bank_alloc.v",
      "build/eco/engine_status/src/rtl/rot_write_xbar.v",
      "build/eco/engine_status/src/rtl/rot_read_xbar.v",
      "build/eco/engine_status/src/rtl/rot_block_perm.v",
      "build/eco/engine_status/src/rtl/rot_bank_ram.v",
      "macros/sram_1r1w_128x64/sram_1r1w_128x64.v",
      "macros/fakeram_256x64/fakeram_256x64.v",
      "build/eco/engine_status/src/tb/cells/ICGx1_ASAP7_75t_R.v",
      "build/eco/engine_status/src/tb/rot_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=rotations",
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=back2back",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_ring_reads",
      "+test=ring",
      "+test=malformed",
      "+test=single",
      "+test=engine_status",
      "+test=engine_status_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "rot_lane",
    "rot_buffer",
    "sram_1r1w_128x64",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/rot_top_1ghz.tcl",
    "sdc": [
      "constraints/rot_top_1ghz/flow.sdc"
    ]
  },
  "goal": {
    "figure": "tile_interval_128_cycles",
    "claimed": null
  }
}
