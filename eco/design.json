{
  "top": "mpcp",
  "files": [
    "build/eco/rtl/gf_pkg.sv",
    "build/eco/rtl/axi_registers.sv",
    "build/eco/rtl/burst_aligner.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/crc32_update.sv",
    "build/eco/rtl/fec_buffer.sv",
    "build/eco/rtl/fec_chien.sv",
    "build/eco/rtl/fec_decoder.sv",
    "build/eco/rtl/fec_evaluator.sv",
    "build/eco/rtl/fec_root_queue.sv",
    "build/eco/rtl/fec_solver.sv",
    "build/eco/rtl/fec_solver_cell.sv",
    "build/eco/rtl/fec_solver_init.sv",
    "build/eco/rtl/fec_syndrome.sv",
    "build/eco/rtl/fec_syndrome_clear.sv",
    "build/eco/rtl/gate_builder.sv",
    "build/eco/rtl/gf_mul.sv",
    "build/eco/rtl/grant_queue.sv",
    "build/eco/rtl/local_time.sv",
    "build/eco/rtl/mpcp.sv",
    "build/eco/rtl/mpcp_receive.sv",
    "build/eco/rtl/preamble_crc8.sv",
    "build/eco/rtl/register_counters.sv",
    "build/eco/rtl/report_fifo.sv",
    "build/eco/rtl/round_trip_table.sv",
    "build/eco/rtl/rx_block_decoder.sv",
    "build/eco/rtl/rx_lane_decoder.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/sram_512x32.sv",
    "build/eco/rtl/tx_insert.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "axi_aclk",
      "period_ns": 25.6,
      "target_ns": 25.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mpcp_tb",
    "files": [
      "build/eco/tb/mpcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=uncorrectable",
      "+test=shortened",
      "+test=gate_timing",
      "+test=round_trip",
      "+test=collisions",
      "+test=registers",
      "+test=sync_headers",
      "+test=registration",
      "+test=limit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mpcp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
