{
  "top": "moonfish_lsr",
  "files": [
    "rtl/lsr_pkg.sv",
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/lsr_bank_arbiter.sv",
    "rtl/lsr_bilinear.sv",
    "rtl/lsr_cdc_handshake.sv",
    "rtl/lsr_clock_gate.sv",
    "rtl/lsr_coord_gen.sv",
    "rtl/lsr_crossbar.sv",
    "rtl/lsr_divider.sv",
    "rtl/lsr_fetch.sv",
    "rtl/lsr_footprint.sv",
    "rtl/lsr_lanes.sv",
    "rtl/lsr_multiply_split.sv",
    "rtl/lsr_perf.sv",
    "rtl/lsr_pixel_counter.sv",
    "rtl/lsr_pixel_order.sv",
    "rtl/lsr_pixel_queue.sv",
    "rtl/lsr_reciprocal.sv",
    "rtl/lsr_reset_sync.sv",
    "rtl/lsr_ring_node.sv",
    "rtl/lsr_slice_ctrl.sv",
    "rtl/lsr_sram_2p_128x64.sv",
    "rtl/lsr_sram_2p_64x64.sv",
    "rtl/lsr_sync.sv",
    "rtl/lsr_term_stepper.sv",
    "rtl/lsr_texel_address.sv",
    "rtl/lsr_texel_banks.sv",
    "rtl/lsr_transform_regs.sv",
    "rtl/lsr_writer.sv",
    "rtl/moonfish_lsr.sv"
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
      "tb/lsr_axi_read_slave.sv",
      "tb/lsr_axi_write_slave.sv",
      "tb/lsr_ring_master.sv",
      "tb/moonfish_lsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=conflicts",
      "+case=edges",
      "+case=backpressure",
      "+case=reset_core",
      "+case=reset_ring",
      "+case=ring",
      "+case=tf_protocol",
      "+case=homogeneous",
      "+case=setup_race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lsr_model.py",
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
