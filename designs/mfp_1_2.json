{
  "top": "mfp",
  "files": [
    "build/mfp_1_2/rtl/mfp_pkg.sv",
    "build/mfp_1_2/rtl/link_pkg.sv",
    "build/mfp_1_2/rtl/clock_gate.sv",
    "build/mfp_1_2/rtl/sync_2ff.sv",
    "build/mfp_1_2/rtl/reset_sync.sv",
    "build/mfp_1_2/rtl/sram_256x34.sv",
    "build/mfp_1_2/rtl/sram_256x32.sv",
    "build/mfp_1_2/rtl/sram_256x64.sv",
    "build/mfp_1_2/rtl/sram_256x128.sv",
    "build/mfp_1_2/rtl/regfile_128x64.sv",
    "build/mfp_1_2/rtl/lane_fifo_pointer.sv",
    "build/mfp_1_2/rtl/lane_fifo.sv",
    "build/mfp_1_2/rtl/lane_tx_control.sv",
    "build/mfp_1_2/rtl/lane_tx.sv",
    "build/mfp_1_2/rtl/clock_forward.sv",
    "build/mfp_1_2/rtl/lane_rx.sv",
    "build/mfp_1_2/rtl/req_ingress.sv",
    "build/mfp_1_2/rtl/bank_map.sv",
    "build/mfp_1_2/rtl/tracker.sv",
    "build/mfp_1_2/rtl/row_finder.sv",
    "build/mfp_1_2/rtl/rob_data.sv",
    "build/mfp_1_2/rtl/local_results.sv",
    "build/mfp_1_2/rtl/link_tx.sv",
    "build/mfp_1_2/rtl/link_rx.sv",
    "build/mfp_1_2/rtl/rsp_egress.sv",
    "build/mfp_1_2/rtl/mfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "link_clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "rx0_clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "rx1_clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "rx2_clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "rx3_clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mfp",
    "files": [
      "build/mfp_1_2/tb/tb_pkg.sv",
      "build/mfp_1_2/tb/neighbor_link.sv",
      "build/mfp_1_2/tb/tb_mfp.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed_config.hex",
      "tests/cases/directed_config_expect.hex"
    ],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=even_odd",
      "+test=mixed",
      "+test=config",
      "+test=crc_errors",
      "+test=credits",
      "+test=lane_loss",
      "+test=far_reset",
      "+test=resets_alone",
      "+test=resets_together",
      "+test=phases",
      "+test=backlog"
    ],
    "seconds": 37
  },
  "spec": "doc/specification.rst",
  "model": "model/mfp_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
