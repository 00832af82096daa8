# Floorplan and scan check
# Run in the router with DDC_INPUT set to a placed or routed DEF.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set path $::env(DDC_INPUT)
set failures 0

proc fail {message} {
    global failures
    puts "check_floorplan: FAIL, $message"
    incr failures
}

proc pass {message} {
    puts "check_floorplan: pass, $message"
}

# Read the layout
if {![file exists $path]} {
    puts "check_floorplan: FAIL, no file $path"
    exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set measured_width [expr {double([$die dx]) / $dbu}]
set measured_height [expr {double([$die dy]) / $dbu}]

# Check the outline against the frozen one
if {abs($measured_width - $die_width) > 0.001 || abs($measured_height - $die_height) > 0.001} {
    fail [format "die %.3f x %.3f um, not the frozen %.3f x %.3f um" $measured_width $measured_height $die_width $die_height]
} else {
    pass [format "die %.3f x %.3f um as frozen, %.3f:1" $measured_width $measured_height [expr {$measured_width / $measured_height}]]
}

# Check the macros
set macros {}
set cells {}
set cell_area 0.0
set flops_left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match DFF* [$master getName]]} {
        incr flops_left
    }
}
set macro_area 0.0
set bad_orientations {}
foreach macro $macros {
    set master [$macro getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$macro getOrient] ni {R0 R180 MX MY}} {
        lappend bad_orientations "[$macro getName] [$macro getOrient]"
    }
    if {![$macro isPlaced]} {
        lappend bad_orientations "[$macro getName] unplaced"
    }
}
if {[llength $macros] != 16} {
    fail "[llength $macros] macros, not 16"
}
if {[llength $bad_orientations] > 0} {
    fail "macros off R0, R180, MX and MY: [lrange $bad_orientations 0 5]"
} else {
    pass "[llength $macros] macros, all in R0, R180, MX or MY"
}

# Check the utilization
# Cells, taps and macros count, fill and decaps do not.
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization_pct > $placed_utilization_max} {
    fail [format "placed utilization %.1f%% over %.1f%%" $utilization_pct $placed_utilization_max]
} else {
    pass [format "placed utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" $utilization_pct $cell_area $macro_area $core_area]
}

# Check the keep-outs
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            lappend intruders "[$cell getName] at [$macro getName]"
        }
    }
}
if {[llength $intruders] > 0} {
    fail "[llength $intruders] cells in macro keep-outs, such as [lrange $intruders 0 2]"
} else {
    pass "macro keep-outs of $macro_halo um are free of cells"
}

# Check the pin sides
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    set gaps [list \
        north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    set side ""
    set least ""
    foreach {name gap} $gaps {
        if {$least eq "" || $gap < $least} {
            set least $gap
            set side $name
        }
    }
    return $side
}

set expected_sides {clk north s_capt_* north s_capr_* north s_ref_* west sts_* west m_flag_* south rst_n east scan_* east}
set wrong_sides {}
set pin_layers {}
set lane_spans {}
set flag_control_x ""
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [pin_side $bterm]
    set expected ""
    foreach {pattern wanted} $expected_sides {
        if {[string match $pattern $name]} {
            set expected $wanted
            break
        }
    }
    if {$side ne $expected} {
        lappend wrong_sides "$name on $side, not $expected"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[regexp {^m_flag_tdata\[(\d+)\]$} $name -> bit]} {
        dict lappend lane_spans [expr {$bit / $lane_flag_bits}] $x
    }
    if {$name eq "m_flag_tvalid"} {
        set flag_control_x $x
    }
}
if {[llength $wrong_sides] > 0} {
    fail "[llength $wrong_sides] pins on the wrong side, such as [lrange $wrong_sides 0 3]"
} else {
    pass "every pin on its side"
}

# Check that each lane's flags lie under it, lanes 0 to 3 west of the middle
set lane_faults {}
set previous_east ""
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $lane_spans $lane]} {
        lappend lane_faults "lane $lane has no flag pins"
        continue
    }
    set xs [dict get $lane_spans $lane]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    if {$previous_east ne "" && $west < $previous_east} {
        lappend lane_faults "lane $lane starts west of lane [expr {$lane - 1}]"
    }
    if {$flag_control_x ne "" && (($lane < $lane_count / 2) != ($east < $flag_control_x))} {
        lappend lane_faults "lane $lane on the wrong half"
    }
    set previous_east $east
}
if {[llength $lane_faults] > 0} {
    fail "flag pins: [join $lane_faults {, }]"
} else {
    pass "flag pins of lanes 0 to [expr {$lane_count - 1}] in order, split at the middle"
}

