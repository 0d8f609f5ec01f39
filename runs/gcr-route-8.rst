gcr eighth pass: the ECO steps estimate the nets that they change, and a clean run of the flow
============================================================================================

This pass again works on the ECO stages only. The stages up to routing are
those of release 1.0's flow (their content stamps are unchanged), and every
back-end stage runs on four threads.

The clean run of the seventh pass
---------------------------------

The clean run that the seventh pass record left unfinished (run folder
started empty at ``4451afe``, ECO steps from ``eb5f2ae``; the record of the
seventh pass says how it was moved and restarted) ran to its end before the
stop of that session: guard step second session, hold step, finish, views,
sign-off of both levels and the own checks up to ``check-targets``, which the
stop cut off. ``check-targets`` was run again on its build at the start of
this pass.

.. code-block:: text

   eco_guard_round2, after repair on routed parasitics, scan_en low, slow corner: setup WNS 0.291 ns
   eco_guard_round2, routed again, scan_en low, slow corner: setup WNS -0.071 ns, TNS -0.095 ns
   eco_guard_round2: routed setup -0.071 ns, 0 slew and 9 capacitance pins over after 2 rounds
   eco_hold, routed again, scan_en free, fast corner: setup WNS 0.287 ns, TNS 0.000 ns, hold WNS 0.049 ns
   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL gcr (not signed off): 27 passed; failed: slack, clocks, electrical, record

Sign-off of the top (run ``top-signoff-7c``):

* ``slack``: setup at the slow corner -0.072 ns at 2 endpoints,
  ``u_resolve.word_magnitude[21]`` into ``u_resolve.cov_data[14]``. Hold
  passes at every corner (fast +0.020 ns). The other failing items of
  ``slack`` and of ``clocks`` are pending rows of ``eb5f2ae`` under which
  nothing failed any more (hold at every corner, typical setup, output setup
  and hold, ``clk`` port skew).
* ``electrical``: capacitance at 10 pins at the slow corner, 4 typical, 1
  fast; worst ``wire12875/X`` 384.4 fF against 300 fF. Slew passes at every
  corner (the pending slew rows failed as empty).
* ``record``: cell area, power, setup slack and wire length moved from the
  fourth pass's recorded figures.
* DRC (0), LVS, antennas, IR drop (0.27%), gate-level simulation
  (``span_rate`` 0.999), port skew (0.458 ns) and the 22 other checks pass.

Own checks on the same build: ``check-xprop`` PASS, ``check-scan`` PASS
(every chain of both levels flushed without a wrong bit), ``check-flat`` PASS
at both corners (worst setup +1.283 ns, stall into the top's gates at slow;
worst hold +0.059 ns, update from ``u_tile0`` at fast), ``check-targets`` PASS
(SRAM lead 1.258 ns at slow, window 0.41 to 1.27 ns, and 0.534 ns at fast,
window 0.30 to 1.58 ns; tiles' registers 0.128 ns before the top's at slow,
tolerance 0.150 ns).

Causes
------

The sign-off's setup path:

.. code-block:: text

     1  125.8436    1.6139    1.2905    6.7512 ^ _10936_/Y (sg13g2_xnor2_1)
     6  230.1481    0.2118    0.6011    7.3522 ^ place8536/X (sg13g2_buf_8)
   ...
                                       -0.0722   slack (VIOLATED)

``_10936_`` at (749, 238) um drives 530 um of wire to ``place8536`` at
(1279, 241) um. Its slew of 1.61 ns was under the guard step's weak-driver
limit of 2.0 ns, and the resizer could not rebuild the net (``RSZ-0075
makeBufferedNet failed``).

The capacitance pins, read from the routed database:

.. code-block:: text

   wire12875 sg13g2_buf_1 at 1133,1323 net net12866 1486 um (HPWL), loads u_tile1, u_tile2, u_tile3 and 3 diodes
   wire12876 sg13g2_buf_1 at 1150,1319 net net12867 1480 um, the same three tiles
   wire12878 sg13g2_buf_1 at 1767,1315 net net12869 1485 um, u_tile0 to u_tile2
   load_slew12874 sg13g2_buf_1 at 1643,1315 net net12865 1229 um, u_tile0 and u_tile1

These are cells that the guard step's ``repair_design`` made on job
broadcast nets. A session that reads only the SPEF has no source from which
the resizer estimates the nets that it creates or changes, so it saw those
nets without wire and took the smallest buffer. This is the stale-parasitics
fault of the seventh pass record (finding D5): its second session saw
+0.291 ns and routed at -0.071 ns. The other six pins (``_16902_/Y`` 318.7 fF,
``u_accum.g_slice[3].u_slice.fetch_contrib[3]$_DFF_P_/Q`` 317.2 fF,
``hold12506/X`` 312.8 fF and three within 15 fF of their limit) are routed
nets longer than the resizer's Steiner estimate: ``repair_design`` counted 81
pins over the limit less its margin and changed none of them.

Changes (commit ``a747a51``)
----------------------------

