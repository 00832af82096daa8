# Clock tree of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] spare_units.tcl]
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

# Take the spare flip-flops off the tree as well
# The spare stage clocks them from the clock pin, so that they are timed
# before the tree; after the tree they join the nearest register leaf.
set spare_clock_pins 0
foreach inst [$block getInsts] {
    if {[spare_of $inst] ne "" && [string match SDF* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
            incr spare_clock_pins
        }
    }
}
puts "cts: $spare_clock_pins spare flip-flop clock pins taken off the tree"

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


# Clock each SRAM at the depth of the register leaves
# A net is gated when a clock gate lies between it and the clock pin.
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

# A register leaf is a net driven by a tree buffer that clocks registers. A
# branch is a net of the free clock that feeds the buffers of register
# leaves. Each SRAM gets a clock buffer of its own beside its clock pin, fed
# from the branch that passes nearest to that pin, at the depth of the register
# leaves. Hung on a register leaf instead, as in release 1.2, an SRAM at the
# west end of the reference group had no free leaf within 38 um, so its pin
# sat at the end of 72 um of leaf wire with 59.1 ps of slew at TT against
# the 60 ps limit.
set branches [dict create]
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
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set box [$driver getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[is_gated $net]} {
        continue
    }
    set branch [[$driver findITerm A] getNet]
    if {$branch eq "NULL"} {
        continue
    }
    foreach iterm [$branch getITerms] {
        lassign [$iterm getAvgXY] found x y
        dict lappend branches [$branch getName] [list $x $y]
    }
}
if {[dict size $branches] == 0} {
    error "cts: no branch of the free clock that feeds register leaves found"
}
# Put a cell on the row site nearest to a point and hold it there (FIRM), so
# that the legalizer of this and the later stages moves the others. Left to
# the legalizer, the buffers of the two reference SRAMs whose pins face the
# channel inside the row registers' region went 43 and 53 um from their
# pins, out of the region, and those pins kept 55 to 59 ps of slew at TT.
proc place_beside {inst x y} {
    if {![info exists ::fixed_spans]} {
        set ::fixed_spans [dict create]
        foreach other [$::block getInsts] {
            if {[$other isFixed] && ![[$other getMaster] isBlock]} {
                set box [$other getBBox]
                dict lappend ::fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set site [$row getSpacing]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set left [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
        set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
        # Step off fixed cells such as taps, toward the point
        set spans {}
        if {[dict exists $::fixed_spans [$box yMin]]} {
            set spans [dict get $::fixed_spans [$box yMin]]
        }
        set free 0
        for {set step 0} {$step < 40 && !$free} {incr step} {
            foreach candidate [list [expr {$left + $step * $site}] [expr {$left - $step * $site}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
                    continue
                }
                set clear 1
                foreach span $spans {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set left $candidate
                    set free 1
                    break
                }
            }
        }
        if {!$free} {
            continue
        }
        set distance [expr {abs($left + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $left [$box yMin] [$row getOrient]]
            set best_distance $distance
        }
    }
    lassign $best left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    dict lappend ::fixed_spans $bottom [list $left [expr {$left + $width}]]
}

set sram_buffer [odb::dbDatabase_findMaster [ord::get_db] [lindex $clock_buffers 0]]
set sram_buffers {}
set sram_index 0
foreach {pin old_net} $sram_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance ""
    dict for {name points} $branches {
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    set branch [$block findNet $best]
    set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$sram_index"]
    set net [odb::dbNet_create $block "clknet_sram_$sram_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $pin connect $net
    place_beside $buffer $x $y
    lappend sram_buffers $buffer
    incr sram_index
    puts [format "cts: %s clocked by its own buffer from %s, %.1f um from the branch" \
        [[$pin getInst] getName] $best [expr {double($best_distance) / $dbu}]]
}
detailed_placement
set farthest 0
foreach buffer $sram_buffers {
    set box [$buffer getBBox]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lassign [$iterm getAvgXY] found x y
            set farthest [expr {max($farthest, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
        }
    }
}
puts [format "cts: every SRAM clock buffer within %.1f um of its pin" [expr {double($farthest) / $dbu}]]

# Clock each spare flip-flop from the nearest register leaf
# A spare flop then needs no clock edit when a change puts it to use. Its
# data and scan inputs are tied, so it launches nothing. The leaf may be
# gated: most of the logic lies behind the lanes' gates, and a flop added to
# a lane's pipeline should be gated as the lane's own registers are. On the
# free leaves alone, one spare flop hung 64.9 um from its leaf's buffer.
set spare_flops 0
set spare_reach_max 0
foreach inst [$block getInsts] {
    if {[spare_of $inst] eq "" || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance ""
    foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $leaf 0]
            set best_distance $distance
        }
    }
    [$inst findITerm CLK] connect $best
    set spare_reach_max [expr {max($spare_reach_max, $best_distance)}]
    incr spare_flops
}
puts [format "cts: %d spare flip-flops on their nearest register leaf, the farthest %.1f um from its buffer" \
    $spare_flops [expr {double($spare_reach_max) / $dbu}]]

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
            $inst setPlacementStatus PLACED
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
    if {[$inst getPlacementStatus] eq "FIRM" && $inst ni $sram_buffers} {
        $inst setPlacementStatus PLACED
    }
}

# Stitch the chains again leaf by leaf
# The chains of the placement stage follow the places alone. With the tree
# built, each domain is walked leaf by leaf, so that most links join two
# flops of one leaf and need no hold buffer. The spare flip-flops join the
# chains of their leaves' domains, so that a spare put to use by a change in
# metal only is already on a chain.
source [file join $flow_dir scan_chains.tcl]
set members [dict create]
set centres [dict create]
set leaves [dict create]
set domains [dict create]
set sizes [dict create]
set sums [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set centre [inst_centre $inst]
    set domain [clock_domain $inst]
    dict set centres $inst $centre
    dict set leaves $inst [[[$inst findITerm CLK] getNet] getName]
    dict set domains [$inst getName] $domain
    dict lappend members $domain $inst
    dict incr sizes $domain
    lassign {0.0 0.0} sum_x sum_y
    if {[dict exists $sums $domain]} {
        lassign [dict get $sums $domain] sum_x sum_y
    }
    dict set sums $domain [list [expr {$sum_x + [lindex $centre 0]}] [expr {$sum_y + [lindex $centre 1]}]]
}
set domain_centres [dict create]
dict for {domain sum} $sums {
    set size [dict get $sizes $domain]
    dict set domain_centres $domain [list [expr {[lindex $sum 0] / $size}] [expr {[lindex $sum 1] / $size}]]
}
lassign [plan_domains $sizes $domain_centres $scan_chains] order planned
set ordered {}
set boundaries {}
set x 0.0
set y 0.0
foreach domain $order {
    set reverse [expr {[llength $boundaries] % 2}]
    set walked [leaf_walk [dict get $members $domain] $centres $leaves $x $y $scan_leaf_column $reverse]
    lappend ordered {*}$walked
    lappend boundaries [llength $ordered]
    lassign [dict get $centres [lindex $walked end]] x y
}
set spare_flops [dict create]
foreach inst $ordered {
    if {[spare_of $inst] ne ""} {
        dict set spare_flops $inst 1
    }
}
lassign [plan_chains $ordered $scan_chains $centres $domains $spare_flops [expr {$die_width - $scan_end_reach}]] \
    chains end_flops
set crossings [stitch_chains $block $chains $domains $build_dir/$stage/chains.txt]
set links 0
set leaf_steps 0
foreach chain $chains {
    for {set i 1} {$i < [llength $chain]} {incr i} {
        incr links
        if {[dict get $leaves [lindex $chain $i]] ne [dict get $leaves [lindex $chain [expr {$i - 1}]]]} {
            incr leaf_steps
        }
    }
}

# Buffer the long links
# A chain's end or a step between domains can leave a long wire on a QN
# that also drives the logic, which slowed its paths until the repair below
# gave up on others.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

set lengths [lmap chain $chains { llength $chain }]
puts "cts: [llength $ordered] flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], domains in the order $order"
puts "cts: $crossings domain crossings ($planned planned), $end_flops flops taken from the east for chain ends,\
    $leaf_steps of $links links between two leaves"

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
