include = ["signoff/vcp_lane.limits.toml", "signoff/vcp_lane.common.toml"]
design  = "designs/vcp_lane.json"

[files]
synth = "build/vcp_lane/1_synth.v"
odb   = "build/vcp_lane/9_final.odb"
gds   = "build/vcp_lane/9_final.gds"
