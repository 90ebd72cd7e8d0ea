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

The picture shows the routed top of release 1.0 (ab4a752). It is
drawn by `make images` from the routed DEF of the top and of both
partitions (`flow/scripts/layout_labels.py`). The full layout, with the
partitions merged from their GDS, is `doc/images/vcp_top.png`.

**Release 1.0 is the build of commit ab4a752, and the block is not
signed off.** The lane partition passes its whole sign-off (SIGNOFF
PASS). The packetizer is SIGNOFF OPEN. The top's run is SIGNOFF FAIL, on
one short of VSS that was not yet listed and on a stale pending row of
its clock check, which now passes. Every miss is listed below and in
`signoff/pending` with its figure and cause. The release run
is recorded in `runs/release.rst`.

## Targets and results

Every figure comes from the release run (`runs/release.rst`): every level
rebuilt by `make` from a clean clone with an empty `build/`, the
partitions' whole sign-off with `--record` at ab4a752 (`runs/signoff.csv`),
and `make signoff SIGNOFF_LEVELS=vcp_top` at ab4a752 for the top's run and
every own check. Figures on the fakeram macros rest on their typical view
only and are estimates.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Visibilities per cycle | at least 8 | 8.00 | bench `+test=workload` in each whole sign-off (ab4a752) |
| Cycles per packet | at most 16 | 15.92 | same |
| Egress load | at least 62.5 % | 62.8 % | same |
| Latency, last beat to header | at most 18 cycles | 14 | same |
| Latency at 16 baselines per lane | at most 18 cycles | 22, known miss (review R1) | `make lane16` in `make signoff` (ab4a752) |
| Line and branch coverage | at least 90 % | 100 % and 100 % | top's whole sign-off (ab4a752) |
| Mutants caught, all and control | 85 % and 70 % | 86.7 % and 100 % | same (`runs/mutants.rst`) |
| Lane, whole sign-off | SIGNOFF PASS | PASS: setup +6.2 ps (SS), hold +8.0 ps (FF), IR 0.35 %, 17.7 mW | `signoff run signoff/vcp_lane.toml --record` (ab4a752) |
| Packetizer, whole sign-off | SIGNOFF PASS | OPEN: setup +17.2 ps, hold +8.1 ps pass; slew over 320 ps on 6 pins at SS, 2 at TT and 24 at FF (worst 469 ps); die-area goal | `signoff run signoff/vcp_packetizer.toml --record` (ab4a752) |
| Packetizer static IR drop | at most 1 % | 0.59 % (31.9 mW) | same |
| Packetizer outline | at most 12,800 um2, 54 % at the floorplan | 13,859 um2, 45.5 %, misses (four floorplans at 54 % did not route) | `runs/packetizer_floorplan.rst` |
| Top, whole sign-off | SIGNOFF PASS | FAIL: one short of VSS (routing, LVS), hold -16.2 ps (SS) on 2 scan-input paths, slew over 320 ps on 28 pins, the packetizer's level row, and the stale pending row of the clock check, which now passes (clock-pin slew 51.9 ps at TT, port skew 37.5 ps); setup +14.8 ps, DRC pass | `make signoff SIGNOFF_LEVELS=vcp_top` (ab4a752) |
| Top static IR drop | at most 2 % | 1.44 % (116.7 mW) | same |
| Top outline | at most 66,400 um2 | 66,397 um2 | same |
| Flat timing, both modes, SS and FF | 0 | setup -42.0 ps (func, SS) on the path from `scan_in[49]` into `u_lane3`; hold -15.2 ps (SS) on the top's `scan_in` paths, miss | `make flat-timing` in `make signoff` (ab4a752) |
| Core insertion delay, flat | at most 595 ps | 467.0 ps (SS), 284.9 ps (FF) | `make clock-report`, same |
| Core skew, flops and SRAM clock pins | at most 100 ps | 97.0 ps (SS), 68.4 ps (FF), both modes | same |
| Partition clock budgets | lane 210 to 290 ps, packetizer 260 to 370 ps at SS (`doc/budgets.rst`) | every instance within its budget at SS and FF, both modes | same |
| Hold buffers | under 10 % of cell area | top 7.61 %, lane 4.67 %, packetizer 4.56 %, assembly 5.01 % | `make hold-buffers`, same |
| SLVT cells | at most 35 % | assembly 15.01 %, lane 20.68 %, packetizer 0.68 %, top 1.37 % | `make slvt-share`, same |
| Top global-route overflow | none | 0 | route stage of the top |
| Scan chains | chain *k* from `scan_in[k]` to `scan_out[k]`, at most 250 flops | pass: every chain at every level runs from `scan_in[k]` to `scan_out[k]` (16, 24 and 108 chains), longest 202 flops | `make scan-flush`, same |
| Four-state reset, RTL and routed netlists | no control output unknown | pass on the RTL and on the final netlists of every level | `make four-state`, `make four-state-routed`, same |

