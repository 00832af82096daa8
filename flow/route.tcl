# Routing of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage route
set ::clock_tree_built 1
open_stage cts {ss ff}
set_propagated_clock [all_clocks]
file mkdir $build_dir/$stage

# Route globally
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $build_dir/$stage/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing ${stage}_global

# Repair setup on the global routes
# Hold waits for the extracted wires of the ECO stage, because hold buffers
# placed on global estimates crowd the channels between the macros.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing ${stage}_repaired
run_hook globally_routed
# Keep the database that detailed routing starts from, for probes of the
# router's iterations (scripts/route_violations.tcl)
write_db $build_dir/${stage}_repaired/$design.odb

# Route in detail
detailed_route -output_drc $build_dir/$stage/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations router violations"
run_hook routed

save_stage $stage
