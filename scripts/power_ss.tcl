# Workload power at one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] routed_corner.tcl]
source [file join [file dirname [file normalize [info script]]] power_common.tcl]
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
power_inputs $build_dir/power_ss/power_$corner.txt
file mkdir [file dirname $report_path]

# Read the layout in mode func with the built tree
puts "power_ss: $corner, reading $input_path"
if {[catch {read_routed_corner $input_path $corner [file rootname $report_path].spef} source]} {
    fail $source
}
puts "power_ss: $corner, $source"
set unmodelled [unmodelled_masters]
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
if {[catch {dump_length_ns $dump_path} dump_ns]} {
    fail $dump_ns
}
puts [format "power_ss: %s the dump covers %.1f ns, %.0f cycles of clk" $corner $dump_ns [expr {1000.0 * $dump_ns / $period_ps}]]
if {1000.0 * $dump_ns < $period_ps} {
    fail "the dump holds no whole clock cycle"
}

# Read the workload activity
puts "power_ss: $corner, reading the activity of $scope in $dump_path"
if {[catch {read_dump $scope $dump_path} seconds]} {
    fail $seconds
}
puts "power_ss: $corner, dump read in $seconds s"

# Count the pins that the dump annotates
if {[catch {dump_annotation} counts]} {
    fail $counts
}
lassign $counts dumped pin_count
set dumped_pct [expr {100.0 * $dumped / $pin_count}]
puts [format "power_ss: %s activity from the dump on %d of %d pins (%.1f%%)" $corner $dumped $pin_count $dumped_pct]
if {$dumped_pct < 95.0} {
    fail [format "only %.1f%% of the pins have activity from the dump, under 95%% (is the scope %s right?)" \
        $dumped_pct $scope]
}

# Count the register clock pins by the source of their activity
# (power_common.tcl tells which source a pin takes)
lassign [clock_pin_sources] from_clock from_dump clock_pin_count
puts [format "power_ss: %s register clock pins: %d on clk at %.1f ps, %d behind clock gates from the dump, %d from neither" \
    $corner $from_clock $period_ps $from_dump [expr {$clock_pin_count - $from_clock - $from_dump}]]

# Measure the power by the timer's groups
if {[catch {design_power_mw} values]} {
    fail $values
}
array set power $values
set parts {internal switching leakage total}
set total $power(total,total)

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
