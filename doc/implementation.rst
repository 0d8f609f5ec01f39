Implementation
==============

Constraints
-----------

Each level has one SDC file per mode, and both modes of a level source a common
file with the derates, drivers, loads and port budgets. Sign-off reads the same
files as the flow, from the project root, so the ``source`` lines inside them
use paths relative to the root.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Holds
   * - ``constraints/gcr_func.sdc``
     - ``gcr``
     - ``clk`` at 7.5 ns, ``fabric_clk``, ``scan_en`` low
   * - ``constraints/gcr_shift.sdc``
     - ``gcr``
     - ``clk`` at 40 ns, ``scan_en`` high
   * - ``constraints/gcr_common.sdc``
     - ``gcr``
     - derates, fanout limit, drivers, loads, port budgets
   * - ``constraints/gcr_tile_func.sdc``
     - ``gcr_tile``
     - ``clk`` at 7.5 ns, ``scan_en`` low
   * - ``constraints/gcr_tile_shift.sdc``
     - ``gcr_tile``
     - ``clk`` at 40 ns, ``scan_en`` high
   * - ``constraints/gcr_tile_common.sdc``
     - ``gcr_tile``
     - derates, fanout limit, drivers, loads, port budgets

Clocks
~~~~~~

``clk`` is created on its port. Setup uncertainty is 3% of the period (0.225 ns
in ``func``, 1.2 ns in ``shift``) and hold uncertainty 0.05 ns. In ``func`` the
top also has ``fabric_clk``, a generated clock on the output pin of the clock
gate in ``u_clocks``. The SDC finds that gate as the one ``sg13g2_slgcp_1``
under ``u_clocks``, because its instance name differs between a flat netlist
(``u_clocks.u_fabric_gate.u_gate``) and a hierarchical one, and it stops with an
error if it does not find exactly one. The gate passes every second ``clk``
pulse, so the clock is made with ``-edges {1 2 5}``: 15 ns, high for 3.75 ns. Its
setup uncertainty is 0.45 ns.

In ``shift`` the top defines no ``fabric_clk``. ``scan_en`` holds the fabric gate
open with every other gate, so the fabric registers shift on ``clk``, and the
AXI4-Lite ports are timed against ``clk`` in that mode.

Every corner gets derates of 0.95 early and 1.05 late on cells and nets, and
``set_max_fanout 8`` restates the kit's Liberty fanout limit in the SDC.

Modes and the scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~

``func`` holds ``scan_en`` at 0 and ``shift`` at 1 by case analysis. These and
the generated clock are the only exceptions. There is no false path, multicycle
path or clock group at either level.

