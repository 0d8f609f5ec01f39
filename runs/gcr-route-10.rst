gcr tenth pass: the tiles' clock measured on the slow extraction, and release 1.2
===================================================================================

Release 1.2, made in this pass, is commit ``72e1bce``. It was not signed off.

This pass changes the slow ECO step only (commit ``72e1bce``). The stages up
to routing are those of release 1.1 (same content stamps), so every trial
here starts from release 1.1's routed database (folder ``gcr-r6``), and the
clean run's stages up to routing give the same databases. The ECO sessions
run on eight threads, as in ``make``.

Cause of the tiles' miss
------------------------

Release 1.1 failed one own target: ``check-targets`` found the tiles'
registers 0.167 ns ahead of the top's at the slow corner, against a
tolerance of 0.150 ns. The slow ECO step had measured the tiles and given
each two delay buffers on its clock pin. We timed the databases of release
1.1 again, with the step's own procedures, on different parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Database and parasitics
     - Register mean
     - Tiles against the mean (``u_tile0`` to ``u_tile3``)
   * - routed, route stage's ``route.spef`` (what the step read)
     - 3.210 ns
     - -0.232, -0.301, -0.294, -0.246 ns
   * - after the slow step, its own slow extraction
     - 3.438 ns
     - -0.143, -0.202, -0.211, -0.185 ns
   * - after the last ECO step, its own slow extraction
     - 3.439 ns
     - -0.103, -0.174, -0.174, -0.122 ns

The port registers' delay buffers move the mean by only 0.032 ns (759
buffer-register pairs of 0.130 ns over 3,114 registers), so the likely cause
named in release 1.1's notes is a small part. Most of the error is in the
parasitics. ``route.spef`` is extracted at nominal capacitance with the
estimate's via resistances (a tenth of the kit's), while the views and
sign-off extract the slow corner at 1.12 times nominal with the kit's. The
top's register tree is about 3.2 ns long and slows with the capacitance,
while a tile stands at its clock pin (about 1.6 ns into the top) plus the
view's fixed latency (1.310 ns). On the slow extraction of the same routed
database the mean is 3.388 ns and the tiles stand 0.294 to 0.369 ns ahead.

Trials of the slow step
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - Trial
     - Change
     - Tile buffers
     - Slow setup after the step (``scan_en`` low)
     - Slow hold after the step
   * - release 1.1
     - none (``route.spef`` for everything)
     - 2, 2, 2, 2
     - -0.132 ns
     - -0.092 ns
   * - 10a
     - the whole step on the slow extraction
     - 2, 3, 3, 2
     - -0.210 ns
     - -1.409 ns
   * - 10b
     - only the tiles measured on the slow extraction, counted against the
       mean after the port buffers
     - 2, 3, 3, 3
     - -0.271 ns
     - -1.100 ns
   * - 10c
     - 10b, and each delay chain connected again in its shortest order
     - 2, 3, 3, 3
     - -1.013 ns
     - -0.263 ns

10a also changed the port registers' counts (50 leaf nets and 144 buffers
against 48 and 133) and buffered 20 weak drivers instead of 8. Its hold
miss and 10b's have one cause. The six buffers of the port delay chain
after ``clkbuf_leaf_41_clk`` start at their loads' centroid, where the rows
are full, and the legalizer put them alternately about 95 um either side:

.. code-block:: text

   clkbuf_leaf_41_clk  1975.2 495.2
   clkbuf_gcr_1103     2071.2 495.2
   clkbuf_gcr_1104     2069.8 514.1
   clkbuf_gcr_1105     1883.5 517.9    net to 1106 routed at 0.525 pF (10b)
   clkbuf_gcr_1106     2065.9 506.5
   clkbuf_gcr_1107     2073.6 514.1
   clkbuf_gcr_1108     1885.4 514.1    8 registers, u_passthru.fb_out_data[40..47]

