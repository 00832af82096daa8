# Euphorbia-DDC slice: sign-off of a change made in metal only
#
# Judges the layout of a change (build/ddc_slice_eco) against the released
# layout that it starts from (build/ddc_slice_release), with the
# specification's limits and the release's modes, macros and scan. The base
# layers must be those of the release: the same cells in the same places,
# spares and fill included, with the same ports, pins and outline. Only the
# wiring may differ. The synthesized netlist is that of the changed RTL, and
# the final netlist is proved equal to it. The integration notes (Changes in
# metal only) give the steps.
include = ["signoff/ddc_slice.limits.toml", "signoff/ddc_slice.power.toml", "signoff/ddc_slice.common.toml"]

[vars]
release_dir = "build/ddc_slice_release"
synth_dir = "build/ddc_slice_eco/synth"
layout_dir = "build/ddc_slice_eco/finish"

[files]
synth = "$synth_dir/ddc_slice.synth.v"
def = "$layout_dir/ddc_slice.def"
gds = "$layout_dir/ddc_slice.gds"

[frozen]
start = "$release_dir/ddc_slice.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a change in metal only rewires spare cells and keeps the released base layers"
