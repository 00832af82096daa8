# Workload power at TT by cell group and by unit

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] power_common.tcl]
set_thread_count 4
interp recursionlimit {} 100000

proc fail {message} {
    puts "power_groups: FAIL, $message"
    exit 1
}

proc say {message} {
    puts "power_groups: $message"
}

# Pick the layout, the activity and the report
power_inputs $build_dir/power_groups/finish/power_groups.txt
foreach variable {DDC_SIGNOFF_MW DDC_TARGET_MW} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""
            && (![string is double -strict $::env($variable)] || $::env($variable) <= 0)} {
        fail "$variable is $::env($variable), not a power in mW"
    }
}
file mkdir [file dirname $report_path]
set started [clock milliseconds]

proc elapsed {} {
    format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Read a layout of any stage at TT in mode func
# A routed layout gets extracted parasitics (or DDC_SPEF), one before routing
# the placement's estimate. The clock is propagated once a tree drives the
# registers, and ideal before, as the flow's own stages time it. Returns a
# description of what was read.
proc read_stage_layout {path scratch_spef} {
    global corner_libs sdc_file rcx_rules
    set ::env(SIGNOFF_MODE) func
    read_layout $path
    set block [ord::get_db_block]
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            incr wired
        }
    }
    set corner_libs(tt) [string map {_SS_ _TT_} $corner_libs(ss)]
    foreach lib $corner_libs(tt) {
        if {![file exists $lib]} {
            error "no Liberty file $lib"
        }
    }
    read_libraries tt

    # A tree has begun when a buffer or an inverter takes clk from its port
    set clock_port [get_ports -quiet clk]
    if {[llength $clock_port] != 1} {
        error "the layout has no port clk"
    }
    set tree 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $clock_port]] {
        set cell [get_property $pin instance]
        set lib_cell [get_property $cell liberty_cell]
        if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
            set tree 1
            break
        }
    }
    set ::clock_tree_built $tree
    if {[info exists ::env(DDC_SDC)]} {
        set sdc_file $::env(DDC_SDC)
    }
    read_constraints
    if {$tree} {
        set_propagated_clock [all_clocks]
        set clocking "propagated clock"
    } else {
        set clocking "ideal clock (no tree)"
    }
    if {[info exists ::env(DDC_SPEF)]} {
        if {![file exists $::env(DDC_SPEF)]} {
            error "no parasitics $::env(DDC_SPEF)"
        }
        read_spef $::env(DDC_SPEF)
        return "$clocking, parasitics from $::env(DDC_SPEF)"
    }
    if {$wired > 0} {
        if {[catch {extract_parasitics -ext_model_file $rcx_rules} message]} {
            error "extraction stopped: $message"
        }
        write_spef $scratch_spef
        read_spef $scratch_spef
        file delete $scratch_spef
        return "$clocking, $wired routed nets, parasitics extracted with [file tail $rcx_rules]"
    }
    if {[catch {estimate_parasitics -placement} message]} {
        error "estimate_parasitics stopped: $message"
    }
    return "$clocking, no routing, parasitics estimated from the placement"
}

# Read the layout
say "reading $input_path at TT in mode func"
if {[catch {read_stage_layout $input_path [file rootname $report_path].spef} source]} {
    fail $source
}
say "$source ([elapsed])"
set block [ord::get_db_block]
set corner [sta::cmd_corner]

