# Spare cell groups: what the stage and the check share
#
# A spare cell is named spare_gNN_KIND_I, its group's tie cells
# spare_gNN_tie_I and their nets spare_gNN_low_I, so that the group and the
# kind of every spare follow from its name. A net may not share a cell's
# name, since the netlist could then not be read.

# The registers of each unit in spare_units, as a dict of unit name to
# instances; instance names are matched without their escapes
proc spare_unit_registers {block} {
    set found [dict create]
    foreach {unit patterns} $::spare_units {
        dict set found $unit {}
    }
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        foreach {unit patterns} $::spare_units {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    dict lappend found $unit $inst
                    break
                }
            }
        }
    }
    return $found
}

# The cells that a whole group holds, as a dict of kind to count, tie cells
# included
proc spare_group_kinds {} {
    set kinds [dict create]
    set inputs 0
    foreach {cell count} $::spare_mix {
        dict incr kinds [lindex [split $cell _] 0] $count
        set master [odb::dbDatabase_findMaster [ord::get_db] $cell]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK} && [$mterm getName] ne "CLK"} {
                incr inputs $count
            }
        }
    }
    dict set kinds tie [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    return $kinds
}

# The area of one group in um2, tie cells included
proc spare_group_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach {cell count} $::spare_mix {
        set master [odb::dbDatabase_findMaster [ord::get_db] $cell]
        set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set tie [odb::dbDatabase_findMaster [ord::get_db] $::spare_tie]
    set ties [dict get [spare_group_kinds] tie]
    return [expr {$area + $ties * double([$tie getWidth]) * [$tie getHeight] / $dbu / $dbu}]
}

# Group number and kind of a spare instance, or an empty list
proc spare_of {inst} {
    if {[regexp {^spare_g(\d+)_([A-Za-z0-9]+)_(\d+)$} [$inst getName] -> group kind copy]} {
        return [list [scan $group %d] $kind]
    }
    return {}
}

# Centre of a group, the mean of its cells' centres, as {x y} in um
proc spare_group_centre {cells dbu} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $cells] / $dbu}] [expr {$sum_y / [llength $cells] / $dbu}]]
}

# Span of a group, the bounding box of its placed cells' outlines, as
# {width height} in um, or an empty list when none is placed
proc spare_group_span {cells dbu} {
    set boxes {}
    foreach inst $cells {
        if {[$inst isPlaced]} {
            lappend boxes [$inst getBBox]
        }
    }
    if {[llength $boxes] == 0} {
        return {}
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    return [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}
