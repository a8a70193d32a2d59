{
  "top": "megaflow_cache",
  "files": [
    "build/eco/source/rtl/common/mfc_pkg.sv",
    "build/eco/source/rtl/common/mfc_hash_pkg.sv",
    "build/eco/source/rtl/common/sync_cell.sv",
    "build/eco/source/rtl/common/reset_sync.sv",
    "build/eco/source/rtl/common/clock_gate.sv",
    "build/eco/source/rtl/common/sram_256x128.sv",
    "build/eco/source/rtl/common/sram_256x64.sv",
    "build/eco/source/rtl/common/ring_node.sv",
    "build/eco/source/rtl/tuple_engine/*.sv",
    "build/eco/source/rtl/megaflow_cache/*.sv"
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
    "files": ["build/eco/source/tb/mfc_reference_pkg.sv", "build/eco/source/tb/mfc_bench_pkg.sv", "build/eco/source/tb/megaflow_cache_tb.sv"],
    "inc": ["build/eco/source/tb"],
    "data": ["build/eco/source/tests/cases"],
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
      "+test=seed +cases=build/eco/source/tests/cases",
      "+test=clear"
    ]
  },
  "spec": "build/eco/source/doc/specification.rst",
  "model": "build/eco/source/model/mfc_model.py",
  "macros": ["tuple_engine", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/megaflow_cache/setup.tcl",
    "sdc": ["constraints/megaflow_cache.func.sdc", "constraints/megaflow_cache.shift.sdc"]
  },
  "goal": {"figure": "bench_lookup_mps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
