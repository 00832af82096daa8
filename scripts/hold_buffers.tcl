# Hold buffers by the pins they lead to

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
interp recursionlimit {} 100000

proc fail {message} {
    puts "hold_buffers: FAIL, $message"
    exit 1
}

proc say {message} {
    puts "hold_buffers: $message"
}

# Pick the layout and the report
set input_path $build_dir/finish/$design.odb
if {[info exists ::env(DDC_INPUT)]} {
    set input_path $::env(DDC_INPUT)
}
set report_path $build_dir/hold_buffers/hold_buffers.txt
if {[info exists ::env(DDC_REPORT)]} {
    set report_path $::env(DDC_REPORT)
}
if {![file exists $input_path] || [file size $input_path] == 0} {
    fail "no file $input_path, or it is empty"
}
file mkdir [file dirname $report_path]
set started [clock milliseconds]

proc elapsed {} {
    format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

say "reading $input_path"
if {[catch {read_layout $input_path} message]} {
    fail "the layout could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$input_path holds no design"
}
say "[llength [$block getInsts]] instances read ([elapsed])"

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc signal_iterms {inst io} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq $io} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Find the hold buffers
# The router's hold repair and the flow's scan input mend name their buffers
# hold*. Registers of the RTL may be named so too (hold_t, hold_r,
# hold_before_t); they are counted apart and not traced.
set flop_masters {^(SDF|DFF|ASYNC_DFF)}
set latch_masters {^(DHL|DLL)}
set gate_masters {^ICG}
set by_master [dict create]
set register_masters [dict create]
set buffers [dict create]
set strange {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![string match hold* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set inputs [signal_iterms $inst INPUT]
    set outputs [signal_iterms $inst OUTPUT]
    if {[regexp {^(BUF|HB)} $master] && [llength $inputs] == 1 && [llength $outputs] == 1} {
        dict set buffers [$inst getName] [list [lindex $inputs 0] [lindex $outputs 0]]
        dict incr by_master $master
    } elseif {[regexp "$flop_masters|$latch_masters" $master]} {
        dict incr register_masters $master
    } else {
        lappend strange "$name of $master"
    }
}
if {[llength $strange] > 0} {
    fail "[llength $strange] cells named hold* are neither buffers nor registers, first [lindex $strange 0]"
}
set buffer_count [dict size $buffers]
set register_count [tcl::mathop::+ 0 {*}[dict values $register_masters]]
say "$buffer_count hold buffers, and $register_count registers named hold* that are none ([elapsed])"
if {$buffer_count == 0} {
    fail "the layout has no hold buffer"
}

# The kind of a pin that a hold buffer leads to
# Returns one of si, se, d, sram, other and port, or raises an error with the
# reason when the pin is of no kind known here.
proc pin_kind {iterm} {
    global flop_masters latch_masters gate_masters
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set where "[plain_name [$inst getName]]/$pin of [$master getName]"
    if {[$iterm getIoType] ne "INPUT"} {
        error "$where is a [string tolower [$iterm getIoType]] pin on the net"
    }
    if {[string match BLOCK* [$master getType]]} {
        if {[string match fakeram* [$master getName]]} {
            return sram
        }
        error "$where is a pin of a macro that is no SRAM"
    }
    if {[regexp $flop_masters [$master getName]]} {
        switch $pin {
            SI { return si }
            SE { return se }
            D { return d }
        }
        error "$where is a flip-flop pin other than D, SI and SE"
    }
    if {[regexp $latch_masters [$master getName]]} {
        if {$pin eq "D"} {
            return d
        }
        error "$where is a latch pin other than D"
    }
    if {[regexp $gate_masters [$master getName]]} {
        switch $pin {
            SE { return se }
            ENA { return other }
        }
        error "$where is a clock gate pin other than ENA and SE"
    }
    if {[string match CORE* [$master getType]] && [string match *_ASAP7_75t_* [$master getName]]} {
        return other
    }
    error "$where is a pin of a cell of no known kind"
}

# Trace a hold buffer through the hold buffers that it drives
# Sets, for each buffer, the kinds of the first pins that are not inputs of
# hold buffers, their count by kind, and the longest series of hold buffers
# from it (itself included); or the reason why its loads cannot be resolved.
set kinds_of [dict create]
set ends_of [dict create]
set depth_of [dict create]
set reason_of [dict create]
set next_of [dict create]
set sram_pins [dict create]
set other_buffer_pins 0

proc trace_buffer {name} {
    global buffers kinds_of ends_of depth_of reason_of next_of
    upvar #0 visiting visiting
    if {[dict exists $depth_of $name] || [dict exists $reason_of $name]} {
        return
    }
    set visiting($name) 1
    lassign [dict get $buffers $name] input output
    set net [$output getNet]
    set kinds [dict create]
    set ends [dict create]
    set depth 1
    set next ""
    set reason ""
    if {$net eq "NULL"} {
        set reason {open "its output is on no net"}
    } else {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getInst] eq [$output getInst]} {
                continue
            }
            incr loads
            set load_name [[$iterm getInst] getName]
            if {[dict exists $buffers $load_name] && [$iterm getIoType] eq "INPUT"} {
                if {[info exists visiting($load_name)]} {
                    set reason [list loop "it is in a loop of hold buffers through [plain_name $load_name]"]
                    break
                }
                trace_buffer $load_name
                if {[dict exists $reason_of $load_name]} {
                    set reason [list through "it leads to [plain_name $load_name], which cannot be resolved"]
                    break
                }
                foreach kind [dict keys [dict get $kinds_of $load_name]] {
                    dict set kinds $kind 1
                }
                if {1 + [dict get $depth_of $load_name] > $depth} {
                    set depth [expr {1 + [dict get $depth_of $load_name]}]
                    set next $load_name
                }
                continue
            }
            if {[catch {pin_kind $iterm} kind]} {
                set reason [list pin $kind]
                break
            }
            dict set kinds $kind 1
            dict incr ends $kind
            if {$kind eq "sram"} {
                dict incr ::sram_pins [regsub {\[.*} [[$iterm getMTerm] getName] {}]
            }
            if {$kind eq "other" && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                incr ::other_buffer_pins
            }
        }
        if {$reason eq ""} {
            foreach bterm [$net getBTerms] {
                incr loads
                if {[$bterm getIoType] ne "OUTPUT"} {
                    set reason [list pin "port [$bterm getName] on its net is an [string tolower [$bterm getIoType]]"]
                    break
                }
                dict set kinds port 1
                dict incr ends port
            }
        }
        if {$reason eq "" && $loads == 0} {
            set reason [list open "its net [plain_name [$net getName]] drives nothing"]
        }
    }
    unset visiting($name)
    if {$reason ne ""} {
        dict set reason_of $name $reason
        return
    }
    dict set kinds_of $name $kinds
    dict set ends_of $name $ends
    dict set depth_of $name $depth
    dict set next_of $name $next
}

