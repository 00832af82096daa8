# Euphorbia-DDC slice: settings that the sign-off of the release and the
# sign-off of a change in metal only share
patience = 3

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
