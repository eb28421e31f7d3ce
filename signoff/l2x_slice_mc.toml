# Tournus-L2X slice, final revision (weight multicast)
include = ["signoff/l2x_slice.limits.toml", "signoff/l2x_slice_power.toml"]
design = "build/mc/design.json"
patience = 4

[vars]
layout = "build/l2x_slice_mc"

# the patched copy that make mc-src writes, its synthesis, and the final
# revision's layout (make mc-gds)
[files]
synth = "build/mc/l2x_slice/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# bank SRAM: the kit's LEF and Liberty, the project's model (the kit's ORs writes)
# the base revision's final layout fixes the outline, the pins and their order
[frozen]
start = "build/l2x_slice/6_final.odb"
keep = ["pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x128"
model = ["build/mc/src/sim/fakeram_256x128.v"]

# queue macro: the kit's model has single-port pins, so the project's own model stands in
[[macro]]
name = "fakeregfile_64x64"
model = ["build/mc/src/sim/fakeregfile_64x64.v"]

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

# AXI4 address bits above the 32 KB window are not decoded, so the slice
# repeats every 32 KB of the address space (interface chapter, Memory
# organization)
[[allow]]
what = "unread_input"
names = ["axi_araddr[15]", "axi_araddr[16]", "axi_araddr[17]", "axi_araddr[18]", "axi_araddr[19]", "axi_araddr[20]", "axi_araddr[21]", "axi_araddr[22]", "axi_araddr[23]", "axi_araddr[24]", "axi_araddr[25]", "axi_araddr[26]", "axi_araddr[27]", "axi_araddr[28]", "axi_araddr[29]", "axi_araddr[30]", "axi_araddr[31]", "axi_araddr[32]", "axi_araddr[33]", "axi_araddr[34]", "axi_araddr[35]", "axi_araddr[36]", "axi_araddr[37]", "axi_araddr[38]", "axi_araddr[39]",
         "axi_awaddr[15]", "axi_awaddr[16]", "axi_awaddr[17]", "axi_awaddr[18]", "axi_awaddr[19]", "axi_awaddr[20]", "axi_awaddr[21]", "axi_awaddr[22]", "axi_awaddr[23]", "axi_awaddr[24]", "axi_awaddr[25]", "axi_awaddr[26]", "axi_awaddr[27]", "axi_awaddr[28]", "axi_awaddr[29]", "axi_awaddr[30]", "axi_awaddr[31]", "axi_awaddr[32]", "axi_awaddr[33]", "axi_awaddr[34]", "axi_awaddr[35]", "axi_awaddr[36]", "axi_awaddr[37]", "axi_awaddr[38]", "axi_awaddr[39]"]
reason = "address bits 39:15 are not decoded; the slice repeats every 32 KB"

# AxLOCK gives a normal access answered OKAY, and WLAST is not checked
[[allow]]
what = "unread_input"
names = ["axi_arlock", "axi_awlock", "axi_wlast"]
reason = "exclusive access is not supported and the beat count comes from AxLEN"

# A command's data bits 35 and 47 are reserved in WALK and are the sign bits of
# strides s2 and s3 in CONFIG. Addresses wrap at 2,048 words, so a stride's
# bit 11 changes no address, and bits 11 and 23 are read as extent bits.
[[allow]]
what = "unread_input"
names = ["core0_cmd_data[35]", "core0_cmd_data[47]", "core1_cmd_data[35]", "core1_cmd_data[47]",
         "core2_cmd_data[35]", "core2_cmd_data[47]", "core3_cmd_data[35]", "core3_cmd_data[47]"]
reason = "reserved in WALK, and a stride's bit 11 changes no address modulo 2,048 words"

# RESP is OKAY or SLVERR, never EXOKAY, so its bit 0 is always 0
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "exclusive access is not supported, so no response is EXOKAY"
