ECO 1: SLVERR and ID 0x47435202 on release 1.4's routed top
=============================================================

Release 1.5 is commit ``d2d1dab``, signed off at both levels with this ECO.

Release 1.5 takes one late functional change into the signed-off release 1.4
as an engineering change order on the top's routed database. An AXI4-Lite
access to an unmapped address completes with SLVERR, and ``ID`` reads
0x47435202 (*ECO 1: SLVERR and ID revision 0x02*). The tile is not touched.
Release 1.4's files under ``rtl/``, ``tb/``, ``tests/cases/``, ``constraints/``
and ``flow/`` are as they were, so ``make`` rebuilds its final top exactly. The
RTL and testbench changes are the patches ``eco/gcr_eco1_rtl.patch`` and
``eco/gcr_eco1_tb.patch``, which ``make eco1-src`` applies to a copy in
``build/gcr_eco1/src``.

The plan was reviewed before the patch was written (*Design review*, *Review
of ECO 1*). Its one fault (F1, response outputs unknown after reset) and one
simplification (F3, no write response register) changed the design before
any RTL was written.

Steps
-----

The ECO stage (``make eco1``) runs on release 1.4's final top
(``build/gcr/final/6_final.odb``) and its fast corner parasitics
(``build/gcr/views/gcr_fast.spef``), at 8 threads.

1. Edit (``eco/gcr_eco1.tcl``, functional constraints, fast corner). The
   script finds every object from a register or a port, adds 13 cells (one
   scan flip-flop, ten gates and two output buffers), removes the two tie cells of
   ``s_axil_bresp[1]`` and ``s_axil_rresp[1]``, splices the read response
   register into the scan chain after ``u_regs.s_axil_rdata[1]``, places each
   new cell in the filler run nearest its logic, and repairs hold at a margin
   of 0.1 ns. The changed nets lose their wires and get global routes.
2. Route (same script, shift constraints, fast corner). Hold repair at a
   margin of 0.08 ns, incremental global routing, and one detailed routing
   run of every net that either step changed.
3. Finish (``eco/gcr_eco1_finish.tcl``, typical corner). Filler in the gaps
   that the new cells left, the final database, DEF and netlist, extraction,
   static IR drop and power.
4. GDS, then the views (``make views-eco1``) and the resynthesis of the
   patched RTL for ``equiv`` (``make eco1-synth``).

Runs
----

Both runs used a copy of the release 1.4 run's build folder, so that the
input is release 1.4's final top as its clean ``make signoff`` made it.

``top-eco1-t1`` (script before the fixes below) failed at sign-off on three
counts:

