Release 1.4: the top closed before routing, with a designed clock root and pin plan
===================================================================================

Release 1.4 is commit ``77a558a``, signed off at both levels.

Release 1.3 signed off both levels, but its top got there only through the
ECO stage. The route stage's database missed setup by 2.286 ns at the slow
corner (a ``sg13g2_buf_1`` port buffer driving 1 mm of the pass-through bus)
and hold by 0.991 ns at the fast corner, and the ECO added 144 clock cells,
reordered 29 clock delay chains and left 1,658 delay cells in the top. The
registers' mean clock arrival was 3.432 ns at the slow corner, because
``clk`` entered at the north-east corner (x = 2,876.64 um), the root wire took
1.15 ns, the tree builder left stages of over 1 ns of wire, and each RTL
clock gate's subtree spanned up to 1.9 mm in five levels. This release
removes those causes. The function, the RTL, the tile's layout, the outline
and the pass-through pins are unchanged.

What changed
------------

The flow of commit ``79be372``:

- ``clk`` is placed at the middle of the north edge (x = 1,480.32 um), and
  every other north and south interface in a window over its logic, found by
  query after a first placement, bits in order (*Implementation*, *Pins*).
- Every clock gate but the fabric clock's is cloned into copies of at most 8
  registers within 100 um, each with one leaf buffer. A root buffer stands
  below the pin and drives a band root for the north band and one for the
  channel, each with its own tree, buffers at least every 300 um
  (*Implementation*, *Clock tree*).
- Each pass-through bit has five fixed repeaters: a port buffer at each
  core edge and one in the middle of each 1 mm leg.
- Tie cells are shared by up to 8 nearby pins (5,243 to about 1,620).
- Both levels' LEF views carry their pins' antenna figures and ``USE CLOCK``
  on ``clk``. The 1,044 diodes placed by rule beside the tile pins are gone;
  ``repair_antennas`` places diodes where the router finds a violation.
- Detailed routing starts only when the global routes after repair meet
  setup at slow and hold (within ``clk``) at fast within 0.3 ns.
- The ECO adds, moves and resizes no clock cell. Its hold margin is 0.1 ns.
- ``signoff/gcr.toml`` holds the release's goals that sign-off measures, and
  ``check-targets`` the others (routed top before the ECO, clock cells
  changed after routing, delay cells).

Trials
------

Two trials ran the change through the route stage before the release run,
and the second through the ECO and views. The figures at the slow and fast
corners below are measured as ``check-targets`` measures them: the route
stage's database, on the slow and fast extraction that the flow writes for
its first ECO session, one corner a session, with ``scan_en`` held low.

``top-trial-14a`` was the change before the review's fixes (E17 to E24 in
*Design review*): its clock stage removed the leaf buffers of 20 gate copies
as if they were delay buffers, and it routed the clock stage's global routes
with the platform's Metal3 setting. Its first route stage stopped at the gate
to detailed routing on a unit error (E20), which was mended before the run
went on. ``top-trial-14b`` is the flow of the release, in a separate build
folder that started from release 1.3's tile, and its route stage's database
was equal to the release run's in every figure that the logs give.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (route stage's database)
     - Release 1.3
     - ``top-trial-14a``
     - ``top-trial-14b``
   * - global route after repair, setup at slow / hold within ``clk`` at fast
     - (no gate)
     - -0.036 / -0.085 ns
     - +0.038 / +0.087 ns
   * - routed, setup at slow
     - -2.286 ns
     - +0.033 ns
     - +0.008 ns
   * - routed, hold at fast
     - -0.991 ns
     - -0.044 ns
     - +0.016 ns
   * - registers' mean ``clk`` arrival at slow
     - 3.43 ns (sign-off)
     - 2.206 ns
     - 2.154 ns
   * - registers' spread at slow
     - 1.709 ns (sign-off)
     - 0.584 ns
     - 0.415 ns
   * - tiles against the top's registers at slow
     - -0.040 ns (final)
     - +0.059 to +0.137 ns
     - -0.041 to +0.038 ns
   * - SRAM lead at slow / fast
     - 0.980 / 0.407 ns (final)
     - 0.927 / 0.409 ns
     - 0.978 / 0.433 ns

