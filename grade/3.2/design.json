{
  "top": "lpc",
  "files": [
    "build/lpc_rel32/src/rtl/lpc_sync.sv",
    "build/lpc_rel32/src/rtl/lpc_clock_mux.sv",
    "build/lpc_rel32/src/rtl/lpc_test_bypass.sv",
    "build/lpc_rel32/src/rtl/lpc_clock_gate.sv",
    "build/lpc_rel32/src/rtl/lpc_sram_64x256.sv",
    "build/lpc_rel32/src/rtl/lpc_rf_64x64.sv",
    "build/lpc_rel32/src/rtl/lpc_clocking.sv",
    "build/lpc_rel32/src/rtl/lpc_host_if_queue.sv",
    "build/lpc_rel32/src/rtl/lpc_host_if.sv",
    "build/lpc_rel32/src/rtl/lpc_staging.sv",
    "build/lpc_rel32/src/rtl/lpc_compressor_test.sv",
    "build/lpc_rel32/src/rtl/lpc_compressor_pack.sv",
    "build/lpc_rel32/src/rtl/lpc_compressor.sv",
    "build/lpc_rel32/src/rtl/lpc_cwb.sv",
    "build/lpc_rel32/src/rtl/lpc_read_seq_arbiter.sv",
    "build/lpc_rel32/src/rtl/lpc_read_seq.sv",
    "build/lpc_rel32/src/rtl/lpc_reassembly.sv",
    "build/lpc_rel32/src/rtl/lpc_decompressor.sv",
    "build/lpc_rel32/src/rtl/lpc_return_queue.sv",
    "build/lpc_rel32/src/rtl/lpc_regs.sv",
    "build/lpc_rel32/src/rtl/lpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mc",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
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
      "build/lpc_rel32/src/tb/lpc_tb_pkg.sv",
      "build/lpc_rel32/src/tb/lpc_tb.sv"
    ],
    "inc": [
      "build/lpc_rel32/src/tb"
    ],
    "data": [
      "tests/cases/bench_encodings.txt",
      "tests/cases/bench_collisions.txt",
      "tests/cases/ordering_forward_count.txt",
      "tests/cases/ordering_hit_at_free.txt",
      "tests/cases/ordering_orphan_data_allocation.txt",
      "tests/cases/ordering_port_register_id.txt",
      "tests/cases/ordering_reissue_halves.txt",
      "tests/cases/ordering_reissue_in_flight.txt",
      "tests/cases/ordering_valid_in_reset.txt",
      "tests/cases/ordering_write_acceptance_reset.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1 +then=credit_stall",
      "+test=encodings +seed=2",
      "+test=collisions +seed=2",
      "+test=forwarding +seed=4",
      "+test=ready +seed=5 +scan_ns=10 +then=write_stall",
      "+test=reset_mc +seed=6 +random_start +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_dfi +seed=7 +random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_cfg +seed=8 +random_start +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_all +seed=9 +random_start +verilator+rand+reset+2 +verilator+seed+9",
      "+test=div_sync +seed=1 +then=div_sync_dfi_reset,div_sync_cfg_reset",
      "+test=registers +seed=10"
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
      "constraints/lpc_4800_func.sdc"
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
