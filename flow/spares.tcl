# Spare cell groups of ddc_slice
#
# Adds the groups of spare cells after global placement and scan stitching,
# where the registers of the units in spare_units lie once legalized. The
# places are found by query: every such register is a candidate, the first
# group goes to the register nearest their centroid, and each next one to the
# register farthest from every group so far, until spare_group_count groups
# stand. Each group's cells are laid side by side on the nearest row that
# holds them, and detailed placement legalizes them in the next stage; the
# ECO stage gathers again the groups that the legalizations spread beyond
# their bounds (flow/spare_gather.tcl). Gates
# and tie cells are kept from the optimizer; the spare flip-flops are left
# free, because the tree builder stops on a flop that may not be touched.
# They are clocked from the clock pin until the tree stage, so that every
# register is timed before the tree, and then join the nearest register leaf.

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] spare_units.tcl]
set stage spares
open_stage scan_stitch ss

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Legalize first
# Global placement leaves some registers over the macros, where no group can
# stand. Found on those places, one group of the reference rows' frame
# control went 85 um from its register, under the macro.
detailed_placement

# Find the registers of the listed units
set points {}
dict for {unit registers} [spare_unit_registers $block] {
    if {[llength $registers] == 0} {
        error "spares: unit $unit has no register"
    }
    foreach inst $registers {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
puts "spares: [llength $points] registers in [llength [dict keys $spare_units]] units"

# Choose the places, farthest first
set sum_x 0.0
set sum_y 0.0
foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre_x [expr {$sum_x / [llength $points]}]
set centre_y [expr {$sum_y / [llength $points]}]
set first 0
set first_distance ""
set index 0
foreach point $points {
    set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
    if {$first_distance eq "" || $distance < $first_distance} {
        set first $index
        set first_distance $distance
    }
    incr index
}
set places [list [lindex $points $first]]
set nearest [lmap point $points {
    expr {abs([lindex $point 0] - [lindex $places 0 0]) + abs([lindex $point 1] - [lindex $places 0 1])}
}]
while {[llength $places] < $spare_group_count} {
    set far 0
    set index 0
    foreach distance $nearest {
        if {$distance > [lindex $nearest $far]} {
            set far $index
        }
        incr index
    }
    set place [lindex $points $far]
    lappend places $place
    set nearest [lmap point $points distance $nearest {
        expr {min($distance, abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1]))}
    }]
}
puts [format "spares: %d places, every listed register within %.1f um of one" \
    [llength $places] [expr {double([tcl::mathfunc::max {*}$nearest]) / $dbu}]]

# The rows, to put each group's cells on
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set core_x0 [[$block getCoreArea] xMin]

proc row_at {x y width} {
    set best ""
    set best_distance ""
    foreach row $::rows {
        lassign $row y0 y1 x0 x1 orient
        if {$x1 - $x0 < $width} {
            continue
        }
        set near_x [expr {max($x0 + $width / 2, min($x, $x1 - $width / 2))}]
        set distance [expr {abs($near_x - $x) + abs(($y0 + $y1) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

# Add the groups
proc master {name} {
    set found [odb::dbDatabase_findMaster [ord::get_db] $name]
    if {$found eq "NULL"} {
        error "spares: no cell $name in the libraries"
    }
    return $found
}

set group 0
set cell_count 0
set tie_master [master $spare_tie]
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    error "spares: the clock pin clk has no net"
}
foreach place $places {
    set prefix [format "spare_g%02d" $group]
    set cells {}
    set inputs {}
    foreach {cell count} $spare_mix {
        set cell_master [master $cell]
        for {set copy 0} {$copy < $count} {incr copy} {
            set kind [lindex [split $cell _] 0]
            set inst [odb::dbInst_create $block $cell_master "${prefix}_${kind}_$copy"]
            lappend cells $inst
            foreach mterm [$cell_master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}
                        && [$mterm getName] ne "CLK"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
            if {[string match SDF* $cell]} {
                [$inst findITerm CLK] connect $clock_net
            }
        }
    }

    # Tie the inputs, spare_tie_fanout to a tie cell
    set tie_index 0
    for {set start 0} {$start < [llength $inputs]} {incr start $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$tie_index"]
        set net [odb::dbNet_create $block "${prefix}_low_$tie_index"]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs $start [expr {$start + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
        incr tie_index
    }

    # Lay the cells side by side on the nearest row, from the place outward
    lassign $place x y
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set row [row_at $x $y $width]
    if {$row eq ""} {
        error "spares: no row for a group near [expr {double($x) / $dbu}], [expr {double($y) / $dbu}]"
    }
    lassign $row y0 y1 x0 x1 orient
    set left [expr {$core_x0 + round(double($x - $width / 2 - $core_x0) / $site_width) * $site_width}]
    set left [expr {max($x0, min($left, $x1 - $width))}]
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $left $y0
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    incr cell_count [llength $cells]
    incr group
}
connect_supplies

# Keep the gates, tie cells and tie nets from the optimizer
set kept 0
foreach inst [$block getInsts] {
    set spare [spare_of $inst]
    if {$spare ne "" && ![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
        if {[lindex $spare 1] eq "tie"} {
            [[$inst findITerm L] getNet] setDoNotTouch 1
        }
    }
}
puts "spares: $kept gates and tie cells kept from the optimizer"
puts [format "spares: %d groups of %d cells at %.1f um2 each, %d cells in all" $group [expr {$cell_count / $group}] \
    [spare_group_area] $cell_count]

save_stage $stage
