# Vt trim of ddc_slice on OpenROAD's extraction
# The last changes of the layout are Vt swaps, judged on the wires that
# flow/open_extract.tcl extracted from the ECO stage's layout. A cell and its
# twin of another Vt have the same footprint and pins in the kit (only the
# implant layers differ), so a swap needs no new wire and leaves that
# extraction valid. The stage runs in sessions of one corner, as sign-off
# times them, since the port budgets take their reference register in each
# session (read_wires in common.tcl):
#   DDC_TRIM_STEP=setup, at SS: first, from the ECO stage, a leaf buffer of
#     port registers later than trim_port_spread gets its faster twin; then
#     each path under trim_setup_target ps, and
#     each window store read under trim_store_target, gets faster twins:
#     RVT to LVT first, from the flip-flops at either end, then LVT to SLVT,
#     cell by cell. Flip-flops climb trim_flop_ladder. The swaps are listed
#     in trim_setup/swaps.txt.
#   DDC_TRIM_STEP=hold, at FF: a swap that leaves a hold end through the cell
#     under trim_hold_floor ps goes back, one Vt at a time.
#   The Makefile runs setup and hold twice: the second setup step, with
#   DDC_TRIM_FROM=trim, starts from the first round's result and leaves the
#   cells that were taken back as they are.
#   DDC_TRIM_STEP=report, at SS: the stage's timing report, and slack.tcl
#     with setup at SS and the worse hold of SS and FF.
# Hold is not mended here: that needs new cells and wires, which the ECO
# stage gives.

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
set step $::env(DDC_TRIM_STEP)
if {$step ni {setup hold report}} {
    error "trim: DDC_TRIM_STEP is $step, not setup, hold or report"
}
set spef $build_dir/trim/${design}_open.spef
if {![file exists $spef]} {
    error "trim: no parasitics $spef; flow/open_extract.tcl writes them"
}
if {$step eq "setup"} {
    # The first round starts from the ECO stage, the second from the trim
    # that the first round's hold step wrote
    set stage trim_setup
    set from_stage [expr {[info exists ::env(DDC_TRIM_FROM)] ? $::env(DDC_TRIM_FROM) : "eco"}]
    if {$from_stage ni {eco trim}} {
        error "trim: DDC_TRIM_FROM is $from_stage, not eco or trim"
    }
    open_stage $from_stage ss
    set frozen {}
    if {$from_stage eq "eco"} {
        file delete $build_dir/trim/taken_back.txt
    } elseif {[file exists $build_dir/trim/taken_back.txt]} {
        set channel [open $build_dir/trim/taken_back.txt]
        foreach line [split [string trim [read $channel]] \n] {
            if {$line ne ""} {
                lappend frozen [lindex $line 0]
            }
        }
        close $channel
    }
    puts "trim: setup from $from_stage, [llength $frozen] cells left as the hold step took them back"
} elseif {$step eq "hold"} {
    set stage trim
    open_stage trim_setup ff
} else {
    set stage trim
    open_stage trim ss
}
file mkdir $build_dir/$stage
read_wires $spef
if {$step eq "report"} {
    source $build_dir/trim_hold/slack.tcl
    set hold_ff_ps $hold_wns_ps
    report_stage_timing trim
    source $build_dir/trim/slack.tcl
    set figures [open $build_dir/trim/slack.tcl w]
    puts $figures "set setup_wns_ps $setup_wns_ps"
    puts $figures "set setup_tns_ps $setup_tns_ps"
    puts $figures "set hold_wns_ps [expr {min($hold_wns_ps, $hold_ff_ps)}]"
    close $figures
    puts "trim: setup WNS $setup_wns_ps ps at SS, hold WNS $hold_wns_ps ps at SS and $hold_ff_ps ps at FF"
    exit 0
}
report_stage_timing ${stage}_before

# The faster twin of a cell, or "" where there is none that the flow uses
proc faster_twin {master} {
    global dont_use_cells trim_flop_ladder
    set rung [lsearch -exact $trim_flop_ladder $master]
    if {$rung >= 0} {
        return [lindex $trim_flop_ladder [expr {$rung + 1}]]
    }
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
        return ""
    }
    set next [dict get {R L L SL SL ""} $vt]
    if {$next eq ""} {
        return ""
    }
    set twin $base$next
    foreach pattern $dont_use_cells {
        if {[string match $pattern $twin]} {
            return ""
        }
    }
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
        return ""
    }
    return $twin
}