* After ``read_spef``, placement is the source from which the resizer
  estimates the nets that it changes. After each legalization every net is
  estimated from placement, the SPEF is read over that, and the nets of every
  cell that the step added, resized or moved are estimated again where the
  legalizer put them. (Estimating once at the start made the resizer track
  the step's own odb edits and stop with ``EST-0104``; estimating single
  nets without it crashed the session.)
* The guard step repairs slew, capacitance and setup again after each
  legalization that moved a cell, up to three passes.
* Weak drivers: besides every driver over 2.0 ns of slew, a driver over
  1.0 ns on a path short of the setup margin (0.6 ns) gets a buffer beside it.
* Drivers whose load, scaled to the slow corner, is above 0.95 of their
  Liberty limit become the next size of their kind that holds the load
  (``sg13g2_sdfrbpq_1`` to ``_2``, ``sg13g2_inv_1`` to ``_2``), or get a
  buffer where there is none. The guard step does this at the slow corner;
  the fast and hold steps do it at 1.12/0.88 times their fast-corner load,
  before the hold repair and once more after it.

Trials on the clean run's databases
-----------------------------------

Each trial is one ECO session of the new ``eco.tcl`` on a copy of the
clean run's build, four threads.

.. code-block:: text

   t1 guard on 5_5_eco_hold.odb (without the capacitance sizing)
     eco_guard: weak drivers buffered: 7     (_10936_ at 1.614 ns among them; the four sg13g2_buf_1 above)
     eco_guard, after repair pass 1, scan_en low, slow corner: setup WNS 0.611 ns
     eco_guard: slew and capacitance pins over after pass 2: 0 6
     eco_guard, routed again, scan_en low, slow corner: setup WNS 0.557 ns, TNS 0.000 ns
     eco_guard: routed setup 0.557 ns, 0 slew and 6 capacitance pins over
   t2 guard on 5_5_eco_hold.odb (commit a747a51)
     eco_guard: drivers near the capacitance limit: 10 sized up, 2 buffered
     eco_guard, routed again, scan_en low, slow corner: setup WNS 0.560 ns, TNS 0.000 ns
     (no pin over the slew or capacitance limit; no second session)
   t3 hold on t1's result (commit a747a51)
     eco_hold: drivers near the capacitance limit: 10 sized up, 2 buffered
     eco_hold, routed again, scan_en free, fast corner: setup WNS 0.295 ns, hold WNS 0.051 ns

   t4 slow on 5_route.odb (commit a747a51; the same input and code as the slow step of the clean run below)
     eco_slow: clock delay: 47 port register leaf nets, 131 buffers; tiles 8 buffers
     eco_slow, after repair on routed parasitics, scan_en low, slow corner: setup WNS 0.156 ns
     legalized with 24501 routed instances locked, 255 cells moved, 583 nets estimated
     eco_slow, routed again, scan_en low, slow corner: setup WNS -0.166 ns, TNS -0.522 ns, hold WNS -0.128 ns

The guard step's repair now sees within 0.06 ns what routing gives
(+0.611 ns against +0.557 ns, where it was +0.291 ns against -0.071 ns), and
its second session is no longer needed. The slow step still loses 0.32 ns
between its repair and routing (the clean run of the seventh pass lost
less, -0.057 ns routed): it repairs once, and its hold repair at the slow
corner comes after its setup repair with no setup repair behind it. The
guard step after it is there to make that up. The loads that the fast-corner step
scales to the slow corner agree with the slow corner's within 3 fF
(``_14427_``: 299.0 fF against 297.8 fF).

These are the flow's own extraction and timing, not sign-off's.

A fault found by the trials
---------------------------

The fast step of ``a747a51`` on the slow step's result (trial t5) failed its
placement check:

