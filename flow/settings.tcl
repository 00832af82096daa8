# Layout settings by stage

# Design and folders
set design ddc_slice
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
if {![info exists build_dir]} {
    if {[info exists ::env(DDC_BUILD)]} {
        set build_dir [file normalize $::env(DDC_BUILD)]
    } else {
        set build_dir $project_dir/build/$design
    }
}
set sdc_file $project_dir/constraints/ddc_slice.sdc
set threads 8

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set sram_lefs [lmap sram $sram_masters { string cat $platform_dir/lef/$sram.lef }]
set corner_libs(ss) {}
set corner_libs(ff) {}
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT RVT} {
        lappend corner_libs($corner) \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach sram $sram_masters {
        lappend corner_libs($corner) $lib_dir/$sram.lib
    }
}
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Floorplan
# The outline is frozen with the RTL. The specification derives it from the
# synthesized area at 61% utilization in a 5:1 strip.
set site asap7sc7p5t
set die_width 466.992
set die_height 92.880
set core_margin 2.16
set core_utilization 0.61
set core_utilization_max 0.70
set macro_halo 2.0
set macro_channel 12.0
set macro_stack_gap 0.48
set macro_x_step 0.216
set west_logic_width 16.2
set store_gap 40.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M6

# Macro groups, found by master and instance path
set capture_pattern u_capture.*
set reference_pattern u_reference.*
set table_pattern u_class.*

# Pin groups
set captured_pin_pitch 0.24
set lane_count 8
set lane_flag_bits 26
set flag_pin_pitch 0.48
set flag_register_pattern {lane_slice*.u_compare.lane_data_s11*}
set flag_register_reach 20.0
set flag_region_height 14.0
# Line buffers whose row registers stay over the span of their SRAMs
set row_register_buffers {u_reference}

# Power grid
set bump_pitch 40.0
set bump_pad 16.0
set bump_feed_step 4.0
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set short_piece_length 14.0
set short_piece_inset 0.3
set short_piece_reach 1.5
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 0.513}
set m7_strap {width 0.544 pitch 10.0}
set top_strap_width 2.0
set top_strap_pitch 8.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chains 16
set scan_length_spread 1
set scan_leaf_column 20.0
# Most distance from the east edge of a chain's first and last flops
set scan_end_reach 120.0
set scan_flop_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
# The movable cells fill 51% of the free core at global placement, and the
# repairs, the tree and the spares take that to about 67% when routed. At a
# target density of 0.70 the placer packed the channels of the captured group
# and the window store's gap to 70% before those repairs. With the reference
# row registers held in the west, more wires cross the captured macros, where
# M6 is the only layer that runs east and west, and the detailed router took
# 295 s on the layout of release 1.2 and stopped with 46 violations once the
# spare cells were added. At 0.62 it took 19 s with the spares.
set placed_utilization_max 75.0
set place_density 0.62
set place_seed 1
set reset_register_inset 6.0

