# Cochem-VCP

Cochem-VCP is the visibility compression and packetizer block of a
radio-astronomy correlator. It takes complex visibilities from one
cross-multiply array over a 512-bit bus, scales each baseline by its own
gain, transposes every tile from channel-major to baseline-major order,
compresses the samples to 8-bit mantissas with a 4-bit exponent per
baseline and tile, and sends them as CRC-32 protected packets over a
256-bit credit-based link. It is built in ASAP7 at 1.0625 GHz as a top
level with four lane partitions, one packetizer partition and 13 SRAM
macros.

<img src="doc/images/vcp_top_labelled.png" width="700"
     alt="vcp_top, routed: the four lanes and the packetizer under the corridor, the gain table SRAM in its column, and the top's standard-cell rows">

The picture shows the floorplan of the routed top of release 1.0.6,
drawn by `make images` from the routed DEF of the top and of both
partitions (`flow/scripts/layout_labels.py`). The full layout, with the
partitions merged from their GDS, is `doc/images/vcp_top.png`.

## Status

**The block is not signed off.** Release 1.0.6 (commit fc9caa2) was
built by one `make -j2 signoff` from a clean checkout: the lane passed
its whole sign-off, the packetizer was open on its die-area goal alone,
and the top on `levels` alone. A second clean build of the same stage
inputs (7e11bd2) did not repeat that result, so release 1.0.6's top is a
property of one build, not of the commit (`runs/release.rst`, the
rebuild of release 1.0.6):

| Figure | Release 1.0.6 | Clean rebuild of 7e11bd2 |
|---|---|---|
| `vcp_lane` | PASS, setup +5.6 ps SS | PASS, setup +3.7 ps SS |
| `vcp_packetizer` | OPEN (goal), setup +36.4 ps, 23,911 placed cells, route 6,746 s | OPEN (goal), setup +28.8 ps, 23,867 placed cells, route 8,539 s |
| `vcp_top` | OPEN (levels) | FAIL: routing, drc, lvs |
| top route stage congestion report | 168 cells | 504 entries |
| top eco stage | 2,063 s, 0 violations | 4,392 s, 129 violations left in `8_eco_drc.rpt` and `8_eco2_drc.rpt` |
| flat setup SS / flat skew SS | +13.4 ps / 93.0 ps | +1.3 ps / 94.7 ps |
| top hold buffers | 8.36 % | 9.14 % |

The rebuild's top failed on one net, the port net `scan_out[88]`, which
its global route drew east-west across `u_lane0` and `u_lane1`, where
the top has no horizontal layer. No release has been built from the
head of `main` since: release 1.1 is not built. A clean build of the
partitions of 620c5a3 passed the lane's sign-off and left the packetizer
open on its die-area goal alone, and two clean builds of the lane were
the same in every file; the top was built only in scratch trials
(`runs/release.rst`, release 1.1).

## Targets and results

