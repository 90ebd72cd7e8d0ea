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

The picture shows the floorplan of the routed top (the labelled picture
is the same for every build of this outline; its last drawing is from
release 1.0.1). It is drawn by `make images` from the routed DEF of the
top and of both partitions (`flow/scripts/layout_labels.py`). The full
layout of release 1.0.1, with the partitions merged from their GDS, is
`doc/images/vcp_top.png`.

**Release 1.0.1 is commit b26b306, and the block is not signed off.**
Its `make -j2 signoff` ran on the build folder of release 1.0 (db3f42e),
which one `make -j2 signoff` had built from a clean checkout with an
empty `build/`. Every stage whose inputs did not change between the two
commits was kept (all stages of both partitions, and the top's up to its
route); the top's eco, final and view stages were made again at
b26b306 (`runs/release.rst`, second part). Its sign-off:

- `vcp_lane`: SIGNOFF PASS (setup +4.2 ps, hold +8.0 ps).
- `vcp_packetizer`: SIGNOFF OPEN on slew (2 pins at SS, worst 361.6 ps,
  and 1 at TT) and on its die-area goal; setup +25.4 ps, hold +6.9 ps.
- `vcp_top`: SIGNOFF OPEN on clocks (the port-register skew of one of
  1,155 registers, 47.5 ps against 47.05 at SS) and on the packetizer's
  run (`levels`); routing, DRC, LVS, electrical, slack (setup +6.1 ps,
  hold +5.7 ps), IR (1.44 %) and the rest pass.
- Own checks: the flat timing (hold -1.6 ps at SS, -0.2 ps at FF, the
  lanes' `blk_data` into the top's `queue_data`) and the clock report
  (flat skew 113.3 ps at SS against 100) fail, with the packetizer's
  listed utilization; the others pass.

Release 1.0 (db3f42e) itself failed at the top: its global route drew
six signal nets straight across `u_lane0` and `u_lane1`, and the
detailed route left them shorted. The eco stage of b26b306 puts a
repeater in the corridor on such a net, so that both halves are planned
again round the partition (`runs/eco.rst`).

After release 1.0.1 the eco stage runs its repeaters at every level,
with the clock tree's non-default rules set aside for its detailed
route (24efdc2). The packetizer's slew misses had waited on that: the
rules, which ask twice the LEF spacing, flagged 1,500 markers on the
routed clock nets once read back (`runs/eco.rst`). A build of 24efdc2
in steps on a copy of release 1.0.1's build folder (the partitions' eco
and later stages and the whole top made again; `runs/release.rst`,
first part) gave, in whole sign-off runs without `--record`: `vcp_lane`
SIGNOFF PASS; `vcp_packetizer` SIGNOFF OPEN on its die-area goal alone
(slew passes); `vcp_top` passing routing, DRC, LVS, electrical, slack
(setup +5.5 ps, hold +5.3 ps), clocks and IR, open on `levels`, and
failing only on two record checks (a pending row that no longer applies,
and its wire length against the figure recorded for release 1.0).
Its flat timing passes; its flat skew, 109.0 ps at SS against 100, is
the one miss outside the listed ones. It is not a release: no `make
signoff` was run on it. `signoff/pending` lists that build's misses;
release 1.0.1's rows are those of commit 21401cc.

## Targets and results

