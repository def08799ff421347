{
  "top": "mpcp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/mpcp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "axi_aclk", "period_ns": 25.6, "target_ns": 25.6}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": true}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_latency_clocks", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
