{
  "top": "flit_packer",
  "files": [
    "rtl/flit_packer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/ingress.sv",
    "rtl/free_list.sv",
    "rtl/data_buffer.sv",
    "rtl/handshake_crossing.sv",
    "rtl/ring_stop.sv",
    "rtl/header_queue.sv",
    "rtl/header_compressor.sv",
    "rtl/credit_tracker.sv",
    "rtl/grant_arbiter.sv",
    "rtl/alignment_shifter.sv",
    "rtl/flit_assembler.sv",
    "rtl/flit_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "flit_packer_tb",
    "files": [
      "model/fakeregfile_128x64.sv",
      "tb/stream_receiver.sv",
      "tb/ring_master.sv",
      "tb/flit_packer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=header_rate",
      "+test=backlog",
      "+test=credits",
      "+test=ready_pause",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=flit_boundary",
      "+test=reorder",
      "+test=mixed +seed=5",
      "+test=writes +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/stream_receiver.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flit_packer.func.sdc"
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