# Check that each lane's flag registers stand together over their pins
# A lane's 26 flag registers share one copy of the lane clock gate. Spread
# wider than one leaf cluster, they need a tree of several leaves, whose
# arrivals part by more than the port skew allows. Their centre stays within
# half a leaf span of their pins' centre.
set lane_registers [dict create]
foreach inst $cells {
    set name [$inst getName]
    if {[string match $flag_register_pattern $name] && [regexp {^lane_slice\\?\[(\d+)\\?\]} $name -> lane]} {
        set box [$inst getBBox]
        dict lappend lane_registers $lane [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set spread_faults {}
set spread_figures {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $lane_registers $lane] || ![dict exists $lane_spans $lane]} {
        lappend spread_faults "lane $lane has no flag registers or pins"
        continue
    }
    set points [dict get $lane_registers $lane]
    if {[llength $points] != $lane_flag_bits} {
        lappend spread_faults "lane $lane has [llength $points] flag registers, not $lane_flag_bits"
    }
    set span 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach first $points {
        lassign $first x0 y0
        set sum_x [expr {$sum_x + $x0}]
        set sum_y [expr {$sum_y + $y0}]
        foreach second $points {
            lassign $second x1 y1
            set span [expr {max($span, hypot($x1 - $x0, $y1 - $y0))}]
        }
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]
    set xs [dict get $lane_spans $lane]
    set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set reach [expr {hypot($centre_x - $pin_x, $centre_y)}]
    lappend spread_figures [format "lane %d span %.1f um, %.1f um from its pins" $lane $span $reach]
    if {$span > $clock_cluster_diameter} {
        lappend spread_faults [format "lane %d flag registers span %.1f um, over %.1f" $lane $span $clock_cluster_diameter]
    }
    if {$reach > $flag_register_reach} {
        lappend spread_faults [format "lane %d flag registers centre %.1f um from its pins, over %.1f" $lane $reach $flag_register_reach]
    }
}
foreach figure $spread_figures {
    puts "check_floorplan: $figure"
}
if {[llength $spread_faults] > 0} {
    fail "flag registers: [join $spread_faults {, }]"
} else {
    pass "flag registers of every lane within $clock_cluster_diameter um of each other and $flag_register_reach um of their pins"
}

# Check the layers
# Signals keep to M1 to M7, supplies to M9.
set high_pins [lmap layer [dict keys $pin_layers] { if {$layer in {M8 M9 Pad}} { set layer } else continue }]
if {[llength $high_pins] > 0} {
    fail "signal pins on [join $high_pins {, }]"
}
set channel [open $path]
set in_nets 0
set high_wires 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(ROUTED|NEW) (M8|M9|Pad) } $line]} {
        incr high_wires
    }
}
close $channel
if {$high_wires > 0} {
    fail "$high_wires signal wire segments above M7"
} elseif {[llength $high_pins] == 0} {
    pass "signal pins on [join [lsort [dict keys $pin_layers]] {, }], no signal wire above M7"
}

# Follow the scan chains
# A chain runs from scan_in[i] through buffers and inverters to the SI pin of
# its first flop, from each QN to the next SI, and from the last QN to scan_out[i].
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc scan_successors {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            lappend found {*}[scan_successors [output_net $inst]]
        }
    }
    return $found
}

# The spare flip-flops (spare_g*) are on no chain by design and are set
# aside; make check-spares checks their ties.
set scan_flops 0
set spare_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[string match spare_g* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
set visited [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend chain_faults "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain breaks after $length flops with [llength $next] successors"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at $object"
            }
            break
        }
        if {[dict exists $visited [$object getName]]} {
            lappend chain_faults "chain $chain meets [$object getName] twice"
            break
        }
        dict set visited [$object getName] $chain
        incr length
        set net [output_net $object]
    }
    lappend lengths $length
}
if {$flops_left > 0} {
    lappend chain_faults "$flops_left flops have no scan twin"
}
if {[dict size $visited] != $scan_flops} {
    lappend chain_faults "[dict size $visited] of $scan_flops scan flops are in a chain"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $scan_length_spread} {
    lappend chain_faults "chain lengths $lengths differ by over $scan_length_spread"
}
if {[llength $chain_faults] > 0} {
    fail "scan: [join [lrange $chain_faults 0 4] {; }]"
} else {
    pass "$scan_flops flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $spare_flops spare flops set aside"
}

# Give the verdict
if {$failures > 0} {
    puts "check_floorplan: FAIL, $failures checks missed on $path"
    exit 1
}
puts "check_floorplan: PASS on $path"
