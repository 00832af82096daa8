# Spare cell groups of a layout
#
# Reads DDC_INPUT (a database or a DEF; by default the finished database)
# and checks the spare groups against the flow's settings, which the
# specification (Spare cells) states:
#   - spare_group_count groups, each with every kind of the mix in its count;
#   - every input of a free spare gate tied to a spare tie cell, and the
#     data input of a free spare flop too, every tie cell driving spare
#     inputs only, every free spare gate output open;
#   - every free spare flop on a scan chain: scan enable on scan_en, scan
#     input driven by the chain, output leading to scan inputs alone;
#   - every input of a used spare driven, and its output loaded, and with
#     DDC_SPARES_FREE set to 1 (the base layout, whose groups are all
#     unused) no spare used at all;
#   - every spare flip-flop clocked from a buffer that also clocks the
#     design's registers, that is from a register leaf of the tree;
#   - every register of the units in spare_units within spare_reach um of the
#     centre of a whole group;
#   - every group's cells, tie cells included, within a box of
#     spare_group_width x spare_group_height um (the bounding box of their
#     outlines).
# Writes the census, the spans and the distances to DDC_REPORT.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_units.tcl]
source [file join [file dirname [file normalize [info script]]] routed_corner.tcl]
source [file join [file dirname [file normalize [info script]]] spare_use.tcl]

proc fail {message} {
    puts "check_spares: FAIL, $message"
    exit 1
}