Release 1.1 had the same places, and its router happened to route the three
190 um nets short. In 10a and 10b one of them detoured to 0.525 to 0.597 pF,
and the clock of ``u_passthru.fb_out_data[40]`` came 1.0 ns late. Trial 10c
connects each chain's buffers again, once legalized, in the order that makes
the path from the driver through them to the loads shortest (29 of 53 chains
reordered, 7,853 um to 6,889 um in all). Its leftover misses are routes of
existing nets that the detailed router moved: the leaf net of
``clkbuf_leaf_7_clk`` (110 um to the first chain buffer, routed at
0.389 pF), the trunk net after ``clkbuf_3_1_0_clk`` (0.965 ns) and the Q net
of ``u_passthru.fb_out_data[118]`` (0.677 pF, 4.25 ns of slew). The later
steps are there for such misses. 10b's and 10c's tiles measured after the
step, on its own slow extraction:

.. code-block:: text

   10b: u_tile0 -0.144  u_tile1 -0.073  u_tile2 -0.075  u_tile3 -0.060 ns (mean 3.442 ns)
   10c: u_tile0 -0.103  u_tile1 -0.043  u_tile2 -0.058  u_tile3 -0.037 ns (mean 3.435 ns)

``72e1bce`` is 10c.

Trial chain of ``72e1bce``
--------------------------

The fast, guard and hold steps of ``72e1bce`` then ran on 10c's database in
the trial folder (run ``top-eco-hold-10c``). Each needed one session, except
the guard step, which took a second round for one capacitance pin.

.. code-block:: text

   eco_slow, routed again, scan_en low, slow corner: setup WNS -1.013 ns, hold WNS -0.263 ns; SRAM lead 1.053 ns
   eco_fast, routed again, scan_en low, fast corner: setup WNS 2.253 ns, hold WNS 0.001 ns; SRAM lead 0.400 ns
   eco_guard_round2, routed again, scan_en low, slow corner: setup WNS 0.540 ns, hold WNS 0.121 ns; SRAM lead 0.977 ns
   eco_hold, routed again, scan_en low, fast corner: setup WNS 2.242 ns, hold WNS 0.031 ns; SRAM lead 0.405 ns

On the hold step's own slow extraction the register mean is 3.432 ns, the
tiles stand at -0.037, +0.019, +0.036 and +0.096 ns against it, and the
worst hold at the slow corner is +0.199 ns. The slow step's leftover misses
were repaired by the later steps.

Release 1.2: one make signoff from an empty folder
--------------------------------------------------

A fresh clone at ``72e1bce``, with ``build/`` a link to an empty folder, ran
``make signoff`` once, from 04:11 to 07:07 UTC, on this machine (15 cores)
with ``FLOW_HOME`` and ``PDK_ROOT`` at their installed places and
``TMPDIR=/tmp``. Nothing in the checkout changed during the run. Its routed
database equals release 1.1's byte for byte, and every ECO step log reads as
the trial chain's above (runs ``tile-signoff-r12`` and ``top-signoff-r12``).

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
         setup/func/slow_1p08V_125C 0.53959 ns, u_accum.fetch_addr[1] to u_accum.g_slice[2].u_slice.add_written
         hold/func/fast_1p32V_m40C 0.030859 ns; hold/func/slow_1p08V_125C 0.19875 ns
   FAIL  clocks       12 of 13 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.56265 ns (at most 0.5), u_passthru.stage_a_data[85]$_DFF_P_/CLK at 3.994, mean 3.432; 8 of 555 port registers over
   PASS  drc, lvs, antenna, ir (VSS 0.278%, VDD 0.270%), gatesim, power (164.01 mW), record
   SIGNOFF FAIL gcr (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, faults
   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   check-flat: PASS at both corners with extracted parasitics and propagated clocks
   TARGET clock gcr slow tile registers' mean is +0.004 ns from the top registers' mean (tolerance 0.150 at slow)
   TARGET clock gcr slow SRAMs lead the slice registers by 0.977 ns (window 0.41 to 1.27)
   TARGET clock gcr fast SRAMs lead the slice registers by 0.405 ns (window 0.30 to 1.58)
   check-targets: PASS

Both of release 1.1's sign-off misses are closed (hold at the pass-through
inputs and the SRAM read data pin), and so is its own-target miss (the
tiles from -0.167 to +0.004 ns). One new miss came in. The eight registers
``u_passthru.stage_a_data[40, 49, 57, 58, 59, 67, 76, 85]`` stand 0.563 ns
after the mean at the slow corner, 0.063 ns over the limit. They sit behind
the four-buffer chain from ``clkbuf_leaf_7_clk``, which the slow step
reordered. Its first net, 110 um long, routed at 0.370 pF:

