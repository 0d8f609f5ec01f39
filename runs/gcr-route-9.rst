gcr ninth pass: port skew and SRAM clock lead on the routed tree, and release 1.1
=================================================================================

Release 1.1, made in this pass, is commit ``dfe5561``. It was not signed off.

This pass changes the slow ECO step only. The stages up to routing are those
of the eighth pass (same content stamps), and every back-end stage runs on
eight threads (``GCR_BACK_THREADS``). The build machine was replaced before
the pass, so every figure here comes from folders that started empty in this
pass.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - ``0f6f532``
     - The slow step counts the first register of each scan chain as a port
       register, since sign-off does in the functional mode (the eighth
       pass's clean run missed the ``clk`` port skew by 0.36 ps on
       ``u_regs.stall_count[24]``). It also measures the SRAM clock lead over
       the slice registers on the routed parasitics and, above 0.98 + 0.15 ns,
       puts delay buffers (``sg13g2_buf_4``) in front of the SRAM branch's
       trunk head. The aim of 0.98 ns is the middle of the slow leads (0.69 to
       1.27 ns) that keep the fast lead, about 0.44 of the slow one, inside
       its window too. It was set after a fresh review of the change (findings
       E1 to E8 in ``doc/design_review.rst``).
   * - ``dfe5561``
     - The SRAM delay buffers go after the trunk head instead (see the first
       trial below).
   * - ``0b04b0f``
     - Each ECO session reads the SPEF before the SDC, and the SRAM read data
       pins join the driver sizing (see the trial chain of ``dfe5561``).

First trial: buffers in front of the head
-----------------------------------------

