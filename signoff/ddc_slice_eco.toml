# Euphorbia-DDC slice: sign-off of the class order change, release 1.4
#
# Judges the layout of the change in metal only (build/ddc_slice_eco) against
# the finished layout of release 1.3 that it starts from, with the
# specification's limits and the release's modes, macros and scan. The base
# layers must be those of the release: the same cells in the same places,
# spares and fill included, with the same ports, pins and outline. Only the
# wiring may differ. The design is the patched copy of the sources that
# make eco-source writes, the synthesized netlist is that of its RTL, and the
# final netlist is proved equal to it. The integration notes (Changes in metal
# only) give the steps, and the specification (Class order change) the
# change's own targets.
include = ["signoff/ddc_slice.limits.toml", "signoff/ddc_slice.power.toml", "signoff/ddc_slice.common.toml"]
design = "build/ddc_slice_eco/design.json"

[vars]
release_dir = "build/ddc_slice/finish"
synth_dir = "build/ddc_slice_eco/synth"
layout_dir = "build/ddc_slice_eco/finish"
views_dir = "build/ddc_slice_eco/views"

[files]
synth = "$synth_dir/ddc_slice.synth.v"
def = "$layout_dir/ddc_slice.def"
gds = "$layout_dir/ddc_slice.gds"

[frozen]
start = "$release_dir/ddc_slice.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a change in metal only rewires spare cells and keeps the released base layers"

# no cell of the release is added, removed, resized or moved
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

# only the touched nets are routed again, with few neighbours
[[goal]]
figure = "nets_rerouted"
max = 60

# the latency stays 12 cycles
[[goal]]
figure = "bench_latency_cycles"
min = 12
max = 12

# hand-off views of the change; the LEF is that of release 1.3
[[rebuilt]]
committed = "views/ddc_slice.lef"
built = "$views_dir/ddc_slice.lef"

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
committed = "views/eco/ddc_slice_gds_layers.txt"
built = "$views_dir/ddc_slice_gds_layers.txt"