foreach name [lsort [dict keys $buffers]] {
    trace_buffer $name
}
say "traced every hold buffer to its first pins that are not hold buffer inputs ([elapsed])"
if {[dict size $reason_of] > 0} {
    set codes {open 0 loop 0 pin 0 through 0}
    foreach reason [dict values $reason_of] {
        dict incr codes [lindex $reason 0]
    }
    # The first buffer named is one whose own loads fail, not one behind it
    set first ""
    foreach name [lsort [dict keys $reason_of]] {
        if {[lindex [dict get $reason_of $name] 0] ne "through"} {
            set first $name
            break
        }
    }
    fail "[dict size $reason_of] of $buffer_count hold buffers cannot be resolved: [dict get $codes open] open,\
        [dict get $codes loop] closing a loop, [dict get $codes pin] at pins of no known kind,\
        [dict get $codes through] leading to those; first [plain_name $first]: [lindex [dict get $reason_of $first] 1]"
}

# Sort the buffers by what they lead to
set category_names {
    si_only     "only to scan inputs (SI)"
    si_mixed    "to SI and other pins"
    d_only      "only to D pins"
    se_only     "only to SE pins"
    sram_only   "only to SRAM macro pins"
    other_only  "only to other cells' inputs"
    port_only   "only to output ports"
    mixed       "to several kinds, no SI"
}
set category_count [dict create]
foreach {category label} $category_names {
    dict set category_count $category 0
}
set to_si 0
set longest 0
set longest_head ""
set end_total [dict create]
set mixes [dict create]
set heads [dict create]
dict for {name kinds} $kinds_of {
    set kinds [lsort [dict keys $kinds]]
    if {"si" in $kinds} {
        incr to_si
        set category [expr {[llength $kinds] == 1 ? "si_only" : "si_mixed"}]
    } elseif {[llength $kinds] > 1} {
        set category mixed
        dict incr mixes [join $kinds " and "]
    } else {
        set category "[lindex $kinds 0]_only"
    }
    dict incr category_count $category
    dict for {kind count} [dict get $ends_of $name] {
        dict incr end_total $kind $count
    }
    set depth [dict get $depth_of $name]
    if {$depth > $longest || ($depth == $longest && $name < $longest_head)} {
        set longest $depth
        set longest_head $name
    }
}
# Series by their first buffer, which no hold buffer drives
dict for {name pins} $buffers {
    set input [lindex $pins 0]
    set net [$input getNet]
    set head 1
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [dict exists $buffers [[$iterm getInst] getName]]} {
                set head 0
            }
        }
    }
    if {$head} {
        dict incr heads [dict get $depth_of $name]
    }
}
set chain [plain_name $longest_head]
set name $longest_head
while {[dict get $next_of $name] ne ""} {
    set name [dict get $next_of $name]
    append chain " > [plain_name $name]"
}

