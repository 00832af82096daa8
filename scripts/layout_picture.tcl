# Layout picture
# Run as: openroad -no_splash -exit scripts/layout_picture.tcl with DDC_DEF and DDC_PICTURE set
# scripts/mark_spares.py then frames the spare groups on it (make picture).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_lef $platform_dir/lef/$sram.lef
}
read_def $::env(DDC_DEF)

# Hide the metal, so that cells and macros show
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend hidden -display_option [list Layers/$layer false]
}

# Draw the whole die
set width 2400
if {[info exists ::env(DDC_PICTURE_WIDTH)]} {
    set width $::env(DDC_PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(DDC_PICTURE)
puts "picture: $::env(DDC_PICTURE)"
