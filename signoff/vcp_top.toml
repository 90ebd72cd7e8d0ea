include = ["signoff/vcp_top.limits.toml", "signoff/vcp_top.common.toml"]
design  = "designs/vcp_top.json"

[files]
synth = "build/vcp_top/1_synth.v"
odb   = "build/vcp_top/9_final.odb"
gds   = "build/vcp_top/9_final.gds"
