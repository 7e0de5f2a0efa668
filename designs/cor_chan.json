{
  "top": "cor_chan",
  "files": [
    "rtl/cor_pkg.sv",
    "rtl/cor_clock_gate.sv",
    "rtl/cor_bank.sv",
    "rtl/cor_capture.sv",
    "rtl/cor_fanout.sv",
    "rtl/cor_unit.sv",
    "rtl/cor_unload.sv",
    "rtl/cor_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cor_tb",
    "files": [
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
      "rtl/cor_reset_sync.sv",
      "rtl/cor_code_ram.sv",
      "rtl/cor_nco.sv",
      "rtl/cor_prefetch.sv",
      "rtl/cor_replica.sv",
      "rtl/cor_fifo_ram.sv",
      "rtl/cor_result_buffer.sv",
      "rtl/cor_pkt_decoder.sv",
      "rtl/cor_sequencer.sv",
      "rtl/cor_passthru.sv",
      "rtl/cor_top.sv",
      "tb/cor_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=neg128",
      "+test=prefetch",
      "+test=reconfig",
      "+test=backpressure",
      "+test=config",
      "+test=errors",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cor_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cor_chan/config.mk",
    "sdc": [
      "flow/cor_chan/func.sdc"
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
