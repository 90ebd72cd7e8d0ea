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

![vcp_top, partitions as abstracts, global routes only](doc/images/vcp_top.png)

The block is **not signed off**. The open items are listed below and in
`signoff/pending`.

## Targets and results

The figures come from the runs named in the table, on the commit given.
Every layout figure rests on global routes only, with parasitics estimated
from placement, and on the fakeram macros' typical view, so all of them are
estimates.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Visibilities per cycle | at least 8 | 8.00 | bench `+test=workload`, whole sign-off of `vcp_lane` (6f9ac39) |
| Cycles per packet | at most 16 | 15.92 | same |
| Egress load | at least 62.5 % | 62.8 % | same |
| Latency, last beat to header | at most 18 cycles | 14 | same |
| Latency at 16 baselines per lane | at most 18 cycles | 22, known miss (review R1) | `make lane16` (73cfc10) |
| Line and branch coverage | at least 90 % | 100 % and 100 % | `signoff --only coverage` on `vcp_top` (be21a3a) |
| Mutants caught, all and control | 85 % and 70 % | 86.7 % and 95 % | `signoff --only mutants` on `vcp_top` (4b85669) |
| Placed setup WNS, slow corner | within about 47 ps | lane -5.7, packetizer +11.2, top -0.5 ps | `runs/placement.rst` (96d4c55) |
| Setup WNS after global route, slow corner | 0 | lane +8.4, packetizer +6.7, top -177.5 ps | `runs/first_signoff.rst` (6f9ac39) |
| Flat setup WNS, func, slow corner | 0 | -379 ps (lane 3 chain end to `scan_out[57]`) | `make flat-timing` (59757b2) |
| Flat hold WNS, fast corner | 0 | -25.6 ps | `make flat-timing` (59757b2) |
| Core insertion delay, flat | at most 595 ps | 559.9 ps | `make clock-report` (59757b2) |
| Core skew, flops and SRAM clock pins | at most 100 ps | 183.6 ps | `make clock-report` (59757b2) |
| Hold buffers | under 10 % of cell area | top 11.63 %, packetizer 9.78 %, lane 4.21 % | `make hold-buffers` (59757b2) |
| SLVT cells | at most 35 % | assembly 16.29 %, lane 22.06 % | `make slvt-share` (59757b2) |
| Global-route overflow | none | lane 0, packetizer 11,756, top 754 | `runs/detailed_route.rst` (6f9ac39) |
| Static IR drop | top 2 %, partitions 1 % | not measured, no routed layout | -- |
| Cells, synthesized | lane 25,000, packetizer 19,000, top 10,000 (estimates) | 17,826, 18,655, 9,121 | `runs/first_synthesis.rst` |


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
| `make signoff` | the whole sign-off of every level and the project's own target checks |
| `make targets` | flat timing, clock insertion and skew, hold-buffer area and SLVT share |
| `make four-state`, `make scan-flush`, `make lane16` | the reset test in Icarus, the scan shift through every chain, the workload at 16 baselines per lane |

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
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and the records of the runs that decided something |
| `scripts/` | CI driver and the target checks |

## Status

The RTL, the specification and the testbench are complete. In the first
whole sign-off run of every level (`runs/first_signoff.rst`), design,
bench, coverage, mutants, gate-level simulation on both netlists,
equivalence, RTL, structure, size, placement, grid and macros passed at
every level, DRC and crossings passed in both partitions, and the top's
crossings passed in a later run of that check alone. Every level reaches
GDS, but none is routed in detail yet:

- The packetizer's four queues stand in two stacked columns whose pin
  edges face one 23 um channel, and global routing overflows on M3 and M5
  there (`runs/packetizer_congestion.rst`). The floorplan must give the
  queue pins more room.
- The lane routes globally without overflow, but its detailed route was
  stopped after two passes with 496 violations (`runs/detailed_route.rst`).
- The top overflows in 754 global-route cells, its grid breaks the M4 width
  and V6 spacing rules (15,528 DRC markers), and the chain ends of the
  eastern lanes can not reach the west-edge `scan_out` pins within the
  25 % budget in functional mode.
- The clock budgets of the plan are not reached: the top's registers see
  about 422 ps of insertion and the partition flops 444 to 493 ps.
- Flat skew (184 ps) and the top's hold buffers (11.6 %) miss their
  targets.

Every miss of the sign-off command stands in `signoff/pending` with its
figure, so each level's whole run reads SIGNOFF OPEN. The misses of the
project's own checks stand there too, under keys without a colon. RTL
freeze has not been declared, so the north-edge pin order and the
partition budgets are not frozen yet.

Known weaknesses of the verification: five mutants survive, with the
reasons in `runs/mutants.rst`; the same-cycle outcomes of section 4.3 of
the specification (counter clear against an event) are not exercised,
since an AHB access can not be aimed at one core cycle; and the scan
flush runs on the netlist before the clock tree, with zero-delay cells.