# Sort every instance into one group
# Instances go by their names in the database, where the brackets of a
# register's name keep the escapes of the DEF.
# The order decides: the cells without function (taps, fill, decap, which
# have no Liberty cell and no power), the SRAMs, the clock gates, the
# registers, the hold buffers, the buffers and
# inverters of the clock network (by the clock network, whatever their name),
# the other buffers and inverters, and the rest of the kit's cells. Registers
# of the RTL may be named hold* too (hold_t, hold_r, hold_before_t).
set group_names {
    registers    "registers"
    clock_tree   "clock tree"
    clock_gates  "clock gates"
    hold_buffers "hold buffers"
    buffers      "other buffers and inverters"
    logic        "logic"
    macros       "macros (SRAM, estimate)"
    physical     "taps, fill and decap"
}
set unmodelled {}
set unmatched {}
set group_of [dict create]
set count [dict create]
foreach {group label} $group_names {
    dict set count $group 0
}
set clock_named_off 0
set clock_unnamed_on 0
set clock_logic {}
set cells [get_cells *]
foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set lib_cell [get_property $cell liberty_cell]
    set master [get_property $cell ref_name]
    set type [[$inst getMaster] getType]
    set group ""
    if {[physical_cell $cell]} {
        set group physical
    } elseif {$lib_cell in {"" NULL}} {
        lappend unmodelled "$name ($master)"
        continue
    } elseif {[string match BLOCK* $type] || [get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
        if {[string match fakeram* $master]} {
            set group macros
        } else {
            lappend unmatched "$name is a macro of $master, no SRAM of the kit"
            continue
        }
    } elseif {[string match ICG* $master] || [get_property $lib_cell is_clock_gate]} {
        set group clock_gates
    } elseif {[get_property $lib_cell is_sequential]} {
        set group registers
    } elseif {[string match hold* $name]} {
        if {![get_property $lib_cell is_buffer]} {
            lappend unmatched "$name is named as a hold buffer but $master is no buffer"
            continue
        }
        set group hold_buffers
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set on_clock 0
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                set on_clock 1
            }
        }
        set clock_name [regexp {^clk(buf|load)} $name]
        if {$on_clock} {
            set group clock_tree
            if {!$clock_name} {
                incr clock_unnamed_on
            }
        } else {
            set group buffers
            if {$clock_name} {
                incr clock_named_off
            }
        }
    } elseif {[string match *_ASAP7_75t_* $master] && [string match CORE* $type]} {
        set group logic
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                lappend clock_logic $name
                break
            }
        }
    } else {
        lappend unmatched "$name of $master ($type) matches no group"
        continue
    }
    dict set group_of $name $group
    dict incr count $group
}
if {[llength $unmodelled] > 0} {
    fail "[llength $unmodelled] instances have no Liberty cell, first [lindex $unmodelled 0]"
}
if {[llength $unmatched] > 0} {
    fail "[llength $unmatched] instances match no group, first: [lindex $unmatched 0]"
}
set line ""
foreach {group label} $group_names {
    append line " [dict get $count $group] $label,"
}
say "[llength $cells] instances:[string trimright $line ,] ([elapsed])"
say "clock network: $clock_unnamed_on buffers and inverters on it with other names than clkbuf*/clkload*,\
    $clock_named_off named so but off it, [llength $clock_logic] logic cells driving it\
    [expr {[llength $clock_logic] > 0 ? "(first [lindex $clock_logic 0], counted as logic)" : ""}]"

# Give every instance a unit
# The unit is the top-level instance of the RTL in the name, and for a lane
# the lane's sub-unit, lane_slice[N].u_align. Synthesis flattens the design,
# so only registers, clock gates and SRAMs keep their path; those of the top
# module are the top level. Every other cell (the synthesized logic and the
# flow's repair, port and hold buffers) takes the unit of its loads: each
# load's cell, or that cell's own unit when it has no path either, votes
# once, and the unit of the most loads wins (the first by name on a tie). An
# output port counts as the top level. A cell whose outputs drive nothing
# takes the unit of its drivers the same way. The clock tree, the spare cells
# and the cells without function are units of their own.
set unit_of [dict create]
set traced 0
set from_drivers 0
set unresolved {}

proc named_unit {name group} {
    set name [string map {\\ ""} $name]
    if {$group eq "clock_tree"} {
        return "clock tree"
    }
    if {$group eq "physical"} {
        return "taps, fill, decap"
    }
    if {[string match spare_g* $name]} {
        return spares
    }
    if {[regexp {^(lane_slice\[\d+\])\.([^.]+)\.} $name -> lane sub]} {
        return $lane.$sub
    }
    if {[regexp {^([^.]+)\.} $name -> top]} {
        return $top
    }
    if {$group in {registers clock_gates macros}} {
        return "top level"
    }
    return ""
}

