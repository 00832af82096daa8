# Hand-off views of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Pick the corner and the view
# A run holds one corner, since with several loaded the fast model gets the
# slow clock-to-output times. The view model writes the Liberty model and SPEF
# of the corner, and at ss also the abstract, netlist and GDS. The views func
# and shift write the stand-alone SDC of that mode at the corner.
set corner $::env(DDC_CORNER)
set view $::env(DDC_VIEW)
if {$corner ni {ss ff} || $view ni {model func shift}} {
    error "views: unknown corner $corner or view $view"
}
set view_dir $build_dir/views
set spef $view_dir/${design}_$corner.spef
file mkdir $view_dir

# Replace the writer's comment lines by the project's header
proc restamp {path comment header} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all -line "^\\s*$comment.*\\n" $text {} text
    set file [open $path w]
    puts -nonewline $file "$header\n$text"
    close $file
}

# Cut boxes out of a rectangle, as rectangles in horizontal slabs
proc cut_rectangle {outline cuts} {
    lassign $outline left bottom right top
    set levels [list $bottom $top]
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        lappend levels [expr {max($bottom, min($top, $y0))}] [expr {max($bottom, min($top, $y1))}]
    }
    set levels [lsort -integer -unique $levels]
    set pieces {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set spans {}
        foreach cut $cuts {
            lassign $cut x0 y0 x1 y1
            if {$y0 < $high && $y1 > $low} {
                lappend spans [list $x0 $x1]
            }
        }
        set x $left
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend pieces [list $x $low [expr {min($x0, $right)}] $high]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} {
            lappend pieces [list $x $low $right $high]
        }
    }
    return $pieces
}

# Read the finished design at the corner
# The model is written in mode func and without driving cells, which it
# would count into every arc. The SDC of each mode keeps the driving cells of
# sign-off.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) [expr {$view eq "model" ? "func" : $view}]
set ::ddc_sdc_no_driving_cell [expr {$view eq "model"}]
read_db $build_dir/finish/$design.odb
read_libraries $corner
read_constraints
set_propagated_clock [all_clocks]

if {$view eq "model"} {
    # Hand off OpenROAD's extraction of the routed wires
    # It is the extraction that sign-off and the project's timing checks read
    # (flow/open_extract.tcl says why). The trim stage swaps only Vt twins and
    # the finish stage adds only fill, so the trim stage's extraction holds
    # the finished wires. The kit has one set of extraction rules, so both
    # corners get the same wires.
    file copy -force $build_dir/trim/${design}_open.spef $spef
    read_wires $spef
    puts "views: wrote [file tail $spef] from OpenROAD's extraction"

    # Write the timing model
    set model $view_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner $model
    restamp $model {/\*} [join [list \
        "/* Timing model of $design at corner $corner, mode func (scan_en at 0)" \
        "   Written by flow/views.tcl from the routed design" \
        "   Of the two arcs from clk of each output, the one with sdf_cond holds the early delays */"] \n]
    puts "views: wrote [file tail $model]"
}

