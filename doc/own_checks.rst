Own checks
==========

Sign-off does not simulate the scan chains, start the RTL from an unknown
state, time the two levels together, measure the floorplan and clock targets
that the specification adds, or measure antenna ratios with the metal and
gates inside the macros. Five scripts cover these. Each prints its
figures, ends with a ``PASS`` or ``FAIL`` line and exits with 1 on a failure,
including when a tool, database, parasitics file or expected report line is
missing. A check whose only misses are listed in ``signoff/pending`` ends with
``OPEN`` and exits with 0 (*Listed misses* below). Outputs go to ``build/checks/``, and every tool runs with
``CHECK_THREADS`` threads (2 by default).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Passes when
   * - ``check-xprop``
     - ``scripts/check_xprop.sh``
     - ``rtl/``, the kit's cell and SRAM models
     - no control output is unknown from core cycle 4 on
   * - ``check-scan``
     - ``scripts/check_scan.sh``
     - each level's final database, else its placed one
     - every chain of both levels returns its input after exactly its length
   * - ``check-flat``
     - ``scripts/check_flat.sh``
     - each level's final database, else its CTS one, else its placed one
     - no stall, broadcast or update path misses setup or hold at either
       corner, and the stall reaches every clock gate of each tile
   * - ``check-targets``
     - ``scripts/check_targets.sh``
     - the final tile, the top database, and each level's final or CTS
       database
     - utilization, outline, pass-through and clock balance targets below
   * - ``check-antenna``
     - ``scripts/check_antenna.sh``, ``scripts/antenna_report.py``
     - the top's GDS (``build/gcr/final/6_final.gds``, ``CHECK_TOP_GDS``) and
       the kit's KLayout antenna deck
     - no net above an antenna ratio of 220 and no marker of another rule
       (*Antenna ratios in the GDS* below)

The databases default to ``build/gcr_tile`` and ``build/gcr`` and can be
overridden (``CHECK_TILE_DB``, ``CHECK_TOP_DB`` and the same with
``TIMING_DB`` and ``CLOCK_DB``, ``CHECK_TILE_SPEF``, ``CHECK_TOP_SPEF``). A final
database is always timed with the flow's own extracted parasitics of each
corner, which ``make views`` writes into the level's hand-off views
(``build/gcr_tile/views/gcr_tile_CORNER.spef`` and
``build/gcr/views/gcr_CORNER.spef``, where the scripts put ``slow`` or
``fast`` in place of ``CORNER``). They are extracted as sign-off extracts its
own, with the slow corner at 1.12 and the fast corner at 0.88 times the
nominal capacitance, and a check fails when one of them is missing. Any other
database gets parasitics estimated from its placement, and the check then
says that its figures are an estimate.
``make check-own`` runs all five and fails if any of them failed.

Four-state start
----------------

The testbench ``scripts/xprop_tb.sv`` runs ``gcr`` in Icarus for 1,800 core
cycles with the kit's SRAM model and every register starting at X. Both resets
are low until cycle 8. The AXI master reads ``STATUS`` at cycle 100 and writes
``CTRL`` at cycle 160, and the ``short`` case is sent from cycle 300. From cycle 4 on, the
following must be known: ``seg_ready``, ``cov_valid``, the five AXI ready and
valid outputs, ``scan_out`` and the tiles' ``upd_valid``, plus ``cov_data``,
``s_axil_rdata`` and the responses whenever their valid is high. Both
responses must also be known in every cycle from cycle 4 on, whatever their
valid, because they are gated with it (release 1.4 tied them low). The
pass-through outputs must be known two cycles after their inputs are. The run
also requires that a handshake output is unknown before the first edge (all
seven are), which shows that the simulation is four-state, and that every
segment passes through.

Icarus 13 cannot parse ``gcr_tile.sv`` (an unpacked array parameter and struct
patterns with member names), so the tile is elaborated by Yosys's slang
frontend and written back as Verilog. Its ``if`` statements become ``?:``
operators, which pass an unknown select on instead of taking the ``else``
branch, so the tile is judged slightly more strictly than the rest, which
Icarus reads as written.

