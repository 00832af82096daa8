# Euphorbia-DDC slice: sign-off of the row restart change, release 2.1
#
# Judges the layout of the change in metal only (build/ddc_slice_eco) against
# the finished layout of release 2.0 that it starts from, with the
# specification's limits and the release's modes, macros, scan and margins.
# The base layers must be those of release 2.0: the same cells in the same
# places, spares and fill included, with the same ports, pins and outline.
# Only the wiring may differ. The design is the patched copy of the sources
# that make eco-source writes, the synthesized netlist is that of its RTL,
# and the final netlist is proved equal to it.
include = ["signoff/ddc_slice.limits.toml", "signoff/ddc_slice.power.toml", "signoff/ddc_slice.common.toml"]
design = "build/ddc_slice_eco/design.json"

[vars]
base_dir = "build/ddc_slice/finish"
synth_dir = "build/ddc_slice_eco/synth"
layout_dir = "build/ddc_slice_eco/finish"
views_dir = "build/ddc_slice_eco/views"

[files]
synth = "$synth_dir/ddc_slice.synth.v"
def = "$layout_dir/ddc_slice.def"
gds = "$layout_dir/ddc_slice.gds"

[frozen]
start = "$base_dir/ddc_slice.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a change in metal only rewires spare cells and keeps the base layers of release 2.0"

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

# no cell of release 2.0 is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 57 nets that the connection table touches, and the neighbours that
# the router moves to route them (38 in the layout of the change)
[[goal]]
figure = "nets_rerouted"
max = 100

# hand-off views of the change, written by flow/views.tcl and
# scripts/spare_list.tcl, and copied by make eco-update-views; the LEF and
# the chain order are those of release 2.0
[[rebuilt]]
committed = "views/eco/ddc_slice_ss.lib"
built = "$views_dir/ddc_slice_ss.lib"

[[rebuilt]]
committed = "views/eco/ddc_slice_ff.lib"
built = "$views_dir/ddc_slice_ff.lib"

[[rebuilt]]
committed = "views/eco/ddc_slice_spares.txt"
built = "$views_dir/ddc_slice_spares.txt"

[[rebuilt]]
committed = "views/ddc_slice.lef"
built = "$views_dir/ddc_slice.lef"
