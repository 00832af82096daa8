# Store read that meets the clock by less than the 40 ps margin
create_clock -name clk -period 134 [get_ports clk]
