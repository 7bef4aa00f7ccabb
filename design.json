{
  "top": "wadi_hist",
  "files": [
    "rtl/hist_pkg.sv",
    "rtl/accumulator.sv",
    "rtl/clock_gate.sv",
    "rtl/dwell_controller.sv",
    "rtl/reciprocal.sv",
    "rtl/alpha_beta_filter.sv",
    "rtl/sync_2ff.sv",
    "rtl/async_fifo.sv",
    "rtl/channel_frontend.sv",
    "rtl/channel_registers.sv",
    "rtl/close_control.sv",
    "rtl/gate_placement.sv",
    "rtl/gate_slot.sv",
    "rtl/gate_state.sv",
    "rtl/gate_table.sv",
    "rtl/hist_clear.sv",
    "rtl/hist_ram.sv",
    "rtl/match_unit.sv",
    "rtl/peak_lane.sv",
    "rtl/peak_finder.sv",
    "rtl/window_enable.sv",
    "rtl/hist_channel.sv",
    "rtl/host_receiver.sv",
    "rtl/reset_sync.sv",
    "rtl/link_reset.sv",
    "rtl/packet_decoder.sv",
    "rtl/packet_encoder.sv",
    "rtl/register_file.sv",
    "rtl/report_queue.sv",
    "rtl/request_handler.sv",
    "rtl/sector_sequencer.sv",
    "rtl/shot_port.sv",
    "rtl/track_ram.sv",
    "rtl/track_table.sv",
    "rtl/update_pipeline.sv",
    "rtl/wadi_hist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wadi_hist_tb",
    "files": [
      "tb/front_end_channel.sv",
      "tb/host_link_sink.sv",
      "tb/host_link_source.sv",
      "tb/wadi_hist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=close_edge",
      "+test=revision",
      "+test=sector",
      "+test=window",
      "+test=same_word",
      "+test=burst",
      "+test=host_reset",
      "+test=core_reset",
      "+test=packets",
      "+test=all_gates"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wadi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "hist_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/wadi_hist.tcl",
    "sdc": [
      "constraints/wadi_hist/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Signal analyzer with FPGA",
      "Digital oscilloscope on FITkit"
    ]
  }
}
