include = "signoff/vcp_lane.limits.toml"
design  = "designs/vcp_lane.json"

[files]
synth = "build/vcp_lane/1_synth.v"
odb   = "build/vcp_lane/8_final.odb"
gds   = "build/vcp_lane/8_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vcp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcp_lane.shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
