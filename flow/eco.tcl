# Timing ECO of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] spare_units.tcl]
source [file join [file dirname [file normalize [info script]]] spare_gather.tcl]
set stage eco
set ::clock_tree_built 1
open_stage route {ss ff}
set_propagated_clock [all_clocks]
file mkdir $build_dir/$stage

# Time on extracted wires
extract_wires $stage
report_stage_timing ${stage}_extracted

# Legalize the changed cells, route only the nets that changed since
# global_route -start_incremental, and extract the wires again
proc route_changes {} {
    global build_dir stage route_iterations
    detailed_placement
    connect_supplies
    global_route -end_incremental
    detailed_route -output_drc $build_dir/$stage/drc.rpt -droute_end_iter $route_iterations -verbose 1
    extract_wires $stage
}

# Gather the spare groups that break their bounds (flow/spare_gather.tcl)
# The moved cells' nets lose their wires and are routed again.
global_route -start_incremental
set block [ord::get_db_block]
set gathered [gather_spares $block]
set rewired 0
foreach inst [$block getInsts] {
    set spare [spare_of $inst]
    if {$spare eq "" || [lindex $spare 0] ni $gathered} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
}
route_changes
puts "eco: [llength $gathered] spare groups gathered, $rewired nets routed again, [detailed_route_num_drvs] router violations"

# Buffer the output ports that share a net with cell inputs
# The clock stage joins each chain's last flop to its scan_out port, and the
# flop's output may also feed logic. In run 79 hold buffers stood at such
# ports. Once the port budgets were read after the wires (run 81 on), the
# repair put none at scan_out[15], which stayed on its flop's net with two
# gates, and sign-off's electrical check failed on it (S10, run 83). Each
# such port gets a buffer of its own, and only the new nets are routed.
proc shared_outputs {} {
    set shared {}
    foreach port [get_ports -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend shared $port
        }
    }
    return $shared
}
set shared [shared_outputs]
if {[llength $shared] > 0} {
    global_route -start_incremental
    foreach port $shared {
        insert_buffer -buffer_cell $port_buffer_cell -load_pins $port -buffer_name output_eco -net_name output_eco
    }
    route_changes
}
puts "eco: [llength $shared] output ports buffered[expr {[llength $shared] ? ": [join [lmap port $shared {get_full_name $port}] {, }]" : ""}],\
    [llength [shared_outputs]] still sharing a net"

# Find the scan links inside a domain
# A link between two flops of one gated domain sees none of the skew between
# gated trees that the ECO margin allows for, so its hold is repaired to the
# scan margin. Links that cross domains, and the first flop of each chain,
# keep the ECO margin.
set inner_links {}
set previous_domain ""
set channel [open $build_dir/cts/chains.txt]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line chain position name domain
    if {$position > 0 && $domain eq $previous_domain} {
        lappend inner_links $name/SI
    }
    set previous_domain $domain
}
close $channel
set inner_pins [get_pins $inner_links]
puts "eco: [llength $inner_links] scan links inside a domain, repaired to $scan_hold_margin ps of hold"

# Mend the last misses and thin margins
# Sign-off's own extraction read hold up to 7.6 ps tighter than this one,
# where a lane's gated tree captures from the store's, and setup up to 2 ps
# tighter, so the round repairs to margins of its own. It legalizes the
# changed cells and routes again only the nets it touched.
proc repair_round {hold_margin} {
    global eco_setup_margin route_iterations build_dir stage
    set setup_short [expr {[sta::worst_slack -max] < $eco_setup_margin}]
    set hold_short [expr {[sta::worst_slack -min] < $hold_margin}]
    if {!$setup_short && !$hold_short} {
        puts "eco: every end meets setup $eco_setup_margin ps and hold $hold_margin ps on extracted wires"
        return
    }
    puts "eco: repairing setup to $eco_setup_margin ps and hold to $hold_margin ps"
    if {[info commands ::flow_hook::repair_routed] ne ""} {
        ::flow_hook::repair_routed $hold_margin
        puts "eco: [detailed_route_num_drvs] router violations"
        extract_wires $stage
        return
    }
    global_route -start_incremental
    if {$setup_short} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin

    # Repair the slew of the new buffers
    # A hold buffer on a long net broke the 320 ps slew limit of the kit's
    # Liberty at SS on sign-off's extraction, which the hold repair does not
    # look at, so the repair keeps 10% below the limits.
    repair_design -slew_margin 10 -cap_margin 10
    route_changes
    puts "eco: [detailed_route_num_drvs] router violations"
}

