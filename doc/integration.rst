Integration notes
=================

``gcr`` is handed to chip integration as one hardened block of
2,960.96 x 1,479.08 um (4.379 mm2) in IHP SG13G2. Inside it are four placed
copies of the coverage tile ``gcr_tile``, eight two-port 256x32 SRAM macros in
two rows and the top's own logic, all on one core clock of 133.33 MHz (7.5 ns).
The segment input and the AXI4-Lite slave are on the north edge, the coverage
output is on the south edge, and the GPU's frame-buffer read-return bus runs
straight across the block from west to east. The function is given in the
*Glyph coverage rasterizer specification* and every port and register in the
*Glyph coverage rasterizer interface*. The pin figures below are read from the
routed database of release 1.4 (commit ``77a558a``, run
``top-release-14-r3``, run record *Release 1.4: the top closed before
routing, with a designed clock root and pin plan*). The pass-through pins are
those of every routed pass since the fourth; ``clk`` and the other north and
south pins moved in release 1.4. The timing and power figures name the run
that made them.

.. image:: floorplan.png
   :width: 900

The picture is drawn from that database by ``scripts/floorplan_picture.py``.
The top's own cells are coloured by unit. The synthesized top is flat, so only
registers keep their unit's name, and the script gives every other logic cell
the unit of the registers that it feeds. The tiles and the SRAMs are drawn as
boxes, and the tiles' own cells are not shown.

Outline and pins
----------------

