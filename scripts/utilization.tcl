# Starting utilization
# Run in the router with DDC_INPUT set to a floorplan DEF or database, and
# DDC_TARGET_PCT to change the target

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set target_pct [expr {100.0 * $core_utilization}]
set tolerance_pct 0.5
set path $::env(DDC_INPUT)
if {[info exists ::env(DDC_TARGET_PCT)]} {
    set target_pct $::env(DDC_TARGET_PCT)
}

# Read the layout
if {![file exists $path]} {
    puts "utilization: FAIL, no file $path"
    exit 1
}
read_layout $path
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cells with their scan twins, and the macros
# Taps and endcaps are no part of the netlist and are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        continue
    }
    foreach {plain scan} $scan_flop_pairs {
        if {[string match ${plain}_ASAP7_75t_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    puts "utilization: FAIL, $path has no core area"
    exit 1
}

# Compare with the target
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
if {abs($utilization_pct - $target_pct) > $tolerance_pct} {
    puts [format "utilization: FAIL, %.2f%% against the target of %.1f%%" $utilization_pct $target_pct]
    exit 1
}
puts [format "utilization: PASS, %.2f%% against the target of %.1f%%" $utilization_pct $target_pct]