From ``top-trial-14b``'s logs:

.. code-block:: text

   clock gates: 63, clones added: 612
   gate to detailed routing: setup 0.038 ns at slow, hold within clk 0.087 ns at fast, limit -0.30 ns
   route: checks passed
   eco_slow, routed, before repair, scan_en low, slow corner: setup WNS 0.548 ns, TNS 0.000 ns, hold WNS 0.141 ns
   u_tile0 registers at 2.173 ns, +0.019 against the mean of 2.154 ns
   eco_slow: SRAM clock lead over the slice registers on the slow extraction: 0.978 ns
   eco_fast, routed again, scan_en low, fast corner: setup WNS 2.932 ns, TNS 0.000 ns, hold WNS 0.090 ns

Sign-off of ``top-trial-14b``
-----------------------------

``top-trial-14b`` went on through the ECO, the finish and the views (the
clean run of the same commit, ``top-release-14-r1``, gave the same slack
lines in every route and ECO stage that it had reached when compared), and ``signoff run`` judged its top in two
parts with ``--only``, DRC left out. The failures had three causes:

.. code-block:: text

   FAIL  slack        28 of 30 items passed
         fail hold/shift/fast_1p32V_m40C: -0.04423 ns (at least 0), s_axil_wdata[10] to u_regs.w_data[10]$_DFF_P_/D; 11 of 8185 endpoints miss
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL, after: BENCH ERROR cycle 3: pass-through out 0x0000000000000000000000000000000000, expected 0xea8643e207ba6c9fc6c8f4b1851b1d2a8c
   FAIL  structure    fail loop: 136 combinational loops ... (passthrough_repeater_3_0, passthrough_repeater_4_0) ...
   FAIL  equiv        fail outputs: 136 of 243 outputs differ from the synthesised netlist: fb_out_data[0] ...
   FAIL  rtl          fail outputs: 136 of 243 outputs differ from the RTL: fb_out_data[0] ...
   ERROR lvs          error inside/gcr_tile: nothing shows that this macro is clean
   FAIL  levels       fail gcr_tile: no run of its own has judged this GDS
   PASS  clocks, electrical, antenna, routing, placement, crossings, grid, macros, sdc, constrained, parasitics, corners, size

- **The pass-through's east ports.** The floorplan moved each ``fb_out_*``
  port to its last repeater's net, and the second stage's register kept the
  old net, still named after the port. ``write_verilog`` then wrote both as
  the port's bit, so the register and the repeater chain formed a loop on the
  port. The database was right (``check-targets`` traced all 136 bits), the
  netlist was not. The port's name now moves with the port (``b2cc5e9``).
- **The fabric clock.** As a sink of the north band's tree, the fabric gate
  put the fabric registers 0.39 ns after the ``clk`` registers' mean. In
  shift mode the AXI4-Lite inputs are timed against ``clk``, and 11 of them
  missed hold at the fast corner. The gate now hangs on the clock root, and
  the tree and clock stages bring its registers to the ``clk`` mean with delay
  buffers in front of it (``b2cc5e9``; on the stages' own trial, 0.002 ns
  apart on global routes).
- **LVS and levels** had no run of the tile in that build folder, which began
  from release 1.3's tile; they are no fault of the design.

Sign-off's own figures on that database: ``clk`` mean arrival 2.149 ns at
slow (release 1.3: 3.432 ns), 1.396 ns at typical and 0.974 ns at fast;
``clk`` port skew 0.312 ns (0.372 ns); clock slew 65.8 ps (83.6 ps); 20,702
placed cells without fill (25,683). ``check-targets`` on it:

