{
  "top": "vcp_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "vcp_tb", "files": ["rtl/packetizer/*.sv", "rtl/top/*.sv", "tb/vcp_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "instance": "dut.u_lane0", "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "tb/vcp_tb.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/vcp_lane.tcl", "sdc": ["constraints/vcp_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
