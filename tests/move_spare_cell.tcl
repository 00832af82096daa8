# Bad input of the spare check: a routed layout with one spare cell moved
# away from its group
#
# Reads DDC_INPUT, moves the NAND2 number 0 of spare group DDC_GROUP
# (default 0) DDC_DISTANCE um (default 20) east along its row, or west when
# east would leave the core, and writes the layout as the DEF DDC_OUTPUT.
# The cell may then overlap others; the check reads only where the group's
# cells lie.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_units.tcl]

read_db $::env(DDC_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group 0
if {[info exists ::env(DDC_GROUP)]} {
    set group $::env(DDC_GROUP)
}
set distance 20.0
if {[info exists ::env(DDC_DISTANCE)]} {
    set distance $::env(DDC_DISTANCE)
}
set name [format "spare_g%02d_NAND2x1_0" $group]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    puts "move_spare_cell: no cell $name"
    exit 1
}
set site [[lindex [$block getRows] 0] getSpacing]
set step [expr {round($distance * $dbu / $site) * $site}]
lassign [$inst getLocation] x y
set core [$block getCoreArea]
if {$x + $step + [[$inst getMaster] getWidth] > [$core xMax]} {
    set step [expr {-$step}]
}
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $step}] $y
$inst setPlacementStatus $status
write_def $::env(DDC_OUTPUT)
puts [format "move_spare_cell: %s moved %.1f um from (%.2f, %.2f) to (%.2f, %.2f)" $name \
    [expr {double($step) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($x + $step) / $dbu}] [expr {double($y) / $dbu}]]
