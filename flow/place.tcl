# Global placement of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage place
open_stage scan_swap ss

# Keep the reset register at its pin
# rst_n is registered once at the east edge. Left to the placer, that
# register joined the control logic 320 um away, and the input path to it
# set the worst setup slack. It is fixed on the row under the pin instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_net [[$block findBTerm rst_n] getNet]
set pin_box [[$block findBTerm rst_n] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set reset_registers {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend reset_registers [$iterm getInst]
    }
}
if {[llength $reset_registers] != 1} {
    error "place: rst_n drives [llength $reset_registers] registers, not one"
}
set register [lindex $reset_registers 0]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax] && [$box xMax] > [[$block getCoreArea] xMax] - 1000} {
        set site [$row getSpacing]
        set x [expr {[$box xMax] - round($reset_register_inset * $dbu / $site) * $site}]
        $register setOrient [$row getOrient]
        $register setLocation $x [$box yMin]
        $register setPlacementStatus FIRM
        puts [format "place: %s fixed at (%.2f, %.2f) beside rst_n" [$register getName] \
            [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
if {![$register isFixed]} {
    error "place: no row at the east end under rst_n"
}

# Keep each lane's flag registers over its pins
# Left free, the flag registers of lane 0 settled in the channel beside the
# macro that stands over their pins, 21.6 um from the pins' centre. Each
# lane's registers go into a region as wide as its pins, from the core's
# south edge up to flag_region_height, which other cells may share.
set core_y0 [[$block getCoreArea] yMin]
set lane_pins [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^m_flag_tdata\[(\d+)\]$} [$bterm getName] -> bit]} {
        set box [$bterm getBBox]
        dict lappend lane_pins [expr {$bit / $lane_flag_bits}] [$box xMin] [$box xMax]
    }
}
set lane_registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $flag_register_pattern $name] && [regexp {^lane_slice\\?\[(\d+)\\?\]} $name -> lane]} {
        dict lappend lane_registers $lane $inst
    }
}
set half_pitch [expr {round($flag_pin_pitch * $dbu / 2)}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set edges [dict get $lane_pins $lane]
    set x0 [expr {[tcl::mathfunc::min {*}$edges] - $half_pitch}]
    set x1 [expr {[tcl::mathfunc::max {*}$edges] + $half_pitch}]
    set y1 [expr {$core_y0 + round($flag_region_height * $dbu)}]
    set region [odb::dbRegion_create $block "flags_lane$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $core_y0 $x1 $y1
    set group [odb::dbGroup_create $region "flags_lane$lane"]
    foreach inst [dict get $lane_registers $lane] {
        $group addInst $inst
    }
}
puts "place: flag registers of $lane_count lanes in regions up to [format %.1f $flag_region_height] um above the core edge"

# Keep the window row registers beside their line buffers
# The row registers of each line buffer take its SRAMs' read data through the
# row multiplexers. Left free, those of the reference buffer settled among the
# lanes, about 280 um east of their SRAMs, and the read path, which starts with the
# SRAMs' long clock to output, crossed that distance. The row registers of each
# buffer in row_register_buffers go into a region over the span of its SRAMs,
# which other cells may share; the long wires then run from those registers,
# with a whole cycle. The regions start above the flag registers' regions,
# which they would otherwise overlap. The captured buffer's row registers
# settle within its span by themselves, and a region for them crowded the
# captured group until global routing overflowed there.
set core [$block getCoreArea]
foreach buffer $row_register_buffers {
    set x0 ""
    set x1 ""
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] && [string match $buffer.buffer_row* $name]} {
            set box [$inst getBBox]
            if {$x0 eq "" || [$box xMin] < $x0} {
                set x0 [$box xMin]
            }
            if {$x1 eq "" || [$box xMax] > $x1} {
                set x1 [$box xMax]
            }
        } elseif {[string match $buffer.row* $name] && [string match SDF* [[$inst getMaster] getName]]} {
            lappend registers $inst
        }
    }
    if {$x0 eq "" || [llength $registers] == 0} {
        error "place: line buffer $buffer has no SRAM or no row register"
    }
    set region [odb::dbRegion_create $block "rows_$buffer"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [expr {[$core yMin] + round($flag_region_height * $dbu)}] $x1 [$core yMax]
    set group [odb::dbGroup_create $region "rows_$buffer"]
    foreach inst $registers {
        $group addInst $inst
    }
    puts [format "place: %d row registers of %s between x %.1f and %.1f um" [llength $registers] $buffer \
        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

# Place the cells
# Placement is timing driven on the flow constraints. Pins and macros are
# fixed by the floorplan.
global_placement -timing_driven -density $place_density -random_seed $place_seed
run_hook placed

estimate_parasitics -placement
report_stage_timing $stage

save_stage $stage
