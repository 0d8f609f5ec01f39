gcr fifth pass: clock on global routes, tile views with wires, own checks' parasitics
===================================================================================

This pass goes after the causes that the fourth pass left to the repair after
routing (``runs/gcr-route-4.rst``). It was run in a work tree of its own, with
``make gcr-gds`` on four threads, from the commits named in each step.

Flat hold of the tile updates (review O9)
-----------------------------------------

One failing path of the fourth pass, ``u_tile1`` ``upd_contrib[19]`` into
``u_accum.g_slice[1].u_slice.entry_contrib[19]``, was timed in OpenSTA at the
fast corner on sign-off's parasitics, once through the tile's view and once
flat.

.. list-table::
   :header-rows: 1

   * - Row
     - Through the view
     - Flat, tiles' SPEF first
     - Flat, top's SPEF first
   * - clock at ``u_tile1/clk`` (ns)
     - 0.612
     - 0.611
     - 0.611
   * - clock to ``upd_contrib[19]``, with the tile's insertion delay (ns)
     - 0.834
     - 0.665
     - 0.920
   * - load on the tile's output buffer (pF)
     - 0.191
     - 0.003
     - 0.193
   * - top wire to the slice register's ``D`` (ns)
     - 0.067
     - 0.000
     - 0.072
   * - data arrival (ns)
     - 1.513
     - 1.276
     - 1.603
   * - capture clock, uncertainty and hold time (ns)
     - 1.451
     - 1.532
     - 1.450
   * - hold slack (ns)
     - +0.062
     - -0.256
     - +0.153

The difference sat in the flat check's parasitics. A net that crosses a
tile's edge is one net in the flat netlist, and a later ``read_spef``
replaces its network. The check read the tiles' SPEF first and the top's
last, and the top's network alone never reaches the driver inside the tile,
so every such net was timed with no wire. With the top's SPEF first the
tile's reading joins its part to the top's at the tile pin, and the view's
figure is the more pessimistic one. ``check-flat`` now reads the top first and
fails when any net on a tile pin has no wire; with the old order it failed so
on 174 of 920 nets. On the fourth pass's database and sign-off's parasitics
the corrected check passes at both corners (worst update hold +0.130 ns at
fast), and ``check-targets`` with the same order and the derived SRAM window
passes too (tiles' registers 0.080 ns early at slow, SRAM lead 0.880 ns at
slow and 0.383 ns at fast). ``scripts/clock_report.tcl`` had the same order.

The tile's Liberty views had a fault of their own: the old generator extracted
the tile but never read the result back, so the views had no wires. The new
generator (``make views``) times each corner on that corner's SPEF, and the
tile's clock latency at slow rose from 1.087 ns to 1.310 ns. The top of this
pass is built against these views.

Trials
------

Each trial ran from the stage that its change touched.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - a
     - new clock stage on the fourth pass's tree database
     - balanced in 21 rounds: register spread 1.221 to 0.732 ns, tiles within
       0.06 ns, SRAM lead 0.590 ns, worst register clock slew 0.149 ns at
       slow; one clock net ended with 11 loads after leaf splits
   * - b
     - slow-corner estimates scaled by 1.09 (placement) and 1.31 (layers) in
       every stage
     - placed setup -1.545 ns against +0.068 ns; on global routes the clock
       port drove 0.95 pF at 0.84 ns of slew, and the SRAM branch ended
       1.02 ns late, which the stage could only report
   * - c
     - as b, with the tile views that have wires
     - global route of the tree database left 5,428 overflow after 50
       iterations (4,059 on Metal4), over the upper macro row, at 35.6%
       usage; stopped
   * - d
     - placement with the kit's estimates, scaled from the tree stage on
     - global route of the tree database: 0 overflow at 28.6% usage in 3.5
       minutes. Clock stage balanced in 26 rounds, but one slice register
       stayed 1.5 ns late; hold repair on global routes started from
       -1.100 ns at 874 endpoints, ended at -0.276 ns with fast setup at
       -5.371 ns, and the route stage's global route then left 88 overflow
   * - e
     - clock stage also removes the delay buffer ahead of a late register
     - one register alternated between early and late for 26 rounds; the
       stage ran out of rounds (spread 0.607 ns, clock slew 0.324 ns)
   * - f
     - a register made earlier is never delayed again
     - balanced in 33 rounds: spread 0.814 ns, SRAM lead 0.894 ns, tiles
       within 0.031 ns, worst register clock slew 0.149 ns, slow hold -0.228
       ns (-1.106 ns in trial d)

