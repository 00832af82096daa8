# Example of a change in metal only: move one spare input to another tie
#
# Reads the released database DDC_INPUT and moves input A of the spare gate
# DDC_SPARE (default spare_g00_NAND2x1_0) from its tie net to the group's
# last tie net. The logic is unchanged, since every tie holds its inputs low,
# but the wiring changes, as in a real change in metal only: the touched nets
# lose their wires and are routed again, incrementally, and no cell moves.
# Writes DDC_OUTPUT (a DEF). The integration notes (Changes in metal only)
# describe the steps of a real change, which this follows.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_units.tcl]
set_thread_count 4

set spare_name spare_g00_NAND2x1_0
if {[info exists ::env(DDC_SPARE)]} {
    set spare_name $::env(DDC_SPARE)
}
read_db $::env(DDC_INPUT)
read_libraries ss
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set spare [$block findInst $spare_name]
if {$spare eq "NULL" || [spare_of $spare] eq ""} {
    puts "eco_retie: FAIL, no spare cell $spare_name"
    exit 1
}
set group [lindex [spare_of $spare] 0]
set pin [$spare findITerm A]
set old_net [$pin getNet]
set ties {}
foreach inst [$block getInsts] {
    set found [spare_of $inst]
    if {$found ne "" && [lindex $found 0] == $group && [lindex $found 1] eq "tie"} {
        lappend ties [$inst getName]
    }
}
set new_net [[[$block findInst [lindex [lsort $ties] end]] findITerm L] getNet]
if {$new_net eq $old_net} {
    puts "eco_retie: FAIL, $spare_name/A is on the group's last tie already"
    exit 1
}

# Rewire in an incremental global route, and route the touched nets again
global_route -start_incremental
foreach net [list $old_net $new_net] {
    $net setDoNotTouch 0
}
$spare setDoNotTouch 0
$pin disconnect
$pin connect $new_net
$spare setDoNotTouch 1
foreach net [list $old_net $new_net] {
    odb::dbWire_destroy [$net getWire]
    $net setDoNotTouch 1
}
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
write_def $::env(DDC_OUTPUT)
puts "eco_retie: $spare_name/A moved from [$old_net getName] to [$new_net getName], $violations router violations"
if {$violations > 0} {
    puts "eco_retie: FAIL, the route of the touched nets has violations"
    exit 1
}