::

    FAIL  routing      fail opens: 11 of 21031 signal nets open: net11192 (hold11201/X ...
    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between:
                       s_axil_bresp[1], s_axil_rresp[1]
    FAIL  frozen       fail placement: 2 changes: _20601__2 (removed), _20603__4 (removed)
                       fail clock_tree: 1 changes: u_regs.r_unmapped$_DFF_P_ (added)

The 11 open nets were the edit step's. The incremental global router takes
only nets whose pins change between the start and end of its incremental mode
in one session, and the edit step had not opened it, so its nets had no
global routes and the detailed router left them unrouted. A trial that
connected one pin of each such net again in the route step gave them no
routes either. The edit step now opens and closes its own incremental global
routing. Each response bit got an output buffer in its tie cell's place, as
every other output has, and the ``[frozen]`` table names the two tie cells
and the new clock sink in ``except``.

``top-eco1-t2`` is the stage of commit ``f73bc10`` (the script has not
changed since), with the testbench patch of the same commit. Its log lines:

::

    read response register beside u_regs.s_axil_rdata\[1\]$_SDFF_PN0_
    placed u_regs.r_unmapped$_DFF_P_ (sg13g2_sdfrbpq_1) at 1714.08 1428.84 um, 29.6 um from its logic
    eco1_edit, after hold repair, functional, fast corner: setup WNS 0.456 ns, TNS 0.000 ns, hold WNS 0.100 ns
    eco1_edit: hold cells, functional: 3
    eco1_route, shift, fast corner: setup WNS 29.620 ns, TNS 0.000 ns, hold WNS 0.030 ns
    eco1_route: hold cells, shift: 16
    eco1_route, after hold repair, shift, fast corner: setup WNS 29.620 ns, TNS 0.000 ns, hold WNS 0.089 ns
    eco1_route: nets changed: 32
    router violations: 0
    antenna violations: 0
    eco1_finish: filler cells added: 41

Sign-off of the ECO's configuration (``signoff/gcr_eco1.toml``):

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        30 of 30 items passed
    SIGNOFF FAIL gcr_eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

``record`` failed because ``runs/signoff.csv`` had no row for ``gcr_eco1``
yet. The rows were then written by ``signoff run --record`` on the same build
(groups bench, size, placement, routing, slack, power and exceptions, then
constrained and corners). The own checks on the ECO's top
(``make check-own-eco1``) all passed:

::

    check-xprop: PASS on the RTL in build/gcr_eco1/src/rtl
    check-scan: PASS, 4 tile chains and 20 top chains shift their full length
    check-flat: PASS at both corners with extracted parasitics and propagated clocks
    TARGET ECO stage: 349 s (5 min), at most 45 min; 1 detailed routing runs, one allowed
    TARGET clock cells: 1971 routed, 1971 final, 0 added, 0 moved or resized, 0 removed after routing
    TARGET top delay cells: 216 (at most 400)
    check-targets: PASS

Release run
-----------

``top-release-15-r1`` is ``make signoff`` of commit ``d2d1dab`` (``git tag
release-1.5 d2d1dab`` names it in a checkout) in a fresh clone with an empty build folder, from
2026-12-25 04:28 to 07:30 UTC, exit status 0. It rebuilt the tile and release
1.4's top (their figures equal those of release 1.4's run), then the ECO and
the views of both tops, ran the sign-off of the tile, of release 1.4's top
and of the ECO's, and the own checks on both tops. Its lines:

::

    SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS gcr_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  goals        9 of 9 items passed
    PASS  record       15 of 15 items passed
    PASS  drc          3 of 3 items passed, 1506 s
    check-xprop: PASS on the RTL in build/gcr_eco1/src/rtl
    check-scan: PASS, 4 tile chains and 20 top chains shift their full length
    check-flat: PASS at both corners with extracted parasitics and propagated clocks
    TARGET ECO step eco1_edit: 22 s, 0 detailed routing runs
    TARGET ECO step eco1_route: 193 s, 1 detailed routing runs
    TARGET ECO step eco1_finish: 38 s, 0 detailed routing runs
    TARGET ECO step eco1_gds: 5 s, 0 detailed routing runs
    TARGET ECO stage: 258 s (4 min), at most 45 min; 1 detailed routing runs, one allowed
    TARGET clock cells: 1971 routed, 1971 final, 0 added, 0 moved or resized, 0 removed after routing
    TARGET clock nets routed again after routing: 33 of 1972
    TARGET top delay cells: 216 (at most 400)
    check-targets: PASS

