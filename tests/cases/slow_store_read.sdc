# Store read at a clock it cannot meet
create_clock -name clk -period 40 [get_ports clk]