Every figure in this table comes from release 1.0.6 (`runs/release.rst`,
the part on release 1.0.6): one `make -j2 signoff` from a clean clone
with an empty `build/`, at fc9caa2 for every sign-off run and own check,
with every sign-off run recorded (`runs/signoff.csv`). Figures on the
fakeram macros rest on their typical view only and are estimates. The
rebuild above shows how far the top's figures can move between builds.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Visibilities per cycle | at least 8 | 8.00 | bench `+test=workload` in each whole sign-off (fc9caa2) |
| Cycles per packet | at most 16 | 15.92 | same |
| Egress load | at least 62.5 % | 62.8 % | same |
| Latency, last beat to header | at most 18 cycles | 14 | same |
| Latency at 16 baselines per lane | at most 18 cycles | 22, known miss (review R1) | `make lane16` in `make signoff` (fc9caa2) |
| Line and branch coverage | at least 90 % | 100 % and 100 % | top's whole sign-off (fc9caa2) |
| Mutants caught, all and control | 85 % and 70 % | 86.7 % and 100 % | same (`runs/mutants.rst`) |
| Lane, whole sign-off | SIGNOFF PASS | PASS: setup +5.6 ps (SS), hold +8.0 ps (FF), IR 0.35 %, 17.7 mW | `signoff run signoff/vcp_lane.toml --record` in `make signoff` (fc9caa2) |
| Packetizer, whole sign-off | SIGNOFF PASS | OPEN on the die-area goal alone: setup +36.4 ps, hold +8.1 ps, slew, routing, DRC, LVS pass | `signoff run signoff/vcp_packetizer.toml --record`, same |
| Packetizer static IR drop | at most 1 % | 0.59 % (31.9 mW) | same |
| Packetizer outline | at most 12,800 um2, 54 % at the floorplan | 13,859 um2, 45.5 %, misses (four floorplans at 54 % did not route) | `runs/packetizer_floorplan.rst` |
| Top, whole sign-off | SIGNOFF PASS | OPEN on the packetizer's level row alone: setup +17.3 ps (SS), hold +6.0 ps (FF); clock-pin slew 50.3 ps (TT), port-register skew 39.9 ps; slack, clocks, routing, DRC, LVS and electrical pass | `signoff run signoff/vcp_top.toml --record`, same |
| Top static IR drop | at most 2 % | 1.44 % (116.8 mW) | same |
| Top outline | at most 66,400 um2 | 66,397 um2 | same |
| Flat timing, both modes, SS and FF | 0 | passes: setup +13.4 ps (SS, func), hold +8.3 ps (SS) and +6.0 ps (FF) | `make flat-timing` in `make signoff` (fc9caa2) |
| Core insertion delay, flat | at most 595 ps | 464.9 ps (SS), 289.2 ps (FF) | `make clock-report`, same |
| Core skew, flops and SRAM clock pins | at most 100 ps | 93.0 ps (SS), both modes; 73.8 ps (FF) | same |
| Partition clock budgets | lane 210 to 290 ps, packetizer 260 to 370 ps at SS (`doc/budgets.rst`) | every instance within its budget at SS and FF, both modes | same |
| Hold buffers | under 10 % of cell area | top 8.36 %, lane 4.67 %, packetizer 4.61 %, assembly 5.12 %, the eco stage's delay cells counted | `make hold-buffers`, same |
| SLVT cells | at most 35 % | assembly 15.10 %, lane 20.68 %, packetizer 0.74 %, top 2.98 % | `make slvt-share`, same |
| Top global-route overflow | none | 168 congested cells (route stage); the eco stage routes its one crossing net round through the corridor (0 violations) | route and eco stages of the top, same |
| Scan chains | chain *k* from `scan_in[k]` to `scan_out[k]`, at most 250 flops | pass: every chain at every level runs from `scan_in[k]` to `scan_out[k]` (16, 24 and 108 chains), longest 202 flops | `make scan-flush`, same |
| Four-state reset, RTL and routed netlists | no control output unknown | pass on the RTL and on the final netlists of every level | `make four-state`, `make four-state-routed`, same |

Cell counts of release 1.0.6. The lane synthesizes to about 18,000
cells at 32 baselines per lane, the top of its parameter range, against
the estimate of 25,000.

| Level | Synthesized, estimate | Synthesized | Placed and routed |
|---|---|---|---|
| `vcp_lane` (each of four) | 25,000 | 18,148 | 23,298 |
| `vcp_packetizer` | 19,000 | 18,631 | 23,911 |
| `vcp_top`, own cells | 10,000 | 9,113 | 14,547 |
| unique | 54,000 | 45,892 | 61,756 |
| flat assembly | 129,000 placed | 100,336 | 131,650 |

Synthesized counts are the sign-off runs' `synth_cells`; placed counts
are the final databases' cells with clock-tree, repair, hold and eco
buffers, without fillers and taps (the final stage's count).

## Open items

Each open item is listed with its cause. Every miss of the sign-off
command stands in `signoff/pending` with its figure, and the misses of
the project's own checks stand there too, under keys without a colon.

- **The build is shown repeatable for the lane only.** Builds of one
  flow gave different partition figures and top global routes with 0,
  168, 1,008, 1,176 and 1,344 congested cells, and a second clean build
  of release 1.0.6's inputs failed at the top (above). Two clean builds
  of 620c5a3 gave the same lane in every stage database, view, GDS,
  DEF, netlist and SPEF (`make compare-builds`, `runs/repeatability.rst`).
  The packetizer and the top have not been built twice.
- **Top nets across the lanes: shown in trials, not in a release.** A
  top net with pins on both sides of a lane below the corridor can only
  be routed east-west over the lane, where the top has no layer. The
  top's place, scan, clock tree and route stages now split such nets at
  the corridor after each repair and keep the corridor's cells in the
  corridor when legalizing (`flow/scripts/corridor.tcl`), and the scan
  stage takes the place stage's buffers off the wires from a partition's
  scan output to its retiming flop. In scratch builds of the top on the
  routed views of 7e11bd2's and of 620c5a3's partitions, each through
  the final stage, the check found no
  crossing net at any stage, neither global route overflowed, the
  detailed routes ended with 0 violations, and the eco's crossing-net
  step acted on nothing (`runs/top_congestion.rst`). The route stage
  now fails on any overflow at the top. On the 620c5a3 partitions the
  top's hold buffers took 10.63 % of its cell area at the final stage,
  over the 10 % target (setup +3.2 ps at SS, hold +6.1 ps at FF); the
  cause is not traced.
- **Packetizer clock: shown alone, not in the assembly.** The
  packetizer's own skew at SS (92.8 to 94.7 ps in releases 1.0.5 and
  1.0.6) took almost all of the flat 100 ps, from two queue SRAM clock
  pins outside the flip-flops' insertion range. The clock tree stage
  now centres the queue clock pins in that range; routed in the clean
  build of 620c5a3 the packetizer read 49.1 ps at SS and 34.1 ps at FF
  (`make partition-clock`, `runs/packetizer_clock.rst`). No top has been
  built on it.