Scan shift
----------

``scripts/scan_trace.tcl`` writes each level's netlist and follows every chain
from ``scan_in`` through buffers and delay cells, ``SCD`` to ``Q``, to
``scan_out``. At the top it counts a tile's chain as its traced length. The
trace fails on a chain that forks, loops or ends open, on a scan flop outside
every chain and on a register that is not a scan flop. Spare flops, whose
names begin with ``spare_``, stay out of the chains: the trace counts them
apart and fails if a chain passes one. The testbench
``scripts/scan_shift_tb.sv`` then holds ``scan_en`` at 1, clocks at 40 ns and
drives a pseudo-random bit into every chain each cycle. After exactly the
traced length of a chain, each ``scan_out`` bit must equal the bit driven that
many cycles earlier, for at least 64 cycles. A failing chain is also tried at
every other delay, which tells a chain of the wrong length from one that does
not shift.

Verilator builds the bench from the netlists, with cell models that Yosys
writes from the typical Liberty. That Liberty gives the clock gate no
function, so ``scripts/clock_gate_model.v`` models ``sg13g2_slgcp_1`` as the
kit's Verilog does (a latch open while ``CLK`` is low on ``GATE | SCE``, ANDed
with ``CLK``). At the top the four tiles take the tile's own netlist.

Flat timing
-----------

OpenSTA reads the tile's netlist once for each of ``u_tile0`` to ``u_tile3``
and the top's netlist, links ``gcr``, reads the tile's parasitics with
``-path`` for each instance and the top's, and then the functional SDC of the
top. Each corner runs in its own session, with the slow cells and SRAM view at
the slow corner, and the fast cells with the SRAM's -55 C view at the fast
corner. Clocks are propagated when both levels have a clock tree and ideal
otherwise. Each group below is reported per tile with its endpoint count and
worst setup and hold slack.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
   * - stall
     - from ``u_bin_buffer.stall_q`` to the ``GATE`` pin of every clock gate in
       the tile (all 20 must be reached) and in the top
   * - broadcast
     - from the job registers of ``u_sequencer`` through the tile's ``job_*``
       pins
   * - update
     - through the tile's ``upd_*`` pins into the top

