# Euphorbia-DDC slice: test of the change in metal only
include = ["signoff/ddc_slice.limits.toml", "signoff/ddc_slice.power.toml", "signoff/ddc_slice.common.toml"]
design = "design.json"

[vars]
base_dir = "build/ddc_slice/finish"
synth_dir = "build/ddc_slice/synth"
layout_dir = "build/ddc_slice_eco/finish"

# the layout of the change stage, against the base's synthesized netlist
[files]
synth = "$synth_dir/ddc_slice.synth.v"
def = "$layout_dir/ddc_slice.def"
gds = "$layout_dir/ddc_slice.gds"

[frozen]
start = "$base_dir/ddc_slice.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a change in metal only rewires spare cells and keeps the base layers of the finished layout"

# no cell of the base is added, removed, resized or moved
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

# the four nets that the test table touches, and a few neighbours
[[goal]]
figure = "nets_rerouted"
max = 10
