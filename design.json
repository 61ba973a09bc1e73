{
  "top": "lpc",
  "files": [
    "rtl/lpc_sync.sv",
    "rtl/lpc_clock_mux.sv",
    "rtl/lpc_clock_gate.sv",
    "rtl/lpc_sram_64x256.sv",
    "rtl/lpc_rf_64x64.sv",
    "rtl/lpc_clocking.sv",
    "rtl/lpc_host_if_queue.sv",
    "rtl/lpc_host_if.sv",
    "rtl/lpc_staging.sv",
    "rtl/lpc_compressor_test.sv",
    "rtl/lpc_compressor_pack.sv",
    "rtl/lpc_compressor.sv",
    "rtl/lpc_cwb.sv",
    "rtl/lpc_read_seq_arbiter.sv",
    "rtl/lpc_read_seq.sv",
    "rtl/lpc_reassembly.sv",
    "rtl/lpc_decompressor.sv",
    "rtl/lpc_return_queue.sv",
    "rtl/lpc_regs.sv",
    "rtl/lpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mc",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_mc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dfi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpc_tb",
    "files": [
      "tb/lpc_tb_pkg.sv",
      "tb/lpc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/bench_encodings.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=encodings",
      "+test=collisions",
      "+test=forwarding",
      "+test=ready",
      "+test=reset_mc",
      "+test=reset_dfi",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=div_sync",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/lpc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
