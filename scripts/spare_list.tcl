# Spare cell list of the finished layout, a hand-off view
#
# Reads DDC_INPUT (by default the finished database) and writes DDC_REPORT:
# one line for each spare cell with its instance, cell, the lower-left corner
# of its place in um, its orientation, its group and its use (free, used by a
# change in metal only, or tie), sorted by group and instance. Tie cells are
# listed too, since a change that uses a spare input takes it off its tie.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_units.tcl]
source [file join [file dirname [file normalize [info script]]] routed_corner.tcl]
source [file join [file dirname [file normalize [info script]]] spare_use.tcl]

if {[catch {check_layout} input_path]} {
    puts "spare_list: FAIL, $input_path"
    exit 1
}
set output_path [check_report $build_dir/views/${design}_spares.txt]
read_layout $input_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lines {}
foreach inst [$block getInsts] {
    set spare [spare_of $inst]
    if {$spare eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend lines [list [lindex $spare 0] [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] \
        [spare_use $inst]]
}
if {[llength $lines] == 0} {
    puts "spare_list: FAIL, no spare cell in $input_path"
    exit 1
}
set file [open $output_path w]
puts $file "# Spare cells of $design, written by scripts/spare_list.tcl from the finished layout"
puts $file "# instance cell x_um y_um orientation group use (x and y: lower-left corner of the placed cell)"
set used 0
foreach line [lsort -index 1 [lsort -integer -index 0 $lines]] {
    lassign $line group name cell x y orient use
    puts $file [format "%s %s %s %s %s %02d %s" $name $cell $x $y $orient $group $use]
    if {$use eq "used"} {
        incr used
    }
}
close $file
puts "spare_list: [llength $lines] spare cells written to $output_path, $used of them used"
