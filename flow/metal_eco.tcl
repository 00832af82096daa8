# Change in metal only on the finished layout

# Reads the finished database DDC_BASE and the connection table
# DDC_CONNECTIONS, and writes the changed layout into the finish folder of
# DDC_BUILD. Only the wiring changes: no cell is added, moved, resized or
# removed, and the spare cells that the table leaves alone keep their ties.

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] spare_units.tcl]
set stage finish
set ::clock_tree_built 1
file mkdir $build_dir/$stage

puts "flow: reading $::env(DDC_BASE)"
read_db $::env(DDC_BASE)
read_libraries {ss ff}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
run_hook loaded
set block [ord::get_db_block]

# Read the table
set connections {}
set table [open $::env(DDC_CONNECTIONS)]
set line_number 0
while {[gets $table line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        puts "metal_eco: FAIL, line $line_number of the table is not 'instance pin net'"
        exit 1
    }
    lappend connections $line
}
close $table
puts "metal_eco: [llength $connections] connections in [file tail $::env(DDC_CONNECTIONS)]"

# Check the table against the layout
# Every pin of a spare cell may move, and an input pin of any other cell,
# but no other cell's output, so that each net keeps its driver.
set touched_insts {}
foreach connection $connections {
    lassign $connection inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        puts "metal_eco: FAIL, no instance $inst_name"
        exit 1
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        puts "metal_eco: FAIL, $inst_name has no pin $pin_name"
        exit 1
    }
    if {[spare_of $inst] eq "" && [$iterm getIoType] ne "INPUT"} {
        puts "metal_eco: FAIL, $inst_name/$pin_name is the output of a cell that is not a spare"
        exit 1
    }
    if {[lsearch -exact $touched_insts $inst] < 0} {
        lappend touched_insts $inst
    }
}

# List the cells that drive no load
proc unloaded_cells {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] ne "CORE" || [spare_of $inst] ne ""} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                lappend found [$inst getName]
                break
            }
        }
    }
    return [lsort $found]
}
set unloaded_before [unloaded_cells $block]

# Connect the pins
# Every net that loses or gains a pin loses its wires, so that the router
# routes it again; the other nets keep theirs.
global_route -start_incremental
set touched_nets {}
set created 0
foreach inst $touched_insts {
    $inst setDoNotTouch 0
}
foreach connection $connections {
    lassign $connection inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr created
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        if {$old_net eq $net} {
            continue
        }
        $old_net setDoNotTouch 0
        $iterm disconnect
        lappend touched_nets $old_net
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend touched_nets $net
}
set touched_nets [lsort -unique $touched_nets]

# Check the drivers of the touched nets
# A spare output may join only a net without a driver, and a net name that the
# layout lacks is created, so a wrong name in the table shows up here as a net
# with two drivers or with loads and none.
foreach net $touched_nets {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers "port [$bterm getName]"
        } else {
            incr loads
        }
    }
    if {[llength $drivers] > 1} {
        puts "metal_eco: FAIL, net [$net getName] has [llength $drivers] drivers: [join [lsort $drivers] {, }]"
        exit 1
    }
    if {[llength $drivers] == 0 && $loads > 0} {
        puts "metal_eco: FAIL, net [$net getName] has loads and no driver"
        exit 1
    }
}

foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst $touched_insts {
    if {[spare_of $inst] ne ""} {
        $inst setDoNotTouch 1
    }
}
puts "metal_eco: [llength $touched_insts] cells rewired, $created nets created, [llength $touched_nets] nets to route again"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $build_dir/$stage/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "metal_eco: $violations router violations"

# Report the cells that the change leaves without a load
# They stay in place, since removing them would change the base layers.
set unloaded_after [unloaded_cells $block]
set unloaded_new {}
foreach name $unloaded_after {
    if {[lsearch -exact -sorted $unloaded_before $name] < 0} {
        lappend unloaded_new $name
    }
}
puts "metal_eco: [llength $unloaded_new] cells left without a load by the change[expr {[llength $unloaded_new] ? ": [join $unloaded_new]" : ""}]"

# Write the netlist and the parasitics
# These are the last steps of the finish stage, repeated here, because that
# stage also fills the rows, which the change must not do.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/$stage/$design.v
extract_wires $stage
report_stage_timing $stage
save_stage $stage

# Merge the GDS
set lef_files [concat [list $tech_lef] $cell_lefs $sram_lefs]
exec klayout -zz -rd def_file=$build_dir/$stage/$design.def -rd gds_file=$build_dir/$stage/$design.gds \
    -rd tech_file=$klayout_tech -rd lef_files=[join $lef_files] -rd cell_gds=[join $cell_gds] \
    -rd allow_empty=$gds_allow_empty -r $flow_dir/merge_gds.py >@ stdout 2>@ stderr

if {$violations > 0} {
    puts "metal_eco: FAIL, the route of the touched nets has $violations violations"
    exit 1
}