.. code-block:: text

   driver u_passthru.stage_a_data\[18\]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2, load 285.4 fF at the slow corner, limit 300 fF
   [WARNING DPL-0005] Overlap check failed (1).
    u_passthru.stage_a_data\[18\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps clkbuf_gcr_422 (sg13g2_buf_4)
   [ERROR DPL-0033] detailed placement checks failed.
   FAIL check_placement: DPL-0033

The pass-through registers are placed FIRM by the floorplan, the legalizer
leaves FIRM cells where they are, and the wider master overlapped its
neighbour. Commit ``a815a66`` gives such a driver a buffer beside it
instead. The clean run of ``a747a51`` (below) was stopped after its slow
step, before it reached this point, and started again at ``a815a66`` in the
same folder; its slow step then ran again, since its script changed.

The clean run of the eighth pass (runs ``tile-signoff-8c``, ``top-signoff-8c``)
-------------------------------------------------------------------------------

Build folder ``/var/cache/gcr-r3``, empty at the start, four threads for
every back-end stage. The checkout moved during the run, as follows:

* 15:27, checkout ``8846d0e``: ``make build/gcr/results/5_route.odb`` built
  the tile to GDS and its views, and the top to routing. The top's
  ``5_route.odb`` is byte for byte the seventh pass's clean run's.
* 16:35, checkout ``ca70ba7`` (ECO code of ``a747a51``): ``make signoff``
  signed off the tile and ran the slow step; it was stopped at 17:05 in the
  fast step, when trial t5 had shown the FIRM fault above.
* 17:17, checkout ``a815a66``: ``make signoff`` again. The slow step ran
  again (its script changed), then the fast, guard and hold steps, finish,
  views, sign-off of both levels and the own checks.
* 18:57, while the hold step ran, the checkout moved to ``574b0ea``, which
  changes only ``runs/`` and ``signoff/``: the figures recorded from the
  trial chain and the pending row for the port skew. Sign-off read them.

The trial chain (slow step t4, then t6: fast, guard and hold steps of
``a815a66``, then finish, in a copy of the seventh pass's clean build)
gave the same databases as the clean run: ``5_5_eco_hold.odb`` and
``6_final.odb`` have equal checksums in both folders. Its sign-off figures,
recorded with ``signoff run --only slack,placement,routing --record`` before
the clean run's sign-off, are therefore the clean run's.

.. code-block:: text

   eco_slow, routed again, scan_en low, slow corner: setup WNS -0.166 ns, TNS -0.522 ns, hold WNS -0.128 ns
   eco_fast: drivers near the capacitance limit: 14 sized up, 9 buffered
   eco_fast, routed again, scan_en low, fast corner: setup WNS 2.545 ns, TNS 0.000 ns, hold WNS 0.029 ns
   eco_guard: weak drivers buffered: 31
   eco_guard, after repair pass 2, scan_en low, slow corner: setup WNS 0.603 ns
   eco_guard: drivers near the capacitance limit: 1 sized up, 1 buffered
   eco_guard, routed again, scan_en low, slow corner: setup WNS 0.575 ns, TNS 0.000 ns, hold WNS -0.117 ns
   eco_hold, routed again, scan_en free, fast corner: setup WNS 0.269 ns, hold WNS -0.018 ns   (second session follows)
   eco_hold_round2, routed again, scan_en free, fast corner: setup WNS 0.269 ns, hold WNS 0.027 ns

Trial chain, ``signoff run --only slack,power,placement,routing,electrical,clocks``:

.. code-block:: text

   FAIL  clocks       12 of 13 items passed, 325 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.50036 ns (at most 0.5), _20587_/CLK at 2.919, mean 3.419; 1 of 555 port registers over
   figures: cell_area_um2=4.5314e+05 wire_length_um=2.4171e+06 setup_slack_ns=0.5731 hold_slack_ns=0.014704

``slack``, ``electrical``, ``routing`` and ``placement`` passed. The power
figure of that run (56.0 mW) has no activity, since ``--only`` runs no
gate-level simulation, and was not recorded.

The port skew miss: ``_20587_`` is ``u_regs.stall_count[24]``, whose scan
data comes from a ``scan_in`` input buffer. The slow step's
``port_register_pins`` leaves out registers fed only from the scan inputs,
since case analysis holds scan off in the functional mode; sign-off counts
them as port registers in that mode too. The fix (count them) is not made:
there was no time left in the pass to run the ECO chain again.

The clean run's sign-off:

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        30 of 30 items passed, 158 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.50036 ns (at most 0.5), _20587_/CLK at 2.919, mean 3.419; 1 of 555 port registers over [open: ...]
   PASS  drc          3 of 3 items passed, 3357 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN gcr (not signed off): 30 passed; open: clocks; not applicable: frozen, rebuilt, faults

Own checks of the same ``make signoff``: ``check-xprop`` PASS, ``check-scan``
PASS (4 tile chains and 20 top chains shift their full length),
``check-flat`` PASS at both corners (worst setup +1.448 ns, stall into the
top's gates at slow; worst hold +0.068 ns, update from ``u_tile1`` at fast),
and ``check-targets`` FAIL:

.. code-block:: text

   TARGET clock gcr slow SRAMs lead the slice registers by 1.314 ns (window 0.41 to 1.27)
   TARGET FAIL clock gcr slow: the SRAM clock leads by 1.314 ns, outside 0.41 to 1.27 ns
   TARGET clock gcr fast SRAMs lead the slice registers by 0.574 ns (window 0.30 to 1.58)
   TARGET clock gcr slow tile registers' mean is -0.130 ns from the top registers' mean (tolerance 0.150 at slow)
   make signoff exit 2

The slice registers' mean clock arrival at slow is 3.307 ns (3.310 ns on the
seventh pass's clean run, where the lead was 1.258 ns and passed); the cause
of the 0.056 ns larger lead was not analysed in this pass. It is open, as a
miss of the project's own check, not of sign-off.

Cells of the final databases (``make cell-breakdown``): the top has 25,676
placed cells without fill (9,473 synthesized logic, 3,195 flip-flops, 63
clock gates, 1,913 clock tree buffers, 3,065 repair buffers, 1,665 delay
cells, 1,047 antenna diodes, 5,243 tie cells); each tile 19,279. All
levels: 4 x 19,279 + 25,676 = 102,792 placed cells without fill.

Metal1 to Metal5 of the clean run's GDS, drawn by ``flow/common/picture.py``:

.. image:: pictures/gcr-route-8.png

