# Bad input of the spare check: a used spare with its output taken off
#
# Reads DDC_INPUT (the layout of a change in metal only), disconnects the
# output of the used spare DDC_SPARE (by default the first used spare by
# name) and writes the result as the DEF DDC_OUTPUT.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_units.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts spare_use.tcl]

read_db $::env(DDC_INPUT)
set block [ord::get_db_block]

# Find the spare
if {[info exists ::env(DDC_SPARE)]} {
    set name $::env(DDC_SPARE)
} else {
    set used {}
    foreach inst [$block getInsts] {
        if {[spare_of $inst] ne "" && [spare_use $inst] eq "used"} {
            lappend used [$inst getName]
        }
    }
    if {[llength $used] == 0} {
        puts "open_used_spare: no used spare in $::env(DDC_INPUT)"
        exit 1
    }
    set name [lindex [lsort $used] 0]
}
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    puts "open_used_spare: no instance $name"
    exit 1
}

# Take its output off
set output [$inst findITerm Y]
if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    puts "open_used_spare: $name has no connected output Y"
    exit 1
}
$inst setDoNotTouch 0
[$output getNet] setDoNotTouch 0
$output disconnect
write_def $::env(DDC_OUTPUT)
puts "open_used_spare: output of $name disconnected, written to $::env(DDC_OUTPUT)"
