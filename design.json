{
  "top": "mce_top",
  "files": [
    "rtl/common/mce_pkg.sv",
    "rtl/common/mce_async_fifo.sv",
    "rtl/common/mce_async_fifo_read.sv",
    "rtl/common/mce_async_fifo_write.sv",
    "rtl/common/mce_clock_gate.sv",
    "rtl/common/mce_clock_mux.sv",
    "rtl/common/mce_line_split.sv",
    "rtl/common/mce_sram_64x256.sv",
    "rtl/common/mce_sram_64x28.sv",
    "rtl/common/mce_sync.sv",
    "rtl/port/mce_port.sv",
    "rtl/port/mce_port_clock_reset.sv",
    "rtl/port/mce_port_credit.sv",
    "rtl/port/mce_port_egress.sv",
    "rtl/port/mce_port_formatter.sv",
    "rtl/port/mce_port_ingress.sv",
    "rtl/top/mce_bank.sv",
    "rtl/top/mce_bank_control.sv",
    "rtl/top/mce_bank_drain_buffer.sv",
    "rtl/top/mce_bank_hold.sv",
    "rtl/top/mce_bank_open_line.sv",
    "rtl/top/mce_bank_rows.sv",
    "rtl/top/mce_bank_store.sv",
    "rtl/top/mce_clock_reset.sv",
    "rtl/top/mce_crossbar.sv",
    "rtl/top/mce_drain.sv",
    "rtl/top/mce_drain_credit.sv",
    "rtl/top/mce_drain_record.sv",
    "rtl/top/mce_fence.sv",
    "rtl/top/mce_ingress_skid.sv",
    "rtl/top/mce_regs.sv",
    "rtl/top/mce_top.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk_4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk_5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk_6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk_7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "tb/mce_ref_model.sv",
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=holes",
      "+test=sequences",
      "+test=fence",
      "+test=credit",
      "+test=groups",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mce_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "mce_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mce_top/config.mk",
    "sdc": [
      "constraints/mce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
