# Floorplan of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage floorplan
set netlist $build_dir/synth/$design.synth.v
if {[info exists ::env(DDC_NETLIST)]} {
    set netlist $::env(DDC_NETLIST)
}

# Read the views and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_libraries ss
read_verilog $netlist
link_design $design
read_constraints
run_hook loaded

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_near {value step {offset 0.0}} {
    return [expr {round(($value - $offset) / $step) * $step + $offset}]
}

# Measure the netlist
# Flops are counted at the size of their scan twin, which replaces them after
# the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_flop_pairs {
        if {[string match ${plain}_ASAP7_75t_* $name]} {
            set twin [$db findMaster [string map [list $plain $scan] $name]]
            set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
            incr flop_count
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
puts "floorplan: cells with scan flops [format %.1f $cell_area] um2 ($flop_count flops), macros [format %.1f $macro_area] um2"

# Lay out the frozen outline
# The cells must still fit, or the outline no longer serves this netlist.
set margin $core_margin
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: starting utilization %.1f%% of the frozen core (at most %.0f%%)" [expr {100.0 * $start_utilization}] [expr {100.0 * $core_utilization_max}]]
if {$start_utilization > $core_utilization_max} {
    error "floorplan: the cells need [format %.1f%% [expr {100.0 * $start_utilization}]] of the frozen core, more than [format %.0f%% [expr {100.0 * $core_utilization_max}]]"
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"

# Find the macros
proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {first second} {
    return [string compare -nocase [$first getName] [$second getName]]
}

set capture_low [find_macros fakeram_256x128 $capture_pattern]
set capture_high [find_macros fakeram7_256x32 $capture_pattern]
set reference_low [find_macros fakeram_256x128 $reference_pattern]
set reference_high [find_macros fakeram7_256x32 $reference_pattern]
set tables [find_macros fakeram7_64x256 $table_pattern]
set counts [list [llength $capture_low] [llength $capture_high] [llength $reference_low] [llength $reference_high] [llength $tables]]
if {$counts ne {4 4 3 3 2}} {
    error "floorplan: expected 4+4 captured, 3+3 reference and 2 table macros, found $counts"
}

# Place one column of macros flush with the north core edge
# Stacked macros keep a small gap, because their edge supply stripes belong to
# different nets. Pins are on the left edge in R0 and on the right edge in MY. The x step keeps
# every macro on the site grid, and the height steps keep its pins on M4 tracks.
proc place_column {insts x orient} {
    set top $::core_y1
    set width 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set height [um [$master getHeight]]
        set width [expr {max($width, [um [$master getWidth]])}]
        set y [snap_down [expr {$top - $height}] 0.048]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set top [expr {$y - $::macro_stack_gap}]
    }
    return [expr {$x + $width}]
}

proc step_to {x} {
    return [expr {ceil(($x - $::core_x0) / $::macro_x_step - 1e-6) * $::macro_x_step + $::core_x0}]
}

set back_gap [expr {2 * $macro_halo}]
set channel $macro_channel

# Place the reference group at the west end
# The reference rows sit next to the reference input registers at the west
# end. Macros stand back to back in pairs, so that each channel serves two pin
# edges, and the first row faces the west logic column.
set x [step_to [expr {$core_x0 + $west_logic_width}]]
set reference_x0 $x
set x [place_column [lindex $reference_low 0] $x R0]
set x [place_column [lindex $reference_low 1] [step_to [expr {$x + $back_gap}]] MY]
set x [place_column [lindex $reference_low 2] [step_to [expr {$x + $channel}]] R0]
set x [place_column [lrange $reference_high 0 1] [step_to [expr {$x + $back_gap}]] MY]
set x [place_column [lindex $reference_high 2] [step_to [expr {$x + $channel}]] R0]
set reference_x1 $x

# Centre the captured groups on the window store
# The captured rows feed the window store, so both groups face it across the
# store gap at the middle of the strip. The middle moves east only where the
# reference group leaves no room.
set capture_width 0.0
foreach inst [concat [lrange $capture_low 0 1] [lindex $capture_high 0]] {
    set capture_width [expr {$capture_width + [um [[$inst getMaster] getWidth]]}]
}
set capture_width [expr {$capture_width + 2 * $channel}]
set middle_least [expr {$reference_x1 + $back_gap + $capture_width + $store_gap / 2.0}]
set store_x [snap_near [expr {max(($core_x0 + $core_x1) / 2.0, $middle_least)}] $macro_x_step $core_x0]

# Place the west captured group, pins facing east
set x [step_to [expr {$store_x - $store_gap / 2.0 - $capture_width}]]
set capture_x0 $x
set x [place_column [lindex $capture_low 0] $x MY]
set x [place_column [lindex $capture_low 1] [step_to [expr {$x + $channel}]] MY]
set x [place_column [lrange $capture_high 0 1] [step_to [expr {$x + $channel}]] MY]
set store_x0 $x

# Place the east captured group, pins facing west
set x [step_to [expr {$store_x + $store_gap / 2.0}]]
set store_x1 $x
set x [place_column [lrange $capture_high 2 3] $x R0]
set x [place_column [lindex $capture_low 2] [step_to [expr {$x + $channel}]] R0]
set x [place_column [lindex $capture_low 3] [step_to [expr {$x + $channel}]] R0]
set capture_x1 $x

# Place the class tables east of the captured rows
# The 5:1 strip has no room for the tables beside the reference rows without
# pushing the store east. Next to the middle, their 256-bit word reaches both
# halves of the lanes in one broadcast stage, and their writes come from the
# configuration decoder a stage ahead.
set x [place_column [lindex $tables 0] [step_to [expr {$x + $channel}]] R0]
set table_x0 [expr {$x - [um [[[lindex $tables 0] getMaster] getWidth]]}]
set x [place_column [lindex $tables 1] [step_to [expr {$x + $back_gap}]] MY]
set table_x1 $x
if {$table_x1 > $core_x1 - $channel - $west_logic_width} {
    error "floorplan: the macros end at $table_x1, too near the east core edge"
}
puts "floorplan: reference group [format %.1f $reference_x0] to [format %.1f $reference_x1], captured groups [format %.1f $capture_x0] to [format %.1f $capture_x1], store gap [format %.1f $store_x0] to [format %.1f $store_x1], tables [format %.1f $table_x0] to [format %.1f $table_x1]"

# Insert taps
# Rows are cut with the halo round each macro, and row pieces that get no tap
# are dropped, so that no cell can stand beyond the tap distance.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
proc place_pins_along {names edge from to} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            north {
                set location [list [snap_near $position 0.048 0.012] $::die_height]
                set layer $::pin_layer_vertical
            }
            south {
                set location [list [snap_near $position 0.048 0.012] 0]
                set layer $::pin_layer_vertical
            }
            west {
                set location [list 0 [snap_near $position 0.064 0.016]]
                set layer $::pin_layer_horizontal
            }
            east {
                set location [list $::die_width [snap_near $position 0.064 0.016]]
                set layer $::pin_layer_horizontal
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus_bits {name from to} {
    set bits {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Put clk and the captured streams at the north centre
# The pixels are interleaved, transmitted then reflected, west to east, with
# clk and the stream controls in the middle, over the store gap.
set north {}
for {set pixel 0} {$pixel < 4} {incr pixel} {
    lappend north {*}[bus_bits s_capt_tdata [expr {10 * $pixel}] [expr {10 * $pixel + 9}]]
    lappend north {*}[bus_bits s_capr_tdata [expr {10 * $pixel}] [expr {10 * $pixel + 9}]]
}
lappend north s_capt_tvalid s_capt_tuser s_capt_tlast clk s_capr_tvalid s_capr_tuser s_capr_tlast
for {set pixel 4} {$pixel < 8} {incr pixel} {
    lappend north {*}[bus_bits s_capt_tdata [expr {10 * $pixel}] [expr {10 * $pixel + 9}]]
    lappend north {*}[bus_bits s_capr_tdata [expr {10 * $pixel}] [expr {10 * $pixel + 9}]]
}
set north_span [expr {[llength $north] * $captured_pin_pitch}]
place_pins_along $north north [expr {$store_x - $north_span / 2.0}] [expr {$store_x + $north_span / 2.0}]

# Put the reference stream and the status on the west edge
set west [concat s_ref_tvalid s_ref_tlast [bus_bits s_ref_tuser 0 7] [bus_bits s_ref_tdata 0 159] [bus_bits sts_error 0 3] sts_table]
place_pins_along [lreverse $west] west [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# Put the flags under the compare stages
# A lane is no slice of the strip: its alignment stands beside the window
# store and its filter beside the class tables, and its compare stage, which
# takes from both, settles around the channel between the east captured group
# and the tables. All lanes' flag pins stand together on the south edge there,
# each lane's 26 pins side by side in lane order, lane 0 west, with the stream
# controls between lanes 3 and 4. The flag registers then gather over their
# pins instead of being strung along the south edge.
set flag_pins {}
set half [expr {$lane_count / 2}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {$lane == $half} {
        lappend flag_pins m_flag_tvalid m_flag_tlast m_flag_tuser
    }
    set low [expr {$lane * $lane_flag_bits}]
    lappend flag_pins {*}[bus_bits m_flag_tdata $low [expr {$low + $lane_flag_bits - 1}]]
}
set flag_x [expr {($capture_x1 + $table_x0) / 2.0}]
set flag_span [expr {[llength $flag_pins] * $flag_pin_pitch}]
set flag_x0 [snap_near [expr {$flag_x - $flag_span / 2.0}] 0.048]
place_pins_along $flag_pins south $flag_x0 [expr {$flag_x0 + $flag_span}]
set lane_centres {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set first [expr {$lane * $lane_flag_bits + ($lane >= $half ? 3 : 0)}]
    lappend lane_centres [expr {$flag_x0 + ($first + $lane_flag_bits / 2.0) * $flag_pin_pitch}]
}
puts [format "floorplan: flag pins %.1f to %.1f um at a pitch of %.2f um, around the channel at %.1f um" \
    $flag_x0 [expr {$flag_x0 + $flag_span}] $flag_pin_pitch $flag_x]

# Put reset and scan on the east edge
set east [concat rst_n scan_en [bus_bits scan_in 0 15] [bus_bits scan_out 0 15]]
set east_middle [expr {($core_y0 + $core_y1) / 2.0}]
place_pins_along $east east [expr {$east_middle - 20.0}] [expr {$east_middle + 20.0}]

# Record the figures
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set store_to_lane0 [expr {abs($store_x - [lindex $lane_centres 0])}]
set store_to_lane7 [expr {abs([lindex $lane_centres end] - $store_x)}]
set reference_to_lane7 [expr {[lindex $lane_centres end] - ($reference_x0 + $reference_x1) / 2.0}]
file mkdir $build_dir/$stage
set figures [open $build_dir/$stage/figures.tcl w]
foreach {name value} [list \
    die_width_um $die_width die_height_um $die_height \
    core_x0_um $core_x0 core_y0_um $core_y0 core_x1_um $core_x1 core_y1_um $core_y1 \
    die_area_um2 $die_area core_area_um2 $core_area \
    cell_area_um2 $cell_area macro_area_um2 $macro_area utilization_pct $utilization \
    store_x_um $store_x store_to_lane0_um $store_to_lane0 store_to_lane7_um $store_to_lane7 \
    flag_x0_um $flag_x0 flag_x1_um [expr {$flag_x0 + $flag_span}] \
    reference_to_lane7_um $reference_to_lane7 macro_halo_um $macro_halo] {
    puts $figures "set $name [format %.3f $value]"
    puts "floorplan: $name [format %.3f $value]"
}
close $figures

save_stage $stage
