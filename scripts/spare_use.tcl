# Use of a spare cell

# Tell whether a net leads only to scan inputs and scan outputs
# Hold buffers may stand between a flop and the next scan input, and the
# repairs put buffers and pairs of inverters ahead of scan_out ports (run 86:
# three chain ends, whose spare flip-flops were taken for used).
proc scan_only {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 0
        }
        incr loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            incr loads
        } elseif {[regexp {^(BUF|HB|INV)} $master] && [scan_only [[$inst findITerm Y] getNet]]} {
            incr loads
        } else {
            return 0
        }
    }
    return [expr {$loads > 0}]
}

# Return used, free or tie for a spare instance
# A spare gate or flip-flop is used once an input leaves the group's ties or
# its output drives a load. The clock pin of a spare flip-flop does not
# count, nor do its scan pins and the scan chain behind its output.
proc spare_use {inst} {
    if {[lindex [spare_of $inst] 1] eq "tie"} {
        return tie
    }
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "CLK"} {
            continue
        }
        if {$flop && [$mterm getName] in {SI SE}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {$flop && [scan_only $net]} {
                continue
            }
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
