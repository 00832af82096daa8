# Scan chain planning and stitching

# Find the gated domain of a flop
# The domain is the clock gate nearest the clock pin on the way up from the
# flop's clock pin, or clk for the free clock, so a gate behind another gate
# counts with the outer one.
proc clock_domain {inst} {
    set domain clk
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $domain
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set domain [$driver getName]
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    set net [$iterm getNet]
                }
            }
        }
    }
    return $domain
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order the domains
# With chains of the length L or L + 1 cut from one walk, a chain crosses a
# domain boundary unless the boundary falls on a chain end. The search over
# sets of domains keeps the order with the most boundaries on such ends, and
# among those the shortest hops between the centres of the domains at the
# other boundaries. Returns the order and its number of crossings, which the
# end flops of plan_chains then add to.
proc plan_domains {sizes centres chain_count} {
    set names [dict keys $sizes]
    set count [llength $names]
    set total 0
    foreach name $names {
        incr total [dict get $sizes $name]
    }
    set length [expr {$total / $chain_count}]
    set long [expr {$total % $chain_count}]

    # Mark the sums that can end a chain
    set ends [dict create]
    for {set chain 1} {$chain < $chain_count} {incr chain} {
        set low [expr {max(0, $long - ($chain_count - $chain))}]
        set high [expr {min($chain, $long)}]
        for {set extra $low} {$extra <= $high} {incr extra} {
            dict set ends [expr {$chain * $length + $extra}] 1
        }
    }

    # Search the sets of domains, each state keyed by its set and last domain
    set best [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict set best [expr {1 << $i}],$i [list 0 0.0 [list $i]]
    }
    for {set mask 1} {$mask < (1 << $count)} {incr mask} {
        set sum 0
        for {set i 0} {$i < $count} {incr i} {
            if {$mask & (1 << $i)} {
                incr sum [dict get $sizes [lindex $names $i]]
            }
        }
        set clean [dict exists $ends $sum]
        for {set last 0} {$last < $count} {incr last} {
            if {![dict exists $best $mask,$last]} {
                continue
            }
            lassign [dict get $best $mask,$last] score distance order
            lassign [dict get $centres [lindex $names $last]] x0 y0
            for {set next 0} {$next < $count} {incr next} {
                if {$mask & (1 << $next)} {
                    continue
                }
                lassign [dict get $centres [lindex $names $next]] x1 y1
                set new_score [expr {$score + $clean}]
                set new_distance [expr {$distance + ($clean ? 0.0 : abs($x1 - $x0) + abs($y1 - $y0))}]
                set key [expr {$mask | (1 << $next)}],$next
                if {![dict exists $best $key]} {
                    dict set best $key [list $new_score $new_distance [concat $order $next]]
                    continue
                }
                lassign [dict get $best $key] old_score old_distance
                if {$new_score > $old_score || ($new_score == $old_score && $new_distance < $old_distance)} {
                    dict set best $key [list $new_score $new_distance [concat $order $next]]
                }
            }
        }
    }
    set full [expr {(1 << $count) - 1}]
    set chosen ""
    for {set last 0} {$last < $count} {incr last} {
        lassign [dict get $best $full,$last] score distance order
        if {$chosen eq "" || $score > [lindex $chosen 0] || ($score == [lindex $chosen 0] && $distance < [lindex $chosen 1])} {
            set chosen [list $score $distance $order]
        }
    }
    lassign $chosen score distance order
    return [list [lmap i $order { lindex $names $i }] [expr {$count - 1 - $score}]]
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Take a pin off its net
# The spare flops' tie nets are kept from the optimizer, so the hold is
# lifted for the change and put back.
proc free_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Stitch the chains and list them
# Each chain runs from scan_in[i] through its flops, SI taking the QN of the
# flop before, to scan_out[i]. SDFH has only QN, so the data inverts at every
# flop. A scan output that drove only the old next flop or port is removed.
proc stitch_chains {block chains domains report_path} {
    set scan_enable [$block findNet scan_en]
    set report [open $report_path w]
    puts $report "# chain position instance domain (SI takes the QN of the position before; the scan data inverts at every flop)"
    set crossings 0
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set source [scan_port_net $block "scan_in\[$chain\]"]
        set position 0
        set previous ""
        set enable $scan_enable
        foreach inst [lindex $chains $chain] {
            set si [$inst findITerm SI]
            free_pin $si
            $si connect $source

            # Give a tied scan enable the branch of the flop before
            set se [$inst findITerm SE]
            if {[tied_low $se]} {
                free_pin $se
                $se connect $enable
            }
            set enable [$se getNet]
            set domain [dict get $domains [$inst getName]]
            if {$previous ne "" && $domain ne $previous} {
                incr crossings
            }
            set previous $domain
            set source [scan_output_net $inst]
            puts $report "$chain $position [$inst getName] $domain"
            incr position
        }
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        if {[$bterm getNet] ne "NULL"} {
            $bterm disconnect
        }
        $bterm connect $source
    }
    close $report

    # Remove scan outputs left without loads
    foreach chain $chains {
        foreach inst $chain {
            set net [[$inst findITerm QN] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                [$inst findITerm QN] disconnect
                odb::dbNet_destroy $net
            }
        }
    }
    return $crossings
}

# Walk flops in columns a few sites wide
# Each column is walked north to south and the next one back, which keeps
# every link short.
proc column_walk {flops centres column_width} {
    set columns [dict create]
    foreach inst $flops {
        dict lappend columns [expr {int([lindex [dict get $centres $inst] 0] / $column_width)}] $inst
    }
    set walked {}
    set north_first 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [lsort -real -command [list compare_y $centres] [dict get $columns $column]]
        if {$north_first} {
            set members [lreverse $members]
        }
        lappend walked {*}$members
        set north_first [expr {!$north_first}]
    }
    return $walked
}

