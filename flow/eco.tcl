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
set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss [expr {[sta::worst_slack -min] < 0}]

# Mend the last misses
# A round repairs on the extracted wires, legalizes the changed cells and
# routes again only the nets it touched.
if {$setup_miss || $hold_miss} {
    puts "eco: repairing [expr {$setup_miss ? "setup" : "no setup"}] and [expr {$hold_miss ? "hold" : "no hold"}] misses"
    global_route -start_incremental
    if {$setup_miss} {
        repair_timing -setup
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    connect_supplies
    global_route -end_incremental
    detailed_route -output_drc $build_dir/$stage/drc.rpt -droute_end_iter $route_iterations -verbose 1
    puts "eco: [detailed_route_num_drvs] router violations"
    extract_wires $stage
} else {
    puts "eco: no miss on extracted wires, nothing to mend"
}
run_hook mended
report_stage_timing $stage

save_stage $stage
