# Power grid of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/bumps.tcl
set stage pdn
open_stage floorplan ss

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# Connect the supply pins
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# Draw the rails along the rows
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Draw the M5 and M6 straps
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
    -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]

# Feed both ends of the short row pieces
# A row piece in a channel between two macro columns is about 8 um long and
# meets one or two of the regular M5 straps of each net. Cells at its far end
# drew their current over up to 5 um of the thin M1 and M2 rails, and the
# worst static drop sat there. A pair of M5 straps is added near each end of
# such a piece that has no strap pair within reach.
set m5_offset [dict get $m5_strap offset]
set m5_pitch [dict get $m5_strap pitch]
set m5_pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    if {$x1 - $x0 < $short_piece_length} {
        dict set pieces [format "%.3f %.3f" $x0 $x1] 1
    }
}
set end_straps 0
foreach piece [dict keys $pieces] {
    lassign $piece x0 x1
    set first [expr {$x0 + $short_piece_inset}]
    set last [expr {$x1 - $short_piece_inset - $m5_pair}]
    set inside {}
    for {set x [expr {$core_x0 + $m5_offset}]} {$x <= $last} {set x [expr {$x + $m5_pitch}]} {
        if {$x >= $first} {
            lappend inside $x
        }
    }
    foreach end [list $first $last] {
        set near [lmap x $inside { expr {abs($x - $end) < $short_piece_reach ? $x : [continue]} }]
        if {[llength $near] > 0} {
            continue
        }
        set offset [expr {$m5_offset + round(($end - $core_x0 - $m5_offset) / 0.048) * 0.048}]
        add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
            -pitch $m5_pitch -offset $offset -number_of_straps 1
        incr end_straps
    }
}
puts "pdn: [dict size $pieces] row pieces under $short_piece_length um, $end_straps extra M5 strap pairs at their ends"

# Draw the M7 straps
# M7 joins every M6 strap to the M8 straps within a few microns, since the thin
# M6 straps would otherwise carry the current of a whole bump cell.
set m7_pitch [dict get $m7_strap pitch]
set m7_width [dict get $m7_strap width]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
    -pitch $m7_pitch -offset [expr {$m7_pitch / 4.0}]

# Draw the M8 and M9 straps under the bumps
# Each rail has its own bump grid, and the two grids are half a pitch apart.
# The top straps cover half of M8 and M9 and alternate every 4 um, so the
# current of a bump spreads in a dense mesh and M7 carries it only a few
# microns; with straps under the bumps alone the drop was 4.6 to 5.5%.
set clearance [expr {$top_strap_width / 2.0 + 1.0}]
set columns [strap_centres $core_x0 $core_x1 $top_strap_pitch $clearance]
set rows [strap_centres $core_y0 $core_y1 $top_strap_pitch $clearance]
set half_pitch [expr {$top_strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [expr {$half_pitch - $top_strap_width}] \
    -pitch $top_strap_pitch -offset [expr {[lindex $columns 0] - $core_x0}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing [expr {$half_pitch - $top_strap_width}] \
    -pitch $top_strap_pitch -offset [expr {[lindex $rows 0] - $core_y0}] -starts_with POWER

# Join the layers
# The cut pitches keep the via arrays of the wide straps at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros
# The SRAM supply pins run across each macro on M4, under the M5 straps.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# Build and check
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
puts "pdn: [llength $columns] M9 straps, [llength $rows] M8 straps, [llength [bump_positions $core_box $bump_pitch $top_strap_pitch $clearance]] bumps"

save_stage $stage
