# Cell use, input slews and loads of the routed design at SS
#
# Writes the inputs of scripts/sram_factors.py:
#   DDC_REPORT        one line a standard cell master: name, instances,
#                     largest input slew (ps), largest load (fF)
#   DDC_REPORT.paths  the worst setup and hold paths at SS in mode func
# SS gives the largest slews of the design, so its range bounds the others.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] routed_corner.tcl]
set_thread_count 4

proc fail {message} {
    puts "cell_ranges: FAIL, $message"
    exit 1
}

if {[catch {check_layout} input_path]} {
    fail $input_path
}
set report_path [check_report $build_dir/sram_factors/cell_ranges.txt]

puts "cell_ranges: reading $input_path"
if {[catch {read_routed_corner $input_path SS [file rootname $report_path].spef} source]} {
    fail $source
}
puts "cell_ranges: $source"

# Largest input slew and load of each master
# Cells without an output (taps, fill, decaps) are left out.
set corner [sta::cmd_scene]
set count {}
set slew_max {}
set load_max {}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        continue
    }
    set pins [get_pins -of_objects $instance]
    if {[llength [get_pins -quiet -of_objects $instance -filter "direction == output"]] == 0} {
        continue
    }
    dict incr count $master
    foreach pin $pins {
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                continue
            }
            if {![dict exists $slew_max $master] || $slew > [dict get $slew_max $master]} {
                dict set slew_max $master $slew
            }
        } elseif {$direction eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0 || $net eq "NULL"} {
                continue
            }
            set load [sta::capacitance_sta_ui [$net capacitance $corner max]]
            if {![dict exists $load_max $master] || $load > [dict get $load_max $master]} {
                dict set load_max $master $load
            }
        }
    }
}
if {[dict size $count] == 0} {
    fail "no standard cell in the layout"
}

set out [open $report_path w]
puts $out "# master instances max_input_slew_ps max_load_ff, routed layout at SS, mode func"
foreach master [lsort [dict keys $count]] {
    set slew 0.0
    set load 0.0
    if {[dict exists $slew_max $master]} {
        set slew [dict get $slew_max $master]
    }
    if {[dict exists $load_max $master]} {
        set load [dict get $load_max $master]
    }
    puts $out [format "%s %d %.2f %.3f" $master [dict get $count $master] $slew $load]
}
close $out
puts "cell_ranges: [dict size $count] masters written to $report_path"

# Worst paths, whose logic cells join the factor set
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -digits 1 > $report_path.paths
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -digits 1 >> $report_path.paths
puts "cell_ranges: worst paths written to $report_path.paths"
puts "cell_ranges: PASS"
