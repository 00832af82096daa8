# Netlist simulation helpers
# The sourcing script defines fail, which these call on any error.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set sram_widths {fakeram_256x128 128 fakeram7_256x32 32 fakeram7_64x256 256}

# Find the kit's cell models and the simulator
proc simulation_setup {} {
    if {![info exists ::env(FLOW_HOME)]} {
        fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
    }
    if {![info exists ::env(DDC_SIM)] || $::env(DDC_SIM) eq ""} {
        fail "DDC_SIM names no simulator"
    }
    return $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
}

proc read_file {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Map the three thresholds onto the kit models
# The kit ships behavioural models of the RVT cells only, and the LVT and
# SLVT cells have the same function.
proc rvt_netlist {netlist} {
    return [regsub -all {_ASAP7_75t_(SL|L)\M} $netlist {_ASAP7_75t_R}]
}

# Delay every flop output, and the SRAM outputs if asked, by 1 ps
# Without SDF the clock tree has no delay, so a flop behind more clock
# buffers than the one that feeds it could take the new value on the same
# edge, depending on how the simulator orders the events. Returns the new
# netlist text with the counts of delayed flops and SRAMs.
proc delayed_netlist {netlist delay_srams} {
    set lines {}
    set delays {}
    set flop_count 0
    set sram_count 0
    set first_instance -1
    set in_flop 0
    set sram_width 0
    set sram_bits ""
    foreach line [split $netlist \n] {
        if {$first_instance < 0 && [regexp {^\s*(\w+_ASAP7_75t_R|fakeram\w*)\s} $line]} {
            set first_instance [llength $lines]
        }
        if {[regexp {^\s*SDFH\w+\s} $line]} {
            set in_flop 1
        }
        if {$in_flop && [regexp {^(.*?\.QN\()([^()]+)(\).*)$} $line -> head net tail]} {
            set wire flop_qn_$flop_count
            lappend delays "wire $wire;" "assign #0.001 $net = $wire;"
            set line $head$wire$tail
            incr flop_count
        }
        if {$in_flop && [string match "*);*" $line]} {
            set in_flop 0
        }
        if {$delay_srams && [regexp {^\s*(fakeram\w+)\s} $line -> master]} {
            set sram_width [dict get $::sram_widths $master]
        }
        if {$sram_width > 0 && [regexp {^(.*?\.rd_out\()(.*)$} $line -> head rest]} {
            set sram_bits $rest
            set line ""
        } elseif {$sram_bits ne ""} {
            append sram_bits " [string trim $line]"
            set line ""
        }
        if {$sram_bits ne "" && [regexp {^(\{[^{}]*\})\)(.*)$} $sram_bits -> bits tail]} {
            set wire sram_out_$sram_count
            lappend delays "wire \[[expr {$sram_width - 1}]:0\] $wire;" "assign #0.001 $bits = $wire;"
            set line "$head$wire)$tail"
            set sram_bits ""
            set sram_width 0
            incr sram_count
        }
        if {$line ne "" || $sram_bits eq ""} {
            lappend lines $line
        }
    }
    # A spare flip-flop (spare_g*) off the scan chains has no output net, so
    # it has none to delay
    set flop_total 0
    foreach {match name body} [regexp -all -inline {\n\s*SDFH\w+\s+\\?(\S+)\s*\(([^;]*);} $netlist] {
        if {![string match spare_g* $name] || [string match *.QN(* $body]} {
            incr flop_total
        }
    }
    set sram_total [expr {$delay_srams ? [llength [regexp -all -inline -line {^\s*fakeram\w+\s} $netlist]] : 0}]
    if {$first_instance < 0 || $flop_count != $flop_total || $sram_count != $sram_total || $flop_count == 0} {
        fail "delayed $flop_count of $flop_total flop outputs and $sram_count of $sram_total SRAM outputs"
    }
    set lines [linsert $lines $first_instance {*}$delays]
    return [list "`timescale 1ns/1ps\n[join $lines \n]" $flop_count $sram_count]
}

# List the cell and SRAM models as libraries
# The bench is then the only top.
proc model_sources {model_dir} {
    set sources ""
    foreach model [lsort [glob $model_dir/asap7sc7p5t_*_RVT_TT_*.v]] {
        append sources "-v $model\n"
    }
    foreach sram [dict keys $::sram_widths] {
        append sources "-v $::project_dir/sim/$sram.v\n"
    }
    return $sources
}
