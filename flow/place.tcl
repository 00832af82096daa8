# Global placement of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage place
open_stage scan_swap ss

# Place the cells
# Placement is timing driven on the flow constraints. Pins and macros are
# fixed by the floorplan.
global_placement -timing_driven -density $place_density -random_seed $place_seed
run_hook placed

estimate_parasitics -placement
report_stage_timing $stage

save_stage $stage
