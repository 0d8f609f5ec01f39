Release 1.7: antenna diodes at the macros' edges
================================================

Release 1.7 is commit ``967281b``. It builds release 1.6's RTL, tile and top
floorplan to GDS again, with an antenna diode beside every pin at a macro's
edge at the top, and adds the own check ``check-antenna``, which measures
antenna ratios on the top's GDS with the tiles' and SRAMs' own metal and
gates. The tile's inputs are release 1.6's, and its figures equal that
release's. The die, the pins and the pass-through pin order are release 1.5's.

What changed
------------

- **Own check** ``check-antenna`` (*Own checks*, *Antenna ratios in the
  GDS*): the kit's KLayout antenna deck, in a stricter form made from it at
  run time, on ``build/gcr/final/6_final.gds``. A net above a ratio of 220
  (limit 200) fails it. ``make check-own`` runs it, and CI runs its
  self-test on three small layouts.
- **Edge diodes** (*Implementation*, *Routing*): before global routing, the
  top puts an ``sg13g2_antennanp`` beside each signal input of a tile, each
  SRAM input that logic drives and each top gate that a tile output drives,
  and again for the gates that a repair adds on a tile's output nets. The
  finish stage fails if such a pin has no diode on its net within 20 um.
  ``check-targets`` counts these diodes apart from ``repair_antennas``'s.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``top-rebuild-16-ant``
     - release 1.6's top built again from ``cba62a2`` (``make gcr`` in a fresh
       clone, with the tile of ``tile-trial-17a``, whose inputs are the
       same), then ``check-antenna`` on its GDS (668 s, two threads)
     - **FAIL**: 39 nets over 200, 33 of them over 220, 34 first over on
       Metal3 and 5 on Metal2; the worst 1,401.0, 1,399.7 and 1,273.0. Of
       their first gates 33 lie inside the tiles within 37 um of the tiles'
       north pins, two north of the tiles and four in the channel below the
       upper macro row (the nets were not traced). ``check_antennas`` after the build's
       last routing found none
   * - ``tile-trial-17a``, ``top-trial-17a``
     - ``make gcr_tile views-gcr_tile`` and then ``make signoff`` in an empty
       build folder, on the content of ``2186fec`` (the flow files were
       committed unchanged once the run had reached sign-off)
     - ``SIGNOFF PASS`` at both levels, ``check-xprop``, ``check-scan`` and
       ``check-flat`` PASS, ``check-targets`` OPEN (below); ``make signoff``
       ended with exit status 2, because ``check-antenna`` at ``2186fec``
       gave the deck a relative report path, which KLayout took from the
       GDS's folder: ``check-antenna: FAIL, the deck wrote no report``. The
       same GDS, run apart from the build with absolute paths while sign-off
       ran, gave no net over 200 (681 s, two threads), and so did ``make
       check-antenna`` with the script of ``967281b`` afterwards (712 s)
   * - ``tile-release-17-r1``, ``top-release-17-r1``
     - ``make signoff`` in a fresh clone of ``967281b`` with an empty build
       folder; ``967281b`` changes only ``scripts/check_antenna.sh`` from
       ``2186fec``
     - see *Release run*

The tile's own GDS (``build/gcr_tile/final/6_final.gds`` of
``tile-trial-17a``) through the same deck gave no net over 200 (168 s): the
tile's own nets, measured alone, are within the limit.

Release run
-----------

``top-release-17-r1`` (with ``tile-release-17-r1``) is ``make signoff`` in a
fresh clone of ``967281b`` with an empty build folder, 2026-12-26 18:36 to 20:28 UTC (1 h 52 min),
exit status 0. Its lines:

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults
   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   check-flat: PASS at both corners with extracted parasitics and propagated clocks
   TARGET routed top before repair, setup at the slow corner: 0.127 ns (at least -0.3 ns)
   TARGET routed top before repair, hold at the fast corner: -0.019 ns (at least -0.3 ns)
   TARGET top delay cells: 296 (at most 400)
   TARGET top antenna diodes: 1426, 1322 of them beside the macros' pins and the rest from repair_antennas on the router's violations
   check-targets: OPEN, every miss is listed in signoff/pending: tile_utilization
   check-antenna: the deck took 530 s
   ANTENNA nets over 200: 0, of them over 220: 0; markers of other rules: 0
   check-antenna: PASS, no net over the antenna ratio

Every figure of both sign-off reports equals ``top-trial-17a``'s and
``tile-trial-17a``'s but the bench's run time, and the lines of the top's
route, repair and finish logs that the trial figures below quote are the
same. ``check-targets`` is ``OPEN`` with the tile utilization listed in
``signoff/pending``, as in release 1.6.

``runs/signoff.csv`` holds the top's figures of release 1.7 since they were
recorded by ``signoff run signoff/gcr.toml --record`` on ``top-trial-17a``'s
build (``top-record-17a``: ``SIGNOFF PASS gcr: 30 passed``, the ``record``
check not applicable while it records). The release run's ``record`` check
compared against release 1.6's rows, which the clone of ``967281b`` holds, and
its figures lie within 2% of them. The tile's rows are release 1.6's, which
the tile's figures equal.

Trial figures
-------------

``top-trial-17a``'s logs:

