# Routed design gate for CI
# Run in the router with DDC_INPUT set to a routed stage database, DDC_DRC to
# the router's violation report and DDC_SLACK to the stage's slack figures.
# A miss fails unless signoff/pending lists it under the sign-off's key.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set path $::env(DDC_INPUT)
set drc_report $::env(DDC_DRC)
set slack_file $::env(DDC_SLACK)
set pending_file [file join $project_dir signoff pending]
set misses {}

# Read the pending list
set pending {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        set key [lindex [string trim $line] 0]
        if {$key ne "" && ![string match #* $key]} {
            lappend pending $key
        }
    }
    close $channel
}
proc listed {key} {
    foreach row $::pending {
        if {[string match $row $key]} {
            return 1
        }
    }
    return 0
}
proc miss {key text} {
    if {[listed $key]} {
        puts "check_route: pending $key, $text"
    } else {
        puts "check_route: miss $key, $text"
        lappend ::misses $key
    }
}

# Read the routed design
if {![file exists $path] || ![file exists $drc_report] || ![file exists $slack_file]} {
    puts "check_route: FAIL, missing $path, $drc_report or $slack_file"
    exit 1
}
read_db $path

# Count router violations
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "check_route: $violations router violations"
if {$violations > 0} {
    miss ddc_slice:routing "$violations router violations"
}

# Count nets without wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "check_route: $unrouted unrouted nets"
if {$unrouted > 0} {
    miss ddc_slice:routing "$unrouted unrouted nets"
}

# Check placement, macros and supplies
if {[catch {check_placement} message]} {
    miss ddc_slice:placement "check_placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        miss ddc_slice:grid "$net: $message"
    }
}

# Constraints
# Unconstrained endpoints and constraints that match nothing are judged by the
# early sign-off run in CI, on the same constraints.

# Check the slack
# The stage's own report times SS and FF on its extracted wires, as the
# stage's ECO repaired them.
source $slack_file
puts [format "check_route: setup %.1f ps, hold %.1f ps" $setup_wns_ps $hold_wns_ps]
if {$setup_wns_ps < 0} {
    miss ddc_slice:slack [format "setup %.1f ps" $setup_wns_ps]
}
if {$hold_wns_ps < 0} {
    miss ddc_slice:slack [format "hold %.1f ps" $hold_wns_ps]
}

if {[llength $misses] > 0} {
    puts "check_route: FAIL, [llength $misses] misses not in signoff/pending"
    exit 1
}
puts "check_route: PASS"
