# ============================================================================
# vcp_packetizer_eco.toml : vcp_packetizer built from the RTL with the patches of eco/
# ============================================================================

include = ["signoff/vcp_packetizer.limits.toml", "signoff/vcp_packetizer.common.toml"]
name    = "vcp_packetizer-eco"
design  = "designs/vcp_packetizer_eco.json"

[files]
synth = "build/vcp_packetizer/1_synth.v"
odb   = "build/vcp_packetizer/9_final.odb"
gds   = "build/vcp_packetizer/9_final.gds"

# The ECO changes logic behind the ports and no port: the netlist keeps the
# ports of the frozen RTL's netlist (make frozen-synth)
[frozen]
start  = "build/frozen/vcp_packetizer/1_synth.v"
keep   = ["ports"]
reason = "the patches of eco/ mend logic inside the level and leave its ports as frozen"
