{
  "top": "hist_channel",
  "files": [
    "rtl/hist_pkg.sv",
    "rtl/accumulator.sv",
    "rtl/channel_frontend.sv",
    "rtl/clock_gate.sv",
    "rtl/channel_registers.sv",
    "rtl/close_control.sv",
    "rtl/gate_slot.sv",
    "rtl/gate_table.sv",
    "rtl/hist_clear.sv",
    "rtl/hist_ram.sv",
    "rtl/match_unit.sv",
    "rtl/peak_lane.sv",
    "rtl/peak_finder.sv",
    "rtl/window_enable.sv",
    "rtl/hist_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hist_channel_tb",
    "files": [
      "tb/hist_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=remove",
      "+test=reset",
      "+test=ready",
      "+test=states",
      "+test=forward",
      "+test=order",
      "+test=clear",
      "+test=registers",
      "+test=gates"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wadi_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/hist_channel.tcl",
    "sdc": [
      "constraints/hist_channel/flow.sdc"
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
