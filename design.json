{
  "top": "oduxc",
  "files": [
    "rtl/oduxc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx4_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx5_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx6_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx7_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ring_clk",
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
      "port": "rst_ring_n",
      "active": "low"
    },
    {
      "port": "rst_rx0_n",
      "active": "low"
    },
    {
      "port": "rst_rx1_n",
      "active": "low"
    },
    {
      "port": "rst_rx2_n",
      "active": "low"
    },
    {
      "port": "rst_rx3_n",
      "active": "low"
    },
    {
      "port": "rst_rx4_n",
      "active": "low"
    },
    {
      "port": "rst_rx5_n",
      "active": "low"
    },
    {
      "port": "rst_rx6_n",
      "active": "low"
    },
    {
      "port": "rst_rx7_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "oduxc_tb",
    "files": [
      "model/oduxc_model.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dr1_gates",
      "+test=dr2_port_off",
      "+test=dr3_pair_parity",
      "+test=dr4_map_swap",
      "+test=dr8_resize",
      "+test=dr9_ceiling",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=rx_reset",
      "+test=contention",
      "+test=changes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/oduxc_model.sv",
  "macros": [
    "fakeram_256x128",
    "oduxc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/oduxc.func.sdc"
    ]
  },
  "goal": {
    "figure": "port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