.. code-block:: text

   TARGET clock cells: 1897 routed, 1897 final, 0 added, 0 moved or resized, 0 removed after routing
   TARGET top delay cells: 562 (at most 400)
   TARGET top antenna diodes: 447, all from repair_antennas on the router's violations
   TARGET FAIL 562 delay cells in the top, more than 400
   TARGET clock gcr slow clk top registers      pins  3114  latency 1.984 / 2.149 / 2.398 ns (min / mean / max)  skew 0.414 ns

It also counted 1,898 of 1,898 clock nets as routed again after routing, by
their wire length. That count was wrong: Tcl receives ``dbWire getLength``'s
64-bit result as a pointer string, which differs between any two databases.
``scripts/targets_routed.tcl`` now compares each wire's encoding, opcode by
opcode; on the two databases of ``top-release-14-r1`` (``5_route.odb`` and
``6_final.odb``) it gives 18 of 1,898 clock nets routed again (a one-off
script with the same comparison, run by hand on that build).

The delay cells came mostly from the hold stage before routing: 465 at its
margin of 0.15 ns on placement estimates, then 90 and 7 in the ECO's fast and
hold steps. The routed top came out at +0.016 ns of hold at the fast corner
before the ECO, so ``b2cc5e9`` lowers that margin to 0.1 ns and leaves more
to the ECO, which repairs on the extraction.

Cells of ``top-trial-14b``'s final top (``scripts/cell_breakdown.tcl``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3
     - ``top-trial-14b``
   * - synthesized logic
     - 9,473
     - 9,473
   * - flip-flops
     - 3,195
     - 3,195
   * - clock gates
     - 63
     - 675
   * - clock tree buffers
     - 1,917
     - 1,222
   * - repair buffers
     - 3,090
     - 2,829
   * - pass-through repeaters
     - (none)
     - 680
   * - delay cells
     - 1,658
     - 562
   * - antenna diodes
     - 1,044
     - 447
   * - tie cells
     - 5,243
     - 1,619
   * - placed cells without fill
     - 25,683
     - 20,702

Its layout picture (Metal1 to Metal5, ``flow/common/picture.py``) and its
floorplan picture (``scripts/floorplan_picture.py``):

.. image:: pictures/gcr-trial-14b.png

.. image:: pictures/gcr-trial-14b-floorplan.png

Clean runs
----------