Every figure comes from release 1.0.1 (`runs/release.rst`, second part):
`make -j2 signoff` at b26b306 on the build folder of release 1.0's clean
build (db3f42e), which kept the partitions and the top up to its route
and made the top's eco, final and view stages again. The whole sign-off
of every level ran with `--record` (`runs/signoff.csv`), and every own
check ran in the same command. Figures on the fakeram macros rest on
their typical view only and are estimates.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Visibilities per cycle | at least 8 | 8.00 | bench `+test=workload` in each whole sign-off (b26b306) |
| Cycles per packet | at most 16 | 15.92 | same |
| Egress load | at least 62.5 % | 62.8 % | same |
| Latency, last beat to header | at most 18 cycles | 14 | same |
| Latency at 16 baselines per lane | at most 18 cycles | 22, known miss (review R1) | `make lane16` in `make signoff` (b26b306) |
| Line and branch coverage | at least 90 % | 100 % and 100 % | top's whole sign-off (b26b306) |
| Mutants caught, all and control | 85 % and 70 % | 86.7 % and 100 % | same (`runs/mutants.rst`) |
| Lane, whole sign-off | SIGNOFF PASS | PASS: setup +4.2 ps (SS), hold +8.0 ps (FF), IR 0.35 %, 17.7 mW | `signoff run signoff/vcp_lane.toml --record` in `make signoff` (b26b306) |
| Packetizer, whole sign-off | SIGNOFF PASS | OPEN: setup +25.4 ps, hold +6.9 ps pass; slew over 320 ps on 2 pins at SS (worst 361.6 ps) and 1 at TT; die-area goal | `signoff run signoff/vcp_packetizer.toml --record`, same |
| Packetizer static IR drop | at most 1 % | 0.59 % (31.9 mW) | same |
| Packetizer outline | at most 12,800 um2, 54 % at the floorplan | 13,859 um2, 45.5 %, misses (four floorplans at 54 % did not route) | `runs/packetizer_floorplan.rst` |
| Top, whole sign-off | SIGNOFF PASS | OPEN: port-register skew 47.5 ps at SS (60.1 ps at FF) against 47.05 on 1 of 1,155 registers; the packetizer's level row; setup +6.1 ps (SS), hold +5.7 ps (FF), clock-pin slew 59.99 ps (TT), routing, DRC, LVS and electrical pass | `signoff run signoff/vcp_top.toml --record`, same |
| Top static IR drop | at most 2 % | 1.44 % (116.8 mW) | same |
| Top outline | at most 66,400 um2 | 66,397 um2 | same |
| Flat timing, both modes, SS and FF | 0 | misses: hold -1.6 ps (SS) and -0.2 ps (FF), the lanes' `blk_data` into the top's `queue_data`; setup +3.7 ps (func, SS) | `make flat-timing` in `make signoff` (b26b306) |
| Core insertion delay, flat | at most 595 ps | 467.8 ps (SS), 312.2 ps (FF) | `make clock-report`, same |
| Core skew, flops and SRAM clock pins | at most 100 ps | misses: 113.3 ps (SS); 98.9 ps (FF), both modes | same |
| Partition clock budgets | lane 210 to 290 ps, packetizer 260 to 370 ps at SS (`doc/budgets.rst`) | every instance within its budget at SS and FF, both modes | same |
| Hold buffers | under 10 % of cell area | top 9.15 %, lane 4.67 %, packetizer 4.61 %, assembly 5.22 %, the eco stage's delay cells counted | `make hold-buffers`, same |
| SLVT cells | at most 35 % | assembly 14.99 %, lane 20.69 %, packetizer 0.65 %, top 2.04 % | `make slvt-share`, same |
| Top global-route overflow | none | 1,008 congested cells on six nets drawn across the lanes (the route stage of release 1.0's clean build); the eco stage routes them round through the corridor | route stage of the top (db3f42e), eco stage (b26b306) |
| Scan chains | chain *k* from `scan_in[k]` to `scan_out[k]`, at most 250 flops | pass: every chain at every level runs from `scan_in[k]` to `scan_out[k]` (16, 24 and 108 chains), longest 202 flops | `make scan-flush`, same |
| Four-state reset, RTL and routed netlists | no control output unknown | pass on the RTL and on the final netlists of every level | `make four-state`, `make four-state-routed`, same |

The cell counts of the second build of release 1.0 (top built at
58e12dc) are given in the next table; release 1.0.1 places 23,296 cells
in the lane, 23,865 in the packetizer and 14,591 in the top. The
lane synthesizes to about 18,000 cells at 32 baselines per lane, the top
of its parameter range, against the estimate of 25,000.

| Level | Synthesized, estimate | Synthesized | Placed and routed |
|---|---|---|---|
| `vcp_lane` (each of four) | 25,000 | 18,148 | 23,294 |
| `vcp_packetizer` | 19,000 | 18,631 | 23,819 |
| `vcp_top`, own cells | 10,000 | 9,113 | 14,208 |
| unique | 54,000 | 45,892 | 61,321 |
| flat assembly | 129,000 placed | 100,336 | 131,203 |

Synthesized counts are the sign-off runs' `synth_cells`; placed counts
are the final databases' cells with clock-tree, repair, hold and eco
buffers, without fillers and taps (the final stage's count).

## Building and testing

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
| `make signoff` | the whole sign-off of every level and the project's own target checks (`make -j2 signoff` builds the two partitions side by side, and runs each partition's sign-off as soon as its views are made, beside the builds still going) |
| `make targets` | flat timing, clock insertion and skew, hold-buffer area and SLVT share |
| `make partition-clock` | each partition's own clock insertion on its routed database, the ground of its clock budget |
| `make four-state`, `make scan-flush`, `make lane16` | the reset test in Icarus on the RTL (`tests/four_state/run.sh routed` runs it on the routed netlists), the scan shift through every chain of the routed netlists, the workload at 16 baselines per lane |
| `make freeze-check`, `make freeze-tests` | the RTL freeze check against the freeze commit, and its bad-input tests |
| `make north-pin-order`, `make ir-sources` | the north pin order written from the top floorplan, and the top's IR feed points under the bumps |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lane/`, `packetizer/`, `top/` and the wrappers in `common/` |
| `tb/` | reference model and the self-checking top-level testbench |
| `tests/` | the project's own checks and their bad inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplans |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for `signoff` |
| `doc/` | specification, interface, integration notes and design review; the layout pictures in `doc/images/` are generated by `make images` (`flow/scripts/layout_image.py` and `flow/scripts/layout_labels.py`) |
| `runs/` | run table and the records of the runs that decided something |
| `scripts/` | CI driver and the target checks |

## Status

RTL freeze is declared at commit 3ae676b. From it on, `rtl/`, the
partitions' port budgets (the `[[timing.port]]` tables of
`signoff/vcp_lane.toml` and `signoff/vcp_packetizer.toml` and the commands
of the partitions' SDC files) and the north-edge pin order in
`signoff/north_pin_order.txt` do not change, and `make freeze-check`,
part of `make signoff`, holds the build to them. No run called for an RTL
change.

Closed in release 1.0.1 and the builds before it (`runs/release.rst`,
`runs/eco.rst`, `runs/closure.rst`):

- Every level is built by `make` on the committed flow. The lane passes
  its whole sign-off. The packetizer passes slack (setup +25.4 ps, hold
  +6.9 ps), routing, DRC, LVS and IR. The top passes slack (setup
  +6.1 ps, hold +5.7 ps), routing, DRC, LVS, electrical and IR (1.44 %).
- Nets that the top's global route draws across a partition: the eco
  stage gives each a repeater in the corridor above its driver, and far
  slew runs across a partition go by the corridor with two repeaters;
  the incremental global route then plans both halves round the
  partition. Release 1.0's six shorted nets route with 0 violations, and
  the top has no slew miss.
- Top clock-pin slew: clock cells that drive a clock pin over 58 ps at
  slow take a faster flavour (59.99 ps at TT against 60; release 1.0:
  61.1 ps on 4 pins).
- The top's M2-to-M7 via stacks take two cuts a layer, the eco stage
  reads the routed parasitics before the SDC as sign-off does, and takes
  clock cells whose registers all come out late a flavour faster.
- Scan chain *k* runs from `scan_in[k]` to `scan_out[k]` at every level
  in the routed databases; `make scan-flush` shifts every chain of every
  level on its final netlist (16, 24 and 108 chains, longest 202 flops).

Open, with the cause of each:

- **Flat skew** (own check), 109.0 ps at SS against 100 in the build of
  24efdc2 (113.3 ps in release 1.0.1): the top's own registers spread
  from 354.7 to 461.5 ps, so its earliest register sets the figure; the
  eco stage speeds up late top registers but does not slow early ones.
- **Release 1.0.1's other misses**, closed in the build of 24efdc2 but
  not in a release: the top's port-register skew (47.5 ps against 47.05
  on `u_block_station3.lane_credit`, whose leaf clock buffer hangs on
  137 um of clock wire; 43.2 ps in the later build), the flat hold
  (-1.6 ps; +3.0 ps later) and the packetizer's slew (2 pins; none
  later, with the eco stage's repeaters).
