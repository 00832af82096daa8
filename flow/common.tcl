# Shared stage steps

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads
set stage_start [clock milliseconds]

# Read the hooks of the installed router
# A hook file holds the commands that only one router knows. It is named by
# DDC_FLOW_HOOKS and is optional, so the stages run on any OpenROAD.
set hook_file ""
if {[info exists ::env(DDC_FLOW_HOOKS)] && [file exists $::env(DDC_FLOW_HOOKS)]} {
    set hook_file $::env(DDC_FLOW_HOOKS)
    source $hook_file
}

proc run_hook {name} {
    if {[info commands ::flow_hook::$name] ne ""} {
        ::flow_hook::$name
    }
}

proc read_libraries {corners} {
    global corner_libs
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $corner_libs($corner) {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib $corner_libs([lindex $corners 0]) {
            read_liberty $lib
        }
    }
}

proc read_constraints {} {
    global sdc_file rc_file m8_resistance m9_resistance dont_use_cells
    read_sdc $sdc_file
    source $rc_file
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_dont_use $dont_use_cells
}

# Time a routed layout in mode func at one corner
# The project's checks read DDC_SDC and DDC_SPEF in place of the project's
# constraints and of an extraction of their own. Returns where the
# parasitics came from, and raises an error that the caller reports.
proc read_routed_func {path corner scratch_spef} {
    return [read_routed_mode $path $corner func $scratch_spef]
}

# The same in mode func or shift
proc read_routed_mode {path corner mode scratch_spef} {
    global sdc_file rcx_rules
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_layout $path
    read_libraries $corner
    if {[info exists ::env(DDC_SDC)]} {
        set sdc_file $::env(DDC_SDC)
    }
    if {[info exists ::env(DDC_SPEF)]} {
        if {![file exists $::env(DDC_SPEF)]} {
            error "no parasitics $::env(DDC_SPEF)"
        }
        read_wires $::env(DDC_SPEF)
        return "parasitics from $::env(DDC_SPEF)"
    }
    if {[catch {extract_parasitics -ext_model_file $rcx_rules} message]} {
        error "extraction stopped: $message"
    }
    write_spef $scratch_spef
    read_wires $scratch_spef
    file delete $scratch_spef
    return "parasitics extracted with [file tail $rcx_rules]"
}

# Read the wires of a routed layout, then the constraints
# The port budgets are set against the register whose clock arrives nearest
# the tree's mean (at_mean_arrival), which is chosen when the constraints are
# read. Read before the wires, the constraints took that register from clock
# arrivals without wire delay. On the layout of run 79 the flow then read
# +41.0 ps of hold at FF from s_ref_tdata[64] and +14.0 ps worst, and with
# the constraints read again after the wires -0.8 ps worst, from
# s_capr_tlast; sign-off read +3.1 ps from s_ref_tdata[64]. So the
# constraints are read again once the wires are in. With corners given,
# each corner reads the file.
proc read_wires {spef {corners {}}} {
    if {[llength $corners] == 0} {
        read_spef $spef
    } else {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
    read_constraints
    set_propagated_clock [all_clocks]
}

# The ends of the window store's one-cycle read
# The read starts at the registered shift (the per-lane select copies) and at
# the store rows, whose data pass the same multiplexers, and ends at the D
# pins of the lanes' input registers. Returns a dict of selects, rows and
# lane_inputs.
proc store_read_ends {} {
    global store_select_patterns lane_input_pattern
    set selects {}
    foreach pattern $store_select_patterns {
        lappend selects {*}[get_cells -quiet $pattern]
    }
    set rows {}
    foreach cell [all_registers -edge_triggered -cells] {
        if {[string match u_store.store_row* [get_full_name $cell]]} {
            lappend rows $cell
        }
    }
    set lane_inputs [get_pins -quiet -of_objects [get_cells -quiet $lane_input_pattern] -filter "lib_pin_name == D"]
    return [dict create selects $selects rows $rows lane_inputs $lane_inputs]
}

proc open_stage {stage corners} {
    global build_dir design
    puts "flow: reading $stage"
    read_db $build_dir/$stage/$design.odb
    read_libraries $corners
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    run_hook loaded
}

# Read a database, or a DEF with the kit's LEF files
proc read_layout {path} {
    global tech_lef cell_lefs sram_lefs
    if {[file extension $path] eq ".odb"} {
        read_db $path
        return
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    read_def $path
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Extract the routed wires and hand them to the timer
proc extract_wires {stage} {
    global build_dir design rcx_rules
    file mkdir $build_dir/$stage
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$stage/$design.spef
    read_wires $build_dir/$stage/$design.spef
}

proc save_stage {stage} {
    global build_dir design stage_start
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$design.odb
    write_def $build_dir/$stage/$design.def
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    puts "flow: $stage written in [format %.1f $seconds] s"
}

proc report_stage_timing {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    set report $build_dir/$stage/timing.txt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $report
    report_checks -path_delay min -group_path_count 5 >> $report
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set whs [sta::worst_slack -min]
    set figures [open $build_dir/$stage/slack.tcl w]
    puts $figures "set setup_wns_ps [format %.1f $wns]"
    puts $figures "set setup_tns_ps [format %.1f $tns]"
    puts $figures "set hold_wns_ps [format %.1f $whs]"
    close $figures
    puts "flow: $stage setup WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, hold WNS [format %.1f $whs] ps"
}
