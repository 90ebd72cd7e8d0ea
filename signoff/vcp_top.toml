include = "signoff/vcp_top.limits.toml"
design  = "designs/vcp_top.json"

# Partition views: the routed ones, or -D views=views_early for the views
# of the stitched placement that CI builds
[vars]
views = "views"

[files]
synth = "build/vcp_top/1_synth.v"
odb   = "build/vcp_top/9_final.odb"
gds   = "build/vcp_top/9_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vcp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcp_top.shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location after placement; the RTL leaves scan_in unread and ties scan_out low"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Hardened partitions, from their own builds
[[macro]]
name = "vcp_lane"
lef  = "build/vcp_lane/$views/vcp_lane.lef"
gds  = "build/vcp_lane/9_final.gds"
lib  = { slow = "build/vcp_lane/$views/vcp_lane_slow.lib", typical = "build/vcp_lane/$views/vcp_lane_typical.lib", fast = "build/vcp_lane/$views/vcp_lane_fast.lib" }

[[macro]]
name = "vcp_packetizer"
lef  = "build/vcp_packetizer/$views/vcp_packetizer.lef"
gds  = "build/vcp_packetizer/9_final.gds"
lib  = { slow = "build/vcp_packetizer/$views/vcp_packetizer_slow.lib", typical = "build/vcp_packetizer/$views/vcp_packetizer_typical.lib", fast = "build/vcp_packetizer/$views/vcp_packetizer_fast.lib" }

# The fabric reset is released in step with fab_clk, as AHB systems do, so
# it takes the AHB port budget.
[[timing.port]]
name     = ["fab_rst_n"]
modes    = ["func"]
input_ns = [0.0, 1.0]

# AHB-Lite slaves treat SEQ as NONSEQ and BUSY as IDLE, so bit 0 of HTRANS
# is not read.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave needs only HTRANS[1] to tell a transfer from IDLE or BUSY"