- **The top's route is not robust**: the scan stage's database is not
  byte-identical between runs, and builds with the same route stage gave
  global routes with 0, 1,008 and 1,344 congested cells, each time on a
  few nets from the west column to the gain strip drawn across
  `u_lane0` and `u_lane1`. The eco stage mends such nets rather than
  preventing them; more congestion rounds in the global route did not
  remove them (probes in `runs/eco.rst`).
- **Packetizer outline** at 45.5 % and 13,859 um2 against 54 % and
  12,800 um2 (`runs/packetizer_floorplan.rst`), and with it the top's
  `levels` row.
- **No clean build of the current commit**: release 1.0.1 reused release
  1.0's clean build for every stage whose inputs were unchanged, and the
  build of 24efdc2 was made in steps on a copy of it.

Every miss of the sign-off command stands in `signoff/pending` with its
figure; the misses of the project's own checks stand there too, under keys
without a colon.

Known weaknesses of the verification: four mutants survive, with the
reasons in `runs/mutants.rst`, and no formal proof was run for them. The
partitions' Liberty views ignore the SDC's derates and give each
constraint as one scalar. The routed four-state test covers only the
top's control outputs. The final stage's corner report reads the SDC
before the SPEF, so its hold figure is not sign-off's. The top's
`scan_out` ports read slews up to about 1 ns at SS in the final
database; no limit applies to an output port in the SDC or the kit, so
neither sign-off nor the eco stage repairs them (the stage reports them
as left alone).
