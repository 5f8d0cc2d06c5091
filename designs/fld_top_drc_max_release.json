{
  "top": "fld_top",
  "files": [
    "build/eco/drc_max/src/rtl/fld_sram_256x32.sv",
    "build/eco/drc_max/src/rtl/fld_sram_512x64.sv",
    "build/eco/drc_max/src/rtl/fld_clock_gate.sv",
    "build/eco/drc_max/src/rtl/fld_clock_mux.sv",
    "build/eco/drc_max/src/rtl/fld_sync.sv",
    "build/eco/drc_max/src/rtl/fld_reset_sync.sv",
    "build/eco/drc_max/src/rtl/fld_sec_combiner.sv",
    "build/eco/drc_max/src/rtl/fld_sec_despread.sv",
    "build/eco/drc_max/src/rtl/fld_sec_fingers.sv",
    "build/eco/drc_max/src/rtl/fld_sec_mac.sv",
    "build/eco/drc_max/src/rtl/fld_sec_packer.sv",
    "build/eco/drc_max/src/rtl/fld_sec_pn.sv",
    "build/eco/drc_max/src/rtl/fld_sec_regs.sv",
    "build/eco/drc_max/src/rtl/fld_sec_sinr.sv",
    "build/eco/drc_max/src/rtl/fld_sec_slotbuf.sv",
    "build/eco/drc_max/src/rtl/fld_sec_store.sv",
    "build/eco/drc_max/src/rtl/fld_sec_timing.sv",
    "build/eco/drc_max/src/rtl/fld_sec_walsh.sv",
    "build/eco/drc_max/src/rtl/fld_sector.sv",
    "build/eco/drc_max/src/rtl/fld_top_ahb.sv",
    "build/eco/drc_max/src/rtl/fld_top_clocks.sv",
    "build/eco/drc_max/src/rtl/fld_top_output.sv",
    "build/eco/drc_max/src/rtl/fld_top_predictor.sv",
    "build/eco/drc_max/src/rtl/fld_top_regbus.sv",
    "build/eco/drc_max/src/rtl/fld_top_registers.sv",
    "build/eco/drc_max/src/rtl/fld_top_sample.sv",
    "build/eco/drc_max/src/rtl/fld_top_sector_if.sv",
    "build/eco/drc_max/src/rtl/fld_top_sequencer.sv",
    "build/eco/drc_max/src/rtl/fld_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dclk",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "hclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fld_top_tb",
    "files": [
      "tb/fld_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=handover",
      "+test=backpressure",
      "+test=backpressure_even",
      "+test=hold",
      "+test=rst_dclk",
      "+test=rst_hclk",
      "+test=span",
      "+test=finger_change",
      "+test=pilot_edges",
      "+test=mac_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/drc_max/src/model/fld_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "fld_sector"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fld_top.cfg.tcl",
    "sdc": [
      "constraints/fld_top.func.sdc"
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
