# Scan chain stitching of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage scan_stitch
open_stage place ss

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $flow_dir scan_chains.tcl]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan_stitch: only $flop_count scan flops"
}

# Cut the strip into one band a chain
# These chains hold the scan pins until the clock tree exists, and follow the
# places alone, because the clock stage stitches them again within each gated
# domain, leaf by leaf. Stitched by domain here, the links ran 40% longer and
# the loads they put on the flops' outputs cost 37 ps of setup before the
# tree. The scan ports are on the east edge and scan_out is timed as a
# functional output, so every chain starts and ends at the east end. Each
# band holds the next share of flops from south to north, so the chain
# lengths differ by one flop at most.
set flops [lsort -real -index 2 $flops]
set base [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set first 0
set bands {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    lappend bands [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
}

# Order each band as a loop
# The chain runs west along the northern half of its band and back east along
# the southern half. Each half is walked in columns a few sites wide, north to
# south and back, which keeps every link short.
set column_width 2.16
proc walk {half column_width west_first} {
    set columns {}
    foreach flop $half {
        dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
    }
    set order [lsort -integer [dict keys $columns]]
    if {!$west_first} {
        set order [lreverse $order]
    }
    set walked {}
    set north_first 1
    foreach column $order {
        set members [lsort -real -index 2 [dict get $columns $column]]
        if {$north_first} {
            set members [lreverse $members]
        }
        lappend walked {*}$members
        set north_first [expr {!$north_first}]
    }
    return $walked
}

proc loop_order {band column_width} {
    set band [lsort -real -index 2 $band]
    set middle [expr {[llength $band] / 2}]
    set south [lrange $band 0 [expr {$middle - 1}]]
    set north [lrange $band $middle end]
    return [concat [walk $north $column_width 0] [walk $south $column_width 1]]
}

# Free a scan output from its tie cell
# Synthesis drives the scan outputs with tie cells until the chains exist.
proc free_output_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return $bterm
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "scan_stitch: $name is driven by [$inst getName], not by a tie cell"
        }
        if {[llength [[$iterm getNet] getITerms]] == 1} {
            odb::dbInst_destroy $inst
        } else {
            $iterm disconnect
        }
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    return $bterm
}

# Stitch the chains
# SDFH has only QN, so every link inverts the shifted data.
file mkdir $build_dir/$stage
set report [open $build_dir/$stage/chains.txt w]
puts $report "# chain position instance (SI takes the QN of the position before; the scan data inverts at every flop)"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set ordered [loop_order [lindex $bands $chain] $column_width]
    set source [scan_port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach flop $ordered {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set source [scan_output_net $inst]
        puts $report "$chain $position [$inst getName]"
        incr position
    }
    set bterm [free_output_port $block "scan_out\[$chain\]"]
    $bterm connect $source
    lappend lengths $position
}
close $report
puts "scan_stitch: $flop_count flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

save_stage $stage
