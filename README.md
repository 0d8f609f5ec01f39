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

The picture is release 1.7's routed top (`top-trial-17a`), drawn by
`scripts/floorplan_picture.py`: the four tiles along the north, the spine
with the two pass-through stages, and the two macro rows with the
accumulation slices and the resolve in the channel between them. The routed
metal is in `runs/pictures/gcr-release-1.7.png` and the tile's, which is
release 1.6's, in `runs/pictures/gcr_tile-release-1.6.png`.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the testbench
and model in `doc/verification.rst`, the constraints and flow in
`doc/implementation.rst`, the project's own checks in `doc/own_checks.rst` and
the notes for chip integration, with the pass-through pin order, in
`doc/integration.rst`, release 1.5's ECO in `doc/eco.rst`, and the spare
cells of each level in `doc/spares_gcr.rst` and `doc/spares_gcr_tile.rst`.
Each run that decided something has a record in `runs/`, and `runs/runs.csv`
is the table of runs. `runs/signoff.csv` is written by `signoff run --record`
and holds the sign-off figures of both levels: release 1.7's top, recorded
from `top-trial-17a`'s build, and the tile's, which release 1.7's tile
equals.

## Status

**Release 1.7 (commit `967281b`) is release 1.6's design with an antenna
diode beside every pin at a macro's edge at the top. It passes sign-off at
both levels and the new own check `check-antenna`, which measures antenna
ratios on the top's GDS with the tiles' and SRAMs' own metal and gates. Its
tile still misses the specification's 58% utilization (67.3% on the final
tile), and the placed cells (92,756) exceed release 1.6's target of 92,000,
so it is not signed off in full.**

Sign-off's antenna check runs OpenROAD's `check_antennas`, which sees of a
tile or an SRAM only what its LEF states. On release 1.6's top, built again
from `cba62a2` (`top-rebuild-16-ant`), `check-antenna` found 39 nets over
the limit of 200 in the GDS, 33 over 220 (worst 1,401.0 on Metal3), most
at gates inside the tiles beside their north pins, where `check_antennas`
found none. The top now puts an
`sg13g2_antennanp` beside each tile input, each SRAM input that logic drives
and each top gate that a tile output drives (1,322 diodes), and its finish
stage fails if such a pin has none within 20 um. The tile's inputs, and its
figures, are release 1.6's. The die, the pins and the pass-through pin order
are release 1.5's.

One `make signoff` in a fresh clone of `967281b` with an empty build folder
(runs `tile-release-17-r1` and `top-release-17-r1`, 2026-12-26 18:36 to 20:28 UTC,
exit status 0) gave:

    SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults
    check-xprop: PASS on the RTL in rtl
    check-scan: PASS, 4 tile chains and 20 top chains shift their full length
    check-flat: PASS at both corners with extracted parasitics and propagated clocks
    check-targets: OPEN, every miss is listed in signoff/pending: tile_utilization
    check-antenna: PASS, no net over the antenna ratio

`signoff/pending` lists the final tile's 67.3% under `check-targets`, and the
placed tile's 60.9% (against at most 59%) under `check-floorplan`, the floorplan
check that CI runs. The tile's outline and the reasons for the miss are
release 1.6's (`runs/tile-utilization.rst`).

CI runs the RTL-level checks (lock, design, bench, coverage and mutants at
both levels), the self-test of `check-antenna`, and the flow through global
placement at both levels with the spares, the shared tie cells, the early
sign-off and the floorplan check.

## Releases

| Release | Commit | Record | Signed off |
|---|---|---|---|
| 1.7, antenna diodes at the macros' edges | `967281b` | `runs/release-1.7.rst` | `SIGNOFF PASS` at both levels and `check-antenna` PASS (`tile-release-17-r1`, `top-release-17-r1`); tile utilization missed, 67.3%; placed cells 92,756 |
| 1.6, new base layers: shared tie cells, smaller tiles, spare cells | `d21cecc` | `runs/release-1.6.rst` | `SIGNOFF PASS` at both levels (`tile-release-16-r1`, `top-release-16-r1`); tile utilization missed, 67.3%; `check-antenna` fails on its top built again (`top-rebuild-16-ant`) |
| 1.5, ECO 1 of 1.4: SLVERR, `ID` 0x47435202 | `d2d1dab` | `runs/eco1.rst`, `doc/eco.rst` | `SIGNOFF PASS` (`top-release-15-r1`); tile at 64.9% by its recorded figures |
| 1.4 | `77a558a` | `runs/release-1.4.rst` | `SIGNOFF PASS` (`tile-release-14-r3`, `top-release-14-r3`); tile at 64.9% by its recorded figures |
| 1.3 | `84a613e` | `runs/release-1.3.rst` | `SIGNOFF PASS`; tile at 64.9% by its recorded figures |
| 1.2 | `72e1bce` | `runs/gcr-route-10.rst` | no |
| 1.1 | `dfe5561` | `runs/gcr-route-9.rst` | no |
| 1.0 | `4cdd3f1` | `runs/release-1.0.rst` | no |

