# gcr: glyph coverage rasterizer

`gcr` turns quadratic path segments, sorted into 32x32-pixel bins, into 8-bit
pixel coverage and 4-bit sample masks for the blend unit of an
instrument-cluster GPU. It is one partition, hardened in IHP SG13G2 at
133.33 MHz (7.5 ns): four identical coverage tiles (`gcr_tile`, hardened once
and placed four times), the top's own logic (segment input and setup, job
sequencer, accumulation, bin buffer control, resolve, AXI4-Lite registers,
clocks and a frame-buffer pass-through) and eight two-port 256x32 SRAM macros
that form two ping-pong bin buffers.

![gcr floorplan: the top's cells coloured by unit around the four tiles, the spine and the two SRAM rows](doc/floorplan.png)

The picture is release 1.3's routed top, drawn by
`scripts/floorplan_picture.py`: the four tiles along the north, the spine with
the two pass-through stages, and the two macro rows with the accumulation
slices and the resolve in the channel between them. The routed metal is in
`runs/pictures/gcr-release-1.3.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the testbench
and model in `doc/verification.rst`, the constraints and flow in
`doc/implementation.rst`, the project's own checks in `doc/own_checks.rst` and
the notes for chip integration, with the pass-through pin order, in
`doc/integration.rst`. Each run that decided something has a record in
`runs/`, and `runs/runs.csv` is the table of runs. `runs/signoff.csv` is
written by `signoff run --record` and holds the last recorded sign-off figures
of each level, now release 1.3's.

## Status

**Release 1.3 (commit `84a613e`, tag `release-1.3`, record
`runs/release-1.3.rst`, runs `tile-signoff-r13` and `top-signoff-r13`) is
signed off at both levels.** It is one `make signoff` from an empty build
folder, start to end (2026-12-24, 08:00 to 10:14 UTC), with the views, and
the checkout did not move during it. Its lines:

    SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults
    check-xprop: PASS on the RTL in rtl
    check-scan: PASS, 4 tile chains and 20 top chains shift their full length
    check-flat: PASS at both corners with extracted parasitics and propagated clocks
    check-targets: PASS

`signoff/pending` is empty. Gate-level simulation of the final netlist in
that run printed `FIGURE span_rate 0.999` (45,054 span updates in 45,104
cycles, workload test). Release 1.2's one miss, the `clk` port skew of
0.563 ns, is 0.372 ns: the ECO's guard step (commit `339fe0e`) took three
buffers off the clock delay chain behind the late pass-through registers.
The flow's stages through the fast ECO step gave the same databases as
release 1.2, and the hold step's database equals that of the trial
`top-signoff-10d`.

Open (weaknesses, none of them a sign-off miss):

- The ECO's detailed routing in the band between the upper macro row and the
  tiles, where the clock has only Metal4 and Metal5, can route a short clock
  net long (0.37 to 0.60 pF on 110 to 190 um nets in the tenth pass's runs).
  The guard step corrects late port registers, but the cause is not fixed.
- The clock stage balances on global routes, and the routed tree differs
  (register mean 2.83 ns there, 3.43 ns routed at sign-off's slow corner).
  The ECO corrects this with delay buffers (1,658 delay cells in the top)
  rather than at its cause.
- New cells of the ECO may land far from where the repair put them in the
  channel between the macro rows; the ECO estimates their nets where they
  land and repairs again, but does not make room for them.
- Hold at the fast corner has +0.027 ns of margin at the top.
- The mutants check notes survivor 91 (`rtl/gcr_bin_buffer.sv:154`), listed
  with its reasoning in `doc/verification.rst`.

**Release 1.4 is in progress and not signed off.** From commit `79be372` on,
main carries its flow, so `make signoff` on main builds release 1.4, not
release 1.3; release 1.3 is built from its tag. The changes and their trials
are in `runs/release-1.4.rst`: `clk` at the middle of the north edge and each
interface's pins in a window over its logic, clock gates cloned to groups of
eight registers, a root buffer at the pin with a tree for each band, fixed
repeaters on the pass-through bus, shared tie cells, antenna figures in both
levels' LEF views, a gate to detailed routing, and an ECO that leaves the
clock alone. On the trial `top-trial-14b` (flow of `79be372`) the routed top
before the ECO met setup at slow (+0.008 ns) and hold at fast (+0.016 ns),
the ECO changed no clock cell, and sign-off measured a `clk` mean arrival of
2.149 ns at slow (3.432 ns on release 1.3), a `clk` port skew of 0.312 ns and
20,702 placed cells in the top (25,683). That trial also showed three faults,
mended in `b2cc5e9`: the pass-through's east ports shared a net name with the
second stage in the written netlist (equivalence, structure and the workload
failed), the fabric registers came 0.39 ns after the `clk` mean (hold
-0.044 ns on `s_axil_wdata` in shift mode), and the top held 562 delay cells
against the target of 400. A clean `make signoff` of `79be372`
(`top-release-14-r1`) repeated the trial: the tile signed off, DRC, LVS and
`clocks` passed at the top, hold at fast in the functional mode was
+0.103 ns, and the top failed on those faults and on `record`. A clean run of
`b2cc5e9` was stopped after its route stage (routed top -0.158 ns setup,
+0.008 ns hold before the ECO, 39 delay cells from the hold stage against
465). Open for release 1.4: a clean `make signoff` of
`b2cc5e9` or later, runs/signoff.csv written from a run of that flow (the
`record` check compares with release 1.3's figures until then), the delay
cell count, power and clock power (not measured yet, since the trial's
workload failed), and hold of +0.05 ns at fast. Its targets stand as goals in
`signoff/gcr.toml` and in `check-targets`.

Release 1.2 (commit `72e1bce`, record `runs/gcr-route-10.rst`), release 1.1
(commit `dfe5561`, record `runs/gcr-route-9.rst`) and release 1.0 (commit
`4cdd3f1`, record `runs/release-1.0.rst`) are not signed off. The records of
the passes in between are `runs/gcr-route-5.rst` to `runs/gcr-route-8.rst`.

## Targets and results

Each row gives release 1.3 (commit `84a613e`, runs `tile-signoff-r13` and
`top-signoff-r13` and the own checks of the same `make signoff`, record
`runs/release-1.3.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at the slow corner (1.08 V, 125 C) with 5% OCV | 7.5 ns | tile +0.267 ns setup slack; top +0.540 ns | `tile-signoff-r13`, `top-signoff-r13` |
| Hold at the fast corner | 0 ns or more | tile +0.047 ns; top +0.027 ns (+0.200 ns at slow, +0.114 ns at typical) | `tile-signoff-r13`, `top-signoff-r13` |
| Flat timing across both levels, both corners | 0 ns or more | pass | `check-flat` in the release 1.3 run |
| Span updates a cycle, sustained workload | 0.9 or more | 0.999 on RTL and on the final netlist (45,054 updates in 45,104 cycles) | bench `+test=workload`; `gatesim` in `top-signoff-r13` |
| Tile cells, synthesized | about 17,000 | 14,995 | tile synthesis |
| Top's own cells, synthesized | about 15,000 | 13,736 | top synthesis |
| Placed cells, four tiles and the top | about 83,000 | 102,799 (4 x 19,279 + 25,683, of which 1,044 antenna diodes and 5,243 tie cells in the top), fill left out | `scripts/cell_breakdown.tcl` on release 1.3 |
| Tile utilization at its outline | 58% | 57.7% at the floorplan | tile floorplan, `check-targets` |
| Die | about 2,960 x 1,480 um; at most 4,379,500 um2 | 2,960.96 x 1,479.08 um (4.379 mm2) | top floorplan |
| Line and branch coverage | 90% | 100% and 100% at both levels | `make function`, `make function-tile`, `coverage` in both sign-off runs |
| Static IR drop | 1.8% in the top, 1.2% in the tile | top 0.27% (`VDD`), 0.28% (`VSS`); tile 0.06% | `top-signoff-r13`, `tile-signoff-r13` |
| `clk` port skew | 0.5 ns | 0.372 ns at slow, 0.276 ns at typical, 0.251 ns at fast (release 1.2 0.563 ns) | `top-signoff-r13` |
| `fabric_clk` port skew | 0.5 ns | 0.130 ns at slow | `top-signoff-r13` |
| Clock slew | 150 ps | 83.6 ps (typical corner) | `top-signoff-r13` |
| SRAM clock lead over the slice registers (R8) | 0.41 to 1.27 ns at slow, 0.30 to 1.58 ns at fast | 0.980 ns at slow, 0.407 ns at fast | `check-targets` in the release 1.3 run |
| Tiles' registers against the top's (clock stage) | within 0.150 ns at slow | -0.040 ns | `check-targets` in the release 1.3 run |
| Power, sustained workload, typical corner | reported | 164.0 mW (tile alone 26.9 mW) | `top-signoff-r13`, `tile-signoff-r13` |


## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. The flow also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with its `ihp-sg13g2` platform, the IHP
SG13G2 PDK (`$PDK_ROOT`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, ImageMagick (`magick`, for the floorplan picture)
and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `make test` | CI: model, cases, bench with coverage and mutants at both levels, tile through placement, top through placement against the placed tile's views, early sign-off of both levels, floorplan check |
| `make gcr_tile` | tile to GDS, with LEF and Liberty views at three corners |
| `make gcr` | top to GDS, after the tile |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode) in `build/*/views/` |
| `make signoff` | both levels to GDS and their views, `signoff run` of each and the own checks |
| `make check-own` | the own checks on the built databases |
| `make pin-order` | pin order tables of every edge in `doc/` from the routed top |
| `make floorplan-picture` | `doc/floorplan.png` from the routed top |
| `make cell-breakdown` | instances of each level by kind, synthesized and final |

The build area is `build/`. Every stage writes a database and runs again only
when the content of its inputs changed. A stage's stamp also hashes its
inputs' paths, so a build folder that is moved or renamed is built again from
its first stage.
