{
  "top": "moonfish_lsr",
  "files": [
    "build/eco/src/rtl/lsr_pkg.sv",
    "build/eco/src/rtl/models/fakeregfile_128x64.sv",
    "build/eco/src/rtl/models/fakeregfile_64x64.sv",
    "build/eco/src/rtl/lsr_bank_arbiter.sv",
    "build/eco/src/rtl/lsr_bilinear.sv",
    "build/eco/src/rtl/lsr_cdc_handshake.sv",
    "build/eco/src/rtl/lsr_clock_gate.sv",
    "build/eco/src/rtl/lsr_coord_gen.sv",
    "build/eco/src/rtl/lsr_crossbar.sv",
    "build/eco/src/rtl/lsr_divider.sv",
    "build/eco/src/rtl/lsr_fetch.sv",
    "build/eco/src/rtl/lsr_footprint.sv",
    "build/eco/src/rtl/lsr_lanes.sv",
    "build/eco/src/rtl/lsr_multiply_split.sv",
    "build/eco/src/rtl/lsr_perf.sv",
    "build/eco/src/rtl/lsr_pixel_counter.sv",
    "build/eco/src/rtl/lsr_pixel_order.sv",
    "build/eco/src/rtl/lsr_pixel_queue.sv",
    "build/eco/src/rtl/lsr_reciprocal.sv",
    "build/eco/src/rtl/lsr_reset_sync.sv",
    "build/eco/src/rtl/lsr_ring_node.sv",
    "build/eco/src/rtl/lsr_slice_ctrl.sv",
    "build/eco/src/rtl/lsr_sram_2p_128x64.sv",
    "build/eco/src/rtl/lsr_sram_2p_64x64.sv",
    "build/eco/src/rtl/lsr_sync.sv",
    "build/eco/src/rtl/lsr_term_stepper.sv",
    "build/eco/src/rtl/lsr_texel_address.sv",
    "build/eco/src/rtl/lsr_texel_banks.sv",
    "build/eco/src/rtl/lsr_transform_regs.sv",
    "build/eco/src/rtl/lsr_writer.sv",
    "build/eco/src/rtl/moonfish_lsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "moonfish_lsr_tb",
    "files": [
      "build/eco/src/tb/lsr_axi_read_slave.sv",
      "build/eco/src/tb/lsr_axi_write_slave.sv",
      "build/eco/src/tb/lsr_ring_master.sv",
      "build/eco/src/tb/moonfish_lsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +root=build/eco/src",
      "+case=conflicts +root=build/eco/src",
      "+case=edges +root=build/eco/src",
      "+case=backpressure +root=build/eco/src",
      "+case=reset_core +root=build/eco/src",
      "+case=reset_ring +root=build/eco/src",
      "+case=ring +root=build/eco/src",
      "+case=tf_protocol +root=build/eco/src",
      "+case=homogeneous +root=build/eco/src",
      "+case=setup_race +root=build/eco/src",
      "+case=signature +root=build/eco/src"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/lsr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
