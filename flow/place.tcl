# Global placement of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage place
open_stage scan_swap ss

# Keep the reset register at its pin
# rst_n is registered once at the east edge. Left to the placer, that
# register joined the control logic 320 um away, and the input path to it
# set the worst setup slack. It is fixed on the row under the pin instead.
set block [ord::get_db_block]
set reset_net [[$block findBTerm rst_n] getNet]
set pin_box [[$block findBTerm rst_n] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set reset_registers {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend reset_registers [$iterm getInst]
    }
}
if {[llength $reset_registers] != 1} {
    error "place: rst_n drives [llength $reset_registers] registers, not one"
}
set register [lindex $reset_registers 0]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax] && [$box xMax] > [[$block getCoreArea] xMax] - 1000} {
        set site [$row getSpacing]
        set x [expr {[$box xMax] - round($reset_register_inset * [$block getDbUnitsPerMicron] / $site) * $site}]
        $register setOrient [$row getOrient]
        $register setLocation $x [$box yMin]
        $register setPlacementStatus FIRM
        puts [format "place: %s fixed at (%.2f, %.2f) beside rst_n" [$register getName] \
            [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
    }
}
if {![$register isFixed]} {
    error "place: no row at the east end under rst_n"
}

# Place the cells
# Placement is timing driven on the flow constraints. Pins and macros are
# fixed by the floorplan.
global_placement -timing_driven -density $place_density -random_seed $place_seed
run_hook placed

estimate_parasitics -placement
report_stage_timing $stage

save_stage $stage
