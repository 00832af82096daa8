# SRAM path slack at one corner and mode
#
# Times the routed layout and reports, for each SRAM kind, the worst setup and
# hold slack of the paths that start at an SRAM output and of the paths that
# end at an SRAM input ("to"), and of the latter by the address, data and
# control (write and chip enable) pins.
#
# Environment: DDC_CORNER (SS, TT, FF), DDC_MODE (func, shift), DDC_INPUT
# (layout), DDC_REPORT (report file). With DDC_SRAM_FACTORS = "LATE EARLY" the
# timing is done twice: first with the constraints as they are, then with the
# SRAM cell delays derated by LATE and EARLY and their setup and hold checks
# by LATE, the bound of every corner. Rows carry "constraints" or "factors".
# Fails when a kind has no path, or a slack can't be read; slack itself is
# reported, not judged, since sign-off judges it.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] routed_corner.tcl]
set_thread_count 4

proc fail {message} {
    global corner mode
    puts "sram_paths: $mode $corner FAIL, $message"
    exit 1
}

set corner SS
if {[info exists ::env(DDC_CORNER)]} {
    set corner [string toupper $::env(DDC_CORNER)]
}
set mode func
if {[info exists ::env(DDC_MODE)]} {
    set mode $::env(DDC_MODE)
}
if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
if {[catch {check_layout} input_path]} {
    fail $input_path
}
set report_path [check_report $build_dir/sram_paths/sram_paths_${mode}_$corner.txt]
set factors {}
if {[info exists ::env(DDC_SRAM_FACTORS)] && $::env(DDC_SRAM_FACTORS) ne ""} {
    set factors $::env(DDC_SRAM_FACTORS)
    if {[llength $factors] != 2 || ![string is double -strict [lindex $factors 0]] \
            || ![string is double -strict [lindex $factors 1]]} {
        fail "DDC_SRAM_FACTORS is '$factors', not a late and an early factor"
    }
}

puts "sram_paths: $mode $corner, reading $input_path"
if {[catch {read_routed_corner $input_path $corner [file rootname $report_path].spef $mode} source]} {
    fail $source
}
puts "sram_paths: $mode $corner, $source"

# SRAM instances by kind
set kinds {}
foreach master $sram_masters {
    set instances [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $instances] == 0} {
        continue
    }
    dict set kinds $master $instances
}
if {[dict size $kinds] == 0} {
    fail "no SRAM instance"
}

# Worst path of a set, as slack, start and end, or "none"
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return none
    }
    return [list [format %.1f $slack] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

set missing {}
set out [open $report_path w]
puts $out "# mode corner derates kind direction check slack_ps startpoint endpoint"
proc time_kinds {label} {
    global kinds mode corner out
    dict for {master instances} $kinds {
        set inputs [get_pins -of_objects $instances -filter "direction == input"]
        set groups [dict create to {} address {} data {} control {}]
        foreach pin $inputs {
            set name [get_property $pin lib_pin_name]
            if {$name eq "clk"} {
                continue
            }
            dict lappend groups to $pin
            if {[string match addr_in* $name]} {
                dict lappend groups address $pin
            } elseif {[string match wd_in* $name]} {
                dict lappend groups data $pin
            } else {
                dict lappend groups control $pin
            }
        }
        foreach check {setup hold} delay {max min} {
            foreach direction {from to address data control} {
                if {$direction eq "from"} {
                    set result [worst $delay -from $instances]
                } elseif {[llength [dict get $groups $direction]] == 0} {
                    set result none
                } else {
                    set result [worst $delay -to [dict get $groups $direction]]
                }
                if {$result eq "none"} {
                    # Shift mode times only the chains and the SRAM enables;
                    # in mode func every kind has paths both ways.
                    if {$mode eq "func"} {
                        lappend ::missing "$master $direction $check"
                    }
                    set line [format "%s %s %s %s %s %s none" $mode $corner $label $master $direction $check]
                } else {
                    set line [format "%s %s %s %s %s %s %s %s %s" $mode $corner $label $master $direction $check {*}$result]
                }
                puts $out $line
                puts "sram_paths: $line"
            }
        }
    }
}

time_kinds constraints
if {$factors ne ""} {
    lassign $factors late early
    set sram_cells [get_lib_cells [lmap master [dict keys $kinds] { string cat */ $master }]]
    set_timing_derate -cell_delay -late $late $sram_cells
    set_timing_derate -cell_delay -early $early $sram_cells
    set_timing_derate -cell_check -late $late $sram_cells
    set_timing_derate -cell_check -early $late $sram_cells
    time_kinds factors
}
close $out
if {[llength $missing] > 0} {
    fail "no timed path for [join $missing {, }]"
}
puts "sram_paths: $mode $corner PASS, report $report_path"
