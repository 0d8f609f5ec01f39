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

The picture is release 1.0's routed top, drawn by
`scripts/floorplan_picture.py`: the four tiles along the north, the spine with
the two pass-through stages, and the two macro rows with the accumulation
slices and the resolve in the channel between them. The routed metal is in
`runs/pictures/gcr-release-1.0.png` (the fourth pass's in `runs/pictures/gcr.png`).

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

**Release 1.0 (commit `4cdd3f1`, tag `release-1.0`) is not signed off.**
Its flow is that of commit `689e7cf`, built by
`make signoff` from an empty build folder (record `runs/release-1.0.rst`,
which says how the run was split in two parts and why). `gcr_tile` gives
`SIGNOFF PASS` (setup +0.267 ns, hold +0.047 ns). `gcr` gives
`SIGNOFF FAIL`: setup misses by 4.644 ns at the slow
corner at 79 endpoints (the pass-through inputs, after the fast ECO routed
them again), hold by 0.441 ns at the fast corner at 10 endpoints,
capacitance at 48 pins (worst 1,237 fF), slew at 108 pins (worst 11.13 ns)
and the `clk` port skew (0.850 ns against 0.5 ns); the `record` check fails
too, because `runs/signoff.csv` keeps the fourth pass's figures. DRC (0
violations), LVS, antennas, IR drop (0.35%), gate-level simulation
(`span_rate` 0.999) and 22 more checks pass.

The best routed top is still the fourth pass (commit `d7b2b72`, record
`runs/gcr-route-4.rst`, built against tile views without wires): setup and
hold met at every corner in both modes, DRC (0 violations), LVS, antennas
and 24 more checks pass, and `electrical` and `clocks` fail on 31 pins over
the capacitance limit (worst 454 fF), 10 antenna diode pins over the slew
limit, 2 register clock pins at 164.6 ps and a `fabric_clk` port skew of
0.50094 ns. The RTL is frozen at commit `077955c`.

After the release, the ECO stages changed (seventh and eighth passes,
records `runs/gcr-route-7.rst` and `runs/gcr-route-8.rst`). They hold every
routed instance while they legalize, delay the clocks of early `clk` port
registers and tiles on the routed tree, read parasitics at sign-off's corner
scaling, and run in four steps (slow, fast, a slow-corner guard and a
fast-corner hold step). A clean run of the seventh pass's flow (`eb5f2ae`,
run `top-signoff-7c`) gave `SIGNOFF FAIL` on setup at the slow corner
(-0.072 ns at 2 endpoints), capacitance at 10 pins (worst 384.4 fF) and
`record` only: hold passed at every corner (fast +0.020 ns), slew and the
`clk` port skew (0.458 ns) passed, and `check-xprop`, `check-scan`,
`check-flat` and `check-targets` passed on its build. The eighth pass found
the cause of both misses (the ECO sessions had no estimate for the nets that
they changed) and changed the ECO steps in `a747a51`; on the clean run's
databases its guard step routed at +0.560 ns with no slew or capacitance
miss (flow's extraction, not sign-off). A clean `make signoff` of that
commit had not ended when this was written.

Closed on the release (record `runs/gcr-route-6.rst`):

- The ECO stage moves no clock buffer. The clock stage now splits leaf nets
  whose registers spread over 120 um and moves leaf buffers to their
  registers before routing: leaf nets with a register over 100 um from its
  buffer went from 120 to 1, and the slow ECO moved none (80 on the fourth
  pass, 31 on the fifth).
- Clock slew at the registers and the `fabric_clk` port skew pass at
  sign-off on the release; their rows are out of `signoff/pending`.
- The fifth pass's stop in the fast ECO (`DRT-0352`) does not recur: the
  release's fast ECO routed to 0 violations.

Closed before, and still standing (records `runs/gcr-route-5.rst` and
`runs/gcr-route-4.rst`): flat timing and `check-targets` pass on the fourth
pass's database with its sign-off parasitics (worst flat hold +0.179 ns,
worst flat setup +0.731 ns; SRAM clock lead 0.881 ns at slow and 0.384 ns at
fast inside the derived window); the tile's Liberty views carry wires and are
written one corner a session; `make views` builds the hand-off views of both
levels; the bench's core reset waits on observable state.

