{
  "top": "vtb_top",
  "files": [
    "rtl/vtb_layout_pkg.sv",
    "rtl/vtb_network_table_pkg.sv",
    "rtl/vtb_pkg.sv",
    "rtl/vtb_tile_pkg.sv",
    "rtl/vtb_aligner.sv",
    "rtl/vtb_beat_queue.sv",
    "rtl/vtb_bist.sv",
    "rtl/vtb_byte_rotator.sv",
    "rtl/vtb_clock_gate.sv",
    "rtl/vtb_clock_mux.sv",
    "rtl/vtb_control.sv",
    "rtl/vtb_dispatcher.sv",
    "rtl/vtb_load_ingress.sv",
    "rtl/vtb_lockup.sv",
    "rtl/vtb_network.sv",
    "rtl/vtb_north_port.sv",
    "rtl/vtb_op_decode.sv",
    "rtl/vtb_op_queue.sv",
    "rtl/vtb_register_port.sv",
    "rtl/vtb_register_side.sv",
    "rtl/vtb_reset_copy.sv",
    "rtl/vtb_reset_sync.sv",
    "rtl/vtb_scan_clock.sv",
    "rtl/vtb_scan_enable.sv",
    "rtl/vtb_set_control.sv",
    "rtl/vtb_settings.sv",
    "rtl/vtb_staging_bank.sv",
    "rtl/vtb_staging_ram.sv",
    "rtl/vtb_sync.sv",
    "rtl/vtb_tile.sv",
    "rtl/vtb_top.sv",
    "rtl/vtb_transpose_buffer.sv",
    "rtl/vtb_wrap_register.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vtb_tb",
    "files": [
      "tb/vtb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=order",
      "+test=merge",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=bist",
      "+test=shift",
      "+test=fill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    {"name": "fakeregfile_128x64", "model": "tb/fakeregfile_128x64.sv"},
    {"name": "vtb_tile"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vtb_top.mk",
    "sdc": [
      "flow/sdc/vtb_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
