{
  "top": "vouzela_fw",
  "files": [
    "rtl/fw_sync.v",
    "rtl/fw_reset_sync.v",
    "rtl/fw_clock_gate.v",
    "rtl/fw_sram_sp.v",
    "rtl/fw_sram_1r1w.v",
    "rtl/fw_ingress.v",
    "rtl/fw_parse_window.v",
    "rtl/fw_byte_xbar.v",
    "rtl/fw_hash.v",
    "rtl/fw_lookup.v",
    "rtl/fw_flow_state.v",
    "rtl/fw_aging.v",
    "rtl/fw_delay_line.v",
    "rtl/fw_apb_if.v",
    "rtl/fw_csr.v",
    "rtl/vouzela_fw.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vouzela_fw_tb",
    "files": [
      "tb/vouzela_fw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=stalls",
      "+test=gaps",
      "+test=aging",
      "+test=apb_traffic",
      "+test=resets",
      "+test=short",
      "+test=walk",
      "+test=mixed_b",
      "+test=gaps_b",
      "+test=kept_state"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_rate_mfps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
