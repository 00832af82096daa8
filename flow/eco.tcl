# Timing ECO of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage eco
set ::clock_tree_built 1
open_stage route {ss ff}
set_propagated_clock [all_clocks]
file mkdir $build_dir/$stage

# Time on extracted wires
extract_wires $stage
report_stage_timing ${stage}_extracted
set setup_short [expr {[sta::worst_slack -max] < $eco_setup_margin}]
set hold_short [expr {[sta::worst_slack -min] < $eco_hold_margin}]

# Mend the last misses and thin margins
# Sign-off's own extraction read hold up to 7.6 ps tighter than this one,
# where a lane's gated tree captures from the store's, and setup up to 2 ps
# tighter, so the round repairs to margins of its own. It legalizes the
# changed cells and routes again only the nets it touched.
if {($setup_short || $hold_short) && [info commands ::flow_hook::repair_routed] ne ""} {
    puts "eco: repairing setup to $eco_setup_margin ps and hold to $eco_hold_margin ps in rounds"
    ::flow_hook::repair_routed
    puts "eco: [detailed_route_num_drvs] router violations"
    extract_wires $stage
} elseif {$setup_short || $hold_short} {
    puts "eco: repairing setup to $eco_setup_margin ps and hold to $eco_hold_margin ps"
    global_route -start_incremental
    if {$setup_short} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin

    # Repair the slew of the new buffers
    # A hold buffer on a long net broke the 320 ps slew limit of the kit's
    # Liberty at SS on sign-off's extraction, which the hold repair does not
    # look at, so the repair keeps 10% below the limits.
    repair_design -slew_margin 10 -cap_margin 10
    detailed_placement
    connect_supplies
    global_route -end_incremental
    detailed_route -output_drc $build_dir/$stage/drc.rpt -droute_end_iter $route_iterations -verbose 1
    puts "eco: [detailed_route_num_drvs] router violations"
    extract_wires $stage
} else {
    puts "eco: every end meets the margins on extracted wires, nothing to mend"
}

# Mend the scan inputs that the repair cannot
# The routed repair changes only a few cells near an end where the wires are
# crowded, and in the window store's gap it once left a scan input at 4.7 ps
# of hold, on a chain from a register of another gated tree; with that end
# unmended it stopped short of the margin elsewhere too. A scan input has the
# whole shift period for setup, so each one under hold_mend_floor gets a
# buffer of its own in front of its pin, only the new nets are routed, and
# the repair runs again.
proc short_scan_inputs {floor} {
    set short {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "SI"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $floor} {
            lappend short $pin
        }
    }
    return $short
}
set short [short_scan_inputs $hold_mend_floor]
if {[llength $short] > 0} {
    global_route -start_incremental
    foreach pin $short {
        insert_buffer -buffer_cell $hold_mend_cell -load_pins $pin -buffer_name hold_mend -net_name hold_mend
    }
    detailed_placement
    connect_supplies
    global_route -end_incremental
    detailed_route -output_drc $build_dir/$stage/drc.rpt -droute_end_iter $route_iterations -verbose 1
    extract_wires $stage
    puts "eco: [llength $short] buffers before scan inputs under $hold_mend_floor ps of hold,\
        [llength [short_scan_inputs $hold_mend_floor]] still under it"
    if {[sta::worst_slack -min] < $eco_hold_margin && [info commands ::flow_hook::repair_routed] ne ""} {
        puts "eco: repairing setup to $eco_setup_margin ps and hold to $eco_hold_margin ps again"
        ::flow_hook::repair_routed
        extract_wires $stage
    }
    puts "eco: [detailed_route_num_drvs] router violations"
} else {
    puts "eco: no scan input under $hold_mend_floor ps of hold"
}
run_hook mended
report_stage_timing $stage
report_check_types -max_slew -max_capacitance -violators > $build_dir/$stage/electrical.txt
puts "eco: [expr {[file size $build_dir/$stage/electrical.txt] > 0 ? "slew or capacitance violators, see electrical.txt" : "no slew or capacitance violator"}]"

save_stage $stage