Fast-corner hold on global routes stays near -1 ns even with the tree
balanced at the slow corner (-0.994 ns at 1,170 endpoints in trial f, worst
on a scan path into the pass-through stage). On the fourth pass the same
estimate read -1.005 ns while the routed, extracted top read -0.095 ns before
its fast ECO, so the global-route estimate at the fast corner is far more
pessimistic than extraction.

The pass
--------

The pass ran trial f's clock stage, with hold repaired at the fast corner on
placement estimates (commit ``e855353``; the route stage's comments changed
after it, no command), with ``make gcr-gds`` on four threads.

.. code-block:: text

   place        slow, ideal clocks, scan_en low: setup WNS +0.273 ns
   cts          after repair, scan_en low, slow: setup WNS +0.211 ns, hold WNS +0.069 ns
   clock_route  registers 3114: mean 2.971, min 2.746, max 3.560, spread 0.814
                SRAM clock pins ahead of the slices by 0.894
                u_tile0..3 within +0.005 to -0.031 ns of the register mean (view latency 1.310)
                worst register clock slew at the slow corner: 0.149 ns
   hold         before repair, fast: hold WNS -0.085 ns; after repair: +0.148 ns
   route        global route overflow: 0
                global route, after repair, scan_en low, slow: setup WNS -0.080 ns
                routed, scan_en low, slow corner: setup WNS 0.145 ns
                router violations: 0, antenna violations: 1
   eco_slow     clock leaf buffers moved: 31 (fourth pass 80), sized up: 0
                weak drivers buffered: 8
                routed again, scan_en low, slow: setup WNS 0.554 ns; scan_en free: hold WNS -0.303 ns
   eco_fast     routed, before repair, scan_en free, fast: setup WNS -0.313 ns, hold WNS -0.441 ns
                after repair on routed parasitics: hold WNS 0.050 ns
                [ERROR DRT-0352] Input route guides are congested.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth pass
     - Fifth pass
   * - setup at global route, after repair, slow (ns)
     - +0.087
     - -0.080
   * - setup routed, before the ECO, slow (ns)
     - -2.394
     - +0.145
   * - clock leaf buffers the ECO moved
     - 80
     - 31
   * - fast hold, routed, before the fast ECO (ns)
     - -0.095
     - -0.441
   * - slow hold after the slow ECO (ns)
     - +0.075
     - -0.303

The routed top before the ECO now sits within 0.23 ns of global route at the
slow corner, against 2.5 ns on the fourth pass, and the ECO moved 31 clock
leaves instead of 80. The pass did not finish. The fast ECO's hold repair
added enough delay cells that the incremental global route left congested
guides, and the detailed router refused them (``DRT-0352``), so there is no
final database and no sign-off run of this pass. Hold is also worse than on
the fourth pass at both corners, which the balancing at the slow corner alone
does not prevent: the tree mixes wire-heavy trunks with chains of delay cells,
and the two scale differently from slow to fast.

Clock leaves still end far from their registers. The clock stage moved 185
leaves to their registers' centroids, but the legalizer put some of them up
to 309 um away in the crowded channel, and the slow ECO moved 31 leaves by up
to 489 um.

Instances of the slow ECO's database by kind (``make cell-breakdown`` on
``5_2_eco_slow.odb``; the fourth pass's final in brackets): synthesized logic
9,473 (9,473), flip-flops 3,195 (3,195), clock gates 63 (63), clock tree
buffers 1,238 (1,384), repair buffers 2,925 (2,662), delay cells 1,155
(1,108), antenna diodes 1,016 (1,021), tie cells 5,243 (5,243).

Left for the next pass: balance the tree at both corners, or with wire in
place of delay-cell chains; keep room beside the slice and resolve registers
for their leaf buffers; and bound the fast ECO's hold repair so that its
global route stays clean, or give it a second, cleaner route. The fourth
pass stays the best routed top.