The outline was fixed at RTL freeze (*Glyph coverage rasterizer specification*,
section *Outline at RTL freeze*) and will not grow. Every pin side below
assumes that the block is placed in R0. The block uses every layer from Metal1
to TopMetal2, with signals on Metal1 to Metal5 and its power grid on Metal5,
TopMetal1 and TopMetal2. The obstructions in the LEF view say what is left for
chip routing over the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pin centres along the edge (um)
   * - north
     - ``seg_valid``, ``seg_ready``, ``seg_data[0]`` to ``[111]`` in order
     - Metal4
     - x = 878.40 to 1,095.36
   * - north
     - ``s_axil_*`` (99 pins: ``s_axil_aresetn``, then the ``aw``, ``w``,
       ``b``, ``ar`` and ``r`` channels, each bus in bit order)
     - Metal4
     - x = 1,499.52 to 1,699.20
   * - north
     - ``clk``
     - Metal4
     - x = 1,480.32, the middle of the edge
   * - north
     - ``fabric_phase``
     - Metal4
     - x = 1,476.96
   * - north
     - ``rst_n``
     - Metal4
     - x = 767.52
   * - north
     - ``scan_en``
     - Metal4
     - x = 1,482.24
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]`` (the tiles' chains)
     - Metal4
     - over each tile's own scan pins, x = 169.92 to 2,790.72
   * - north
     - ``scan_in[19:16]``, ``scan_out[19:16]`` (the top's chains)
     - Metal4
     - over each chain's first and last register, x = 136.80 to 2,900.64
   * - south
     - ``cov_valid``, ``cov_ready``, ``cov_data[0]`` to ``[63]`` in order
     - Metal4
     - x = 1,505.28 to 1,630.08
   * - west
     - ``fb_in_side[7:0]``, ``fb_in_data[127:0]``
     - Metal3
     - y = 501.48 to 558.18
   * - east
     - ``fb_out_side[7:0]``, ``fb_out_data[127:0]``
     - Metal3
     - y = 501.48 to 558.18
   * - west and east
     - ``VDD``, ``VSS``
     - TopMetal2
     - straps across the whole width, see *Power*

``clk`` enters at the middle of the north edge, where the clock tree's root
buffer stands below it. Every other north and south interface has a window
of its own over the logic that it serves, one pin every 1.92 um (four Metal4
tracks) with its bits in order from west to east, and the pins of one window
are adjacent. The tables below give every pin's place, generated from the
routed database by ``scripts/pin_order.py`` like the pass-through tables. The
257 north pins, 66 south pins and 136 pins on each side edge each lie on the
edge that the specification gives them.

.. include:: pin_order_north.rst

.. include:: pin_order_south.rst

Pass-through pin order
~~~~~~~~~~~~~~~~~~~~~~

The memory controller drives ``fb_in_*`` on our west edge, and the display
engine takes ``fb_out_*`` on our east edge. Both edges carry the bus in the same
order, ``side[0]`` to ``side[7]`` and then ``data[0]`` to ``data[127]`` from
south to north, on adjacent Metal3 tracks 0.42 um apart. Each pin is a
0.8 x 0.2 um Metal3 shape at the die edge, and each east pin is at the height
of its west pin. The neighbours must put their pins in this order, so that the
bus runs straight across without a crossing.

Between the two edges the bus passes exactly two register stages, placed in the
spine at about a third and two thirds of the width. ``fb_out_*`` at core edge n
is ``fb_in_*`` sampled at edge n-2, through either of our resets, because the
stages have no reset and no enable. The stages are scan flops in the top's
chains, so in shift mode the bus carries scan data instead.

The tables are generated from the routed database by ``scripts/pin_order.py``.
Positions count from the south end of the edge.

.. include:: pin_order_west.rst

.. include:: pin_order_east.rst

Clocks
------

The block has one clock input, ``clk``, with a period of 7.5 ns in the
functional mode (``func``) and 40 ns in scan shift (``shift``). There is no
fabric clock port. The AXI4-Lite slave runs on ``fabric_clk``, which we make
inside the block by gating ``clk`` with the registered ``fabric_phase``, so
that it rises at the same core edges as the GPU's fabric clock. The GPU's
clock controller sends ``fabric_phase`` as a core-clock signal that is 1 in each
core cycle that begins at a rising edge of the fabric clock. We register it as
``phase_q``, and the clock gate passes the ``clk`` pulse that follows each cycle
in which ``phase_q`` is 1.

::

   core edge                0       1       2       3       4       5       6
   clk             ~~~~\___/~~~\___/~~~\___/~~~\___/~~~\___/~~~\___/~~~\___/~~~
   GPU fabric clk  ________/~~~~~~~\_______/~~~~~~~\_______/~~~~~~~\_______/~~~
   fabric_phase    ~~\_______/~~~~~~~\_______/~~~~~~~\_______/~~~~~~~\_______/~
   phase_q         _/~~~~~~~\_______/~~~~~~~\_______/~~~~~~~\_______/~~~~~~~\__
   fabric_clk      ________/~~~\___________/~~~\___________/~~~\___________/~~~

For example, the GPU's fabric clock rises at core edges 0, 2 and 4.
``fabric_phase`` is 1 from just after edge 0 to just after edge 1, ``phase_q``
takes it at edge 1, and ``fabric_clk`` rises at edge 2 together with the
master's clock. Our ``fabric_clk`` is high for half a core cycle (3.75 ns of
its 15 ns period), and every fabric register takes its rising edge. The
constraints define it as a clock generated on the gate's output with
``-edges {1 2 5}`` (*Implementation*, section *Clocks* under *Constraints*). In
``shift`` the gate is held open by ``scan_en``, the fabric registers shift on
``clk`` and the AXI4-Lite ports are timed against ``clk``.

Integration must keep these rules:

* ``fabric_phase`` is driven from a register on the same core clock, is 1 in
  the core cycles that begin at a rising edge of the GPU's fabric clock and in
  no others, and arrives within its 3.5 ns budget. It is never 1 in two cycles
  in a row, because every such cycle lets one more ``clk`` pulse through, and a
  phase one cycle off puts our fabric edges 7.5 ns away from the master's.
* The GPU's fabric clock is ``clk`` divided by two from the same root, so the
  AXI4-Lite paths are synchronous and are timed as such. The block has no
  synchronizer and no crossing between clock domains.
* ``clk`` runs and ``fabric_phase`` keeps toggling while either reset is held.
  Both resets are synchronous, and ``phase_q`` has no reset, so the fabric
  clock keeps the GPU's phase through our resets and a fabric reset acts only
  on fabric clock edges.

Port budgets count from the mean clock arrival at our registers. For the
budgets to hold as written, the chip's clock tree must deliver ``clk`` to our
pin earlier than to the neighbours' registers by the insertion delay below.
The figures are from release 1.4 (run ``top-release-14-r3``), with the run's
extracted parasitics, in the functional mode. The port skew is the largest
distance of a port register's clock arrival from that mean, against a limit
of 0.5 ns. Release 1.3's ``clk`` mean arrival at slow was 3.432 ns: ``clk``
entered at the north-east corner, and the tree had long unrepeated stages.
The specification derives the 1.4 figure from the floorplan (*Glyph coverage
rasterizer specification*, section *Clock root and arrival*).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival (ns)
     - ``fabric_clk`` mean arrival (ns)
     - ``clk`` port skew (ns)
     - ``fabric_clk`` port skew (ns)
   * - ``slow_1p08V_125C``
     - 2.156
     - 1.985
     - 0.188
     - 0.044
   * - ``typ_1p20V_25C``
     - 1.408
     - 1.250
     - 0.156
     - 0.029
   * - ``fast_1p32V_m40C``
     - 0.983
     - 0.844
     - 0.132
     - 0.018

In the shift mode the fabric registers are clocked through the open gate and
their ports are timed against ``clk``, whose mean they precede by 0.14 to
0.17 ns; the shift mode's ``clk`` port skew is 0.210 ns at slow against its
limit of 1.2 ns.

Resets
------

``rst_n`` resets the core domain and ``s_axil_aresetn`` the fabric domain. Both
are synchronous and active low, and neither passes through a synchronizer
inside the block, so each must come from the chip's reset logic already in step
with its own clock. Each reset can be applied alone, and the other domain keeps
working. No port offers or accepts a transfer while the logic behind it is in
reset. The full rules are in the *Glyph coverage rasterizer specification*,
section *Resets*, and the cases where requests meet are in the *Glyph coverage
rasterizer interface*, section *When requests meet*.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held low for
     - What it does alone
     - First transfer after it
   * - ``rst_n``
     - 4 core cycles or more
     - Clears the pipeline, ``stall_q``, the buffer states, the written-word
       flags, the resolve and the core counters. ``seg_ready`` and
       ``cov_valid`` are low from the first edge at which ``rst_n`` is sampled
       low. Segments and beats in flight are lost. The register file,
       ``fabric_clk`` and AXI4-Lite keep running, and counter reads return 0
       once the reset has acted.
     - ``seg_ready`` rises at the second edge at which ``rst_n`` is sampled
       high, so a segment offered at once is taken at the third. It starts a
       new bin in buffer 0.
   * - ``s_axil_aresetn``
     - 4 fabric cycles or more
     - Returns the register file to its reset values (``CTRL.enable`` set).
       The AXI4-Lite ready and valid outputs are low from the first fabric edge
       at which it is sampled low, and a transaction in progress is dropped
       without a response. The core domain keeps running and counting.
     - The ready outputs rise at the first fabric edge at which
       ``s_axil_aresetn`` is sampled high, so a request is taken at the second.

Neither reset touches the pass-through stages or ``phase_q``. With both resets
low together, each domain behaves as under its own reset.

Port budgets
------------

Each budget below is the share of the cycle that the neighbour may use outside
our pin, counted from the mean clock arrival at our registers. An input budget
of 2.7 ns, for example, means that the neighbour's clock to output and its wire
to our pin must together take at most 2.7 ns after the clock edge at our
registers. Every hold budget is 0 ns, so the neighbour's data must not change
before that edge. The figures are set in the constraint files for both modes,
and ``scan_*``, ``fabric_phase`` and ``rst_n`` keep the same budgets in
``shift``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``seg_valid``, ``seg_data``, ``seg_ready``
     - ``clk``
     - 2.7
     - 2.7
   * - ``cov_valid``, ``cov_data``, ``cov_ready``
     - ``clk``
     - 3.0
     - 3.0
   * - ``s_axil_*``, ``s_axil_aresetn`` included
     - ``fabric_clk`` (``clk`` in ``shift``)
     - 7.5
     - 7.5
   * - ``fb_in_*``, ``fb_out_*``
     - ``clk``
     - 3.4
     - 3.4
   * - ``fabric_phase``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 3.5
     - 3.5

Our constraints drive every input, the clock included, from an
``sg13g2_buf_4``, and load every port, input or output, with 10 fF. That load
is one ``sg13g2_buf_4`` input (3.5 fF) and 35 um of wire at 0.17 fF/um,
rounded up. The neighbours must therefore register or buffer each of our
outputs, and drive each of our inputs, from a cell no weaker than
``sg13g2_buf_4`` within about 35 um of our pin. The Liberty views of both
levels are written from the same constraints with one exception. The clock
port is left without its driving cell, because ``write_timing_model`` would add
that cell's delay to every arc. The arcs carry the routed clock tree's
latency.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and one ground, ``VSS``. The SRAMs'
``VDD!`` and ``VDDARRAY!`` are both joined to ``VDD``. The supply pins are the
top's TopMetal2 straps, which run horizontally across the whole die and reach
both the west and the east edge. There are 19 straps of each net, 2.2 um wide,
every 75.6 um. ``VSS`` straps are centred at y = 36.28 + 75.6 k um and ``VDD``
straps at y = 74.08 + 75.6 k um, for k = 0 to 18. The IR-drop figures below
assume that the chip grid holds every one of them at the supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Width, pitch (um)
   * - Metal1
     - horizontal
     - cell rails
     - 0.44, every row
   * - Metal5
     - horizontal
     - straps over each SRAM, crossing its Metal4 supply pins
     - 2.0, 20
   * - Metal5
     - horizontal
     - straps over each tile, crossing its Metal4 straps
     - 2.0, 30
   * - TopMetal1
     - vertical
     - straps over the core
     - 2.2, 75.6
   * - TopMetal2
     - horizontal
     - straps to the die edge, the supply pins
     - 2.2, 75.6

Inside the tile the grid is Metal1 rails and Metal4 straps, 2.2 um wide every
50.4 um, which the top's Metal5 straps join. The figures were read from the
routed databases and agree with the *Glyph coverage rasterizer
specification*, section *Power*, and the *Implementation*, section *Power
grid*.

The requirements allow 3% of static IR drop on each rail. Because the drops of
the two levels add, the specification shares that limit out as 1.2% inside the
tile and 1.8% in the top, and leaves no share for the chip's grid in front of
our pins. The measured drops are well inside both shares.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - ``VDD``
     - ``VSS``
     - Run
   * - ``gcr`` (top)
     - 1.8%
     - 0.19% (2.26 mV)
     - 0.19% (2.23 mV)
     - ``top-release-14-r3``
   * - ``gcr_tile``
     - 1.2%
     - 0.06% (0.72 mV)
     - 0.06% (0.72 mV)
     - ``tile-release-14-r3``

Both figures are from release 1.4's run; the tile's equal those of its first
full pass (``tile-signoff-1``). Added up at their worst points, which are not at the same place,
the block takes about 0.25% of ``VDD`` and of ``VSS``. Both analyses are
static, at the typical corner with the activity of the sustained workload, and
hold the supply pins of their own level ideal. At the top those pins are the
whole TopMetal2 straps, so the drop along the straps from where the chip feeds
them is not part of the figure. The block draws 156.1 mW at the typical corner
on that workload (``top-release-14-r3``), which is about 130 mA from 1.2 V;
14.0 mW of it is the top's clock network.

Estimates
---------

Some figures rest on an abstract view or on the SRAM's Liberty model rather
than on a layout of every level, and they are estimates:

* The top's timing, port budgets included, sees each tile through its Liberty
  view. The fourth pass's top was built and signed off against tile views
  that carried no wires (the tile's clock latency at slow read 1.087 ns,
  against 1.310 ns with wires). Timed flat across both levels on the same
  layout, every stall, broadcast and update path meets setup and hold at
  both corners (worst hold +0.179 ns, *Design review*, finding O9). The
  views are now written with wires, and release 1.0's top is built against
  them; the own flat check on the release is in ``runs/release-1.0.rst``.
* The kit has no fast view of the SRAM at -40 C, so every fast-corner figure
  that involves the macros takes their ``fast_1p32V_m55C`` view beside the
  cells' ``fast_1p32V_m40C`` view.
* The power of 156.1 mW and the top's IR drop take each tile, through its
  abstract, as one load of 26.95 mW, the figure of its own run. They take the
  SRAMs' 17.9 mW from the kit's Liberty model of the macro at the typical
  corner. The activity comes from a simulation without cell delays, so glitch
  power is left out.

Hand-off views
--------------

``make views`` writes the views of each level into ``build/<level>/views/``,
for ``gcr`` and for ``gcr_tile``. Integration needs the ``gcr`` set, and the
``gcr_tile`` set serves a flat analysis.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - the final layout, with the layouts of every cell and block that it places
   * - ``<level>.lef``
     - abstract: outline, pins and obstructions. Each signal pin carries its
       antenna figures: ``ANTENNAGATEAREA`` on the pin's layer for the gates
       that it reaches inside, and ``ANTENNADIFFAREA`` for its drivers, stated
       on the highest layer that the pin's net uses inside the block, so that
       integration's router can check the nets that it draws to our pins.
       ``clk`` is ``USE CLOCK``
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, one corner each, with ``scan_en`` free so that
       one model serves both modes
   * - ``<level>.v``
     - netlist without supply connections, and without the cells that have no
       signal pin (fill)
   * - ``<level>_pg.v``
     - netlist with supply connections and every cell of the layout
   * - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - parasitics of each corner. The kit's extraction rules are nominal, so
       the slow and fast files take 1.12 and 0.88 times the extracted
       capacitance, as sign-off does
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode, as used by the flow and sign-off

Release 1.5 (ECO 1)
-------------------

Release 1.5 is release 1.4 with one change to the register file, made as an
ECO on the routed top (*ECO 1: SLVERR and ID revision 0x02*). An access to an
unmapped word address (7 to 63) completes with SLVERR instead of OKAY, and
``ID`` reads 0x47435202 instead of 0x47435201. Both response outputs read
OKAY while their valid output is low. The interface document gives the rules
(Register map, Write and read channels, When requests meet). Software that
reads ``ID`` can tell the two releases apart.

For integration the block stays as it was. The outline, the pins, their
layers and shapes and the pin order are those of release 1.4, and the ECO's
LEF view differs from release 1.4's only in the antenna figures of four pins,
each now reaching other cells inside:

.. list-table::
   :header-rows: 1

   * - Pin
     - What changed inside
     - LEF figure that changed
   * - ``s_axil_bresp[1]``, ``s_axil_rresp[1]``
     - an output buffer drives the pin in place of a tie cell
     - ``ANTENNADIFFAREA`` 0.2992 to 0.7086 on Metal4
   * - ``seg_data[70]``, ``seg_data[78]``
     - a hold delay cell after the input buffer
     - ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAGATEAREA``

``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` were constant and are now timed
outputs of the fabric domain, with the budgets of the other ``s_axil_*``
outputs (7.5 ns, against ``clk`` in ``shift``). ``s_axil_bresp[1]`` comes from
the held write address and ``s_axil_bvalid``, ``s_axil_rresp[1]`` from a
register beside ``s_axil_rdata`` and ``s_axil_rvalid``, each through an output
buffer. Like every AXI4-Lite port, they carry no arc in the Liberty views of
either release, because their clock is made inside the block; the views'
753 timing arcs are the same in both. Bit 0 of both responses stays tied low.

Release 1.5 is signed off (commit ``d2d1dab``, run
``top-release-15-r1``, run record *ECO 1: SLVERR and ID 0x47435202 on release
1.4's routed top*). Setup at slow is +0.655 ns as before, hold at fast is
+0.100 ns in the functional mode and +0.090 ns in the shift mode (release
1.4: +0.097 and +0.026 ns), and the workload's power is 156.147 mW.
At commit ``d2d1dab``, ``make views-eco1`` writes the same set of views as
release 1.4's into ``build/gcr_eco1/views/``, and these are the views to hand
off for release 1.5. The repository holds no tags; ``git tag release-1.5
d2d1dab`` and ``git tag release-1.4 77a558a`` make them in a checkout.

From the commit after release 1.5, main carries release 1.5's function in
its RTL for the next base layers. That RTL is not built or signed off yet,
and ECO 1's build (``make eco1``, ``make views-eco1``) is only in
``d2d1dab``, because its patches no longer apply to main's RTL.

Release 1.7 (antenna diodes at the macros' edges)
-------------------------------------------------

Release 1.7 (commit ``967281b``, run record *Release 1.7: antenna diodes at
the macros' edges*) is release 1.6's design with an antenna diode beside
every pin at a tile's or an SRAM's edge inside the top. Release 1.6's GDS has
nets over the antenna limit where the top's wires meet the tiles' pins
(``check-antenna`` on that top built again); release 1.7's has none.

The outline, the pins (layer, shape and place) and the pin order tables are
release 1.6's. Against release 1.6's top built again from ``cba62a2``, the
LEF view differs only in the antenna figures of the top's own pins, whose
routes inside changed, and the timing views at three corners have the same
arcs with new values. The tile is release 1.6's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - setup at slow, hold at fast (functional, shift)
     - +0.614 ns; +0.089 ns, +0.088 ns
     - +0.606 ns; +0.086 ns, +0.084 ns
   * - power, sustained workload, typical corner
     - 154.810 mW
     - 154.805 mW
   * - static IR drop, port skew, clock slew
     - 0.23%, 0.134 ns, 67.4 ps
     - 0.20%, 0.154 ns, 70.3 ps
   * - antenna ratios in the GDS (``check-antenna``)
     - 33 nets over 220 (release 1.6's top built again)
     - none over 200

Release 1.7 passes sign-off at both levels from one ``make signoff``
(``top-release-17-r1``), and its views are the ones ``make views`` writes at
its commit. It is the release to hand off.

Release 1.6 (new base layers)
-----------------------------

Release 1.6 (commit ``d21cecc``, run record *Release 1.6: new base layers
with shared tie cells, spare cells and a two-pass repair*) builds release
1.5's function anew, so that the next fix can be an ECO in metal alone.

For integration the outline and the pins stay as they were: the die is
2,960.96 x 1,479.08 um, and every pin keeps release 1.5's layer, shape and
place. The pin order tables in this document, written again from release
1.6's routed top, are unchanged. What changes:

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 1.5
     - Release 1.6
   * - timing views (Liberty at three corners)
     - from release 1.4's top with the ECO
     - new, from release 1.6's top; the arcs are the same ports
   * - LEF view
     - pins and obstructions of release 1.4
     - the same pins and obstructions; the pins' antenna figures are new
   * - setup at slow, hold at fast (functional, shift)
     - +0.655 ns; +0.100 ns, +0.090 ns
     - +0.614 ns; +0.089 ns, +0.088 ns
   * - power, sustained workload, typical corner
     - 156.147 mW
     - 154.810 mW
   * - static IR drop, port skew, clock slew
     - 0.19%, 0.210 ns, 66.3 ps
     - 0.23%, 0.134 ns, 67.4 ps
   * - spare cells
     - none
     - 70 groups of six at the top and 16 groups of ten in each tile
       (``doc/spares_gcr.rst``, ``doc/spares_gcr_tile.rst``)

Inside, the tiles are smaller (655.20 x 714.42 um) and 24.96 um apart, with
the north band taking the height that they gave up. The chip's own
connection to the block does not see this.

Release 1.6 is signed off at both levels from one ``make signoff``
(``top-release-16-r1``), and its views are the ones ``make views`` writes at
its commit. Its GDS breaks the antenna rule at the tiles' pins (release 1.7
above); the open items below were written for releases 1.4 and 1.5.

Open items
----------

The block is signed off at both levels: release 1.4 (commit ``77a558a``)
gives ``SIGNOFF PASS`` for ``gcr_tile`` and ``gcr`` from one ``make
signoff`` (run record *Release 1.4: the top closed before routing, with a
designed clock root and pin plan*), and its views are the ones ``make views``
writes from it at that commit. Release 1.5 (commit ``d2d1dab``) is signed
off the same way, with its ECO, and its views are those of ``make
views-eco1`` at that commit. The items below
are release 1.4's; in release 1.5 only the shift mode's hold margin changed,
to +0.090 ns. What is left for integration to know:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 figure
     - What it means for integration
   * - Hold margin at the top
     - +0.097 ns at the fast corner in the functional mode, inside the top
       (``u_setup.b_row_lo[4]`` to ``u_setup.out_row_lo[4]``); +0.106 ns at
       the outputs. In the shift mode, +0.026 ns at the ``s_axil_rdata[11]``
       output, because the fabric registers are clocked 0.14 ns before the
       ``clk`` mean at that corner
     - Nothing inside the block. The output hold budgets hold as written
       when the chip's clock tree delivers ``clk`` with the insertion delay
       given under the port budgets above; in scan shift the AXI4-Lite
       outputs have the smallest margin.
   * - ``clk`` port skew
     - 0.188 ns at the slow corner against 0.5 ns
     - The port budgets hold as written.

The rows change no port budget or the outline. The pass-through
pins are fixed by the floorplan script and stay where the tables put them. The
north and south pins are placed by the flow's own script in their windows,
by query of the logic that they serve, and can move if the top's logic is
placed again, so the LEF view of each hand-off is the one to use.
