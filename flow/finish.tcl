# Finish of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage finish
set ::clock_tree_built 1
open_stage trim {ss ff}
set_propagated_clock [all_clocks]
file mkdir $build_dir/$stage

# Fill the rows
filler_placement $fill_cells
connect_supplies
check_placement

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the netlist and the parasitics
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/$stage/$design.v
extract_wires $stage
report_stage_timing $stage

save_stage $stage

# Merge the GDS
# KLayout streams the DEF with the kit's layer map and takes each cell's drawn
# layout. The SRAM macros have no drawn layout in the kit and stay abstract.
set lef_files [concat [list $tech_lef] $cell_lefs $sram_lefs]
exec klayout -zz -rd def_file=$build_dir/$stage/$design.def -rd gds_file=$build_dir/$stage/$design.gds \
    -rd tech_file=$klayout_tech -rd lef_files=[join $lef_files] -rd cell_gds=[join $cell_gds] \
    -rd allow_empty=$gds_allow_empty -r $flow_dir/merge_gds.py >@ stdout 2>@ stderr
