# Where the detailed router's violations lie after a given iteration
#
# Reads the database that detailed routing starts from (DDC_INPUT, by default
# build/ddc_slice/route_repaired/ddc_slice.odb, which the route stage
# writes), routes it in detail up to iteration DDC_ITERATIONS (default 5,
# counted from 1), and writes the violations that are left to DDC_REPORT.
# It then prints them by layer and by type, in 20 um columns of the strip, and
# the ten densest 20 by 20 um windows. The database is not saved.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts routed_corner.tcl]
set_thread_count 4

set input $build_dir/route_repaired/$design.odb
if {[info exists ::env(DDC_INPUT)]} {
    set input $::env(DDC_INPUT)
}
if {![file exists $input]} {
    puts "route_violations: FAIL, no database $input"
    exit 1
}
set iterations 5
if {[info exists ::env(DDC_ITERATIONS)]} {
    set iterations $::env(DDC_ITERATIONS)
}
set report [check_report $build_dir/route_probe/violations_$iterations.rpt]

read_db $input
read_libraries ss
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock milliseconds]
detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "route_violations: %d iterations in %.1f s, %d violations left" $iterations $seconds [detailed_route_num_drvs]]

# Read the report: a violation's header line names its type, then its layer
# and bounding box follow
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set by_layer [dict create]
set by_type [dict create]
set by_column [dict create]
set by_window [dict create]
set count 0
set unread 0
set file [open $report r]
set type ""
set layer ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
        continue
    }
    if {[regexp {^\s*srcs:} $line]} {
        continue
    }
    if {[regexp {^\s*comment:} $line]} {
        continue
    }
    if {[regexp {^\s*bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer\s*(\S+)} \
            $line -> x0 y0 x1 y1 layer]} {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        dict incr by_layer $layer
        dict incr by_type $type
        dict incr by_column [expr {int($x / 20) * 20}]
        dict incr by_window "[expr {int($x / 20) * 20}] [expr {int($y / 20) * 20}] $layer"
        incr count
        continue
    }
    if {[string trim $line] ne ""} {
        incr unread
    }
}
close $file
if {$unread > 0} {
    puts "route_violations: FAIL, $unread lines of $report not read"
    exit 1
}
if {$count != [detailed_route_num_drvs]} {
    puts "route_violations: note, the report holds $count of [detailed_route_num_drvs] violations"
}
puts "route_violations: by layer: [join [lmap {key value} [lsort -stride 2 -index 1 -integer -decreasing $by_layer] {string cat $key " " $value}] {, }]"
puts "route_violations: by type: [join [lmap {key value} [lsort -stride 2 -index 1 -integer -decreasing $by_type] {string cat $key " " $value}] {, }]"
set columns {}
for {set x 0} {$x < $width} {incr x 20} {
    lappend columns [format "%d:%d" $x [expr {[dict exists $by_column $x] ? [dict get $by_column $x] : 0}]]
}
puts "route_violations: by 20 um column (x from): [join $columns { }]"
foreach {key value} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_window] 0 19] {
    lassign $key x y layer
    puts [format "route_violations: window x %d-%d y %d-%d um on %s: %d" $x [expr {$x + 20}] $y [expr {$y + 20}] $layer $value]
}
