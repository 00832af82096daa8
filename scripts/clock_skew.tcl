# Clock skew at one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] routed_corner.tcl]
set_thread_count 4

proc fail {message} {
    global corner
    puts "clock_skew: $corner FAIL, $message"
    exit 1
}

proc limit_from_env {name default} {
    if {![info exists ::env($name)]} {
        return $default
    }
    set value $::env($name)
    if {![string is double -strict $value] || $value <= 0} {
        fail "$name is $value, not a positive number of ps"
    }
    return $value
}

# Pick the corner and the layout
set corner TT
if {[info exists ::env(DDC_CORNER)]} {
    set corner [string toupper $::env(DDC_CORNER)]
}
if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner"
}
set slew_limit_ps [limit_from_env DDC_SLEW_LIMIT 60.0]
# Every clock pin, the SRAMs' included, must stay this far under the limit
set slew_margin_ps 5.0
if {[info exists ::env(DDC_SLEW_MARGIN)]} {
    set slew_margin_ps $::env(DDC_SLEW_MARGIN)
    if {![string is double -strict $slew_margin_ps] || $slew_margin_ps < 0} {
        fail "DDC_SLEW_MARGIN is $slew_margin_ps, not a number of ps of at least 0"
    }
}
set slew_bound_ps [expr {$slew_limit_ps - $slew_margin_ps}]
set port_limit_ps [limit_from_env DDC_PORT_SKEW_LIMIT ""]
if {[catch {check_layout} input_path]} {
    fail $input_path
}
set report_path [check_report $build_dir/checks/clock_skew_$corner.txt]

# Read the layout in mode func with the built tree
puts "clock_skew: $corner, reading $input_path"
if {[catch {read_routed_corner $input_path $corner [file rootname $report_path].spef} source]} {
    fail $source
}
puts "clock_skew: $corner, $source"

# Take 5% of the period as the port register limit
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    fail "the constraints define no clock clk"
}
if {$port_limit_ps eq ""} {
    set port_limit_ps [expr {0.05 * [get_property $clock period]}]
}

# Collect the register clock pins
# A clock pin's arrival is the mean of its early and late arrival of the
# rising edge, both with the OCV derates of the constraints.
set flop_pins {}
set sram_pins {}
set register_pin {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [get_cells -of_objects $pin]
    dict set register_pin [get_full_name $instance] $name
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend unclocked $name
        continue
    }
    dict set arrival $name [expr {($early + $late) / 2.0}]
    dict set slew $name [get_property $pin slew_max]
    if {[get_property $instance ref_name] in $sram_masters} {
        lappend sram_pins $name
    } else {
        lappend flop_pins $name
    }
}
puts "clock_skew: $corner, [llength $flop_pins] flip-flop and [llength $sram_pins] SRAM clock pins"
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins have no clock arrival, first [lindex $unclocked 0]"
}
if {[llength $flop_pins] == 0} {
    fail "no flip-flop clock pins found"
}

# Measure the insertion delay and the global skew
set flop_arrivals [lmap name $flop_pins { dict get $arrival $name }]
set earliest [tcl::mathfunc::min {*}$flop_arrivals]
set latest [tcl::mathfunc::max {*}$flop_arrivals]
set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "clock_skew: %s insertion delay min %.1f, mean %.1f, max %.1f ps, global skew %.1f ps" \
    $corner $earliest $mean $latest [expr {$latest - $earliest}]]