proc compare_y {centres a b} {
    return [expr {[lindex [dict get $centres $a] 1] < [lindex [dict get $centres $b] 1] ? -1 : 1}]
}

# Visit points by nearest neighbour from a start point
# Returns the keys of the dict in the order visited.
proc nearest_tour {points x y} {
    set order {}
    while {[dict size $points] > 0} {
        set best ""
        set best_distance 0
        dict for {key point} $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $key
                set best_distance $distance
            }
        }
        lappend order $best
        lassign [dict get $points $best] x y
        dict unset points $best
    }
    return $order
}

# Walk flops leaf by leaf
# The leaves of a domain are visited in columns, as column_walk visits
# flops, and the flops of each leaf by nearest neighbour, so that a chain
# steps between leaves once for each leaf and every other link has the skew
# of one leaf alone. Every other domain is walked from east to west, so that
# a chain that crosses into the next domain does so at one end. A tour of the
# leaves by nearest neighbour left long jumps across the window store's
# channel, where M6 is already full.
proc leaf_walk {flops centres leaves x y column_width reverse} {
    set members [dict create]
    foreach inst $flops {
        dict lappend members [dict get $leaves $inst] $inst
    }
    set leaf_points [dict create]
    dict for {leaf list} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $list {
            lassign [dict get $centres $inst] px py
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
        }
        dict set leaf_points $leaf [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]]
    }
    set leaf_order [column_walk [dict keys $leaf_points] $leaf_points $column_width]
    if {$reverse} {
        set leaf_order [lreverse $leaf_order]
    }
    set walked {}
    foreach leaf $leaf_order {
        set points [dict create]
        foreach inst [dict get $members $leaf] {
            dict set points $inst [dict get $centres $inst]
        }
        foreach inst [nearest_tour $points $x $y] {
            lappend walked $inst
            lassign [dict get $centres $inst] x y
        }
    }
    return $walked
}

# Plan the chains of the tree's walk
# A chain must start and end within reach of the scan ports on the east
# edge. scan_out has the functional output budget in mode func, and the
# flow times scan_in with the functional input budget, so a chain that ended
# 320 um west missed by 68 ps with ten repeaters, and chains that started far
# west left scan inputs 130 ps short. Each chain is turned so that its more
# eastern end is its last flop, and an end that still lies west takes a flop
# from the east: one of the chain's own domain where there is one, else the
# most eastern spare flop, else the most eastern flop. Each chain is cut
# shorter by the flops that it takes, so the lengths still differ by one
# flop at most. Returns the chains and the number of flops taken.
proc plan_chains {ordered chain_count centres domains spares east_limit} {
    set total [llength $ordered]
    set length [expr {$total / $chain_count}]
    set long [expr {$total % $chain_count}]
    set taken [dict create]
    set needs [lrepeat $chain_count {0 0}]
    set picks [lrepeat $chain_count {"" ""}]
    for {set round 0} {$round < 6} {incr round} {
        set sequence [lmap inst $ordered { expr {[dict exists $taken $inst] ? [continue] : $inst} }]

        # Cut the walk, shorter where a chain takes end flops
        set chains {}
        set first 0
        for {set i 0} {$i < $chain_count} {incr i} {
            lassign [lindex $needs $i] start end
            set size [expr {$length + ($i < $long ? 1 : 0) - $start - $end}]
            set chain [lrange $sequence $first [expr {$first + $size - 1}]]
            if {[lindex [dict get $centres [lindex $chain 0]] 0] > [lindex [dict get $centres [lindex $chain end]] 0]} {
                set chain [lreverse $chain]
            }
            lappend chains $chain
            incr first $size
        }

        # Find the ends that lie west
        set found {}
        foreach chain $chains {
            lappend found [list [expr {[lindex [dict get $centres [lindex $chain 0]] 0] < $east_limit}] \
                [expr {[lindex [dict get $centres [lindex $chain end]] 0] < $east_limit}]]
        }
        if {$found eq $needs} {
            break
        }
        if {$round == 5} {
            error "scan: the chain ends did not settle in six rounds"
        }
        set needs $found

        # Take a flop from the east for each
        set taken [dict create]
        set picks {}
        for {set i 0} {$i < $chain_count} {incr i} {
            set chain [lindex $chains $i]
            set pair {}
            foreach need [lindex $needs $i] inst [list [lindex $chain 0] [lindex $chain end]] {
                if {!$need} {
                    lappend pair ""
                    continue
                }
                set domain [dict get $domains [$inst getName]]
                set best ""
                foreach other $ordered {
                    set x [lindex [dict get $centres $other] 0]
                    if {$x < $east_limit || [dict exists $taken $other]} {
                        continue
                    }
                    set score [expr {$x + ([dict get $domains [$other getName]] eq $domain ? 1000.0 : 0.0)
                        + ([dict exists $spares $other] ? 500.0 : 0.0)}]
                    if {$best eq "" || $score > [lindex $best 1]} {
                        set best [list $other $score]
                    }
                }
                if {$best eq ""} {
                    error "scan: no flop left east of $east_limit um to end a chain"
                }
                dict set taken [lindex $best 0] 1
                lappend pair [lindex $best 0]
            }
            lappend picks $pair
        }
    }

    # Put the flops taken at the ends
    set result {}
    foreach chain $chains pair $picks {
        lassign $pair start end
        if {$start ne ""} {
            set chain [linsert $chain 0 $start]
        }
        if {$end ne ""} {
            lappend chain $end
        }
        lappend result $chain
    }
    set lengths [lmap chain $result { llength $chain }]
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        error "scan: chain lengths $lengths differ by over one flop"
    }
    return [list $result [dict size $taken]]
}
