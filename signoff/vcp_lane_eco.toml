# ============================================================================
# vcp_lane_eco.toml : vcp_lane built from the RTL with the patches of eco/
# ============================================================================

include = ["signoff/vcp_lane.limits.toml", "signoff/vcp_lane.common.toml"]
name    = "vcp_lane-eco"
design  = "designs/vcp_lane_eco.json"

[files]
synth = "build/vcp_lane/1_synth.v"
odb   = "build/vcp_lane/9_final.odb"
gds   = "build/vcp_lane/9_final.gds"

# The ECO changes logic behind the ports and no port: the netlist keeps the
# ports of the frozen RTL's netlist (make frozen-synth)
[frozen]
start  = "build/frozen/vcp_lane/1_synth.v"
keep   = ["ports"]
reason = "the patches of eco/ mend logic inside the level and leave its ports as frozen"
