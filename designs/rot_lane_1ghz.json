{
  "top": "rot_lane",
  "files": [
    "rtl/rot_lane.v",
    "rtl/rot_lane_ctrl.v",
    "rtl/rot_mq_decoder.v",
    "rtl/rot_dec_strip.v",
    "rtl/rot_mq_encoder.v",
    "rtl/rot_enc_strip.v",
    "rtl/rot_ctx_ram.v",
    "rtl/rot_clock_gate.v"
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
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rot_tb",
    "files": [
      "rtl/rot_top.v",
      "rtl/rot_dispatch.v",
      "rtl/rot_merge.v",
      "rtl/rot_ring_node.v",
      "rtl/rot_core_regs.v",
      "rtl/rot_reset_sync.v",
      "rtl/rot_sync.v",
      "rtl/rot_buffer.v",
      "rtl/rot_bank_alloc.v",
      "rtl/rot_write_xbar.v",
      "rtl/rot_read_xbar.v",
      "rtl/rot_block_perm.v",
      "rtl/rot_bank_ram.v",
      "macros/sram_1r1w_128x64/sram_1r1w_128x64.v",
      "macros/fakeram_256x64/fakeram_256x64.v",
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "tb/rot_tb.sv"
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
      "+test=single"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "macros": [
    "sram_1r1w_128x64"
  ],
  "flow": {
    "config": "flow/rot_lane_1ghz.tcl",
    "sdc": [
      "constraints/rot_lane_1ghz/flow.sdc"
    ]
  },
  "goal": {
    "figure": "tile_interval_128_cycles",
    "claimed": null
  }
}
