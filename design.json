{
  "top": "sdfec_top",
  "files": [
    "rtl/common/sdfec_pkg.sv",
    "rtl/tile/sdfec_gf_pkg.sv",
    "rtl/common/sdfec_icg.sv",
    "rtl/common/sdfec_sync2.sv",
    "rtl/common/sdfec_reset_sync.sv",
    "rtl/common/sdfec_sram.sv",
    "rtl/tile/sdfec_argmin.sv",
    "rtl/tile/sdfec_bch2.sv",
    "rtl/tile/sdfec_chase.sv",
    "rtl/tile/sdfec_extrinsic.sv",
    "rtl/tile/sdfec_row_store.sv",
    "rtl/tile/sdfec_search.sv",
    "rtl/tile/sdfec_select.sv",
    "rtl/tile/sdfec_tile_lanes.sv",
    "rtl/tile/sdfec_tile.sv",
    "rtl/top/sdfec_rotator.sv",
    "rtl/top/sdfec_lanes.sv",
    "rtl/top/sdfec_input.sv",
    "rtl/top/sdfec_feeder.sv",
    "rtl/top/sdfec_window.sv",
    "rtl/top/sdfec_scheduler.sv",
    "rtl/top/sdfec_output.sv",
    "rtl/top/sdfec_registers.sv",
    "rtl/top/sdfec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "sdfec_tb",
    "files": ["tb/sdfec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=gapped", "+test=scales", "+test=flush,flush_final", "+test=reset_core,reset_both",
                 "+test=reset_apb", "+test=handshake", "+test=core_reset_apb", "+test=start_clear", "+test=disabled",
                 "+test=counter_snapshot"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdfec_model.py",
  "macros": ["fakeregfile_128x64", "sdfec_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/sdfec_top/config.mk", "sdc": ["flow/sdfec_top/sdfec_top.sdc"]},
  "goal": {"figure": "bench_decoded_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