.. code-block:: text

   clkbuf_3_1_0_clk/X   0.139 pF  0.968 ns   (trunk net, routed by the ECO steps)
   clkbuf_leaf_7_clk/X  0.370 pF  0.350 ns
   clkbuf_gcr_1159/X    0.005 pF  0.700 ns   (wire delay of the net before it)
   clkbuf_gcr_1160/X    0.011 pF  0.158 ns
   clkbuf_gcr_1158/X    0.009 pF  0.143 ns
   clkbuf_gcr_1157/X    0.056 pF  0.199 ns   8 registers at 4.194 ns (late arrival)

This is finding E13 of the review: a reordered chain can hold a long net.
Release 1.1 connected the same leaf to ``clkbuf_gcr_1157`` and routed it
short.

Cells of the final databases (``make cell-breakdown``): the top has 25,681
placed cells without fill (9,473 synthesized logic, 3,195 flip-flops, 63
clock gates, 1,920 clock tree buffers, 3,084 repair buffers, 1,660 delay
cells, 1,043 antenna diodes, 5,243 tie cells), and each tile 19,279. All
levels: 4 x 19,279 + 25,681 = 102,797 placed cells without fill.

The pin order tables, generated again from this run's database by ``make
pin-order``, are unchanged. ``doc/floorplan.png`` is drawn from it.
Metal1 to Metal5 of its GDS, drawn by ``flow/common/picture.py``:

.. image:: pictures/gcr-release-1.2.png

Trial of ``339fe0e``: late port registers in the guard step
-----------------------------------------------------------

``339fe0e`` lets the guard step measure the port registers on the slow
parasitics that the fast step wrote, and take buffers off the end of any
chain whose registers stand more than 0.3 ns after the mean. The slow and
fast steps run the same code as in ``72e1bce``, so their databases are
release 1.2's. The trial ran the guard and hold steps of ``339fe0e`` on
release 1.2's fast-step database, in a copy of release 1.2's build folder
whose ECO stamps were written again for the new script, so that ``make gcr
views-gcr`` then ran only finish, GDS and views. The full ``signoff run``
followed (run ``top-signoff-10d``), with release 1.2's tile sign-off report.

.. code-block:: text

   late port registers on clknet_gcr_1160 at 4.000 ns, mean 3.436 ns: 3 of 4 chain buffer(s) removed
   eco_guard_round2, routed again, scan_en low, slow corner: setup WNS 0.540 ns, hold WNS 0.141 ns
   eco_hold, routed again, scan_en low, fast corner: setup WNS 2.300 ns, hold WNS 0.027 ns

   PASS  clocks       13 of 13 items passed
         port_skew/func/slow_1p08V_125C/clk 0.37213 ns (at most 0.5), u_resolve.cov_data[35]$_DFF_P_/CLK at 3.059, mean 3.432
         port_skew/func/fast_1p32V_m40C/clk 0.25063 ns, u_passthru.stage_a_data[85]$_DFF_P_/CLK at 1.987, mean 1.737
   PASS  slack        30 of 30 items passed
         setup/func/slow_1p08V_125C 0.54025 ns; hold/func/fast_1p32V_m40C 0.027401 ns; hold/func/slow_1p08V_125C 0.19986 ns
   PASS  electrical, drc, lvs, antenna, ir (VSS 0.277%, VDD 0.271%), gatesim, power (164.00 mW), record
   SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (``top-signoff-r12``)
     - Trial of ``339fe0e`` (``top-signoff-10d``)
   * - ``clk`` port skew at slow
     - 0.563 ns (fails)
     - 0.372 ns
   * - setup at slow
     - +0.540 ns
     - +0.540 ns
   * - hold at fast / slow
     - +0.031 / +0.199 ns
     - +0.027 / +0.200 ns
   * - power
     - 164.01 mW
     - 164.00 mW

``make check-own`` in the trial folder passes: ``check-xprop``,
``check-scan``, ``check-flat`` at both corners, and ``check-targets`` with
the tiles' registers -0.040 ns from the top's at slow and the SRAM lead at
0.980 ns at slow and 0.407 ns at fast.

The trial is not a clean ``make signoff``. Its stamps were written by hand,
and it reuses release 1.2's slow and fast step databases and tile. A clean
run of ``339fe0e`` from an empty folder has not been made.
