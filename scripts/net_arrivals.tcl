# Latest arrival of listed nets

# Reads DDC_INPUT (by default the finished database) at SS in mode func, with
# DDC_SPEF or an extraction of its own, and writes the latest arrival in ps
# at the driver of each net named in DDC_NETS to DDC_REPORT.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file normalize [info script]]] routed_corner.tcl]
set_thread_count 4

if {[catch {check_layout} path]} {
    puts "net_arrivals: FAIL, $path"
    exit 1
}
set report_path [check_report $build_dir/checks/net_arrivals.txt]
if {[catch {read_routed_corner $path SS [file rootname $report_path].spef} source]} {
    puts "net_arrivals: FAIL, $source"
    exit 1
}
puts "net_arrivals: $source"

set names [open $::env(DDC_NETS)]
set report [open $report_path w]
puts $report "# Written by scripts/net_arrivals.tcl from $path at SS, mode func"
set count 0
while {[gets $names name] >= 0} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        puts "net_arrivals: FAIL, no net $name"
        exit 1
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
        set arrival [get_property $driver arrival_max]
    } else {
        set arrival [get_property [get_ports -quiet -of_objects $net] arrival_max]
    }
    puts $report "$name [format %.1f $arrival]"
    incr count
}
close $report
close $names
puts "net_arrivals: $count nets, report in $report_path"
