# Extraction of the ECO stage's wires by OpenROAD's own extractor
# The router's extraction and OpenROAD's, from the same layout and rules,
# gave setup at SS of +13.9 and +6.2 ps worst on the layout of run 79, and
# +23.9 and +6.2 ps on the path from ref_data_s1[137] into class table B.
# The total capacitance differed by 7%, and that of the clock nets by 15%.
# Sign-off read +6.2 ps. The trim stage therefore judges its last changes on
# this extraction. OpenROAD reads the layout as DEF.

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads
set start [clock milliseconds]

# Pick the layout
# The trim stage extracts the ECO stage's layout; a change in metal only
# names its finished layout and its parasitics file.
set def_path $build_dir/eco/$design.def
set spef_path $build_dir/trim/${design}_open.spef
if {[info exists ::env(DDC_EXTRACT_DEF)]} {
    set def_path $::env(DDC_EXTRACT_DEF)
    set spef_path $::env(DDC_EXTRACT_SPEF)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $def_path

# The kit's layer and via resistances
# In OpenROAD, the via resistances of the kit's RC file reach the
# extractor; without them it wrote 631,223 resistor segments on this layout
# against 811,433. The RC file's units come from the Liberty.
foreach lib $corner_libs(ss) {
    read_liberty $lib
}
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
file mkdir [file dirname $spef_path]
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_path
puts "open_extract: wrote [file tail $spef_path] in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
