{
  "top": "tjb",
  "files": [
    "rtl/tjb_sync.v",
    "rtl/tjb_clock_gate.v",
    "rtl/tjb_trk_buf.v",
    "rtl/tjb_nl_ram.v",
    "rtl/tjb_emb_ram.v",
    "rtl/tjb_wt_ram.v",
    "rtl/tjb_ingest.v",
    "rtl/tjb_frame.v",
    "rtl/tjb_dist_lane.v",
    "rtl/tjb_graph.v",
    "rtl/tjb_mac_lane.v",
    "rtl/tjb_mac_sequencer.v",
    "rtl/tjb_mac_loader.v",
    "rtl/tjb_mac_array.v",
    "rtl/tjb_aggregate.v",
    "rtl/tjb_union_find.v",
    "rtl/tjb_jet_build.v",
    "rtl/tjb_jet_sort.v",
    "rtl/tjb_config.v",
    "rtl/tjb_ring.v",
    "rtl/tjb.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tjb_tb",
    "files": [
      "tb/tjb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=all_edges",
      "+test=guard",
      "+test=set_switch",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=2",
      "+test=reset_both +seed=3",
      "+test=small_events",
      "+test=protocol",
      "+test=registers",
      "+test=stream"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tjb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tjb_func.sdc"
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
