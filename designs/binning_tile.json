{
  "top": "binning_tile",
  "files": [
    "rtl/gudja_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/tile_input.sv",
    "rtl/binning_filter.sv",
    "rtl/record_fifo.sv",
    "rtl/engine_port.sv",
    "rtl/tile_config.sv",
    "rtl/binning_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "reset", "active": "high", "sync": true},
  "bench": {
    "top": "gudja_pd_tb",
    "instance": "dut.tile_7",
    "files": [
      "rtl/reset_control.sv",
      "rtl/frontend_input.sv",
      "rtl/d2d_transmit.sv",
      "rtl/d2d_receive.sv",
      "rtl/local_queue.sv",
      "rtl/ordered_merge.sv",
      "rtl/root_issue.sv",
      "rtl/broadcast_spine.sv",
      "rtl/ahb_slave.sv",
      "rtl/config_crossing.sv",
      "rtl/config_registers.sv",
      "rtl/gudja_pd.sv",
      "tb/engine_model.sv",
      "tb/peer_die.sv",
      "tb/ahb_master.sv",
      "tb/gudja_pd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=power_virus_workload",
      "+test=latency",
      "+test=random_traffic +seed=1",
      "+test=random_traffic +seed=2",
      "+test=core_reset",
      "+test=short_core_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=sequence_errors",
      "+test=region_move",
      "+test=engine_deep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gudja_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/binning_tile/config.mk", "sdc": ["constraints/binning_tile/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
