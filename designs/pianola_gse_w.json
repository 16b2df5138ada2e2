{
  "top": "pianola_gse",
  "files": [
    "rtl/gse_pkg.sv",
    "rtl/gse_sync.sv",
    "rtl/gse_reset_sync.sv",
    "rtl/gse_clock_mux.sv",
    "rtl/gse_clock_gate.sv",
    "rtl/gse_ddr_out.sv",
    "rtl/wide/gse_sram_data.sv",
    "rtl/gse_sram_tag.sv",
    "rtl/gse_rf_elastic.sv",
    "rtl/gse_rf_waiter.sv",
    "rtl/gse_ingress.sv",
    "rtl/gse_lookup.sv",
    "rtl/gse_coalescer.sv",
    "rtl/gse_linebuf.sv",
    "rtl/gse_waiters.sv",
    "rtl/gse_fill.sv",
    "rtl/gse_release.sv",
    "rtl/gse_egress.sv",
    "rtl/gse_link_tx.sv",
    "rtl/gse_rx_lane.sv",
    "rtl/gse_rx_frame.sv",
    "rtl/gse_passthrough.sv",
    "rtl/gse_regs.sv",
    "rtl/pianola_gse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pianola_gse_tb",
    "files": [
      "tb/gse_tb_pkg.sv",
      "tb/gse_score_pkg.sv",
      "tb/gse_index_driver.sv",
      "tb/gse_tuple_sink.sv",
      "tb/gse_reg_driver.sv",
      "tb/gse_passthrough_check.sv",
      "tb/gse_chiplet.sv",
      "tb/pianola_gse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=errors",
      "+test=hazards",
      "+test=batches",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=clock_offset",
      "+test=scan_write",
      "+test=entries",
      "+test=error_bit",
      "+test=reset_tx"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gse_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pianola_gse_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
