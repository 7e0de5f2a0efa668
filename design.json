{
  "top": "cor_top",
  "files": [
    "rtl/cor_pkg.sv",
    "rtl/cor_clock_gate.sv",
    "rtl/cor_reset_sync.sv",
    "rtl/cor_bank.sv",
    "rtl/cor_capture.sv",
    "rtl/cor_fanout.sv",
    "rtl/cor_unit.sv",
    "rtl/cor_unload.sv",
    "rtl/cor_chan.sv",
    "rtl/cor_code_ram.sv",
    "rtl/cor_nco.sv",
    "rtl/cor_prefetch.sv",
    "rtl/cor_replica.sv",
    "rtl/cor_fifo_ram.sv",
    "rtl/cor_result_buffer.sv",
    "rtl/cor_pkt_decoder.sv",
    "rtl/cor_sequencer.sv",
    "rtl/cor_passthru.sv",
    "rtl/cor_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_pt",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cor_tb",
    "files": [
      "tb/cor_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=neg128",
      "+test=prefetch",
      "+test=reconfig",
      "+test=backpressure",
      "+test=drops",
      "+test=config",
      "+test=errors",
      "+test=resets +seed=11",
      "+test=resets +seed=12",
      "+test=resets +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cor_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "cor_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cor_top/config.mk",
    "sdc": [
      "flow/cor_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}