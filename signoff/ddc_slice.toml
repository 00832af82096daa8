# Euphorbia-DDC slice: sign-off configuration
include = ["signoff/ddc_slice.limits.toml", "signoff/ddc_slice.power.toml", "signoff/ddc_slice.common.toml"]
design = "design.json"

[vars]
synth_dir = "build/ddc_slice/synth"
layout_dir = "build/ddc_slice/finish"
views_dir = "build/ddc_slice/views"

[files]
synth = "$synth_dir/ddc_slice.synth.v"
def = "$layout_dir/ddc_slice.def"
gds = "$layout_dir/ddc_slice.gds"

# margins that the release keeps (specification, Margins)
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 61.6

[[goal]]
figure = "macro_power_mw"
min = 67.0

# hand-off views, written by flow/views.tcl and scripts/spare_list.tcl, and
# copied by make update-views
[[rebuilt]]
committed = "views/ddc_slice.lef"
built = "$views_dir/ddc_slice.lef"

[[rebuilt]]
committed = "views/ddc_slice_ss.lib"
built = "$views_dir/ddc_slice_ss.lib"

[[rebuilt]]
committed = "views/ddc_slice_ff.lib"
built = "$views_dir/ddc_slice_ff.lib"

[[rebuilt]]
committed = "views/ddc_slice_spares.txt"
built = "$views_dir/ddc_slice_spares.txt"

[[rebuilt]]
committed = "views/ddc_slice_chains.txt"
built = "$views_dir/ddc_slice_chains.txt"
