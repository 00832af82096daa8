# Spare cell groups of ddc_slice
#
# Adds the groups of spare cells after global placement and scan stitching,
# where the registers of the units in spare_units lie once legalized. The
# places are found by query: every such register is a candidate, the first
# group goes to the register nearest their centroid, and each next one to the
# register farthest from every group so far, until spare_group_count groups
# stand. Each group's cells go on free sites of a compact box of a few rows
# next to its place, within spare_group_width x spare_group_height um, and
# are held there (FIRM) through every later legalization. Gates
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

# The free sites, to put each group's cells on
# Laid side by side on one row over the legalized cells, as in release 1.3,
# a group was pulled apart by the legalizer of detail_place, each cell to a
# free site of its own, and the legalizer of the clock tree stage moved the
# cells again. A group whose place lay in a lane's flag region fared worst,
# since the legalizer keeps every cell that is not a flag register out of
# those regions: group 30 of release 1.3 was spread over 25.5 x 17.0 um
# around them. Each group's cells therefore go on free sites of a few rows
# next to its place, in a flag region too, and are held there (FIRM), so
# that every later legalization moves the other cells and leaves the group
# as it is. The legalizer does not move a held cell out of a region.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set first_row [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set row_height [[$first_row getSite] getHeight]
set row_count [expr {([$core yMax] - $core_y0) / $row_height}]
set max_rows [expr {int(floor($spare_group_height * $dbu / $row_height + 1e-6))}]
set max_width [expr {int(floor($spare_group_width * $dbu / $site_width + 1e-6)) * $site_width}]

# Free spans of sites of each row, as a dict of row index to a list of
# {x0 x1} in database units, and the orientation of each row
set free [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $core_y0) / $row_height}]
    if {([$box xMin] - $core_x0) % $site_width != 0 || ([$box yMin] - $core_y0) % $row_height != 0} {
        error "spares: row [$row getName] is off the site grid of the core"
    }
    dict lappend free $index [list [$box xMin] [$box xMax]]
    dict set row_orient $index [$row getOrient]
}

