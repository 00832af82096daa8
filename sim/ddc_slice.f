sim/fakeram_256x128.v
sim/fakeram7_256x32.v
sim/fakeram7_64x256.v
sim/ICGx2_ASAP7_75t_L.v
rtl/ddc_sram_256x128.v
rtl/ddc_sram_256x32.v
rtl/ddc_sram_64x256.v
rtl/ddc_clock_gate.v
rtl/ddc_reset_fanout.v
rtl/ddc_capture_buffer.v
rtl/ddc_reference_buffer.v
rtl/ddc_window_store.v
rtl/ddc_context_delay.v
rtl/ddc_class_table.v
rtl/ddc_config_decoder.v
rtl/ddc_frame_control.v
rtl/ddc_align_lane.v
rtl/ddc_filter_lane.v
rtl/ddc_compare_lane.v
rtl/ddc_slice.v
