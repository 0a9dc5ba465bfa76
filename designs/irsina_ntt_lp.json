{
  "top": "irsina_ntt",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_2ff.v",
    "rtl_lp/sram_bank.v",
    "rtl/reset_sync.v",
    "rtl/command_request.v",
    "rtl/ring_node.v",
    "rtl/status_copy.v",
    "rtl/status_hold.v",
    "rtl/sequencer.v",
    "rtl/controller.v",
    "rtl/mod_add.v",
    "rtl/mod_subtract.v",
    "rtl/butterfly_share.v",
    "rtl_f80/butterfly.v",
    "rtl_lp/mask_reduce.v",
    "rtl_f80/mask_buffer.v",
    "rtl/dom_and.v",
    "rtl/dom_and_first.v",
    "rtl/dom_lane.v",
    "rtl/dom_converter.v",
    "rtl_lp/rand_buffer.v",
    "rtl/address_group_map.v",
    "rtl_lp/address_unit.v",
    "rtl/read_port.v",
    "rtl/read_crossbar.v",
    "rtl/write_crossbar.v",
    "rtl/write_port.v",
    "rtl_lp/load_engine.v",
    "rtl_lp/load_share.v",
    "rtl/store_engine.v",
    "rtl_lp/store_share.v",
    "rtl_lp/irsina_ntt.v"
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
      "tb/irsina_ntt_tb.sv"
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
      "+test=load_range"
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
