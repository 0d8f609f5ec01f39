Release 1.3: make signoff from an empty build folder, both levels signed off
===========================================================================

Release 1.3 is commit ``84a613e``. Its flow is that of ``339fe0e`` (the ECO
guard step takes buffers off any clock delay chain whose port registers come
out late); the commits after it change only documents, pictures and run
records, and empty ``signoff/pending``. The cause and the trial of the guard step are in the
*gcr tenth pass* record (``runs/gcr-route-10.rst``).

How it was run
--------------

A fresh clone at ``84a613e``, with ``build/`` a link to an empty folder, ran
``make signoff`` once, from 08:00:39 to 10:14:17 UTC on 2026-12-24, on this
machine (15 cores) with ``FLOW_HOME`` and ``PDK_ROOT`` at their installed
places, ``TMPDIR=/tmp`` and an empty ``HOME``. Nothing in the checkout changed
during the run, and the run was not stopped or resumed. Runs
``tile-signoff-r13`` and ``top-signoff-r13``.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage (UTC, time each result was written)
     - Time
   * - tile synthesis to GDS
     - 08:00 to 08:17
   * - tile views, tile sign-off in the background (``SIGNOFF PASS``)
     - 08:17 to 08:25
   * - top synthesis to the clock stage's database (``4_cts.odb``)
     - 08:17 to 08:25
   * - global and detailed routing, slow and fast extraction
     - 08:25 to 08:40
   * - ECO slow, fast, guard and hold steps
     - 08:40 to 09:41
   * - finish, GDS, views
     - 09:41 to 09:42
   * - top sign-off (``drc`` 1,638 s of it)
     - 09:42 to 10:10
   * - own checks
     - 10:10 to 10:14

The routed database (``5_route.odb``) and the fast step's database are equal
byte for byte to release 1.2's, and the hold step's database to that of the
trial ``top-signoff-10d``. The GDS files equal those runs' record by
record, apart from the dates in the library and structure headers (compared
by a short record-by-record reading of both files). The guard step did what the trial did:

.. code-block:: text

   eco_guard, routed, before repair, scan_en free, slow corner: setup WNS -6.137 ns, TNS -5787.407 ns, hold WNS 0.198 ns
   late port registers on clknet_gcr_1160 at 4.000 ns, mean 3.436 ns: 3 of 4 chain buffer(s) removed
   eco_guard: clock delay: 1 late port register clock nets, 3 buffers removed
   eco_guard, after repair pass 2, scan_en low, slow corner: setup WNS 0.618 ns, TNS 0.000 ns, hold WNS 0.179 ns

(The guard step's first line is with ``scan_en`` free, which times shift
paths at the functional period; the ``scan_en`` low lines are the functional
mode.)

Sign-off
--------

The tool's lines (``build/signoff-gcr_tile.log`` and the top's run in the
``make signoff`` output):

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: setup_slack_ns=0.26726 hold_slack_ns=0.046788 power_mw=26.95

   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
         setup/func/slow_1p08V_125C 0.54025 ns, u_accum.fetch_addr[1] to u_accum.g_slice[2].u_slice.add_written
         hold/func/fast_1p32V_m40C 0.027401 ns, u_resolve.cov_data[39] to u_resolve.word_magnitude[38] (SCD)
         hold/func/slow_1p08V_125C 0.19986 ns; hold/func/typ_1p20V_25C 0.11439 ns
   PASS  clocks       13 of 13 items passed
         port_skew/func/slow_1p08V_125C/clk 0.37213 ns (at most 0.5), u_resolve.cov_data[35] at 3.059, mean 3.432
         port_skew/func/slow_1p08V_125C/fabric_clk 0.1302 ns (at most 0.5)
         slew/func/typ_1p20V_25C 83.566 ps (at most 150)
   PASS  ir           drop/VSS 0.27692 % (at most 1.8); drop/VDD 0.2705 %
   PASS  drc          3 of 3 items passed, 1638 s
   PASS  lvs, antenna, routing, macros, gatesim, power, mutants, coverage, levels, goals, record
   SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults

   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   check-flat: PASS at both corners with extracted parasitics and propagated clocks
   TARGET clock gcr slow tile registers' mean is -0.040 ns from the top registers' mean (tolerance 0.150 at slow)
   TARGET clock gcr slow SRAMs lead the slice registers by 0.980 ns (window 0.41 to 1.27)
   TARGET clock gcr fast SRAMs lead the slice registers by 0.407 ns (window 0.30 to 1.58)
   check-targets: PASS

