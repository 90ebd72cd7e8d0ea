# ============================================================================
# vcp_top_eco.toml : vcp_top built from the RTL with the patches of eco/
# ============================================================================

include = ["signoff/vcp_top.limits.toml", "signoff/vcp_top.common.toml"]
name    = "vcp_top-eco"
design  = "designs/vcp_top_eco.json"

[files]
synth = "build/vcp_top/1_synth.v"
odb   = "build/vcp_top/9_final.odb"
gds   = "build/vcp_top/9_final.gds"

# The ECO changes logic behind the ports and no port: the netlist keeps the
# ports of the frozen RTL's netlist (make frozen-synth)
[frozen]
start  = "build/frozen/vcp_top/1_synth.v"
keep   = ["ports"]
reason = "the patches of eco/ mend logic inside the level and leave its ports as frozen"
