# Tournus-L2X slice, base revision
include = ["signoff/l2x_slice.limits.toml", "signoff/l2x_slice_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/l2x_slice/1_synth.v"
odb = "build/l2x_slice/6_final.odb"
gds = "build/l2x_slice/6_final.gds"

# bank SRAM: the kit's LEF and Liberty, the project's model (the kit's ORs writes)
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# queue macro: the kit's model has single-port pins, so the project's own model stands in
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/l2x_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2x_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"
