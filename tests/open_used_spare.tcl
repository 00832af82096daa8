# Bad input of the spare check: a used spare with its output taken off
#
# Reads DDC_INPUT (the layout of a change in metal only), disconnects the
# output of the used spare DDC_SPARE (default spare_g34_NAND2x1_0) and writes
# the result as the DEF DDC_OUTPUT.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

read_db $::env(DDC_INPUT)
set block [ord::get_db_block]
set name spare_g34_NAND2x1_0
if {[info exists ::env(DDC_SPARE)]} {
    set name $::env(DDC_SPARE)
}
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    puts "open_used_spare: no instance $name"
    exit 1
}
$inst setDoNotTouch 0
set output [$inst findITerm Y]
[$output getNet] setDoNotTouch 0
$output disconnect
write_def $::env(DDC_OUTPUT)
puts "open_used_spare: output of $name disconnected, written to $::env(DDC_OUTPUT)"
