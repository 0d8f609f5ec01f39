Release 1.0: make signoff from an empty build folder
====================================================

Release 1.0 is commit ``4cdd3f1``, which records the run below of the flow of
``689e7cf``. It was not signed off.

How it was run
--------------

The release run used a fresh clone of the repository, with ``build/`` a link
to an empty folder, on this machine (15 cores), with ``FLOW_HOME`` and
``PDK_ROOT`` at their installed places and ``TMPDIR=/tmp``.

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Start (UTC)
     - What ran
   * - 1
     - ``18c34e3``
     - 2026-12-23 04:22:58
     - ``make signoff`` from the empty folder: platform copy, the tile from
       synthesis to GDS (final database 04:52) and its views, the tile's
       sign-off in the background, the top's synthesis and floorplan. Stopped
       by hand during the top's global placement, because a trial of the same
       flow (sixth pass record) had shown that its route stage stops on
       global-route overflow.
   * - 2
     - ``689e7cf``
     - 2026-12-23 04:54:29
     - ``make signoff`` again in the same folder. The commit changes only the
       global-route adjustment of the route and ECO stages
       (``flow/gcr/back_end.tcl``). The stage stamps, which hash their inputs'
       content, kept the tile, its views and the top's synthesis and
       floorplan from part 1; everything from the top's global placement on
       ran in this part, as did both sign-off runs and the own checks.

So the release is not one uninterrupted run from an empty folder: part 2
reused part 1's tile, built from the empty folder at a commit whose tile
inputs are the same. The stages up to the top's placement ran on four
threads, the top's stages from the clock tree on eight (``GCR_BACK_THREADS``).

The top's stages
----------------

The tile is the tile of every pass since commit ``641300b`` (same RTL, flow
and result). Stage by stage, the top (logs in ``build/gcr/logs``):