set by_arrival [lsort -real -index 1 [lmap name $flop_pins { list $name [dict get $arrival $name] }]]
puts [format "clock_skew: %s   earliest %s at %.1f ps" $corner {*}[lindex $by_arrival 0]]
puts [format "clock_skew: %s   latest %s at %.1f ps" $corner {*}[lindex $by_arrival end]]
if {[llength $sram_pins] > 0} {
    set sram_arrivals [lmap name $sram_pins { dict get $arrival $name }]
    puts [format "clock_skew: %s SRAM clock pins from %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
}

# Measure the clock pin slew
set all_pins [concat $flop_pins $sram_pins]
set by_slew [lsort -real -decreasing -index 1 [lmap name $all_pins { list $name [dict get $slew $name] }]]
set slew_over 0
foreach entry $by_slew {
    if {[lindex $entry 1] <= $slew_bound_ps} {
        break
    }
    incr slew_over
}
puts [format "clock_skew: %s clock pin slew max %.1f ps, %d of %d pins over %.1f ps, the %.1f ps limit less %.1f ps (judged at TT)" \
    $corner [lindex $by_slew 0 1] $slew_over [llength $all_pins] $slew_bound_ps $slew_limit_ps $slew_margin_ps]
if {[llength $sram_pins] > 0} {
    set sram_slews [lsort -real -decreasing -index 1 [lmap name $sram_pins { list $name [dict get $slew $name] }]]
    puts [format "clock_skew: %s SRAM clock pin slew max %.1f ps at %s" $corner [lindex $sram_slews 0 1] [lindex $sram_slews 0 0]]
}
foreach entry [lrange $by_slew 0 [expr {max(3, $slew_over) - 1}]] {
    puts [format "clock_skew: %s   slew %.1f ps at %s" $corner [lindex $entry 1] [lindex $entry 0]]
}

# Find the port registers
# These are the first registers behind every data input and the last ones
# before every output. An input held by case analysis (scan_en in mode func)
# reaches none.
proc port_group {port} {
    foreach prefix {s_capt s_capr s_ref m_flag sts} {
        if {[string match ${prefix}_* $port]} {
            return $prefix
        }
    }
    return other
}

set groups_of {}
set side_count {input 0 output 0}
set unreached {}
set strays {}
foreach side {input output} {
    if {$side eq "input"} {
        set ports [all_inputs -no_clocks]
    } else {
        set ports [all_outputs]
    }
    foreach port $ports {
        set port_name [get_full_name $port]
        if {$side eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        set found 0
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set instance [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $register_pin $instance]} {
                lappend strays [get_full_name $pin]
                continue
            }
            set name [dict get $register_pin $instance]
            if {![dict exists $groups_of $name]} {
                dict incr side_count $side
            }
            set group [port_group $port_name]
            if {![dict exists $groups_of $name] || $group ni [dict get $groups_of $name]} {
                dict lappend groups_of $name $group
            }
            incr found
        }
        if {$found == 0} {
            lappend unreached $port_name
        }
    }
}
set port_pins [dict keys $groups_of]
puts "clock_skew: $corner, [llength $port_pins] port registers,\
    [dict get $side_count input] behind inputs and [dict get $side_count output] before outputs"
if {[llength $unreached] > 0} {
    puts "clock_skew: $corner   ports without a register: [lsort $unreached]"
}
if {[llength $strays] > 0} {
    puts "clock_skew: $corner   [llength $strays] port path ends that are not registers, first [lindex $strays 0]"
}
if {[llength $port_pins] == 0} {
    fail "no port registers found"
}

# Compare the port registers with the mean arrival, by port group
puts [format "clock_skew: %s   %-8s %9s %10s %10s %10s" $corner group registers "earliest" "latest" "deviation"]
set over 0
foreach group {s_capt s_capr s_ref m_flag sts other all} {
    set members {}
    foreach name $port_pins {
        if {$group eq "all" || $group in [dict get $groups_of $name]} {
            lappend members $name
        }
    }
    if {[llength $members] == 0} {
        continue
    }
    set arrivals [lmap name $members { dict get $arrival $name }]
    set deviation [tcl::mathfunc::max {*}[lmap value $arrivals { expr {abs($value - $mean)} }]]
    puts [format "clock_skew: %s   %-8s %9d %7.1f ps %7.1f ps %7.1f ps" $corner $group [llength $members] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $deviation]
}
set by_deviation [lsort -real -decreasing -index 1 \
    [lmap name $port_pins { list $name [expr {abs([dict get $arrival $name] - $mean)}] }]]
foreach entry $by_deviation {
    if {[lindex $entry 1] > $port_limit_ps} {
        incr over
    }
}
set worst_deviation [lindex $by_deviation 0 1]
foreach entry [lrange $by_deviation 0 4] {
    set name [lindex $entry 0]
    puts [format "clock_skew: %s   %+.1f ps at %s (%.1f ps, %s)" $corner \
        [expr {[dict get $arrival $name] - $mean}] $name [dict get $arrival $name] [join [dict get $groups_of $name] ,]]
}
puts [format "clock_skew: %s port register skew %.1f ps from the mean, %d of %d over %.1f ps" \
    $corner $worst_deviation $over [llength $port_pins] $port_limit_ps]

# Write every clock pin
set report [open $report_path w]
puts $report "# Written by scripts/clock_skew.tcl: corner $corner, mean arrival [format %.2f $mean] ps"
puts $report "# clock pin, arrival ps, slew ps, port groups"
foreach name $all_pins {
    set groups -
    if {[dict exists $groups_of $name]} {
        set groups [join [dict get $groups_of $name] ,]
    }
    puts $report [format "%s %.2f %.2f %s" $name [dict get $arrival $name] [dict get $slew $name] $groups]
}
close $report
puts "clock_skew: $corner, pin list in $report_path"

# Judge
set failures {}
if {$over > 0} {
    lappend failures [format "%d port registers more than %.1f ps from the mean clock arrival" $over $port_limit_ps]
}
if {$corner eq "TT" && $slew_over > 0} {
    lappend failures [format "%d clock pins over %.1f ps of slew" $slew_over $slew_bound_ps]
}
if {[llength $failures] > 0} {
    fail [join $failures ", "]
}
puts "clock_skew: $corner PASS"
