{
  "top": "jam_top",
  "files": [
    "rtl/jam_sync.sv",
    "rtl/jam_rst_sync.sv",
    "rtl/jam_clkmux.sv",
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
    "rtl/jam_lane.sv",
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
    "rtl/jam_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "port_clk_0",
      "period_ns": 1.24108,
      "target_ns": 1.24108
    },
    {
      "port": "port_clk_1",
      "period_ns": 1.24108,
      "target_ns": 1.24108
    },
    {
      "port": "port_clk_2",
      "period_ns": 1.24108,
      "target_ns": 1.24108
    },
    {
      "port": "port_clk_3",
      "period_ns": 1.24108,
      "target_ns": 1.24108
    },
    {
      "port": "port_clk_4",
      "period_ns": 1.24108,
      "target_ns": 1.24108
    },
    {
      "port": "port_clk_5",
      "period_ns": 1.24108,
      "target_ns": 1.24108
    },
    {
      "port": "port_clk_6",
      "period_ns": 1.24108,
      "target_ns": 1.24108
    },
    {
      "port": "port_clk_7",
      "period_ns": 1.24108,
      "target_ns": 1.24108
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jam_tb",
    "files": [
      "tb/jam_frame_pkg.sv",
      "tb/jam_model_pkg.sv",
      "tb/jam_check_pkg.sv",
      "tb/jam_tb_port.sv",
      "tb/jam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "macros": [
    "fakeram_256x128",
    "jam_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/jam_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
