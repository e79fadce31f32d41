{
  "top": "fge_cluster",
  "files": [
    "rtl/fge_schedule_pkg.sv",
    "rtl/fge_clock_gate.sv",
    "rtl/fge_sram_256x64.sv",
    "rtl/fge_tile_queue.sv",
    "rtl/fge_tile_port.sv",
    "rtl/fge_bank_addr.sv",
    "rtl/fge_node_regs.sv",
    "rtl/fge_booth_digits.sv",
    "rtl/fge_carry_save_multiplier.sv",
    "rtl/fge_basis.sv",
    "rtl/fge_mac_column.sv",
    "rtl/fge_stage_regs.sv",
    "rtl/fge_sequencer.sv",
    "rtl/fge_charge_scale.sv",
    "rtl/fge_tile.sv",
    "rtl/fge_reset_pipe.sv",
    "rtl/fge_config_decoder.sv",
    "rtl/fge_row_compressor.sv",
    "rtl/fge_atom_distributor.sv",
    "rtl/fge_grid_broadcast.sv",
    "rtl/fge_force_collector.sv",
    "rtl/fge_cluster.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fge_cluster_tb",
    "files": ["tb/fge_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=backpressure",
      "+test=config",
      "+test=order",
      "+test=range",
      "+test=sign",
      "+test=extremes",
      "+test=reset_min +seed=2",
      "+test=backpressure +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fge_model.py",
  "macros": ["fakeram_256x64", "fge_tile"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
