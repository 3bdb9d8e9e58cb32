{
  "top": "scc_top",
  "files": [
    "rtl/scc_pkg.sv",
    "rtl/scc_class_pkg.sv",
    "rtl/scc_secded_pkg.sv",
    "rtl/scc_set_class.sv",
    "rtl/scc_counter_pipe.sv",
    "rtl/scc_flush_scheduler.sv",
    "rtl/scc_partition_init.sv",
    "rtl/scc_partition_status.sv",
    "rtl/scc_sram_128x64.sv",
    "rtl/scc_partition.sv",
    "rtl/scc_sync.sv",
    "rtl/scc_reset_sync.sv",
    "rtl/scc_clock_gate.sv",
    "rtl/scc_cfg_parser.sv",
    "rtl/scc_cfg_crossing.sv",
    "rtl/scc_cfg_exec.sv",
    "rtl/scc_cfg_responder.sv",
    "rtl/scc_event_ingress.sv",
    "rtl/scc_event_spine.sv",
    "rtl/scc_merge.sv",
    "rtl/scc_qdr_port.sv",
    "rtl/scc_pending_list.sv",
    "rtl/scc_writeback.sv",
    "rtl/scc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scc_tb",
    "files": [
      "tb/scc_qdr_model.sv",
      "tb/scc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=commands",
      "+test=ecc_saturation",
      "+test=host_polling",
      "+test=short_events",
      "+test=flush_frames",
      "+test=flush_order",
      "+test=crowd",
      "+test=command_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scc_reference.py",
  "macros": [
    "fakeregfile_128x64",
    "scc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scc_top/config.mk",
    "sdc": [
      "constraints/scc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
