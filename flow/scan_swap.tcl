# Scan flop swap of ddc_slice

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage scan_swap
open_stage pdn ss

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# Give an instance another master with more pins, under the same name
# The database swaps masters only between cells with the same pins, so the
# scan twin is made anew and takes over the nets of the flop.
proc replace_master {inst master} {
    set block [$inst getBlock]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}__plain"
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        set iterm [$twin findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan_swap: [$master getName] has no pin $pin"
        }
        $iterm connect $net
    }
    odb::dbInst_destroy $inst
    return $twin
}

# Swap every flop for its scan twin
# Each DFFHQN becomes the SDFH of the same size and threshold, which keeps D,
# CLK and QN. SE joins scan_en, and SI is tied to the flop's own QN until the
# chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name]} {
        continue
    }
    set twin ""
    foreach {plain scan} $scan_flop_pairs {
        if {[string match ${plain}_ASAP7_75t_* $name]} {
            set twin [$db findMaster [string map [list $plain $scan] $name]]
        }
    }
    if {$twin eq "" || $twin eq "NULL"} {
        lappend kept "[$inst getName] ($name)"
        continue
    }
    set inst [replace_master $inst $twin]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    incr swapped
}
if {[llength $kept] > 0} {
    error "scan_swap: [llength $kept] flops have no scan twin, such as [lrange $kept 0 4]"
}
connect_supplies
puts "scan_swap: $swapped flops swapped to scan flops"

save_stage $stage
