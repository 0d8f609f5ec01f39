# gcr: glyph coverage rasterizer

`gcr` turns quadratic path segments, sorted into 32x32-pixel bins, into 8-bit
pixel coverage and 4-bit sample masks for the blend unit of an
instrument-cluster GPU. It is one partition, hardened in IHP SG13G2 at
133.33 MHz (7.5 ns): four identical coverage tiles (`gcr_tile`, hardened once
and placed four times), the top's own logic (segment input and setup, job
sequencer, accumulation, bin buffer control, resolve, AXI4-Lite registers,
clocks and a frame-buffer pass-through) and eight two-port 256x32 SRAM macros
that form two ping-pong bin buffers.

![gcr layout: four tiles, the spine, two macro rows and the datapath channel (Metal1 to Metal5)](runs/pictures/gcr.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the testbench
and model in `doc/verification.rst`, the constraints and flow in
`doc/implementation.rst` and the project's own checks in `doc/own_checks.rst`.
Each run that decided something has a record in `runs/`, and `runs/runs.csv`
is the table of runs. `runs/signoff.csv` is written by `signoff run --record`
and holds the last recorded sign-off figures of each level. The layout
pictures are drawn from the final GDS by `flow/common/picture.py`.

## Status

**The design is not signed off.** `gcr_tile` gives `SIGNOFF PASS`. The top
`gcr` goes to GDS and through a whole `signoff run` in both modes. Setup and
hold are met at every corner; DRC (0 violations), LVS, antennas and 24 more checks pass. The whole run read the previous pending list, so it ended `SIGNOFF FAIL` on `slack` (only that list's two stale rows) and `electrical`, with `clocks` open. Everything that fails is listed
with its figure in `signoff/pending`, and a run of `slack`, `clocks` and
`electrical` against that list gives `slack` PASS and the other two OPEN (run
record `runs/gcr-route-4.rst`). The RTL is frozen at commit `077955c`, with the
outline below. The figures in this file come from commit `d7b2b72` (the
tile's from commit `641300b`, whose tile is the same).

| Item | State |
|---|---|
| Specification, interface, model, review table | written |
| RTL, both levels, `LANES` = 4 | frozen at `077955c` |
| Testbench, coverage and mutants, both levels | pass |
| `gcr_tile` to GDS and views | `SIGNOFF PASS` |
| `gcr` to GDS | GDS; `electrical` and `clocks` open against `signoff/pending`, every other check passes |
| Own checks (scan shift, four-state start, flat timing, targets) | scan shift and four-state start pass; flat timing and targets open |

Open items, each with its figure in `signoff/pending`:

- Capacitance: 31 pins over 300 fF at the slow corner (worst 454 fF), 16 at
  the typical and 4 at the fast corner, on buffers that the repair after
  routing added and whose routed wires came out long.
- Slew: 10 antenna diode pins at the tiles' edges at the slow corner (worst
  2.914 ns against 2.507 ns).
- Clock slew: 164.6 ps against 150 ps at 2 register clock pins; port skew of
  `fabric_clk` 0.50094 ns against 0.5 ns at one register.
- Flat timing of both levels (`check-flat`): tile updates into the slices
  miss hold by 0.256 ns at the fast corner and 0.259 ns at the slow corner;
  sign-off, which times the tiles through their view, meets hold there
  (review finding O9). The stall paths pass.
- Targets (`check-targets`): the SRAM clock leads the slice registers by
  0.880 ns at the slow corner against 0.5 +/- 0.15 ns (R8), and the tiles'
  registers are 0.158 ns early against the top's mean (tolerance 0.150 ns).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at the slow corner (1.08 V, 125 C) with 5% OCV | 7.5 ns | tile +0.267 ns setup slack; top +0.249 ns | `signoff run` of each level |
| Hold at the fast corner | 0 ns or more | tile +0.047 ns; top +0.045 ns; flat timing -0.256 ns | `signoff run` of each level, `check-flat` |
| Span updates a cycle, sustained workload | 0.9 or more | 0.999 | bench, `+test=workload` |
| Tile cells, synthesized | about 17,000 | 14,995 | tile synthesis |
| Top's own cells, synthesized | about 15,000 | 13,736 | top synthesis |
| Placed cells, four tiles and the top | about 83,000 | 101,265 (4 x 19,279 + 24,149, of which 1,021 antenna diodes), fill left out | final databases |
| Tile utilization at its outline | 58% | 57.7% at the floorplan | tile floorplan, `check-targets` |
| Die | about 2,960 x 1,480 um | 2,960.96 x 1,479.08 um (4.379 mm2) | top floorplan |
| Line and branch coverage | 90% | 100% and 100% at both levels | `make function`, `make function-tile` |
| Static IR drop | 1.8% in the top, 1.2% in the tile | tile 0.06%; top 0.34% (VDD) | `signoff run` of each level |
| SRAM clock ahead of the slice registers (R8) | about 0.5 ns | 0.880 ns at the slow corner, 0.383 ns at the fast corner | `check-targets` on the final top |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. The flow also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with its `ihp-sg13g2` platform, the IHP
SG13G2 PDK (`$PDK_ROOT`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `make test` | CI: model, cases, bench with coverage and mutants at both levels, tile through placement, top through placement against the placed tile's views, early sign-off of both levels, floorplan check |
| `make gcr_tile` | tile to GDS, with LEF and Liberty views at three corners |
| `make gcr` | top to GDS, after the tile |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode) in `build/*/views/` |
| `make signoff` | both levels to GDS and their views, `signoff run` of each and the own checks |
| `make check-own` | the own checks on the built databases |

The build area is `build/`. Every stage writes a database and runs again only
when the content of its inputs changed. A stage's stamp also hashes its
inputs' paths, so a build folder that is moved or renamed is built again from
its first stage.
