# Bad input of the spare check: the finished layout with one group removed
#
# Reads DDC_INPUT, removes every cell of spare group DDC_GROUP (default 0)
# and its tie nets, and writes the rest as the DEF DDC_OUTPUT.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_units.tcl]

read_db $::env(DDC_INPUT)
set block [ord::get_db_block]
set drop 0
if {[info exists ::env(DDC_GROUP)]} {
    set drop $::env(DDC_GROUP)
}
set cells {}
set nets {}
foreach inst [$block getInsts] {
    set spare [spare_of $inst]
    if {$spare eq "" || [lindex $spare 0] != $drop} {
        continue
    }
    $inst setDoNotTouch 0
    lappend cells $inst
    if {[lindex $spare 1] eq "tie"} {
        set net [[$inst findITerm L] getNet]
        $net setDoNotTouch 0
        lappend nets $net
    }
}
foreach inst $cells {
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}
set removed [llength $cells]
if {$removed == 0} {
    puts "drop_spare_group: no cell of group $drop"
    exit 1
}
write_def $::env(DDC_OUTPUT)
puts "drop_spare_group: $removed cells of group $drop removed"
