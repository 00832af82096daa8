# Euphorbia-DDC slice: sign-off configuration
include = ["signoff/ddc_slice.limits.toml", "signoff/ddc_slice.power.toml"]
design = "design.json"
patience = 3

[vars]
synth_dir = "build/ddc_slice/synth"
layout_dir = "build/ddc_slice/finish"
views_dir = "build/ddc_slice/views"

[files]
synth = "$synth_dir/ddc_slice.synth.v"
def = "$layout_dir/ddc_slice.def"
gds = "$layout_dir/ddc_slice.gds"

# functional mode, scan_en held at 0
[[mode]]
name = "func"
sdc = ["constraints/ddc_slice.sdc"]

# scan shift at 200 MHz, scan_en held at 1
[[mode]]
name = "shift"
sdc = ["constraints/ddc_slice.sdc"]

# own models: the kit's OR a write into the old word, and ship none of the 64x256
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and chains are inserted in the layout flow"

# hand-off views, written by flow/views.tcl and copied by make update-views
[[rebuilt]]
committed = "views/ddc_slice.lef"
built = "$views_dir/ddc_slice.lef"

[[rebuilt]]
committed = "views/ddc_slice_ss.lib"
built = "$views_dir/ddc_slice_ss.lib"

[[rebuilt]]
committed = "views/ddc_slice_ff.lib"
built = "$views_dir/ddc_slice_ff.lib"