# The instances of a path from its launching register to its end, in order
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
    }
    return $cells
}

# The worst hold slack at FF of the paths through a cell
proc hold_through {name} {
    set sinks [clock_sinks $name]
    if {[llength $sinks] > 0} {
        # A clock buffer: the hold of its registers' data pins
        set worst ""
        foreach sink $sinks {
            set slack [hold_through $sink]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        return $worst
    }
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# The registers that a cell clocks
proc clock_sinks {name} {
    set sinks {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $load lib_pin_name] eq "CLK"} {
                lappend sinks [get_full_name [get_cells -of_objects $load]]
            }
        }
    }
    return $sinks
}

# A register's clock arrival, midway between early and late
proc clock_arrival {register} {
    set pin [get_pins $register/CLK]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}

# Swap the cells of one path until it meets its target
# Registers come first: their RVT twins were given by the ECO stage on the
# router's extraction. Then the other cells, RVT to LVT before LVT to SLVT.
# Returns the number of swaps kept.
set swapped {}
proc trim_path {path target paths_args} {
    set end_pin [get_property $path endpoint]
    set cells [path_cells $path]
    set registers {}
    set others {}
    foreach name $cells {
        set cell [get_cells $name]
        if {[string match SDF* [get_property $cell ref_name]]} {
            lappend registers $name
        } else {
            lappend others $name
        }
    }
    set kept 0
    foreach step {R L} {
        foreach name [concat $registers $others] {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            if {![string match *_ASAP7_75t_$step $master] || [string match spare_g* $name]
                    || $name in $::frozen} {
                continue
            }
            set twin [faster_twin $master]
            if {$twin eq ""} {
                continue
            }
            replace_cell $cell $twin
            lappend ::swapped [list $name $master $twin]
            incr kept
            set slack [get_property [lindex [find_timing_paths -path_delay max -to $end_pin {*}$paths_args] 0] slack]
            if {$slack >= $target} {
                return $kept
            }
        }
    }
    return $kept
}

# The paths under a target, worst first
proc short_paths {target args} {
    return [find_timing_paths -path_delay max -group_path_count $::trim_path_count -endpoint_path_count 1 \
        -slack_max $target {*}$args]
}

