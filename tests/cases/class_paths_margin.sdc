# Bad input of scripts/class_paths.tcl: the project's constraints with 100 ps of setup uncertainty
source constraints/ddc_slice.sdc
set_clock_uncertainty -setup 100 [get_clocks clk]