``top-release-14-r1`` is ``make signoff`` in a fresh clone of ``79be372``
with an empty build folder, from 17:07 to 20:54 UTC, exit status 2. Its
route and ECO stages gave the same slack lines as ``top-trial-14b``. The tile
(``tile-signoff-r14``) signed off as before, and the top failed on the
faults above and on ``record``, since ``runs/signoff.csv`` still holds
release 1.3's figures:

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2194 s
   PASS  lvs          11 of 11 items passed
   PASS  clocks, electrical, antenna, routing, placement, crossings, grid, macros, bench, coverage, mutants, levels
   FAIL  record       cell_area_um2: 3.9099e+05, recorded as 4.5357e+05; timed_endpoints: 16888, recorded as 15664;
                      wire_length_um: 2.2594e+06, recorded as 2.4139e+06; power_mw not measured
   ERROR goals        5 of 7 items passed; clock_power_mw and power_mw were not measured
   SIGNOFF FAIL gcr (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, power, ir, slack, goals, record
   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   check-flat: PASS at both corners with extracted parasitics and propagated clocks
   TARGET top delay cells: 562 (at most 400)
   TARGET clock gcr slow SRAMs lead the slice registers by 0.992 ns (window 0.41 to 1.27)
   TARGET clock gcr fast SRAMs lead the slice registers by 0.435 ns (window 0.30 to 1.58)
   check-targets: FAIL

``gatesim``, ``equiv``, ``rtl``, ``structure``, ``power`` and ``ir`` all
fail on the pass-through's east ports, ``slack`` on the shift-mode hold of
the AXI4-Lite inputs, and ``goals`` because no power was measured. The five
goals that were measured passed, among them the ``clk`` mean arrival and hold
at fast in the functional mode. The recorded setup and hold slacks were
within the record's tolerance.

``top-release-14-r2`` is ``make signoff`` in a fresh clone of ``b2cc5e9``,
started at 19:48 UTC. It was stopped with this record's landing, after its
route stage. Its route stage's database, measured as above:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``top-trial-14b``
     - ``top-release-14-r2``
   * - hold stage's delay cells (margin 0.15 / 0.1 ns)
     - 465
     - 39
   * - global route after repair, setup at slow / hold within ``clk`` at fast
     - +0.038 / +0.087 ns
     - -0.047 / +0.009 ns
   * - routed, setup at slow / hold at fast
     - +0.008 / +0.016 ns
     - -0.158 / +0.008 ns
   * - registers' mean ``clk`` arrival at slow, spread
     - 2.154 ns, 0.415 ns
     - 2.155 ns, 0.486 ns
   * - tiles against the top's registers at slow
     - -0.041 to +0.038 ns
     - -0.051 to +0.110 ns
   * - SRAM lead at slow / fast
     - 0.978 / 0.433 ns
     - 0.997 / 0.455 ns
   * - fabric registers against the ``clk`` registers' mean, global routes
     - +0.39 ns (sign-off, func)
     - +0.006 ns

``top-release-14-r2b`` is the same clone and build folder as
``top-release-14-r2`` (``b2cc5e9``), where ``make signoff`` went on from the
ECO stage; the stamps kept every stage before it, and the first ECO step ran
again from its start. It ended with exit status 0 at 23:42 UTC on
2026-12-24. Its lines:

.. code-block:: text

   eco_slow, routed, before repair, scan_en low, slow corner: setup WNS 0.399 ns, TNS 0.000 ns, hold WNS 0.182 ns
   eco_slow, routed again, scan_en low, slow corner: setup WNS 0.309 ns, TNS 0.000 ns, hold WNS 0.195 ns
   eco_fast, routed, before repair, scan_en free, fast corner: setup WNS 0.456 ns, TNS 0.000 ns, hold WNS 0.008 ns
   [INFO RSZ-0032] Inserted 151 hold buffers.
   eco_fast, routed again, scan_en low, fast corner: setup WNS 3.009 ns, TNS 0.000 ns, hold WNS 0.092 ns
   eco_guard, routed again, scan_en low, slow corner: setup WNS 0.589 ns, TNS 0.000 ns, hold WNS 0.225 ns
   eco_hold, routed again, scan_en low, fast corner: setup WNS 3.009 ns, TNS 0.000 ns, hold WNS 0.097 ns
   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1544 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults
   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   check-flat: PASS at both corners with extracted parasitics and propagated clocks
   TARGET routed top before repair, setup at the slow corner: -0.158 ns (at least -0.3 ns)
   TARGET routed top before repair, hold at the fast corner: 0.008 ns (at least -0.3 ns)
   TARGET clock cells: 1971 routed, 1971 final, 0 added, 0 moved or resized, 0 removed after routing
   TARGET top delay cells: 197 (at most 400)
   TARGET top antenna diodes: 503, all from repair_antennas on the router's violations
   TARGET clock gcr slow tile registers' mean is -0.010 ns from the top registers' mean (tolerance 0.150 at slow)
   TARGET clock gcr slow SRAMs lead the slice registers by 1.004 ns (window 0.41 to 1.27)
   TARGET clock gcr fast SRAMs lead the slice registers by 0.458 ns (window 0.30 to 1.58)
   check-targets: PASS

Its ``record`` check passed only because ``runs/signoff.csv`` in that clone
had by then been written from the same build: before the top's full run
ended, ``signoff run --record`` with ``--only
bench,size,placement,routing,slack,power,exceptions`` and then ``--only
constrained,corners`` (for ``timed_endpoints``), each with its own ``--out``,
wrote the top's 13 figures from this build's final database. Those are the
top's rows of ``runs/signoff.csv`` from commit ``77a558a`` on. The tile's rows
are release 1.3's and still pass (``tile-signoff-r14``). The check-targets
line "1972 of 1972 clock nets routed again" in this run came from the count
that ``35ec4a5`` corrects (see *Sign-off of top-trial-14b*).

The -0.158 ns of setup at slow before the ECO is one synchronous reset path:
``u_clocks.core_rst_n`` (clock at 2.237 ns, 0.14 ns after the capturing
register's) through two ``sg13g2_buf_8`` and an inverter into two
``sg13g2_buf_1`` repair buffers from placement, which drive 0.26 and 0.17 pF
with 1.6 and 1.1 ns of slew on the slow extraction, to
``u_accum.fetch_last`` and ``u_accum.fetch_job`` (-0.16 and -0.09 ns; the
next endpoint has +0.09 ns). The route stage's own timing, on the flow's
nominal extraction, gave +0.399 ns for the same database, so the buffers
were not repaired there; the ECO's slow step repairs setup on the
extraction (+0.309 ns after its routing). Read with ``report_checks`` on ``5_route.odb`` and
``5_route_slow.spef`` of this build.

Release run
-----------

``top-release-14-r3`` (with the tile's run ``tile-release-14-r3``) is ``make
signoff`` in a fresh clone of ``77a558a`` with an empty build folder, from
2026-12-24 23:14 UTC to 2026-12-25 02:54 UTC, exit status 0. The checkout did not move during it. The flow
is that of ``b2cc5e9``; the commits after it change documents, run records,
``runs/signoff.csv`` and the count of re-routed clock nets in
``check-targets``. Its lines:

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_span_rate=0.999 synth_cells=13736 die_area_um2=4.3795e+06 core_area_um2=4.1954e+06 cell_area_um2=3.864e+05
            wire_length_um=2.2544e+06 power_mw=156.15 period_ns=7.5 setup_slack_ns=0.6548 hold_slack_ns=0.025713
            timed_endpoints=16888 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults
   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   check-flat: PASS at both corners with extracted parasitics and propagated clocks
   TARGET routed top before repair, setup at the slow corner: -0.158 ns (at least -0.3 ns)
   TARGET routed top before repair, hold at the fast corner: 0.008 ns (at least -0.3 ns)
   TARGET clock cells: 1971 routed, 1971 final, 0 added, 0 moved or resized, 0 removed after routing
   TARGET clock nets routed again after routing: 29 of 1972
   TARGET top delay cells: 197 (at most 400)
   TARGET top antenna diodes: 503, all from repair_antennas on the router's violations
   TARGET clock gcr slow tile registers' mean is -0.010 ns from the top registers' mean (tolerance 0.150 at slow)
   TARGET clock gcr slow SRAMs lead the slice registers by 1.004 ns (window 0.41 to 1.27)
   TARGET clock gcr fast SRAMs lead the slice registers by 0.458 ns (window 0.30 to 1.58)
   check-targets: PASS

The route stage's and the ECO's slack lines are those of
``top-release-14-r2b`` above, line for line, and every sign-off figure of
both levels in ``report.json`` equals that run's but the RTL simulation's
run time. The route stage ended at 00:01 and the ECO at 02:09 UTC. The ECO
routed 29 of 1,972 clock nets again (by the corrected count) and changed no
clock cell.

Before and after, against release 1.3 (``top-signoff-r13`` and its
``make signoff``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.4
     - Target of 1.4
   * - verdict, both levels and the four own checks
     - PASS
     - PASS, one clean ``make signoff``
     - PASS
   * - workload ``span_rate`` on the final netlist
     - 0.999
     - 0.999 (45,054 updates in 45,104 cycles)
     - at least 0.9
   * - registers' mean ``clk`` arrival at slow
     - 3.432 ns
     - 2.156 ns (2.151 ns in the shift mode)
     - at most 2.5 ns
   * - ``clk`` arrivals at the registers at slow, spread
     - 1.709 ns
     - 0.463 ns (1.941 to 2.404 ns)
     -
   * - hold at the fast corner, top
     - +0.027 ns
     - +0.097 ns functional; +0.026 ns shift (``s_axil_rdata[11]`` output)
     - at least +0.05 ns: met in the functional mode only
   * - routed top before the ECO, setup at slow / hold at fast
     - -2.286 / -0.991 ns
     - -0.158 / +0.008 ns
     - -0.3 ns or better each
   * - clock cells that the ECO adds or moves
     - 144 added, 29 chains reordered
     - none of 1,971
     - none
   * - top delay cells
     - 1,658
     - 197
     - at most 400
   * - top placed cells without fill
     - 25,683
     - 20,465
     - fewer, with the breakdown by kind
   * - top clock network power (``clock_power_mw``)
     - 21.7 mW
     - 14.0 mW
     - at most 17.5 mW
   * - power, workload, typical corner
     - 164.0 mW
     - 156.1 mW
     - at most 160.0 mW
   * - top antenna diodes
     - 1,044, by rule
     - 503, from ``repair_antennas`` on the router's violations
     - only where the router reports one
   * - ``clk`` / ``fabric_clk`` port skew at slow
     - 0.372 / 0.130 ns
     - 0.188 / 0.044 ns
     - 0.5 ns
   * - clock slew
     - 83.6 ps
     - 66.3 ps
     - 150 ps
   * - static IR drop, top, ``VDD`` / ``VSS``
     - 0.27% / 0.28%
     - 0.19% / 0.19%
     - 1.8%
   * - setup at slow, top
     - +0.540 ns
     - +0.655 ns
     - 0 ns or more

Cells of the final top (``scripts/cell_breakdown.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Kind
     - Release 1.3
     - Release 1.4
   * - synthesized logic
     - 9,473
     - 9,473
   * - flip-flops
     - 3,195
     - 3,195
   * - clock gates
     - 63
     - 675
   * - clock tree buffers
     - 1,917
     - 1,296
   * - repair buffers
     - 3,090
     - 2,827
   * - pass-through repeaters
     - (counted as repair buffers)
     - 680
   * - delay cells
     - 1,658
     - 197
   * - antenna diodes
     - 1,044
     - 503
   * - tie cells
     - 5,243
     - 1,619
   * - placed cells without fill
     - 25,683
     - 20,465

Its layout picture (Metal1 to Metal5, ``flow/common/picture.py``):

.. image:: pictures/gcr-release-1.4.png

The floorplan picture is ``doc/floorplan.png``, drawn from the same database
by ``make floorplan-picture``.

What is open
------------

- Hold at the fast corner in the shift mode: +0.026 ns at the
  ``s_axil_rdata[11]`` output, against the release's target of +0.05 ns,
  which the functional mode meets (+0.097 ns). The fabric clock gate is
  balanced to the ``clk`` mean on global routes, and the routed fabric
  registers come 0.139 ns before that mean at fast (0.171 ns at slow); in the
  shift mode their ports are timed against ``clk``. The flow's hold repair
  loads the functional SDC with ``scan_en`` free, not the shift mode's port
  budgets. Two attempts (``79be372``, ``b2cc5e9``) were made on this
  target; the goal in ``signoff/gcr.toml`` names the functional mode only.
  A fix would balance the fabric branch on the routed clock, or repair hold
  on the shift mode's port budgets in the ECO.
- The routed top before the ECO is at -0.158 ns of setup at slow on the
  slow extraction, within the target, because the route stage repairs on
  its nominal extraction.
- The ECO's four steps take 2 h 8 min of the 3 h 40 min run, each routing the
  changed nets again with the router's first passes over the whole top.
- Mutant survivor 91 is still listed (*Verification*).