A flow session can set the Tcl variable ``scan_en_free`` before it reads the
``func`` file, and the case analysis is then left out. Hold repair needs this,
because with ``scan_en`` free the shift paths (Q to the next flop's ``SCD``) are
timed too. The tile's placement stage does not set it. It lifts the case
analysis only for ``buffer_ports`` and ``repair_design``, which leave a constant
input alone, and times setup with ``scan_en`` at 0. Timed free at 7.5 ns, the
path from the ``scan_en`` pin into 2,400 scan enable pins misses by about 1 ns,
although it only ever switches in shift mode at 40 ns.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers
(``at_mean_arrival`` from sign-off's SDC procedures), so the same lines serve before
and after the clock tree. Hold budgets are 0 ns throughout.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``gcr``
     - ``seg_*``
     - ``clk``
     - 2.7
     - 2.7
   * - ``gcr``
     - ``cov_*``
     - ``clk``
     - 3.0
     - 3.0
   * - ``gcr``
     - ``s_axil_*``
     - ``fabric_clk`` (``clk`` in ``shift``)
     - 7.5
     - 7.5
   * - ``gcr``
     - ``fb_*``
     - ``clk``
     - 3.4
     - 3.4
   * - ``gcr``
     - ``fabric_phase``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 3.5
     - 3.5
   * - ``gcr_tile``
     - ``job_*``
     - ``clk``
     - 3.5
     -
   * - ``gcr_tile``
     - ``stall``
     - ``clk``
     - 3.0
     -
   * - ``gcr_tile``
     - ``upd_*``
     - ``clk``
     -
     - 5.0
   * - ``gcr_tile``
     - ``rst_n``, ``row_index``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 3.5
     - 3.5

The specification leaves the budgets of ``fabric_phase``, ``rst_n`` and the scan
ports to us. Each of them lands on a single register near the north edge
(``phase_q``, the reset register, the first flop of a chain) or leaves from the
last flop of a chain, so the inside needs little of the cycle. We give the
outside 3.5 ns of the 7.5 ns period, which leaves 4.0 ns for the wire to the
register. The same budgets apply in ``shift``, where they are easily met.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input, clocks included, is driven by ``sg13g2_buf_4``. Every port carries
a load of 10 fF. We assume that the block on the other side registers or buffers
each signal within about 35 um of our pin, so the load is one ``sg13g2_buf_4``
input (3.5 fF) and 35 um of wire at 0.17 fF/um, rounded up.

``write_timing_model`` counts the clock port's driving cell into every arc. A
session that writes a timing view sets the Tcl variable ``timing_model`` first,
and the clock is then left without a driving cell.

Tile flow
---------

The tile is synthesized by OpenROAD-flow-scripts and then placed by our own
OpenROAD stages, each a plain script that reads the previous database and writes
its own. Everything is built under ``build/gcr_tile/``, with four threads. Every
stage depends on a stamp that ``flow/common/stamp.sh`` rewrites only when the
content of the stage's inputs changes, so touching a file rebuilds nothing.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
   * - ``platform``
     - ``flow/common/make_platform.sh``
     - ``build/platform/ihp-sg13g2/``
   * - ``gcr_tile-synth``
     - ORFS ``synth`` with ``flow/gcr_tile/config.mk``
     - ``results/1_synth.v``
   * - ``gcr_tile-floorplan``
     - ``flow/gcr_tile/floorplan.tcl``
     - ``results/2_floorplan.odb``
   * - ``gcr_tile-place``
     - ``flow/gcr_tile/place.tcl``, ``scan_chains.tcl``
     - ``results/3_place.odb``
   * - ``gcr_tile-abstract``
     - ``flow/common/write_views.tcl``, rules in ``flow/views.mk``
     - ``abstract/gcr_tile.lef``, ``gcr_tile_{slow,typ,fast}.lib``

``make gcr_tile`` runs all of them.

Platform
~~~~~~~~

Both levels use a run-time copy of the ORFS ``ihp-sg13g2`` platform in
``build/platform/``, which ``make platform`` builds from the installed one and
the PDK. The copy differs from the original as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Reason
   * - ``make_tracks.tcl``
     - 0.48 um in x and 0.42 um in y on Metal1 to Metal5
     - the stock tracks miss the cells' pin grid
   * - ``fastroute.tcl``
     - Metal2 at 0.65, Metal3 at 0.5 (0.15 when Metal4 is the top layer),
       the rest at 0.15
     - less crowding on Metal2, where the detailed router spends its time
   * - ``DONT_USE_CELLS``
     - ``sg13g2_slgcp_1`` removed
     - every clock gate of the RTL is one, and the flow keeps them with
       ``dont_touch``
   * - ``FILL_CELLS``
     - ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only
     - decap cells go in before detailed routing
   * - ``lef``, ``lib``, ``gds``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` added
     - ``SRAM_LEF``, ``SRAM_GDS`` and ``SRAM_SLOW_LIB``, ``SRAM_FAST_LIB``,
       ``SRAM_TYP_LIB`` in its ``config.mk``

The SRAM has no fast view at -40 C, so its ``fast_1p32V_m55C`` view is paired with
the cells' ``fast_1p32V_m40C`` view. ``flow/common/views.tcl`` reads the kit
views for our own stages. It defines the corners ``slow`` and ``fast`` unless the
script sets ``corners`` first, and takes macro views from ``macro_lefs`` and
``macro_libs``.

Synthesis
~~~~~~~~~

Synthesis reads ``rtl/gcr_clock_gate.sv`` and ``rtl/gcr_tile*.sv`` with the slang
frontend. ``ABC_AREA`` is set, because ABC's default script gives larger and
slower logic here. With the current RTL and the same stages after it, the default
script gave 258,570 um2 at synthesis and a placed WNS of -1.101 ns (TNS
-7.674 ns), against 236,458 um2 and +0.186 ns with ``ABC_AREA``.
``SYNTH_HIERARCHICAL`` is set so that path reports keep the module names. ORFS keeps its results in ``build/gcr_tile/results``, and the
netlist is copied to ``results/1_synth.v`` for sign-off.

Floorplan
~~~~~~~~~

The floorplan stage strips the buffers that ABC left, swaps every flop for its
scan twin with ``scan_replace`` (it must run before the power grid exists on this
kit), and ties the pins that need it. The kit has no flop without a reset pin,
so every flop without a reset has a tied ``RESET_B``, 2,373 tied pins in all.
Tied pins of one kind share a tie cell, up to the kit's fanout of 8, in the
order of their instance names, so that the bits of one register share. That
leaves 301 tie cells where one a pin took 2,373 (17,208 um2).

The outline is then sized from the cell area at that point, at 58% utilization
and in the plan's 711 x 776 shape. With the current RTL the cells cover
265,064 um2, so the core needs 457,007 um2. Its width is
sqrt(457,007 x 711 / 776) = 647.1 um, rounded up to 1,349 sites (647.52 um), and
its height 457,007 / 647.52 = 705.8 um, rounded up to 187 rows (706.86 um). The
die adds 3.84 um (eight tracks) at the sides and 3.78 um (nine tracks) at the top
and bottom, so it is 655.20 x 714.42 um. The tracks start at the die's corner, so
these margins keep them on the cells' grid. Spare cells, placed later, are left
out of the sizing, as are the port and repair buffers, the clock tree and the
hold cells, so the final tile is fuller than 58% (the README gives its figure).

All pins are on Metal2. The north edge holds, from west to east, ``scan_in[0]``,
``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``, ``scan_en``, ``rst_n``,
``row_index``, the job bus in the order of the interface document with ``clk`` at
its middle, and the scan ports of chains 2 and 3. These 184 pins are spread over
the middle 80% of the edge, which gives a pitch of six tracks (2.88 um). The
south edge holds ``stall`` and the update bus (46 pins) at 0.96 um, packed at the
east end and ending 20 um from the corner, so that the top can take the bus down
a macro gap. A copy placed mirrored has them at its west end.

The power grid has Metal1 rails on every row and Metal4 straps, 2.2 um wide with
2.0 um between VDD and VSS, every 50.4 um (105 Metal4 tracks). The straps run the full height of the die and are the tile's supply
pins. A pair takes 6.4 um of every 50.4 um, about 13% of the Metal4 tracks. The
top joins the straps with its own Metal5 straps.

The clock gates get ``dont_touch`` last, because ``global_connect`` skips
``dont_touch`` instances and would leave them unpowered.

Placement
~~~~~~~~~

Global placement is timing-driven at a target density of 0.66. Spare cells
follow (see Spare cells below): a group for each 1,000 cells, 16 groups in a
grid of 4 x 4 over the core. The scan chains are stitched next by
``scan_chains.tcl``, which leaves the spare flops out. The flops are sorted by x and cut into
four strips of equal count, chain k taking the k-th strip from the west. Each
chain runs south through the west half of its strip and back north through the
east half, row by row with the direction turning at every row, so it starts and
ends near its ports on the north edge. The first flop's ``SCD`` takes
``scan_in[k]``, and the last flop's ``Q`` drives ``scan_out[k]`` in place of the
tie cell that the RTL put there.

The tie cells are then shared again by place. Every tie cell is removed,
and the tied pins of each kind are split along their longer extent, with
whole groups of eight on one side, until a group has at most eight pins within
150 um (half perimeter). Each group gets one tie cell at its centre. Within
40 um, as the top first had it, the tile kept 819 tie cells, because groups of
four or five flops fill such a box. A tie net is no timing path.

``buffer_ports`` and ``repair_design`` then run with ``scan_en`` freed, as
described under Constraints, and the clock gates lose their ``dont_touch`` for
that step, because ``repair_design`` stops (RSZ-3006) on a net that has a
``dont_touch`` load. Every input except ``clk`` then gets a diode (``sg13g2_antennanp``)
on its own net, beside its pin, whose other load is the port buffer. The
top's routes to the tile pins otherwise took a new long Metal3 branch in each
antenna repair round, and three were left above the limit in the first build
of release 1.5's RTL (ratios up to 1,087 against 200). The diode's 2.0 um2 of
diffusion protects whatever the top routes to the pin, and the abstract states
it. ``repair_timing`` follows with a setup margin of 0.3 ns, and
``detailed_placement`` legalizes. The spares are then fixed in place, and the
stage stops if a cell lies farther than 200 um from a spare group. The stage reports setup at the slow corner with
ideal clocks, placement parasitics, derates and uncertainty.

Timing-driven placement matters for this tile. With the current RTL, plain
global placement gave a WNS of -2.231 ns (TNS -175.811 ns) after
``repair_design``, timing-driven placement -0.069 ns (TNS -0.084 ns), and
``repair_timing`` then brought it to +0.186 ns.

Clock tree
~~~~~~~~~~

The tree is built with leaf clusters of at most 8 sinks within 50 um and a
buffer every 100 um on the trunk (``sg13g2_buf_2`` to ``buf_8``), because the
kit's fanout limit of 8 binds clock nets too. The 20 clock gates become
internal nodes with subtrees of their own. The tree builder reconnects their
clock pins, so their ``dont_touch`` is lifted for that step only. The SDC is
then read again with ``clock_tree_built`` set, so that every port budget
counts from the registers' mean arrival. Two rebuffer cells left by the
placement repair are removed first, and setup and hold are repaired after the
tree, hold with ``scan_en`` free so that the shift paths get their buffers too.
The hold margin is 0.08 ns here and after global routing. At 0.05 ns the tile
of release 1.5 came out at +0.047 ns at sign-off's fast corner, and a trial
at 0.1 ns came out at +0.091 ns with 367 delay cells, where 0.05 ns took 153.

The 20 clock gates are kept as they are, one for each stage's registers, and
not cloned. Each drives 20 to 173 registers through a subtree of its own, and
the stage reports every gate's enable slack at the slow corner. On the first
build of this release the smallest was +0.599 ns (``root_stage[0]``), with the
tile's setup at +0.146 ns after the tree, so no enable path limits the tile, and
a clone would add a gate to balance for no slack gained.

Routing
~~~~~~~

The clock input's diode is added before global routing, because the tree
builder's latency balancing crashed on a diode on the clock net. The route
stage stops if an input has lost its diode to a repair.

Global routing uses Metal2 to Metal4 with the platform's adjustments (Metal2
0.65, Metal3 and Metal4 0.15), clocks included. Repair on the router's
estimates follows (``repair_design``, setup, then hold with ``scan_en`` free),
with the changes routed incrementally, and antenna diodes (``sg13g2_antennanp``)
are added on the global routes. Detailed routing runs on Metal1 to Metal4 for up
to 64 iterations, and at most three more rounds of antenna repair and routing
follow while ``check_antennas`` still finds a violation. Fill uses the plain
fill cells only, because the kit's decap cells break Metal1 spacing beside
routed wires. The final database, DEF and netlist are written before
extraction.

Views
~~~~~

The top reads the tile's LEF and Liberty views from ``build/gcr_tile/abstract``.
``make gcr_tile-abstract`` copies them there from the tile's hand-off views
(see Hand-off views), so the top is built against the same views that
integration gets. ``make gcr_tile-abstract-early`` writes the same four files
into ``build/gcr_tile/abstract_place`` from the placed database, with wires
estimated from placement and ideal clocks, for CI, which places the top
without a routed tile.

Results
~~~~~~~

Measured with the current RTL. Cells and area are counted in OpenROAD from the
LEF sizes.

.. list-table::
   :header-rows: 1

   * - Point
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - synthesized
     - 14,995
     - 2,359
     - 20
     - 236,458
   * - without ABC buffers
     - 14,468
     - 2,359
     - 20
     - 228,653
   * - with scan flops
     - 14,468
     - 2,359
     - 20
     - 262,894
   * - with a tie cell a pin
     - 16,839
     - 2,359
     - 20
     - 280,102
   * - with shared tie cells (floorplan)
     - 14,767
     - 2,359
     - 20
     - 265,064

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 655.20 x 714.42 um
   * - placed cells, final (fill left out)
     - 17,865, of them 390 tie cells, 160 spares and 180 input diodes
   * - setup and hold at sign-off
     - +0.180 ns at slow, +0.080 ns at fast in both modes

These are release 1.6's figures (run record *Release 1.6*). Release 1.5's
tile, 672.96 x 737.10 um with 2,373 tie cells, signed off with +0.267 ns of
setup and +0.047 ns of hold.

Top flow
--------

The top is synthesized by OpenROAD-flow-scripts with each tile as a hardened
block, and then goes through three stages of our own. Each stage is one
OpenROAD session with four threads that reads the previous database, runs a
plain sequence of commands and writes its own database under
``build/gcr/results``. Like the tile's, every stage hangs on a stamp from
``flow/common/stamp.sh`` over its script, the settings, the SDC files and its
input, so it runs again only when one of them changes in content. Two runs from
the same inputs gave bit-identical databases.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
   * - ``gcr-synth``
     - ORFS ``synth`` with ``flow/gcr/config.mk``
     - ``results/1_synth.odb``, ``results/1_synth.v``
   * - ``gcr-floorplan``
     - ``flow/gcr/floorplan.tcl``
     - ``results/2_floorplan.odb``
   * - ``gcr-global-place``
     - ``flow/gcr/global_place.tcl``
     - ``results/3_1_global_place.odb``
   * - ``gcr-place``
     - ``flow/gcr/place.tcl``
     - ``results/3_place.odb`` and the timing reports in ``reports/``
   * - ``gcr-check-floorplan``
     - ``flow/check_floorplan.tcl``
     - a pass line, or one ``MISS`` line per missed target

The numbers that the stages and the check share (bands, gaps, layers, pin
edges, chains, density) are in ``flow/gcr/settings.tcl``. The stages read the
functional SDC through ``flow/gcr/flow.sdc``, which sets ``scan_en_free``.

Synthesis
~~~~~~~~~

Synthesis reads every file in ``rtl/`` except the tile's own (``gcr_tile*``),
so ``gcr_tile`` is known only from the slow Liberty view of its abstract and
becomes a black box. The bin buffer macro comes in the same way from the
platform copy. The cells are mapped at the slow corner with ``ABC_AREA`` and a
7.5 ns target. With the tile's sources read as well, elaboration stopped
because the black-boxed ``gcr_tile`` kept a parameter that its Liberty cell
lacks, which is why they stay out rather than being named in
``SYNTH_BLACKBOXES`` alone.

Outline
~~~~~~~

The die is the integrated one, 2,960.96 x 1,479.08 um, and stays so when a
block shrinks. The floorplan stage derives the room that the macro's LEF
(702.83 x 136.97 um) and the tile's abstract need, stops if that exceeds the
die, and then takes the die as it is. Every coordinate is rounded to the site
(0.48 um) or the row (3.78 um). The figures below are for the current tile
abstract of 655.20 x 714.42 um.

The width is set by the macro row. The macro columns step by
702.83 + 36 = 738.83 um, rounded up to 739.20 um, so the gaps are 36.37 um and
the row is 3 x 739.20 + 702.83 = 2,920.43 um wide. The core is 2,920.80 um
wide. The tiles step by 655.20 + 25 = 680.20 um, rounded down to 680.16 um,
which leaves 24.96 um channels and a tile row of 2,695.68 um, centred over the
macro row. The core starts at 20.16 um (42 sites), and the die is
20.16 + 2,920.80 + 20 = 2,960.96 um wide.

The height is the sum of the bands, from south to north.

.. list-table::
   :header-rows: 1

   * - Band
     - Planned (um)
     - Built (um)
     - Core y of its lower edge (um)
   * - south band
     - 40
     - 41.58 (11 rows)
     - 0
   * - lower macro row (buffer 1)
     - 136.97
     - 136.97
     - 41.58
   * - datapath channel
     - 150
     - 150.31
     - 178.55
   * - upper macro row (buffer 0)
     - 136.97
     - 136.97
     - 328.86
   * - spine
     - 80
     - 82.27
     - 465.83
   * - tiles
     - 714.42
     - 714.42
     - 548.10
   * - north band
     - 150
     - 173.88
     - 1,262.52

The core is 1,436.40 um (380 rows) high and starts at 22.68 um (6 rows), so
the die is 22.68 + 1,436.40 + 20 = 1,479.08 um high. The datapath channel is
30 um taller than the plan's 120 um, because at 120 um the slices did not stay
beside their macros, and their nets across the macro rows overflowed at global
route (see the congestion run record). The tile is 22.68 um lower than in
release 1.5, and the north band takes that height, so the die, its pins and
the tiles' lower edge stay where they were.

Blocks
~~~~~~

The macros are found by master and named by the pattern in the settings
(``u_bin_buffer.g_buffer[b].g_row[k]``). Buffer 0 is the upper row in R0 and
buffer 1 the lower row in MX. The macro's pins are on its bottom edge, so both
rows' pins face the datapath channel. The tiles are found by name and placed
west to east in R0. All blocks are ``FIRM``. Die coordinates of the lower left
corners:

.. list-table::
   :header-rows: 1

   * - Column k
     - Macro (0, k), R0
     - Macro (1, k), MX
     - ``u_tile``\ k, R0
   * - 0
     - 20.16, 351.54
     - 20.16, 64.26
     - 132.48, 570.78
   * - 1
     - 759.36, 351.54
     - 759.36, 64.26
     - 812.64, 570.78
   * - 2
     - 1,498.56, 351.54
     - 1,498.56, 64.26
     - 1,492.80, 570.78
   * - 3
     - 2,237.76, 351.54
     - 2,237.76, 64.26
     - 2,172.96, 570.78

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Where
     - Kind
     - Why
   * - the three tile channels, full tile height
     - hard placement blockage
     - the channels carry only routing and the grid
   * - the three gaps of each macro row
     - soft blockage
     - the update buses and the resolve's output pass there, and repair
       buffers may still go in
   * - 2 um plus two rows along each macro's pin edge
     - soft blockage
     - room for the delay cells of hold repair at the macro inputs
   * - the spine, outside the pass-through blocks
     - soft blockage
     - keeps the slices in the channel. The placer otherwise drew them towards
       the tiles' update pins, across the upper macro row
   * - the south band, outside 300 um below the middle gap
     - soft blockage
     - keeps the resolve in the channel, with only the output register below
       the gap, next to the coverage pins
   * - 2 um around every block
     - rows cut (``cut_rows``)
     - no cell abuts a block

The kit has no tap cells, so ``cut_rows`` is all that the tap step does.

Tie cells
~~~~~~~~~

Synthesis leaves one tie cell for the whole top. The tied pins are about 255
on each macro (the BIST port, the mask bits, ``A_DLY`` and ``B_DLY``) and the
``RESET_B`` pin of every flop, 3,195 of them, since our resets are synchronous
and every flop of the kit has an asynchronous reset pin. Before the synthesis
buffers are removed, ``repair_tie_fanout`` gives every tied pin its own tie
cell, 5,243 in all. Without this step one tie net spanned the die and the
macros' mask pins saw slews of 166 ns. Once the cells are placed, the tie
cells are shared again by place, as in the tile (``flow/common/ties.tcl``):
up to the kit's fanout of 8 and within 150 um (width plus height of their
box), with each shared cell at its pins' centre. Within 40 um, as before
release 1.6, the top kept 1,872 tie cells with its spares; within 150 um it
keeps 931 (CI's placement of this commit).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - ``seg_*``, ``s_axil_*``, ``fabric_phase``, ``clk``, ``rst_n``, ``scan_*``
     - Metal4
   * - south
     - ``cov_*``, within 150 um of the middle, below the middle gap of the
       lower row
     - Metal4
   * - west
     - ``fb_in_*``
     - Metal3
   * - east
     - ``fb_out_*``
     - Metal3

``clk`` sits at the middle of the north edge (x = 1,480.32 um), over the
channel between tiles 1 and 2, where the clock tree's root buffer stands
below it. Every pin keeps the shape and place that it has in release 1.5,
which the chip is integrated with. ``flow/gcr/pins.txt`` holds them, written
by ``scripts/pin_table.py`` from release 1.5's final database, and the
floorplan places every pin from it and stops on a port that the table lacks.
Release 1.5 placed the north and south pins by query after a first global
placement: each interface got a window of adjacent slots, one every four
Metal4 tracks (1.92 um), centred over the mean x of the cells on its ports'
nets, each tile chain's ports sat over the tile's own scan pins, and the
top's chain ports over each chain's first and last register. A new
placement moved them (101 north pins moved in the first build of release
1.5's RTL), so they are now fixed. The generated tables in the integration
notes give every pin's place.

The pass-through pins are fixed by the floorplan. From south to north both
edges carry ``side[0]`` to ``side[7]`` and ``data[0]`` to ``data[127]`` on
adjacent Metal3 tracks (0.42 um), centred in the spine, from y = 501.48 um to
558.18 um. An east pin is at the same height as its west pin.

Pass-through stages
~~~~~~~~~~~~~~~~~~~

The first stage is found as the registers that the ``fb_in_*`` pins load, and
the second as those that drive ``fb_out_*``. Each is placed as a fixed block of
16 rows by 9 columns in the spine, centred at a third and two thirds of the die
width (from x = 905.76 um and 1,895.04 um, rows from y = 498.96 um). A row of
3.78 um spans nine tracks of 0.42 um, so bit j goes to row j / 9 and column
j mod 9, and each bit runs straight across at about its pins' height. The three
legs, from the west pins to the first block, between the blocks and on to the
east pins, are each about 990 um long between centres.

Every bit gets five ``sg13g2_buf_4`` repeaters, placed and fixed in the same
way: a port buffer at the west and at the east edge of the core, and one in the
middle of each leg (blocks from x = 20.16, 474.24, 1,461.12, 2,448.00 and
2,898.72 um). No wire of the bus is then longer than about 500 um. The nets
between the pins and the outer repeaters are dont_touch, so that
``buffer_ports`` and repair keep them. The stages' inputs stay free for hold
repair, and their outputs for the scan chains. An east port takes its net's
name along when it moves to the next repeater: ``write_verilog`` names a
port's bit after its net, and on the trial ``top-trial-14b`` the second stage,
left on a net still named after the port, drove the port in the netlist too
(136 loops, and the workload failed on the final netlist). Without the
repeaters ``buffer_ports`` gave each pin a ``sg13g2_buf_1``, and on release
1.3 one of them drove 1 mm into the first stage (0.775 pF and 4.8 ns of slew at
the tree stage, -2.286 ns of setup routed), which only the ECO mended.

We first tried exclusive regions for the two stages. On this OpenROAD the
global placer reset the regions' target density to -0.05 (GPL-0302) and then
diverged (GPL-0305), so the stages are placed directly.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - Metal1
     - cell rails
     - 0.44, every row
   * - Metal5
     - straps over each macro, crossing its ``VDD!``, ``VDDARRAY!`` and ``VSS!``
       pins on Metal4
     - 2.0, 20
   * - Metal5
     - straps over each tile, crossing its Metal4 supply straps
     - 2.0, 30
   * - TopMetal1
     - vertical straps over the core
     - 2.2, 75.6
   * - TopMetal2
     - horizontal straps to the die edge, the supply pins
     - 2.2, 75.6

``VDD!`` and ``VDDARRAY!`` both join ``VDD``. The Metal5 straps connect down to
the Metal4 pins and up to TopMetal1. The stock grid does not reach the macros'
pins, which is why the macro grids exist.

The rails reach TopMetal1 through via stacks whose Metal4 pads are as wide as
the strap. In the first full pass the detailed router laid Metal4 wires
0.08 um from those pads, which sign-off counted as 878 violations of M4.b
while the router's own check found none. The floorplan therefore puts a Metal4
routing obstruction over each TopMetal1 strap, 0.3 um wider on each side (86
columns of 2.8 um, about 8% of the core's width).

Scan
~~~~

``scan_replace`` swaps every flop for its scan twin in the floorplan stage,
because on this kit it fails once the grid exists. The chains are stitched in
the global placement stage, after placement, by our own odb code. The fabric
registers (``all_registers -clock fabric_clk``) form chain 19 and the other
registers chains 16 to 18. The registers of a domain are sorted by x and cut
into one slab per chain with equal counts. Within its slab a chain runs south
and north through an even number of columns about 120 um wide, so it starts
and ends near its ports on the north edge. ``scan_in[c]`` drives the first
``SCD``, each ``Q`` drives the next ``SCD``, every ``SCE`` is on ``scan_en``,
and the last ``Q`` drives ``scan_out[c]`` in place of the RTL's tie cell. The
chains hold 1,038, 1,038, 1,038 and 81 registers. The tiles' chains 0 to 15 go
straight from the ports through the tiles in the RTL.

Placement
~~~~~~~~~

Global placement is timing-driven and routability-driven at a target density
of 0.62, with the pins already in place. On the release 1.4 design 0.55 gave
-0.384 ns and 0.62 gave +0.613 ns, with the same netlist. Spare cells, scan
stitching and tie sharing follow in the same stage. The place stage runs
``repair_design`` with 20% slew and capacitance margins,
``detailed_placement``, and the same pair once more, because the first
legalization pushed three macro address nets past the macro's 0.6 ns slew
limit. Between the second repair and its legalization, every driver of an
SRAM input whose slew is above 80% of the macro's 0.5952 ns limit gets a
``sg13g2_buf_4`` beside it, which then drives the macro pin alone. The macro's
Liberty measures slew between 30% and 70% and the cells' between 20% and 80%,
so a macro pin sees 4/3 of its driver's slew, and in the first build of release
1.5's RTL a ``sg13g2_o21ai_1`` with slow inputs of its own drove ``B_ADDR[6]`` of
macro (0, 2) to 0.614 ns at sign-off, which the resizer's slew margin had left.
The stage then fixes the spares in place and stops if a cell of the top lies
farther than 150 um from a spare group. There is no timing repair yet.

Timing is reported at the slow corner with ideal clocks, placement parasitics,
the SDC's derates and uncertainty, and the scan flops and clock gates in place.
It is reported twice. With ``scan_en`` free, as the flow runs, the paths from
the ``scan_en`` pin to 3,257 scan enables are timed at 7.5 ns. Sign-off holds
``scan_en`` low in ``func``, so the second report, with ``scan_en`` at 0, is the
one held to the target of -0.375 ns. ``reports/place_paths.rpt`` lists the 40
worst endpoints with their start, end, cell count and the modules crossed.

Checks
~~~~~~

Every stage exits non-zero and keeps its database as ``*_failed.odb`` when a
check fails. Each failure below has been seen once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Stages
     - How
   * - constraint that matches nothing
     - all
     - any warning or error printed while the SDC is read
   * - unconstrained endpoint and other setup problems
     - floorplan (before scan), global placement, place
     - any line printed by ``check_setup -verbose``
   * - illegal macro
     - all
     - every block inside the core, on the site and row grid, apart from the
       others; ``check_placement`` on every cell in the place stage
   * - unconnected supply
     - all
     - every supply pin of every instance on a net after ``global_connect``;
       ``check_power_grid`` on ``VDD`` and ``VSS`` in the floorplan and place
       stages
   * - scan registers outside a chain
     - global placement
     - every ``SCD`` on a net

Clock tree
~~~~~~~~~~

The tree stage (``flow/gcr/cts.tcl``) takes the SRAMs' and tiles' clock pins
off ``clk`` first, because the tree builder would put them on one macro tree,
while the tiles need the clock earlier by their own latency and the SRAMs only
by about 0.85 ns (R8).

The RTL's clock gates are cloned next. A gate serves up to 185 registers spread
over 1.9 mm, and on release 1.3 the tree builder gave each such gate a subtree
of up to five levels, so that gated registers came up to 1.7 ns after the free
ones and the difference went into delay buffers. Every gate except the fabric
clock's now gets copies, each serving at most 8 registers within 100 um
(width plus height of their box), found by halving the registers along the
longer side of their box. A copy shares the gate's clock, enable and test
enable, sits at its registers' centroid, and drives them through one
``sg13g2_buf_4`` leaf buffer (``clkleaf_gcr_*``). The fabric gate stays single,
because the constraints define ``fabric_clk`` on its output. The 63 gates became
675 on the trial ``top-trial-14b``, and the enable nets, which now reach far more gate pins, are repaired
again.

``clk`` enters at the middle of the north edge, and a root buffer
(``sg13g2_buf_16``) stands 20 um below the pin. The registers lie in two bands,
the north band and the channel with the spine, about 750 um apart across the
tile row, so the root drives one band root buffer for each, at its sinks'
centroid, besides the tile and SRAM branches and the fabric gate. The tree
builder then builds a tree below each band root and below the fabric gate
only (``-clk_nets``),
with leaf clusters of at most 8 sinks within 80 um and a buffer at least
every 300 um (``sg13g2_buf_8`` and ``buf_16``), so that no wire of the tree
takes much more than a buffer's delay. Its sinks are the gate copies and the
free-running registers. Registers that come out early against the median,
the free-running ones, get delay buffers in front of them, a round at a time.

The blocks get branches of their own: one buffer beside each tile's clock pin
and one in the channel for each macro column, each group under a trunk buffer
on the root's net. Each tile's pin plus its view's clock latency is brought
within 0.075 ns of the registers' mean arrival, and the SRAM pins to a lead of
0.85 ns over the slice registers, within 0.15 ns, which is the middle of the
window that the specification derives (SRAM clock lead). A tile branch that
is late loses its delay buffer, or else every other branch of the root gets a
delay buffer beside its head. One buffer in front of all of them drove 2 mm of
wire and cost 0.6 ns in one step. The tolerance of 0.075 ns is half what
``check-targets`` allows the tiles, and the delay buffers step by about
0.12 ns, so a tighter one made the loop alternate. The fabric gate's
registers are brought to the ``clk`` registers' mean in the same way, by delay
buffers in front of the gate: as a sink of the north band's tree, the gate
put them 0.39 ns after that mean on the trial ``top-trial-14b``, and the
AXI4-Lite inputs, which shift mode times against ``clk``, missed hold by
0.044 ns at the fast corner. Balanced so on global routes (+0.006 ns there),
the fabric registers came 0.171 ns before the ``clk`` mean at slow and
0.139 ns at fast after routing, in the release run ``top-release-14-r3``;
the shift mode's hold at the ``s_axil_rdata`` outputs is then +0.026 ns at
fast, against the release's hold target of +0.05 ns. The flow's hold repair
loads the functional SDC with ``scan_en`` free, not the shift mode's port
budgets, and does not see that path. Setup is repaired at the slow corner with
``scan_en`` low and hold with it free.

These figures rest on placement estimates. The clock stage
(``flow/gcr/clock_route.tcl``) therefore balances the tree again on global
routes at the slow corner. It first moves every leaf buffer that stands more
than 50 um from the centroid of its registers to that centroid. Then it
routes globally and works in rounds, each of one kind of change followed by
an incremental global route:

#. a leaf net whose sinks spread over 300 um (width plus height of their
   box) split in two along the longer side, each half behind a buffer at its
   centroid; at 120 um, the limit before the gates were cloned, the splits
   pushed their parents over the fanout limit, and the splits of those made a
   quarter of the registers late by a buffer,
#. a leaf buffer more than 50 um from its registers' centroid moved there,
   at most twice (the legalizer may put it far again),
#. a delay buffer in front of registers more than 0.15 ns ahead of the
   median,
#. the tree stage's delay buffer (``clkbuf_gcr_*``, never a gate's leaf
   buffer) removed in front of registers more than 0.15 ns behind it (a
   register made earlier so is never delayed again),
#. a delay buffer in front of ``fabric_clk`` port registers more than 0.15 ns
   ahead of their mean,
#. clock nets over the fanout limit of 8 split,
#. leaf buffers whose registers see more than 0.15 ns of clock slew at the
   slow corner sized up a step, or their loads split between two
   ``sg13g2_buf_16``,
#. the tile, SRAM and fabric branches brought to their targets, by a delay
   buffer in front of the branch that is early, or by removing the delay
   buffer at the head of a branch that is late, or by a delay buffer beside
   each other branch.

The 0.15 ns slew target at the slow corner leaves the typical corner, where
sign-off's 150 ps limit applies, with margin. The fast corner's hold is then
repaired in a session of its own (``flow/gcr/hold.tcl``) on placement
estimates with a margin of 0.1 ns. At 0.15 ns this stage added 465 of the
trial's 562 delay cells, and its routed top still had +0.016 ns at the fast
corner before the ECO.

The slow corner's wire estimates are scaled to what extraction gives: by 1.09
for placement-style estimates and 1.31 for the layers that global routes use,
the median ratio of extracted to estimated capacitance on nets over 50 fF on
the fourth pass. The placement stages keep the kit's values, because placed
with the scaled ones the top overflowed the global router by 5,428 over the
upper macro row.

Routing
~~~~~~~

The route stage (``flow/gcr/route.tcl``) loads both corners. Global routing
uses Metal2 to Metal5 for signals and Metal4 and Metal5 for clocks, and the
stage fails on any overflow left after the router's extra iterations (with
overflow the router keeps no routes to estimate parasitics from,
``EST-0005``). In this stage and the ECO stages Metal3 keeps 0.4 of its
tracks in reserve, against the platform's 0.5 that the clock stage keeps: with
the clock stage's leaf splits the router left 31 overflow on Metal5 in one
column of gcells across the channel under tile 2, each one track over (sixth
pass record).

Antenna diodes are added in two ways. First, before global routing, every
pin at a macro's edge gets an ``sg13g2_antennanp`` of its own beside it
(``flow/gcr/edge_diodes.tcl``): each signal input of a tile, each SRAM input
that logic drives, and each top gate that a tile output drives: in release
1.7, 1,337 pins with 1,322 diodes, since pins of one net within 20 um of each
other share one. A diode goes just outside the macro's edge at a macro pin, or at the
gate's own cell, and ``detailed_placement`` legalizes it. OpenROAD's
``check_antennas``, which the flow and sign-off run, sees of a macro only
what its LEF states, and in the GDS a wire into such a pin also counts the
metal and gates inside the macro, while a diode or driver inside counts only
from the metal on which it joins the net. ``check-antenna`` measures that
(*Own checks*, *Antenna ratios in the GDS*). A tied SRAM pin gets no diode,
because its own tie cell stands beside it from the floorplan. The same step
runs again after the repair on the router's estimates, for the gates that
the repair put on a tile's output nets, and in each session of the repair on
the routed top. The finish stage fails if a pin has no diode on its net
within 20 um.

Second, ``repair_antennas`` adds diodes where ``check_antennas`` finds a
violation on the global routes and after detailed routing. The tile's
abstract carries its pins' antenna figures (see Hand-off views), so it sees
the gates behind the tile's inputs and the drivers behind its outputs as the
LEF states them. The pass-through's dont_touch nets are freed while
``repair_antennas`` runs, because it stops when it puts a diode on one
(``ODB-0373``), and the edge diodes free them in the same way.

Slew, capacitance and setup are then repaired on the router's estimates, with
the changes routed incrementally. Detailed routing starts only when the
global routes after that repair meet setup at the slow corner and hold at
the fast corner within 0.3 ns; otherwise the stage fails and keeps the
global-route database. Hold is judged there on the paths within ``clk``,
because with both corners loaded ``fabric_clk`` takes the slow corner's latency
up to its gate at the fast corner too, and its paths read up to 1 ns short.
The fast ECO step judges those with one corner loaded, and ``check-targets``
measures the routed top before the ECO at both corners.

After detailed routing and up to three rounds of antenna repair, the stage
writes its database and only then extracts the layout for its timing report,
because extraction drops the router's patches (written after extraction, an
earlier database had thousands of wires under the minimum area).

Repair on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

Repair on the routed top (``flow/gcr/eco.tcl``) runs in at most two passes of
three sessions, each session with one corner and one mode loaded. The first
session of a pass works at the slow corner, the second repairs hold at the
fast corner with the functional constraints, and the third repairs hold at
the fast corner with the shift constraints and then routes. The first two
legalize their cells and take the wires off every net whose pins changed or
moved, and write their database without routing. Each session reads the
parasitics extracted from the last routed database at its corner, estimates
every net without wires from placement, and the third reconnects those nets
once after starting the incremental global router, so that it routes them
with its own. Each session, after its repair, gives an edge diode to every
gate that it put on a tile's output net (*Routing* above). Antenna diodes are added on the
global routes, and the detailed router then runs once for the pass. A leftover antenna gets one more
round of diodes and routing, which the log counts as a routing pass. The
routed database is written and then extracted at both corners, with the
kit's via resistances and at 1.12 times the nominal capacitance for the slow
corner and 0.88 times for the fast one, as the views and sign-off extract
them. Until release 1.5 each of four steps routed the whole top in detail,
and release 1.4's ECO took 2 h 08 min so.

The first pass always repairs. The second (``eco_guard``, ``eco_hold``,
``eco_hold_shift``) repairs only what the first pass's extraction misses:
setup with ``scan_en`` low, a slew or capacitance pin, or an SRAM input above
90% of its slew limit at the slow corner, and hold below +0.07 ns at the fast
corner in each mode. The flow's fast corner has read hold up to 0.02 ns
better than sign-off's. The third session of the second pass routes only if a
net lost its wires.

* ``eco_slow`` first reports the routed clock and changes nothing in it: the
  tiles against the top's registers on the slow corner's extraction, which a
  session before the step writes (``flow/gcr/extract.tcl``), and the SRAM
  clock lead. No stage after the clock stage adds, moves or resizes a clock
  cell, and ``check-targets`` compares the clock cells of the routed and
  final databases.

* ``eco_slow`` then puts a ``sg13g2_buf_8`` beside every driver whose slew
  at the slow corner is above 2.0 ns (at 1.0 ns it took 617 buffers, mostly
  on pass-through and port nets within the kit's slew limits, and the
  detailed router stalled above 20,000 violations): one gate of the resolve
  drove a net that the detailed router had made long (0.29 pF, 2.8 ns of
  slew), and the resizer could neither size it up nor rebuild the net
  (``RSZ-0075``). Then come the resizer's slew and capacitance repair with
  20% margins, a buffer beside the driver of every SRAM input above 90% of
  its slew limit, and setup repair with a 0.6 ns margin, with ``scan_en``
  held low. The margins stand for sign-off's extraction of the slow corner
  at 1.12 times the nominal capacitance: on the third pass, with the stage's
  default margins, a path that the flow timed at +0.337 ns missed by
  0.133 ns at sign-off. The session ends with hold repair at the slow
  corner, with ``scan_en`` free and a 0.1 ns margin.
* ``eco_fast`` repairs hold at the fast corner with ``scan_en`` free and a
  margin of 0.1 ns, against the tiles' views. The resizer stops
  (``RSZ-0064``) on a miss whose net runs from a tile output, directly or
  through buffers, into a top register, so each such register input that
  misses hold first gets a chain of ``sg13g2_dlygate4sd3_1`` cells beside it
  (about 0.25 ns each at the fast corner). Flat timing of both levels finds
  registers that the tiles feed missing hold where the view shows them met
  (review O9), and two ways of covering that here failed: with the tiles'
  early delays taken at a fraction of the view's, the resizer inserted one
  buffer for 236 endpoints and stopped; with delay cells before all 136
  tile-fed inputs short of such a margin, the detailed router stayed at 46
  to 90 shorts on Metal4 and Metal5 for twenty iterations. Drivers whose
  load, scaled to the slow corner, comes within 95% of their capacitance
  limit are sized up or buffered before and after the hold repair.
* ``eco_shift`` does the same with the shift constraints (``clk`` at 40 ns,
  ``scan_en`` high, no divided fabric clock), and then routes. Release 1.4
  missed its +0.05 ns hold in shift (+0.026 ns), after a flow that had
  repaired hold only with the functional constraints and ``scan_en`` free.
* ``eco_guard`` buffers weak drivers as ``eco_slow`` does, also those above
  1.0 ns on a path short of the setup margin, and repairs slew, capacitance
  and setup at the slow corner up to three times, while its legalization
  still moves cells. On release 1.0 the fast stage's hold buffers and the
  nets that it routed again left the slow corner at -4.644 ns (pass-through
  input nets on single-strength buffers over routes of up to 1.17 pF) with
  48 capacitance and 108 slew misses.
* ``eco_hold`` and ``eco_hold_shift`` are ``eco_fast`` and ``eco_shift``
  once more.

The placement stage's hold repair (``flow/gcr/hold.tcl``) likewise runs twice
at the fast corner on placement estimates, with the functional constraints
and then with the shift constraints, each in a session of its own.

Each legalization in these stages holds every instance that stands as
routed (``LOCKED``, and ``PLACED`` again after it), so that only cells that
the stage adds, resizes or moves can move. On release 1.0, without it, the
fast stage's legalization shifted routed cells beside its 355 hold buffers,
clock leaf buffers among them; their nets were routed again, one leaf's
input net then took 0.948 ns at the fast corner, and hold ended at
-0.545 ns after a repair that had reached +0.052 ns. On the same database
with the cells held, 812 nets were routed again instead of 2,076 and hold
ended at +0.024 ns (sixth pass record). Release 1.0 was built without it.

Antenna repair after the ECO's detailed routing updates the global routes.
On the fifth pass that update marked the guides congested after the fast
repair's cells, and the detailed router refused them (``DRT-0352``), so the
repair is now allowed to leave congested guides (``-allow_congestion``). No
run has yet shown the detailed router clearing such guides: on a trial of
this stage on the fifth pass's routed database, the fast repair inserted
569 hold buffers and changed 2,369 nets, and the detailed router went from
22,053 violations to 4,697 in eleven iterations (26 minutes), when the trial
was stopped (sixth pass record).

Each session reads its parasitics before the SDC. The SDC picks the
register nearest the mean clock arrival as the port budgets' reference pin
when it is read, and on estimated clock wires it picked one 0.23 ns later at
the fast corner than sign-off did: release 1.1's hold step saw the
pass-through inputs at +0.128 ns, and sign-off read -0.106 ns. The driver
sizing also takes the SRAM's read data limit of 64 fF, which one read data
pin of release 1.1 exceeded after its neighbours were routed again (68.26 fF
at sign-off's slow corner).

Repair after detailed routing was first tried inside the route stage, after
``read_spef``, and stopped with ``EST-0104`` (inconsistent parasitics state);
a session that extracted the routed database before its repair stopped the
detailed router with ``DRT-1010`` (non-orthogonal wires). Reading the
database as routed, with parasitics from the stage before, runs both; the
resizer warns that it has no estimated parasitics (``EST-0027``) and uses the
read ones.

Finish
~~~~~~

The finish stage reads the database of ``eco_hold``, adds plain fill cells, writes the final database, DEF and
netlist before extraction, extracts the parasitics and reports the flow's own
static IR drop estimate at the typical corner. The GDS is streamed by KLayout
with the cells', the SRAM's and the routed tile's layouts.

Results
~~~~~~~

The figures of each pass, with the tool's own lines, are in the run records
(``runs/gcr-congestion.rst``, ``runs/gcr-route.rst``, ``runs/gcr-route-2.rst``,
``runs/gcr-route-3.rst``, ``runs/gcr-route-4.rst``, ``runs/gcr-route-5.rst``,
``runs/gcr-route-6.rst``, ``runs/release-1.0.rst``, ``runs/gcr-route-7.rst``,
``runs/gcr-route-8.rst``, ``runs/gcr-route-9.rst``, ``runs/gcr-route-10.rst``,
``runs/release-1.3.rst``)
and in the run table
``runs/runs.csv``.

Floorplan check
~~~~~~~~~~~~~~~

``flow/check_floorplan.tcl`` reads the placed top (``GCR_DB``), the placed
tile (``TILE_DB``) and ``flow/gcr/settings.tcl``, and prints one ``MISS`` line
for each target that does not hold.

* The placed tile's cell area, without fill, decap or tap cells, is at most
  59% of its core. That is the upper end of 58% and its tolerance
  (``tile_utilization_tolerance``, 1 point), which ``check-targets`` applies
  to the final tile, and the clock tree, hold cells and routed repair only add
  cells after placement.
* The tile channels carry their hard blockages, and the macro gaps and pin
  edges their soft ones.
* Every pin is on its planned edge and on a layer no higher than Metal5, the
  pass-through pins are in order and at equal heights on both edges, and the
  supply pins are on TopMetal2 only.
* Buffer 0 is in R0 above buffer 1 in MX, and the columns are aligned and run
  west to east.
* The tiles share one orientation and row, run west to east with channels of
  at most 25 um, and each stands over its macro column.
* The pass-through registers are in the spine near a third and two thirds of
  the width.
* Each of chains 16 to 19 runs from ``scan_in`` through ``SCD`` and ``Q``,
  buffers included, to ``scan_out``, the four chains hold every scan register,
  and chains 0 to 15 reach the tiles' scan ports.
* The top routes up to Metal5, and no pin or obstruction of the tile's abstract
  is above Metal4.

To see it fail, flip one macro of the lower row in a copy of the placed
database and check the copy:

.. code-block:: console

   $ openroad -no_init -no_splash -exit <<'EOF'
   read_db build/gcr/results/3_place.odb
   set inst [[ord::get_db_block] findInst {u_bin_buffer.g_buffer\[1\].g_row\[2\].u_sram.u_macro}]
   lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
   $inst setPlacementStatus PLACED
   $inst setOrient R0
   $inst setLocation $x $y
   write_db build/gcr/flipped.odb
   EOF
   $ GCR_DB=build/gcr/flipped.odb TILE_DB=build/gcr_tile/results/3_place.odb \
         openroad -exit -no_init -no_splash flow/check_floorplan.tcl
   LISTED tile_utilization 0.6092, at most 0.59 (0.58 + 0.01), listed in signoff/pending
   MISS macro u_bin_buffer.g_buffer[1].g_row[2].u_sram.u_macro (buffer 1) is R0, expected MX
   MISS no kept rows beside the pins of u_bin_buffer.g_buffer[1].g_row[2].u_sram.u_macro
   check_floorplan: 2 miss(es)

The command exits with 1. On the unmodified database it prints
``check_floorplan: open, every miss is listed in signoff/pending`` and exits
with 0, because the placed tile's utilization is a listed miss
(*Own checks*, *Listed misses*). Without that row it prints
``MISS placed tile utilization 0.6092, at most 0.59 (0.58 + 0.01)`` and
exits with 1.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in metal
alone. They are placed after global placement, spread over each level's
standard-cell area, and take about 1% of its cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Placement
     - Reach
   * - ``gcr_tile``
     - ``sg13g2_inv_2``, ``nand2_2``, ``nor2_2``, ``mux2_2``, ``a21oi_2``,
       ``xor2_1``, two ``sdfrbpq_1``, a ``tiehi`` and a diode
       (``antennanp``)
     - a group for each 1,000 cells, on a regular grid over the core
     - every cell within 200 um of a group
   * - ``gcr``
     - ``sg13g2_inv_2``, ``nand2_2``, ``nor2_2``, ``mux2_2``, ``xor2_1`` and
       one ``sdfrbpq_1``
     - where a group reaches the most cells of the top's own logic, and the
       port buffers that follow, not yet within 125 um of one, until all are
     - every cell within 150 um of a group

The top's own logic lies in bands across the die (the north band, the spine,
the datapath channel and the south window), and reaching all of it within
150 um takes about 60 groups, so a top group has one cell of each kind. Each
instance is named ``spare_N_KIND``, with N the group. Every input is tied low
through the shared tie cells, and every output is left open. The gates are
``dont_touch``. The flops are not, because the clock tree builder stops on a
``dont_touch`` flop (``ODB-0370``); their clock pins are tied, so they are no
clock sinks, and the scan stitching leaves them out. Once the placement stage
has legalized them, every spare is fixed (``FIRM``), and the stage measures
the straight-line distance from each cell to the nearest group's centre and
stops beyond the limit. ``make spare-tables`` writes the tables
``doc/spares_gcr_tile.rst`` and ``doc/spares_gcr.rst`` (instance, cell and
place) from the final databases with ``scripts/spare_table.py``.

A metal-only ECO on a routed level uses them as follows. The new logic is
mapped by hand or by synthesis onto the kinds that a group offers, and the
nearest free group is chosen from the table. In a session on the final
database, the spare's inputs are disconnected from their tie nets and joined
to the signals, its output drives the new load, and every net whose pins
changed loses its wires (``odb::dbWire_destroy``). No cell is added, moved or
resized, so the base layers stay as they are. ``global_route
-start_incremental`` and ``-end_incremental`` then route those nets globally
and ``detailed_route`` in detail, and the result is written as a new variant
of the level's final database, extracted, and signed off with a ``[frozen]``
table that holds every placement and lists the touched nets. A tile group's
own tie-high cell gives a spare input a logic 1 without reaching for a
shared tie net, and its diode can protect a long new net. A spare flop needs
a clock: its clock pin is joined to the nearest leaf net of the right clock
branch, within the leaf's fanout limit of 8, and the ECO's sign-off then
checks its skew and hold. The script comes with the first such ECO.

Hand-off views
--------------

``make views`` writes the views that chip integration takes into
``build/gcr_tile/views/`` and ``build/gcr/views/``, and ``make views-gcr_tile``
or ``make views-gcr`` writes one level. The rules are in ``flow/views.mk``.
Every view but the GDS comes from ``flow/common/write_views.tcl``, one kind of
view an OpenROAD session, from the level's final database, and each hangs on a
stamp of its inputs' content like the flow's stages. ``VIEW_BUILD`` (default
``build``) moves the views, their stamps and logs and the tile's abstract
folders elsewhere. ``make signoff`` builds them after both levels. On the
current databases the tile's views took about 40 s, the top's about 50 s and
the early tile abstract about 15 s, one session after the other.

.. list-table::
   :header-rows: 1

   * - View
     - File (``LEVEL`` is ``gcr_tile`` or ``gcr``)
     - How it is made
   * - layout
     - ``LEVEL.gds``
     - a copy of ``final/6_final.gds``
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: outline, signal pins with
       their layers, supply pins, and every layer that the level uses
       obstructed; then each pin's antenna figures and ``USE CLOCK`` on ``clk``
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one corner a session, on that corner's SPEF with
       the built tree's propagated clocks
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` without the fill and decap cells
   * - netlist with supplies
     - ``LEVEL_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - OpenRCX with the kit's rules, once, then scaled by ``adjust_rc``
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's file with the common file in place of its ``source`` line

Antenna figures
~~~~~~~~~~~~~~~

``write_abstract_lef`` writes no antenna figures, so the view script adds them
in the same session, and the top's flow and sign-off and chip integration can
check the nets that reach a level's pins. For each signal pin it sums, over
the cell pins on the pin's net in the routed database, the gate area of the
cell inputs and the diffusion area of the output drivers and antenna diodes.
The cell figures are read from the kit's standard-cell LEF and checked against
the database's antenna models. The gate area is written as
``ANTENNAGATEAREA`` on the pin's layer, as if every gate joined there, which is
the cautious side. The diffusion area is written as ``ANTENNADIFFAREA`` on the
highest layer that the net's own wires use, because a driver that the level
joins only through an upper layer does not protect the lower wires outside it:
stated on the pin's layer, a tile output whose buffer joins its Metal2 pin
through Metal3 would have let 250 um of top Metal2 into a slice register pass
at a ratio of 221 against 200. ``ANTENNAPARTIALMETALAREA`` gives the net's
routed metal on each layer, counted whole and without cuts. Pins on the clock
net are written ``USE CLOCK``. The session stops with an error, and writes no
LEF, if a pin's figures can't be found. Inputs whose nets reach no cell carry
no figures; in the top these are ``s_axil_araddr[1:0]``,
``s_axil_awaddr[1:0]`` and ``seg_data[111:105]``.

Parasitics
~~~~~~~~~~

The kit's OpenRCX rules hold one nominal model. We extract once with them and
the kit's via resistances and write the typical SPEF. Capacitance, coupling
included, is then scaled by 1.12 for the slow corner and by 0.88 for the fast
one, with resistance left alone, which is how sign-off derives its corners.
The via resistances are set from the technology LEF first, because
``setRC.tcl`` writes a tenth of them into the database. On the current
layouts that changes nothing, since the routed vias carry their own
resistance. Our SPEFs agree with sign-off's on every net to within the sixth
digit that both print. A few nets for example:

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Slow (fF)
     - Typical (fF)
     - Fast (fF)
     - Sign-off, slow / typical / fast (fF)
   * - ``gcr_tile``
     - ``clk``
     - 57.852
     - 51.653
     - 45.455
     - 57.852 / 51.653 / 45.455
   * - ``gcr_tile``
     - ``upd_contrib[19]``
     - 3.067
     - 2.739
     - 2.410
     - 3.067 / 2.739 / 2.410
   * - ``gcr``
     - ``clk``
     - 396.52
     - 354.04
     - 311.55
     - 396.52 / 354.04 / 311.55
   * - ``gcr``
     - ``stall_q``
     - 6.567
     - 5.863
     - 5.160
     - 6.567 / 5.863 / 5.160

The own checks time the final databases on the slow and fast SPEFs.

Timing models
~~~~~~~~~~~~~

Each corner is written in a session of its own, because with several corners
loaded the fast view gets the slow corner's clock to output, which hides hold
misses at the top. The session reads the functional SDC with ``timing_model``
set, so the clock port has no driving cell, and with ``scan_en`` free, so the
view keeps the arcs of both modes. The top's models read the SRAM's views of
the corner and the tile's views from the abstract that the top was built
against (``GCR_TILE_ABSTRACT``).

The tile's clock to ``upd_contrib[19]`` at the smallest load is 1.671 ns in
the slow view, 1.053 ns in the typical one and 0.715 ns in the fast one.

``write_timing_model`` gives no arcs for paths of a clock that is generated on
an inner pin, so the top's models carry none for the AXI4-Lite ports, which
are timed against ``fabric_clk``. Integration must time those ports from the
netlist and SPEF. Written with ``fabric_clk`` left out, so that the fabric
registers are clocked by ``clk`` through their gate, the model did get those
arcs.

Constraints
~~~~~~~~~~~

The views hold each mode's SDC with the common file inlined, so they read the
same from any folder. They still source ``/opt/signoff/sdc.tcl`` for the port
budgets' reference register (see Port budgets), which comes with the
``signoff`` command. The tile's views were read, with its netlist and slow
SPEF, by a plain ``sta`` session in a folder of its own.

Layout
~~~~~~

The top's GDS is streamed with the tile's, the SRAM's and the cells' layouts
merged, so its view is a plain copy. It has one top cell, ``gcr``, with four
``gcr_tile`` instances whose cell holds the same 160,982 instances as the
tile's own GDS, and eight SRAM macros. The only empty cells are four bit-cell
kit cells that the SRAM's LEF lists and the design never places. The cells
that both GDS files define (the cells and generated vias that the tile uses,
53 in all) hold every shape twice after the merge. One of them,
``VIA_via3_4_2200_440_1_5_410_410``, has a Metal4 enclosure of 0.185 um in the
tile's DEF and of 0.005 um in the top's, so the top's copies of that via get
the tile's wider Metal4 shape as well. Sign-off's DRC and LVS passed on this
GDS.
