# Scan hold check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set_thread_count 4
set margin_ps 0.0
if {[info exists ::env(DDC_HOLD_MARGIN)]} {
    set margin_ps $::env(DDC_HOLD_MARGIN)
}
if {![info exists ::env(DDC_INPUT)]} {
    puts "scan_hold: FAIL, DDC_INPUT names no layout"
    exit 1
}
set path $::env(DDC_INPUT)
if {![file exists $path]} {
    puts "scan_hold: FAIL, no file $path"
    exit 1
}

# Read the layout at FF
read_layout $path
read_libraries ff

# Constrain mode free with the shift clock
# Mode shift holds scan_en at 1, and the timer then passes no clock through
# the clock gates, so the chains are timed here with scan_en left free.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::ddc_sdc_mode free

# Take the port budgets from the mean clock arrival of the built tree
# Without this the scan inputs are launched at the ideal clock edge, which
# shows the first flop of every chain about 140 ps short of hold. The
# constraints are read once the wires are in (below).
set ::clock_tree_built 1

# Find the scan flops
# The spare flip-flops (spare_g*) are set aside and counted: their scan
# inputs are not in the report, while the link out of each one is, at the
# scan input of the flop after it. make check-spares checks their ties.
set flops {}
set spare_flops 0
foreach flop [get_cells -filter "ref_name =~ SDFH*" *] {
    if {[string match spare_g* [get_full_name $flop]]} {
        incr spare_flops
    } else {
        lappend flops $flop
    }
}
set si_pins [get_pins -of_objects $flops -filter "lib_pin_name == SI"]
puts "scan_hold: [llength $flops] scan flops, [llength $si_pins] scan inputs, $spare_flops spare flops set aside"
if {[llength $flops] == 0 || [llength $si_pins] != [llength $flops]} {
    puts "scan_hold: FAIL, the scan flops or their scan inputs were not found"
    exit 1
}

# Cut one clock pin for the bad-input test
if {[info exists ::env(DDC_CUT_CLOCK)] && $::env(DDC_CUT_CLOCK)} {
    set victim [lindex $flops [expr {[llength $flops] / 2}]]
    [[sta::sta_to_db_inst $victim] findITerm CLK] disconnect
    puts "scan_hold: took the clock off [get_full_name $victim]"
}

# Read or extract the parasitics
# The kit has one set of extraction rules, so the parasitics of the finish
# stage serve the FF corner as well.
file mkdir $build_dir/checks
set report_path $build_dir/checks/scan_hold.txt
if {[info exists ::env(DDC_REPORT)]} {
    set report_path $::env(DDC_REPORT)
}
if {[info exists ::env(DDC_SPEF)]} {
    set spef_path $::env(DDC_SPEF)
} else {
    set spef_path [file rootname $report_path].spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_path
}
# The constraints, with the port budgets on the wires (read_wires in
# flow/common.tcl), then the shift clock
read_wires $spef_path
create_clock -name clk -period 5000 [get_ports clk]
set_propagated_clock [all_clocks]

# Take the hold slack of every scan input
set report [open $report_path w]
puts $report "# scan input, hold slack at FF in ps (INF: no hold check)"
set unclocked {}
set unchecked {}
set below 0
set worst_ps INF
set worst_pin ""
set worst_name ""
foreach pin $si_pins {
    set name [get_full_name $pin]
    set flop [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    if {[llength [get_property $clock_pin clocks]] == 0} {
        lappend unclocked [get_full_name $flop]
    }
    set slack [get_property $pin slack_min]
    puts $report "$name $slack"
    if {![string is double -strict $slack] || $slack > 1e20} {
        lappend unchecked $name
        continue
    }
    if {$slack < $margin_ps} {
        incr below
    }
    if {$worst_name eq "" || $slack < $worst_ps} {
        set worst_ps $slack
        set worst_pin $pin
        set worst_name $name
    }
}

# Report the worst path
close $report
if {$worst_name ne ""} {
    report_checks -path_delay min -to $worst_pin -format full_clock_expanded >> $report_path
}
puts "scan_hold: [llength $unclocked] scan flops without a clock, [llength $unchecked] scan inputs without a hold check"
foreach name [lrange $unclocked 0 4] {
    puts "scan_hold:   no clock at $name"
}
foreach name [lrange $unchecked 0 4] {
    puts "scan_hold:   no hold check at $name"
}
if {$worst_name ne ""} {
    puts [format "scan_hold: worst scan input hold slack %.1f ps at %s, %d inputs under %.1f ps (list in %s)" \
        $worst_ps $worst_name $below $margin_ps $report_path]
}

# Judge
if {[llength $unclocked] > 0 || [llength $unchecked] > 0} {
    puts "scan_hold: FAIL, a scan input is not timed"
    exit 1
}
if {$below > 0} {
    puts "scan_hold: FAIL, hold slack under the margin on $below scan inputs"
    exit 1
}
puts "scan_hold: PASS"
