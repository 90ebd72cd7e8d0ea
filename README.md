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
partitions (`flow/scripts/layout_labels.py`); it is the same for every
build of this outline. The full layout of release 1.0.6, with the
partitions merged from their GDS, is `doc/images/vcp_top.png`.

**Release 1.0.6 is commit fc9caa2, and the block is not signed off**,
for one listed cause: the packetizer's outline. It was made by one
`make -j2 signoff` from a clean clone with an empty `build/`: every
stage of every level ran in that command, from synthesis on, with every
sign-off run recorded (`runs/release.rst`, first part; 4 h 4 min). The
clone was taken at d1a45e4 and moved to fc9caa2 before any sign-off run
began; the two differ only in run records and `signoff/pending`, no
input of a build stage. Its sign-off:

- `vcp_lane`: SIGNOFF PASS (setup +5.6 ps, hold +8.0 ps).
- `vcp_packetizer`: SIGNOFF OPEN on its die-area goal alone, 13,859 um2
  against 12,800 um2 (setup +36.4 ps, hold +8.1 ps; slew, routing, DRC,
  LVS and IR pass). The goal stays listed: four floorplans at the
  outline's 54 % did not route (`runs/packetizer_floorplan.rst`).
- `vcp_top`: SIGNOFF OPEN on `levels` alone, which follows from the
  packetizer's goal. Slack (setup +17.3 ps at SS, hold +6.0 ps at FF),
  clocks (clock-pin slew 50.3 ps at TT), routing, DRC, LVS, electrical
  and IR (1.44 %) pass.
- Own checks: every one passes but the packetizer's listed utilization
  (45.5 % against 54 %): flat timing in both modes at SS and FF (setup
  +13.4 ps, hold +6.0 ps at FF), the clock report (flat skew 93.0 ps at
  SS against 100, insertion 464.9 ps), hold buffers, SLVT share, scan
  flush, four-state on the RTL and the routed netlists, lane16, freeze
  check, views check.

Release 1.0.6 adds the eco stage's second pass at the top (d1a45e4):
the repair runs once more on the first pass's extracted result, so its
clock steps and delay cells act on the wires that the first pass's
incremental route drew. Release 1.0.5's top failed on hold at FF
(-5.4 ps) and its flat skew read 110.0 ps, both from clock leaf copies
whose input wires the first pass had timed on estimates; trial G ran the
second pass on that release's own route and read hold +5.9 ps and flat
skew 97.0 ps (`runs/eco.rst`). Release 1.0.6's route called for no
clock copy, so the release itself does not exercise that mend.

Releases 1.0.5 (0850667, from a clean checkout), 1.0.4 (181de64), 1.0.3
(a1bb5d9), 1.0.2 (5440090, from a clean checkout), 1.0.1 (b26b306) and
1.0 (db3f42e, from a clean checkout) are recorded in the later parts of
`runs/release.rst`.

## Targets and results

Every figure comes from release 1.0.6 (`runs/release.rst`, first part):
one `make -j2 signoff` from a clean clone with an empty `build/`, at
fc9caa2 for every sign-off run and own check. The whole sign-off of
every level ran with `--record` (`runs/signoff.csv`), and every own
check ran in the same command. Figures on the fakeram macros rest on
their typical view only and are estimates.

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

Closed in releases 1.0.6, 1.0.5, 1.0.4, 1.0.3 and 1.0.2 and the builds
before them (`runs/release.rst`, `runs/eco.rst`, `runs/closure.rst`):

