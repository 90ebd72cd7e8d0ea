include = "signoff/vcp_top.limits.toml"
design  = "designs/vcp_top.json"

[files]
synth = "build/vcp_top/1_synth.v"
odb   = "build/vcp_top/8_final.odb"
gds   = "build/vcp_top/8_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vcp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcp_top.shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
