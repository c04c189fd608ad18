{
  "top": "sru_top",
  "files": [
    "rtl/sru_cdc_word.v",
    "rtl/sru_check_enable.v",
    "rtl/sru_clock_gate.v",
    "rtl/sru_crc16.v",
    "rtl/sru_module.v",
    "rtl/sru_module_registers.v",
    "rtl/sru_reset_sync.v",
    "rtl/sru_ring_node.v",
    "rtl/sru_rx_deframer.v",
    "rtl/sru_scrambler.v",
    "rtl/sru_skew_buffer.v",
    "rtl/sru_sram_128x64.v",
    "rtl/sru_sync.v",
    "rtl/sru_top.v",
    "rtl/sru_top_aligner.v",
    "rtl/sru_top_dispatch.v",
    "rtl/sru_top_mask_control.v",
    "rtl/sru_top_mask_ranks.v",
    "rtl/sru_top_merge.v",
    "rtl/sru_top_merge_select.v",
    "rtl/sru_top_reset.v",
    "rtl/sru_top_ring.v",
    "rtl/sru_top_row_scheduler.v",
    "rtl/sru_tx_fifo.v",
    "rtl/sru_tx_framer.v",
    "rtl/sru_tx_staging.v",
    "rtl/models/fakeregfile_128x64.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sru_tb",
    "files": [
      "tb/sru_tb_pkg.sv",
      "tb/sru_tb_fabric.sv",
      "tb/sru_tb_loopback.sv",
      "tb/sru_tb_far_end.sv",
      "tb/sru_tb_phy_monitor.sv",
      "tb/sru_tb_scoreboard.sv",
      "tb/sru_tb_ring.sv",
      "tb/sru_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mask +load=full",
      "+test=mask +load=light",
      "+test=five",
      "+test=errors",
      "+test=skew",
      "+test=core_reset",
      "+test=far_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=dead_lane"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sru_model.py",
  "macros": [
    "sru_module",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sru_top/config.mk",
    "sdc": [
      "constraints/sru_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
