{
  "top": "rxa_partition",
  "files": [
    "rtl/rxa_pkg.sv",
    "rtl/rxa_clock_gate.sv",
    "rtl/rxa_field_ram.sv",
    "rtl/rxa_xorshift32.sv",
    "rtl/rxa_part_lane.sv",
    "rtl/rxa_part_replicas.sv",
    "rtl/rxa_part_select.sv",
    "rtl/rxa_part_sequencer.sv",
    "rtl/rxa_part_slice_buffer.sv",
    "rtl/rxa_part_temperatures.sv",
    "rtl/rxa_part_tournament.sv",
    "rtl/rxa_part_trial_source.sv",
    "rtl/rxa_part_update.sv",
    "rtl/rxa_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxa_tile_tb",
    "files": [
      "rtl/rxa_ahb_slave.sv",
      "rtl/rxa_arbiter.sv",
      "rtl/rxa_coupling_bank.sv",
      "rtl/rxa_coupling_store.sv",
      "rtl/rxa_exchange.sv",
      "rtl/rxa_reg_bridge.sv",
      "rtl/rxa_registers.sv",
      "rtl/rxa_request_queue.sv",
      "rtl/rxa_reset_sync.sv",
      "rtl/rxa_run_control.sv",
      "rtl/rxa_stream_in.sv",
      "rtl/rxa_stream_out.sv",
      "rtl/rxa_sync.sv",
      "rtl/rxa_tile.sv",
      "rtl/rxa_xbar_stage.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/rxa_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=onestep",
      "+test=exchange",
      "+test=start",
      "+test=stop",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=conflicts",
      "+test=selection"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxa_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxa_partition/config.mk",
    "sdc": [
      "flow/sdc/rxa_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trials_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
