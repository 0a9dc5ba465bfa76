{
  "top": "irsina_ntt",
  "files": [
    "build/metal/src/rtl/clock_gate.v",
    "build/metal/src/rtl/clock_mux.v",
    "build/metal/src/rtl/sync_2ff.v",
    "build/metal/src/rtl/sram_bank.v",
    "build/metal/src/rtl/reset_sync.v",
    "build/metal/src/rtl/command_request.v",
    "build/metal/src/rtl/ring_node.v",
    "build/metal/src/rtl/status_copy.v",
    "build/metal/src/rtl/status_hold.v",
    "build/metal/src/rtl/sequencer.v",
    "build/metal/src/rtl/controller.v",
    "build/metal/src/rtl/mod_add.v",
    "build/metal/src/rtl/mod_subtract.v",
    "build/metal/src/rtl/butterfly_share.v",
    "build/metal/src/rtl/butterfly.v",
    "build/metal/src/rtl/mask_reduce.v",
    "build/metal/src/rtl/mask_buffer.v",
    "build/metal/src/rtl/dom_and.v",
    "build/metal/src/rtl/dom_and_first.v",
    "build/metal/src/rtl/dom_lane.v",
    "build/metal/src/rtl/dom_converter.v",
    "build/metal/src/rtl/rand_buffer.v",
    "build/metal/src/rtl/address_group_map.v",
    "build/metal/src/rtl/address_unit.v",
    "build/metal/src/rtl/read_port.v",
    "build/metal/src/rtl/read_crossbar.v",
    "build/metal/src/rtl/write_crossbar.v",
    "build/metal/src/rtl/write_port.v",
    "build/metal/src/rtl/load_engine.v",
    "build/metal/src/rtl/load_share.v",
    "build/metal/src/rtl/store_engine.v",
    "build/metal/src/rtl/store_share.v",
    "build/metal/src/rtl/irsina_ntt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "irsina_ntt_tb",
    "files": [
      "build/metal/src/tb/irsina_ntt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=transform",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_together",
      "+test=load_range",
      "+test=twiddles"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ntt_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/irsina_ntt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": 283
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