# Take a span off the free sites of the rows that it covers
proc take_span {x0 y0 x1 y1} {
    set first [expr {max(0, ($y0 - $::core_y0) / $::row_height)}]
    set last [expr {min($::row_count, ($y1 - $::core_y0 + $::row_height - 1) / $::row_height)}]
    for {set index $first} {$index < $last} {incr index} {
        if {![dict exists $::free $index]} {
            continue
        }
        set spans {}
        foreach span [dict get $::free $index] {
            lassign $span a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend spans $span
                continue
            }
            # The sites that the span leaves whole
            set left [expr {$::core_x0 + (($x0 - $::core_x0) / $::site_width) * $::site_width}]
            set right [expr {$::core_x0 + (($x1 - $::core_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
            if {$left > $a} {
                lappend spans [list $a $left]
            }
            if {$right < $b} {
                lappend spans [list $right $b]
            }
        }
        dict set ::free $index $spans
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Lay cells of the given widths on the free sites of rows first to last - 1
# within x0 to x1, each on the site nearest the box centre that is left;
# returns a list of {x row} for each cell, or an empty list when they do not
# fit
proc pack_box {widths x0 x1 first last} {
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_row [expr {($first + $last - 1) / 2.0}]
    # Each bin fills from its end nearest the centre: {row next end direction}
    set bins {}
    for {set index $first} {$index < $last} {incr index} {
        if {![dict exists $::free $index]} {
            continue
        }
        foreach span [dict get $::free $index] {
            lassign $span a b
            set a [expr {max($a, $x0)}]
            set b [expr {min($b, $x1)}]
            if {$b - $a < $::site_width} {
                continue
            }
            set middle [expr {$a + round(($centre_x - $a) / $::site_width) * $::site_width}]
            if {$middle <= $a} {
                lappend bins [list $index $a $b 1]
            } elseif {$middle >= $b} {
                lappend bins [list $index $b $a -1]
            } else {
                lappend bins [list $index $middle $b 1] [list $index $middle $a -1]
            }
        }
    }
    set places {}
    foreach width $widths {
        set best ""
        set best_cost ""
        set bin_index 0
        foreach bin $bins {
            lassign $bin index next end direction
            if {$direction * ($end - $next) >= $width} {
                set left [expr {$direction > 0 ? $next : $next - $width}]
                set cost [expr {abs($left + $width / 2.0 - $centre_x) + abs($index - $centre_row) * $::row_height}]
                if {$best eq "" || $cost < $best_cost} {
                    set best $bin_index
                    set best_cost $cost
                }
            }
            incr bin_index
        }
        if {$best eq ""} {
            return {}
        }
        lassign [lindex $bins $best] index next end direction
        set left [expr {$direction > 0 ? $next : $next - $width}]
        lappend places [list $left $index]
        lset bins $best 1 [expr {$next + $direction * $width}]
    }
    return $places
}

# Box shapes, as {width in sites, rows, cost}, the cheapest first. A shape
# costs half its perimeter in um, with each row weighed as eight times its
# height, so that a group takes as few rows as the free sites allow, close
# to the single row of release 1.3.
set shapes {}
foreach sites {100 140 180} {
    if {$sites * $site_width > $max_width} {
        set sites [expr {$max_width / $site_width}]
    }
    foreach rows {2 3 4 6 8 12 18} {
        if {$rows > $max_rows} {
            set rows $max_rows
        }
        lappend shapes [list $sites $rows [expr {($sites * $site_width + 8 * $rows * $row_height) / 2.0 / $dbu}]]
    }
}
set shapes [lsort -unique -real -index 2 $shapes]

# Offsets of a box centre from a group's place, in sites and rows, nearest
# first, up to spare_shift um
set shift_sites [expr {int($spare_shift * $dbu / $site_width)}]
set shift_rows [expr {int($spare_shift * $dbu / $row_height)}]
set offsets {}
for {set dx -$shift_sites} {$dx <= $shift_sites} {incr dx 10} {
    for {set dy -$shift_rows} {$dy <= $shift_rows} {incr dy} {
        set distance [expr {(abs($dx) * $site_width + abs($dy) * $row_height) / double($dbu)}]
        if {$distance <= $spare_shift} {
            lappend offsets [list $dx $dy $distance]
        }
    }
}
set offsets [lsort -real -index 2 $offsets]

# Find the cheapest box near a point that holds cells of the given widths:
# the cost of its shape plus the distance of its centre from the point.
# Returns {cost {x row} ...}, or an empty list.
proc place_group {x y widths} {
    set widths [lsort -integer -decreasing $widths]
    set total [tcl::mathop::+ {*}$widths]
    set best ""
    set best_cost ""
    set point_row [expr {($y - $::core_y0) / double($::row_height) - 0.5}]
    foreach shape $::shapes {
        lassign $shape sites rows shape_cost
        if {$best ne "" && $shape_cost >= $best_cost} {
            break
        }
        set width [expr {$sites * $::site_width}]
        if {$width * $rows < $total} {
            continue
        }
        foreach offset $::offsets {
            lassign $offset dx dy distance
            if {$best ne "" && $shape_cost + $distance >= $best_cost} {
                break
            }
            set x0 [expr {$x + $dx * $::site_width - $width / 2}]
            set x0 [expr {$::core_x0 + round(double($x0 - $::core_x0) / $::site_width) * $::site_width}]
            set first [expr {int(round($point_row + $dy - ($rows - 1) / 2.0))}]
            set last [expr {$first + $rows}]
            if {$first < 0 || $last > $::row_count} {
                continue
            }
            set places [pack_box $widths $x0 [expr {$x0 + $width}] $first $last]
            if {[llength $places] > 0} {
                set best [list $widths $places]
                set best_cost [expr {$shape_cost + $distance}]
                break
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [list $best_cost {*}$best]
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
set span_x_max 0.0
set span_y_max 0.0
set shift_max 0.0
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

    # Put the cells on free sites of a compact box next to the place
    lassign $place x y
    set widths [lmap inst $cells { [$inst getMaster] getWidth }]
    set found [place_group $x $y $widths]
    if {[llength $found] == 0} {
        error [format "spares: no free box of %.1f x %.1f um within %.1f um of group %02d's place (%.1f, %.1f)" \
            $spare_group_width $spare_group_height $spare_shift $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign $found cost sorted places
    # Widest cells first, as place_group laid them
    set order [lsort -integer -decreasing -indices $widths]
    foreach index $order site $places {
        set inst [lindex $cells $index]
        lassign $site left row
        set bottom [expr {$core_y0 + $row * $row_height}]
        $inst setOrient [dict get $row_orient $row]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        take_span $left $bottom [expr {$left + [[$inst getMaster] getWidth]}] [expr {$bottom + $row_height}]
    }
    set box_x0 ""
    foreach inst $cells {
        set box [$inst getBBox]
        if {$box_x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_x0 box_y0 box_x1 box_y1
        }
        set box_x0 [expr {min($box_x0, [$box xMin])}]
        set box_y0 [expr {min($box_y0, [$box yMin])}]
        set box_x1 [expr {max($box_x1, [$box xMax])}]
        set box_y1 [expr {max($box_y1, [$box yMax])}]
    }
    set span_x [expr {double($box_x1 - $box_x0) / $dbu}]
    set span_y [expr {double($box_y1 - $box_y0) / $dbu}]
    set shift [expr {(abs(($box_x0 + $box_x1) / 2.0 - $x) + abs(($box_y0 + $box_y1) / 2.0 - $y)) / $dbu}]
    if {$span_x > $span_x_max} {
        set span_x_max $span_x
        set widest [format "group %02d %.1f x %.1f um" $group $span_x $span_y]
    }
    if {$span_y > $span_y_max} {
        set span_y_max $span_y
        set tallest [format "group %02d %.1f x %.1f um" $group $span_x $span_y]
    }
    set shift_max [expr {max($shift_max, $shift)}]
    incr cell_count [llength $cells]
    incr group
}
puts [format "spares: every group on free sites within %.1f x %.1f um, widest %s, tallest %s" \
    $spare_group_width $spare_group_height $widest $tallest]
puts [format "spares: every group's centre within %.1f um of its place" $shift_max]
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