if {$step eq "hold"} {
    # Take back the swaps that cost hold at FF
    # A cell's masters are walked back one Vt at a time while its hold stays
    # under the floor. A port register keeps a short hold of its own, swapped
    # or not, so a step goes back only where it gains hold. The cells taken
    # back are listed in trim/taken_back.txt, and the next setup step leaves
    # them as they are.
    set channel [open $build_dir/trim_setup/swaps.txt]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set masters [dict create]
    foreach line $lines {
        if {[string match #* $line] || $line eq ""} {
            continue
        }
        lassign $line name from to
        if {![dict exists $masters $name]} {
            dict set masters $name [list $from]
        }
        dict lappend masters $name $to
    }
    set kept 0
    set taken_back {}
    dict for {name ladder} $masters {
        set cell [get_cells $name]
        set rung [expr {[llength $ladder] - 1}]
        set hold [hold_through $name]
        while {$rung > 0 && $hold ne "" && $hold < $trim_hold_floor} {
            replace_cell $cell [lindex $ladder [expr {$rung - 1}]]
            set before [hold_through $name]
            if {$before eq "" || $before <= $hold} {
                replace_cell $cell [lindex $ladder $rung]
                break
            }
            incr rung -1
            set hold $before
        }
        if {$rung < [llength $ladder] - 1} {
            lappend taken_back [list $name [lindex $ladder $rung]]
        }
        if {$rung > 0} {
            incr kept
        }
    }
    set channel [open $build_dir/trim/taken_back.txt a]
    foreach entry $taken_back {
        puts $channel $entry
    }
    close $channel
    set taken_back [lmap entry $taken_back { lindex $entry 0 }]
    puts "trim: $kept swapped cells kept, [llength $taken_back] stepped back for hold under $trim_hold_floor ps at FF[expr {[llength $taken_back] ? ": [join $taken_back {, }]" : ""}]"
    puts "trim: hold WNS [format %.1f [sta::worst_slack -min]] ps at FF"
    report_stage_timing trim_hold
    save_stage $stage
    exit 0
}

# The port registers' spread
# The specification keeps each port register within 15 ps of the mean clock
# arrival (Margins). Where port registers arrive more than trim_port_spread
# ps after the mean at SS, their leaf buffer gets its faster twin; the setup
# rounds below then mend what that costs, and the hold step checks the
# leaf's registers. On run 85 sign-off read 15.03 ps at SS, all on one leaf
# of lane 0's tree.
if {$from_stage eq "eco"} {
    set arrivals {}
    foreach cell [get_cells -filter "ref_name =~ SDF*"] {
        set arrival [clock_arrival [get_full_name $cell]]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set port_registers [dict create]
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in {clk scan_en}} {
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set cell [get_cells -of_objects $pin]
            if {[string match SDF* [get_property $cell ref_name]]} {
                dict set port_registers [get_full_name $cell] 1
            }
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [string match SDF* [get_property $cell ref_name]]} {
                dict set port_registers [get_full_name $cell] 1
            }
        }
    }
    proc worst_spread {registers mean} {
        set worst 0.0
        set where ""
        foreach register $registers {
            set arrival [clock_arrival $register]
            if {$arrival ne "" && abs($arrival - $mean) > $worst} {
                set worst [expr {abs($arrival - $mean)}]
                set where $register
            }
        }
        return [list $worst $where]
    }
    lassign [worst_spread [dict keys $port_registers] $mean] before where
    set leaves [dict create]
    foreach register [dict keys $port_registers] {
        set arrival [clock_arrival $register]
        if {$arrival ne "" && $arrival - $mean > $trim_port_spread} {
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $register/CLK]] -filter "direction == output"]
            dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    foreach leaf [dict keys $leaves] {
        set cell [get_cells $leaf]
        set master [get_property $cell ref_name]
        set twin [faster_twin $master]
        if {$twin ne ""} {
            replace_cell $cell $twin
            lappend swapped [list $leaf $master $twin]
        }
    }
    lassign [worst_spread [dict keys $port_registers] $mean] after where_after
    puts [format "trim: %d port registers, mean clock arrival %.1f ps at SS, worst spread %.2f ps (%s); %d leaf buffers swapped, then %.2f ps (%s)" \
        [dict size $port_registers] $mean $before $where [dict size $leaves] $after $where_after]
}

# The window store reads: from the store's selects and rows to the lanes
set ends [store_read_ends]
set store_from [concat [dict get $ends selects] [dict get $ends rows]]
set store_to [dict get $ends lane_inputs]
if {[llength [dict get $ends selects]] == 0 || [llength $store_to] == 0} {
    error "trim: the window store's registers or the lanes' input registers were not found"
}

set slvt_start [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]]
foreach {label target paths_args} [list \
        setup $trim_setup_target {} \
        store $trim_store_target [list -from $store_from -to $store_to]] {
    for {set round 0} {$round < $trim_rounds} {incr round} {
        set paths [short_paths $target {*}$paths_args]
        if {[llength $paths] == 0} {
            break
        }
        set round_swaps 0
        foreach path $paths {
            set end_pin [get_property $path endpoint]
            set now [lindex [find_timing_paths -path_delay max -to $end_pin {*}$paths_args] 0]
            if {$now eq "" || [get_property $now slack] >= $target} {
                continue
            }
            incr round_swaps [trim_path $now $target $paths_args]
        }
        puts "trim: $label round $round, [llength $paths] paths under $target ps, $round_swaps swaps"
        if {$round_swaps == 0} {
            break
        }
    }
    set left [short_paths $target {*}$paths_args]
    puts "trim: $label, [llength $left] paths still under $target ps"
}

set channel [open $build_dir/$stage/swaps.txt w]
puts $channel "# instance, master before, master after"
foreach swap $swapped {
    puts $channel $swap
}
close $channel
set slvt_end [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"]]
set flops [llength [lsearch -all -glob -index 1 $swapped SDFHx1_*]]
puts "trim: [llength $swapped] swaps, $flops of them flip-flops, SLVT cells $slvt_start -> $slvt_end"
puts "trim: setup WNS [format %.1f [sta::worst_slack -max]] ps at SS"
report_stage_timing $stage
save_stage $stage