Release 1.7 builds with `git checkout 967281b && make signoff` (about 1 h 50 min).
Release 1.6 builds with `git checkout d21cecc && make signoff` (about 1 h 30 min).
Release 1.5 builds with `git checkout d2d1dab && make signoff` (release 1.4's top, then the ECO, about 3 h).
Release 1.4 builds with `git checkout 77a558a && make signoff` (about 3 h 40 min).
Neither of the last two was built again after release 1.5. Releases before
1.7 were not measured by `check-antenna`, except release 1.6's top built
again.

The repository holds no tags. `git tag release-1.7 967281b`, `git tag release-1.6 d21cecc`,
`git tag release-1.5 d2d1dab` and `git tag release-1.4 77a558a` make them in
a checkout.

## Targets of release 1.7

The figures are from `top-release-17-r1` and `tile-release-17-r1`, one
`make signoff` in a fresh clone (*Release run* in `runs/release-1.7.rst`),
unless a row names another run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off of both levels, one clean `make signoff` | exit 0, `SIGNOFF PASS` for `gcr_tile` and `gcr`, own checks PASS, no row in `signoff/pending` | **not met**: exit 0 and both `SIGNOFF PASS`; `check-xprop`, `check-scan`, `check-flat` and `check-antenna` PASS; `check-targets` OPEN with the tile utilization listed in `signoff/pending` | both |
| Antenna ratios in the GDS, with the macros' metal and gates (`check-antenna`) | no net over 220 against the limit of 200, no marker of another rule | PASS: no net over 200 (release 1.6 built again: 39 over 200, 33 over 220, `top-rebuild-16-ant`) | `top-release-17-r1` |
| Setup at slow (1.08 V, 125 C), 5% OCV | 0 ns or more at both levels; `check-flat` PASS | tile +0.180 ns; top +0.606 ns (shift +27.283 ns); `check-flat` PASS | both |
| Hold at fast, functional and shift | +0.05 ns or more at both levels in each mode | tile +0.080 / +0.080 ns; top +0.086 / +0.084 ns | both |
| Tie cells per tile | at most 500 | 390 (2,373 in release 1.5) | tile placement log |
| Tile utilization: final tile (`check-targets`), placed tile (floorplan check) | 58% within 1 point on the final tile, so at most 59% on the placed tile | **missed**: final 67.3% (308,023 um2 of cells in a core of 457,706 um2, tile 655.20 x 714.42 um); placed 60.9%; listed in `signoff/pending` | `tile-release-17-r1` |
| Placed cells, four tiles and the top, fill left out, spares counted | at most 92,000 (release 1.5: 97,611) | **missed**: 92,756 (4 x 17,865 + 21,296), of them 1,322 edge diodes (release 1.6: 91,482) | sign-off's `placed_cells` |
| Spare cells | about 1% of each level's cells | tile 160 of 17,865 (0.9%) in 16 groups, every cell within 131 um; top 420 of 21,296 (2.0%) in 70 groups, every cell within 150 um | placement logs, `doc/spares_*.rst` |
| Top die, pins, pass-through pin order | as in release 1.5 | 2,960.96 x 1,479.08 um; every pin from release 1.5's table; the pin order tables equal release 1.5's | floorplan log, `make pin-order` |
| Span updates a cycle on the final netlist (`gatesim`, workload) | 0.9 or more | 0.999 | `gatesim` |
| Power, sustained workload, typical corner | at most 156.6 mW | 154.81 mW (tile alone 26.5 mW) | top sign-off |
| Static IR drop, port skew, clock slew | within the locked limits (1.8% top, 1.2% tile, 0.5 ns, 150 ps) | top 0.20%, 0.154 ns, 70.3 ps; tile 0.05%, 0.086 ns, 46.6 ps | both |
| Detailed-routing passes at the top after its main route | at most two | two: one in the first repair pass, one round of antenna diodes in the second | `eco_*` logs |
| CI on the final commit | green within its budget | passed at `967281b` in 16 min (local `.ci/run` in a clone where `signoff lock` compares the locked files, empty HOME), with `check-antenna`'s self-test; later commits change documents, run records and `runs/signoff.csv` | local `.ci/run` |

The stages' run times are in the release record. The routed top's repair
took 14 min (release 1.6: 19 min), and the routed top before it read
+0.127 ns of setup at slow (release 1.6: -0.043 ns).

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
- **Placed cells: 92,756 for four tiles and the top, against at most
  92,000.** The top's 1,322 edge diodes are the difference from release 1.6
  (91,482). The tile's own diode beside each input (180 a tile), which the
  top's diode beside the same pin now also covers from the top's side, and
  the top's spares above 1% may carry more than they need; neither was
  changed in this release.
- `check-antenna` lets a ratio up to 220 stand against the limit of 200 (none
  is between the two in release 1.7), and reads only the top's GDS. CI runs
  only its self-test, since the deck takes 9 to 12 min on the top.
- Spare cells at the top are 2.0% of its cells, not about 1%, because
  reaching all of its logic within 150 um takes 70 groups of six.
- No metal-only ECO has been tried on the spares yet, and no comparison of
  base layers exists; the first ECO brings both.
- Release 1.6's release run's clone was moved from `c013d5e` to `d21cecc`,
  which adds only the top's recorded figures, during its repair stage.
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
