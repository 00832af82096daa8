# Output register behind eight clock buffers
create_clock -name clk -period 666.7 [get_ports clk]
set_input_delay -clock clk 0 [get_ports s_capt_tdata[0]]
set_output_delay -clock clk 0 [get_ports m_flag_tdata[0]]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
