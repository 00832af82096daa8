# Synthesis of ddc_slice
# Run as: gatesyn tools/synth.tcl OUT_DIR SDC_FILE RTL_FILES..

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set top ddc_slice
file mkdir $out_dir

set_thread_count 8

# Read the SS libraries
# The first file sets the units (ps, fF). LVT comes first and carries the flops,
# SLVT and RVT are there for the logic, and the SRAM views come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $lib_dir/$sram.lib
}

# Bar cells
# DFFHQx4 has no scan twin, and scan flops, clock gates, latches and flops with
# set, clear or a falling edge are never inferred. Flops stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
              DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Keep every register of the RTL
# Registers keep their names and polarity, so that the equivalence check and the
# sign-off register check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_results

# Write the reports
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt

# Count cells, flops and macros
set cell_count 0
set cell_area 0.0
set flop_count 0
set flop_area 0.0
set macro_count 0
set macro_area 0.0
set slvt_count 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $master]} {
        incr flop_count
        set flop_area [expr {$flop_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt_count
    }
}
set figures [open $out_dir/figures.tcl w]
puts $figures "set synth_cells $cell_count"
puts $figures "set synth_cell_area_um2 [format %.3f $cell_area]"
puts $figures "set synth_flops $flop_count"
puts $figures "set synth_flop_area_um2 [format %.3f $flop_area]"
puts $figures "set synth_macros $macro_count"
puts $figures "set synth_macro_lib_area_um2 [format %.3f $macro_area]"
puts $figures "set synth_slvt_cells $slvt_count"
close $figures
puts "synthesis: $cell_count cells ([format %.1f $cell_area] um2), $flop_count flops, $macro_count macros, $slvt_count SLVT"

write_netlist $out_dir/$top.synth.v