(The lines of ``gcr_eco1`` and the own checks on the ECO's top; the own
checks on release 1.4's top passed too.) Every sign-off figure of the ECO is
equal to the trial's, the RTL simulation time aside. The scan trace shows
the read response register in the fabric chain: ``scan_trace: chain 19
length 82`` against 81 in release 1.4. The ECO stage took 4 min 18 s here
and 5 min 49 s in the trial, which ran beside other jobs.

Before and after
----------------

Release 1.4 is ``top-release-14-r3``, the ECO ``top-release-15-r1`` (equal to
``top-eco1-t2`` but for the run time). Slack is sign-off's, on its extraction
with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ECO 1
     - Target
   * - cells added / removed / resized / moved (``frozen``)
     - 
     - 32 / 2 / 0 / 0
     - at most 100 added, none moved
   * - nets routed again (``nets_rerouted``)
     - 
     - 79
     - at most 500
   * - filler cells removed / added
     - 
     - 61 / 41
     - 
   * - setup at slow, func / shift
     - +0.655 / +27.125 ns
     - +0.655 / +26.989 ns
     - 0 ns or more
   * - setup at typical, func / shift
     - +2.164 / +28.744 ns
     - +2.164 / +28.668 ns
     - 
   * - setup at fast, func / shift
     - +3.009 / +29.653 ns
     - +3.009 / +29.607 ns
     - 
   * - hold at fast, func / shift
     - +0.097 / +0.026 ns
     - +0.100 / +0.090 ns
     - no worse than release 1.4
   * - hold at typical, func / shift
     - +0.156 / +0.123 ns
     - +0.166 / +0.163 ns
     - 
   * - hold at slow, func / shift
     - +0.237 / +0.233 ns
     - +0.257 / +0.253 ns
     - 
   * - power, workload, typical
     - 156.145 mW
     - 156.147 mW
     - at most 156.6 mW
   * - workload ``span_rate``, final netlist
     - 0.999
     - 0.999
     - at least 0.9
   * - placed cells without fill
     - 20,465
     - 20,495
     - 
   * - registers
     - 3,195
     - 3,196
     - 
   * - ``clk`` mean arrival at slow
     - 2.156 ns
     - 2.157 ns
     - 
   * - port skew (worst clock and corner), clock slew
     - 0.210 ns, 66.3 ps
     - 0.210 ns, 66.3 ps
     - at most 0.5 ns, 150 ps
   * - static IR drop
     - 0.19%
     - 0.19%
     - at most 1.8%
   * - ECO stage run time, 8 threads
     - 
     - 4 min 18 s (edit 22 s, route 193 s, finish 38 s, GDS 5 s)
     - at most 45 min, one round

The shift mode's hold at the fast corner went from +0.026 ns to +0.090 ns,
because the route step repaired hold with the shift constraints, which the
release flow never loads. The +0.05 ns target that release 1.4 missed in that
mode is met in release 1.5. The 16 shift-mode delay cells sit on the
``s_axil_rdata`` outputs and ``s_axil_bvalid``; three functional delay cells
sit on release 1.4 paths at +0.097 ns (``u_setup.out_row_lo[4]``,
``u_seg_in.skid_data[78]`` and ``[70]``).

Layout pictures (Metal1 to Metal5) of the whole ECO top (``flow/common/picture.py``)
and of the register file's window, x 1,560 to 1,740 um and y 1,400 um to the
north edge, before and after (``eco/eco1_picture.py``):

.. image:: pictures/gcr-eco1.png
   :width: 900

.. image:: pictures/gcr-release-1.4-regs.png
   :width: 440

.. image:: pictures/gcr-eco1-regs.png
   :width: 440

What failed or went unchecked
-----------------------------

- ``top-eco1-t2`` started from a copy of the release 1.4 run's build, not
  from an empty folder; ``top-release-15-r1`` is the clean run.
- The mutants check draws its mutants at random. Its default draw in
  ``top-eco1-t2`` put none on the new decode or responses; a run with
  ``--seed 2`` drew one (``s_axil_araddr[7:2] > ID`` stuck at 0, caught by
  ``unmapped``), and one with ``--seed 3`` none, with survivor 109
  (``gcr_bin_buffer.sv:52``, ``stall_q`` stuck at 0), a release 1.4 line
  not looked into yet. The release run's draw is the trial's. The
  testbench's own fault list (*Verification*, *Release 1.5 (ECO 1)*) covers
  the new decode, the responses, their gating and the ``ID`` value.
- Three of the functional delay cells landed up to 47 um from their logic,
  because the filler runs next to the ``seg_data`` input buffers are short.
  Their paths meet hold and setup.
- The ``frozen`` check counts filler cells neither as added nor as removed,
  so the 61 fillers removed and 41 added are from the stage's own log.