On the trial of ``0f6f532`` (folder ``gcr-r4``, databases equal to the clean
runs' up to routing), the slow step read a lead of 1.225 ns on the route
stage's parasitics and put two buffers in front of ``clkbuf_gcr_554``, the
head of the SRAM branch. After routing again, its own extraction read
1.444 ns. The SRAM clock pins had become 0.14 ns earlier, not 0.26 ns later.
The head's input net runs 2.5 mm from the clock root beside the ``clk`` pin,
and the new buffers made it route again:

.. code-block:: text

   route stage parasitics (5_route.odb):
     clkbuf_gcr_555 (root, at 2877 1455)  out 0.187
     clkbuf_gcr_554 (head, at 1493 280)   in 0.929  out 1.448
   after the slow step (5_2_eco_slow.odb, its own extraction):
     clkbuf_gcr_555                       out 0.187
     clkbuf_gcr_1207 (new, at 1499 280)   in 0.638  out 1.034
     clkbuf_gcr_1208 (new)                in 1.035  out 1.184
     clkbuf_gcr_554                       in 1.184  out 1.323

The rerouted 2.5 mm wire is 0.29 ns faster than the route stage's. With the
buffers after the head (``dfe5561``) the root's net keeps its route, and the
same step reads 1.093 ns after routing again.

Trial chain of ``dfe5561``
--------------------------

The trial chain (run ``top-signoff-9t``) ran the four ECO steps, finish and
GDS of ``dfe5561`` in the trial folder on eight threads, ahead of the clean
run of the same commit, and then ``signoff run --only
slack,placement,routing`` and ``--only electrical,clocks`` on its result.
The four ECO step logs of the trial and of release 1.1's run differ in no
line but times, memory and folder names.

.. code-block:: text

   eco_slow: SRAM clock lead over the slice registers: 1.225 ns, aim 0.980 ns
   eco_slow: SRAM branch: 2 delay buffer(s) after clkbuf_gcr_554
   eco_slow: clock delay: 48 port register leaf nets, 133 buffers; tiles 8 buffers; SRAMs 2 buffers
   eco_slow, routed again, scan_en low, slow corner: setup WNS -0.132 ns, hold WNS -0.092 ns; SRAM lead 1.093 ns
   eco_fast_round2, routed again, scan_en low, fast corner: hold WNS -0.053 ns; SRAM lead 0.481 ns
   eco_guard_round2, routed again, scan_en low, slow corner: setup WNS 0.596 ns; 1 capacitance pin over; SRAM lead 1.095 ns
   eco_hold_round2, routed again, scan_en free, fast corner: hold WNS -0.032 ns; SRAM lead 0.486 ns

Sign-off of the trial's database:

.. code-block:: text

   PASS  clocks       13 of 13 items passed
         port_skew/func/slow_1p08V_125C/clk: 0.39823 ns (at most 0.5), u_resolve.cov_data[35]$_DFF_P_/CLK at 3.041, mean 3.439
   FAIL  slack        26 of 30 items passed
         setup/func/slow_1p08V_125C: 0.48598 ns
         fail hold/func/fast_1p32V_m40C: -0.1059 ns, fb_in_data[13] to u_passthru.stage_a_data[13]$_DFF_P_/D; 16 of 7573 endpoints miss
         fail hold/func/typ_1p20V_25C: -0.021787 ns, same path; 1 endpoint
         (the same two in mode shift)
   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: u_bin_buffer.g_buffer[1].g_row[2].u_sram.u_macro/B_DOUT[2] 68.26 fF (at most 64)
   PASS  placement, routing

The port skew is closed: the registers fed from the scan inputs are among
the ones the slow step delays, and the worst is now 0.398 ns.

The hold miss at the pass-through inputs has a cause in the flow. Every
port budget counts from a reference pin, the register whose clock arrival
is nearest the mean, which the SDC chooses when it is read. Each ECO session
read the SDC before the SPEF, so it chose on estimated clock wires. The
hold step timed ``fb_in_data[13]`` against
``u_resolve.word_magnitude[24]`` (early arrival 1.889 ns at fast) and saw
+0.128 ns, while sign-off chose ``u_sequencer.job_bx[12]`` (1.655 ns) and
read -0.106 ns. The pass-through registers themselves sit behind four delay
buffers of the slow step (1.946 ns at fast), so their inputs need about
0.24 ns of data delay, and the path has 0.136 ns.

The capacitance miss is on a net that no ECO step changed: ``B_DOUT[2]`` of
one macro drives 240 um to its first buffer, as routed. Nets around it were
routed again, and its coupling grew to 68.26 fF at sign-off's slow corner,
against the macro's limit of 64 fF. The guard step's ``repair_design``
left it, and the driver sizing read only the cells' Liberty, so it did not
know the macro's limit.

``0b04b0f`` reads the SPEF before the SDC in every ECO session, and adds the
macro's output bus limits (64 pins at 64 fF) to the driver sizing, which puts
a buffer beside a macro pin near its limit. A unit run of the new sizing on
the trial's guard database gave 145 limits and buffered four read data pins
and one pass-through register output (it had buffered one before).

Release 1.1: one make signoff from an empty folder
--------------------------------------------------

A fresh clone at ``dfe5561``, with ``build/`` a link to an empty folder,
ran ``make signoff`` once, from 22:38 to 02:02 UTC, on this machine (15
cores) with ``FLOW_HOME`` and ``PDK_ROOT`` at their installed places and
``TMPDIR=/tmp``. Nothing in the checkout changed during the run. The stages up
to placement ran on four threads, the top's stages from the clock tree on
eight. Every ECO step log of this run equals the trial chain's, and its
sign-off figures equal the trial's (``top-signoff-9t``).

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bin_buffer.g_buffer[1].g_row[2].u_sram.u_macro/B_DOUT[2] 68.26 fF (at most 64)
   FAIL  slack        26 of 30 items passed
           fail hold/func/typ_1p20V_25C: -0.021787 ns, fb_in_data[13] to u_passthru.stage_a_data[13]$_DFF_P_/D; 1 of 7573 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.1059 ns, fb_in_data[13] to u_passthru.stage_a_data[13]$_DFF_P_/D; 16 of 7573 endpoints miss
           (the same two in mode shift, -0.020185 and -0.10746 ns)
   PASS  clocks       13 of 13 items passed      (clk port skew 0.39823 ns at slow)
   PASS  drc          3 of 3 items passed, 1983 s
   PASS  record       15 of 15 items passed
   figures: cell_area_um2=4.5714e+05 wire_length_um=2.4244e+06 power_mw=164.02 setup_slack_ns=0.48598 hold_slack_ns=-0.10746
   SIGNOFF FAIL gcr (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults
   make signoff exit 2

Setup passes at +0.486 ns (slow), and DRC, LVS, antennas, IR drop (0.28%
``VDD``, 0.25% ``VSS``), gate-level simulation (``span_rate`` 0.999 on the
final netlist), power (164.0 mW at typical on the workload), the port skew of
both clocks and every other check pass. The two failing checks are the ones
that the trial chain found, with the causes above.

Own checks of the same run:

.. code-block:: text

   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   check-flat: PASS at both corners with extracted parasitics and propagated clocks
   TARGET clock gcr slow SRAMs lead the slice registers by 1.090 ns (window 0.41 to 1.27)
   TARGET clock gcr fast SRAMs lead the slice registers by 0.486 ns (window 0.30 to 1.58)
   TARGET FAIL clock gcr slow: the tiles' registers are -0.167 ns from the top's, beyond 0.150 ns
   check-targets: FAIL

The SRAM clock lead is back inside both windows (1.314 ns at slow on the
eighth pass). ``check-targets`` now fails on another clock target: the
tiles' registers are 0.167 ns ahead of the top's at slow (tolerance 0.150
ns; 0.130 ns on the eighth pass). The slow step measures the tiles against
the register mean before it delays the early port registers, and this pass
delays more of them (133 buffers on 48 leaf nets), which moves the top's mean
later (3.439 ns at sign-off). That is the likely cause; it was not confirmed
by a run.

Cells of the final databases (``make cell-breakdown``): the top has 25,971
placed cells without fill (9,473 synthesized logic, 3,195 flip-flops, 63
clock gates, 1,917 clock tree buffers, 3,080 repair buffers, 1,855 delay
cells, 1,145 antenna diodes, 5,243 tie cells); each tile 19,279. All levels:
4 x 19,279 + 25,971 = 103,087 placed cells without fill.

The pin order tables, generated again from this run's database by ``make
pin-order``, are unchanged. ``doc/floorplan.png`` is drawn from it.
Metal1 to Metal5 of its GDS, drawn by ``flow/common/picture.py``:

.. image:: pictures/gcr-release-1.1.png

Trial chain of ``0b04b0f``
--------------------------

The same trial folder ran the four ECO steps of ``0b04b0f`` again from the
routed database (the stages before them are unchanged), then finish, GDS,
views, a full ``signoff run --record`` (run ``top-signoff-9u``) and the own
checks. This is a trial: the folder's stages up to routing were built at
``772ebfe``, whose inputs to those stages equal ``0b04b0f``'s, and no
``make signoff`` of ``0b04b0f`` from an empty folder has been run.

.. code-block:: text

   eco_slow, routed again, scan_en low, slow corner: setup WNS -0.132 ns, hold WNS -0.092 ns; SRAM lead 1.093 ns
   eco_fast: drivers near the capacitance limit: 15 sized up, 16 buffered
   eco_fast_round2, routed again, scan_en low, fast corner: hold WNS -0.016 ns; SRAM lead 0.396 ns
   eco_guard, routed again, scan_en low, slow corner: setup WNS 0.562 ns, hold WNS 0.189 ns; SRAM lead 1.011 ns (one session)
   eco_hold, routed again, scan_en free, fast corner: hold WNS 0.011 ns; SRAM lead 0.436 ns (one session)

With the reference register chosen on the extracted parasitics, the flow's
own figures now equal sign-off's: setup +0.5625 ns at slow and hold
+0.0114 ns at fast in both.

Its sign-off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed      (setup +0.5625 ns slow, hold +0.0114 ns fast)
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed, 3560 s
   ERROR lvs          11 of 12 items passed
           error inside/gcr_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed
           fail gcr_tile: no run of its own has judged this GDS; see 'signoff help levels'
   figures: cell_area_um2=4.5288e+05 wire_length_um=2.4119e+06 power_mw=55.909 setup_slack_ns=0.5625 hold_slack_ns=0.011383
   SIGNOFF FAIL gcr (not signed off): 28 passed; failed: lvs, levels; not applicable: frozen, rebuilt, faults, record

Both failing checks come from the trial folder, which holds no sign-off run
of the tile: ``lvs`` and ``levels`` take the tile as clean only from the
tile's own report, and the power figure (55.9 mW) leaves out the four tiles'
power (4 x 26.95 mW), which comes from the same report. They do not judge the
top. The figures that ``--record`` wrote were therefore not committed, and
``runs/signoff.csv`` keeps the eighth pass's. The release run of the same
tile signed it off (``tile-signoff-r11``), and a ``make signoff`` runs both.

Own checks on the trial: ``check-xprop``, ``check-scan`` and ``check-flat``
pass, and ``check-targets`` fails on the tiles' registers alone (-0.156 ns
at slow against 0.150 ns), with the SRAM lead at 1.016 ns at slow and
0.436 ns at fast.

Not done in this pass
---------------------

* ``make signoff`` of ``0b04b0f`` from an empty folder. The trial says it
  should pass sign-off at the top, and fail ``check-targets`` on the tiles'
  registers.
* The tiles' registers against the top's (``check-targets``): the cause is
  not confirmed.
* The routed tree's drift from the clock stage's global routes (register
  mean, SRAM lead) is still corrected by delay buffers in the ECO, not at its
  cause.
