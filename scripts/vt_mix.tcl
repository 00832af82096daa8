#!/usr/bin/env tclsh
# Threshold voltage mix
# Usage: tclsh scripts/vt_mix.tcl NETLIST.v|LAYOUT.def [SLVT_LIMIT_PCT]

set limit_pct 25.0
if {$argc < 1} {
    puts stderr "usage: vt_mix.tcl NETLIST.v|LAYOUT.def \[SLVT_LIMIT_PCT\]"
    exit 2
}
set path [lindex $argv 0]
if {$argc > 1} {
    set limit_pct [lindex $argv 1]
}
if {[catch {open $path} channel]} {
    puts "vt_mix: FAIL, cannot read $path"
    exit 1
}
puts "vt_mix: counting the cells of $path"

# Count the kit cells by threshold
# Taps, fillers and decaps are left out, since they carry no logic.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set cell_pattern {([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)\M}
while {[gets $channel line] >= 0} {
    if {![regexp $cell_pattern $line -> base flavour]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
        continue
    }
    set vt [dict get {SL SLVT L LVT R RVT} $flavour]
    dict incr counts $vt
}
close $channel

# Report the shares
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "vt_mix: FAIL, no kit cells found in $path"
    exit 1
}
foreach vt {SLVT LVT RVT} {
    set count [dict get $counts $vt]
    puts [format "vt_mix: %-4s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_pct > $limit_pct} {
    puts [format "vt_mix: FAIL, SLVT is %.1f%% of %d cells, over the limit of %.1f%%" $slvt_pct $total $limit_pct]
    exit 1
}
puts [format "vt_mix: PASS, SLVT is %.1f%% of %d cells, limit %.1f%%" $slvt_pct $total $limit_pct]
