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

The picture is release 1.6's routed top, drawn by
`scripts/floorplan_picture.py`: the four tiles along the north, the spine
with the two pass-through stages, and the two macro rows with the
accumulation slices and the resolve in the channel between them. The routed
metal is in `runs/pictures/gcr-release-1.6.png` and the tile's in
`runs/pictures/gcr_tile-release-1.6.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the testbench
and model in `doc/verification.rst`, the constraints and flow in
`doc/implementation.rst`, the project's own checks in `doc/own_checks.rst` and
the notes for chip integration, with the pass-through pin order, in
`doc/integration.rst`, release 1.5's ECO in `doc/eco.rst`, and the spare
cells of each level in `doc/spares_gcr.rst` and `doc/spares_gcr_tile.rst`.
Each run that decided something has a record in `runs/`, and `runs/runs.csv`
is the table of runs. `runs/signoff.csv` is written by `signoff run --record`
and holds release 1.6's sign-off figures of both levels.

## Status

**Release 1.6 (commit `d21cecc`) builds release 1.5's function as new base
layers. It passes sign-off at both levels, but its tile misses the
specification's 58% utilization (67.3% on the final tile), so it is not
signed off in full.** Its tiles share their tie cells (390 a tile, where
release 1.5 had 2,373) and are 655.20 x 714.42 um, both levels carry spare
cells for a metal-only ECO, every tile input carries a diode, and hold is
repaired in the shift mode too. The die, the pins and the pass-through pin
order are release 1.5's. One `make signoff` in a fresh clone with an empty
build folder (run `top-release-16-r1`, started at `c013d5e`, 2026-12-25
16:41 to 18:11 UTC, exit status 0) gave:

    SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults

with `check-xprop`, `check-scan` and `check-flat` passing. `check-targets`
holds the final tile to the utilization target. On a build of this release
from `6b6e96a` in a fresh clone (runs `tile-rebuild-16` and
`top-rebuild-16`, whose sign-off figures equal the release's) it ends with

    check-targets: OPEN, every miss is listed in signoff/pending: tile_utilization

`signoff/pending` lists the final tile's 67.3% under `check-targets`, and the
placed tile's 60.9% (against at most 59%) under `check-floorplan`, the floorplan
check that CI runs. The outline is sized at 58% from the cells at the
floorplan, and placement, the clock tree, hold cells and routed repair add
42,959 um2. Within the frozen area of 0.496 mm2 the tile can hold at most
286,355 um2 of cells at 59%, and the best trial at that outline, with a
leaner clock tree, reached 61.7% (`runs/tile-utilization.rst`).

The clone was moved on to `d21cecc` while its top was in the repair stage. That
commit adds only the top's rows of `runs/signoff.csv`, written by `signoff run
--record` from an earlier build of `c013d5e` in another folder
(`top-trial-16d`), so the top's `record` check had figures to compare; it
changes no input of any build stage. The commits after `d21cecc` change no
input of a layout stage either. They change documents, the reference model's
throughput figure and the workload's predicted rate, the own checks and
`signoff/pending`, so `make signoff` on main builds release
1.6's layout and judges it with the corrected checks.

Release 1.5 (commit `d2d1dab`) passed sign-off as it was. Its tile
(672.96 x 737.10 um) is at 64.9% by its recorded sign-off figures, which the
corrected check has not measured. CI runs the
RTL-level checks (lock, design, bench, coverage and mutants at both levels)
and the flow through global placement at both levels with the spares, the
shared tie cells, the early sign-off and the floorplan check.

## Releases

| Release | Commit | Record | Signed off |
|---|---|---|---|
| 1.6, new base layers: shared tie cells, smaller tiles, spare cells | `d21cecc` | `runs/release-1.6.rst` | `SIGNOFF PASS` at both levels (`tile-release-16-r1`, `top-release-16-r1`); tile utilization missed, 67.3% |
| 1.5, ECO 1 of 1.4: SLVERR, `ID` 0x47435202 | `d2d1dab` | `runs/eco1.rst`, `doc/eco.rst` | `SIGNOFF PASS` (`top-release-15-r1`); tile at 64.9% by its recorded figures |
| 1.4 | `77a558a` | `runs/release-1.4.rst` | `SIGNOFF PASS` (`tile-release-14-r3`, `top-release-14-r3`); tile at 64.9% by its recorded figures |
| 1.3 | `84a613e` | `runs/release-1.3.rst` | `SIGNOFF PASS`; tile at 64.9% by its recorded figures |
| 1.2 | `72e1bce` | `runs/gcr-route-10.rst` | no |
| 1.1 | `dfe5561` | `runs/gcr-route-9.rst` | no |
| 1.0 | `4cdd3f1` | `runs/release-1.0.rst` | no |

Release 1.6 builds with `git checkout d21cecc && make signoff` (about 1 h 30 min).
Release 1.5 builds with `git checkout d2d1dab && make signoff` (release 1.4's top, then the ECO, about 3 h).
Release 1.4 builds with `git checkout 77a558a && make signoff` (about 3 h 40 min).
Neither of the last two was built again after release 1.5.

The repository holds no tags. `git tag release-1.6 d21cecc`,
`git tag release-1.5 d2d1dab` and `git tag release-1.4 77a558a` make them in
a checkout.

## Targets of release 1.6

The figures are from `top-release-16-r1` and `tile-release-16-r1`, one
`make signoff` in a fresh clone (*Release run* in `runs/release-1.6.rst`),
unless a row names another run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off of both levels, one clean `make signoff` | exit 0, `SIGNOFF PASS` for `gcr_tile` and `gcr`, own checks PASS, no row in `signoff/pending` | **not met**: exit 0 and both `SIGNOFF PASS` (`top-release-16-r1`); `check-xprop`, `check-scan` and `check-flat` PASS; `check-targets` OPEN with the tile utilization listed in `signoff/pending` (`top-rebuild-16`) | both |
| Setup at slow (1.08 V, 125 C), 5% OCV | 0 ns or more at both levels; `check-flat` PASS | tile +0.180 ns; top +0.614 ns (shift +27.292 ns); `check-flat` PASS | both |
| Hold at fast, functional and shift | +0.05 ns or more at both levels in each mode | tile +0.080 / +0.080 ns; top +0.089 / +0.088 ns | both |
| Tie cells per tile | at most 500 | 390 (2,373 in release 1.5) | tile placement log |
| Tile utilization: final tile (`check-targets`), placed tile (floorplan check) | 58% within 1 point on the final tile, so at most 59% on the placed tile | **missed**: final 67.3% (308,023 um2 of cells in a core of 457,706 um2, tile 655.20 x 714.42 um); placed 60.9%; listed in `signoff/pending` | `tile-rebuild-16` |
| Placed cells, four tiles and the top, fill left out, spares counted | at most 92,000 (release 1.5: 97,611) | 91,482 (4 x 17,865 + 20,022) | sign-off's `placed_cells` |
| Spare cells | about 1% of each level's cells | tile 160 of 17,865 (0.9%) in 16 groups, every cell within 131 um; top 420 of 20,022 (2.1%) in 70 groups, every cell within 150 um | placement logs, `doc/spares_*.rst` |
| Top die, pins, pass-through pin order | as in release 1.5 | 2,960.96 x 1,479.08 um; every pin from release 1.5's table; the pin order tables equal release 1.5's | floorplan log, `make pin-order` |
| Span updates a cycle on the final netlist (`gatesim`, workload) | 0.9 or more | 0.999 | `gatesim` |
| Power, sustained workload, typical corner | at most 156.6 mW | 154.81 mW (tile alone 26.5 mW) | top sign-off |
| Static IR drop, port skew, clock slew | within the locked limits (1.8% top, 1.2% tile, 0.5 ns, 150 ps) | top 0.23%, 0.134 ns, 67.4 ps; tile 0.05%, 0.086 ns, 46.6 ps | both |
| Detailed-routing passes at the top after its main route | at most two | four: one in the first repair pass, one in the second and two rounds of antenna diodes after it | `eco_*` logs |
| CI on the final commit | green within its budget | passed at `621c0a0` in 14 min (local `.ci/run` in a clone where `signoff lock` compares the locked files, empty HOME); later commits change only the README | local `.ci/run` |

The stages' run times are in the release record. The routed top's repair
took 19 min (release 1.4: 2 h 08 min), and the routed top before it read
-0.043 ns of setup at slow (release 1.4: -0.158 ns).

## Open

- **Tile utilization: 67.3% on the final tile, against 58% within 1 point.**
  The outline is sized at 58% from the cells at the floorplan, before the
  spares, port buffers, diodes, clock tree, hold cells and repair buffers
  (42,959 um2 in all). At the largest outline within the frozen 0.496 mm2 the
  placed cells alone take 57.6%, and two trials of the tile there reached
  61.7% (a clock tree of `sg13g2_buf_4` every 200 um in place of
  `sg13g2_buf_8` every 100 um, setup +0.243 ns at sign-off) and 61.5% (with
  flat synthesis too, setup -0.147 ns). Neither was built into the top.
  Details in `runs/tile-utilization.rst`.
- **Detailed-routing passes after the top's main route: four, against at
  most two.** Each repair routing leaves a few nets over the antenna limit,
  and the diodes take a round of routing each. Three placements of the diodes
  were tried (before the routing on the global routes, the same legalized,
  after the routing); the first two stopped the router at a flop's `SCD` pin
  (`DRT-1231`). The repair still takes 19 min, against 2 h 08 min in release
  1.4. Details in `runs/release-1.6.rst`.
- Spare cells at the top are 2.1% of its cells, not about 1%, because
  reaching all of its logic within 150 um takes 70 groups of six.
- No metal-only ECO has been tried on the spares yet, and no comparison of
  base layers exists; the first ECO brings both.
- The release run's clone was moved from `c013d5e` to `d21cecc`, which adds
  only the top's recorded figures, during its repair stage.
- Mutant survivors that no test kills are listed with their reasoning in
  `doc/verification.rst` (*Coverage and mutants*).
- Releases 1.5 and 1.4 were not built again from their commits in this
  release's work.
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
| `make spare-tables` | spare cell tables of both levels in `doc/` from the routed databases |
| `make floorplan-picture` | `doc/floorplan.png` from the routed top |
| `make cell-breakdown` | instances of each level by kind, synthesized and final |

The build area is `build/`. Every stage writes a database and runs again only
when the content of its inputs changed. A stage's stamp also hashes its
inputs' paths, so a build folder that is moved or renamed is built again from
its first stage.
