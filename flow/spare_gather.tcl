# Gather the spare groups on the routed layout
#
# The spare stage lays each group's cells on one row where the registers of
# its units lie, and the later legalizations push them apart where the rows
# are full: on run 86, group 22 was spread over 14.2 x 5.1 um, and one
# register of the lane 2 compare stage ended 30.1 um from the nearest group,
# against the bounds of spare_group_width x spare_group_height and
# spare_reach (flow/settings.tcl). Holding every group fixed from the spare
# stage on (runs 73 to 78) changed the whole placement, and no such layout
# routed. Here only the groups that break a bound move, on the routed layout,
# onto free sites; the ECO stage then routes their nets again.
#
# A group that spans more than the bound is packed again round its centre. A
# register farther than spare_reach less spare_gather_reserve from every
# group draws the nearest group that can move to it, while every other
# register keeps within that distance of a group. The moved group's cells go
# on the free sites of a box of at most spare_group_width x
# spare_group_height, as near the target as the free sites allow. The cells
# keep their nets: a moved flip-flop stays on its clock leaf and its chain.
# Moved cells are held (FIRM), since the legalizer keeps cells that are not
# region members out of the flag and row registers' regions, where a target
# may lie.
#
# Requires flow/spare_units.tcl.

# Free spans of sites on each row, as a dict of row index to {x0 x1} in
# database units, leaving out the cells in skip
proc gather_free_spans {block skip} {
    set free [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $::gather_y0) / $::gather_row_height}]
        dict lappend free $index [list [$box xMin] [$box xMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [dict exists $skip [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set first [expr {max(0, ([$box yMin] - $::gather_y0) / $::gather_row_height)}]
        set last [expr {([$box yMax] - $::gather_y0 + $::gather_row_height - 1) / $::gather_row_height}]
        for {set index $first} {$index < $last} {incr index} {
            if {![dict exists $free $index]} {
                continue
            }
            set spans {}
            foreach span [dict get $free $index] {
                lassign $span a b
                if {[$box xMax] <= $a || [$box xMin] >= $b} {
                    lappend spans $span
                    continue
                }
                if {[$box xMin] > $a} {
                    lappend spans [list $a [$box xMin]]
                }
                if {[$box xMax] < $b} {
                    lappend spans [list [$box xMax] $b]
                }
            }
            dict set free $index $spans
        }
    }
    return $free
}

# Pack cells of the given widths (widest first) into the free sites of rows
# first to last - 1 between x0 and x1: each cell takes the free place nearest
# the box's centre. Returns a list of {x row} in the order of the widths, or
# an empty list when they do not fit.
proc gather_pack {free widths x0 x1 first last} {
    set site $::gather_site_width
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_row [expr {($first + $last - 1) / 2.0}]
    # Free intervals that the cells may take: {row a b}
    set intervals {}
    for {set index $first} {$index < $last} {incr index} {
        if {![dict exists $free $index]} {
            continue
        }
        foreach span [dict get $free $index] {
            lassign $span a b
            set a [expr {max($a, $x0)}]
            set b [expr {min($b, $x1)}]
            set a [expr {$::gather_x0 + (($a - $::gather_x0 + $site - 1) / $site) * $site}]
            if {$b - $a >= $site} {
                lappend intervals [list $index $a $b]
            }
        }
    }
    set places {}
    foreach width $widths {
        set best ""
        set best_cost ""
        set number 0
        foreach interval $intervals {
            lassign $interval index a b
            if {$b - $a >= $width} {
                # The site in the interval nearest the centre
                set left [expr {$a + round(($centre_x - $width / 2.0 - $a) / $site) * $site}]
                set left [expr {max($a, min($left, $a + (($b - $a - $width) / $site) * $site))}]
                set cost [expr {abs($left + $width / 2.0 - $centre_x) + abs($index - $centre_row) * $::gather_row_height}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $number $left]
                    set best_cost $cost
                }
            }
            incr number
        }
        if {$best eq ""} {
            return {}
        }
        lassign $best number left
        lassign [lindex $intervals $number] index a b
        lappend places [list $left $index]
        # Split the interval round the cell
        set pieces {}
        if {$left - $a >= $site} {
            lappend pieces [list $index $a $left]
        }
        if {$b - ($left + $width) >= $site} {
            lappend pieces [list $index [expr {$left + $width}] $b]
        }
        set intervals [lreplace $intervals $number $number {*}$pieces]
    }
    return $places
}

# Find a box of at most the bound near the point (x, y) that holds the cells,
# and place them there. Few rows come first: a box costs its offset from the
# point plus one row height for each row. Returns the offset in um, or an
# empty string when nothing within spare_gather_search um holds them.
proc gather_place {block cells x y} {
    set skip [dict create]
    foreach inst $cells {
        dict set skip [$inst getName] 1
    }
    set free [gather_free_spans $block $skip]
    set order [lsort -integer -decreasing -index 1 [lmap inst $cells {list $inst [[$inst getMaster] getWidth]}]]
    set widths [lmap item $order {lindex $item 1}]
    set dbu [$block getDbUnitsPerMicron]
    set site $::gather_site_width
    set row_height $::gather_row_height
    set width [expr {int(floor($::spare_group_width * $dbu / $site + 1e-6)) * $site}]
    set max_rows [expr {int(floor($::spare_group_height * $dbu / $row_height + 1e-6))}]
    set step [expr {int(round(0.5 * $dbu / $site))}]
    set reach_sites [expr {int($::spare_gather_search * $dbu / $site)}]
    set reach_rows [expr {int($::spare_gather_search * $dbu / $row_height)}]
    set point_row [expr {($y - $::gather_y0) / double($row_height) - 0.5}]
    set best ""
    set best_cost ""
    foreach rows [lsort -unique -integer [list 2 3 4 6 9 12 $max_rows]] {
        if {$rows > $max_rows} {
            continue
        }
        set row_cost [expr {$rows * double($row_height) / $dbu}]
        if {$best ne "" && $row_cost >= $best_cost} {
            break
        }
        for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
            for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx $step} {
                set offset [expr {(abs($dx) * $site + abs($dy) * $row_height) / double($dbu)}]
                if {$offset > $::spare_gather_search || ($best ne "" && $row_cost + $offset >= $best_cost)} {
                    continue
                }
                set x0 [expr {$x + $dx * $site - $width / 2}]
                set x0 [expr {$::gather_x0 + round(double($x0 - $::gather_x0) / $site) * $site}]
                set first [expr {int(round($point_row + $dy - ($rows - 1) / 2.0))}]
                if {$first < 0 || $first + $rows > $::gather_row_count} {
                    continue
                }
                set places [gather_pack $free $widths $x0 [expr {$x0 + $width}] $first [expr {$first + $rows}]]
                if {[llength $places] > 0} {
                    set best [list $offset $places]
                    set best_cost [expr {$row_cost + $offset}]
                }
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best offset places
    foreach item $order place $places {
        lassign $item inst
        lassign $place left index
        $inst setOrient [dict get $::gather_orient $index]
        $inst setLocation $left [expr {$::gather_y0 + $index * $row_height}]
        $inst setPlacementStatus FIRM
    }
    return $offset
}

# Farthest distance (um, Manhattan) from any point to the nearest centre
proc gather_farthest {points centres} {
    set far 0.0
    set far_index -1
    set index 0
    foreach point $points {
        lassign $point x y
        set near ""
        dict for {group centre} $centres {
            lassign $centre cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$near eq "" || $distance < $near} {
                set near $distance
            }
        }
        if {$near > $far} {
            set far $near
            set far_index $index
        }
        incr index
    }
    return [list $far $far_index]
}

# Move the groups that break a bound; returns the list of moved groups
proc gather_spares {block} {
    set dbu [$block getDbUnitsPerMicron]
    set first_row [lindex [$block getRows] 0]
    set ::gather_site_width [$first_row getSpacing]
    set ::gather_row_height [[$first_row getSite] getHeight]
    set core [$block getCoreArea]
    set ::gather_x0 [$core xMin]
    set ::gather_y0 [$core yMin]
    set ::gather_row_count [expr {([$core yMax] - $::gather_y0) / $::gather_row_height}]
    set ::gather_orient [dict create]
    foreach row [$block getRows] {
        dict set ::gather_orient [expr {([[$row getBBox] yMin] - $::gather_y0) / $::gather_row_height}] [$row getOrient]
    }

    # The groups and the registers that they serve
    set members [dict create]
    foreach inst [$block getInsts] {
        set spare [spare_of $inst]
        if {$spare ne ""} {
            dict lappend members [lindex $spare 0] $inst
        }
    }
    set points {}
    set names {}
    dict for {unit registers} [spare_unit_registers $block] {
        foreach inst $registers {
            set box [$inst getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            lappend names [$inst getName]
        }
    }
    set centres [dict create]
    dict for {group cells} $members {
        dict set centres $group [spare_group_centre $cells $dbu]
    }
    set moved {}

    # Pack the spread groups again round their centres
    dict for {group cells} $members {
        lassign [spare_group_span $cells $dbu] span_x span_y
        if {$span_x <= $::spare_group_width + 0.001 && $span_y <= $::spare_group_height + 0.001} {
            continue
        }
        lassign [dict get $centres $group] cx cy
        set offset [gather_place $block $cells [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]]
        if {$offset eq ""} {
            error [format "gather: no free box near group %02d" $group]
        }
        dict set centres $group [spare_group_centre $cells $dbu]
        lassign [spare_group_span $cells $dbu] new_x new_y
        puts [format "gather: group %02d packed from %.2f x %.2f um to %.2f x %.2f um, centre moved %.1f um" \
            $group $span_x $span_y $new_x $new_y [expr {abs([lindex [dict get $centres $group] 0] - $cx) \
            + abs([lindex [dict get $centres $group] 1] - $cy)}]]
        lappend moved $group
    }

    # Bring a group to each register that lies too far from every group
    set limit [expr {$::spare_reach - $::spare_gather_reserve}]
    for {set round 0} {$round < 8} {incr round} {
        lassign [gather_farthest $points $centres] far far_index
        if {$far <= $limit} {
            break
        }
        lassign [lindex $points $far_index] rx ry
        # Candidate groups, nearest first; the target lies on the way from
        # the register to the group, half the limit from the register
        set candidates [lsort -real -index 1 [lmap {group centre} $centres {
            list $group [expr {abs([lindex $centre 0] - $rx) + abs([lindex $centre 1] - $ry)}]
        }]]
        set chosen ""
        foreach candidate [lrange $candidates 0 7] {
            lassign $candidate group distance
            if {$group in $moved} {
                continue
            }
            lassign [dict get $centres $group] cx cy
            set share [expr {max(0.0, 1.0 - 0.5 * $limit / $distance)}]
            set tx [expr {$rx + ($cx - $rx) * (1.0 - $share)}]
            set ty [expr {$ry + ($cy - $ry) * (1.0 - $share)}]
            set trial [dict replace $centres $group [list $tx $ty]]
            if {[lindex [gather_farthest $points $trial] 0] <= $limit - 2.0} {
                set chosen [list $group $tx $ty]
                break
            }
        }
        if {$chosen eq ""} {
            error [format "gather: no group can move to %s (%.1f um from the nearest)" [lindex $names $far_index] $far]
        }
        lassign $chosen group tx ty
        lassign [dict get $centres $group] cx cy
        set cells [dict get $members $group]
        set offset [gather_place $block $cells [expr {round($tx * $dbu)}] [expr {round($ty * $dbu)}]]
        if {$offset eq ""} {
            error [format "gather: no free box near %.1f, %.1f um for group %02d" $tx $ty $group]
        }
        dict set centres $group [spare_group_centre $cells $dbu]
        lassign [spare_group_span $cells $dbu] new_x new_y
        puts [format "gather: group %02d moved %.1f um towards %s, %.1f um from the nearest group; now %.2f x %.2f um" \
            $group [expr {abs([lindex [dict get $centres $group] 0] - $cx) + abs([lindex [dict get $centres $group] 1] - $cy)}] \
            [lindex $names $far_index] $far $new_x $new_y]
        lappend moved $group
    }
    lassign [gather_farthest $points $centres] far far_index
    if {$far > $limit} {
        error [format "gather: %s is still %.1f um from every group" [lindex $names $far_index] $far]
    }
    puts [format "gather: %d groups moved, every listed register within %.1f um of a group (limit %.1f um)" \
        [llength $moved] $far $::spare_reach]
    return $moved
}