if {[catch {check_layout} input_path]} {
    fail $input_path
}
set report_path [check_report $build_dir/checks/spares.txt]
if {[catch {read_layout $input_path} message]} {
    fail "cannot read $input_path: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_spares: reading $input_path"

# Census by group and kind
set wanted [spare_group_kinds]
set census [dict create]
set members [dict create]
foreach inst [$block getInsts] {
    set spare [spare_of $inst]
    if {$spare eq ""} {
        continue
    }
    lassign $spare group kind
    dict incr census "$group $kind"
    dict lappend members $group $inst
}
set failures {}
set groups [lsort -integer [dict keys $members]]
if {[llength $groups] != $spare_group_count} {
    lappend failures "[llength $groups] groups, not $spare_group_count"
}
set whole {}
foreach group $groups {
    set short {}
    dict for {kind count} $wanted {
        set have [expr {[dict exists $census "$group $kind"] ? [dict get $census "$group $kind"] : 0}]
        if {$have != $count} {
            lappend short "$kind $have of $count"
        }
    }
    foreach key [dict keys $census "$group *"] {
        if {![dict exists $wanted [lindex $key 1]]} {
            lappend short "[lindex $key 1] not in the mix"
        }
    }
    if {[llength $short] > 0} {
        lappend failures [format "group %02d holds %s" $group [join $short {, }]]
    } else {
        lappend whole $group
    }
}
set kinds_total [dict create]
dict for {key count} $census {
    dict incr kinds_total [lindex $key 1] $count
}
puts "check_spares: [llength $groups] groups, [llength $whole] whole, [dict size $census] group and kind pairs"
puts "check_spares: by kind: [join [lmap kind [dict keys $wanted] { format "%s %d" $kind [expr {[dict exists $kinds_total $kind] ? [dict get $kinds_total $kind] : 0}] }] {, }]"

# Tell whether a net is scan_en or a buffered branch of it
# The repairs buffer scan_en with buffers and pairs of inverters.
proc from_scan_enable {net} {
    set inverted 0
    for {set step 0} {$step < 128 && $net ne "NULL"} {incr step} {
        if {[$net getName] eq "scan_en"} {
            return [expr {!$inverted}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Ties, open outputs and clocks
# A used spare is part of the logic, so its inputs must be driven and its
# output loaded.
set tied 0
set open 0
set clocked 0
set chained 0
set used {}
set bad_connections {}
foreach group $groups {
    foreach inst [dict get $members $group] {
        set kind [lindex [spare_of $inst] 1]
        if {![$inst isPlaced]} {
            lappend bad_connections "[$inst getName] is not placed"
        }
        set use [spare_use $inst]
        if {$use eq "used"} {
            lappend used [$inst getName]
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin "[$inst getName]/[$mterm getName]"
            if {$use eq "used"} {
                set drivers 0
                set loads 0
                if {$net ne "NULL"} {
                    set drivers [llength [$net getBTerms]]
                    foreach other [$net getITerms] {
                        if {$other eq $iterm} {
                            continue
                        } elseif {[$other getIoType] eq "OUTPUT"} {
                            incr drivers
                        } else {
                            incr loads
                        }
                    }
                }
                if {[$iterm getIoType] eq "OUTPUT" ? $loads == 0 : $drivers == 0} {
                    lappend bad_connections "$pin of a used spare is open"
                }
                continue
            }
            if {$kind eq "tie"} {
                if {$net eq "NULL"} {
                    lappend bad_connections "$pin drives nothing"
                    continue
                }
                foreach load [$net getITerms] {
                    if {$load ne $iterm && [spare_of [$load getInst]] eq ""} {
                        lappend bad_connections "$pin drives [[$load getInst] getName]/[[$load getMTerm] getName], not a spare"
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    lappend bad_connections "$pin drives a port"
                }
                continue
            }
            set flop [string match SDF* [[$inst getMaster] getName]]
            if {$flop && [$mterm getName] eq "QN"} {
                if {[scan_only $net]} {
                    incr chained
                } else {
                    lappend bad_connections "$pin leads to no scan input alone"
                }
            } elseif {$flop && [$mterm getName] eq "SE"} {
                if {![from_scan_enable $net]} {
                    lappend bad_connections "$pin is not on scan_en"
                }
            } elseif {$flop && [$mterm getName] eq "SI"} {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other getIoType] eq "OUTPUT"} {
                            set driver [[$other getInst] getMaster]
                        }
                    }
                }
                if {$net eq "NULL" || ([llength [$net getBTerms]] == 0
                        && ($driver eq "" || ![regexp {^(SDF|BUF|HB|INV)} [$driver getName]]))} {
                    lappend bad_connections "$pin is on no scan chain"
                }
            } elseif {[$iterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend bad_connections "$pin is not open"
                } else {
                    incr open
                }
            } elseif {[$mterm getName] eq "CLK"} {
                if {$net eq "NULL"} {
                    lappend bad_connections "$pin is not clocked"
                    continue
                }
                set driver ""
                set registers 0
                foreach other [$net getITerms] {
                    if {[$other getIoType] eq "OUTPUT"} {
                        set driver [$other getInst]
                    } elseif {[[$other getMTerm] getName] eq "CLK" && [spare_of [$other getInst]] eq ""} {
                        incr registers
                    }
                }
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $registers == 0} {
                    lappend bad_connections "$pin is on [$net getName], which is no register leaf of the tree"
                } else {
                    incr clocked
                }
            } else {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other getIoType] eq "OUTPUT"} {
                            set driver [$other getInst]
                        }
                    }
                }
                if {$driver eq "" || [[$driver getMaster] getName] ne $spare_tie || [spare_of $driver] eq ""} {
                    lappend bad_connections "$pin is not tied by a spare tie cell"
                } else {
                    incr tied
                }
            }
        }
    }
}
puts "check_spares: $tied inputs tied, $open outputs open, $clocked flip-flops on register leaves, $chained on scan chains"
puts "check_spares: [llength $used] spares used[expr {[llength $used] ? ": [join [lsort $used]]" : ""}]"
if {[llength $bad_connections] > 0} {
    lappend failures "[llength $bad_connections] connections wrong, first: [lindex $bad_connections 0]"
}
if {[info exists ::env(DDC_SPARES_FREE)] && $::env(DDC_SPARES_FREE) eq "1" && [llength $used] > 0} {
    lappend failures "[llength $used] spares used where the base allows none, first: [lindex [lsort $used] 0]"
}

