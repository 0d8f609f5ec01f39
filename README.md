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

The picture is release 1.1's routed top, drawn by
`scripts/floorplan_picture.py`: the four tiles along the north, the spine with
the two pass-through stages, and the two macro rows with the accumulation
slices and the resolve in the channel between them. The routed metal is in
`runs/pictures/gcr-release-1.1.png`.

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

**Release 1.1 (commit `dfe5561`, record `runs/gcr-route-9.rst`, runs
`tile-signoff-r11` and `top-signoff-r11`) is not signed off.** It is one
`make signoff` from an empty build folder, start to end, with the views,
and the checkout did not move during it. `gcr_tile` gives `SIGNOFF PASS`.
`gcr` gives `SIGNOFF FAIL gcr (not signed off): 29 passed; failed: slack,
electrical`:

- hold at the pass-through data inputs, -0.106 ns at the fast corner (16
  endpoints) and -0.022 ns at typical (one), in both modes;
- capacitance at one SRAM read data pin, 68.26 fF against the macro's 64 fF
  at the slow corner.

Everything else passes on the release: setup (+0.486 ns at slow), the port
skew of both clocks (`clk` 0.398 ns, closing the eighth pass's 0.50036 ns),
clock slew, DRC, LVS, antennas, IR drop, gate-level simulation, power and
`record`. Of the own checks, `check-xprop`, `check-scan` and `check-flat`
pass, and `check-targets` fails: the SRAM clock lead is back inside its
windows (1.090 ns at slow, 0.486 ns at fast), but the tiles' registers are
0.167 ns ahead of the top's at slow, against a tolerance of 0.150 ns.

Both sign-off misses have their cause in the ECO steps, and commit
`0b04b0f` fixes them: each ECO session now reads its parasitics before the
constraints, so that the port budgets' reference register is chosen as
sign-off chooses it, and the SRAM's output bus limits join the driver
sizing. On a trial of that commit on the same routed
database (run `top-signoff-9u`), slack (setup +0.563 ns, hold +0.011 ns),
electrical, clocks and DRC pass; its only failing checks, `lvs` and
`levels`, come from the trial folder, which holds no sign-off run of the
tile. No clean `make signoff` of that commit has been run.

Open:

- `SIGNOFF PASS` of `gcr` from one `make signoff` of the fixed ECO, and a
  release from it.
- `check-targets`: the tiles' registers 0.167 ns ahead of the top's at slow
  (tolerance 0.150 ns). The likely cause, that the slow ECO step measures
  the tiles against the register mean before it delays the early port
  registers, has not been confirmed by a run.
- The clock stage balances on global routes, and the routed tree differs
  (register mean 2.83 ns there, 3.21 ns routed; SRAM lead 0.778 ns there,
  1.225 ns routed). The ECO corrects this with delay buffers rather than at
  its cause.
- New cells of the ECO may land far from where the repair put them in the
  channel between the macro rows; the ECO estimates their nets where they
  land and repairs again, but does not make room for them.

Release 1.0 (commit `4cdd3f1`, tag `release-1.0`, record
`runs/release-1.0.rst`) is not signed off either: its top missed setup by
4.644 ns, hold by 0.441 ns, 48 capacitance and 108 slew pins and the `clk`
port skew (0.850 ns). The records of the passes in between are
`runs/gcr-route-5.rst` to `runs/gcr-route-8.rst`.

## Targets and results

Each row gives release 1.1 (commit `dfe5561`, runs `tile-signoff-r11` and
`top-signoff-r11` and the own checks of the same `make signoff`, record
`runs/gcr-route-9.rst`), and, where it differs, the trial of the fixed ECO
(commit `0b04b0f`, run `top-signoff-9u`, same record).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at the slow corner (1.08 V, 125 C) with 5% OCV | 7.5 ns | tile +0.267 ns setup slack; top +0.486 ns (trial of `0b04b0f` +0.563 ns) | `tile-signoff-r11`, `top-signoff-r11`, `top-signoff-9u` |
| Hold at the fast corner | 0 ns or more | tile +0.047 ns; top -0.106 ns at 16 endpoints, and -0.022 ns at typical (trial of `0b04b0f` +0.011 ns) | `tile-signoff-r11`, `top-signoff-r11`, `top-signoff-9u` |
| Flat timing across both levels, both corners | 0 ns or more | pass | `check-flat` in the release 1.1 run |
| Span updates a cycle, sustained workload | 0.9 or more | 0.999 on RTL and on the final netlist | bench `+test=workload`; `gatesim` in `top-signoff-r11` |
| Tile cells, synthesized | about 17,000 | 14,995 | tile synthesis |
| Top's own cells, synthesized | about 15,000 | 13,736 | top synthesis |
| Placed cells, four tiles and the top | about 83,000 | 103,087 (4 x 19,279 + 25,971, of which 1,145 antenna diodes and 5,243 tie cells), fill left out | `make cell-breakdown` on release 1.1 |
| Tile utilization at its outline | 58% | 57.7% at the floorplan | tile floorplan, `check-targets` |
| Die | about 2,960 x 1,480 um; at most 4,379,500 um2 | 2,960.96 x 1,479.08 um (4.379 mm2) | top floorplan |
| Line and branch coverage | 90% | 100% and 100% at both levels | `make function`, `make function-tile`, `coverage` in both sign-off runs |
| Static IR drop | 1.8% in the top, 1.2% in the tile | top 0.28% (`VDD`), 0.25% (`VSS`); tile 0.06% | `top-signoff-r11`, `tile-signoff-r11` |
| `clk` port skew | 0.5 ns | 0.398 ns at slow (eighth pass 0.50036 ns) | `top-signoff-r11` |
| SRAM clock lead over the slice registers (R8) | 0.41 to 1.27 ns at slow, 0.30 to 1.58 ns at fast | 1.090 ns at slow, 0.486 ns at fast (eighth pass 1.314 ns at slow) | `check-targets` in the release 1.1 run |
| Tiles' registers against the top's (clock stage) | within 0.150 ns at slow | -0.167 ns (fails; eighth pass -0.130 ns) | `check-targets` in the release 1.1 run |
| Power, sustained workload, typical corner | reported | 164.0 mW | `top-signoff-r11` |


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