- **Packetizer outline** at 45.5 % and 13,859 um2 against 54 % and
  12,800 um2, and with it the top's `levels` row. The track demand
  measured on the routed 45.5 % database leaves no fit at 12,800 um2
  unless M5 and M6 over the queue columns take the channel's traffic,
  and trial P1 at 53.2 % failed its gate after the clock tree (wire
  length +27 % in legalization, setup -47.2 ps at SS)
  (`runs/packetizer_floorplan.rst`).
- **The top's output ports** had no transition limit, so `scan_out`
  ports read slews up to about 1 ns at SS in release 1.0.6. Both top
  SDC files now give every output 320 ps. In the top trial on 7e11bd2's
  views the final stage's slew and capacitance report listed no
  violator; no release has been built with it.

Known weaknesses of the verification: four mutants survive, with the
reasons in `runs/mutants.rst`, and no formal proof was run for them.
The eco stage's second pass ends with a touch as the first does, and no
third pass follows. The partitions' Liberty views ignore the SDC's
derates and give each constraint as one scalar. The routed four-state
test covers only the top's control outputs. The route stage's corner
report after its repair (`8_route_repaired`) is timed on global-route
estimates before the detailed route.

## Closed

The fixes of releases 1.0.2 to 1.0.6 are listed in `runs/release.rst`
(changes by release). Since release 1.0.6:

- The final stage reads the routed parasitics before the SDC, as
  sign-off does, so its corner report's port paths are timed from the
  same mean clock arrival as sign-off's.
- A route or eco stage whose detailed route ends with violations, or a
  route stage that skips the detailed route on an overflow over its
  allowance, fails and keeps its database aside as `8_route_failed.odb`,
  `8_eco_failed.odb` or `8_eco2_failed.odb`, so that no later stage
  starts from it.
- The scan stage removed its unused tie cells in the order of their
  handles' addresses, which set the ids that the following repair gave
  its repeaters, so two runs on one input wrote different databases. It
  removes them in name order now, and two runs write the same database
  (`runs/repeatability.rst`). The thread count is pinned at six in the
  Makefile, and `make repeat-check` runs one stage twice from its saved
  input and fails when the two databases differ.
- The clock tree stage gives each of the packetizer's queue SRAMs its
  first buffer before any arrival is read (a 25 fF clock pin on a leaf's
  input net had slowed the neighbouring leaves by up to 60 ps) and aims
  each queue clock pin at the middle of the flip-flops' range. In trial
  B on 7e11bd2's scan database the packetizer's skew after global route
  read 44.1 ps at SS and 32.3 ps at FF, against 81.8 and 49.9 ps from
  the build's own tree, and routed in the clean build of 620c5a3 49.1
  and 34.1 ps (`runs/packetizer_clock.rst`).
- The eco stage grouped the loads of a net over its limit in the order
  of their handles' addresses; it groups them by pin name now.
  `make compare-builds` compares two build folders stage by stage.

RTL freeze is declared at commit 3ae676b. From it on, `rtl/`, the
partitions' port budgets (the `[[timing.port]]` tables of the partitions'
sign-off configurations and the commands of their SDC files), the
partition clock budgets in `scripts/clock_report.tcl` and the north-edge
pin order in `signoff/north_pin_order.txt` do not change, and
`make freeze-check`, part of `make signoff`, holds the build to them.

Two RTL defects found after freeze are mended by an ECO. `rtl/` stays as
frozen; the patches under `eco/` are applied by `make eco-rtl` to a copy
in `build/eco/rtl`, from which every level is built (`runs/rtl_eco.rst`):

