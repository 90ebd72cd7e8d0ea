{
  "top": "vcp_packetizer",
  "files": ["rtl/common/*.sv", "rtl/packetizer/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "vcp_tb", "files": ["rtl/lane/*.sv", "rtl/top/*.sv", "tb/vcp_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "instance": "dut.u_packetizer", "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "tb/vcp_tb.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vcp_packetizer.tcl", "sdc": ["constraints/vcp_packetizer.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
