{
  "top": "spike_router",
  "files": [
    "rtl/router_pkg.sv",
    "rtl/secded_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_retime.sv",
    "rtl/sram_512x64.sv",
    "rtl/config_register.sv",
    "rtl/event_counter.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_decoder.sv",
    "rtl/receive_skid.sv",
    "rtl/reticle_map.sv",
    "rtl/lookup_table.sv",
    "rtl/launch_queue.sv",
    "rtl/launch_stage.sv",
    "rtl/port_registers.sv",
    "rtl/lookup_path.sv",
    "rtl/merge_choice.sv",
    "rtl/merge_slot.sv",
    "rtl/output_stage.sv",
    "rtl/output_merge.sv",
    "rtl/link_partition.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_crossing.sv",
    "rtl/config_bus.sv",
    "rtl/spine_stage.sv",
    "rtl/spike_router.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_router", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "clk_fabric", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_router_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "spike_router_tb",
    "files": [
      "tb/router_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/event_source.sv",
      "tb/event_sink.sv",
      "tb/route_scoreboard.sv",
      "tb/spike_router_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/routing"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=multicast",
      "+test=vectors",
      "+test=merge_order",
      "+test=errors,ecc_first",
      "+test=steering",
      "+test=table_access",
      "+test=disable",
      "+test=router_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=ahb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/router_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "link_partition"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/spike_router/config.mk", "sdc": ["constraints/spike_router.func.sdc"]},
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