``make signoff`` ended with status 0. Gate-level simulation of the final
netlist (``gatesim``, workload test, four seeds) printed:

.. code-block:: text

   workload: 45054 span updates in 45104 cycles
   FIGURE span_rate 0.999

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (``top-signoff-r12``)
     - Release 1.3 (``top-signoff-r13``)
   * - verdict of ``gcr``
     - ``SIGNOFF FAIL`` (clocks)
     - ``SIGNOFF PASS``
   * - ``clk`` port skew at slow / typical / fast
     - 0.563 / 0.495 / 0.432 ns
     - 0.372 / 0.276 / 0.251 ns
   * - setup at slow
     - +0.540 ns
     - +0.540 ns
   * - hold at fast / typical / slow
     - +0.031 / +0.114 / +0.199 ns
     - +0.027 / +0.114 / +0.200 ns
   * - power, workload, typical corner
     - 164.01 mW
     - 164.00 mW
   * - static IR drop (``VSS``)
     - 0.278%
     - 0.277%
   * - tiles' registers against the top's, slow
     - +0.004 ns
     - -0.040 ns
   * - SRAM lead at slow / fast
     - 0.977 / 0.405 ns
     - 0.980 / 0.407 ns

The release's figures equal those of the trial ``top-signoff-10d``.

Cells of the final databases (``scripts/cell_breakdown.tcl``): the top has
25,683 placed cells without fill (9,473 synthesized logic, 3,195
flip-flops, 63 clock gates, 1,917 clock tree buffers, 3,090 repair buffers,
1,658 delay cells, 1,044 antenna diodes, 5,243 tie cells), and each tile
19,279 (12,087 synthesized logic, 2,359 flip-flops, 20 clock gates, 872 clock
tree buffers, 1,417 repair buffers, 153 delay cells, 2 antenna diodes, 2,369
tie cells). All levels: 4 x 19,279 + 25,683 = 102,799 placed cells without
fill. The synthesized counts are 14,995 for the tile and 13,748 for the top
(13,736 cells of logic, flip-flops, clock gates and ties, with the 12
macros).

The pin order tables, generated again from this run's database by
``scripts/pin_order.py``, are unchanged. ``doc/floorplan.png`` is drawn from
it. Metal1 to Metal5 of its GDS, drawn by ``flow/common/picture.py``:

.. image:: pictures/gcr-release-1.3.png

Recorded figures
----------------

After the release run, ``signoff run signoff/gcr_tile.toml --record`` and
``signoff run signoff/gcr.toml --record`` ran on the same build folder, each
with its own ``--out``, and wrote ``runs/signoff.csv`` (runs
``tile-signoff-r13-record`` and ``top-signoff-r13-record``). Both gave the
same verdict and figures as the release run, with ``record`` not applicable
since it writes rather than compares:

.. code-block:: text

   SIGNOFF PASS gcr_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS gcr: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: setup_slack_ns=0.54025 hold_slack_ns=0.02739 power_mw=164 cell_area_um2=4.5357e+05

The tile's recorded figures were unchanged. The top's replaced those of
the eighth pass (setup 0.573 ns, hold 0.015 ns, 163.47 mW).

What is still open
------------------

The block is signed off at both levels, and ``signoff/pending`` is empty.
These weaknesses stay, and are listed in the README:

- The ECO's detailed routing in the band between the upper macro row and the
  tiles, where the clock has only Metal4 and Metal5, can route a short clock
  net long (0.37 to 0.60 pF on 110 to 190 um nets in the tenth pass's runs).
  The guard step corrects late port registers after the fact; the routing
  itself is not changed.
- The clock stage balances on global routes and the ECO corrects the routed
  tree with delay buffers (1,658 delay cells in the top).
- Hold at the fast corner has +0.027 ns of margin at the top.
- The mutants check notes survivor 91 (``rtl/gcr_bin_buffer.sv:154``), listed
  in ``doc/verification.rst``.
