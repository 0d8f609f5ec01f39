Release 1.6: new base layers with shared tie cells, spare cells and a two-pass repair
======================================================================================

Release 1.6 is commit ``d21cecc``. It builds release 1.5's function (the
RTL and bench of main since ``95b52a9``) to GDS at both levels as new base
layers, so that the next fix can be made in metal alone. The tile shares its
tie cells and is smaller, both levels carry spare cells, the two sign-off
misses of the first build of this RTL (``top-main-15-r1``) are fixed where
they arose, and hold is repaired in both modes. The die, the pins and the
pass-through pin order are release 1.5's.

What changed
------------

- **Tile tie cells and outline.** The tile's 2,373 tied pins (mostly the
  ``RESET_B`` of flops without a reset) share tie cells by instance name at
  the floorplan (301 cells), before the outline is sized, and again by place
  after global placement (390 with the spares' pins). At 58% the tile is now
  655.20 x 714.42 um, against 672.96 x 737.10 um.
- **Antenna at the tile inputs.** The three nets of ``top-main-15-r1`` ended on
  tile inputs whose only load inside is a port buffer or a delay cell (gate
  area 0.11 to 0.18 um2). The top's antenna repair left a few such nets in
  every round, each time at another pin, because its reroutes made new long
  Metal3 branches. Every tile input except ``clk`` now has a diode
  (``sg13g2_antennanp``, 2.0 um2) on its own net beside its pin, ``clk`` gets
  one after the tree, and the abstract states it, so the top's wire to any
  tile pin is protected wherever it runs.
- **Slew at the SRAM inputs.** ``B_ADDR[6]`` of macro (0, 2) was driven by a
  ``sg13g2_o21ai_1`` whose own inputs were slow (1.1 ns), and the macro's
  Liberty, measured between 30% and 70%, sees 4/3 of a cell's 20% to 80%
  slew. The placement stage and the routed-top repair put a
  ``sg13g2_buf_4`` beside the driver of every SRAM input above 80% (placed) or
  90% (routed) of its 0.5952 ns limit.
- **Spare cells** after global placement at both levels (*Implementation*,
  *Spare cells*): 16 groups of ten in each tile, and 70 groups of six at the
  top, 63 chosen where they reach the most cells within 125 um and 7 more
  for repair buffers that the placement stage put farther away.
- **Pins.** The top places every pin from ``flow/gcr/pins.txt``, written from
  release 1.5's database, because a new placement moved 101 of them.
- **Hold in shift mode.** The placement's hold repair and the routed-top
  repair each run once with the functional and once with the shift
  constraints.
- **Routed-top repair** in two passes of three sessions (slow, functional
  hold, shift hold), each pass routing once (*Implementation*, *Repair on the
  routed top*), in place of four sessions that each routed the whole top.
- **Tile hold margin** 0.08 ns after the tree and after global routing (0.05
  before), and clock nets over the fanout limit split after the tree.
- **Routing reserve at the top.** Metal2 keeps 0.5 of its tracks in reserve
  instead of 0.65, and Metal4 and Metal5 0.1 instead of 0.15, in the clock
  and route stages.

Trials
------

The changes were reviewed before the first layout run (*Design review*,
*Review of the release 1.6 plan*). Builds of the flow in separate folders
found what the release run no longer has:

.. list-table::
   :header-rows: 1

   * - Trial
     - Found
     - Change
   * - tile, first build
     - 819 tie cells at a share span of 40 um; the tree builder's latency
       balancing crashed on a diode on the clock input; two ``edge_clk``
       branch buffers drove 16 buffers each (sign-off ``electrical``)
     - span 150 um with whole groups of eight; the clock diode after the
       tree; clock nets split after the tree
   * - routed-top repair on ``top-main-15-r1``'s routed database
     - ``DRT-1231`` on a pin beside a new cell; 273 nets made by an earlier
       session of the pass stayed unrouted
     - nets made again after the router starts; neighbours' nets rerouted
       only when the router stops
   * - top, first build with the smaller tile
     - three drivers up to 24% over the capacitance limit after the second
       pass, which had rerouted about 800 neighbours' nets; placed cells
       92,348 against 92,000
     - drivers sized at 85% of the limit; tile hold margin and spare count
       as above
   * - top, second build
     - 103 global-route overflow in five nets over the upper macro row; a
       repair buffer 230 um from every spare group
     - the routing reserve above; spare groups for such buffers
   * - top, third build
     - diodes added on the global routes before the repair's routing took a
       flop's ``SCD`` pin access (``DRT-1231``)
     - diodes only after the routing

Release run
-----------

``top-release-16-r1`` (with ``tile-release-16-r1``) is ``make signoff`` in a
fresh clone of ``c013d5e`` with an empty build folder, 2026-12-25 16:41 to
18:11 UTC (1 h 30 min), exit status 0. The clone was moved on to ``d21cecc``
while its top was in the repair stage (see below). Its lines:

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults
   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   check-flat: PASS at both corners with extracted parasitics and propagated clocks
   check-targets: PASS

``signoff/pending`` is empty. Every figure of both sign-off reports and every
line of the top's stage logs equals those of the trial builds
``tile-trial-16b`` and ``top-trial-16d`` of the same flow, from which
``runs/signoff.csv`` was recorded, so the record check compared the run with
itself. A few lines of ``check-targets``:

.. code-block:: text

   TARGET tile utilization 0.5791 in build/gcr_tile/results/2_floorplan.odb (target 0.58 +/- 0.01)
   TARGET outline 2960.96 x 1479.08 um, recorded 2960 x 1480 um (+0.96, -0.92), ratio 2.00
   TARGET routed top before repair, setup at the slow corner: -0.043 ns (at least -0.3 ns)
   TARGET routed top before repair, hold at the fast corner: -0.005 ns (at least -0.3 ns)
   TARGET clock cells: 2022 routed, 2022 final, 0 added, 0 moved or resized, 0 removed after routing
   TARGET top delay cells: 282 (at most 400)

The utilization line read the tile's floorplan database, where the outline
had just been sized at 58%. On the final tile the figure is 67.3%, which
misses the target (run record *Tile utilization on the final tile*).

.. image:: pictures/gcr-release-1.6.png
   :width: 900

.. image:: pictures/gcr_tile-release-1.6.png
   :width: 450

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``top-release-15-r1``)
     - Release 1.6
   * - setup at slow, tile / top
     - +0.267 / +0.655 ns
     - +0.180 / +0.614 ns
   * - hold at fast, tile (both modes) / top functional / top shift
     - +0.047 / +0.100 / +0.090 ns
     - +0.080 / +0.089 / +0.088 ns
   * - routed top before its repair, setup at slow / hold at fast
     - -0.158 / +0.008 ns (release 1.4)
     - -0.043 / -0.005 ns
   * - tile outline
     - 672.96 x 737.10 um
     - 655.20 x 714.42 um
   * - tie cells a tile
     - 2,373
     - 390
   * - placed cells, tile / top / four tiles and the top
     - 19,279 / 20,495 / 97,611
     - 17,865 / 20,022 / 91,482
   * - spare cells, tile / top
     - none
     - 160 in 16 groups / 420 in 70 groups
   * - power, workload, typical (tile alone)
     - 156.147 mW (26.9 mW)
     - 154.810 mW (26.5 mW)
   * - static IR drop, top / tile
     - 0.19% / 0.06%
     - 0.23% / 0.05%
   * - port skew, top / tile
     - 0.210 / 0.069 ns
     - 0.134 / 0.086 ns
   * - clock slew, top / tile
     - 66.3 / 60.4 ps
     - 67.4 / 46.6 ps
   * - top delay cells
     - 216 (release 1.4 with its ECO)
     - 282
   * - repair on the routed top
     - 2 h 08 min (release 1.4)
     - 18 min 44 s
   * - span updates a cycle on the final netlist
     - 0.999
     - 0.999

