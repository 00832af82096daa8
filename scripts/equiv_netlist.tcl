# Netlist for the equivalence check
# Run in the router with DDC_INPUT set to a stage database and DDC_OUTPUT to
# the Verilog file to write.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
read_db $::env(DDC_INPUT)
set block [ord::get_db_block]

# Take the scan outputs off
# The RTL ties them low, and the layout gives them the chain ends, so they are
# compared in the scan shift simulation and left out here.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "equiv_netlist: $removed scan outputs taken off"

# Write the netlist without physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(DDC_OUTPUT)
puts "equiv_netlist: wrote $::env(DDC_OUTPUT)"
