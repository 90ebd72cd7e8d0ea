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

The picture shows the floorplan of the routed top of release 1.1 (the same as release 1.0.6's),
drawn by `make images` from the routed DEF of the top and of both
partitions (`flow/scripts/layout_labels.py`). The full layout, with the
partitions merged from their GDS, is `doc/images/vcp_top.png`.

## Status

**The block is not signed off.** Release 1.1 is commit a979cd0, built
from a clean clone of 939bb55 by `make -j2 signoff` and finished on the
same build folder at a979cd0 (`runs/release.rst`, release 1.1). The last
finished layout is the clean build of 3e4d24b by one `make -j2 signoff`
(`runs/release.rst`, the part on the clean build of 3e4d24b), whose results are given below: its
partitions' clock tree stage takes out the tree builder's overshooting
delay buffers (`flow/scripts/cts_trim.tcl`); its top fails sign-off on
`equiv` (135 of 3,758 registers' next states, station 0's `vis_data`,
differ from the synthesized netlist), its flat skew reads 111.3 ps at
SS against 100 ps, its flat timing -7.1 ps of setup at SS, and one of
its clock nets crosses `u_lane0` below the corridor, so it is no
release.

Since then the top's clock tree stage keeps every clock pin on its clock
gate and fails when one changes gate, puts a split clock net's buffers
for another column in the corridor, gives the gain table SRAM its first
clock buffer before the balance and legalizes the tree before timing it;
`make clock-gates` compares every level's clock gates from the scan
stage to the final database (`runs/clock_tree.rst`, the part on the
top's clock tree stage). The top's scan stitch keeps the logic that a
chain's last flop drives off that chain's scan-out corridor repeaters,
and the chain check fails when such a repeater drives more than one load
(`runs/clock_tree.rst`, the part on the bridge's command paths). No
layout of this flow has finished: the top has been laid out only as a
trial on views of the partitions' clock tree databases, through its
eco stage (0 detailed-route violations; setup +13.3 ps at SS, hold
+6.9 ps at SS and +6.0 ps at FF on the eco stage's extraction, 9.54 %
hold buffers, 0 of 3,870 clock pins off their gates; no final stage,
flat timing or sign-off), and the partitions of a clean
build of 8eec9cd are recorded in `runs/release.rst` (first part) as far
as they ran. The partitions' scan stage inputs have changed since (the
chain check, which reads only the top's scan-out repeaters); no
partition has been built with them.

| Level | Clean build of 3e4d24b | Release 1.1 |
|---|---|---|
| `vcp_lane` | SIGNOFF PASS: setup +16.4 ps (SS), hold +8.0 ps (FF), IR 0.36 %, 17.7 mW | SIGNOFF PASS: setup +16.4 ps, hold +8.0 ps, IR 0.36 %, 17.7 mW |
| `vcp_packetizer` | SIGNOFF OPEN on the die-area goal alone: setup +8.7 ps (SS), hold +8.0 ps (FF), IR 0.45 %, 31.9 mW | SIGNOFF OPEN on the die-area goal alone: setup +4.1 ps, hold +8.0 ps, IR 0.45 %, 32.0 mW |
| `vcp_top` | SIGNOFF FAIL on `equiv`; slack passes (setup and hold), clocks, LVS and crossings pass; flat skew 111.3 ps (SS) over 100 ps | SIGNOFF OPEN on `levels` alone: setup +3.2 ps (SS), hold +6.0 ps (FF), clock-pin slew 56.9 ps (TT), IR 1.45 %, 116.8 mW |

## Targets and results

Every figure comes from release 1.1 unless its row says otherwise: the
partitions from the makes of 939bb55 and a979cd0 (equal sign-off
figures), the top and the own checks from the make of a979cd0
(`runs/release.rst`). Figures on the fakeram macros rest on their
typical view only and are estimates.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Visibilities per cycle | at least 8 | 8.00 | bench `+test=workload` in each whole sign-off (a979cd0) |
| Cycles per packet | at most 16 | 15.92 | same |
| Egress load | at least 62.5 % | 62.8 % | same |
| Latency, last beat to header | at most 18 cycles | 14 | same |
| Throughput at 16 baselines per lane | as at 32 | 8.00 visibilities per cycle, 15.73 cycles per packet, 63.5 % load | `make lane16` (c031003, `runs/rtl_eco.rst`); passes again in `make signoff` (a979cd0) |
| Latency at 16 baselines per lane | at most 18 cycles | 22, known miss (review R1) | same |
| Link credits at reset and exponent mode under a held link | `+test=meet +seed=10` and `+test=backpressure +seed=3` pass | fail on the frozen RTL, pass on the patched RTL; the top's bench passes 16 of 16 | `runs/rtl_eco.rst` (c031003); top's whole sign-off (a979cd0) |
| Line and branch coverage | at least 90 % | passes (coverage 3 of 3 items) | top's whole sign-off (a979cd0) |
| Mutants caught, all and control | 85 % and 70 % | 86.7 % and 100 % on the patched RTL; sign-off mutants check passes | CI (0cc2769, `runs/mutants.rst`); top's whole sign-off (a979cd0) |
| Lane, whole sign-off | SIGNOFF PASS | PASS: setup +16.4 ps (SS), hold +8.0 ps (FF), IR 0.36 %, 17.7 mW | `signoff run signoff/vcp_lane_eco.toml --record` in `make signoff` (a979cd0) |
| Packetizer, whole sign-off | SIGNOFF PASS | OPEN on the die-area goal alone: setup +4.1 ps, hold +8.0 ps, slew, routing, DRC, LVS pass | `signoff run signoff/vcp_packetizer_eco.toml --record`, same |
| Packetizer static IR drop | at most 1 % | 0.45 % (32.0 mW) | same |
| Packetizer outline | at most 12,800 um2, 54 % at the floorplan | 13,859 um2, 45.6 %, misses (four floorplans at 54 % did not route) | `make vcp_packetizer-check` (a979cd0), `runs/packetizer_floorplan.rst` |
| Top, whole sign-off | SIGNOFF PASS | OPEN on the packetizer's level row alone: setup +3.2 ps (SS), hold +6.0 ps (FF), clock-pin slew 56.9 ps (TT), port-register skew 37.0 ps (SS); slack, clocks, routing, DRC, LVS and electrical pass | `signoff run signoff/vcp_top_eco.toml --record`, same |
| Top static IR drop | at most 2 % | 1.45 % (116.8 mW) | same |
| Top outline | at most 66,400 um2 | 66,397 um2 | same |
| Flat timing, both modes, SS and FF | 0 | passes: setup +3.2 ps (SS, func), hold +14.6 ps (SS) and +6.0 ps (FF) | `make flat-timing` in `make signoff` (a979cd0) |
| Core insertion delay, flat | at most 595 ps | 476.2 ps (SS), 295.4 ps (FF) | `make clock-report`, same |
| Core skew, flops and SRAM clock pins | at most 100 ps | 91.2 ps (SS), both modes; 72.3 ps (FF) | same |
| Partition clock budgets (RTL freeze) | 220 ps from the clock pin to every flip-flop and SRAM clock pin, 50 ps of skew, each partition | misses at SS: lane 225.1 to 260.1 ps (35.0 ps skew), packetizer 294.6 to 349.0 ps (54.4 ps); at FF both within (lane 157.5 ps, 23.0 ps; packetizer 216.1 ps, 37.7 ps) | `scripts/partition_clock.tcl` on the clean build of 3e4d24b (`doc/budgets.rst` 3.2) |
| Hold buffers | under 10 % of cell area | top 7.49 %, lane 5.33 %, packetizer 5.73 %, assembly 5.67 % | `make hold-buffers`, same |
| SLVT cells | at most 35 % | assembly 15.18 %, lane 20.76 %, packetizer 0.91 %, top 2.19 % | `make slvt-share`, same |
| Top global-route overflow | none | route stage: 0 congested cells, 0 detailed-route violations; eco stage: 0 violations in its fresh-session route | route and eco stages of the top (a979cd0) |
| Scan chains | chain *k* from `scan_in[k]` to `scan_out[k]`, at most 250 flops | pass at every level | `make scan-flush`, same |
| Four-state reset, RTL and routed netlists | no control output unknown | pass on the RTL and on the final netlists of every level | `make four-state`, `make four-state-routed`, same |

Cell counts of release 1.0.6 (release 1.1: lane 18,199 and packetizer 18,589 synthesized, 23,649 and 23,994 at the final stage; top 9,113 and 14,305). The lane synthesizes to about 18,000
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

- **The top of the current flow has no finished layout**, so its
  `equiv`, flat skew, flat timing and crossing results are those of the
  clean build of 3e4d24b above. Causes, traced in
  `runs/clock_tree.rst` (the part on the top's clock tree stage):
  `equiv`, the balance hung late leaves on nodes above their clock gate
  (mended: every clock pin keeps its gate, and the stage fails if one
  does not); the crossing, the long-net split put one net's buffers in
  two columns below the corridor (mended); the flat skew of 111.3 ps,
  most likely the bridge's command registers, which on the trial top
  ended 72 ps under the balance's window after the SRAM clock offset and
  the stage's last legalization had moved their branch (mended: the
  top's registers read 424.6 to 472.6 ps at the trial's clock tree
  stage). The flat timing's -7.1 ps
  at SS was not traced: its paths were not read before that build
  folder was lost. On the trial top the mended clock tree stage read
  setup -85.6 ps at SS on the bridge's command-to-response paths; their
  start, `command_address[3]`, ends a top chain, and the scan stitch had
  hung its decode logic behind both scan-out corridor repeaters, about
  230 um of wire to the west pin and back (mended: the trial's clock tree
  stage reads -1.5 ps, and its eco stage +13.3 ps on the partitions'
  clock tree views). No final stage, flat timing or sign-off of this
  flow has run. The top's hold buffers stand at 9.54 % of its cell area
  in that trial, near the 10 % target.
- **Partition clock budgets of RTL freeze** (220 ps, 50 ps of skew),
  at SS only: the lane's insertion (260.1 ps, a tree of six stages of 25
  to 40 ps each to its latest sink), and the packetizer's insertion and
  skew (294.6 to 349.0 ps, 54.4 ps). The packetizer's latest sinks sit
  behind its largest clock gates (the 2,048 prefetch data registers and
  queue 0's input registers), the branches that the clock tree stage
  balances the rest to; they grew 22 to 24 ps from the stage's placement
  estimate to the routed parasitics, the small branches 2 to 7 ps. Three
  mends of the tree's balancing were tried (`runs/clock_tree.rst`); the
  flow keeps the third, which brought the packetizer from 70.7 ps of
  skew at SS and 54.5 ps at FF (release 1.1) to 54.4 and 37.7 ps
  (`doc/budgets.rst`, section 3.2; `signoff/pending`, `clock_report`).
  A global route of the packetizer's clock tree database reproduces the
  growth (queue 0's input gate +27.3 ps, the prefetch gates +13 to
  +18 ps). Read net by net, most of the packetizer's growth sits on a
  few long wires, the largest above the prefetch gates on the net that
  also carries two queue SRAMs' first buffers (+11 to +15 ps a load); a
  trial that hung those buffers at the leaf instead moved the growth to
  another branch on a second global route, so the routed detours are not
  held by a balance on one global route. The stage's trim can only take
  delay buffers out; no mend is in the flow (`runs/clock_tree.rst`, last
  two parts).
- **The build is not shown repeatable beyond the lane.** Two clean
  builds of 620c5a3 gave the same lane in every file. Two clean builds of
  939bb55 gave the same packetizer views, GDS, DEF, netlist and SPEF,
  while their routed databases differ as files
  (`runs/repeatability.rst`, section 7). The top has not been built twice
  from one commit, and a second clean build of release 1.0.6's inputs
  failed at the top.
- **Packetizer outline** at 45.5 % and 13,859 um2 against 54 % and
  12,800 um2, and with it the top's `levels` row. The track demand
  measured on the routed 45.5 % database leaves no fit at 12,800 um2
  unless M5 and M6 over the queue columns take the channel's traffic,
  and trial P1 at 53.2 % failed its gate after the clock tree (wire
  length +27 % in legalization, setup -47.2 ps at SS)
  (`runs/packetizer_floorplan.rst`).
- **Top nets across the lanes and the top's output slew: shown in one
  release.** The top's
  place, scan, clock tree and route stages split nets with pins on both
  sides of a lane at the corridor (`flow/scripts/corridor.tcl`), and
  both top SDC files give every output 320 ps of transition. Release
  1.1's top route stage ended with no congested global-route cell and 0
  detailed-route violations; no top with them has reached sign-off.

Known weaknesses of the verification: four mutants survive, with the
reasons in `runs/mutants.rst`, and no formal proof was run for them.
The eco stage's second pass ends with a touch as the first does, and no
third pass follows. The partitions' Liberty views ignore the SDC's
derates and give each constraint as one scalar. The routed four-state
test covers only the top's control outputs. The route stage's corner
report after its repair (`8_route_repaired`) is timed on global-route
estimates before the detailed route. The partitions' clock figures of
the clean build of 3e4d24b were measured by running
`scripts/partition_clock.tcl` by hand on its build folder, since
`make partition-clock` is not part of `make signoff`. The clock tree
stage balances on placement estimates, and the packetizer's largest
gated branches come out 22 to 24 ps later once routed. The clock gate
check (`make clock-gates`) has been seen to fail only on its bad input:
the layout whose `equiv` failed was lost before the check existed, and
the fault did not occur on the trial top.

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
- The partition clock budgets stand as at RTL freeze (220 ps and 50 ps
  of skew), `make clock-report` judges each partition instance against
  them, and `make freeze-check` compares them with the freeze commit.
  The lane's tree centres its bank SRAM clock pins in its flip-flops'
  range, as the packetizer's does: its skew went from 64.0 ps (routed
  946a170) to 35.4 ps at SS in release 1.1.
- The pending rows name only what fails: the top's `routing`, `drc` and
  `lvs` rows are gone, the rows on a partition's goal and the top's
  `levels` row match the ECO configurations (`vcp_packetizer*`,
  `vcp_top*`), and `make signoff` reports a level that reads SIGNOFF
  OPEN as not signed off.
- The locked testbench applies the rate checks at every
  `BASELINES_PER_LANE`, so `make lane16` fails on throughput at 16
  baselines per lane; only the 18-cycle latency there is a listed miss.
- The eco stage finishes a detailed route that was restarted after
  DRT-1231 in a fresh session, since the restarted session counted 8
  violations that the saved layout did not hold (0 in a fresh session).
  At a level with partitions it also legalizes its new cells with two
  free sites on each side; that was measured only in sessions with a
  restart, so its effect is not shown.

- The tree builder brings every gated branch up to the mean of its
  latest branch with delay buffers sized from its own tables, and lets
  each pass that mean by up to a buffer delay; the packetizer's tree of
  release 1.1 ended 37 ps past its latest branch behind no delay buffer.
  At each partition the clock tree stage now takes out the delay buffers
  whose registers reach past that branch, nearest the registers first,
  and puts one back when its removal makes the latest register later,
  the spread wider or its own branch farther outside the window
  (`flow/scripts/cts_trim.tcl`, `runs/clock_tree.rst`).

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
| `make clock-gates`, `make clock-gates-tests` | every clock pin's clock gate compared from each level's scan database to its clock tree, route, eco and final databases, and the check's bad-input test on the top's clock tree database (both part of `make signoff`) |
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
