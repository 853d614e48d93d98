{
  "top": "link_partition",
  "files": [
    "build/eco/source/rtl/router_pkg.sv",
    "build/eco/source/rtl/secded_pkg.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/reset_retime.sv",
    "build/eco/source/rtl/sram_512x64.sv",
    "build/eco/source/rtl/config_register.sv",
    "build/eco/source/rtl/event_counter.sv",
    "build/eco/source/rtl/secded_encoder.sv",
    "build/eco/source/rtl/secded_decoder.sv",
    "build/eco/source/rtl/receive_skid.sv",
    "build/eco/source/rtl/reticle_map.sv",
    "build/eco/source/rtl/lookup_table.sv",
    "build/eco/source/rtl/launch_queue.sv",
    "build/eco/source/rtl/launch_stage.sv",
    "build/eco/source/rtl/port_registers.sv",
    "build/eco/source/rtl/lookup_path.sv",
    "build/eco/source/rtl/merge_choice.sv",
    "build/eco/source/rtl/merge_slot.sv",
    "build/eco/source/rtl/output_stage.sv",
    "build/eco/source/rtl/output_merge.sv",
    "build/eco/source/rtl/link_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_router", "period_ns": 8.474, "target_ns": 8.474}
  ],
  "reset": {"port": "rst_router_n", "active": "low", "sync": true},
  "bench": {
    "top": "spike_router_tb",
    "files": [
      "build/eco/source/rtl/synchronizer.sv",
      "build/eco/source/rtl/reset_synchronizer.sv",
      "build/eco/source/rtl/ahb_slave.sv",
      "build/eco/source/rtl/config_crossing.sv",
      "build/eco/source/rtl/config_bus.sv",
      "build/eco/source/rtl/spike_router.sv",
      "build/eco/source/tb/router_tb_pkg.sv",
      "build/eco/source/tb/ahb_master.sv",
      "build/eco/source/tb/event_source.sv",
      "build/eco/source/tb/event_sink.sv",
      "build/eco/source/tb/route_scoreboard.sv",
      "build/eco/source/tb/spike_router_tb.sv"
    ],
    "inc": [],
    "data": ["build/eco/source/tests/cases/routing"],
    "instance": "dut.u_link0",
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=multicast",
      "+test=vectors +vector_folder=build/eco/source/tests/cases/routing",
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
  "model": "build/eco/source/model/router_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/link_partition/config.mk", "sdc": ["constraints/link_partition.func.sdc"]},
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
