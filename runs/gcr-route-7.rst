gcr seventh pass: clock delay for early port registers and tiles, three ECO steps on corner-scaled parasitics
==============================================================================================================

This pass works on the ECO stages only. Every trial starts from release 1.0's
routed database (``5_route.odb``, flow of ``689e7cf``), whose stages up to
routing are unchanged on this pass (their content stamps equal the release's).
The stages run on four threads: ``flow/gcr/settings.tcl`` sets
``thread_count 4``, and ``common.tcl`` applies it after the ``-threads 8``
that make passes, so the earlier records' "8 threads" for these stages are
wrong.

Causes found on the release
---------------------------

The routed clock differs from the clock stage's global routes. Measured with
``register_arrivals`` at the slow corner on the release's databases:

.. code-block:: text

   global routes of 4_cts.odb   register mean 2.831 ns  u_passthru -0.248 ns (earliest -0.805)
   routed 5_route.odb           register mean 3.210 ns  u_passthru -0.393 ns (earliest -0.848)
                                u_accum (not slices) +0.444 ns, tiles' registers -0.23 to -0.30 ns

The pass-through registers are port registers, and sign-off's port skew limit
is 0.5 ns from the mean. This is where the release's ``clk`` port skew of
0.850 ns came from, and the tiles' offset is ``check-targets``' 0.388 ns.

Flat timing of the release shows what the fast ECO's reroutes did. The stall
into ``u_tile0``'s root clock gate (-3.525 ns) runs through
``place9591`` (``sg13g2_buf_2``) driving 1.399 pF with 3.70 ns of slew, and the
tile's input buffer then takes 5.13 ns; the update into
``u_accum.g_slice[2]``'s entry gate (-4.670 ns) through ``_16902_``
(``sg13g2_inv_1``) on 1.105 pF. These are the release's capacitance misses.

Sign-off's fast corner found ``scan_out[15]`` at -0.033 ns where the flow's
fast ECO, on nominal parasitics, gave +0.066 ns.

Changes
-------

* ``eco_slow`` measures the routed tree and puts chains of ``sg13g2_buf_4``
  in front of ``clk`` port registers more than 0.3 ns ahead of the mean, and
  in front of early tiles' clock pins (commit ``5705426``). On the release's
  routed database: 47 leaf nets, 131 buffers, and 2 at each tile, at a
  measured 0.130 ns a buffer.
* ``eco_guard`` repairs slew, capacitance and setup at the slow corner after
  the fast step (``5705426``).
* Each step extracts with the kit's via resistances and writes parasitics at
  1.12 and 0.88 times the nominal capacitance; the next step reads its own
  corner's (``5705426``).
* Weak drivers include the tiles' outputs, and added cells take free names
  (``cf12eae``, name counter corrected in ``eb5f2ae``).
* The guard step buffers weak drivers too, a hold step (the fast step
  again) follows it, and the fast, guard and hold steps run a second session
  when their routed result still misses (``626c29f``, ``e7e2087``).

Trial p8: slow, fast and guard steps
------------------------------------

The trial ran ``eco_slow`` on the release's ``5_route.odb``, then
``eco_fast`` on 0.88 times nominal parasitics and ``eco_guard`` on 1.12 times,
finish, GDS, views and a whole ``signoff run`` of the top (run
``top-signoff-7t``), against the release's tile. The slow step's parasitics
for the fast step were written by a separate session with the same commands,
because the slow step ran before that part of the code was committed.

.. code-block:: text

   eco_slow   clock delay: 47 port register leaf nets, 131 buffers; tiles 8 buffers
              weak drivers buffered: 5; 135 repair buffers; 32 hold buffers
              routed again, scan_en low, slow: setup WNS +0.224 ns, hold WNS +0.007 ns (nominal)
   eco_fast   before repair: hold WNS -0.684 ns (0.88 x C)
              delay cells after the tiles: 33 for 22 register inputs; 309 hold buffers
              after repair +0.050 ns; nets changed or moved: 664; largest legalizer move 382.5 um
              routed again: hold WNS -0.131 ns (u_tile1/upd_addr[5] into u_accum.entry_addr[5])
   eco_guard  78 buffers and 16 resized cells (repair_design), 24 upsized (repair_timing)
              routed again, scan_en low, slow: setup WNS -0.029 ns (1.12 x C)

The fast step's miss after routing is stale parasitics. The net from
``u_tile1/upd_addr[5]`` had been routed at 0.487 pF. With a delay cell on it,
the repair saw the tile's output arc at that load (1.087 ns) and ended at
+0.050 ns; routed again the net took 0.105 pF, the arc 0.825 ns, and hold was
-0.131 ns. Its clock arrival did not move (2.533 ns at the capture register
in both databases).

Sign-off of the trial, against release 1.0 (``top-signoff-r1``):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Trial p8
   * - setup, slow
     - -4.644 ns at 79 endpoints
     - -0.029 ns at 1 endpoint (``u_resolve.word_magnitude[21]`` into ``cov_data[14]``)
   * - hold, fast
     - -0.441 ns at 10 endpoints
     - -0.155 ns at 5 endpoints (``u_passthru.stage_a_data[17]`` into ``stage_a_data[5]``, scan input)
   * - hold, typical / slow
     - -0.251 / -0.105 ns
     - -0.022 ns / +0.190 ns
   * - ``clk`` port skew, slow
     - 0.850 ns
     - 0.481 ns (pass)
   * - slew, slow
     - 108 pins, worst 11.13 ns
     - 24 pins, worst ``antenna_tile_412/A`` 4.15 ns (a tile output into ``u_accum.g_slice[1]``)
   * - capacitance, slow
     - 48 pins, worst 1,237 fF
     - 16 pins, worst ``wire12827/X`` 416.7 fF (a guard buffer)
   * - DRC, LVS, antennas, IR, gatesim, power
     - pass
     - pass (IR 0.27%, power 163.46 mW, span_rate 0.999)

The verdict was ``SIGNOFF FAIL`` (slack, clocks, electrical, record). The
clocks check failed only on the two pending rows of ``clk`` port skew, under
which nothing failed any more. The hold miss is a scan path between two
pass-through registers whose clocks the slow step delayed by different
chains; the guard step's repair after the last hold repair may also have
sped it up. That was not traced further. The slew misses are tile outputs
(each driven by ``sg13g2_buf_1`` in the tile) after the fast step's cells,
and the capacitance misses are the guard step's own buffers, legalized away
from where the repair put them. These three are what the changes of
``626c29f`` and ``e7e2087`` address.

Metal1 to Metal5 of the trial's GDS, drawn by ``flow/common/picture.py``:

.. image:: pictures/gcr-route-7.png

Clean run of the pass
---------------------

``make signoff`` ran in a fresh clone with an empty build folder from commit
``4451afe`` at 09:06. Before its ECO stages started the clone was moved to
``f93453a`` and then ``cf12eae``, which change only ``flow/gcr/eco.tcl`` and
documents (no earlier stage reads them, and the stamps of the earlier stages
did not change). The tile was built and signed off again with exactly the
release's figures (``SIGNOFF PASS``, setup +0.267 ns, hold +0.047 ns), and
the top's stages up to routing repeated. ``eco_slow`` then stopped reading
its own parasitics (``STA-1670``, a syntax error on a net named with spaces):
``free_name`` used the return value of ``dict incr``, which is the whole
dictionary. ``eb5f2ae`` corrects it, and ``make signoff`` was started again in
the same folder at that commit; it reused every stage up to routing by its
stamps. Its figures so far (flow of ``eb5f2ae``, each step on the parasitics
that the step before wrote at its corner's scaling):

.. code-block:: text

   eco_slow   clock delay: 47 port register leaf nets, 131 buffers; tiles 8 buffers
              weak drivers buffered: 8 (three of them tile outputs)
              routed again, scan_en low, slow (1.12 x C): setup WNS -0.057 ns, hold WNS -0.076 ns
   eco_fast   before repair: hold WNS -0.648 ns; 32 delay cells for 21 register inputs; 298 hold buffers
              nets changed or moved: 645; largest legalizer move 382.5 um
              routed again, fast (0.88 x C): hold WNS +0.021 ns, so no second session

The run's guard and hold steps, finish, views, sign-off and own checks had not
ended when the session's work stopped, so the clean run has no verdict.

Trial p10: guard and hold steps with second sessions
----------------------------------------------------

From trial p8's fast-step database, the flow of ``eb5f2ae`` ran the guard
step, which now buffers weak drivers, tile outputs included:

.. code-block:: text

   eco_guard         weak drivers buffered: 39; 77 buffers and 23 upsized cells
                     after repair +0.336 ns; routed again setup -0.028 ns,
                     4 slew and 13 capacitance pins over at the slow corner -> second session
   eco_guard round 2 weak drivers buffered: 10; 23 buffers and 1 upsized cell
                     after repair +0.270 ns; routed again setup -0.125 ns (TNS -0.252 ns),
                     8 slew and 7 capacitance pins over

Buffering the tile outputs took the slew misses from 24 pins (trial p8) to 4,
but the second session did not converge. Its repair again saw +0.270 ns on
parasitics that its own changes made stale, and routed it lost 0.395 ns, more
than the first session's 0.364 ns. Repeating a session does not remove that
error. The repair has to see the routes it makes: legalized cells near where
it put them, and the changed nets estimated rather than left on their old
extraction. That is the next change, and it is open. The hold step then ran on the second guard session's database:

.. code-block:: text

   eco_hold          before repair -0.511 ns; 10 delay cells; after repair +0.052 ns
                     nets changed or moved: 105; routed again hold -0.026 ns -> second session
   eco_hold round 2  1 delay cell; after repair +0.050 ns; 10 nets changed
                     routed again: hold WNS +0.050 ns at the fast corner (0.88 x C), 0 router violations

So the hold step's second session converged, since its changes were few. The
trial's views were being written when the session's work stopped, and it had
no sign-off run. The clean run had reached its guard step's second session
(first session: routed setup -0.008 ns, 4 slew and 10 capacitance pins over).
