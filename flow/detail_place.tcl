# Detailed placement of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage detail_place
open_stage spares ss

# Legalize
detailed_placement
estimate_parasitics -placement

# Buffer the ports
# Every port that switches gets its own buffer, so that outside loads and
# drivers meet one known cell.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en, which reaches every flop.
repair_design
detailed_placement
estimate_parasitics -placement
report_stage_timing ${stage}_design

# Repair setup
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
connect_supplies
check_placement
estimate_parasitics -placement
run_hook repaired

# Report
report_stage_timing $stage
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage/electrical.txt

save_stage $stage
