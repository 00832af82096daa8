# Workload power at one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] routed_corner.tcl]
set_thread_count 4

proc fail {message} {
    global corner
    puts "power_ss: $corner FAIL, $message"
    exit 1
}

# Pick the corner, the layout and the activity
set corner SS
if {[info exists ::env(DDC_CORNER)]} {
    set corner [string toupper $::env(DDC_CORNER)]
}
if {$corner ni {SS TT}} {
    fail "unknown corner $corner"
}
set input_path $build_dir/finish/$design.odb
if {[info exists ::env(DDC_INPUT)]} {
    set input_path $::env(DDC_INPUT)
}
set dump_path $build_dir/power_ss/workload.vcd
if {[info exists ::env(DDC_VCD)]} {
    set dump_path $::env(DDC_VCD)
}
set scope ddc_slice_tb/dut
if {[info exists ::env(DDC_VCD_SCOPE)]} {
    set scope $::env(DDC_VCD_SCOPE)
}
set report_path $build_dir/power_ss/power_$corner.txt
if {[info exists ::env(DDC_REPORT)]} {
    set report_path $::env(DDC_REPORT)
}
foreach path [list $input_path $dump_path] {
    if {![file exists $path] || [file size $path] == 0} {
        fail "no file $path, or it is empty"
    }
}
file mkdir [file dirname $report_path]

# Read the layout in mode func with the built tree
puts "power_ss: $corner, reading $input_path"
if {[catch {read_routed_corner $input_path $corner [file rootname $report_path].spef} source]} {
    fail $source
}
puts "power_ss: $corner, $source"
set unmodelled [lmap cell [get_cells *] {
    if {[get_property $cell liberty_cell] ne ""} {
        continue
    }
    get_property $cell ref_name
}]
if {[llength $unmodelled] > 0} {
    fail "[llength $unmodelled] instances have no Liberty cell, first of [lindex $unmodelled 0]"
}

# Take the period of clk
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    fail "the constraints define no clock clk"
}
set period_ps [get_property $clock period]

# Measure the length of the dump
# A dump that was cut off still annotates every pin named in its header, so
# its last time stamp is printed for comparison with the run.
set channel [open $dump_path]
set header [read $channel 4096]
seek $channel [expr {max(0, [file size $dump_path] - 4096)}]
set tail [read $channel]
close $channel
set units {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6}
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\M} $header -> step unit]} {
    fail "the dump states no time scale in its header"
}
set stamps [regexp -all -inline -line {^#(\d+)\s*$} $tail]
if {[llength $stamps] == 0} {
    fail "the end of the dump holds no time stamp"
}
set dump_ns [expr {[lindex $stamps end] * $step * [dict get $units $unit]}]
puts [format "power_ss: %s the dump covers %.1f ns, %.0f cycles of clk" $corner $dump_ns [expr {1000.0 * $dump_ns / $period_ps}]]
if {1000.0 * $dump_ns < $period_ps} {
    fail "the dump holds no whole clock cycle"
}

# Read the workload activity
puts "power_ss: $corner, reading the activity of $scope in $dump_path"
set started [clock seconds]
if {[catch {read_vcd -scope $scope $dump_path} message]} {
    fail "the dump could not be read: $message"
}
puts "power_ss: $corner, dump read in [expr {[clock seconds] - $started}] s"

# Count the pins that the dump annotates
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pin_count 0
set dumped 0
foreach line [split [string trim $annotation] \n] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
        fail "unexpected line in the activity annotation: $line"
    }
    incr pin_count $count
    if {$origin eq "vcd"} {
        set dumped $count
    }
}
if {$pin_count == 0} {
    fail "the design has no pins to annotate"
}
set dumped_pct [expr {100.0 * $dumped / $pin_count}]
puts [format "power_ss: %s activity from the dump on %d of %d pins (%.1f%%)" $corner $dumped $pin_count $dumped_pct]
if {$dumped_pct < 95.0} {
    fail [format "only %.1f%% of the pins have activity from the dump, under 95%% (is the scope %s right?)" \
        $dumped_pct $scope]
}