.. code-block:: text

   place        slow, ideal clocks, scan_en low: WNS 0.273 ns
   cts          after repair, scan_en low, slow corner: setup WNS 0.174 ns, hold WNS 0.048 ns
   clock_route  34 rounds; registers 3114: spread 0.961; SRAM lead 0.778; worst register clock slew 0.141 ns
   hold         fast, placement estimates: hold WNS -0.098 -> +0.150 ns
   route        global route overflow: 0
                global route, after repair, scan_en low, slow: setup WNS -5.056 ns (one path; the repair's own table ends at -0.327 ns)
                router violations: 0, antenna violations: 0
                routed, scan_en low, slow corner: setup WNS -2.286 ns, hold WNS -0.577 ns
                routed, scan_en low, fast corner: setup WNS 0.996 ns, hold WNS -0.991 ns
   eco_slow     clock leaf buffers moved: 0, sized up: 0; weak drivers buffered: 5
                after setup repair, scan_en low, slow: setup WNS 0.544 ns
                hold repair at slow: 39 hold buffers, -0.577 -> +0.054 ns; nets changed or moved: 619
                routed again, scan_en low, slow corner: setup WNS -0.825 ns, hold WNS -0.004 ns
   eco_fast     routed, before repair, scan_en free, fast corner: setup WNS 0.035 ns, hold WNS -0.546 ns
                delay cells after the tiles: 68 for 55 register inputs; 355 hold buffers; hold WNS +0.052 ns
                nets changed or moved: 2076; detailed route 7,893 violations to 0, two antenna rounds
                routed again, scan_en low, fast corner: setup WNS 0.010 ns, hold WNS -0.545 ns

The worst setup path after routing, before the ECO, runs from the port
``fb_in_data[13]`` into ``u_passthru.stage_a_data[13]``: its input buffer
(``sg13g2_buf_1``) drove 0.775 pF at 4.8 ns of slew. The second worst path
had +0.124 ns. The slow ECO buffered that driver and four more, and moved
no clock leaf buffer, the first pass where it moved none. After the slow ECO
one path of the same kind (``fb_in_data[105]``, a ``sg13g2_buf_1`` repeater
that the repair had put on the wire, 0.541 pF) missed by 0.825 ns, the next
had +0.189 ns.

The fast ECO then repaired hold at 213 endpoints with 355 hold buffers and 68
delay cells. Its legalization shifted cells beside them, clock leaf buffers
among them, and every net whose pins moved was routed again: the input net
of the leaf ``clkbuf_2_1__f_u_accum.entry_gclk`` then took 0.948 ns at the
fast corner, so hold at the registers behind it, from ``u_tile1``, went to
-0.545 ns. With only the fast corner loaded, the stage also cannot see the
slow corner's setup on the nets it routes again.

Sign-off
--------

Both sign-off runs are part of ``make signoff``; their reports were in
``build/signoff/<level>/``.

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: setup_slack_ns=0.26726 hold_slack_ns=0.046788 power_mw=26.95 synth_cells=14995

   SIGNOFF FAIL gcr (not signed off): 27 passed; failed: slack, clocks, electrical, record;
                not applicable: frozen, rebuilt, faults
   FAIL  electrical  slew/func/slow_1p08V_125C: 108 pins over; worst antenna_tile_418/A 11.13 ns (at most 2.507)
                     capacitance/func/slow_1p08V_125C: 48 pins over; worst hold12679/X 1237 fF (at most 300)
                     (65 and 42 slew pins, 34 and 29 capacitance pins at the typical and fast corners)
   FAIL  slack       setup/func/slow_1p08V_125C: -4.6442 ns, fb_in_data[25] to u_passthru.stage_a_data[25]$_DFF_P_/D;
                     79 of 7573 endpoints miss, by 171.2 ns in all
                     setup/func/typ_1p20V_25C: -1.46 ns, 12 endpoints
                     output_setup/func/slow_1p08V_125C: -0.16538 ns, fb_out_data[118]
                     hold/func/fast_1p32V_m40C: -0.44068 ns, u_tile1/upd_addr[7] to u_accum.entry_addr[7]$_DFF_P_/D; 10 endpoints
                     hold/func/slow_1p08V_125C: -0.10542 ns, 1 endpoint; hold/func/typ_1p20V_25C: -0.25059 ns, 3 endpoints
                     output_hold/func/fast_1p32V_m40C: -0.033065 ns, u_tile3/scan_out[3] to scan_out[15]
                     (the shift mode's rows read the same)
   FAIL  clocks      port_skew/func/slow_1p08V_125C/clk: 0.84977 ns (at most 0.5), u_passthru.fb_out_data[22]$_DFF_P_/CLK
                     at 2.559, mean 3.409; 77 of 555 port registers over (typical: 0.53523 ns, 32 registers)
                     pending/port_skew/.../fabric_clk and pending/slew/*/typ_1p20V_25C: nothing fails under the rows
   FAIL  record      setup_slack_ns -4.6442, recorded as 0.24879; hold_slack_ns -0.44068, recorded as 0.045263;
                     cell_area_um2, wire_length_um, power_mw off the fourth pass's recorded figures
   PASS  drc (0 violations, 3038 s), lvs, antenna, routing, ir (VDD 0.34975 %, VSS 0.28283 %), gatesim,
         mutants, coverage, equiv, rtl, crossings, grid, macros, power (163.43 mW), sdc, constrained, ...
   figures: synth_cells=13736 die_area_um2=4.3795e+06 cell_area_um2=4.4741e+05 wire_length_um=2.6028e+06
            power_mw=163.43 setup_slack_ns=-4.6442 hold_slack_ns=-0.44068 bench_span_rate=0.999

The gate-level simulation of the final netlist (``gatesim``) ran the
workload to ``span_rate`` 0.999: 45,054 span updates in 45,104 cycles.
``runs/signoff.csv`` was not rewritten with ``--record``: it keeps the fourth
pass's figures, which is why ``record`` fails.

The pending list that this run read was the fourth pass's. Its rows for
clock slew and the ``fabric_clk`` port skew had nothing under them: the
release's clock stage meets both. ``signoff/pending`` now holds the release's
misses; ``signoff run signoff/gcr.toml --only electrical,slack,clocks`` on
the release's databases with the new list marks all three checks OPEN, every
failing item under a row and no row without a failure under it.

Own checks
----------

``make signoff`` ends with ``make check-own`` on the release's final
databases and the flow's per-corner SPEF (logs in ``build/checks``):

.. code-block:: text

   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   FLAT slow: 0 of 920 nets on the tiles' pins have no wire
   FLAT FAIL slow: stall u_tile0 setup slack -3.525 ns at u_tile0/root_stage[0].u_gate/u_gate/GATE
   FLAT FAIL slow: stall top setup slack -3.412 ns at u_accum.g_slice[2].u_slice.u_control_gate.u_gate/GATE
   FLAT FAIL slow: update u_tile1 setup slack -4.330 ns at u_accum.g_slice[1].u_slice.entry_job$_SDFF_PN0_/D
   FLAT FAIL slow: update u_tile2 setup slack -4.670 ns at u_accum.g_slice[2].u_slice.u_entry_gate.u_gate/GATE
   FLAT FAIL fast: update u_tile1 hold slack -0.439 ns at u_accum.entry_addr[7]$_DFF_P_/D
   FLAT FAIL fast: update u_tile2 hold slack -0.111 ns at u_accum.g_slice[2].u_slice.entry_contrib[14]$_DFF_P_/D
   check-flat: FAIL
   TARGET clock gcr slow clk flat, both levels  pins 12550  latency 2.559 / 3.117 / 4.452 ns  skew 1.893 ns
   TARGET FAIL clock gcr slow: the tiles' registers are -0.388 ns from the top's, beyond 0.150 ns
   TARGET clock gcr slow SRAMs lead the slice registers by 1.205 ns (window 0.41 to 1.27)
   TARGET clock gcr fast tile registers' mean is -0.248 ns from the top registers' mean
   TARGET clock gcr fast SRAMs lead the slice registers by 0.493 ns (window 0.30 to 1.58)
   check-targets: FAILED
   make: *** [Makefile:63: signoff] Error 1   (end 2026-12-23 07:52:36)

The flat check finds setup misses at the slow corner that sign-off, which
times the tiles through their views, does not show: the stall into
``u_tile0``'s root clock gates (-3.525 ns) and into the top's control gates,
and the updates from ``u_tile1`` and ``u_tile2``. They were not traced
further in this run. On global routes the clock stage had put the tiles'
registers within 0.031 ns of the top's mean; routed, they sit 0.388 ns
early, so the route stage's clock routes differ from those the stage
balanced on (the route stage also keeps a different Metal3 reserve).

Instances by kind
-----------------

``make cell-breakdown`` on the release's final databases (the fourth pass's
top in brackets): synthesized logic 9,473 (9,473), flip-flops 3,195 (3,195),
clock gates 63 (63), clock tree buffers 1,774 (1,384), repair buffers 2,931
(2,662), delay cells 1,731 (1,108), antenna diodes 1,083 (1,021), tie cells
5,243 (5,243); 25,493 placed instances without fill, tap and decap. The tile:
19,279 (12,087 synthesized logic, 2,359 flip-flops, 872 clock tree buffers,
1,417 repair buffers, 153 delay cells, 2 diodes, 2,369 tie cells).

Pictures
--------

``doc/floorplan.png`` is drawn from the release's final database by
``scripts/floorplan_picture.py``; the routed metal of its GDS is
``runs/pictures/gcr-release-1.0.png`` (``flow/common/picture.py``). The
pass-through pin order tables written from it by ``scripts/pin_order.py``
are the same as those in ``doc/``.

.. image:: pictures/gcr-release-1.0.png

What did not run or failed
--------------------------

* The top is not signed off (above).
* The run was split in two parts (above); no single uninterrupted
  ``make signoff`` from an empty folder was made.
* ``make signoff`` ended with exit status 2 at 07:52:36 (the top's sign-off,
  ``check-flat`` and ``check-targets`` failed; ``check-xprop`` and
  ``check-scan`` passed). Part 2 took 2 h 58 min, of which the top's
  sign-off run took about 60 min (DRC 51 min).


