{
  "top": "lphy_top",
  "files": [
    "rtl/lphy_pkg.sv",
    "rtl/lphy_cfg_rx.sv",
    "rtl/lphy_cfg_tx.sv",
    "rtl/lphy_clock_gate.sv",
    "rtl/lphy_ram_32x46.sv",
    "rtl/lphy_ram_64x64.sv",
    "rtl/lphy_regs.sv",
    "rtl/lphy_reset_sync.sv",
    "rtl/lphy_rx.sv",
    "rtl/lphy_rx_buffer.sv",
    "rtl/lphy_rx_capture.sv",
    "rtl/lphy_rx_compare.sv",
    "rtl/lphy_rx_compare_unit.sv",
    "rtl/lphy_rx_crossing.sv",
    "rtl/lphy_rx_laneid.sv",
    "rtl/lphy_rx_merge.sv",
    "rtl/lphy_rx_read.sv",
    "rtl/lphy_rx_remap.sv",
    "rtl/lphy_rx_write.sv",
    "rtl/lphy_sb_credits.sv",
    "rtl/lphy_sb_deserializer.sv",
    "rtl/lphy_sb_fifo.sv",
    "rtl/lphy_sb_flush.sv",
    "rtl/lphy_sb_init.sv",
    "rtl/lphy_sb_router.sv",
    "rtl/lphy_sb_serializer.sv",
    "rtl/lphy_sideband.sv",
    "rtl/lphy_sync.sv",
    "rtl/lphy_top.sv",
    "rtl/lphy_train.sv",
    "rtl/lphy_train_map.sv",
    "rtl/lphy_train_reversal.sv",
    "rtl/lphy_train_timer.sv",
    "rtl/lphy_tx.sv",
    "rtl/lphy_tx_beat.sv",
    "rtl/lphy_tx_control.sv",
    "rtl/lphy_tx_map.sv",
    "rtl/lphy_tx_place.sv",
    "rtl/lphy_tx_repair.sv",
    "rtl/lphy_tx_scramble.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_sb",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lphy_tb",
    "files": [
      "tb/lphy_tb_pkg.sv",
      "tb/lphy_tb_lane_tx.sv",
      "tb/lphy_tb_lane_rx.sv",
      "tb/lphy_tb_package.sv",
      "tb/lphy_tb_sideband.sv",
      "tb/lphy_tb_partner.sv",
      "tb/lphy_tb_adapter.sv",
      "tb/lphy_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=repair",
      "+test=degrade",
      "+test=resets",
      "+test=bursts +rx_ppm=5000",
      "+test=bursts +rx_ppm=-5000",
      "+test=registers",
      "+test=sideband",
      "+test=power",
      "+test=errors",
      "+test=rx_reset_at_entry",
      "+test=port_faults"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lphy_datapath.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/lphy_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "UCIe Specification r1.0, Chapter 4"
    ]
  }
}