proc signal_iterm {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# Vote among the units of the cells on the other side of the given nets
proc vote_unit {inst direction} {
    upvar #0 visiting visiting
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        if {![signal_iterm $iterm]} {
            continue
        }
        set io [$iterm getIoType]
        if {($direction eq "loads" && $io ne "OUTPUT") || ($direction eq "drivers" && $io ne "INPUT")} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_io [$other getIoType]
            if {($direction eq "loads" && $other_io ne "INPUT") || ($direction eq "drivers" && $other_io ne "OUTPUT")} {
                continue
            }
            set other_inst [$other getInst]
            if {[info exists visiting([$other_inst getName])] || ![signal_iterm $other]} {
                continue
            }
            dict incr votes [trace_unit $other_inst]
        }
        foreach bterm [$net getBTerms] {
            set port_io [$bterm getIoType]
            if {($direction eq "loads" && $port_io ne "INPUT") || ($direction eq "drivers" && $port_io eq "INPUT")} {
                dict incr votes "top level"
            }
        }
    }
    return $votes
}

proc trace_unit {inst} {
    global unit_of group_of traced from_drivers unresolved
    upvar #0 visiting visiting
    set name [$inst getName]
    if {[dict exists $unit_of $name]} {
        return [dict get $unit_of $name]
    }
    set unit [named_unit $name [dict get $group_of $name]]
    if {$unit eq ""} {
        set visiting($name) 1
        set votes [vote_unit $inst loads]
        if {[dict size $votes] == 0} {
            set votes [vote_unit $inst drivers]
            incr from_drivers
        }
        unset visiting($name)
        if {[dict size $votes] == 0} {
            lappend unresolved $name
            set unit "top level"
        } else {
            set best ""
            foreach candidate [lsort [dict keys $votes]] {
                if {$best eq "" || [dict get $votes $candidate] > [dict get $votes $best]} {
                    set best $candidate
                }
            }
            set unit $best
        }
        incr traced
    }
    dict set unit_of $name $unit
    return $unit
}

foreach inst [$block getInsts] {
    trace_unit $inst
}
say "units: $traced cells without a path took the unit of their loads, $from_drivers of them (outputs open)\
    that of their drivers, [llength $unresolved] neither and count as the top level ([elapsed])"

# Take the period of clk and the length of the dump
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    fail "the constraints define no clock clk"
}
set period_ps [get_property $clock period]
if {[catch {dump_length_ns $dump_path} dump_ns]} {
    fail $dump_ns
}
say [format "the dump covers %.1f ns, %.0f cycles of clk" $dump_ns [expr {1000.0 * $dump_ns / $period_ps}]]
if {1000.0 * $dump_ns < $period_ps} {
    fail "the dump holds no whole clock cycle"
}

# Read the workload activity
say "reading the activity of $scope in $dump_path"
if {[catch {read_dump $scope $dump_path} seconds]} {
    fail $seconds
}
say "dump read in $seconds s ([elapsed])"
if {[catch {dump_annotation} counts]} {
    fail $counts
}
lassign $counts dumped pin_count
set dumped_pct [expr {100.0 * $dumped / $pin_count}]
say [format "activity from the dump on %d of %d pins (%.1f%%)" $dumped $pin_count $dumped_pct]
if {$dumped_pct < 95.0} {
    fail [format "only %.1f%% of the pins have activity from the dump, under 95%% (is the scope %s right, and the dump of this stage's netlist?)" \
        $dumped_pct $scope]
}
lassign [clock_pin_sources] from_clock from_dump clock_pin_count
say [format "register clock pins: %d on clk at %.1f ps, %d behind clock gates from the dump, %d from neither" \
    $from_clock $period_ps $from_dump [expr {$clock_pin_count - $from_clock - $from_dump}]]

# Measure the power of every instance
if {[catch {design_power_mw} values]} {
    fail $values
}
array set session $values
set parts {internal switching leakage total}
foreach {group label} $group_names {
    foreach part $parts {
        set power($group,$part) 0.0
    }
}
set unit_power [dict create]
set unit_macro [dict create]

