{
  "top": "tve_top",
  "files": [
    "rtl/tve_pkg.sv",
    "rtl/tve_centroid.sv",
    "rtl/tve_clock_gate.sv",
    "rtl/tve_clock_mux.sv",
    "rtl/tve_clock_reset.sv",
    "rtl/tve_edge_final.sv",
    "rtl/tve_edge_local_key.sv",
    "rtl/tve_edge_locate.sv",
    "rtl/tve_edge_retire.sv",
    "rtl/tve_edge_table.sv",
    "rtl/tve_edge_test.sv",
    "rtl/tve_egress.sv",
    "rtl/tve_ingress.sv",
    "rtl/tve_lane_in.sv",
    "rtl/tve_merge.sv",
    "rtl/tve_merge_vertex.sv",
    "rtl/tve_node_acc.sv",
    "rtl/tve_pending_nodes.sv",
    "rtl/tve_plane_sequencer.sv",
    "rtl/tve_rec_out.sv",
    "rtl/tve_reorder.sv",
    "rtl/tve_reorder_fifo.sv",
    "rtl/tve_reset_sync.sv",
    "rtl/tve_rf_128x64.sv",
    "rtl/tve_slice.sv",
    "rtl/tve_sram_128x64.sv",
    "rtl/tve_sram_256x128.sv",
    "rtl/tve_sram_256x34.sv",
    "rtl/tve_sync.sv",
    "rtl/tve_top.sv",
    "rtl/tve_vertex_unit.sv",
    "rtl/tve_ring_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
    "top": "tve_tb",
    "files": [
      "tb/tve_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=large",
      "+test=stalls +seed=1",
      "+test=hold",
      "+test=faces",
      "+test=surface",
      "+test=reload",
      "+test=ring",
      "+test=resets +start=minimum +verilator+rand+reset+2",
      "+test=errors",
      "+test=scan",
      "+test=pressure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tve_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "tve_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tve_top/config.mk",
    "sdc": [
      "flow/constraints/tve_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
