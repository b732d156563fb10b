include = ["signoff/he_acq.limits.toml", "signoff/he_acq.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_final.odb"
gds = "build/flow/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/he_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/he_acq_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; scan_en is low in functional mode"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered with OKAY, as the register interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored, as the register interface specifies"

# VIEWS
[[rebuilt]]
committed = "views/he_acq.lef"
built = "build/flow/views/he_acq.lef"

[[rebuilt]]
committed = "views/he_acq_SS.lib"
built = "build/flow/views/he_acq_SS.lib"

[[rebuilt]]
committed = "views/he_acq_FF.lib"
built = "build/flow/views/he_acq_FF.lib"

[[rebuilt]]
committed = "views/he_acq.sdc"
built = "build/flow/views/he_acq.sdc"
