Release 1.5's RTL through release 1.4's flow: a first build for the next base layers
=====================================================================================

This run builds main's RTL, which holds release 1.5's function since commit
``95b52a9``, with the flow, constraints and floorplan of release 1.4
unchanged. It is not a release run. It shows where the next base layers
start from.

``top-main-15-r1`` is ``make signoff`` of commit ``5e699ee`` (RTL, bench,
cases, flow and top configuration as at ``95b52a9``; the tile's bench then
had nine runs), 2026-12-25 10:01 to 13:05 UTC, exit status 2. Its build folder
started as a copy of release 1.5's release build, so the tile's stages, whose
inputs' content is unchanged, were not run again, and the top was built from
synthesis on. Its lines:

.. code-block:: text

   SIGNOFF PASS gcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL gcr (not signed off): 29 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, faults
   check-xprop: PASS on the RTL in rtl
   check-scan: PASS, 4 tile chains and 20 top chains shift their full length
   check-flat: PASS at both corners with extracted parasitics and propagated clocks
   check-targets: PASS

The two failures:

.. code-block:: text

   antenna nets 3 nets break an antenna rule: net10955 on Metal3 at u_tile0/job_tag[0] (ratio 309.98, at most 200.00),
       net11208 on Metal3 at u_tile2/job_ax[6] (ratio 1086.89, at most 200.00), net10940 on Metal3 at u_tile3/job_ax[8]
       (ratio 829.84, at most 200.00)
   electrical slew/func/slow_1p08V_125C 1 pins over; worst u_bin_buffer.g_buffer[0].g_row[2].u_sram.u_macro/B_ADDR[6]
       0.614 ns (at most 0.5952)

Both are layout results of a new synthesis of the top, not of the function.
The three antenna nets end at tile inputs of the job broadcast on Metal3, and
the slew is on one SRAM address pin of macro (0, 2). Their causes were not
looked into in this run. Both stand in ``signoff/pending``; with those rows,
``signoff run signoff/gcr.toml --only antenna,electrical`` on this run's
build reads ``OPEN`` for both checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``top-release-15-r1``)
     - This run
   * - setup at slow, worst
     - +0.655 ns
     - +0.656 ns
   * - hold at fast, functional / shift
     - +0.100 / +0.090 ns
     - +0.098 / +0.058 ns
   * - routed top before the ECO, setup at slow / hold at fast
     - -0.158 / +0.008 ns (release 1.4)
     - -0.032 / -0.099 ns
   * - top delay cells
     - 197 (release 1.4) and 19 added by the ECO
     - 260
   * - clock cells after routing
     - none changed (release 1.4)
     - none changed (1,912)
   * - top placed cells without fill
     - 20,495
     - 20,548
   * - power, workload, typical
     - 156.147 mW
     - 155.777 mW
   * - static IR drop
     - 0.19%
     - 0.19%
   * - antenna, electrical
     - pass
     - 3 nets, 1 slew pin

``gatesim`` passed 22 of 22 items: all eleven runs of the top's bench,
``status`` and bin 0x0D of ``format`` included, on the synthesized and final
netlists from three random starts and from all ones. The mutants check
passed with survivor 91, as on the RTL.

.. image:: pictures/gcr-main-rtl-15.png
   :width: 900

Not run: the tile's sign-off with its eleven-run bench (it ran with the nine
runs of that commit), and any fix of the two failures.
