# Clock tree of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage cts
open_stage detail_place {ss ff}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. They are hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin [$pin getNet]
        $pin disconnect
    }
}
puts "cts: [expr {[llength $sram_pins] / 2}] SRAM clock pins taken off the tree"

connect_supplies

# Move each clock gate to the middle of its registers
# The placer leaves the gates beside the clock pin, which would run every gated
# tree from the middle of the strip. Placed among their lanes, the gates become
# the leaves of one trunk that runs east and west from the clock pin.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        puts [format "cts: gate %s moved among its %d registers to (%.1f, %.1f)" [$inst getName] $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    }
}
detailed_placement

# Build the tree
# Clock wires are estimated on M5, where the trunk runs, and the tree is built
# of strong LVT buffers. The lane registers behind each clock gate are spread
# over their lane, so without a bound on the span of a leaf cluster some gated
# leaves ran 180 um of wire and broke the 60 ps clock slew limit at TT. The
# router's own options, such as bounds on skew and register pin slew, come
# from its hooks.
set_wire_rc -clock -layer $clock_wire_layer
set tree_options {}
if {[info commands ::flow_hook::clock_tree_options] ne ""} {
    set tree_options [::flow_hook::clock_tree_options]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tree_options
run_hook tree_built

# Put each clock cell on a supply via pair of its own
# A strong clock buffer draws up to 60 uA. Where one sat in a short row stub
# between macros, fed by a single M2-M5 via stack 4 um away, or two shared
# one stack, the 18 nm rails of M1 and M2 dropped 6 to 10 mV under it. Each
# tree buffer and clock gate is therefore moved onto the nearest pair of VDD
# and VSS via stacks, in a row piece with at least two such pairs, and no two
# share a pair. They are held there while the other cells are legalized.
# A clock cell moves at most 10 um, so that the tree keeps its balance.
proc via_columns {net_name} {
    set columns [dict create]
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[string match VIA23* [$via getName]]} {
                dict lappend columns [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return $columns
}

proc rail_vias {columns y0 y1} {
    set found {}
    foreach y [list $y0 $y1] {
        if {[dict exists $columns $y]} {
            set found [concat $found [dict get $columns $y]]
        }
    }
    return $found
}

set vdd_columns [via_columns VDD]
set vss_columns [via_columns VSS]
set site_width [[lindex [$block getRows] 0] getSpacing]
set site_x0 [[$block getCoreArea] xMin]

# Find the via pairs of every row piece
set pairs {}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    dict lappend row_spans $y0 [list [$box xMin] [$box xMax]]
    set vdd_vias [rail_vias $vdd_columns $y0 $y1]
    set found {}
    foreach vss_x [rail_vias $vss_columns $y0 $y1] {
        if {$vss_x <= [$box xMin] || $vss_x >= [$box xMax]} {
            continue
        }
        foreach vdd_x $vdd_vias {
            if {abs($vdd_x - $vss_x) < $dbu / 2} {
                lappend found [list $y0 [expr {($vdd_x + $vss_x) / 2}] [$row getOrient] $y1]
            }
        }
    }
    if {[llength $found] >= 2} {
        set pairs [concat $pairs $found]
    }
}


# Hang each SRAM on the nearest register leaf
# A leaf is a net of the free clock, behind no clock gate, that drives register
# clock pins.
proc is_gated {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
        continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]] || [is_gated $net]} {
        continue
    }
    set box [$driver getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $leaves] == 0} {
    error "cts: no register leaf of the free clock found"
}
# Each SRAM clock pin loads about 25 fF, as much as 50 flip-flops, so every
# SRAM takes a leaf of its own and that leaf's buffer is made the strongest,
# or the leaf's slew passes the 60 ps limit at TT.
set used_leaves {}
set strong_buffer [odb::dbDatabase_findMaster [ord::get_db] $clock_root_buffer]
foreach {pin old_net} $sram_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance ""
    foreach leaf $leaves {
        if {[lsearch -exact $used_leaves [[lindex $leaf 0] getName]] >= 0} {
            continue
        }
        set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $leaf 0]
            set best_distance $distance
        }
    }
    lappend used_leaves [$best getName]
    $pin connect $best
    foreach iterm [$best getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            [$iterm getInst] swapMaster $strong_buffer
        }
    }
    puts [format "cts: %s hung on %s, %.1f um away" [[$pin getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Note the fixed cells, taps and row ends
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_free {y x0 x1} {
    set inside 0
    foreach span [dict get $::row_spans $y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return 0
            }
        }
    }
    return 1
}

# Move the clock cells
set clock_cells {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_cells $inst
    }
}
set reach [expr {$clock_via_reach * $dbu}]
set used_pairs [dict create]
set moved 0
set distance_sum 0.0
set unmoved 0
foreach inst $clock_cells {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set targets {}
    foreach pair $pairs {
        lassign $pair y0 x orient y1
        set distance [expr {abs($x - $centre_x) + abs(($y0 + $y1) / 2 - $centre_y)}]
        if {$distance < $reach && ![dict exists $used_pairs "$y0 $x"] && ![dict exists $used_pairs "$y1 $x"]} {
            lappend targets [list $distance {*}$pair]
        }
    }
    set placed 0
    foreach target [lsort -integer -index 0 $targets] {
        lassign $target distance y0 x orient y1
        set x0 [expr {$site_x0 + round(double($x - $width / 2 - $site_x0) / $site_width) * $site_width}]
        set x1 [expr {$x0 + $width}]
        if {[span_free $y0 $x0 $x1]} {
            $inst setOrient $orient
            $inst setLocation $x0 $y0
            $inst setPlacementStatus FIRM
            dict lappend taken $y0 [list $x0 $x1]
            dict set used_pairs "$y0 $x" 1
            dict set used_pairs "$y1 $x" 1
            incr moved
            set distance_sum [expr {$distance_sum + $distance}]
            set placed 1
            break
        }
    }
    if {!$placed} {
        incr unmoved
    }
}
puts [format "cts: %d clock cells on via pairs of their own, moved %.1f um on average, %d left where the tree put them" \
    $moved [expr {$moved > 0 ? $distance_sum / $moved / $dbu : 0.0}] $unmoved]
detailed_placement
foreach inst $clock_cells {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# Time with the tree
# The constraints are read again, so that the port budgets count from the mean
# arrival of the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/$stage/skew.txt
report_stage_timing ${stage}_tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
check_placement
estimate_parasitics -placement
run_hook repaired

# Report
report_clock_skew >> $build_dir/$stage/skew.txt
report_stage_timing $stage
report_design_area

save_stage $stage
