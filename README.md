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

The picture is release 1.4's routed top, drawn by
`scripts/floorplan_picture.py`: the four tiles along the north, the spine with
the two pass-through stages, and the two macro rows with the accumulation
slices and the resolve in the channel between them. The routed metal is in
`runs/pictures/gcr-release-1.4.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the testbench
and model in `doc/verification.rst`, the constraints and flow in
`doc/implementation.rst`, the project's own checks in `doc/own_checks.rst` and
the notes for chip integration, with the pass-through pin order, in
`doc/integration.rst`, and release 1.5's ECO in `doc/eco.rst`. Each run that decided something has a record in
`runs/`, and `runs/runs.csv` is the table of runs. `runs/signoff.csv` is
written by `signoff run --record` and holds the last recorded sign-off figures
of each level: the tile's from release 1.3 (its build is unchanged since),
the top's from the trial `top-release-14-r2b` of the release 1.4 flow, and
the ECO's (`gcr_eco1`) from its trial `top-eco1-t2`.

## Status

**Release 1.5 (commit `d2d1dab`, tag `release-1.5`, record `runs/eco1.rst`,
run `top-release-15-r1`) is signed off at both levels, its ECO included.** It
is release 1.4 with one late change, made as a scripted ECO on release 1.4's
routed top (`eco/`, `flow/eco1.mk`, `signoff/gcr_eco1.toml`, description
`doc/eco.rst`): an AXI4-Lite access to an unmapped address completes with
SLVERR, and `ID` reads 0x47435202. It is one `make signoff` from an empty
build folder in a fresh clone, start to end (2026-12-25 04:28 to 07:30 UTC,
exit status 0), which rebuilt release 1.4, then the ECO and the views of both
tops, and the checkout did not move during it. Its lines:

    SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS gcr_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults
    check-xprop: PASS on the RTL in rtl
    check-scan: PASS, 4 tile chains and 20 top chains shift their full length
    check-flat: PASS at both corners with extracted parasitics and propagated clocks
    check-targets: PASS
    check-xprop: PASS on the RTL in build/gcr_eco1/src/rtl
    check-scan: PASS, 4 tile chains and 20 top chains shift their full length
    check-flat: PASS at both corners with extracted parasitics and propagated clocks
    TARGET ECO stage: 258 s (4 min), at most 45 min; 1 detailed routing runs, one allowed
    check-targets: PASS

The first four own checks are on release 1.4's top, the last on the ECO's.
`SIGNOFF PASS gcr` is release 1.4's top, rebuilt with the same figures as in
its own release run.

| ECO target | Release 1.4 | Release 1.5 | Target |
|---|---|---|---|
| verdict | PASS | `gcr_tile`, `gcr` and `gcr_eco1` PASS, the own checks PASS on both tops, one clean `make signoff` | PASS |
| `frozen`, `cells_moved` | | PASS, 0 | PASS, 0 |
| `cells_added` / `cells_removed` / `cells_resized` | | 32 / 2 / 0 | at most 100 added |
| `nets_rerouted` | | 79 | at most 500 |
| `equiv` and `rtl` against the patched RTL | | PASS, no undecided point | proved |
| setup at slow, func / shift | +0.655 / +27.125 ns | +0.655 / +26.989 ns | 0 ns or more |
| hold at fast, func / shift | +0.097 / +0.026 ns | +0.100 / +0.090 ns | no worse than release 1.4 |
| workload `span_rate`, ECO's netlist | 0.999 | 0.999 | at least 0.9 |
| power, workload, typical | 156.1 mW | 156.147 mW | at most 156.6 mW |
| ECO stage, release 1.4's final database to GDS, 8 threads | | 4 min 18 s, one detailed routing run | one round, at most 45 min |

The figures are from `top-release-15-r1` and equal those of the trial
`top-eco1-t2`. The ECO's route step repairs hold with the shift constraints,
so the shift mode's hold at fast, +0.026 ns in release 1.4 against the target
of +0.05 ns, is +0.090 ns in release 1.5; release 1.4 itself keeps its miss.
The ECO's 32 cells are one scan flip-flop (the fabric scan chain 19 grows from
81 to 82), ten gates, two output buffers and 19 hold delay cells; the other
figures of the top (port skew, clock slew, IR drop, clock arrival) are
release 1.4's within 0.002 ns or 0.01%.

Open in release 1.5:

- The mutants check draws its mutants at random and put none on the new
  lines in the release run's draw. With `--seed 2` it drew one, which the new
  `unmapped` run caught; with `--seed 3` it left survivor 109
  (`rtl/gcr_bin_buffer.sv:52`, `stall_q` stuck at 0), a release 1.4 line
  not looked into yet (`doc/verification.rst`).
- The ECO stage reads release 1.4's final top, so it needs release 1.4's whole
  build (about 2 h 25 min of the 3 h 2 min release run) before its 4 minutes.

**Release 1.4 (commit `77a558a`, tag `release-1.4`, record
`runs/release-1.4.rst`, runs `tile-release-14-r3` and `top-release-14-r3`)
is signed off at both levels and stays so.** It is one `make signoff` from an empty build
folder, start to end (2026-12-24 23:14 to 2026-12-25 02:54 UTC), with the views, and the
checkout did not move during it. Its lines:

    SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults
    check-xprop: PASS on the RTL in rtl
    check-scan: PASS, 4 tile chains and 20 top chains shift their full length
    check-flat: PASS at both corners with extracted parasitics and propagated clocks
    check-targets: PASS

`signoff/pending` is empty. Release 1.4 stays buildable as it was: the ECO
changes none of its files under `rtl/`, `tb/`, `tests/cases/`, `constraints/`
and `flow/`, and `make gcr` rebuilds its final top. Release 1.3 (commit `84a613e`, tag
`release-1.3`, record `runs/release-1.3.rst`) was the signed-off release
before it; the function, the RTL, the tile's layout, the outline and the
pass-through pins are the same. Release 1.4 takes out the causes that made
release 1.3's top close only through its ECO:

| Figure | Release 1.3 | Release 1.4 | Target |
|---|---|---|---|
| verdict, both levels and the four own checks | PASS | PASS, one clean `make signoff` | PASS |
| workload `span_rate` on the final netlist | 0.999 | 0.999 | at least 0.9 |
| registers' mean `clk` arrival at slow | 3.432 ns | 2.156 ns | at most 2.5 ns |
| hold at the fast corner, top | +0.027 ns | +0.097 ns in the functional mode; +0.026 ns in the shift mode (missed, see below) | at least +0.05 ns |
| routed top before the ECO, setup at slow / hold at fast | -2.286 / -0.991 ns | -0.158 / +0.008 ns | -0.3 ns or better each |
| clock cells that the ECO adds or moves | 144 added, 29 chains reordered | none (1,971 before and after; 29 of 1,972 clock nets routed again) | none |
| top delay cells | 1,658 | 197 | at most 400 |
| top placed cells without fill | 25,683 | 20,465 | fewer |
| top clock network power (`clock_power_mw`) | 21.7 mW | 14.0 mW | at most 17.5 mW |
| power, workload, typical corner | 164.0 mW | 156.1 mW | at most 160.0 mW |
| top antenna diodes | 1,044 by rule | 503, where the router found a violation | only where the router reports one |

The sign-off figures are from `top-release-14-r3`, the routed-before-ECO
figures, clock cells and delay cells from `check-targets` in the same run,
and release 1.3's from its record. The top's 20,465 cells are 9,473
synthesized logic cells, 3,195 flip-flops, 675 clock gates, 1,296 clock tree
buffers, 2,827 repair buffers, 680 pass-through repeaters, 197 delay cells,
503 antenna diodes and 1,619 tie cells (`make cell-breakdown` on the release
build, macros left out).

Open (weaknesses and one missed target, none of them a sign-off miss):

- Hold at the fast corner is +0.097 ns in the functional mode, but +0.026 ns
  in the shift mode, at the `s_axil_rdata[11]` output (release 1.3: +0.027 ns
  over both modes). The target of +0.05 ns is met only in the functional
  mode, and the project's goal in `signoff/gcr.toml` names only that mode. The
  cause: the fabric clock gate is balanced to the `clk` mean on global routes,
  and routed it comes 0.14 ns early at fast (0.17 ns at slow); in the shift
  mode the fabric registers' ports are timed against `clk`. The flow's hold
  repair does not load the shift mode's port constraints, so it does not see
  this path. Two attempts were made on this target (`79be372`, `b2cc5e9`).
  Release 1.5's ECO repairs hold with the shift constraints and reaches
  +0.090 ns there (`top-release-15-r1`).
- The routed top before the ECO is at -0.158 ns of setup at slow on the slow
  extraction: the route stage repairs on its nominal extraction, where the
  same synchronous reset path has +0.399 ns, and leaves two `sg13g2_buf_1`
  repair buffers on 0.26 and 0.17 pF. The ECO's slow step resizes them.
- The ECO still takes most of the run (2 h 8 min of the release run's
  3 h 40 min), since each of its four steps routes the changed nets again with
  the router's first passes over the whole top.
- The registers' `clk` arrivals at slow spread over 0.463 ns (1.941 to
  2.404 ns; release 1.3: 1.709 ns).
- The mutants check notes survivor 91 (`rtl/gcr_bin_buffer.sv:154`), listed
  with its reasoning in `doc/verification.rst`.

Release 1.3 (commit `84a613e`, record `runs/release-1.3.rst`), release 1.2
(commit `72e1bce`, record `runs/gcr-route-10.rst`), release 1.1
(commit `dfe5561`, record `runs/gcr-route-9.rst`) and release 1.0 (commit
`4cdd3f1`, record `runs/release-1.0.rst`) are earlier releases; 1.3 was
signed off, the others were not. The records of the passes in between are
`runs/gcr-route-5.rst` to `runs/gcr-route-8.rst`.

## Targets and results

Each row gives release 1.4 (commit `77a558a`, runs `tile-release-14-r3` and
`top-release-14-r3` and the own checks of the same `make signoff`, record
`runs/release-1.4.rst`). Release 1.5 has the same figures but for the rows of
its ECO table above and the top's placed cells (20,495).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at the slow corner (1.08 V, 125 C) with 5% OCV | 7.5 ns | tile +0.267 ns setup slack; top +0.655 ns | `tile-release-14-r3`, `top-release-14-r3` |
| Hold at the fast corner | 0 ns or more | tile +0.047 ns; top +0.026 ns (shift mode, `s_axil_rdata[11]` output; +0.097 ns in the functional mode), +0.233 ns at slow, +0.123 ns at typical | `tile-release-14-r3`, `top-release-14-r3` |
| Flat timing across both levels, both corners | 0 ns or more | pass | `check-flat` in the release 1.4 run |
| Span updates a cycle, sustained workload | 0.9 or more | 0.999 on RTL and on the final netlist (45,054 updates in 45,104 cycles) | bench `+test=workload`; `gatesim` in `top-release-14-r3` |
| Tile cells, synthesized | about 17,000 | 14,995 | tile synthesis |
| Top's own cells, synthesized | about 15,000 | 13,736 | top synthesis |
| Placed cells, four tiles and the top | about 83,000 | 97,581 (4 x 19,279 + 20,465, of which 503 antenna diodes and 1,619 tie cells in the top), fill left out | `scripts/cell_breakdown.tcl` on release 1.4, sign-off's `placed_cells` |
| Tile utilization at its outline | 58% | 57.7% at the floorplan | tile floorplan, `check-targets` |
| Die | about 2,960 x 1,480 um; at most 4,379,500 um2 | 2,960.96 x 1,479.08 um (4.379 mm2) | top floorplan |
| Line and branch coverage | 90% | 100% and 100% at both levels | `make function`, `make function-tile`, `coverage` in both sign-off runs |
| Static IR drop | 1.8% in the top, 1.2% in the tile | top 0.19% (`VDD`), 0.19% (`VSS`); tile 0.06% | `top-release-14-r3`, `tile-release-14-r3` |
| `clk` port skew | 0.5 ns | 0.188 ns at slow, 0.156 ns at typical, 0.132 ns at fast (release 1.3 0.372 ns) | `top-release-14-r3` |
| `fabric_clk` port skew | 0.5 ns | 0.044 ns at slow | `top-release-14-r3` |
| Clock slew | 150 ps | 66.3 ps (typical corner) | `top-release-14-r3` |
| SRAM clock lead over the slice registers (R8) | 0.41 to 1.27 ns at slow, 0.30 to 1.58 ns at fast | 1.004 ns at slow, 0.458 ns at fast | `check-targets` in the release 1.4 run |
| Tiles' registers against the top's (final, extracted) | within 0.150 ns at slow | -0.010 ns | `check-targets` in the release 1.4 run |
| Power, sustained workload, typical corner | reported | 156.1 mW (tile alone 26.9 mW; the top's clock network 14.0 mW) | `top-release-14-r3`, `tile-release-14-r3` |


## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. The flow also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with its `ihp-sg13g2` platform, the IHP
SG13G2 PDK (`$PDK_ROOT`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, ImageMagick (`magick`, for the floorplan picture),
GNU `patch` (for the ECO's sources) and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `make test` | CI: model, cases, bench with coverage and mutants at both levels, ECO 1's patched bench (`make eco1-bench`), tile through placement, top through placement against the placed tile's views, early sign-off of both levels, floorplan check |
| `make gcr_tile` | tile to GDS, with LEF and Liberty views at three corners |
| `make gcr` | top to GDS, after the tile |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode) in `build/*/views/` |
| `make signoff` | both levels to GDS and their views, release 1.4's ECO 1 (release 1.5) and its views, `signoff run` of the tile, the top and the ECO, and the own checks on both tops |
| `make check-own` | the own checks on the built databases |
| `make eco1-bench` | the patched RTL and testbench of ECO 1 in `build/gcr_eco1/src`, and `signoff run --only lock,design,bench` on `signoff/gcr_eco1.toml` (also in CI) |
| `make eco1 views-eco1 eco1-synth` | ECO 1 on release 1.4's final top to GDS, its views in `build/gcr_eco1/views/`, and the patched RTL resynthesized for `equiv` |
| `make check-own-eco1` | the own checks on the ECO's top, with the ECO stage's run time |
| `make pin-order` | pin order tables of every edge in `doc/` from the routed top |
| `make floorplan-picture` | `doc/floorplan.png` from the routed top |
| `make cell-breakdown` | instances of each level by kind, synthesized and final |

The build area is `build/`. Every stage writes a database and runs again only
when the content of its inputs changed. A stage's stamp also hashes its
inputs' paths, so a build folder that is moved or renamed is built again from
its first stage.
