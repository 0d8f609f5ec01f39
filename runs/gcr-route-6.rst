gcr sixth pass: clock leaves placed before routing, repair after routing without moving the clock
====================================================================================================

This pass follows the fifth (``runs/gcr-route-5.rst``), whose fast ECO
stopped in the detailed router and whose routed clock moved after the slow
ECO relocated 31 leaf buffers. Trials ran in work trees of their own, each
from the stage that its change touched, on four threads unless named.

ECO on the fifth pass's routed database
---------------------------------------

Commit ``5d7f516`` adds hold repair at the slow corner to the slow ECO and lets
the post-route antenna repair leave congested guides (``-allow_congestion``).
Both ECO stages ran on a copy of the fifth pass's ``5_route.odb`` and its
extracted parasitics.

.. code-block:: text

   eco_slow  clock leaf buffers moved: 30, weak drivers buffered: 8
             after setup repair on the route stage's parasitics, scan_en low: setup WNS +0.607 ns
             hold repair at slow, scan_en free: 31 hold buffers, -0.817 -> +0.075 ns (estimate)
             nets changed or moved: 728; router violations: 0; antenna violations: 1
             routed again, scan_en low, slow corner: setup WNS -0.952 ns, hold WNS -1.108 ns
   eco_fast  routed, before repair, fast corner: setup WNS -0.633 ns, hold WNS -1.267 ns
             delay cells after the tiles: 56 for 35 register inputs; 569 hold buffers
             after repair: hold WNS +0.050 ns; nets changed or moved: 2369
             detailed route: 22,053 violations, 4,697 after eleven iterations (26 min); stopped

The worst setup path after the slow ECO runs from ``u_accum.fetch_addr[1]``
into ``u_accum.g_slice[0].u_slice.add_written``. Its launch clock takes
1.740 ns from ``clkbuf_0_u_accum.fetch_gclk`` to the leaf
``clkbuf_2_1__f_u_accum.fetch_gclk``, one of the leaves that the stage moved:
the detailed router gave the leaf's input net 4.33 kOhm of wire (90
segments), where the fifth pass's own run of the same stage gave it
1.49 kOhm (34 segments). The same moves and the same repair, with 31 hold
buffers more, thus routed the clock into a different shape, and the fast
corner then needed 569 hold buffers, which the detailed router could not
place wires for in reasonable time. Moving clock leaves after routing makes
the routed clock depend on how the router happens to detour in the crowded
channel; the leaves have to be in place before routing, and the ECO should
not move them.

Leaves before routing
---------------------

``scripts/clock_leaf_distance.tcl`` counts the clock leaf nets whose farthest
register lies over 100 um from the leaf buffer. On the fifth pass's clock
stage database (``4_2_clock.odb``) there were 120 of 684, up to 885 um. The
tree stage clusters some gated clocks' registers across the die (six
registers of ``u_setup.c_gclk`` on one leaf, five near x = 1,130 um and one
at x = 1,996 um), and the clock stage's rounds put delay buffers and move
loads between nets after its first relocation.

The clock stage now, in each round and before any balancing step, splits a
leaf net whose registers spread over 120 um (width plus height of their box)
in two along the longer side, and moves a leaf buffer that stands over
50 um from its registers' centroid (at most twice a buffer).

On the tree stage database of the fifth pass, in 34 rounds (commit
``6a1e798`` with ``91ada49``; the same figures again on commit ``18c34e3``):

.. code-block:: text

   balancing, round 0: leaf nets spread over 120 um: 219 split
   balancing, round 1: leaf nets spread over 120 um: 82 split
   balancing, round 2: leaf nets spread over 120 um: 16 split
   balancing, round 3: early core leaves: 48 nets delayed
   ...
   balancing, round 34: tiles +0.014 ns, SRAMs -0.072 ns from their targets, done
   leaf buffers left far from their registers after two moves: 0
     registers 3114: mean 2.839, min 2.575, max 3.536, spread 0.961
     SRAM clock pins 16: mean 1.962, min 1.945, max 1.978, ahead of the slices by 0.778
   global route, after balancing, scan_en low, slow corner: setup WNS -4.907 ns, hold WNS -0.327 ns
   worst register clock slew at the slow corner: 0.141 ns
   hold (placement estimates, fast): -0.098 -> +0.150 ns

.. list-table::
   :header-rows: 1

   * - Clock stage figure
     - Fifth pass
     - Sixth pass
   * - leaf nets with a register over 100 um from the buffer
     - 120 of 684 (worst 885 um)
     - 1 of 968 (103 um)
   * - register arrival spread at slow, global routes (ns)
     - 0.814
     - 0.961
   * - SRAM lead at slow (ns)
     - 0.894
     - 0.778
   * - setup at slow on global routes, scan_en low (ns)
     - -5.672
     - -4.907
   * - hold at slow on global routes (ns)
     - -0.228
     - -0.327
   * - worst register clock slew at slow (ns)
     - 0.149
     - 0.141

