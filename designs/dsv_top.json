{
  "top": "dsv_top",
  "files": [
    "rtl/dsv_pkg.sv",
    "rtl/dsv_clock_gate.sv",
    "rtl/dsv_reset_sync.sv",
    "rtl/dsv_sram.sv",
    "rtl/dsv_tile_vertical.sv",
    "rtl/dsv_tile_window.sv",
    "rtl/dsv_tile_horizontal.sv",
    "rtl/dsv_tile_compare.sv",
    "rtl/dsv_tile_config.sv",
    "rtl/dsv_tile.sv",
    "rtl/dsv_shot_decoder.sv",
    "rtl/dsv_rasterizer.sv",
    "rtl/dsv_target_writer.sv",
    "rtl/dsv_buffer_ctrl.sv",
    "rtl/dsv_reader.sv",
    "rtl/dsv_distribution.sv",
    "rtl/dsv_flag_reduce.sv",
    "rtl/dsv_defl_pipe.sv",
    "rtl/dsv_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dsv_tb",
    "files": ["tb/dsv_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=malformed",
      "+test=edges",
      "+test=stalls +seed=1",
      "+test=buffers",
      "+test=stripes",
      "+test=reset +seed=2",
      "+test=random +seed=3",
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dsv_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "dsv_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/dsv_top/setup.tcl", "sdc": ["constraints/dsv_top.sdc"]},
  "goal": {"figure": "bench_segment_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
