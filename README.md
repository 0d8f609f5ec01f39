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

The picture is the fourth pass's routed top, drawn by
`scripts/floorplan_picture.py`: the four tiles along the north, the spine with
the two pass-through stages, and the two macro rows with the accumulation
slices and the resolve in the channel between them. The routed metal is in
`runs/pictures/gcr.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the testbench
and model in `doc/verification.rst`, the constraints and flow in
`doc/implementation.rst`, the project's own checks in `doc/own_checks.rst` and
the notes for chip integration, with the pass-through pin order, in
`doc/integration.rst`. Each run that decided something has a record in
`runs/`, and `runs/runs.csv` is the table of runs. `runs/signoff.csv` is
written by `signoff run --record` and holds the last recorded sign-off figures
of each level.

## Status

**The design is not signed off, and no release has been made.** `gcr_tile`
gives `SIGNOFF PASS`. The best routed top is still the fourth pass (commit
`d7b2b72`, record `runs/gcr-route-4.rst`): setup and hold met at every corner
in both modes, DRC (0 violations), LVS, antennas and 24 more checks pass, and
`electrical` and `clocks` fail on the rows in `signoff/pending`. The RTL is
frozen at commit `077955c`. Note that `make gcr` on this commit runs the
fifth pass's flow, which stops in the fast ECO stage (see Open below); the
fourth pass's database is rebuilt by the flow of commit `d7b2b72`, against
that commit's tile views without wires.

Closed since then (record `runs/gcr-route-5.rst`; the own checks were run
on the fourth pass's database with its sign-off parasitics):

- Flat timing (`check-flat`) passes at both corners. Its hold misses on the
  tile updates came from the check's own SPEF order, which left every net on
  a tile pin without wire (review O9). On the fourth pass the worst hold is
  +0.179 ns (updates, fast corner) and the worst setup +0.731 ns
  (broadcast, slow corner).
- `check-targets` passes. The SRAM clock lead window is derived in the
  specification from the macro's views (0.41 to 1.27 ns at slow, 0.30 to
  1.58 ns at fast), and the fourth pass's 0.881 and 0.384 ns lie inside it.
  The tiles' registers sit 0.081 ns early at slow (tolerance 0.150 ns).
- The tile's Liberty views are written one corner a session from that
  corner's own parasitics. The old ones had no wires (clock latency 1.087 ns
  at slow against 1.310 ns with wires), and the fourth pass's top and its
  sign-off read them.
- `make views` builds the hand-off views of both levels, and the own checks
  read the flow's per-corner SPEF, which equals sign-off's.
- The bench's core reset waits on observable state, and one surviving mutant
  a level is listed with its reasoning.

Open:

- The fifth pass (clock balanced on global routes, against the views with
  wires, record `runs/gcr-route-5.rst`) brought the routed top before the
  ECO within 0.23 ns of global route (2.5 ns on the fourth pass) and halved
  the clock leaves that the ECO moves, but its fast ECO stopped in the
  detailed router on congested guides (`DRT-0352`), so it has no final
  database and no sign-off figures. Its hold was worse than the fourth
  pass's at both corners.
- Capacitance: 31 pins over 300 fF at the slow corner (worst 454 fF), 16 at
  the typical and 4 at the fast corner, on buffers that the repair after
  routing added (fourth pass).
- Slew: 10 antenna diode pins at the tiles' edges at the slow corner (worst
  2.914 ns against 2.507 ns).
- Clock slew: 164.6 ps against 150 ps at 2 register clock pins; port skew of
  `fabric_clk` 0.50094 ns against 0.5 ns at one register.

Every open item stands with its figure in `signoff/pending`.

## Targets and results

Figures from the fourth pass (commit `d7b2b72`) unless the row says
otherwise; the tile's from commit `641300b`, whose tile is the same.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at the slow corner (1.08 V, 125 C) with 5% OCV | 7.5 ns | tile +0.267 ns setup slack; top +0.249 ns | `tile-signoff-2`, `top-signoff-4` |
| Hold at the fast corner | 0 ns or more | tile +0.047 ns; top +0.045 ns | `tile-signoff-2`, `top-signoff-4` |
| Flat timing across both levels, both corners | 0 ns or more | pass; worst setup +0.731 ns (broadcast, slow), worst hold +0.179 ns (update, fast) | `check-flat` on the fourth pass with its sign-off parasitics, commit `bc72b2a` |
| Span updates a cycle, sustained workload | 0.9 or more | 0.999 on RTL and 0.999 on the fourth pass's final netlist (45,054 span updates in 45,104 cycles) | bench `+test=workload`; `signoff run --only gatesim` with the bench of commit `0466130` |
| Tile cells, synthesized | about 17,000 | 14,995 | tile synthesis |
| Top's own cells, synthesized | about 15,000 | 13,736 | top synthesis |
| Placed cells, four tiles and the top | about 83,000 | 101,265 (4 x 19,279 + 24,149, of which 1,021 antenna diodes), fill left out | final databases |
| Tile utilization at its outline | 58% | 57.7% at the floorplan | tile floorplan, `check-targets` |
| Die | about 2,960 x 1,480 um; at most 4,379,500 um2 | 2,960.96 x 1,479.08 um (4.379 mm2) | top floorplan |
| Line and branch coverage | 90% | 100% and 100% at both levels | `make function`, `make function-tile` |
| Static IR drop | 1.8% in the top, 1.2% in the tile | tile 0.06%; top 0.34% (VDD) | `tile-signoff-2`, `top-signoff-4` |
| SRAM clock lead over the slice registers (R8) | 0.41 to 1.27 ns at slow, 0.30 to 1.58 ns at fast | 0.881 ns at slow, 0.384 ns at fast | `check-targets` on the fourth pass, commit `bc72b2a` |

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
| `make pin-order` | pass-through pin order tables in `doc/` from the routed top |
| `make floorplan-picture` | `doc/floorplan.png` from the routed top |
| `make cell-breakdown` | instances of each level by kind, synthesized and final |

The build area is `build/`. Every stage writes a database and runs again only
when the content of its inputs changed. A stage's stamp also hashes its
inputs' paths, so a build folder that is moved or renamed is built again from
its first stage.