Other targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Rule
   * - tile utilization
     - cell area over core area of the final tile, with fill, decap and tap
       cells left out as in sign-off's ``cell_area_um2``
     - 58% within ``tile_utilization_tolerance`` of ``flow/gcr/settings.tcl``
       (1 point)
   * - outline
     - the top's die
     - no side above the specification's 2,960 x 1,480 um by more than 5 um,
       which is half the 10 um to which those figures are rounded, and a
       ratio between 1.8 and 2.2
   * - pass-through
     - each of the 136 ``fb_in`` bits, followed through buffers
     - exactly two registers to the same ``fb_out`` bit, each with its reset
       pin tied high and its clock from ``clk`` through buffers alone
   * - tile clock tree
     - rise arrival at every register, midway between early and late
     - reported at both corners
   * - top clock tree, seen flat
     - the same, at the top's registers, each tile's registers and the SRAM
       clock pins
     - at the slow corner the tiles' register mean lies within 0.15 ns of the
       top's (the flow's leaf tolerance, read from ``flow/gcr/back_end.tcl``),
       and at each corner the SRAM pins lead the accumulation slice registers
       by a figure inside that corner's window from the specification's
       section on the SRAM clock lead
   * - routed top before its ECO
     - worst setup at slow and hold at fast of ``5_route.odb``, each corner in
       a session of its own, on the extraction ``5_route_CORNER.spef`` that
       the flow writes for the ECO, ``scan_en`` held low
     - -0.3 ns or better each (release 1.4's target)
   * - clock cells after routing
     - every instance that drives a clock net, by name, master, place and
       orientation, in ``5_route.odb`` and in the final database
     - none added, moved, resized or removed. The clock nets whose wires
       differ are counted and not judged
   * - delay cells
     - ``sg13g2_dlygate*`` instances of the final top
     - at most 400; antenna diodes are counted and not judged

Before the top is routed its clock wires are estimated as the top's flow
estimates them, on Metal4 and Metal5. The tile's figures alone include the
``sg13g2_buf_4`` that its SDC puts on ``clk``.

The floorplan check in CI (*Implementation*, *Floorplan check*) measures the
placed tile in the same way and holds it to at most 59%, the upper end of
that window, because the clock tree, hold cells and routed repair only add
cells after placement.

Antenna ratios in the GDS
-------------------------

Sign-off's antenna check runs OpenROAD's ``check_antennas`` on the routed
database, which sees of a tile or an SRAM only what its LEF states. In the
streamed GDS a top wire into a macro pin also carries the macro's own metal
and gates, and a diode or driver inside the macro protects the top's wire
only from the metal on which it joins the net. ``check-antenna`` runs the
kit's KLayout antenna deck on the top's GDS, which holds the tiles' and the
SRAMs' layouts, in a stricter form made from the kit's deck at run time with
three edits (``sed`` in the script, which checks that each took):

* the diode flag, which the kit's deck sets for the whole net when any
  diffusion joins it on any metal, is never set, so the rules with a diode
  (``Ant.e``, ``Ant.f``) never apply;
* each layer's ratio is evaluated with the diffusion joined up to that
  layer, and is 0 where a diode or driver (source or drain area above
  0.16 um2, the kit deck's own test) is joined there;
* the deck reads its rule values from the kit's folder.

The form is the one that the sign-off tool's notes for this kit give
(``signoff help closing``, *ihp-sg13g2*). The deck marks every gate of a net
whose cumulative metal area up to a layer exceeds 200 times the net's gate
area (``Ant.b``), on that layer and each layer above it.
``scripts/antenna_report.py`` takes markers with equal per-layer figures in
one cell as one net, names it by the lowest layer over the limit and its
cumulative ratio there, and lists every net in
``build/checks/antenna/markers.txt``, the worst first. The same notes let a
ratio of up to 220 stand against the limit of 200; a net above 220, any
marker of another rule, a report that can't be read or a marker without its
figures fails the check, and so do a deck that doesn't reach its last rule
and a run longer than ``ANTENNA_TIMEOUT`` (7,200 s by default). The deck runs
with ``CHECK_THREADS`` threads.

On release 1.6's top built again from ``cba62a2`` (``top-rebuild-16-ant``)
the check fails with 39 nets over 200, 33 of them over 220 (worst 1,401.0 on
Metal3), where ``check_antennas`` found none; on release 1.7's top
(``top-release-17-r1``), which has a diode beside every pin at a macro's edge
(*Implementation*, *Routing*), it passes with no net over 200. The tile's
GDS alone gave no net over 200 (``tile-trial-17a``). The run record
*Release 1.7: antenna diodes at the macros' edges* has the details.

Listed misses
-------------

A row of ``signoff/pending`` whose key is a check's name and whose reason
begins with one of that check's item names lists a miss of that item::

   check-targets   tile_utilization 67.3% of the final tile's core ...

The check still measures the item and prints it with ``LISTED``, does not
fail on it, and ends with ``OPEN`` when nothing else misses. It fails when a
listed item holds, so that the row is removed, and on a row that names an item
it does not have. The tile utilization is the only item that can be listed,
in ``check-targets`` and in the floorplan check (key ``check-floorplan``).
Sign-off reads the same file and leaves rows with these keys to the project.

Results
-------

On the fourth full pass (``runs/gcr-route-4.rst``), with sign-off's
parasitics given by path, ``check-xprop`` and ``check-scan`` pass;
``check-flat`` passed the stall paths (+0.762 ns setup into the top at the
slow corner) and failed on tile updates into the slices (-0.256 ns hold at the
fast corner, -0.259 ns at the slow); ``check-targets`` failed on the SRAM clock
lead (0.880 ns at the slow corner, against the estimate of 0.5 +/- 0.15 ns of
that time) and on the tiles' registers (0.158 ns early against the top's
mean). Both checks then read the tiles' SPEF before the top's, which left
every net on a tile pin without wire. With the top's SPEF read first and the
derived SRAM window, the same database and parasitics pass both checks: the
worst update hold is +0.130 ns at the fast corner, the SRAM lead 0.880 ns at
slow and 0.383 ns at fast, and the tiles' registers sit 0.080 ns early at
slow. Run again with the flow's platform copy of the cell Liberty, which
sign-off reads, in place of the kit's own (commit ``bc72b2a``), both checks
pass: flat worst setup +0.731 ns (broadcast, slow), worst hold +0.179 ns
(update, fast), tiles' registers 0.081 ns early at slow, SRAM lead 0.881 ns
at slow and 0.384 ns at fast.

On the third full pass of the top (``runs/gcr-route-3.rst``), with both
levels final and sign-off's parasitics given by path, ``check-xprop`` and
``check-scan`` pass; ``check-flat`` fails on the stall into the top (-0.233 ns
setup at the slow corner) and on tile updates into the slices (-0.123 ns hold
at the fast corner, -0.093 ns at the slow); ``check-targets`` fails on the
SRAM clock lead (0.885 ns at the slow corner) and on the tiles' registers
(0.167 ns early against the top's mean). The default inputs of that time
did not find sign-off's parasitics, which sign-off names by the full corner
(``slow_1p08V_125C.spef``), and took the flow's nominal ``6_final.spef``
instead. The defaults are now the flow's own SPEF of each corner, whose
values equal sign-off's.

The figures below are from the first run of the checks, on the top's CTS
database.

The tile is final (``build/gcr_tile/final/6_final.odb`` with the flow's
``6_final.spef``). The top has its clock tree and hold repair
(``build/gcr/results/4_cts.odb``, built against the final tile's abstract) but
is not routed, so the default runs take its placed database for scan and
layout and its CTS database for flat timing and the clock figures. Every top
figure below is therefore an estimate and no sign-off result.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
     - Time
   * - ``check-xprop``
     - pass
     - 7 of 7 handshake outputs unknown before the first edge, 1,797 cycles
       judged, 9 of 9 segments and 768 beats
     - 1.3 s
   * - ``check-scan``
     - pass
     - tile chains 589, 590, 590, 590; top chains 16 to 19 of 1,038, 1,038,
       1,038 and 81 registers; 2,359 and 3,195 scan flops all on a chain
     - 84 s
   * - ``check-flat``
     - fail, estimate with propagated clocks
     - worst slow setup: stall 0.703 ns into ``u_tile0``, broadcast 3.373 ns,
       update 2.806 ns; worst fast hold: stall 0.749 ns, broadcast 0.121 ns,
       update -0.073 ns
     - 79 s
   * - ``check-targets``
     - pass, clock figures estimated at the top
     - outline 2,960.96 x 1,479.08 um (ratio 2.00), 136 of
       136 pass-through bits with two stages; at slow the tiles' registers are
       +0.104 ns from the top's and the SRAMs lead the slices by 0.551 ns
     - 100 s

.. list-table::
   :header-rows: 1

   * - Clock figures
     - Slow: latency min / mean / max (ns)
     - Slow skew (ns)
     - Fast: latency min / mean / max (ns)
     - Fast skew (ns)
   * - tile alone, from its ``clk`` pin
     - 1.272 / 1.356 / 1.434
     - 0.162
     - 0.553 / 0.589 / 0.622
     - 0.069
   * - top registers
     - 2.128 / 2.311 / 2.577
     - 0.449
     - 1.020 / 1.126 / 1.329
     - 0.309
   * - the four tiles' registers, flat
     - 2.320 / 2.415 / 2.505
     - 0.185
     - 1.109 / 1.158 / 1.204
     - 0.095
   * - both levels, flat
     - 2.128 / 2.389 / 2.577
     - 0.449
     - 1.020 / 1.150 / 1.329
     - 0.309
   * - SRAM clock pins
     - 1.665 / 1.678 / 1.691
     - 0.026
     - 0.851 / 0.865 / 0.879
     - 0.029

One update path misses hold at the fast corner::

   FLAT fast update    u_tile1 endpoints   58  setup   5.426  hold  -0.073  (setup at u_accum.g_slice[1].u_slice.u_entry_gate.u_gate/GATE)
   FLAT FAIL fast: update u_tile1 hold slack -0.073 ns at u_accum.entry_tag[7]$_DFF_P_/D

The path runs from ``u_tile1/upd_tag[7]`` through the tile's output buffer
straight into ``u_accum.entry_tag[7]``, whose clock arrives 0.24 ns after the
tile register's. The top's hold repair sees the tile only through its timing
model. The top's wires are still estimated, so the routed database must show
whether the miss stays.

On the top's placed database, with ideal clocks (``sh scripts/check_flat.sh
build/gcr_tile/final/6_final.odb build/gcr/results/3_place.odb
build/checks/flat_placed build/gcr_tile/final/6_final.spef ""``), the check
passed, but the stall into ``u_tile0`` had only 0.100 ns of setup slack.
There ``stall_q`` reached that tile's pin at 4.33 ns, through three placement
buffers with slews up to 0.98 ns, against the tile's budget of 3.0 ns. The
clock tree and its repair brought the slack to 0.703 ns.

Seen to fail
------------

Antenna ratios in the GDS: ``make check-antenna-selftest``, which CI runs,
writes three small layouts with ``scripts/antenna_test_gds.py``, each a gate
of 0.065 um2 whose poly reaches a Metal3 plate of 20 um2, and runs
``check-antenna`` on each. With no diode, and with a diode joined to the net
only by a Metal4 bridge above the plate, the check must fail on the ratio
(315.4 on Metal3); with the diode joined on Metal1 it must pass. The kit's
own deck passes the second layout, which is the case that the stricter form
exists for:

.. code-block:: console

   $ make check-antenna-selftest
   check-antenna-selftest: bare.gds: check-antenna: FAIL, 1 nets over 220 and 0 markers of other rules, ...
   check-antenna-selftest: late.gds: check-antenna: FAIL, 1 nets over 220 and 0 markers of other rules, ...
   check-antenna-selftest: joined.gds: check-antenna: PASS, no net over the antenna ratio
   check-antenna-selftest: PASS


``scripts/break_copy.tcl`` writes a broken copy of a database
(``BREAK_KIND`` is ``scan_enable``, ``stall`` or ``passthru``). Each check
below exited with 1.

Four-state start, with the reset of ``bvalid_q`` removed from a copy of the
RTL, and then with the reset of the tile's ``edge_valid`` removed:

.. code-block:: console

   $ cp -r rtl build/checks/bad_rtl
   $ sed -i '/bvalid_q    <= 1.b0;/d' build/checks/bad_rtl/gcr_regs.sv
   $ sh scripts/check_xprop.sh build/checks/bad_rtl build/checks/xprop_bad
   XPROP ERROR cycle 10: s_axil_awready is x
   ...
   XPROP FAIL 5373 unknown output values
   check-xprop: FAIL, see build/checks/xprop_bad/sim.log

   $ sed -i '/edge_valid <= 1.b0;/d' build/checks/bad_rtl/gcr_tile.sv   # on a fresh copy
   $ sh scripts/check_xprop.sh build/checks/bad_rtl build/checks/xprop_bad
   XPROP ERROR cycle 28: tile upd_valid is xxxx
   XPROP FAIL 1 unknown output values

The unknown ``upd_valid`` lasts one cycle and the top absorbs it, so without
the tiles' ``upd_valid`` in the list this copy passed.

Scan shift, with ``SCE`` of one flop tied low in a copy of the tile and of the
top:

.. code-block:: console

   $ BREAK_DB=build/gcr/results/3_place.odb BREAK_KIND=scan_enable \
         BREAK_OUT=build/checks/bad/top_scan_enable.odb \
         openroad -exit -no_init -no_splash scripts/break_copy.tcl
   break_copy: SCE of u_accum.g_slice\[1\].u_slice.fwd1_sum\[12\]$_DFF_P_ tied low
   $ sh scripts/check_scan.sh build/gcr_tile/final/6_final.odb \
         build/checks/bad/top_scan_enable.odb build/checks/scan_bad
   SCAN chain 16 shifts with a delay of 1035 cycles, not 1038
   SCAN FAIL 1 of 20 chains
   check-scan: FAIL, gcr, see build/checks/scan_bad/gcr/sim.log

The same break in the tile's placed database gave ``SCAN chain 1 matches the
pattern at no delay`` and ``check-scan: FAIL, gcr_tile``.

Scan shift with spares, on the tile and top that CI placed at commit
``8c16956`` with the tie cell names fixed after it, first with one functional
flop taken off its chain and then with a flop on a chain named as a spare:

.. code-block:: console

   $ BREAK_DB=build/gcr_tile/results/3_place.odb BREAK_KIND=off_chain \
         BREAK_OUT=build/checks/bad/tile_off_chain.odb \
         openroad -exit -no_init -no_splash scripts/break_copy.tcl
   break_copy: cross_neg$_DFF_P_ off its chain, cross_x\[16\]$_DFF_P_ takes its SCD net
   $ sh scripts/check_scan.sh build/checks/bad/tile_off_chain.odb \
         build/gcr-early/results/3_place.odb build/checks/scan_bad
   SCAN FAIL 1 scan flops of this level are on no chain
   check-scan: FAIL, the chains of gcr_tile cannot be traced

   $ BREAK_KIND=spare_on_chain ...          # same database
   break_copy: cross_neg$_DFF_P_ on its chain renamed spare_999_flop
   SCAN FAIL chain 2: holds the spare flop spare_999_flop
   check-scan: FAIL, the chains of gcr_tile cannot be traced

The same databases unbroken pass, with 2,359 of 2,359 scan flops of the tile
and 3,196 of the top's on a chain, and 40 and 63 spare flops on none.

Flat timing, with ``u_tile2/stall`` tied low in a copy of the top, and with
``clk`` at 5 ns in a copy of the SDC:

.. code-block:: console

   $ BREAK_DB=build/gcr/results/3_place.odb BREAK_KIND=stall \
         BREAK_OUT=build/checks/bad/top_stall.odb \
         openroad -exit -no_init -no_splash scripts/break_copy.tcl
   $ sh scripts/check_flat.sh build/gcr_tile/final/6_final.odb build/checks/bad/top_stall.odb \
         build/checks/flat_bad build/gcr_tile/final/6_final.spef ""
   FLAT FAIL slow: stall_q reaches 0 of the 20 clock gate enables in u_tile2
   FLAT FAIL fast: stall_q reaches 0 of the 20 clock gate enables in u_tile2
   check-flat: FAIL, see build/checks/flat_bad/slow.log and build/checks/flat_bad/fast.log

   $ sed 's/-period 7.5/-period 5.0/' constraints/gcr_func.sdc > build/checks/bad/gcr_func_5ns.sdc
   $ CHECK_FLAT_SDC=build/checks/bad/gcr_func_5ns.sdc sh scripts/check_flat.sh \
         build/gcr_tile/final/6_final.odb build/gcr/results/3_place.odb \
         build/checks/flat_bad build/gcr_tile/final/6_final.spef ""
   FLAT FAIL slow: stall u_tile0 setup slack -2.400 ns at u_tile0/u_edge_gate/u_gate/GATE
   ...
   check-flat: FAIL, see build/checks/flat_bad/slow.log and build/checks/flat_bad/fast.log

Other targets, with ``fb_in_data[5]`` skipping its first stage and the die
40 um taller in a copy of the top, and the clock figures of a top whose tree
was built for the placed tile's view (2.206 ns of latency) measured with the
final tile:

.. code-block:: console

   $ BREAK_DB=build/gcr-early/results/3_place.odb BREAK_KIND=passthru \
         BREAK_OUT=build/checks/bad/top_passthru.odb \
         openroad -exit -no_init -no_splash scripts/break_copy.tcl
   $ sh scripts/check_targets.sh build/gcr_tile/results/2_floorplan.odb \
         build/checks/bad/top_passthru.odb build/gcr_tile/final/6_final.odb \
         build/gcr-early/results/4_cts.odb build/checks/targets_bad \
         build/gcr_tile/final/6_final.spef ""
   TARGET FAIL outline 2960.96 x 1488.84 um exceeds the recorded 2960 x 1480 um
   TARGET FAIL fb_in_data[5] after 0 stages reaches 2 registers and no port
   TARGET FAIL clock gcr slow: the tiles' registers are -1.069 ns from the top's, beyond 0.150 ns
   check-targets: FAIL, see the logs in build/checks/targets_bad

Tile utilization, on release 1.6's tile built again from ``6b6e96a`` (run
``tile-rebuild-16``) with no row in ``signoff/pending``, then with a row
that names an item the check does not have, and the floorplan check with its
row in place on the placed tile of trial ``tile-util-a`` (57.6%):

.. code-block:: console

   $ sh scripts/check_targets.sh build/gcr_tile/final/6_final.odb build/gcr/final/6_final.odb \
         build/gcr_tile/final/6_final.odb build/gcr/final/6_final.odb build/checks/targets \
         build/gcr_tile/views/gcr_tile_CORNER.spef build/gcr/views/gcr_CORNER.spef
   TARGET FAIL tile utilization 0.6730, 308023 um2 of cells in 457706 um2 of core (target 0.58 +/- 0.01)
   ...
   check-targets: layout targets failed or did not finish, see build/checks/targets/layout.log
   check-targets: FAIL, see the logs in build/checks/targets

   $ echo "check-targets    tile_area 1% over" > signoff/pending
   $ sh scripts/check_targets.sh ...
   TARGET FAIL signoff/pending lists check-targets item tile_area, which this check does not have
   TARGET FAIL tile utilization 0.6730, 308023 um2 of cells in 457706 um2 of core (target 0.58 +/- 0.01)
   ...
   check-targets: FAIL, see the logs in build/checks/targets

With the two rows of ``signoff/pending`` in place the same build gives
``TARGET LISTED tile_utilization 0.6730, ...`` and ends with
``check-targets: OPEN, every miss is listed in signoff/pending:
tile_utilization`` and exit status 0.

   $ GCR_DB=build/gcr/results/3_place.odb TILE_DB=<tile-util-a>/gcr_tile/results/3_place.odb \
         openroad -exit -no_init -no_splash flow/check_floorplan.tcl
   placed tile utilization 0.5757, at most 0.59 (0.58 + 0.01)
   MISS placed tile utilization holds, so its row in signoff/pending must be removed
   check_floorplan: 1 miss(es)

The floorplan check on release 1.6's placed tile without its row is in
*Implementation*, *Floorplan check*.

The routed top's targets, with release 1.3's route-stage database
(``5_route.odb`` and its ``5_route_CORNER.spef`` from that release's build)
given in place of release 1.4's, against release 1.4's final top (trial
``top-release-14-r2b``'s build, with the script of commit ``35ec4a5``):

.. code-block:: console

   $ CHECK_TOP_ROUTED=<release 1.3 build>/gcr/results/5_route.odb sh scripts/check_targets.sh \
         build/gcr_tile/results/2_floorplan.odb build/gcr/final/6_final.odb \
         build/gcr_tile/final/6_final.odb build/gcr/final/6_final.odb build/checks/targets_bad \
         build/gcr_tile/views/gcr_tile_CORNER.spef build/gcr/views/gcr_CORNER.spef
   TARGET routed top before repair, setup at the slow corner: -2.839 ns (at least -0.3 ns)
   TARGET FAIL the routed top misses setup at the slow corner by -2.839 ns before repair
   TARGET routed top before repair, hold at the fast corner: -0.899 ns (at least -0.3 ns)
   TARGET FAIL the routed top misses hold at the fast corner by -0.899 ns before repair
   TARGET clock cells: 1837 routed, 1971 final, 1526 added, 445 moved or resized, 1392 removed after routing
   TARGET FAIL the repair stage changed 1526, 445 and 1392 clock cells
   TARGET top delay cells: 197 (at most 400)
   check-targets: FAIL, see the logs in build/checks/targets_bad

This measures release 1.3's database as the check does, one corner a
session with ``scan_en`` held low. The -2.286 and -0.991 ns that the release
1.4 record gives for the same database are lines of release 1.3's ECO log,
timed in that session with its own settings; the difference between the two
readings was not looked into. The delay-cell target failed on a real build: the clean run
``top-release-14-r1`` (``79be372``) ended with ``TARGET FAIL 562 delay cells
in the top, more than 400``.

The check of both responses in every cycle, on a copy of release 1.5's
RTL in which ``s_axil_rresp`` was not gated with ``s_axil_rvalid``
(the same check passed on release 1.5's RTL and on release 1.4's):

.. code-block:: console

   $ sed -i "s/assign s_axil_rresp = {s_axil_rvalid & r_unmapped, 1'b0};/assign s_axil_rresp = {r_unmapped, 1'b0};/" bad_rtl/gcr_regs.sv
   $ sh scripts/check_xprop.sh bad_rtl xprop_bad
   XPROP ERROR cycle 21: s_axil_bresp or s_axil_rresp is 00 x0
   ...
   XPROP FAIL 98 unknown output values
   check-xprop: FAIL, see xprop_bad/sim.log

Release 1.5 (commit ``d2d1dab``) also timed its ECO stage in
``check-targets``, with ``CHECK_ECO_TIMES`` naming each step's start and end:
the steps from release 1.4's final database to the ECO's GDS within 45
minutes and one detailed routing run. That part left the script with the
ECO's build, and its failing run is in that commit's copy of this document.

Missing inputs were tried too: a missing database, a final database without
parasitics, a CTS database that is only placed, ``PDK_ROOT`` unset and a
``PATH`` without the tools each ended in a ``FAIL`` line and exit status 1.

What the checks leave out
-------------------------

* ``check-antenna`` reads only the top's GDS, and with it the tiles' and
  SRAMs' layouts as placed there; the tile's own GDS is not run alone. The
  deck's gate and metal areas are the GDS's, which can differ from the LEF
  figures that ``check_antennas`` uses. The deck took 530 to 712 s on the
  top at two threads (``top-release-17-r1``, ``top-trial-17a``), so CI runs
  only its self-test.

* The four-state run covers reset and one short case. It does not hunt for X
  in data paths while valid is low, nor after a reset of one domain alone.
* The scan run only shifts. Capture, the scan enable's timing and the shift
  mode's hold are left to sign-off, and a chain's length is taken from the
  netlist it simulates.
* Flat timing covers the three groups above, not every path across the
  boundary (``rst_n``, ``scan_*``). Until both levels are final it is an
  estimate, and with ideal clocks its hold figures mean little.
* The outline is held to the specification's rounded figure until the frozen
  outline stands in the limits, and the tiles' clock offset to the flow's own
  leaf tolerance, because the specification gives no number for either.
