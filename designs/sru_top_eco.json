{
  "top": "sru_top",
  "files": [
    "build/eco/src/rtl/sru_cdc_word.v",
    "build/eco/src/rtl/sru_check_enable.v",
    "build/eco/src/rtl/sru_clock_gate.v",
    "build/eco/src/rtl/sru_crc16.v",
    "build/eco/src/rtl/sru_module.v",
    "build/eco/src/rtl/sru_module_registers.v",
    "build/eco/src/rtl/sru_reset_sync.v",
    "build/eco/src/rtl/sru_ring_node.v",
    "build/eco/src/rtl/sru_rx_deframer.v",
    "build/eco/src/rtl/sru_scrambler.v",
    "build/eco/src/rtl/sru_skew_buffer.v",
    "build/eco/src/rtl/sru_sram_128x64.v",
    "build/eco/src/rtl/sru_sync.v",
    "build/eco/src/rtl/sru_top.v",
    "build/eco/src/rtl/sru_top_aligner.v",
    "build/eco/src/rtl/sru_top_dispatch.v",
    "build/eco/src/rtl/sru_top_mask_control.v",
    "build/eco/src/rtl/sru_top_mask_ranks.v",
    "build/eco/src/rtl/sru_top_merge.v",
    "build/eco/src/rtl/sru_top_merge_select.v",
    "build/eco/src/rtl/sru_top_reset.v",
    "build/eco/src/rtl/sru_top_ring.v",
    "build/eco/src/rtl/sru_top_row_scheduler.v",
    "build/eco/src/rtl/sru_tx_fifo.v",
    "build/eco/src/rtl/sru_tx_framer.v",
    "build/eco/src/rtl/sru_tx_staging.v",
    "build/eco/src/rtl/models/fakeregfile_128x64.v"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/sru_tb_pkg.sv",
      "build/eco/src/tb/sru_tb_fabric.sv",
      "build/eco/src/tb/sru_tb_loopback.sv",
      "build/eco/src/tb/sru_tb_far_end.sv",
      "build/eco/src/tb/sru_tb_phy_monitor.sv",
      "build/eco/src/tb/sru_tb_scoreboard.sv",
      "build/eco/src/tb/sru_tb_ring.sv",
      "build/eco/src/tb/sru_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl",
      "build/eco/src/tb"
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