# Repair the other ends first, then the links inside domains
set_false_path -hold -to $inner_pins
repair_round $eco_hold_margin
unset_path_exceptions -hold -to $inner_pins
repair_round $scan_hold_margin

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
    route_changes
    puts "eco: [llength $short] buffers before scan inputs under $hold_mend_floor ps of hold,\
        [llength [short_scan_inputs $hold_mend_floor]] still under it"
    if {[sta::worst_slack -min] < $scan_hold_margin && [info commands ::flow_hook::repair_routed] ne ""} {
        puts "eco: repairing setup to $eco_setup_margin ps and hold to $scan_hold_margin ps again"
        ::flow_hook::repair_routed $scan_hold_margin
        extract_wires $stage
    }
    puts "eco: [detailed_route_num_drvs] router violations"
} else {
    puts "eco: no scan input under $hold_mend_floor ps of hold"
}
run_hook mended

# Take out the hold buffers that the routed layout no longer needs
# The clock tree stage repairs hold on placement estimates, and the routed
# repair adds to those buffers without taking any out. On run 84, 2,055 of
# the 7,298 hold buffers left more than 30 ps of hold at FF on OpenROAD's
# extraction without their own delay. A buffer goes when the worst hold through it, less its own delay,
# keeps hold_thin_floor ps at both corners; the timer is asked again after
# each removal, since buffers in series share their slack. A buffer whose
# input or output net reaches a port stays, so that every port keeps a buffer
# of its own. Only the changed nets are routed again.
proc hold_left {inst} {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack]} {
        return ""
    }
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    return [expr {$slack - $delay}]
}
proc on_port {inst} {
    foreach pin [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0} {
            return 1
        }
    }
    return 0
}
set candidates {}
foreach inst [get_cells -quiet hold*] {
    if {![get_property [get_lib_cells -of_objects $inst] is_buffer] || [on_port $inst]} {
        continue
    }
    set left [hold_left $inst]
    if {$left ne "" && $left >= $hold_thin_floor} {
        lappend candidates [list [get_full_name $inst] $left]
    }
}
set removed 0
if {[llength $candidates] > 0} {
    global_route -start_incremental
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set inst [get_cells -quiet [lindex $candidate 0]]
        if {[llength $inst] != 1} {
            continue
        }
        set left [hold_left $inst]
        if {$left ne "" && $left >= $hold_thin_floor} {
            remove_buffers $inst
            incr removed
        }
    }
    route_changes
}
puts "eco: [llength $candidates] hold buffers kept $hold_thin_floor ps of hold without their delay, $removed removed,\
    [llength [get_cells -quiet hold*]] cells named hold* left, [detailed_route_num_drvs] router violations"
puts "eco: setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps after the removal"
repair_round $scan_hold_margin

# Give the flops with slack the RVT twin
# The clock pin of the RVT SDFHx1 draws about 6% less internal power than
# that of the LVT one, and its footprint and pins are the same, so the swap
# needs no new wires. A flop is swapped where every path into and out of it
# keeps flop_swap_reserve ps over the ECO margin, and flops on ends that then
# fall under the margin go back. The reserve is judged on this stage's
# extraction, and in S9 a swapped flop still set the worst setup path: the
# trim stage (flow/trim.tcl) now takes back, on OpenROAD's extraction, each
# swap on a path under the specification's margin.
proc flop_slack {name} {
    set slack ""
    foreach pin {D QN} {
        set pin_slack [get_property [get_pins $name/$pin] slack_max]
        if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    return $slack
}
set swapped {}
foreach cell [get_cells -filter "ref_name == $flop_swap_from"] {
    set name [get_full_name $cell]
    if {[string match spare_g* $name]} {
        continue
    }
    set slack [flop_slack $name]
    if {$slack ne "" && $slack > $eco_setup_margin + $flop_swap_reserve} {
        replace_cell $cell $flop_swap_to
        lappend swapped $name
    }
}
set returned 0
for {set round 0} {$round < 3 && [sta::worst_slack -max] < $eco_setup_margin} {incr round} {
    set kept {}
    foreach name $swapped {
        set slack [flop_slack $name]
        if {$slack ne "" && $slack < $eco_setup_margin} {
            replace_cell [get_cells $name] $flop_swap_from
            incr returned
        } else {
            lappend kept $name
        }
    }
    set swapped $kept
}
puts "eco: [llength $swapped] flops swapped to [lindex [split $flop_swap_to _] end], $returned taken back,\
    setup WNS [format %.1f [sta::worst_slack -max]] ps"

report_stage_timing $stage
report_check_types -max_slew -max_capacitance -violators > $build_dir/$stage/electrical.txt
puts "eco: [expr {[file size $build_dir/$stage/electrical.txt] > 0 ? "slew or capacitance violators, see electrical.txt" : "no slew or capacitance violator"}]"

save_stage $stage
