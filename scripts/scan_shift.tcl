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

source [file join [file dirname [file normalize [info script]]] netlist_sim.tcl]
set model_dir [simulation_setup]
file mkdir $work_dir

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
set netlist [rvt_netlist [read_file $netlist_path]]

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
# The spare flip-flops (spare_g*) are on no chain by design; they are set
# aside and counted, and make check-spares checks that their inputs are tied.
set flop_count 0
set spare_count 0
foreach {match name} [regexp -all -inline -line {^\s*SDFH\w+\s+\\?(\S+)\s*\(} $netlist] {
    if {[string match spare_g* $name] && ![dict exists $in_chain $name]} {
        incr spare_count
        continue
    }
    incr flop_count
    if {![dict exists $in_chain $name]} {
        fail "scan flop $name is in no chain"
    }
}
if {$flop_count != [dict size $in_chain]} {
    fail "the netlist has $flop_count scan flops and the chains list [dict size $in_chain]"
}
puts "scan_shift: every one of the $flop_count scan flops has one chain position, $spare_count spare flops set aside"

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
write_file $work_dir/ddc_slice.v [lindex [delayed_netlist $netlist 0] 0]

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
set sources "+incdir+$work_dir\n[model_sources $model_dir]"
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