| Patch | Defect mended |
|---|---|
| `eco/01_credit_gate.patch` | a link credit raised in the cycle before `eg_active` rose was counted, so 255 credits wrapped the counter to 0 |
| `eco/02_exponent_mode.patch` | the exponent mode was taken at the read-out start, which under a held link can follow the tile's last beat and a mode change |

Each level has two sign-off configurations over one shared part
(`signoff/NAME.common.toml`): `signoff/NAME_eco.toml` judges the build
from the patched copy, with a `[frozen]` check that its ports are those
of the frozen RTL's netlist (`make frozen-synth`), and is the one that
`make signoff` and CI run; `signoff/NAME.toml` judges the frozen RTL,
which `make ECO_PATCHES=` builds. On the frozen RTL the top's bench fails
`+test=backpressure +seed=3` and `+test=meet +seed=10`.

## Tools and commands

The tools come with the machine image and are used where they are
installed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
GNU make, Tcl (`tclsh`) and Python 3, with the ASAP7 platform under `$FLOW_HOME`.
Nothing is fetched at build time.

| Command | What it does |
|---|---|
| `bash .ci/run` (`make ci`) | the test command: function, coverage and mutants of every level, the lane through global placement, the floorplan and scan check, early sign-off of every level, the four-state reset test and the bad-input tests of the flow checks |
| `make` | every level from RTL to GDS, partitions first |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make views-check` | every hand-off view read back, and the top timed on the partitions' models against the flat assembly (`runs/views.rst`) |
| `make signoff` | the whole sign-off of every level (ECO configurations) and the project's own target checks (`make -j2 signoff` builds the two partitions side by side, and runs each partition's sign-off as soon as its views are made, beside the builds still going); it fails unless every level reads SIGNOFF PASS and every own check passes, and reports an OPEN level as not signed off |
| `make targets` | flat timing, clock insertion and skew, hold-buffer area and SLVT share |
| `make partition-clock` | each partition's own clock insertion on its routed database, the ground of its clock budget |
| `make four-state`, `make scan-flush`, `make lane16` | the reset test in Icarus on the RTL (`tests/four_state/run.sh routed` runs it on the routed netlists), the scan shift through every chain of the routed netlists, the workload at 16 baselines per lane |
| `make freeze-check`, `make freeze-tests` | the RTL freeze check against the freeze commit (RTL, port and clock budgets, pin order), and its bad-input tests |
| `make eco-rtl`, `make frozen-synth` | the copy of `rtl/` with the patches of `eco/` applied, and the frozen RTL's netlist of every level (the start of the ECO configurations' `[frozen]` check) |
| `make compare-builds FIRST=<build> SECOND=<build>` | two build folders compared stage by stage, failing on the first file that differs or is missing (GDS and SPEF dates set aside) |
| `make vcp_top-crossing` | the crossing check on the top's placed, stitched and clock-tree databases (part of `make signoff`) |
| `make repeat-check LEVEL=vcp_lane STAGE=scan` | one stage run twice from its saved input, each in its own folder under `build/repeat/`, failing when the two databases differ and naming the first difference (`runs/repeatability.rst`) |
| `python3 scripts/eco_steps.py` | the eco stage's step counts of every level from its logs, as a table |
| `LEVEL=vcp_packetizer TRACK_DB=build/vcp_packetizer/8_route.odb TRACK_ROUTES=detailed openroad -exit scripts/track_demand.tcl` | the packetizer's track demand by region and layer (`runs/packetizer_floorplan.rst`) |
| `make north-pin-order`, `make ir-sources` | the north pin order written from the top floorplan, and the top's IR feed points under the bumps |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lane/`, `packetizer/`, `top/` and the wrappers in `common/` |
| `tb/` | reference model and the self-checking top-level testbench |
| `tests/` | the project's own checks and their bad inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplans |
| `eco/` | the RTL ECO's patches, applied to a copy of `rtl/` |
| `signoff/` | sign-off configurations (ECO and frozen), locked limits and the pending list |
| `designs/` | design descriptions for `signoff`, of the frozen RTL and of its patched copy (`NAME_eco.json`) |
| `doc/` | specification, interface, integration notes and design review; the layout pictures in `doc/images/` are generated by `make images` (`flow/scripts/layout_image.py` and `flow/scripts/layout_labels.py`) |
| `runs/` | run table and the records of the runs that decided something |
| `scripts/` | CI driver and the target checks |