proc add_to {dict_name key mw} {
    upvar $dict_name sums
    if {![dict exists $sums $key]} {
        dict set sums $key 0.0
    }
    dict set sums $key [expr {[dict get $sums $key] + $mw}]
}
set unit_cells [dict create]
foreach cell $cells {
    set name [[sta::sta_to_db_inst $cell] getName]
    set group [dict get $group_of $name]
    set unit [dict get $unit_of $name]
    set values [sta::instance_power $cell $corner]
    if {[llength $values] != 4} {
        fail "the timer gave [llength $values] power figures for $name, not 4"
    }
    foreach part $parts watts $values {
        if {[catch {expr {$watts >= 0 && $watts < 1e3}} sane] || !$sane} {
            fail "the $part power of $name is $watts W"
        }
        set power($group,$part) [expr {$power($group,$part) + 1000.0 * $watts}]
    }
    set mw [expr {1000.0 * [lindex $values 3]}]
    add_to unit_power $unit $mw
    dict incr unit_cells $unit
    if {$group eq "macros"} {
        add_to unit_macro $unit $mw
    } else {
        add_to unit_macro $unit 0.0
    }
}
foreach part $parts {
    set sum 0.0
    foreach {group label} $group_names {
        set sum [expr {$sum + $power($group,$part)}]
    }
    set power(total,$part) $sum
}
set total $power(total,total)
set session_total $session(total,total)
set gap_pct [expr {100.0 * ($total - $session_total) / $session_total}]
say [format "the groups add up to %.3f mW, the session's total is %.3f mW (%+.4f%%) ([elapsed])" \
    $total $session_total $gap_pct]
if {abs($gap_pct) > 0.1} {
    fail [format "the groups add up to %.3f mW, not the session's %.3f mW (%+.3f%%, more than 0.1%%)" \
        $total $session_total $gap_pct]
}
set unit_sum [tcl::mathop::+ {*}[dict values $unit_power]]
if {abs($unit_sum - $total) > 1e-6 * $total} {
    fail [format "the units add up to %.3f mW, not the groups' %.3f mW" $unit_sum $total]
}
set outside [expr {$total - $power(macros,total)}]

# Write the tables
# The SRAM Liberty files are typical only, so the macros and every total
# that holds them are estimates.
set table {}
lappend table [format "%-30s %7s %9s %9s %9s %9s %7s" group cells internal switching leakage total share]
foreach {group label} $group_names {
    lappend table [format "%-30s %7d %9.3f %9.3f %9.4f %9.3f %6.1f%%" $label [dict get $count $group] \
        $power($group,internal) $power($group,switching) $power($group,leakage) $power($group,total) \
        [expr {100.0 * $power($group,total) / $total}]]
}
lappend table [format "%-30s %7d %9.3f %9.3f %9.4f %9.3f %6.1f%%" total [llength $cells] \
    $power(total,internal) $power(total,switching) $power(total,leakage) $total 100.0]
lappend table [format "%-30s %7d %9.3f %9.3f %9.4f %9.3f %6.1f%%" "outside the macros" \
    [expr {[llength $cells] - [dict get $count macros]}] \
    [expr {$power(total,internal) - $power(macros,internal)}] [expr {$power(total,switching) - $power(macros,switching)}] \
    [expr {$power(total,leakage) - $power(macros,leakage)}] $outside [expr {100.0 * $outside / $total}]]

