include = ["signoff/vcp_packetizer.limits.toml", "signoff/vcp_packetizer.common.toml"]
design  = "designs/vcp_packetizer.json"

[files]
synth = "build/vcp_packetizer/1_synth.v"
odb   = "build/vcp_packetizer/9_final.odb"
gds   = "build/vcp_packetizer/9_final.gds"
