{
  "top": "psb_top",
  "files": [
    "rtl/psb_pkg.sv",
    "rtl/psb_sync.sv",
    "rtl/psb_reset_sync.sv",
    "rtl/psb_clk_mux.sv",
    "rtl/psb_clk_gate.sv",
    "rtl/psb_async_fifo.sv",
    "rtl/psb_axi_sub.sv",
    "rtl/psb_bank_read.sv",
    "rtl/psb_bcast_stage.sv",
    "rtl/psb_cfg.sv",
    "rtl/psb_ch_ctrl.sv",
    "rtl/psb_ch_egress.sv",
    "rtl/psb_ch_ingress.sv",
    "rtl/psb_ch_status.sv",
    "rtl/psb_channel.sv",
    "rtl/psb_cmd_fifo.sv",
    "rtl/psb_cmd_queue.sv",
    "rtl/psb_dispatch.sv",
    "rtl/psb_gap_timer.sv",
    "rtl/psb_hbm_timing.sv",
    "rtl/psb_issue.sv",
    "rtl/psb_rd_capture.sv",
    "rtl/psb_rd_fifo.sv",
    "rtl/psb_replay.sv",
    "rtl/psb_return.sv",
    "rtl/psb_return_hop.sv",
    "rtl/psb_skid_fifo.sv",
    "rtl/psb_sram_256x64.sv",
    "rtl/psb_stage_bank.sv",
    "rtl/psb_stage_ctrl.sv",
    "rtl/psb_timing_xfer.sv",
    "rtl/psb_top.sv",
    "rtl/psb_wr_fifo.sv",
    "rtl/psb_wr_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy0_dfi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy0_rd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy1_dfi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy1_rd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy2_dfi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy2_rd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy3_dfi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy3_rd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy4_dfi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy4_rd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy5_dfi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy5_rd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy6_dfi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy6_rd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy7_dfi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy7_rd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "port": "phy0_dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_rd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_rd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_rd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_rd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_rd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psb_tb",
    "files": [
      "tb/psb_bench_pkg.sv",
      "tb/psb_noc_manager.sv",
      "tb/psb_phy_model.sv",
      "tb/psb_xcheck_tb.sv",
      "tb/psb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=staging",
      "+test=reads",
      "+test=fence",
      "+test=workload",
      "+test=phase",
      "+test=stall",
      "+test=refresh",
      "+test=partial",
      "+test=reset_core",
      "+test=reset_dfi",
      "+test=reset_rd",
      "+test=parity"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/psb_model.py",
  "macros": [
    "fakeram_256x64",
    "psb_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/psb_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
