# ============================================================================
# vcp_packetizer.common.toml : checks shared by the frozen and ECO configurations
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vcp_packetizer.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcp_packetizer.shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location after placement; the RTL leaves scan_in unread and ties scan_out low"

# The reset, from a station of the top beside the pin
[[timing.port]]
name       = ["core_rst_n"]
modes      = ["func"]
input_pct  = [0.0, 15.0]

# Corridor ports, each with a register station of the top at its far end
[[timing.port]]
name       = ["blk*", "cfg_*", "sts_*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Egress link: the top's 470 ps and the corridor crossing
[[timing.port]]
name      = ["eg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scan ports, a quarter of the period each way
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Functional ports during scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