Stage run times
---------------

Each stage's start and end are in ``logs/times.txt`` of its level's build
folder (seconds, eight threads from the top's clock tree on, four before and
in the tile):

.. list-table::
   :header-rows: 1

   * - Tile stage
     - s
     - Top stage
     - s
   * - floorplan
     - 1
     - floorplan
     - 5
   * - placement
     - 30
     - global placement, spares, chains, tie cells
     - 63
   * - clock tree and repair
     - 27
     - placement and repair
     - 22
   * - global route and repair
     - 224
     - clock tree
     - 63
   * - detailed route
     - 782
     - clock routes
     - 72
   * - final database
     - 11
     - hold, functional and shift
     - 13 and 9
   * -
     -
     - route
     - 975
   * -
     -
     - repair pass 1: slow, fast, shift (routes)
     - 34, 35, 284
   * -
     -
     - repair pass 2: guard, hold, hold_shift (routes)
     - 37, 16, 718
   * -
     -
     - finish
     - 46

The repair on the routed top took 1,124 s in all (release 1.4: 2 h 08 min). Its
first pass changed 214, 306 and 22 nets in its three sessions and routed 531
nets without wires once. The second pass found the routed top at +0.639 ns
of setup at slow, with one pin over the capacitance limit and none over the
slew limit, and hold at +0.090 ns and +0.088 ns at fast, so only its guard
session repaired (25 nets) and its hold sessions changed nothing. Its routing
took three detailed-routing passes: one for the 25 nets and two rounds of
antenna diodes, the first pass having left 11 nets over the antenna limit.

What failed or went unchecked
-----------------------------

- **Detailed-routing passes at the top after its main route: four, against
  at most two.** The first repair pass routes once, and the second once for
  its guard session's 25 nets and twice more for antenna diodes. Three ways
  of placing the diodes were tried: on the global routes before the pass's
  routing (the router stopped with ``DRT-1231`` at a flop's ``SCD`` pin beside
  a diode), the same with the diodes legalized with the routed cells held
  (the same stop at another flop), and after the routing, as released. Each
  repair routing leaves a few new long nets over the antenna limit (11 after
  the first pass, 1 after the second's first diode round), and the second
  pass is needed for one capacitance pin that the first pass's hold repair
  leaves at slow. The miss stands in the README.
- **Spare cells at the top are 2.1% of its cells**, not about 1%. Reaching
  every cell of the top's own logic within 150 um over its bands takes 63
  groups, and 7 more cover repair buffers that the placement stage puts
  along long nets. The tile's are 0.9%.
- No metal-only ECO was tried on the spares. How one uses them is in
  *Implementation*, *Spare cells*, and its script comes with the first ECO.
  The base layers are this release's GDS at its commit; no comparison of
  base layers exists yet.
- The clone of the release run was moved from ``c013d5e`` to ``d21cecc`` while
  its top was in the repair stage, so that the top's ``record`` check read the
  rows recorded from ``top-trial-16d``. That commit changes no build input,
  and the tile's figures and the top's stage logs of the release run equal
  those of the trial builds.
- The tile's abstract states the input diodes' diffusion on the highest
  layer that the pin's inner net uses, as before. OpenROAD's antenna check,
  which sign-off runs, reads the diffusion whatever its layer.
- Releases 1.5 and 1.4 were not built again from their commits.
- Sign-off's ``faults`` check is not applicable (no fault is listed), and
  the mutants were drawn only by sign-off's default draw at both levels.
