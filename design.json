{
  "top": "pec_cluster",
  "files": [
    "rtl/pec_pkg.sv",
    "rtl/pec_sync.sv",
    "rtl/pec_reset_sync.sv",
    "rtl/pec_clock_gate.sv",
    "rtl/pec_sram_512x32.sv",
    "rtl/pec_sram_256x32.sv",
    "rtl/pec_alu.sv",
    "rtl/pec_engine.sv",
    "rtl/pec_fetch.sv",
    "rtl/pec_hdr.sv",
    "rtl/pec_ingress.sv",
    "rtl/pec_egress.sv",
    "rtl/pec_lookup.sv",
    "rtl/pec_ahb.sv",
    "rtl/pec_bridge.sv",
    "rtl/pec_csr.sv",
    "rtl/pec_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pec_tb",
    "files": ["tb/pec_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_min",
      "+test=ahb",
      "+test=queues",
      "+test=poll",
      "+test=disable",
      "+test=latency",
      "+test=isa",
      "+test=stress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pec_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cycles_per_header", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
