{
  "top": "sigx",
  "files": [
    "rtl/sigx_sync.sv",
    "rtl/sigx_reset_sync.sv",
    "rtl/sigx_clock_gate.sv",
    "rtl/sigx_sram_256x128.sv",
    "rtl/sigx_sram_256x64.sv",
    "rtl/sigx_rf_128x64.sv",
    "rtl/sigx_regs_fabric.sv",
    "rtl/sigx_regs_core.sv",
    "rtl/sigx_regs.sv",
    "rtl/sigx_ingress.sv",
    "rtl/sigx_combine_column.sv",
    "rtl/sigx_combine_ring.sv",
    "rtl/sigx_combine_select.sv",
    "rtl/sigx_combine.sv",
    "rtl/sigx_softbuf_array.sv",
    "rtl/sigx_softbuf_count.sv",
    "rtl/sigx_softbuf_dispatch.sv",
    "rtl/sigx_softbuf_fill.sv",
    "rtl/sigx_softbuf_pool.sv",
    "rtl/sigx_softbuf_port.sv",
    "rtl/sigx_softbuf.sv",
    "rtl/sigx_viterbi_acs.sv",
    "rtl/sigx_viterbi_butterfly.sv",
    "rtl/sigx_viterbi_traceback.sv",
    "rtl/sigx_viterbi.sv",
    "rtl/sigx_retire.sv",
    "rtl/sigx_parser.sv",
    "rtl/sigx_rumap_code.sv",
    "rtl/sigx_rumap_context.sv",
    "rtl/sigx_rumap_mru.sv",
    "rtl/sigx_rumap_ru.sv",
    "rtl/sigx_rumap_slot.sv",
    "rtl/sigx_rumap.sv",
    "rtl/sigx_records.sv",
    "rtl/sigx_trace.sv",
    "rtl/sigx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cap_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sigx_tb",
    "files": [
      "tb/sigx_tb.sv",
      "tb/sigx_tb_trace.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=latency",
      "+test=formats",
      "+test=noise",
      "+test=backpressure",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=registers",
      "+test=review",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sigx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sigx_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
