{
  "top": "megaflow_cache",
  "files": [
    "rtl/common/mfc_pkg.sv",
    "rtl/common/mfc_hash_pkg.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/ring_node.sv",
    "rtl/tuple_engine/*.sv",
    "rtl/megaflow_cache/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "megaflow_cache_tb",
    "files": ["tb/mfc_reference_pkg.sv", "tb/mfc_bench_pkg.sv", "tb/megaflow_cache_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=commands",
      "+test=priorities",
      "+test=result_ready",
      "+test=ring",
      "+test=ring_live",
      "+test=resets",
      "+test=reset_crossing",
      "+test=buckets",
      "+test=cases",
      "+test=clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfc_model.py",
  "macros": ["tuple_engine", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/megaflow_cache/setup.tcl",
    "sdc": ["constraints/megaflow_cache.func.sdc", "constraints/megaflow_cache.shift.sdc"]
  },
  "goal": {"figure": "bench_lookup_mps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
