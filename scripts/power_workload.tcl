#!/usr/bin/env tclsh
# Workload activity of the final netlist

set usage "usage: DDC_SIM='SIMULATOR COMMAND WITH ITS DUMP OPTION' tclsh scripts/power_workload.tcl NETLIST.v WORK_DIR ACTIVITY_FILE"
if {$argc != 3} {
    puts stderr $usage
    exit 2
}
lassign $argv netlist_path work_dir activity_path
set work_dir [file normalize $work_dir]
set activity_path [file normalize $activity_path]

proc fail {message} {
    puts "power_workload: FAIL, $message"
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

# Map the three thresholds onto the kit models
# The kit has behavioural models of the RVT cells only, with the same function.
set netlist [read_file $netlist_path]
set netlist [regsub -all {_ASAP7_75t_(SL|L)\M} $netlist {_ASAP7_75t_R}]

# Delay every flop and SRAM output by 1 ps
# The cell models carry no delays, so without it a register behind more clock
# buffers than the one that feeds it would take the new value on the same edge.
set sram_widths {fakeram_256x128 128 fakeram7_256x32 32 fakeram7_64x256 256}
set lines {}
set delays {}
set flop_count 0
set sram_count 0
set first_instance -1
set in_flop 0
set sram_width 0
set sram_bits ""
foreach line [split $netlist \n] {
    if {$first_instance < 0 && [regexp {^\s*(\w+_ASAP7_75t_R|fakeram\w*)\s} $line]} {
        set first_instance [llength $lines]
    }
    if {[regexp {^\s*SDFH\w+\s} $line]} {
        set in_flop 1
    }
    if {$in_flop && [regexp {^(.*?\.QN\()([^()]+)(\).*)$} $line -> head net tail]} {
        set wire flop_qn_$flop_count
        lappend delays "wire $wire;" "assign #0.001 $net = $wire;"
        set line $head$wire$tail
        incr flop_count
    }
    if {$in_flop && [string match "*);*" $line]} {
        set in_flop 0
    }
    if {[regexp {^\s*(fakeram\w+)\s} $line -> master]} {
        set sram_width [dict get $sram_widths $master]
    }
    if {$sram_width > 0 && [regexp {^(.*?\.rd_out\()(.*)$} $line -> head rest]} {
        set sram_bits $rest
        set line ""
    } elseif {$sram_bits ne ""} {
        append sram_bits " [string trim $line]"
        set line ""
    }
    if {$sram_bits ne "" && [regexp {^(\{[^{}]*\})\)(.*)$} $sram_bits -> bits tail]} {
        set wire sram_out_$sram_count
        lappend delays "wire \[[expr {$sram_width - 1}]:0\] $wire;" "assign #0.001 $bits = $wire;"
        set line "$head$wire)$tail"
        set sram_bits ""
        set sram_width 0
        incr sram_count
    }
    if {$line ne "" || $sram_bits eq ""} {
        lappend lines $line
    }
}
set flop_total [llength [regexp -all -inline -line {^\s*SDFH\w+\s} $netlist]]
set sram_total [llength [regexp -all -inline -line {^\s*fakeram\w+\s} $netlist]]
if {$first_instance < 0 || $flop_count != $flop_total || $sram_count != $sram_total || $flop_count == 0} {
    fail "delayed $flop_count of $flop_total flop outputs and $sram_count of $sram_total SRAM outputs"
}
set lines [linsert $lines $first_instance {*}$delays]
write_file $work_dir/ddc_slice.v "`timescale 1ns/1ps\n[join $lines \n]"
puts "power_workload: $flop_count flop and $sram_count SRAM outputs delayed by 1 ps in $work_dir/ddc_slice.v"

# List the sources
# Cell and SRAM models are libraries, so that the bench is the only top.
set sources ""
foreach model [lsort [glob $model_dir/asap7sc7p5t_*_RVT_TT_*.v]] {
    append sources "-v $model\n"
}
foreach sram [dict keys $sram_widths] {
    append sources "-v $project_dir/sim/$sram.v\n"
}
append sources "$work_dir/ddc_slice.v\n$project_dir/tb/ddc_slice_tb.sv\n"
write_file $work_dir/sources.f $sources

# Run the workload
# The bench reads its case files from tests/cases, so the run starts in the
# project's root.
cd $project_dir
file delete $activity_path
puts "power_workload: simulating the workload on $netlist_path"
set started [clock seconds]
set log_path $work_dir/sim.log
set period_ns 0.6667
set status [catch {exec {*}$::env(DDC_SIM) -f $work_dir/sources.f +test=workload +period_ns=$period_ns > $log_path 2>@1} message]
set log [read_file $log_path]
foreach line [split $log \n] {
    if {[regexp {^(test |case: |FIGURE |sustained |BENCH |MISMATCH |STOPPED )} $line]} {
        puts "power_workload: $line"
    }
}
puts "power_workload: simulation took [expr {[clock seconds] - $started}] s, log in $log_path"

# Judge the run
if {![regexp -line {^BENCH PASS} $log]} {
    if {$status != 0} {
        puts "power_workload: the simulator said: [lindex [split $message \n] 0]"
    }
    fail "the workload did not pass on the netlist"
}
set period_ps [expr {round($period_ns * 1000)}]
if {![regexp -line "^test workload, clock period $period_ps ps" $log]} {
    fail "the bench did not run the workload at $period_ps ps"
}
if {$status != 0} {
    fail "the simulator ended with an error: [lindex [split $message \n] 0]"
}
if {![file exists $activity_path] || [file size $activity_path] == 0} {
    fail "the simulator wrote no activity to $activity_path"
}
puts "power_workload: PASS, activity in $activity_path ([file size $activity_path] bytes)"