The cell counts of the same build are given in the next table. The
lane synthesizes to about 18,000 cells at 32 baselines per lane, the top
of its parameter range, against the estimate of 25,000.

| Level | Synthesized, estimate | Synthesized | Placed and routed |
|---|---|---|---|
| `vcp_lane` (each of four) | 25,000 | 18,148 | 23,294 |
| `vcp_packetizer` | 19,000 | 18,631 | 23,819 |
| `vcp_top`, own cells | 10,000 | 9,113 | 13,764 |
| unique | 54,000 | 45,892 | 60,877 |
| flat assembly | 129,000 placed | 100,336 | 130,759 |

Synthesized counts are the sign-off runs' `synth_cells`; placed counts
are the final databases' cells with clock-tree, repair, hold and eco
buffers, without fillers and taps (the final stage's count).

## Building and testing

The tools come with the machine image and are used where they are
installed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
GNU make and Python 3, with the ASAP7 platform under `$FLOW_HOME`.
Nothing is fetched at build time.

| Command | What it does |
|---|---|
| `bash .ci/run` (`make ci`) | the test command: function, coverage and mutants of every level, the lane through global placement, the floorplan and scan check, early sign-off of every level, the four-state reset test and the bad-input tests of the flow checks |
| `make` | every level from RTL to GDS, partitions first |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make views-check` | every hand-off view read back, and the top timed on the partitions' models against the flat assembly (`runs/views.rst`) |
| `make signoff` | the whole sign-off of every level and the project's own target checks |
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

Closed in the release build (`runs/release.rst`, `runs/closure.rst`):

- Every level was rebuilt by `make` on the committed flow, starting from
  a clean clone with an empty `build/`.
- The lane passes its whole sign-off. The packetizer passes slack (setup
  +17.2 ps, hold +8.1 ps), routing, DRC, LVS and IR.
- Scan chain *k* runs from `scan_in[k]` to `scan_out[k]` at every level
  in the routed databases; `make scan-flush` shifts every chain of every
  level on its final netlist (16, 24 and 108 chains, longest 202 flops).
- The top's dump-station registers no longer hang on one weak buffer: a
  clock leaf takes moved registers only up to the cluster size, and a long
  clock net is split into runs of at most that size on BUFx8 (the routed
  top of 19358a4 had 95 registers on one BUFx4, 170.8 ps of clock-pin
  slew at TT). The top's clock check (clock-pin slew at TT, port-register
  skew) now passes, and the flat skew over every core flip-flop and SRAM
  clock pin is 97.0 ps at SS against 100 (114.2 ps before).
- The top's eco stage puts delay cells at the hold misses that the
  flavour swaps leave and routes the changed nets again. With the swaps,
  it took hold at FF from -11.5 ps to +5.5 ps in the flow's own
  extraction, and the dump stations' misses are gone from the sign-off.

Open, with the cause of each:

- **Top routing and LVS**: one short of VSS to `_05345_` on M3, left by
  the top's detailed route (two shorts to VSS after 20 iterations); the
  eco stage's route of the changed nets did not clear it.
- **Top hold**, -16.2 ps at SS, -6.0 ps at TT and -1.1 ps at FF on the
  paths from `scan_in[88]` and `scan_in[98]` to the first flops of their
  chains, clocked 62 ps after the register that sets the ports' reference
  arrival. The flow's own timing read them with hold to spare, so no
  stage repaired them.
- **Slew**, on 28 top pins (the wires from the partitions' scan outputs
  to the retiming flops, along the die's south edge) and 6 packetizer
  pins at SS (24 at FF), on nets that the detailed router took far round
  their global routes. The route stage's 20 % slew margin did not reach
  them; they need repeaters after the detailed route. A repeater step in
  the eco stage was tried on the packetizer and not finished
  (`runs/release.rst`).
- **Flat timing**: setup -42.0 ps at SS from `scan_in[49]` through the
  top's wire into `u_lane3` and the lane's HB4xp67 hold cell, and the hold
  misses above. The partitions' timing views leave out the SDC's
  derates, so the top's own run reads that setup path as met
  (`runs/views.rst`).
- **Packetizer outline** at 45.5 % and 13,859 um2 against 54 % and
  12,800 um2 (`runs/packetizer_floorplan.rst`), and with it the top's
  `levels` row.

Every miss of the sign-off command stands in `signoff/pending` with its
figure; the misses of the project's own checks stand there too, under keys
without a colon.

Known weaknesses of the verification: four mutants survive, with the
reasons in `runs/mutants.rst`, and no formal proof was run for them. The
partitions' Liberty views ignore the SDC's derates. The routed four-state
test covers only the top's control outputs.
