{
  "top": "sse_top",
  "files": [
    "rtl/sse_aes_core.sv",
    "rtl/sse_aes_gcm.sv",
    "rtl/sse_aes_sbox.sv",
    "rtl/sse_buf_hub.sv",
    "rtl/sse_clock_gate.sv",
    "rtl/sse_ghash.sv",
    "rtl/sse_hkdf.sv",
    "rtl/sse_ide_port.sv",
    "rtl/sse_msg_if.sv",
    "rtl/sse_pka_link.sv",
    "rtl/sse_rd_align.sv",
    "rtl/sse_reg_if.sv",
    "rtl/sse_regs.sv",
    "rtl/sse_reset_sync.sv",
    "rtl/sse_scan_ctrl.sv",
    "rtl/sse_sha384.sv",
    "rtl/sse_sha_adder.sv",
    "rtl/sse_sram_256x64.sv",
    "rtl/sse_sram_512x64.sv",
    "rtl/sse_store.sv",
    "rtl/sse_store_arbiter.sv",
    "rtl/sse_sync.sv",
    "rtl/sse_top.sv",
    "rtl/sse_wr_align.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_key",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_key_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sse_tb",
    "files": [
      "tb/sse_tb_crypto.sv",
      "tb/sse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=session",
      "+test=session +stall=30 +seed=2",
      "+test=key_update",
      "+test=key_update +stall=25 +seed=3",
      "+test=key_prog",
      "+test=errors",
      "+test=errors +stall=40 +seed=4",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg +stall=30 +seed=6",
      "+test=reset_key +stall=30 +seed=7",
      "+test=reset_all +seed=8 +stall=20"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sha_block_cycles",
    "claimed": 84
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Efficient Hardware Implementation of ARIA Block Cipher Algorithm"
    ]
  }
}
