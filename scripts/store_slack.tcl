# Window store read-port slack
# Run in the router with DDC_INPUT set to a stage database or DEF. DDC_CLOCK_TREE=1
# times it with propagated clocks, DDC_SPEF reads extracted parasitics, and
# DDC_SDC names other constraints.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set path $::env(DDC_INPUT)
if {![file exists $path]} {
    puts "store_slack: FAIL, no file $path"
    exit 1
}

# Read the design at SS
if {[info exists ::env(DDC_CLOCK_TREE)] && $::env(DDC_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_layout $path
read_libraries ss
if {[info exists ::env(DDC_SDC)]} {
    set sdc_file $::env(DDC_SDC)
}
read_constraints
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(DDC_SPEF)]} {
    read_spef $::env(DDC_SPEF)
} else {
    estimate_parasitics -placement
}

# Find the select registers and the lane input registers
set selects {}
foreach pattern $store_select_patterns {
    lappend selects {*}[get_cells -quiet $pattern]
}
set lane_inputs [get_cells -quiet $lane_input_pattern]
puts "store_slack: [llength $selects] select registers, [llength $lane_inputs] lane input registers"
if {[llength $selects] == 0 || [llength $lane_inputs] == 0} {
    puts "store_slack: FAIL, the store's select registers or the lanes' input registers were not found"
    exit 1
}

# Time the read paths
file mkdir $build_dir/checks
set report $build_dir/checks/store_slack.txt
report_checks -path_delay max -from $selects -to $lane_inputs -group_path_count 3 -fields {fanout cap slew} > $report
set paths [find_timing_paths -path_delay max -from $selects -to $lane_inputs -group_path_count 1]
if {[llength $paths] == 0} {
    puts "store_slack: FAIL, no timed path from the selects to the lane inputs"
    exit 1
}
set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
set end [get_full_name [[lindex $paths 0] pin]]
puts [format "store_slack: worst read-port slack %.1f ps at %s (paths in %s)" $worst $end $report]
if {$worst < 0} {
    puts "store_slack: FAIL, the one-cycle store read misses"
    exit 1
}
puts "store_slack: PASS"