Open:

- Sign-off of the top on the eighth pass's flow (`a747a51`): the clean run
  `top-signoff-7c` of the seventh pass missed setup by 0.072 ns and
  capacitance at 10 pins; `signoff/pending` is empty for the run of the
  eighth pass, and gets a row for whatever that run still misses.
- The clock stage balances on global routes, and the routed tree differs
  (register mean 2.83 ns there, 3.21 ns routed, pass-through registers up to
  0.85 ns early). The ECO corrects this with delay buffers rather than at its
  cause.
- New cells of the ECO land up to 382 um from where the repair put them in
  the channel between the macro rows (seventh pass); the eighth pass
  estimates their nets where they land and repairs again, but does not make
  room for them.
- The `record` check fails until `runs/signoff.csv` is recorded from the run
  that signs off.

## Targets and results

Each row gives release 1.0 (flow of commit `689e7cf`, sign-off runs
`tile-signoff-r1` and `top-signoff-r1`, record `runs/release-1.0.rst`) and,
where it differs, the fourth pass (commit `d7b2b72`, `top-signoff-4`),
which is still the best routed top.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at the slow corner (1.08 V, 125 C) with 5% OCV | 7.5 ns | tile +0.267 ns setup slack; top -4.644 ns at 79 endpoints (fourth pass +0.249 ns; seventh pass trial -0.029 ns at 1 endpoint) | `tile-signoff-r1`, `top-signoff-r1`, `top-signoff-4`, `top-signoff-7t` |
| Hold at the fast corner | 0 ns or more | tile +0.047 ns; top -0.441 ns at 10 endpoints (fourth pass +0.045 ns; seventh pass trial -0.155 ns at 5 endpoints) | `tile-signoff-r1`, `top-signoff-r1`, `top-signoff-4`, `top-signoff-7t` |
| Flat timing across both levels, both corners | 0 ns or more | release: FAIL, setup -3.525 ns at slow on the stall into `u_tile0`'s root clock gates and -4.670 ns on updates, hold -0.439 ns at fast on updates; fourth pass: pass, worst setup +0.731 ns (broadcast, slow), worst hold +0.179 ns (update, fast) | `check-flat` in the release run; on the fourth pass with its sign-off parasitics, commit `bc72b2a` |
| Span updates a cycle, sustained workload | 0.9 or more | 0.999 on RTL and 0.999 on the release's final netlist (45,054 span updates in 45,104 cycles) | bench `+test=workload`; `gatesim` in `top-signoff-r1` |
| Tile cells, synthesized | about 17,000 | 14,995 | tile synthesis |
| Top's own cells, synthesized | about 15,000 | 13,736 | top synthesis |
| Placed cells, four tiles and the top | about 83,000 | 102,609 (4 x 19,279 + 25,493, of which 1,083 antenna diodes), fill left out (fourth pass 101,265) | `make cell-breakdown` on the release's final databases |
| Tile utilization at its outline | 58% | 57.7% at the floorplan | tile floorplan, `check-targets` |
| Die | about 2,960 x 1,480 um; at most 4,379,500 um2 | 2,960.96 x 1,479.08 um (4.379 mm2) | top floorplan |
| Line and branch coverage | 90% | 100% and 100% at both levels | `make function`, `make function-tile`, `coverage` in both sign-off runs |
| Static IR drop | 1.8% in the top, 1.2% in the tile | tile 0.06%; top 0.35% (VDD) | `tile-signoff-r1`, `top-signoff-r1` |
| SRAM clock lead over the slice registers (R8) | 0.41 to 1.27 ns at slow, 0.30 to 1.58 ns at fast | release: 1.205 ns at slow, 0.493 ns at fast (inside); `check-targets` fails on the tiles' registers, 0.388 ns early at slow; fourth pass 0.881 ns at slow, 0.384 ns at fast | `check-targets` in the release run; on the fourth pass, commit `bc72b2a` |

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
