# Euphorbia-DDC slice constraints

# Pick the mode
# func and shift are the sign-off modes. The flow runs in mode free, which has
# the functional clock and budgets but leaves scan_en unset, so that the shift
# paths behind the clock gates are timed and get hold repair in the flow.
set sdc_mode free
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::ddc_sdc_mode]} {
    set sdc_mode $::ddc_sdc_mode
}
if {$sdc_mode ni {free func shift}} {
    error "ddc_slice.sdc: unknown mode $sdc_mode"
}

# Clock clk
set clock_period 666.7
if {$sdc_mode eq "shift"} {
    set clock_period 5000.0
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Functional mode holds scan_en low, so scan shift paths are not timed there.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan_en high, so only the chains and the SRAM enables are timed.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
# Liberty views are written without driving cells, because the cell would be
# counted into every arc of the model.
if {![info exists ::ddc_sdc_no_driving_cell] || !$::ddc_sdc_no_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

if {$sdc_mode eq "shift"} {
    set_input_delay {*}$outside -max 2000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 2000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Captured image streams, north edge
    set captured_inputs [get_ports {s_capt_* s_capr_*}]
    set_input_delay {*}$outside -max 267 $captured_inputs
    set_input_delay {*}$outside -min 0 $captured_inputs

    # Reference and configuration stream, west edge
    set reference_inputs [get_ports s_ref_*]
    set_input_delay {*}$outside -max 333 $reference_inputs
    set_input_delay {*}$outside -min 0 $reference_inputs

    # Reset and scan inputs
    set other_inputs [get_ports {rst_n scan_in*}]
    set_input_delay {*}$outside -max 333 $other_inputs
    set_input_delay {*}$outside -min 0 $other_inputs

    # Scan enable
    # scan_en is constant in func and has 2 ns of the 5 ns period in shift.
    # The flow therefore times it from the clock source edge, so that its tree
    # to every flop and clock gate is built short but not held to a functional
    # budget.
    if {$sdc_mode eq "free"} {
        set_input_delay -clock clk -max 0 [get_ports scan_en]
        set_input_delay -clock clk -min 0 [get_ports scan_en]
    } else {
        set_input_delay {*}$outside -max 333 [get_ports scan_en]
        set_input_delay {*}$outside -min 0 [get_ports scan_en]
    }

    # Flag stream, status and scan outputs
    set_output_delay {*}$outside -max 300 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The SRAM Liberty files are typical-only (0.7 V, 25 C), so their arcs get the
# factors by which the kit's own cells move away from TT: late 1.64, the
# largest SS/TT delay ratio, and early 0.67, the smallest FF/TT ratio, over the
# cells that the design uses most and those on its worst paths, within the
# design's slews and loads (scripts/sram_factors.py; specification, SRAM
# timing). One pair bounds every corner: the late factor exceeds what TT and
# FF need, and the early one what SS and TT need.
# The timing checks of the SRAM pins scale with the memory. Setup takes the
# late factor. Hold takes it too, as its early derate (the timer derates a
# hold check by the early value): a hold requirement grows as the memory
# slows, so its bound over the corners is the SS one.
# make sram-factors fails when these two values no longer bound the factors.
set sram_late_derate 1.64
set sram_early_derate 0.67
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late $sram_late_derate -cell_delay $sram_cells
set_timing_derate -early $sram_early_derate -cell_delay $sram_cells
set_timing_derate -late $sram_late_derate -cell_check $sram_cells
set_timing_derate -early $sram_late_derate -cell_check $sram_cells
