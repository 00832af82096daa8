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

# Find the late port registers
# The port registers must lie within 5% of the period of their mean clock
# arrival. Routing left the flag registers behind single clock gates a few ps
# beyond that, so the round gives the gate ahead of each late one the next
# drive strength. One step is enough, since a stronger gate also loads the
# tree ahead of it more. Arrivals are the late ones at SS, with scan_en held
# at 0 as in mode func, so that it reaches no register.
proc port_register_pins {} {
    set found [dict create]
    foreach port [all_inputs -no_clocks] {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {![get_property $pin is_port]} {
                dict set found [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![get_property $pin is_port]} {
                dict set found [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    set pins {}
    foreach cell [dict keys $found] {
        set clock_pin [get_pins -quiet $cell/CLK]
        if {[llength $clock_pin] == 1} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

proc late_port_drivers {} {
    set_case_analysis 0 [get_ports scan_en]
    set port_pins [port_register_pins]
    set arrivals [lmap pin $port_pins { get_property $pin arrival_max_rise }]
    set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set late_drivers [dict create]
    foreach pin $port_pins arrival $arrivals {
        if {$arrival - $port_mean > $::eco_port_skew} {
            set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    dict set late_drivers [[$iterm getInst] getName] 1
                }
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    puts [format "eco: %d port registers, mean arrival %.1f ps at SS, %d leaves more than %.1f ps late" \
        [llength $port_pins] $port_mean [dict size $late_drivers] $::eco_port_skew]
    return $late_drivers
}

set late_drivers [late_port_drivers]

proc next_size {inst sizes} {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    return [lindex $sizes [expr {$index + 1}]]
}

# Mend the last misses and thin margins
# Sign-off's own extraction read hold at the SRAM data pins about 3.5 ps
# tighter than this one, and setup about 6 ps looser, so the round repairs to
# margins of its own. It legalizes the changed cells and routes again only
# the nets it touched.
if {$setup_short || $hold_short || [dict size $late_drivers] > 0} {
    puts "eco: repairing setup to $eco_setup_margin ps and hold to $eco_hold_margin ps"
    global_route -start_incremental
    set gates [dict create]
    foreach name [dict keys $late_drivers] {
        set driver [[ord::get_db_block] findInst $name]
        for {set level 0} {$level < 6 && $driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {incr level} {
            set upstream ""
            foreach iterm [[[$driver findITerm A] getNet] getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set upstream [$iterm getInst]
                }
            }
            set driver $upstream
        }
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            dict set gates [$driver getName] $driver
        }
    }
    dict for {name gate} $gates {
        set stronger [next_size $gate $eco_gate_sizes]
        if {$stronger ne ""} {
            $gate swapMaster [odb::dbDatabase_findMaster [ord::get_db] $stronger]
            puts "eco: gate $name made $stronger"
        }
    }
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
run_hook mended
report_stage_timing $stage
report_check_types -max_slew -max_capacitance -violators > $build_dir/$stage/electrical.txt
puts "eco: [expr {[file size $build_dir/$stage/electrical.txt] > 0 ? "slew or capacitance violators, see electrical.txt" : "no slew or capacitance violator"}]"

save_stage $stage
