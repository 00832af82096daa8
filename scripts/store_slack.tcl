# Window store read-port slack

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] routed_corner.tcl]
set_thread_count 4

proc fail {message} {
    puts "store_slack: FAIL, $message"
    exit 1
}

# Pick the layout
if {[catch {check_layout} path]} {
    fail $path
}
set report [check_report $build_dir/checks/store_slack.txt]

# Read the design at SS in mode func with the built tree
puts "store_slack: reading $path"
if {[catch {read_routed_func $path ss [file rootname $report].spef} source]} {
    fail $source
}
puts "store_slack: $source"

# Find the store registers and the lane input registers
# (store_read_ends in flow/common.tcl)
set ends [store_read_ends]
set selects [dict get $ends selects]
set rows [dict get $ends rows]
set lane_inputs [dict get $ends lane_inputs]
puts "store_slack: [llength $selects] select registers, [llength $rows] store row registers,\
    [llength $lane_inputs] lane input registers"
if {[llength $selects] == 0 || [llength $lane_inputs] == 0} {
    fail "the store's select registers or the lanes' input registers were not found"
}

# Time the read paths
proc worst_path {from to} {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

set select_worst [worst_path $selects $lane_inputs]
if {[llength $select_worst] == 0} {
    fail "no timed path from the selects to the lane inputs"
}
set worst $select_worst
if {[llength $rows] > 0} {
    set row_worst [worst_path $rows $lane_inputs]
    if {[llength $row_worst] == 0} {
        fail "no timed path from the store rows to the lane inputs"
    }
    puts [format "store_slack: from the store rows %.1f ps, %s to %s" {*}$row_worst]
    if {[lindex $row_worst 0] < [lindex $worst 0]} {
        set worst $row_worst
    }
}
puts [format "store_slack: from the selects %.1f ps, %s to %s" {*}$select_worst]

# Report the worst paths
report_checks -path_delay max -from [concat $selects $rows] -to $lane_inputs -group_path_count 3 \
    -format full_clock_expanded -fields {fanout cap slew} > $report
lassign $worst slack start end
puts [format "store_slack: worst read-port slack %.1f ps at SS, from %s to %s (paths in %s)" $slack $start $end $report]
if {$slack < 0} {
    fail "the one-cycle store read misses"
}
# The specification's margin for the store read (Margins)
set store_read_goal_ps 40.0
if {$slack < $store_read_goal_ps} {
    fail [format "the read keeps %.1f ps, under the specification's margin of %.1f ps" $slack $store_read_goal_ps]
}
puts "store_slack: PASS"