# Span of each group: the bounding box of its cells' outlines, ties included
set spans [dict create]
foreach group $groups {
    set span [spare_group_span [dict get $members $group] $dbu]
    if {[llength $span] > 0} {
        dict set spans $group $span
    }
}
set spread {}
set widest ""
set tallest ""
dict for {group span} $spans {
    lassign $span span_x span_y
    if {$widest eq "" || $span_x > [lindex [dict get $spans $widest] 0]} {
        set widest $group
    }
    if {$tallest eq "" || $span_y > [lindex [dict get $spans $tallest] 1]} {
        set tallest $group
    }
    # Spans are whole sites and rows, so a margin of 1 nm only takes off rounding
    if {$span_x > $spare_group_width + 0.001 || $span_y > $spare_group_height + 0.001} {
        lappend spread [list $group $span_x $span_y [expr {max($span_x / $spare_group_width, $span_y / $spare_group_height)}]]
    }
}
if {$widest ne ""} {
    puts [format "check_spares: largest group span %.2f x %.2f um (widest, group %02d), %.2f x %.2f um (tallest, group %02d), limit %.1f x %.1f um" \
        {*}[dict get $spans $widest] $widest {*}[dict get $spans $tallest] $tallest $spare_group_width $spare_group_height]
}
if {[llength $spread] > 0} {
    lassign [lindex [lsort -real -decreasing -index 3 $spread] 0] group span_x span_y
    set message [format "group %02d spans %.1f x %.1f um, more than %.1f x %.1f um" $group $span_x $span_y \
        $spare_group_width $spare_group_height]
    if {[llength $spread] > 1} {
        set more [expr {[llength $spread] - 1}]
        append message " (and $more more group[expr {$more > 1 ? "s" : ""}])"
    }
    lappend failures $message
}

# Centre of each whole group
set centres {}
foreach group $whole {
    lappend centres [list $group {*}[spare_group_centre [dict get $members $group] $dbu]]
}

# Distance of each unit's registers to the nearest whole group
set rows {}
set far_units 0
dict for {unit registers} [spare_unit_registers $block] {
    if {[llength $registers] == 0} {
        lappend failures "unit $unit has no register"
        continue
    }
    if {[llength $centres] == 0} {
        continue
    }
    set distances {}
    set far_group ""
    set far_distance -1
    foreach inst $registers {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set best ""
        set best_group ""
        foreach centre $centres {
            lassign $centre group cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set best_group $group
            }
        }
        lappend distances $best
        if {$best > $far_distance} {
            set far_distance $best
            set far_group $best_group
        }
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    set median [lindex $distances [expr {$count / 2}]]
    set largest [lindex $distances end]
    lappend rows [list $unit $count $median $largest $far_group]
    if {$largest > $spare_reach} {
        incr far_units
    }
}
if {[llength $centres] == 0} {
    lappend failures "no whole group"
}
if {$far_units > 0} {
    lappend failures [format "%d units have registers more than %.1f um from a whole group" $far_units $spare_reach]
}

# Write the census, the spans and the distances
set report [open $report_path w]
puts $report "# Written by scripts/check_spares.tcl from $input_path"
puts $report "# group, centre x um, centre y um, cells, span x um, span y um"
foreach centre $centres {
    lassign $centre group cx cy
    lassign {0 0} span_x span_y
    if {[dict exists $spans $group]} {
        lassign [dict get $spans $group] span_x span_y
    }
    puts $report [format "group %02d %.2f %.2f %d %.2f %.2f" $group $cx $cy [llength [dict get $members $group]] $span_x $span_y]
}
puts $report "# unit, registers, median and largest distance to the nearest whole group (um), that group"
foreach row $rows {
    lassign $row unit count median largest group
    puts $report [format "unit {%s} %d %.1f %.1f %02d" $unit $count $median $largest $group]
}
close $report
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 4] {
    lassign $row unit count median largest group
    puts [format "check_spares: %-26s %4d registers, median %.1f um, largest %.1f um (group %02d)" $unit $count $median $largest $group]
}
if {[llength $rows] > 0} {
    puts [format "check_spares: farthest register of any unit %.1f um from a whole group, limit %.1f um" \
        [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]] $spare_reach]
}
puts "check_spares: report in $report_path"

if {[llength $failures] > 0} {
    fail [join $failures "; "]
}
puts "check_spares: PASS"
