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

**Latest: the eighth pass's clean run (flow of commit `a815a66`, record
`runs/gcr-route-8.rst`, runs `tile-signoff-8c` and `top-signoff-8c`).**
`gcr_tile` gives `SIGNOFF PASS` (setup +0.267 ns, hold +0.047 ns). `gcr` is
not signed off: its one failing item is the `clk` port skew at the slow
corner, 0.50036 ns against 0.5 ns, on one of 555 port registers
(`u_regs.stall_count[24]`, whose scan data comes from a scan input and which
the slow ECO step does not count as a port register). It stands as a row
in `signoff/pending`, and the run's verdict is `SIGNOFF OPEN gcr (not
signed off): 30 passed; open: clocks`. Setup (+0.573 ns at the slow
corner) and hold (+0.015 ns at the fast corner) pass in both modes at every
corner, no pin breaks the slew or capacitance limit, and DRC, LVS, antennas,
IR drop, gate-level simulation (`span_rate` 0.999) and `record` pass. The
build folder started empty, but the checkout moved three times during the
run (the record lists each move and why); it is not one uninterrupted
`make signoff` of one commit.

Release 1.0 (commit `4cdd3f1`, tag `release-1.0`, record
`runs/release-1.0.rst`) is not signed off: its top missed setup by 4.644 ns,
hold by 0.441 ns, 48 capacitance and 108 slew pins and the `clk` port skew
(0.850 ns). No later release has been made.

The ECO stages since the release (records `runs/gcr-route-7.rst` and
`runs/gcr-route-8.rst`) hold every routed instance while they legalize,
delay the clocks of early `clk` port registers and tiles on the routed
tree, read parasitics at sign-off's corner scaling, and run in four steps
(slow, fast, a slow-corner guard and a fast-corner hold step). The eighth
pass gave them an estimate for every net that they change (before, such
nets had none, and the guard step saw +0.291 ns where routing gave
-0.071 ns; now +0.603 ns against +0.575 ns), buffers slow drivers on
critical paths, and sizes up drivers near their capacitance limit.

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

- The `clk` port skew (0.50036 ns against 0.5 ns, above). The fix, counting
  registers fed from the scan inputs among the port registers that the slow
  ECO step delays, is not made and has not been run.
- One uninterrupted `make signoff` of one commit from an empty folder, and
  release 1.1 from it.
- `check-targets` fails on the eighth pass's clean run: the SRAM clock
  leads the slice registers by 1.314 ns at the slow corner, against the
  derived window of 0.41 to 1.27 ns (1.258 ns on the seventh pass's clean
  run); the cause was not analysed. `check-xprop`, `check-scan` and
  `check-flat` (worst hold +0.068 ns, worst setup +1.448 ns) pass on it.
- The clock stage balances on global routes, and the routed tree differs
  (register mean 2.83 ns there, 3.21 ns routed, pass-through registers up to
  0.85 ns early). The ECO corrects this with delay buffers rather than at
  its cause.
- New cells of the ECO land up to 382 um from where the repair put them in
  the channel between the macro rows; the ECO estimates their nets where
  they land and repairs again, but does not make room for them.
- The slow ECO step loses 0.32 ns between its repair and routing; the guard
  step makes it up.

## Targets and results

Each row gives the eighth pass's clean run (flow of commit `a815a66`, runs
`tile-signoff-8c` and `top-signoff-8c`, record `runs/gcr-route-8.rst`)
where it has the figure, and release 1.0 (`tile-signoff-r1`,
`top-signoff-r1`, record `runs/release-1.0.rst`) for comparison.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at the slow corner (1.08 V, 125 C) with 5% OCV | 7.5 ns | tile +0.267 ns setup slack; top +0.573 ns (release -4.644 ns at 79 endpoints) | `tile-signoff-8c`, `top-signoff-8c`, `top-signoff-r1` |
| Hold at the fast corner | 0 ns or more | tile +0.047 ns; top +0.015 ns (release -0.441 ns at 10 endpoints) | `tile-signoff-8c`, `top-signoff-8c`, `top-signoff-r1` |
| Flat timing across both levels, both corners | 0 ns or more | pass: worst setup +1.448 ns (stall, slow), worst hold +0.068 ns (update, fast); release: fail | `check-flat` in the eighth pass clean run; release run |
| Span updates a cycle, sustained workload | 0.9 or more | 0.999 on RTL and 0.999 on the release's final netlist (45,054 span updates in 45,104 cycles) | bench `+test=workload`; `gatesim` in `top-signoff-r1` |
| Tile cells, synthesized | about 17,000 | 14,995 | tile synthesis |
| Top's own cells, synthesized | about 15,000 | 13,736 | top synthesis |
| Placed cells, four tiles and the top | about 83,000 | 102,792 (4 x 19,279 + 25,676, of which 1,047 antenna diodes and 5,243 tie cells), fill left out | `make cell-breakdown` on the eighth pass clean run's final databases |
| Tile utilization at its outline | 58% | 57.7% at the floorplan | tile floorplan, `check-targets` |
| Die | about 2,960 x 1,480 um; at most 4,379,500 um2 | 2,960.96 x 1,479.08 um (4.379 mm2) | top floorplan |
| Line and branch coverage | 90% | 100% and 100% at both levels | `make function`, `make function-tile`, `coverage` in both sign-off runs |
| Static IR drop | 1.8% in the top, 1.2% in the tile | tile 0.06%; top 0.35% (VDD) | `tile-signoff-r1`, `top-signoff-r1` |
| SRAM clock lead over the slice registers (R8) | 0.41 to 1.27 ns at slow, 0.30 to 1.58 ns at fast | 1.314 ns at slow (outside, `check-targets` fails), 0.574 ns at fast; seventh pass clean run 1.258 ns and 0.534 ns (inside) | `check-targets` in the eighth pass clean run and on `top-signoff-7c` |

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