The leaf counts are from ``scripts/clock_leaf_distance.tcl`` on each pass's
``4_2_clock.odb``. The split leaves add 284 leaf nets and their buffers.

Trials after it
---------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Outcome
   * - ``91ada49``
     - route stage on the clock stage's database above
     - global route left 31 overflow on Metal5, reported in four gcells of
       the column at x = 2,030.4 to 2,037.6 um between y = 511 and 576 um,
       one track over a capacity of 20 or 21 each; the stage fails on any
       overflow
   * - ``f81dffe``
     - route stage lets the detailed router take up to 40 overflow
     - antenna repair on the global routes ran (98 jumpers for 90 nets, 30
       diodes), then ``estimate_parasitics -global_routing`` stopped with
       ``EST-0005``: with overflow the router keeps no routes to estimate
       from. The limit was taken out again.
   * - ``f0dc430``
     - Metal5 adjustment 0.05 over the channel (y = 488 to 570 um) in the
       clock, route and ECO stages
     - the clock stage's first global route put the latest register at
       5.145 ns (4.363 ns before); 250 leaf nets were delayed in one round,
       and the stage ended after 42 rounds with a spread of 1.548 ns and setup
       at -6.696 ns on global routes; stopped at the route stage
   * - ``73537f6``
     - as ``f0dc430``, the leaf target taken again as the median after the
       first splits
     - 282 leaf nets delayed in one round and 287 delay buffers removed in
       another; stopped at round 16 and reverted (``600dc16``)
   * - ``18c34e3``
     - channel adjustment in the route and ECO stages only
     - clock stage as above; global route left 29 overflow (25 on Metal5, 4 on
       Metal4) in the same column, from y = 482 to 576 um, each one over a
       capacity of 19 or 20. The router also reported Metal5's resources as
       46,247,121 (444,172 without the region), so the region adjustment is
       not used.
   * - ``689e7cf``
     - Metal3 keeps 0.4 of its tracks in reserve (platform 0.5) in the route
       and ECO stages
     - global route overflow 0 (Metal3 38.6%, Metal5 30.6% used); this is the
       flow of release 1.0, whose route, ECO and sign-off figures are in
       ``runs/release-1.0.rst``

Every cell of the overflowing column sits one track over, from the upper
macro row's top edge to the tiles' lower edge: the east-west traffic across
that cut of the channel exceeds its horizontal tracks. Clock nets may use only
Metal5 there, and the leaf splits added 284 clock nets. Metal3 is the other
horizontal signal layer.

The release
-----------

The flow of commit ``689e7cf`` is release 1.0 (``runs/release-1.0.rst``). Its
slow ECO moved no clock leaf buffer. Its fast ECO repaired hold with 355 hold
buffers and routed to 0 violations, but its legalization shifted routed cells
beside the new ones, clock leaf buffers among them, and their nets were
routed again: the input net of one leaf took 0.948 ns at the fast corner and
hold went to -0.545 ns after a repair that had reached +0.052 ns.

ECO trial with routed cells held
--------------------------------

Commit ``68e8da2`` (branch trial) locks every instance that stands as
routed while the ECO's legalizer runs, so that only cells that the stage
adds, resizes or moves can move. The fast ECO ran with it on the release's
``5_2_eco_slow.odb`` and parasitics, on four threads (the release ran eight,
so its detailed routing is not the same run).

.. code-block:: text

   eco_fast   routed, before repair, scan_en free, fast corner: setup WNS 0.035 ns, hold WNS -0.546 ns
              delay cells after the tiles: 68 for 55 register inputs; 355 hold buffers; hold WNS +0.052 ns
              legalized with 24747 routed instances locked
              nets changed or moved: 812 (release: 2,076)
              detailed route: 2,348 violations after the first pass, 0 after three more; router violations: 0, antenna violations: 0
              routed again, scan_en free, fast corner: setup WNS 0.051 ns, hold WNS 0.024 ns (release: -0.545 ns)
   same database timed at the slow corner on the stage's own extraction (a session of its own):
              scan_en low: setup WNS -0.797 ns, TNS -1.351 ns; scan_en free: hold WNS 0.142 ns
              9 pins over the slew limit (worst 4.36 ns at u_accum.g_slice[1].u_slice.read_address[7]),
              6 over the capacitance limit (worst wire12464/X 0.54 pF)

With the routed cells held, the fast ECO's hold repair survives its own
routing: +0.024 ns at the fast corner against -0.545 ns, with 812 nets routed
again instead of 2,076. What it leaves is what the slow ECO left: one
pass-through input path (``fb_in_data[105]``, the repeater ``wire12464``
driving 0.54 pF) at -0.797 ns, and a few slew and capacitance pins. This
trial had no sign-off run; the flow's own extraction is nominal, and
sign-off's slow corner reads capacitance 1.12 times higher. The legalizer
still puts some new cells far from where the repair placed them (largest
displacement 382.5 um), because the channel is full there.