.. code-block:: text

   edge diodes added before global routing: 1320
   edge diodes: 1338 pins, 0 without a diode within 20 um, farthest diode that counts 15.2 um
   global route overflow: 0
   edge diodes added after the repair: 0
   gate to detailed routing: setup 0.093 ns at slow, hold within clk -0.080 ns at fast, limit -0.30 ns
   eco_slow: edge diodes added: 2
   eco_shift: detailed routing passes: 1
   antenna violations: 11
   routed at the slow corner: setup 0.606 ns, 0 slew, 0 capacitance and 0 SRAM input pins over
   eco_guard: routed setup, slew and capacitance met at the slow corner, no repair
   eco_hold: routed hold 0.086 ns at the fast corner, no repair
   eco_hold_shift: routed hold 0.084 ns at the fast corner, no repair
   eco_hold_shift: detailed routing passes: 1
   antenna violations: 0
   edge diodes: 1337 pins, 0 without a diode within 20 um, farthest diode that counts 16.8 um

The 1,337 pins are 724 tile inputs (181 a tile), 432 SRAM inputs (54 a
macro: ``A_CLK``, ``A_MEN``, ``A_WEN``, ``A_ADDR``, ``A_DIN``, ``B_CLK``,
``B_MEN``, ``B_REN`` and ``B_ADDR``) and 181 top gates on the tiles' output
nets. A pin on a net whose diode stands within 20 um of it (``A_MEN`` and
``A_WEN`` share ``write_enable``) takes no second one.

Its sign-off and own checks (``make signoff``, exit status 2):

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults
   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   check-flat: PASS at both corners with extracted parasitics and propagated clocks
   check-targets: OPEN, every miss is listed in signoff/pending: tile_utilization
   TARGET top antenna diodes: 1426, 1322 of them beside the macros' pins and the rest from repair_antennas on the router's violations
   check-antenna: FAIL, the deck wrote no report

``top-rebuild-16-ant`` has 143 antenna diodes, all from ``repair_antennas``.

.. image:: pictures/gcr-release-1.7.png
   :width: 900

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``top-release-16-r1``)
     - Release 1.7 (``top-release-17-r1``, equal to ``top-trial-17a``)
   * - setup at slow, tile / top
     - +0.180 / +0.614 ns
     - +0.180 / +0.606 ns
   * - hold at fast, tile (both modes) / top functional / top shift
     - +0.080 / +0.089 / +0.088 ns
     - +0.080 / +0.086 / +0.084 ns
   * - routed top before its repair, setup at slow / hold at fast
     - -0.043 / -0.005 ns
     - +0.127 / -0.019 ns
   * - placed cells, tile / top / four tiles and the top
     - 17,865 / 20,022 / 91,482
     - 17,865 / 21,296 / 92,756
   * - antenna diodes at the top: beside macro pins / from ``repair_antennas``
     - none / 143 (``top-rebuild-16-ant``)
     - 1,322 / 104
   * - top cell area
     - 394,389 um2
     - 401,349 um2
   * - power, workload, typical (tile alone)
     - 154.810 mW (26.5 mW)
     - 154.805 mW (26.5 mW)
   * - static IR drop, top / tile
     - 0.23% / 0.05%
     - 0.20% / 0.05%
   * - port skew, top / tile
     - 0.134 / 0.086 ns
     - 0.154 / 0.086 ns
   * - clock slew, top / tile
     - 67.4 / 46.6 ps
     - 70.3 / 46.6 ps
   * - top wire length
     - 2,226,740 um
     - 2,230,294 um
   * - detailed-routing passes after the top's main route
     - four
     - two: one in the first repair pass, one antenna round in the second
   * - repair on the routed top
     - 1,124 s
     - 862 s
   * - ``check-antenna`` on the top's GDS
     - FAIL, 39 nets over 200, 33 over 220 (``top-rebuild-16-ant``)
     - PASS, no net over 200

Stage run times of ``top-trial-17a`` (s, eight threads from the clock tree
on, four before): floorplan 8, global placement 77, placement 33, clock tree
69, clock routes 93, hold 17 and 10, route 1,173, repair pass 1 50, 50 and
345, repair pass 2 19, 19 and 279, finish 62. The tile's: floorplan 1,
placement 38, clock tree 35, global route 237, detailed route 788, final 14.

What failed or went unchecked
-----------------------------

- **Placed cells: 92,756 for four tiles and the top, against release 1.6's
  target of at most 92,000** (release 1.6: 91,482). The top has 1,274 cells
  more than release 1.6's: 1,322 edge diodes, less 39 diodes from
  ``repair_antennas`` and 9 other cells. Two parts of the design may now carry more than
  they need, and neither was changed here: the tile's own diode beside each
  input (180 a tile, 720 in all), which the top's diode beside the same pin
  now also protects from the top's side, and the top's spare cells at 2.0%
  of its cells against about 1%.
- ``check-antenna`` passes nets up to a ratio of 220 against the limit of
  200; none is between the two in this release. It reads only the top's GDS.
- The edge diodes stand within 20 um of their pins (16.8 um at most), and the
  router chooses the metal on which each joins its net; ``check-antenna`` on
  the GDS is what shows that they protect the wires.
- No metal-only ECO was tried on the spares, and releases 1.5 and 1.4 were
  not built again from their commits.
- Sign-off's ``faults`` check is not applicable (no fault is listed), and
  the mutants were drawn only by sign-off's default draw at both levels.
