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

source [file join [file dirname [file normalize [info script]]] netlist_sim.tcl]
set model_dir [simulation_setup]
file mkdir $work_dir

# Map the three thresholds onto the kit models
set netlist [rvt_netlist [read_file $netlist_path]]

# Delay every flop and SRAM output by 1 ps
# The workload reads the SRAMs, whose models also answer on the clock edge.
lassign [delayed_netlist $netlist 1] text flop_count sram_count
write_file $work_dir/ddc_slice.v $text
puts "power_workload: $flop_count flop and $sram_count SRAM outputs delayed by 1 ps in $work_dir/ddc_slice.v"

# List the sources
set sources [model_sources $model_dir]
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
