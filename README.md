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

The picture is release 1.4's routed top, whose placement release 1.5 keeps,
drawn by `scripts/floorplan_picture.py`: the four tiles along the north, the
spine with the two pass-through stages, and the two macro rows with the
accumulation slices and the resolve in the channel between them. The routed
metal is in `runs/pictures/gcr-release-1.4.png`, and release 1.5's changed
cells in `runs/pictures/gcr-eco1-regs.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the testbench
and model in `doc/verification.rst`, the constraints and flow in
`doc/implementation.rst`, the project's own checks in `doc/own_checks.rst` and
the notes for chip integration, with the pass-through pin order, in
`doc/integration.rst`, and release 1.5's ECO in `doc/eco.rst`. Each run that
decided something has a record in `runs/`, and `runs/runs.csv` is the table of runs. `runs/signoff.csv` is
written by `signoff run --record` and holds the last recorded sign-off figures
of each level: the tile's from release 1.3 (its build is unchanged since),
the top's from the trial `top-release-14-r2b` of the release 1.4 flow, and
release 1.5's ECO (`gcr_eco1`) from its trial `top-eco1-t2`.

## Status

**Release 1.5 (commit `d2d1dab`) is the signed-off release.** It is release
1.4 with one late change made as a scripted ECO on release 1.4's routed top:
an AXI4-Lite access to an unmapped address completes with SLVERR, and `ID`
reads 0x47435202. One `make signoff` of `d2d1dab` from an empty build folder
in a fresh clone (run `top-release-15-r1`, 2026-12-25 04:28 to 07:30 UTC,
exit status 0) rebuilt release 1.4, then the ECO and the views of both tops,
and gave:

    SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS gcr_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults

with `check-xprop`, `check-scan`, `check-flat` and `check-targets` passing on
both tops (`SIGNOFF PASS gcr` is release 1.4's top, rebuilt).

**Main holds release 1.5's function as RTL for the next base layers, not yet
built or signed off at this commit.** The ECO's RTL and testbench patches are
applied to `rtl/` and `tb/`, the bench has the runs `unmapped` and `status`,
and the ECO's own build (its patches, scripts and `signoff/gcr_eco1.toml`)
has left main, since its patches no longer apply. `make signoff` on main
builds both levels from this RTL and signs them off; it has not been run at
this commit. Run at `5e699ee` (same RTL and flow; run `top-main-15-r1`,
record `runs/main-rtl-15.rst`), it gave `SIGNOFF PASS gcr_tile` and
`SIGNOFF FAIL gcr` on two layout checks, antenna (three nets at tile inputs)
and electrical (one SRAM address pin's slew), with the own checks passing. CI runs the RTL-level checks: lock, design, bench, coverage and
mutants at both levels, and the flow through global placement. At commits
`95b52a9` (top) and `991a822` (tile) the eleven bench runs pass at both levels, coverage is 100% of
lines and branches at both, `check-xprop` passes, and the mutants check
passes at both levels with the default draw and with `--seed 2`, `3` and `4`
(counts and the listed survivors in `doc/verification.rst`, *Coverage and
mutants*).

## Releases

| Release | Commit | Record | Signed off |
|---|---|---|---|
| 1.5, ECO 1 of 1.4: SLVERR, `ID` 0x47435202 | `d2d1dab` | `runs/eco1.rst`, `doc/eco.rst` | yes, `top-release-15-r1` |
| 1.4 | `77a558a` | `runs/release-1.4.rst` | yes, `tile-release-14-r3`, `top-release-14-r3` |
| 1.3 | `84a613e` | `runs/release-1.3.rst` | yes |
| 1.2 | `72e1bce` | `runs/gcr-route-10.rst` | no |
| 1.1 | `dfe5561` | `runs/gcr-route-9.rst` | no |
| 1.0 | `4cdd3f1` | `runs/release-1.0.rst` | no |

Release 1.5 builds with `git checkout d2d1dab && make signoff` (release 1.4's top, then the ECO, about 3 h).
Release 1.4 builds with `git checkout 77a558a && make signoff` (about 3 h 40 min).

The repository holds no tags. `git tag release-1.5 d2d1dab` and
`git tag release-1.4 77a558a` make them in a checkout.

## Targets of release 1.5

The figures are from `top-release-15-r1` (the top, `gcr_eco1`) and
`tile-release-15-r1` (the tile), one `make signoff` of `d2d1dab`, unless a row
names another run. Release 1.4's own figures are in its record.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock at the slow corner (1.08 V, 125 C) with 5% OCV | 7.5 ns | tile +0.267 ns setup slack; top +0.655 ns (shift mode +26.989 ns) | both |
| Hold at the fast corner | 0 ns or more | tile +0.047 ns; top +0.100 ns functional, +0.090 ns shift; top +0.257 ns at slow, +0.166 ns at typical | both |
| Flat timing across both levels, both corners | 0 ns or more | pass | `check-flat` on the ECO's top |
| Span updates a cycle, sustained workload | 0.9 or more | 0.999 on RTL and on the final netlist | bench `+test=workload`, `gatesim` |
| Tile cells, synthesized | about 17,000 | 14,995 | tile synthesis |
| Top's own cells, synthesized | about 15,000 | 13,720 (the patched RTL) | `eco1-synth` |
| Placed cells, four tiles and the top | about 83,000 | 97,611 (4 x 19,279 + 20,495), fill left out | sign-off's `placed_cells` |
| Die | about 2,960 x 1,480 um; at most 4,379,500 um2 | 2,960.96 x 1,479.08 um (4.379 mm2) | top floorplan |
| Line and branch coverage | 90% | 100% and 100% at both levels | `coverage` in both sign-off runs |
| Static IR drop | 1.8% in the top, 1.2% in the tile | top 0.19%; tile 0.06% | both |
| Port skew | 0.5 ns | top 0.210 ns; tile 0.069 ns | both |
| Clock slew | 150 ps | top 66.3 ps; tile 60.4 ps (typical corner) | both |
| Power, sustained workload, typical corner | reported | 156.147 mW (tile alone 26.9 mW; the top's clock network 14.0 mW) | both |
| ECO: cells added, moved; nets routed again | at most 100, 0; at most 500 | 32, 0; 79 | `top-release-15-r1` |
| ECO stage, release 1.4's final top to GDS, 8 threads | one round, at most 45 min | 4 min 18 s, one detailed routing run | `check-targets` in `top-release-15-r1` |

## Open

- Main's RTL (release 1.5's function) is not signed off. Its first build
  through release 1.4's flow (`top-main-15-r1`) fails sign-off at the top on
  three antenna nets and one slew pin, not looked into yet. Both stand in
  `signoff/pending`, so that run reads SIGNOFF OPEN for them.
- Mutant survivors that no test kills are listed with their reasoning in
  `doc/verification.rst` (*Coverage and mutants*), for the default draw and
  the draws with `--seed 2`, `3` and `4` at both levels.
- Release 1.5's weaknesses are in its record (*What failed or went
  unchecked*): three hold delay cells up to 47 um from their logic, the frozen
  check not counting fill cells, and the ECO needing release 1.4's whole build
  before its 4 minutes.
- Release 1.4's routed top before its own ECO is at -0.158 ns of setup at
  slow, and its shift mode misses the +0.05 ns hold target (+0.026 ns); see
  its record (*What is open*).
- `check-targets`' reading of release 1.3's route database differs from that
  run's ECO log, and this has not been looked into.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. The flow also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with its `ihp-sg13g2` platform, the IHP
SG13G2 PDK (`$PDK_ROOT`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, ImageMagick (`magick`, for the floorplan picture)
and Python 3.11. Release 1.5's commit also needs GNU `patch`.

## Use

| Command | What it does |
|---|---|
| `make test` | CI: model, cases, bench with coverage and mutants at both levels, tile through placement, top through placement against the placed tile's views, early sign-off of both levels, floorplan check |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make function`, `make function-tile` | lock, design, bench, coverage and mutants of each level |
| `make gcr_tile` | tile to GDS, with LEF and Liberty views at three corners |
| `make gcr` | top to GDS, after the tile |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode) in `build/*/views/` |
| `make signoff` | both levels to GDS and their views, `signoff run` of the tile and the top, and the own checks |
| `make check-own` | the own checks on the built databases |
| `make pin-order` | pin order tables of every edge in `doc/` from the routed top |
| `make floorplan-picture` | `doc/floorplan.png` from the routed top |
| `make cell-breakdown` | instances of each level by kind, synthesized and final |

The build area is `build/`. Every stage writes a database and runs again only
when the content of its inputs changed. A stage's stamp also hashes its
inputs' paths, so a build folder that is moved or renamed is built again from
its first stage.
