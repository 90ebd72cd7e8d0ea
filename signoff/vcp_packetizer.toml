include = "signoff/vcp_packetizer.limits.toml"
design  = "designs/vcp_packetizer.json"

[files]
synth = "build/vcp_packetizer/1_synth.v"
odb   = "build/vcp_packetizer/8_final.odb"
gds   = "build/vcp_packetizer/8_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vcp_packetizer.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcp_packetizer.shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
