# Shared steps of the workload power scripts
# power_ss.tcl and power_groups.tcl source this file. Each procedure raises
# an error with the reason, which the caller prints as its own failure.

# The length of a dump in ns, from its time scale and its last time stamp
# A dump that was cut off still annotates every pin named in its header, so
# the caller prints this length for comparison with the run.
proc dump_length_ns {dump_path} {
    set channel [open $dump_path]
    set header [read $channel 4096]
    seek $channel [expr {max(0, [file size $dump_path] - 4096)}]
    set tail [read $channel]
    close $channel
    set units {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6}
    if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\M} $header -> step unit]} {
        error "the dump states no time scale in its header"
    }
    set stamps [regexp -all -inline -line {^#(\d+)\s*$} $tail]
    if {[llength $stamps] == 0} {
        error "the end of the dump holds no time stamp"
    }
    return [expr {[lindex $stamps end] * $step * [dict get $units $unit]}]
}

# Read the activity of one scope of the dump; returns the seconds it took
proc read_dump {scope dump_path} {
    set started [clock seconds]
    if {[catch {read_vcd -scope $scope $dump_path} message]} {
        error "the dump could not be read: $message"
    }
    return [expr {[clock seconds] - $started}]
}

# The pins that the dump annotates, and all pins to annotate: {dumped total}
proc dump_annotation {} {
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    set pin_count 0
    set dumped 0
    foreach line [split [string trim $annotation] \n] {
        if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
            error "unexpected line in the activity annotation: $line"
        }
        incr pin_count $count
        if {$origin eq "vcd"} {
            set dumped $count
        }
    }
    if {$pin_count == 0} {
        error "the design has no pins to annotate"
    }
    return [list $dumped $pin_count]
}

# Count the register clock pins by the source of their activity
# The timer gives the pins of the free-running clock the activity of clk from
# the constraints, and the pins behind a clock gate that of the dump, so the
# gates' own idle cycles are counted. Returns {from_clock from_dump all}.
proc clock_pin_sources {} {
    set clock_pins [all_registers -edge_triggered -clock_pins]
    set from_clock 0
    set from_dump 0
    foreach pin $clock_pins {
        switch [lindex [get_property $pin activity] 2] {
            clock { incr from_clock }
            vcd { incr from_dump }
        }
    }
    return [list $from_clock $from_dump [llength $clock_pins]]
}

# The session's power by the timer's own groups, in mW
# design_power gives internal, switching, leakage and total for the whole
# design, then for the sequential, combinational, clock, macro and pad groups.
# Returns a dict with keys GROUP,PART.
proc design_power_mw {} {
    set values [sta::design_power [sta::cmd_corner]]
    if {[llength $values] != 24} {
        error "the timer gave [llength $values] power figures, not 24"
    }
    set power {}
    set index 0
    foreach group {total sequential combinational clock macro pad} {
        foreach part {internal switching leakage total} {
            set watts [lindex $values $index]
            if {[catch {expr {$watts >= 0 && $watts < 1e3}} sane] || !$sane} {
                error "the $part power of the $group group is $watts W"
            }
            dict set power $group,$part [expr {1000.0 * $watts}]
            incr index
        }
    }
    if {[dict get $power total,total] <= 0} {
        error "the total power is zero"
    }
    return $power
}

# Whether an instance is a cell without function: a tap, fill or decap
# The kit models these in no Liberty file, so the timer gives them no cell
# (liberty_cell is NULL) and no power.
proc physical_cell {cell} {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    return [expr {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
        || [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]}]
}

# The masters of the instances that have no Liberty cell, cells without
# function left out
proc unmodelled_masters {} {
    set masters {}
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] in {"" NULL} && ![physical_cell $cell]} {
            lappend masters [get_property $cell ref_name]
        }
    }
    return $masters
}

# Pick the layout, the activity and the report
# DDC_INPUT, DDC_VCD, DDC_VCD_SCOPE and DDC_REPORT name others than those of
# the finished layout. Sets input_path, dump_path, scope and report_path in
# the caller.
proc power_inputs {default_report} {
    upvar input_path input_path dump_path dump_path scope scope report_path report_path
    set input_path $::build_dir/finish/$::design.odb
    if {[info exists ::env(DDC_INPUT)]} {
        set input_path $::env(DDC_INPUT)
    }
    set dump_path $::build_dir/power_ss/workload.vcd
    if {[info exists ::env(DDC_VCD)]} {
        set dump_path $::env(DDC_VCD)
    }
    set scope ddc_slice_tb/dut
    if {[info exists ::env(DDC_VCD_SCOPE)]} {
        set scope $::env(DDC_VCD_SCOPE)
    }
    set report_path $default_report
    if {[info exists ::env(DDC_REPORT)]} {
        set report_path $::env(DDC_REPORT)
    }
    foreach path [list $input_path $dump_path] {
        if {![file exists $path] || [file size $path] == 0} {
            fail "no file $path, or it is empty"
        }
    }
}
