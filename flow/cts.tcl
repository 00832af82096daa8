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
# of strong LVT buffers. The router's own options, such as a bound on skew,
# come from its hooks.
set_wire_rc -clock -layer $clock_wire_layer
set tree_options {}
if {[info commands ::flow_hook::clock_tree_options] ne ""} {
    set tree_options [::flow_hook::clock_tree_options]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size {*}$tree_options
run_hook tree_built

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