# Spare cells
# Groups of spare cells let a late logic change be made in metal only. Each
# group holds the mix below (cell, count), the gates' inputs and the flops'
# data, scan and scan-enable inputs tied low by tie cells of at most
# spare_tie_fanout inputs each, and the outputs open. The groups go where the
# registers of the units in spare_units lie after global placement, as a
# cover of spare_group_count points; every such register must then lie within
# spare_reach um of a group. The specification (Spare cells) derives the
# figures from the placement of release 1.2.
set spare_mix {
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    INVx2_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    XOR2x2_ASAP7_75t_R 1
    XNOR2x2_ASAP7_75t_R 1
    BUFx6f_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12
set spare_group_count 56
set spare_reach 25.0
# Each group's cells, tie cells included, should lie within a box of
# spare_group_width x spare_group_height um (the bounding box of their
# outlines); make check-spares holds them to it.
set spare_group_width 10.0
set spare_group_height 5.0
# The ECO stage packs again each group that the legalizations spread beyond
# that box, and moves a group to each register that lies farther than
# spare_reach less spare_gather_reserve um from every group, onto free sites
# within spare_gather_search um of the target (flow/spare_gather.tcl).
set spare_gather_reserve 3.0
set spare_gather_search 12.0
# unit name, then the patterns of its register instances
set spare_units {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend spare_units \
        "lane$lane compare and flags" [list "lane_slice?$lane?.u_compare.magnitude*" "lane_slice?$lane?.u_compare.flag*" \
            "lane_slice?$lane?.u_compare.lane_data_s11*"] \
        "lane$lane classifier" [list "lane_slice?$lane?.u_filter.mag2_s8*" "lane_slice?$lane?.u_filter.det_s8*" \
            "lane_slice?$lane?.u_filter.corner_parity_s8*" "lane_slice?$lane?.u_filter.class_s9*"] \
        "lane$lane rounding" [list "lane_slice?$lane?.u_align.v_*_s7*" "lane_slice?$lane?.u_compare.diff_*_s8*"]
}
lappend spare_units \
    "configuration and status" {u_config.*} \
    "frame control" {u_frame.*} \
    "reset fan-out" {u_reset.*}

# Detailed placement and repair
set port_buffer BUFx4_ASAP7_75t_L
set place_setup_margin 15
set repair_effort_stages {detail_place cts route eco}
set store_select_patterns {u_store.read_lane*column_* u_store.read_lane*row_select*}
set lane_input_pattern lane_slice*u_align.port_?_s5*

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_sink_slew 65
set clock_max_skew 30
set clock_via_reach 10
set cts_setup_margin 10
set hold_margin 10

# Routing
set route_layer_adjustment 0.15
set route_iterations 64
set route_setup_margin 5

# ECO
# Sign-off reads hold up to 7.6 ps tighter than the router's extraction on
# paths from the store's gated tree into a lane's, so the ECO repairs hold
# to 20 ps. Scan inputs that it leaves under 10 ps get buffers of their own.
# Setup is repaired to the specification's 15 ps and 5 ps more: the router's
# extraction read SRAM read paths 5 ps (run 79, into u_capture.row3_s3[12])
# to 8 ps (run 81, into u_reference.row2_t_s3[61]) better than OpenROAD's,
# and the Vt trim can do little on those whose cells are SLVT already.
set eco_setup_margin 20
set eco_hold_margin 20
# A scan link inside one gated domain joins flops of one leaf, or of leaves
# of one tree, so it has no such gap. At FF an LVT SDFHx1 gives about 29 ps
# from clock to QN against a scan input hold of -3 to -7 ps and 8 ps of hold
# uncertainty, so at 20 ps nearly every link drew a buffer. These links are
# repaired to 15 ps, which leaves 5 ps over the specification's 10 ps for
# the gap between the two extractions inside one tree.
set scan_hold_margin 15
set hold_mend_cell BUFx2_ASAP7_75t_R
# The buffer for an output port that shares its driver's net
set port_buffer_cell BUFx2_ASAP7_75t_L
set flop_swap_from SDFHx1_ASAP7_75t_L
set flop_swap_to SDFHx1_ASAP7_75t_R
set flop_swap_reserve 15
set hold_mend_floor 10
# A hold buffer goes where the hold through it, less its delay, keeps this
set hold_thin_floor 30

# Vt trim
# The specification keeps +15 ps of setup at SS, +10 ps of hold and +40 ps
# on the window store's reads (Margins). The trim times one corner a
# session, as sign-off does, but on OpenROAD's extraction of the ECO stage's
# layout, before the fill, and keeps 5 ps over each goal. On the layout of
# run 79 the router's timing read the worst setup path 0.2 ps above sign-off
# once both read sign-off's wires.
set trim_setup_target 20
set trim_store_target 45
set trim_hold_floor 15
set trim_rounds 4
# Port registers later than this after the mean clock arrival at SS get a
# faster leaf buffer; the specification's margin is 15 ps, and the router's
# timing on OpenROAD's extraction read the latest of run 85 0.12 ps above
# sign-off
set trim_port_spread 13.5
# The scan flip-flop from slow to fast. On run 81 the read of a reference
# SRAM into u_reference.row2_t_s3[61] had only SLVT cells and +12.5 ps; the
# SLVT twin of its register took it to +19.2 ps.
set trim_flop_ladder {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL}
set trim_path_count 2000

# Finish
set fill_cells {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set gds_allow_empty {^fakeram}
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {L SL R} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
