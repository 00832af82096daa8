# Netlist of a stage's database, for a workload dump of that stage
# Run in the router with DDC_INPUT set to a stage database and DDC_OUTPUT to
# the Verilog file to write. It is written as the finish stage writes its
# own, without the physical cells.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
foreach variable {DDC_INPUT DDC_OUTPUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "stage_netlist: FAIL, $variable is not set"
        exit 1
    }
}
if {![file exists $::env(DDC_INPUT)]} {
    puts "stage_netlist: FAIL, no database $::env(DDC_INPUT)"
    exit 1
}
read_db $::env(DDC_INPUT)
file mkdir [file dirname $::env(DDC_OUTPUT)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(DDC_OUTPUT)
puts "stage_netlist: wrote $::env(DDC_OUTPUT) from $::env(DDC_INPUT)"