if {$view eq "model" && $corner eq "ss"} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]

    # Add the supply straps above the signal layers to the supply pins
    # The power grid makes pins of the M9 straps only, and the abstract takes
    # the M8 straps for obstructions.
    set signal_top [$tech findLayer [lindex [split $signal_layers -] end]]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} || ![llength [$net getBTerms]]} continue
        set bterm [lindex [$net getBTerms] 0]
        set pin_layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
        set new_pins [dict create]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [$wire getTechLayer]
                set name [$layer getName]
                if {[$layer getRoutingLevel] <= [$signal_top getRoutingLevel] || $name in $pin_layers} continue
                if {![dict exists $new_pins $name]} {
                    set bpin [odb::dbBPin_create $bterm]
                    $bpin setPlacementStatus FIRM
                    dict set new_pins $name $bpin
                }
                odb::dbBox_create [dict get $new_pins $name] $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            }
        }
        puts "views: [$net getName] pins on [lsort -unique $pin_layers], added on [dict keys $new_pins]"
    }

    # Write the abstract
    set lef $view_dir/$design.lef
    write_abstract_lef $lef

    # Cover M1 up to the top signal layer, all but the signal pins
    # The writer leaves gaps between the shapes it finds, and the top must
    # route no signal over the slice. Each pin keeps the layer's spacing
    # clear around it, so that a wire of the top can reach it at the edge.
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set obstructions "  OBS\n"
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set spacing [$layer getSpacing]
        set cuts {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    lappend cuts [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
                }
            }
        }
        append obstructions "    LAYER [$layer getName] ;\n"
        foreach piece [cut_rectangle $outline $cuts] {
            set microns [lmap value $piece { string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] . }]
            append obstructions "     RECT  [join $microns] ;\n"
        }
        if {$layer eq $signal_top} break
    }
    append obstructions "  END\n"
    set file [open $lef]
    set text [read $file]
    close $file
    set first [string first "\n  OBS\n" $text]
    set last [string first "\nEND $design\n" $text]
    if {$last < 0} {
        error "views: no end of macro $design in [file tail $lef]"
    }
    if {$first < 0} {
        set first $last
    }
    set text "[string range $text 0 $first]$obstructions[string range $text $last+1 end]"
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    restamp $lef # [join [list \
        "# Abstract of $design: signal pins at the edge, obstructions on M1 to [$signal_top getName], supply pins on the straps above" \
        "# Written by flow/views.tcl from the routed design"] \n]
    puts "views: wrote [file tail $lef]"

    # Copy the netlist and GDS of the finished design
    foreach suffix {v gds} {
        file copy -force $build_dir/finish/$design.$suffix $view_dir/$design.$suffix
    }
    puts "views: copied $design.v and $design.gds"
}

if {$view ne "model"} {
    # Read the wires that the model run extracted at this corner
    read_wires $spef

    # Write the constraints as read
    set as_read $view_dir/${design}_${view}_$corner.read.sdc
    write_sdc $as_read
    set file [open $as_read]
    set text [read $file]
    close $file
    file delete $as_read
    regsub -all {\\\n} $text { } text

    # Find the size of each bus
    set bus_size [dict create]
    foreach port [get_ports *] {
        if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
            dict incr bus_size $bus
        }
    }

    # Resolve the port delays and group the commands by their ports
    # A delay that counts from a register's clock pin is moved by the mean
    # clock arrival at the registers, so that it counts from the clock at
    # its port: later for an input, earlier for an output.
    set groups [dict create]
    set arrivals [dict create]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set ports {}
        if {![regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $line -> command ports]} {
            set command $line
        }
        if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
                $command -> direction delay before after]} {
            if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock] || [string match *-clock_fall* $line]} {
                error "views: no rising clock to count from in $line"
            }
            if {![dict exists $arrivals $clock]} {
                dict set arrivals $clock [mean_clock_arrival $clock]
            }
            set arrival [dict get $arrivals $clock]
            set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
            set command "set_${direction}_delay [format %.1f $delay] $before$after"
        }
        if {[regexp {get_pins|get_cells|get_nets} $command]} {
            error "views: the stand-alone SDC would name an inner object: $line"
        }
        dict lappend groups $command {*}$ports
    }

    # Write the stand-alone constraints
    set sdc $view_dir/${design}_${view}_$corner.sdc
    set file [open $sdc w]
    puts $file "# Constraints of $design in mode $view at corner $corner"
    puts $file "# Written by flow/views.tcl from constraints/ddc_slice.sdc and the routed design"
    puts $file "# Times in ps and loads in fF. Port delays count from the clock edge at its port."
    dict for {clock arrival} $arrivals {
        puts $file "# The mean arrival of $clock at the registers, [format %.1f $arrival] ps at $corner, is added to the input budgets and taken from the output budgets."
    }
    puts $file ""
    dict for {command ports} $groups {
        if {![llength $ports]} {
            puts $file $command
            continue
        }
        set names {}
        set count [dict create]
        foreach port $ports {
            if {[regexp {^(.*)\[[0-9]+\]$} $port -> bus]} {
                dict incr count $bus
            }
        }
        foreach port $ports {
            if {[regexp {^(.*)\[[0-9]+\]$} $port -> bus] && [dict get $count $bus] == [dict get $bus_size $bus]} {
                if {"$bus\[*\]" ni $names} {
                    lappend names "$bus\[*\]"
                }
            } else {
                lappend names $port
            }
        }
        puts $file "$command \[get_ports {$names}\]"
    }
    close $file
    puts "views: wrote [file tail $sdc], mean clock arrival [join [lmap arrival [dict values $arrivals] { format %.1f $arrival }]] ps"
}
