{
  "top": "jam_lane",
  "files": [
    "rtl/jam_sync.sv",
    "rtl/jam_rst_sync.sv",
    "rtl/jam_async_fifo.sv",
    "rtl/jam_ingress.sv",
    "rtl/jam_parser.sv",
    "rtl/jam_beat_delay.sv",
    "rtl/jam_state.sv",
    "rtl/jam_front.sv",
    "rtl/jam_crc32_step.sv",
    "rtl/jam_crc32_rewind.sv",
    "rtl/jam_crc.sv",
    "rtl/jam_edit.sv",
    "rtl/jam_packer.sv",
    "rtl/jam_unpacker.sv",
    "rtl/jam_egress.sv",
    "rtl/jam_back.sv",
    "rtl/jam_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "port_clk",
      "period_ns": 1.24108,
      "target_ns": 1.24108
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jam_tb",
    "files": [
      "rtl/jam_clkmux.sv",
      "rtl/jam_icg.sv",
      "rtl/jam_sram.sv",
      "rtl/jam_lane_gate.sv",
      "rtl/jam_clkctl.sv",
      "rtl/jam_frame_slots.sv",
      "rtl/jam_dlyctl.sv",
      "rtl/jam_stats.sv",
      "rtl/jam_regs.sv",
      "rtl/jam_stream_slice.sv",
      "rtl/jam_mac_slice.sv",
      "rtl/jam_top.sv",
      "tb/jam_frame_pkg.sv",
      "tb/jam_model_pkg.sv",
      "tb/jam_check_pkg.sv",
      "tb/jam_tb_port.sv",
      "tb/jam_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=rules",
      "+test=crc",
      "+test=regs",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=port_reset",
      "+test=enable",
      "+test=delay",
      "+test=backpressure",
      "+test=throttle",
      "+test=model"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/jam_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/jam_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
