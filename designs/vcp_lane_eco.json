{
  "top": "vcp_lane",
  "files": ["build/eco/rtl/common/*.sv", "build/eco/rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "vcp_tb", "instance": "dut.u_lane0",
            "files": ["build/eco/rtl/packetizer/*.sv", "build/eco/rtl/top/*.sv", "tb/vcp_model_pkg.sv",
                      "tb/vcp_link_partner.sv", "tb/vcp_ahb_master.sv", "tb/vcp_harness.sv",
                      "tb/vcp_tb.sv"],
            "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload +seed=1",
                         "+test=rate +seed=9",
                         "+test=gaps +seed=2",
                         "+test=gaps +seed=12",
                         "+test=backpressure +seed=3",
                         "+test=ahb +seed=4",
                         "+test=core_reset +seed=5",
                         "+test=core_reset +seed=15",
                         "+test=fab_reset +seed=6",
                         "+test=min_reset +seed=7",
                         "+test=malformed +seed=8"]},
  "spec": "doc/specification.rst",
  "model": "tb/vcp_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/vcp_lane.tcl", "sdc": ["constraints/vcp_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
