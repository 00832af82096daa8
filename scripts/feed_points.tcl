#!/usr/bin/env tclsh
# Supply feed points for sign-off
# Usage: tclsh scripts/feed_points.tcl [FLOORPLAN_FIGURES]

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
source $project_dir/flow/bumps.tcl
set figures_file $build_dir/floorplan/figures.tcl
if {$argc > 0} {
    set figures_file [lindex $argv 0]
}

# Read the core outline
if {[catch {source $figures_file} message]} {
    puts stderr "feed_points: cannot read $figures_file: $message"
    exit 1
}
set core_box [list $core_x0_um $core_y0_um $core_x1_um $core_y1_um]
puts stderr "feed_points: core [format {%.3f %.3f %.3f %.3f} {*}$core_box], bump pitch $bump_pitch um per rail"

# Place the points under each pad
# Each bump feeds its M9 strap over the length of its pad, so the points run
# along the strap within the pad and inside the core.
set clearance [expr {$top_strap_width / 2.0 + 1.0}]
set half_pad [expr {$bump_pad / 2.0}]
set points(VDD) {}
set points(VSS) {}
foreach bump [bump_positions $core_box $bump_pitch $top_strap_pitch $clearance] {
    lassign $bump net x y
    for {set strap -$half_pad} {$strap <= $half_pad} {set strap [expr {$strap + $top_strap_pitch}]} {
        set point_x [expr {$x + $strap}]
        if {$point_x < $core_x0_um + $clearance || $point_x > $core_x1_um - $clearance} {
            continue
        }
        for {set offset -$half_pad} {$offset <= $half_pad} {set offset [expr {$offset + $bump_feed_step}]} {
            set point_y [expr {$y + $offset}]
            if {$point_y < $core_y0_um + $clearance || $point_y > $core_y1_um - $clearance} {
                continue
            }
            lappend points($net) [format {["M9", %.3f, %.3f]} $point_x $point_y]
        }
    }
}

# Print the TOML
foreach net {VDD VSS} {
    if {[llength $points($net)] == 0} {
        puts stderr "feed_points: no bump of $net lies on the core"
        exit 1
    }
}
puts "\[power.sources\]"
foreach net {VDD VSS} {
    puts "$net = \["
    puts "    [join $points($net) ",\n    "],"
    puts "\]"
    puts stderr "feed_points: $net has [llength $points($net)] points"
}
