#!/usr/bin/env tclsh
# Four-state reset check

set usage "usage: DDC_SIM='SIMULATOR COMMAND' tclsh scripts/xcheck.tcl WORK_DIR ?--drop-reset? ?TEST ...?"
if {$argc < 1} {
    puts stderr $usage
    exit 2
}
set work_dir [file join [pwd] [lindex $argv 0]]
set tests {}
set drop_reset 0
foreach word [lrange $argv 1 end] {
    if {$word eq "--drop-reset"} {
        set drop_reset 1
    } elseif {[string match -* $word]} {
        puts stderr $usage
        exit 2
    } else {
        lappend tests $word
    }
}
if {[llength $tests] == 0} {
    set tests {reset_mid reset_sweep}
}
if {![info exists ::env(DDC_SIM)] || $::env(DDC_SIM) eq ""} {
    puts "xcheck: FAIL, DDC_SIM names no simulator"
    exit 1
}

# Run from the project root, where the bench finds its cases
cd [file dirname [file dirname [file normalize [info script]]]]
file mkdir $work_dir

# List the sources
set channel [open sim/ddc_slice.f]
set sources [split [string trim [read $channel]] \n]
close $channel
lappend sources tb/ddc_slice_tb.sv

# Take the reset off the active table register in a copy of the RTL
# This is the bad input that the check must reject: sts_table then stays
# unknown after reset until the first row starts.
if {$drop_reset} {
    set original rtl/ddc_frame_control.v
    set channel [open $original]
    set text [read $channel]
    close $channel
    set changed [regsub {\n\s*current_table <= 1'b0;} $text {} text]
    if {$changed != 1} {
        puts "xcheck: FAIL, the reset of current_table was not found in $original"
        exit 1
    }
    set copy $work_dir/ddc_frame_control.v
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    set sources [lmap source $sources { expr {$source eq $original ? $copy : $source} }]
    puts "xcheck: using $copy, without the reset of current_table"
}
set channel [open $work_dir/sources.f w]
puts $channel [join $sources \n]
close $channel

# Run each test and read its verdict
set failures 0
foreach test $tests {
    set log_path $work_dir/$test.log
    puts "xcheck: running $test in the four-state simulator"
    set started [clock seconds]
    set status [catch {exec {*}$::env(DDC_SIM) -f $work_dir/sources.f +test=$test > $log_path 2>@1}]
    set channel [open $log_path]
    set log [read $channel]
    close $channel
    set unknown [regexp -inline -line {^MISMATCH .*unknown control output.*$} $log]
    set verdict [lindex [regexp -all -inline -line {^BENCH (?:PASS|FAIL)$} $log] end]
    set seconds [expr {[clock seconds] - $started}]
    foreach line [regexp -all -inline -line {^(?:case: |FIGURE ).*$} $log] {
        puts "xcheck: $test $line"
    }
    if {[llength $unknown] > 0} {
        puts "xcheck: $test first unknown output: [lindex $unknown 0]"
    }
    if {$status == 0 && $verdict eq "BENCH PASS" && [llength $unknown] == 0} {
        puts "xcheck: $test PASS, no unknown control output, $seconds s"
    } else {
        if {$verdict eq ""} {
            set verdict "no verdict"
        }
        puts "xcheck: $test FAIL, $verdict, simulator exit [expr {$status ? "non-zero" : 0}], $seconds s, log in $log_path"
        incr failures
    }
}

if {$failures > 0} {
    puts "xcheck: FAIL, $failures of [llength $tests] runs"
    exit 1
}
puts "xcheck: PASS, [llength $tests] runs"