- Every level is built by one `make -j2 signoff` on the committed flow
  from a clean checkout (release 1.0.6 in 4 h 4 min; releases 1.0.5 and
  1.0.2 before it). The lane passes its whole sign-off, and the
  packetizer is open only on its listed die-area goal (its slew misses
  are gone with the eco stage's repeaters). In release 1.0.6 the top
  passes every check but `levels`, which follows from the packetizer's
  goal, and every own check passes but the packetizer's listed
  utilization.
- Top hold at FF and flat skew after clock leaf copies (release 1.0.5,
  -5.4 ps and 110.0 ps): the eco stage runs its repair a second time at
  the top, on the first pass's extracted result, so that its clock
  steps and delay cells read the wires of the copies' input nets. On
  release 1.0.5's own route (trial G, `runs/eco.rst`) the top's hold
  went to +5.9 ps at FF, the flat skew to 97.0 ps, and sign-off's
  slack, clocks and electrical checks passed.
- Flat setup into the partitions (release 1.0.5 and the build of
  a83c9ea): the eco stage moves top buffers and inverters that stand far
  off the way by the corridor on a path into or out of a partition to
  even spacing along it, and takes drivers of slow partition inputs on
  paths under 80 ps two sizes up, since the partitions were signed off
  with a BUFx4 driving each input. On release 1.0.4's route the flat
  setup went from -31.2 ps to +15.1 ps (`runs/eco.rst`, trials F and
  F2, and the build of a83c9ea); release 1.0.5's flat setup passed at
  +0.2 ps, release 1.0.6's at +13.4 ps.
- Top setup at sign-off (release 1.0.4): the eco stage ends with a
  touch, which extracts the repaired database again and runs the swap
  rounds on it, so the repair's own route block no longer leaves what it
  timed on estimates (release 1.0.3's -2.1 ps on `u_lane3/scan_out[8]`;
  +18.6 ps in release 1.0.4, whose touch read -36.7 ps before its swaps).
  Top hold at FF: +0.1 ps in release 1.0.3, +5.5 ps in release 1.0.4.
- Flat hold (release 1.0.4): the eco stage's delay cells give endpoints
  behind a partition's output the hold margin plus 8 ps, since the
  lanes' `blk_data` drives the top's `queue_data` registers with no top
  cell between (-1.4 ps at SS in release 1.0.3, +9.3 ps in release
  1.0.4).
- Nets that the top's global route draws across a partition: the eco
  stage gives each a repeater in the corridor above its driver, and far
  slew runs across a partition go by the corridor with two repeaters;
  the incremental global route then plans both halves round the
  partition (1,176 congested cells in release 1.0.4's route stage, 0
  violations after the eco stage).
- The eco stage's clock steps: clock cells whose registers all come out
  late take a faster flavour, those that drive a clock pin over 58 ps
  at slow too, and those whose registers come out before the flat skew
  window a slower one (89.1 ps flat skew in a trial on the build of
  24efdc2, where 109.0 ps had missed).
- Top clock-pin slew (release 1.0.3): where a leaf's far registers stay
  over 62.5 ps at slow after the flavour step, the eco stage copies the
  leaf onto its input net at the far group (61.4 ps at TT in release
  1.0.2, 58.3 ps in release 1.0.4, 54.0 ps in release 1.0.5, 50.3 ps in
  release 1.0.6; the clocks check passes). The copies' input wire was the
  cause of release 1.0.5's hold and skew misses, which the second pass
  mends (above).
- Flat skew (release 1.0.3): the eco stage moves buffers of the
  partitions' clock-pin chains a flavour while its estimate of the flat
  skew is over 90 ps (the packetizer's pin 6.3 ps later); 95.0 ps at SS
  in release 1.0.4 against 100 (101.5 in release 1.0.2; 110.0 in release
  1.0.5; 93.0 ps in release 1.0.6, the packetizer's own spread).
- The top takes the partitions' views, settings and GDS by content
  (34b55be), so a partition stage that runs again and writes the same
  views no longer makes the top again.
- Scan chain *k* runs from `scan_in[k]` to `scan_out[k]` at every level
  in the routed databases; `make scan-flush` shifts every chain of every
  level on its final netlist.

Open, with the cause of each:

- **The top's tree and route are not robust**: the scan stage's
  database is not byte-identical between runs, and builds of the same
  flow gave global routes with 0, 168, 1,008, 1,176 and 1,344 congested
  cells and top trees whose misses differ (releases 1.0.4 and 1.0.6
  passed slack and the flat skew, release 1.0.5 missed both). At a fixed
  thread count the eco stage is repeatable: the build of a83c9ea wrote
  the same eco database as trial F2 on the same input, byte for byte.
- **The second pass is shown on one route only**: release 1.0.6's route
  called for no clock leaf copy, so the release does not exercise the
  mend of release 1.0.5's misses; trial G, on release 1.0.5's route,
  does.
- **Packetizer outline** at 45.5 % and 13,859 um2 against 54 % and
  12,800 um2 (`runs/packetizer_floorplan.rst`), and with it the top's
  `levels` row.
- The head of `main` differs from the release commit fc9caa2 only in
  run records, documents and `signoff/pending`.

Every miss of the sign-off command stands in `signoff/pending` with its
figure; the misses of the project's own checks stand there too, under keys
without a colon.

Known weaknesses of the verification: four mutants survive, with the
reasons in `runs/mutants.rst`, and no formal proof was run for them. The eco stage's second pass ends with a touch as
the first does: what its own route changes is judged again only by
flavour swaps on data cells, and no third pass follows (in release 1.0.6
and in trial G it added no clock copy, and its touch read no miss). The
partitions' Liberty views ignore the SDC's derates and give each
constraint as one scalar. The routed four-state test covers only the
top's control outputs. The final stage's corner report reads the SDC
before the SPEF, so its hold figure is not sign-off's. The route
stage's corner report after its repair (`8_route_repaired`) is timed on
global-route estimates before the detailed route, as `route.tcl` reads;
it read setup -137 ps at SS on release 1.0.4's top, where the eco
stage's extraction read -28.3 ps. The top's
`scan_out` ports read slews up to about 1 ns at SS in the final
database; no limit applies to an output port in the SDC or the kit, so
neither sign-off nor the eco stage repairs them (the stage reports them
as left alone).
