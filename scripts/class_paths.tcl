# Slack of the class registers

# Reads DDC_INPUT (by default the finished database) at DDC_CORNER (SS, TT
# or FF, default SS) in mode func, with DDC_SPEF or an extraction of its own,
# and writes the worst setup and hold slack of the paths into and out of each
# lane's class_s9 bits to DDC_REPORT. Fails when a slack is negative.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] routed_corner.tcl]
set_thread_count 4

proc fail {message} {
    puts "class_paths: FAIL, $message"
    exit 1
}

set corner SS
if {[info exists ::env(DDC_CORNER)]} {
    set corner $::env(DDC_CORNER)
}
if {[catch {check_layout} path]} {
    fail $path
}
set report_path [check_report $build_dir/checks/class_paths_$corner.txt]
puts "class_paths: reading $path at $corner"
if {[catch {read_routed_corner $path $corner [file rootname $report_path].spef} source]} {
    fail $source
}
puts "class_paths: $source"

# Report each class bit
set report [open $report_path w]
puts $report "# Written by scripts/class_paths.tcl from $path at $corner, mode func"
puts $report "# register, setup and hold slack into it, setup and hold slack out of it (ps), D driver"
set found 0
set short 0
foreach lane {0 1 2 3 4 5 6 7} {
    foreach bit {0 1} {
        set pins [get_pins -quiet "lane_slice\\\[$lane\\\].u_filter.class_s9\\\[$bit\\\]\$_DFF_P_/D"]
        if {[llength $pins] != 1} {
            close $report
            fail "no D pin of lane $lane class bit $bit"
        }
        set register [get_cells -of_objects $pins]
        set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min] 0] slack]
        set setup_out [get_property [lindex [find_timing_paths -from $register -path_delay max] 0] slack]
        set hold_out [get_property [lindex [find_timing_paths -from $register -path_delay min] 0] slack]
        set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pins] -filter "direction == output"]]]
        set line [format "lane %d class_s9\[%d\] %7.1f %7.1f %7.1f %7.1f %s" $lane $bit $setup $hold $setup_out $hold_out $driver]
        puts $report $line
        puts "class_paths: $line"
        incr found
        if {min($setup, $hold, $setup_out, $hold_out) < 0} {
            incr short
        }
    }
}
close $report
puts "class_paths: $found registers, report in $report_path"
if {$short > 0} {
    puts "class_paths: $corner FAIL, $short registers with negative slack"
    exit 1
}
puts "class_paths: $corner PASS"