# Units in the order of the specification, then any other, then those of
# the flow
set order {u_store u_context u_config u_frame u_capture u_reference u_class u_reset}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    foreach sub {u_align u_filter u_compare u_gate} {
        lappend order "lane_slice\[$lane\].$sub"
    }
}
set last {"top level" spares "clock tree" "taps, fill, decap"}
foreach unit [lsort [dict keys $unit_power]] {
    if {$unit ni $order && $unit ni $last} {
        lappend order $unit
    }
}
lappend order {*}$last
set unit_table {}
lappend unit_table [format "%-24s %7s %9s %9s %9s %7s" unit cells total macros outside share]
foreach unit $order {
    if {![dict exists $unit_power $unit]} {
        continue
    }
    set mw [dict get $unit_power $unit]
    set macro_mw [dict get $unit_macro $unit]
    lappend unit_table [format "%-24s %7d %9.3f %9.3f %9.3f %6.1f%%" $unit [dict get $unit_cells $unit] \
        $mw $macro_mw [expr {$mw - $macro_mw}] [expr {100.0 * $mw / $total}]]
}
# The lanes' sub-units summed over the lanes
set lane_table {}
foreach sub {u_align u_filter u_compare u_gate} {
    set mw 0.0
    set cells_sum 0
    foreach unit [dict keys $unit_power] {
        if {[regexp "^lane_slice\\\[\\d+\\\]\\.$sub\$" $unit]} {
            set mw [expr {$mw + [dict get $unit_power $unit]}]
            incr cells_sum [dict get $unit_cells $unit]
        }
    }
    lappend lane_table [format "%-24s %7d %9.3f %9s %9.3f %6.1f%%" "lanes, $sub" $cells_sum $mw - $mw \
        [expr {100.0 * $mw / $total}]]
}

foreach row $table {
    say "  $row"
}
foreach row [concat $unit_table $lane_table] {
    say "  $row"
}
say [format "total %.2f mW, of which macros %.2f mW (estimate: the SRAM Liberty is typical only)" \
    $total $power(macros,total)]
say [format "outside the macros %.2f mW" $outside]
if {[info exists ::env(DDC_TARGET_MW)] && $::env(DDC_TARGET_MW) ne ""} {
    set target $::env(DDC_TARGET_MW)
    say [format "outside the macros against the target of at most %.1f mW: %+.2f mW (%s)" $target \
        [expr {$outside - $target}] [expr {$outside <= $target ? "met" : "over"}]]
}
say [format "the session's groups: sequential %.2f, combinational %.2f, clock %.2f, macro %.2f mW" \
    $session(sequential,total) $session(combinational,total) $session(clock,total) $session(macro,total)]
if {[info exists ::env(DDC_SIGNOFF_MW)] && $::env(DDC_SIGNOFF_MW) ne ""} {
    set signoff_mw $::env(DDC_SIGNOFF_MW)
    say [format "total against the sign-off's %.1f mW at TT: %+.2f mW (%+.2f%%)" $signoff_mw \
        [expr {$total - $signoff_mw}] [expr {100.0 * ($total - $signoff_mw) / $signoff_mw}]]
}

set report [open $report_path w]
puts $report "# Workload power at TT by group and by unit, mW"
puts $report "# layout $input_path"
puts $report "# $source"
puts $report [format "# activity of %s in %s, %.1f ns, on %.1f%% of the pins" $scope $dump_path $dump_ns $dumped_pct]
puts $report "# The SRAM Liberty files are typical only: the macros and every total that holds them are estimates."
puts $report ""
puts $report [join $table \n]
puts $report ""
puts $report "# A unit is the RTL instance in a cell's name; cells without one take the unit of their loads."
puts $report [join $unit_table \n]
puts $report ""
puts $report [join $lane_table \n]
close $report

set figures [open [file rootname $report_path].figures w]
foreach group [concat [dict keys $group_names] total] {
    foreach part $parts {
        puts $figures [format "%s_%s_mw %.4f" $group $part $power($group,$part)]
    }
}
puts $figures [format "outside_macros_total_mw %.4f" $outside]
foreach {group label} $group_names {
    puts $figures [format "%s_cells %d" $group [dict get $count $group]]
}
foreach unit $order {
    if {[dict exists $unit_power $unit]} {
        puts $figures [format "unit_%s_total_mw %.4f" [string map {" " _ , ""} $unit] [dict get $unit_power $unit]]
    }
}
puts $figures [format "session_total_mw %.4f" $session_total]
puts $figures [format "dumped_pins_pct %.2f" $dumped_pct]
close $figures
say "report in $report_path, figures in [file rootname $report_path].figures"
say "PASS ([elapsed])"
