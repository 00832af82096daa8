#!/usr/bin/env tclsh
# Scan shift simulation

set usage "usage: DDC_SIM='SIMULATOR COMMAND' tclsh scripts/scan_shift.tcl NETLIST.v CHAINS.txt WORK_DIR ?--swap?"
if {$argc < 3 || $argc > 4 || ($argc == 4 && [lindex $argv 3] ne "--swap")} {
    puts stderr $usage
    exit 2
}
lassign $argv netlist_path chains_path work_dir
set work_dir [file join [pwd] $work_dir]
set swap [expr {$argc == 4}]

proc fail {message} {
    puts "scan_shift: FAIL, $message"
    exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
}
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
if {![info exists ::env(DDC_SIM)] || $::env(DDC_SIM) eq ""} {
    fail "DDC_SIM names no simulator"
}
file mkdir $work_dir

proc read_file {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Read the chains
set chains {}
foreach line [split [read_file $chains_path] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line chain position name
    set next [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    if {$position != $next} {
        fail "$chains_path lists chain $chain out of order at position $position"
    }
    dict lappend chains $chain [string map {\\ {}} $name]
}
set chain_count [dict size $chains]
if {$chain_count != 16} {
    fail "$chains_path lists $chain_count chains, not 16"
}
puts "scan_shift: $chain_count chains from $chains_path"

# Map the three thresholds onto the kit models
# The kit ships behavioural models of the RVT cells only, and the LVT and
# SLVT cells have the same function.
set netlist [read_file $netlist_path]
set netlist [regsub -all {_ASAP7_75t_(SL|L)\M} $netlist {_ASAP7_75t_R}]

# Match every scan flop of the netlist with one chain position
set in_chain {}
dict for {chain names} $chains {
    foreach name $names {
        if {[dict exists $in_chain $name]} {
            fail "$name stands twice in the chains"
        }
        dict set in_chain $name $chain
    }
}
set flop_count 0
foreach {match name} [regexp -all -inline -line {^\s*SDFH\w+\s+\\?(\S+)\s*\(} $netlist] {
    incr flop_count
    if {![dict exists $in_chain $name]} {
        fail "scan flop $name is in no chain"
    }
}
if {$flop_count != [dict size $in_chain]} {
    fail "the netlist has $flop_count scan flops and the chains list [dict size $in_chain]"
}
puts "scan_shift: every one of the $flop_count scan flops has one chain position"

# Swap the scan inputs of two flops for the bad-input test
proc si_range {netlist name} {
    set start [string first " \\$name  (" $netlist]
    if {$start < 0} {
        set start [string first " $name (" $netlist]
    }
    if {$start < 0} {
        fail "no instance $name in the netlist"
    }
    set pin [string first ".SI(" $netlist $start]
    set close [string first ")" $netlist $pin]
    return [list [expr {$pin + 4}] [expr {$close - 1}]]
}
if {$swap} {
    set first_name [lindex [dict get $chains 0] 10]
    set second_name [lindex [dict get $chains 0] 20]
    lassign [si_range $netlist $first_name] first_start first_end
    lassign [si_range $netlist $second_name] second_start second_end
    set first_net [string range $netlist $first_start $first_end]
    set second_net [string range $netlist $second_start $second_end]
    # Replace the later net first, so that the earlier range stays valid
    if {$first_start > $second_start} {
        set netlist [string replace $netlist $first_start $first_end $second_net]
        set netlist [string replace $netlist $second_start $second_end $first_net]
    } else {
        set netlist [string replace $netlist $second_start $second_end $first_net]
        set netlist [string replace $netlist $first_start $first_end $second_net]
    }
    puts "scan_shift: swapped the scan inputs of chain 0 positions 10 and 20 ($first_net, $second_net)"
}

# Delay every flop output by 1 ps
# Without SDF the clock tree has no delay, so a flop behind more clock
# buffers than its neighbour could take the neighbour's new value on the same
# edge, depending on how the simulator orders the events.
set lines {}
set delays {}
set first_instance -1
set in_flop 0
foreach line [split $netlist \n] {
    if {$first_instance < 0 && [regexp {^\s*\w+_ASAP7_75t_R\s} $line]} {
        set first_instance [llength $lines]
    }
    if {[regexp {^\s*SDFH\w+\s} $line]} {
        set in_flop 1
    }
    if {$in_flop && [regexp {^(.*?\.QN\()([^()]+)(\).*)$} $line -> head net tail]} {
        set wire flop_qn_[expr {[llength $delays] / 2}]
        lappend delays "wire $wire;" "assign #0.001 $net = $wire;"
        set line $head$wire$tail
    }
    if {[string match "*);*" $line]} {
        set in_flop 0
    }
    lappend lines $line
}
if {[llength $delays] != 2 * $flop_count || $first_instance < 0} {
    fail "delayed [expr {[llength $delays] / 2}] of $flop_count flop outputs"
}
set lines [linsert $lines $first_instance {*}$delays]
write_file $work_dir/ddc_slice.v "`timescale 1ns/1ps\n[join $lines \n]"

# Write the chain lengths and flop taps for the bench
set lengths [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]
set longest [tcl::mathfunc::max {*}$lengths]
set taps "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};\n"
append taps "localparam int LONGEST = $longest;\n"
append taps "wire \[LONGEST-1:0\] flop_state \[16\];\n"
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        append taps "assign flop_state\[$chain\]\[$position\] = dut.\\$name .QN;\n"
        incr position
    }
}
write_file $work_dir/scan_chains.svh $taps

# List the sources
# Cell and SRAM models are libraries, so that the bench is the only top.
set sources "+incdir+$work_dir\n"
foreach model [lsort [glob $model_dir/asap7sc7p5t_*_RVT_TT_*.v]] {
    append sources "-v $model\n"
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    append sources "-v $project_dir/sim/$sram.v\n"
}
append sources "$work_dir/ddc_slice.v\n$project_dir/scripts/scan_shift_tb.sv\n"
write_file $work_dir/sources.f $sources

# Run the shift
puts "scan_shift: simulating $netlist_path, chains of [tcl::mathfunc::min {*}$lengths] to $longest flops"
set started [clock seconds]
set log_path $work_dir/sim.log
set status [catch {exec {*}$::env(DDC_SIM) -f $work_dir/sources.f > $log_path 2>@1} message]
set log [read_file $log_path]
foreach line [split $log \n] {
    if {[regexp {^(scan_shift: chain|SCAN )} $line]} {
        puts $line
    }
}
puts "scan_shift: simulation took [expr {[clock seconds] - $started}] s, log in $log_path"
if {![regexp -line {^SCAN PASS} $log]} {
    if {$status != 0} {
        puts "scan_shift: the simulator said: [lindex [split $message \n] 0]"
    }
    fail "the shift did not pass"
}
if {$status != 0} {
    fail "the simulator ended with an error: [lindex [split $message \n] 0]"
}
puts "scan_shift: PASS"
