{
  "top": "ddc_slice",
  "files": [
    "rtl/ddc_slice.v",
    "rtl/ddc_reset_fanout.v",
    "rtl/ddc_frame_control.v",
    "rtl/ddc_config_decoder.v",
    "rtl/ddc_capture_buffer.v",
    "rtl/ddc_reference_buffer.v",
    "rtl/ddc_context_delay.v",
    "rtl/ddc_class_table.v",
    "rtl/ddc_window_store.v",
    "rtl/ddc_align_lane.v",
    "rtl/ddc_filter_lane.v",
    "rtl/ddc_compare_lane.v",
    "rtl/ddc_sram_256x128.v",
    "rtl/ddc_sram_256x32.v",
    "rtl/ddc_sram_64x256.v",
    "rtl/ddc_clock_gate.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.6667, "target_ns": 0.6667}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ddc_slice_tb",
    "files": ["tb/ddc_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=row_edges",
      "+test=settings",
      "+test=gaps",
      "+test=swath_end",
      "+test=config",
      "+test=protocol",
      "+test=reset_mid",
      "+test=reset_sweep",
      "+test=class_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/ddc_slice.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["LALP: uma linguagem para exploração do paralelismo de loops em computação reconfigurável, sections 5.1 and 6.4"]}
}