# Count the register clock pins by the source of their activity
# The timer gives the pins of the free-running clock the activity of clk from
# the constraints, and the pins behind a clock gate that of the dump, so the
# gates' own idle cycles are counted.
set clock_pins [all_registers -edge_triggered -clock_pins]
set from_clock 0
set from_dump 0
foreach pin $clock_pins {
    switch [lindex [get_property $pin activity] 2] {
        clock { incr from_clock }
        vcd { incr from_dump }
    }
}
puts [format "power_ss: %s register clock pins: %d on clk at %.1f ps, %d behind clock gates from the dump, %d from neither" \
    $corner $from_clock $period_ps $from_dump [expr {[llength $clock_pins] - $from_clock - $from_dump}]]

# Measure the power by group
# design_power gives internal, switching, leakage and total for the whole
# design, then for the sequential, combinational, clock, macro and pad groups.
set values [sta::design_power [sta::cmd_corner]]
if {[llength $values] != 24} {
    fail "the timer gave [llength $values] power figures, not 24"
}
set groups {total sequential combinational clock macro pad}
set parts {internal switching leakage total}
set index 0
foreach group $groups {
    foreach part $parts {
        set watts [lindex $values $index]
        if {[catch {expr {$watts >= 0 && $watts < 1e3}} sane] || !$sane} {
            fail "the $part power of the $group group is $watts W"
        }
        set power($group,$part) [expr {1000.0 * $watts}]
        incr index
    }
}
set total $power(total,total)
if {$total <= 0} {
    fail "the total power is zero"
}

# Print the figures
# The SRAM Liberty files are typical only, at every corner, so the macro
# group and every total that holds it are estimates.
puts [format "power_ss: %s total %.2f mW: internal %.2f, switching %.2f, leakage %.3f mW" \
    $corner $total $power(total,internal) $power(total,switching) $power(total,leakage)]
puts [format "power_ss: %s   %-16s %9s %9s %9s %9s %7s" $corner group internal switching leakage total share]
foreach group {sequential combinational clock macro} {
    set label $group
    if {$group eq "macro"} {
        set label "SRAM (estimate)"
    }
    puts [format "power_ss: %s   %-16s %9.2f %9.2f %9.3f %9.2f %6.1f%%" $corner $label \
        $power($group,internal) $power($group,switching) $power($group,leakage) $power($group,total) \
        [expr {100.0 * $power($group,total) / $total}]]
}
puts [format "power_ss: %s SRAM share %.2f mW (%.1f%%) is an estimate: the SRAM Liberty is typical only" \
    $corner $power(macro,total) [expr {100.0 * $power(macro,total) / $total}]]

# Compare with the sign-off's figure
if {[info exists ::env(DDC_SIGNOFF_MW)] && $::env(DDC_SIGNOFF_MW) ne ""} {
    set signoff_mw $::env(DDC_SIGNOFF_MW)
    if {![string is double -strict $signoff_mw] || $signoff_mw <= 0} {
        fail "DDC_SIGNOFF_MW is $signoff_mw, not a power in mW"
    }
    puts [format "power_ss: %s total against the sign-off's %.1f mW at TT: %+.1f%%" $corner $signoff_mw \
        [expr {100.0 * ($total - $signoff_mw) / $signoff_mw}]]
}

# Write the report and the figures
set sram_cells {}
foreach master $sram_masters {
    lappend sram_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}
report_power -digits 4 > $report_path
report_power -instances $sram_cells -digits 4 >> $report_path
report_power -highest_power_instances 20 -digits 4 >> $report_path
set figures [open [file rootname $report_path].figures w]
foreach group {total sequential combinational clock macro} {
    foreach part $parts {
        puts $figures [format "%s_%s_mw %.4f" $group $part $power($group,$part)]
    }
}
puts $figures [format "dumped_pins_pct %.2f" $dumped_pct]
close $figures
puts "power_ss: $corner, report in $report_path"
puts "power_ss: $corner PASS"
