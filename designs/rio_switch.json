{
  "top": "rio_switch",
  "files": [
    "rtl/bridge_stage.sv",
    "rtl/bus_station.sv",
    "rtl/clock_gate.sv",
    "rtl/config_port.sv",
    "rtl/crc16.sv",
    "rtl/crossbar.sv",
    "rtl/descriptor_queue.sv",
    "rtl/egress_adapter.sv",
    "rtl/egress_buffer.sv",
    "rtl/egress_descriptors.sv",
    "rtl/egress_path.sv",
    "rtl/egress_staging.sv",
    "rtl/header_parse.sv",
    "rtl/ingress_adapter.sv",
    "rtl/ingress_admission.sv",
    "rtl/ingress_buffer.sv",
    "rtl/lane_group.sv",
    "rtl/maintenance_registers.sv",
    "rtl/maintenance_unit.sv",
    "rtl/output_allocator.sv",
    "rtl/reset_pipe.sv",
    "rtl/rio_switch.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/transmit_scheduler.sv",
    "rtl/width_capture.sv",
    "rtl/write_staging.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "switch_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/switch_tb_pkg.sv",
      "tb/switch_model.sv",
      "tb/switch_env.sv",
      "tb/switch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=latency",
      "+test=mixed",
      "+test=maintenance",
      "+test=reset",
      "+test=backpressure",
      "+test=errors",
      "+test=corners",
      "+test=table_access",
      "+test=packing",
      "+test=short_packets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/switch_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "lane_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rio_switch/config.mk",
    "sdc": [
      "constraints/rio_switch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_group_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
