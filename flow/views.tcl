# Hand-off views of ddc_slice
# Run once for each corner, with DDC_CORNER set to ss or ff, since a session
# with several corners gives the fast model the slow clock-to-output times.

source [file join [file dirname [file normalize [info script]]] common.tcl]
set corner $::env(DDC_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Read the finished design at one corner
# The constraints come without driving cells, which a timing model would
# count into every arc.
set ::clock_tree_built 1
set ::ddc_sdc_no_driving_cell 1
read_db $build_dir/finish/$design.odb
read_libraries $corner
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/finish/$design.spef

# Write the timing model
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"

# Write the abstract, netlist and constraints once
if {$corner eq "ss"} {
    write_abstract_lef $view_dir/$design.lef
    file copy -force $build_dir/finish/$design.v $view_dir/$design.v
    file copy -force $build_dir/finish/$design.spef $view_dir/$design.spef
    file copy -force $build_dir/finish/$design.gds $view_dir/$design.gds
    write_sdc $view_dir/$design.sdc
    puts "views: wrote $design.lef, .v, .spef, .gds and .sdc"
}