# Write the report
set lines {}
lappend lines "Hold buffers of $input_path"
lappend lines ""
lappend lines [format "%-28s %7s" "hold buffers by master" count]
foreach master [lsort [dict keys $by_master]] {
    lappend lines [format "%-28s %7d" $master [dict get $by_master $master]]
}
lappend lines [format "%-28s %7d" total $buffer_count]
if {$register_count > 0} {
    lappend lines [format "%-28s %7d" "registers named hold*" $register_count]
}
lappend lines ""
lappend lines [format "%-34s %7s" "buffers that lead" count]
foreach {category label} $category_names {
    lappend lines [format "%-34s %7d" $label [dict get $category_count $category]]
}
lappend lines [format "%-34s %7d" "on a path to a scan input" $to_si]
foreach mix [lsort [dict keys $mixes]] {
    lappend lines [format "%-34s %7d" "  mix of $mix" [dict get $mixes $mix]]
}
lappend lines ""
lappend lines [format "%-34s %7s" "first pins after the hold buffers" count]
foreach {kind label} {si "scan inputs (SI)" d "D pins" se "SE pins" sram "SRAM macro pins" other "other cells' inputs" port "output ports"} {
    lappend lines [format "%-34s %7d" $label [expr {[dict exists $end_total $kind] ? [dict get $end_total $kind] : 0}]]
    if {$kind eq "sram"} {
        foreach pin [lsort [dict keys $sram_pins]] {
            lappend lines [format "%-34s %7d" "  $pin" [dict get $sram_pins $pin]]
        }
    }
    if {$kind eq "other"} {
        lappend lines [format "%-34s %7d" "  of other buffers and inverters" $other_buffer_pins]
    }
}
lappend lines ""
lappend lines [format "%-34s %7s" "series of hold buffers by length" count]
foreach depth [lsort -integer [dict keys $heads]] {
    lappend lines [format "%-34s %7d" "$depth buffer[expr {$depth > 1 ? "s" : ""}]" [dict get $heads $depth]]
}
lappend lines "longest series: $longest buffers, $chain"
foreach line $lines {
    say "  $line"
}
set report [open $report_path w]
puts $report [join $lines \n]
close $report
set figures [open [file rootname $report_path].figures w]
puts $figures "hold_buffers $buffer_count"
dict for {master count} $by_master {
    puts $figures "master_$master $count"
}
dict for {category count} $category_count {
    puts $figures "lead_$category $count"
}
puts $figures "on_path_to_si $to_si"
puts $figures "longest_series $longest"
close $figures
say "report in $report_path"
say "PASS ([elapsed])"
