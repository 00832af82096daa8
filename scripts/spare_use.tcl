# Use of a spare cell

# Return used, free or tie for a spare instance
# A spare gate or flip-flop is used once an input leaves the group's ties or
# its output drives a load. The clock pin of a spare flip-flop does not count.
proc spare_use {inst} {
    if {[lindex [spare_of $inst] 1] eq "tie"} {
        return tie
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "CLK"} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return used
            }
            continue
        }
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [lindex [spare_of [$other getInst]] 1] ne "tie"} {
                return used
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            return used
        }
    }
    return free
}
