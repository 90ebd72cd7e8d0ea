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
release 1.0.2). It is drawn by `make images` from the routed DEF of the
top and of both partitions (`flow/scripts/layout_labels.py`). The full
layout of release 1.0.2, with the partitions merged from their GDS, is
`doc/images/vcp_top.png`.

**Release 1.0.2 is commit 5440090, and the block is not signed off.**
It is the first release built by one `make -j2 signoff` from a clean
checkout with an empty `build/`, every stage of every level made in that
command, every sign-off run recorded (`runs/release.rst`, first part).
Its sign-off:

- `vcp_lane`: SIGNOFF PASS (setup +9.4 ps, hold +8.0 ps).
- `vcp_packetizer`: SIGNOFF OPEN on its die-area goal alone (setup
  +25.2 ps, hold +5.4 ps; slew, routing, DRC, LVS and IR pass).
- `vcp_top`: SIGNOFF FAIL on clocks (clock-pin slew 61.4 ps at TT against 60 on 4
  pins of station 2's `vis_gain` registers) and open on the packetizer's
  run (`levels`); routing, DRC, LVS, electrical, slack (setup +11.8 ps,
  hold +5.2 ps), IR (1.44 %) and the rest pass.
- Own checks: the flat timing (setup -28.2 ps at SS, from the top's late
  `vis_gain` registers into `u_lane1`'s multipliers; hold -1.8 ps, the
  lanes' `blk_data` into the top's `queue_data`) and the clock report
  (flat skew 101.5 ps at SS against 100, between the packetizer's
  earliest and `u_lane2`'s latest flop) fail, with the packetizer's
  listed utilization; the others pass (hold buffers, SLVT share,
  scan flush, four-state on the RTL and the routed netlists, lane16,
  freeze check, views check).

The top's tree and route differ from build to build (the scan stage's
database is not byte-identical between runs): the build of 24efdc2 and
a trial of 5440090's eco stage on it (`runs/eco.rst`) passed the top's
clocks check, the flat timing and the flat skew (89.1 ps), which this
clean build misses. Release 1.0.1 (b26b306) and release 1.0 (db3f42e)
are recorded in the later parts of `runs/release.rst`.

## Targets and results

Every figure comes from release 1.0.2 (`runs/release.rst`, first part):
one `make -j2 signoff` at 5440090 from a clean checkout with an empty
`build/`. The whole sign-off of every level ran with `--record`
(`runs/signoff.csv`), and every own check ran in the same command.
Figures on the fakeram macros rest on their typical view only and are
estimates.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Visibilities per cycle | at least 8 | 8.00 | bench `+test=workload` in each whole sign-off (5440090) |
| Cycles per packet | at most 16 | 15.92 | same |
| Egress load | at least 62.5 % | 62.8 % | same |
| Latency, last beat to header | at most 18 cycles | 14 | same |
| Latency at 16 baselines per lane | at most 18 cycles | 22, known miss (review R1) | `make lane16` in `make signoff` (5440090) |
| Line and branch coverage | at least 90 % | 100 % and 100 % | top's whole sign-off (5440090) |
| Mutants caught, all and control | 85 % and 70 % | 86.7 % and 100 % | same (`runs/mutants.rst`) |
| Lane, whole sign-off | SIGNOFF PASS | PASS: setup +9.4 ps (SS), hold +8.0 ps (FF), IR 0.35 %, 17.7 mW | `signoff run signoff/vcp_lane.toml --record` in `make signoff` (5440090) |
| Packetizer, whole sign-off | SIGNOFF PASS | OPEN on the die-area goal alone: setup +25.2 ps, hold +5.4 ps, slew, routing, DRC, LVS pass | `signoff run signoff/vcp_packetizer.toml --record`, same |
| Packetizer static IR drop | at most 1 % | 0.51 % (31.9 mW) | same |
| Packetizer outline | at most 12,800 um2, 54 % at the floorplan | 13,859 um2, 45.5 %, misses (four floorplans at 54 % did not route) | `runs/packetizer_floorplan.rst` |
| Top, whole sign-off | SIGNOFF PASS | FAIL on clocks: clock-pin slew 61.4 ps at TT against 60 on 4 of 3,846 pins (station 2's `vis_gain`); open on the packetizer's level row; setup +11.8 ps (SS), hold +5.2 ps (FF), port-register skew 38.9 ps, routing, DRC, LVS and electrical pass | `signoff run signoff/vcp_top.toml --record`, same |
| Top static IR drop | at most 2 % | 1.44 % (116.9 mW) | same |
| Top outline | at most 66,400 um2 | 66,397 um2 | same |
| Flat timing, both modes, SS and FF | 0 | misses: setup -28.2 ps (func, SS; 7 endpoints, the top's `vis_gain` registers of station 1 into `u_lane1`'s multipliers), hold -1.8 ps (SS) and -1.0 ps (FF), the lanes' `blk_data` into the top's `queue_data` | `make flat-timing` in `make signoff` (5440090) |
| Core insertion delay, flat | at most 595 ps | 470.7 ps (SS), 287.8 ps (FF) | `make clock-report`, same |
| Core skew, flops and SRAM clock pins | at most 100 ps | misses: 101.5 ps (SS), both modes; 70.9 ps (FF) | same |
| Partition clock budgets | lane 210 to 290 ps, packetizer 260 to 370 ps at SS (`doc/budgets.rst`) | every instance within its budget at SS and FF, both modes | same |
| Hold buffers | under 10 % of cell area | top 8.17 %, lane 4.67 %, packetizer 4.56 %, assembly 5.09 %, the eco stage's delay cells counted | `make hold-buffers`, same |
| SLVT cells | at most 35 % | assembly 15.04 %, lane 20.68 %, packetizer 0.79 %, top 2.25 % | `make slvt-share`, same |
| Top global-route overflow | none | 1,176 congested cells on four nets drawn across the lanes (route stage); the eco stage routes them round through the corridor (0 violations) | route and eco stages of the top, same |
| Scan chains | chain *k* from `scan_in[k]` to `scan_out[k]`, at most 250 flops | pass: every chain at every level runs from `scan_in[k]` to `scan_out[k]` (16, 24 and 108 chains), longest 202 flops | `make scan-flush`, same |
| Four-state reset, RTL and routed netlists | no control output unknown | pass on the RTL and on the final netlists of every level | `make four-state`, `make four-state-routed`, same |

Cell counts of release 1.0.2. The lane synthesizes to about 18,000
cells at 32 baselines per lane, the top of its parameter range, against
the estimate of 25,000.

| Level | Synthesized, estimate | Synthesized | Placed and routed |
|---|---|---|---|
| `vcp_lane` (each of four) | 25,000 | 18,148 | 23,298 |
| `vcp_packetizer` | 19,000 | 18,631 | 23,913 |
| `vcp_top`, own cells | 10,000 | 9,113 | 14,465 |
| unique | 54,000 | 45,892 | 61,676 |
| flat assembly | 129,000 placed | 100,336 | 131,570 |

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

Closed in release 1.0.2 and the builds before it (`runs/release.rst`,
`runs/eco.rst`, `runs/closure.rst`):

- Every level is built by one `make -j2 signoff` on the committed flow
  from a clean checkout. The lane passes its whole sign-off, and the
  packetizer is open only on its listed die-area goal (its slew misses
  are gone with the eco stage's repeaters). The top passes routing,
  DRC, LVS, electrical, slack and IR.
- Nets that the top's global route draws across a partition: the eco
  stage gives each a repeater in the corridor above its driver, and far
  slew runs across a partition go by the corridor with two repeaters;
  the incremental global route then plans both halves round the
  partition (1,176 congested cells in release 1.0.2's route stage, 0
  violations after the eco stage).
- The eco stage's clock steps: clock cells whose registers all come out
  late take a faster flavour, those that drive a clock pin over 58 ps
  at slow too, and those whose registers come out before the flat skew
  window a slower one (89.1 ps flat skew in a trial on the build of
  24efdc2, where 109.0 ps had missed).
- Scan chain *k* runs from `scan_in[k]` to `scan_out[k]` at every level
  in the routed databases; `make scan-flush` shifts every chain of every
  level on its final netlist.

Open, with the cause of each:

- **Top clock-pin slew** (sign-off's clocks check), 61.4 ps at TT
  against 60 on 4 pins of station 2's `vis_gain` registers: the eco
  stage took their leaf buffer from L to SL and does not read the pins
  again; SL was not enough. A larger buffer or a split of its load is
  the next fix.
- **Flat skew** (own check), 101.5 ps at SS: the packetizer's earliest
  flop against `u_lane2`'s latest. The clock steps move only the top's
  own registers; the partitions' pin arrivals (100.2 to 189.0 ps) are
  set at the clock tree stage.
- **Flat timing** (own check): setup -28.2 ps at SS from late top
  `vis_gain` registers (453.3 ps) into `u_lane1`, and hold -1.8 ps on
  the lanes' `blk_data` into the top's `queue_data`; the top's own run,
  which times the lanes by their views, does not see either.
- **The top's tree and route are not robust**: the scan stage's
  database is not byte-identical between runs, and builds of the same
  flow gave global routes with 0, 1,008, 1,176 and 1,344 congested cells
  and top trees whose misses differ (the build of 24efdc2 passed what
  release 1.0.2 misses above).
- **Packetizer outline** at 45.5 % and 13,859 um2 against 54 % and
  12,800 um2 (`runs/packetizer_floorplan.rst`), and with it the top's
  `levels` row.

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
