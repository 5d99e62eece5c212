{
  "top": "arda_mlse",
  "files": [
    "build/eco/src/rtl/arda_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/tie_cell.sv",
    "build/eco/src/rtl/common/clock_mux.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/port/port_clocking.sv",
    "build/eco/src/rtl/port/port_rx_fifo.sv",
    "build/eco/src/rtl/port/lane_split.sv",
    "build/eco/src/rtl/port/lane_align.sv",
    "build/eco/src/rtl/port/lane_gather.sv",
    "build/eco/src/rtl/port/lane_scatter.sv",
    "build/eco/src/rtl/port/lane_xbar.sv",
    "build/eco/src/rtl/port/marker_rewrite.sv",
    "build/eco/src/rtl/port/port_tx_fifo.sv",
    "build/eco/src/rtl/port/port_regs.sv",
    "build/eco/src/rtl/port/arda_port.sv",
    "build/eco/src/rtl/top/bank_sram.sv",
    "build/eco/src/rtl/top/bank_group.sv",
    "build/eco/src/rtl/top/clock_root.sv",
    "build/eco/src/rtl/top/reg_hub.sv",
    "build/eco/src/rtl/top/arda_mlse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "rx_clk4",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "rx_clk5",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "rx_clk6",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "rx_clk7",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "tx_clk0",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "tx_clk1",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "tx_clk2",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "tx_clk3",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "tx_clk4",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "tx_clk5",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "tx_clk6",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "tx_clk7",
      "period_ns": 0.894,
      "target_ns": 0.894
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arda_mlse_tb",
    "files": [
      "build/eco/src/tb/arda_mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=idle +hold_resets +seed=3",
      "+test=review +seed=4",
      "+test=enable_seq +seed=5",
      "+test=delay +seed=6",
      "+test=align +seed=7",
      "+test=xbar_events +seed=8",
      "+test=registers +seed=9",
      "+test=resets +seed=10",
      "+test=reset_min +seed=11",
      "+test=frames +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/arda_model.py",
  "macros": [
    "fakeram_256x128",
    "arda_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/arda_mlse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
