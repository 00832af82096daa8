# Bump and strap positions

# Give the centres of the top straps along one side of the core
# Straps alternate between VDD and VSS every half strap pitch and are centred
# on the core. The strap pitch divides the bump pitch, and half the bump pitch
# is an odd number of half strap pitches, so the VSS bumps, half a bump pitch
# off the VDD bumps, land on VSS straps.
proc strap_centres {low high pitch clearance} {
    set step [expr {$pitch / 2.0}]
    set count [expr {int(floor(($high - $low - 2.0 * $clearance) / $step)) + 1}]
    set first [expr {$low + ($high - $low - ($count - 1) * $step) / 2.0}]
    set first [expr {round($first / 0.024) * 0.024}]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [expr {$first + $index * $step}]
    }
    return $centres
}

# Give the bumps of each rail as {net x y} triples
proc bump_positions {core_box pitch strap_pitch clearance} {
    lassign $core_box x0 y0 x1 y1
    set columns [strap_centres $x0 $x1 $strap_pitch $clearance]
    set rows [strap_centres $y0 $y1 $strap_pitch $clearance]
    set steps [expr {int(round(2.0 * $pitch / $strap_pitch))}]
    set bumps {}
    for {set column 0} {$column < [llength $columns]} {incr column} {
        for {set row 0} {$row < [llength $rows]} {incr row} {
            set column_phase [expr {$column % $steps}]
            set row_phase [expr {$row % $steps}]
            if {$column_phase != $row_phase || ($column_phase != 0 && $column_phase != $steps / 2)} {
                continue
            }
            set net [expr {$column_phase == 0 ? "VDD" : "VSS"}]
            lappend bumps [list $net [lindex $columns $column] [lindex $rows $row]]
        }
    }
    return $bumps
}
