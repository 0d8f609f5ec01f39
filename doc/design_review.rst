Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and worked only from the requirements and the plan. They worked concrete cases by
hand and ran nothing. A second reading of the plan found the cases S1 to S4, and
our own reading of the requirements while writing the specification found O1 to
O6. Every fix below is in the specification. The last column names the
testbench run (``+test=NAME``) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A light bin between two heavy bins. The stall froze both macros'
       ``DOUT`` registers, so the resolve stopped near word 100 of the first
       bin and never released its buffer.
     - serious
     - Port B address, read enable and ``DOUT`` capture register of each macro
       follow the owner of its buffer. A buffer is released only after the
       resolve holds its last word.
     - ``heavy_light`` (backpressure during the drain)
   * - R2
     - Bins n, n+1 (one slot) and n+2 back to back. Bin n+2 stalls at the edge
       of bin n's last write, which freezes too, so bin n never completes.
     - serious
     - Every bin takes at least two slots; the sequencer pads a one-slot bin.
     - ``hazard`` (bound on cycles per bin)
   * - R3
     - A bubble right behind the first job of bin n+2 dropped the stall after
       one cycle, and the job entered the buffer the resolve was draining.
     - serious
     - While ``stall_q`` is set the condition is computed on the slot held at
       the entry.
     - ``heavy_light`` (gap after the third bin's first segment)
   * - R4
     - Two bins meet at one word. The forward compared only the address and
       handed bin 4's sum to bin 5.
     - serious
     - Two forward slots with valid, buffer and address, shifting on every
       enabled cycle.
     - ``hazard`` (bins meeting at one word, also across an empty bin)
   * - R5
     - Six segments of 5 rows from g = 4 give J = 120 and a rate of 0.46,
       because a bin costs at least the 256-cycle drain and 6 idle cycles.
     - serious
     - The throughput model is max(C, 262) cycles a bin, with C the sum of its
       segments' costs, and the workload is text and gauge content whose bins
       mostly carry 262 jobs or more.
     - ``workload`` (``FIGURE span_rate``, at least 0.9)
   * - R6
     - ``seg_ready`` came from a register that the stall froze at 1, so every
       segment offered during a stall was lost.
     - serious
     - The segment input is outside the stall group and takes ``stall_q`` as
       its downstream ready.
     - ``heavy_light`` (``seg_valid`` held high through the stalls)
   * - R7
     - A core divider re-phased ``fabric_clk`` after a core reset alone.
     - serious
     - The phase comes from the GPU on ``fabric_phase``; the top registers it
       without reset and gates ``clk`` with it.
     - ``core_reset`` (AXI before, across and after the reset)
   * - R8
     - The SRAM's slow view asks up to 1.09 ns of hold on address and data.
     - moderate
     - The macros' clock leads the slice registers by a window that the
       specification derives from the macro's views and the routed paths into
       and out of the macros, with a margin for the tree (SRAM clock lead).
       Rows beside the pins are kept for the address inputs' delay cells.
     - ``check-targets`` (the lead at both corners against the window), and
       sign-off hold at both corners
   * - R9
     - The kit ships the SRAM's fast view only at ``fast_1p32V_m55C``.
     - moderate
     - The flow and sign-off pair it with the cells' ``fast_1p32V_m40C``.
     - sign-off timing at the fast corner, with the macro view in the record
   * - S1
     - With ``fabric_phase`` high in the cycle that ends at a fabric edge, the
       registered enable passes the following core edge, so ``fabric_clk``
       rose one core cycle after the master's clock, and the 7.5 ns budgets met
       our capture edge exactly. STA on the generated clock did not show it.
     - serious
     - ``fabric_phase`` is high in each core cycle that begins at a fabric
       edge, so the registered enable passes the fabric edge itself.
     - ``axi`` (no AXI output changes between the master's edges), and the
       testbench's master on its own fabric clock
   * - S2
     - Bin n ends with two one-job segments on one word, and the first job of
       bin n+1 follows at once. Clearing the forward slots at the bin start
       removed the first sum before the second job needed it.
     - serious
     - The forward slots are cleared only by a core reset. The buffer bit keeps
       adjacent bins apart, and two slots a bin shift bin n's sums out before
       bin n+2 reads.
     - ``hazard`` (two one-job segments on one word, then the next bin)
   * - S3
     - Word 255 of a bin waits in the shared ``DOUT`` capture register under
       output backpressure while the buffer is released. A stalled job of bin
       n+2 then replaces it, and the last beat carries the wrong coverage.
     - serious
     - A buffer is released only when word 255, with its flag applied, has
       left the ``DOUT`` capture register for a register of the resolve.
     - ``backpressure`` (``cov_ready`` held low on word 255)
   * - S4
     - A curve that starts flat exactly on a sample row gives t = 0/0 in the
       cancellation-free root, and a saturating divider returns t near 1.
     - moderate
     - t = 0 when the denominator is zero, in the model and the RTL.
     - ``format`` (the flat start), and the model's own test against an
       independent crossing
   * - O1
     - A middle point outside the y range of the end points makes the
       discriminant negative and the square root undefined.
     - minor
     - Setup clamps q1y into [q0y, q2y].
     - ``format`` (non-monotonic middle point)
   * - O2
     - A horizontal segment on a sample row (ymin = ymax = 7/8) gives
       r_lo = r_hi = 0 from the row formulas.
     - minor
     - A horizontal segment has no rows.
     - ``format`` (horizontal segments)
   * - O3
     - A counter write from the fabric domain is visible for two core cycles,
       so it would be applied twice and drop the increment in between.
     - minor
     - The write lands once, at the core edge after the fabric edge, and wins
       over an increment in that cycle.
     - ``axi`` (counter write against increment)
   * - O4
     - The plan does not say where a bin's tag comes from or how it reaches the
       resolve while the next bin's segments are already in setup.
     - minor
     - The tag of the bin's last segment travels with its slots to the
       accumulation.
     - ``format``, ``random`` (every beat's tag is compared)
   * - O5
     - An output ready taken from a register alone is high in the first cycle
       of a reset, so a segment can be accepted by logic that is in reset.
     - minor
     - ``seg_ready``, ``cov_valid`` and the AXI ready and valid outputs are
       ANDed with the registered reset of their domain.
     - ``core_reset``, ``fabric_reset``
   * - O6
     - A segment offered while ``CTRL.enable`` is cleared could be half taken
       if enable only gated the sequencer.
     - minor
     - Enable gates ``seg_ready`` at the segment input, so work already inside
       finishes and nothing new is taken.
     - ``axi`` (enable off stops ``seg_ready``, on resumes)
   * - O7
     - With the datapath channel at the plan's 120 um, the slices did not stay
       beside their macros. The placer drew them into the spine, and their
       nets to the macros crossed the upper macro row, where only Metal5 is
       free. Global routing overflowed by 6,011.
     - serious
     - The channel is 150 um, and soft blockages keep logic out of the spine
       and most of the south band. The die keeps the plan's height, because
       the tile came out lower than planned.
     - congestion run record (overflow 0)
   * - O8
     - With a clock trunk buffer every 500 um, the routed trunk to the north
       band ran around the tiles and macros, and its registers were clocked up
       to 0.9 ns after the channel's at the fast corner. Hold repair on
       placement estimates could not see it.
     - serious
     - The tree stage repairs fast-corner hold with a 0.15 ns margin, and
       the ECO stages after routing repair setup and hold once more on the
       routed top's extracted parasitics. Whatever sign-off still finds is
       listed in ``signoff/pending``.
     - full pass run records one to four, sign-off ``slack`` at every corner
       (met on the fourth pass)
   * - O9
     - Hold into the top's registers that a tile feeds, timed flat across
       both levels, came out up to 0.36 ns worse at the fast corner than
       through the tile's timing view (second pass), so the top's hold repair,
       which sees the view, leaves real misses.
     - serious
     - The difference lay in the flat check, not in the view. It read the
       tiles' SPEF before the top's, and a later ``read_spef`` replaces the
       network of a net that crosses a tile's edge, so every net on a tile
       pin was timed with no wire (0.19 pF missing on the worst update
       path). Read top first, the fourth pass's update hold is +0.130 ns at
       the fast corner, and the view's figure (+0.062 ns) is the more
       pessimistic. The check now fails when a net on a tile pin has no wire,
       and did so on the old order (174 of 920 nets). The tile's Liberty
       views had no wires either (clock latency 1.087 ns at slow, 1.310 ns
       with wires), and are now written from each corner's parasitics.
     - ``check-flat`` (update paths at both corners, wire on every tile pin
       net); fifth pass record

Review of the clock stage's leaf rounds
---------------------------------------

The clock stage's leaf splits and moves, the route and ECO stages' Metal3
reserve and the ECO trial that holds routed cells (sixth pass record) were
read by one reviewer who had only the requirements and the changed sections
of the implementation notes, and ran nothing. Its findings, with what the
release run (``runs/release-1.0.rst``) and the trial showed:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - Id
     - Finding
     - Severity
     - Answer
     - Test or run
   * - C1
     - Splits add stages below a leaf, and balancing at the register clock
       pins leaves the clock gates earlier than the stall register that
       launches their enable, so the gating setup check on the stall loses
       margin.
     - serious
     - Confirmed: flat timing of the release misses setup at the slow corner
       on the stall into ``u_tile0``'s root clock gates (-3.525 ns) and the
       top's control gates (-3.412 ns). Open.
     - ``check-flat`` (stall class, slow)
   * - C2
     - Raising the whole tree to the median with delay buffers takes the
       added latency out of the port budgets.
     - serious
     - Partly confirmed: ``fb_out_data[118]`` misses its output budget by
       0.165 ns, and the ``clk`` port registers spread over 0.850 ns. Open.
     - sign-off ``slack`` (output setup) and ``clocks`` (port skew)
   * - C3
     - The cap of two moves per leaf buffer can leave a leaf whose centroid
       lies in a macro far from its registers, unreported.
     - minor
     - The stage reports the leaves left far after two moves (0 on the
       release), and sign-off's clock slew passes on the release.
     - clock stage log; sign-off ``clocks`` (slew)
   * - C4
     - The clock stage balances on global routes with Metal3 at 0.5, the
       route stage routes the clock again with 0.4, so the balanced arrivals
       drift.
     - serious
     - Confirmed: the tiles' registers were within 0.031 ns of the top's mean
       on the clock stage's routes, and 0.388 ns early routed. Open; both
       stages should route with the same settings, or the route stage keep
       the clock stage's clock routes.
     - ``check-targets`` (tiles, slow)
   * - C5
     - The smaller Metal3 reserve treats the overflow, not the split leaves
       that made it, and leaves the detailed router less room.
     - minor
     - The release's route stage had no overflow and routed to 0
       violations; the comparison runs with and without splits at both
       reserves were not made.
     - route stage log of the release
   * - C6
     - Skew balanced at the slow corner reopens at the fast corner, where
       buffer delay falls more than wire delay, and the hold stage sees it
       only on placement estimates.
     - serious
     - Confirmed: fast hold was +0.150 ns after the hold stage and -0.991 ns
       routed; the fast ECO needed 355 hold buffers. Open.
     - route stage log (routed, fast); ECO fast
   * - C7
     - The rounds may not converge when splits give registers new parents.
     - minor
     - The release's stage converged in 34 rounds, with no split or move in
       its last eight; the spread is not logged each round.
     - clock stage log
   * - C8
     - Locked cells leave new cells only the gaps, far from their nets, and
       LOCKED must be cleared before the database is written.
     - minor
     - The trial's legalizer moved new cells by up to 382.5 um and placed
       all of them; each legalization sets the routed cells PLACED again.
       Routed, 0 violations after four iterations (the release's fast ECO
       started at 7,893). Slow setup on the forward path was not reported
       apart.
     - ECO trial in the sixth pass record

Review of the ECO steps
-----------------------

The seventh pass's ECO steps (clock delay for early port registers and
tiles, parasitics at sign-off's corner scaling, the guard and hold steps and
their second sessions) were read by one reviewer who had only the
requirements and the changed section of the implementation notes, and ran
nothing. Its findings, with what the seventh pass's trial
(``runs/gcr-route-7.rst``, run ``top-signoff-7t``, which had the slow, fast
and guard steps but not the hold step or second sessions) showed:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - Id
     - Finding
     - Severity
     - Answer
     - Test or run
   * - D1
     - The chain lengths come from one measurement at the median delay of
       the tree's own delay buffers, so port registers can still end far
       from the mean.
     - serious
     - Trial: ``clk`` port skew 0.481 ns at the slow corner, inside the
       0.5 ns limit but with little margin. Registers more than 0.15 ns from
       the mean were not counted.
     - ``clocks`` (port skew) at every corner
   * - D2
     - Delaying port registers by up to 0.7 ns comes out of the output
       budgets and the inputs' hold margin.
     - serious
     - Trial: no port path misses setup or hold at any corner (the pending
       output setup and output hold rows had nothing under them).
     - ``slack`` (output_setup, output_hold, hold at the inputs)
   * - D3
     - A chain delays every register of its leaf, which changes the skew to
       the registers that these talk to, scan neighbours included, and the
       sessions time only the functional mode.
     - moderate
     - Confirmed: fast hold -0.155 ns on the scan path from
       ``u_passthru.stage_a_data[17]`` into ``stage_a_data[5]``, in both
       modes. The hold step after the guard step is meant to repair it; not
       yet signed off.
     - ``slack`` hold, fast corner, ``shift`` mode
   * - D4
     - Two buffers on each tile's clock pin move setup and hold on every
       path across the tile edge, and no flat timing was run after it.
     - serious
     - Open on the trial. On the seventh pass's clean run
       (``top-signoff-7c``, ``runs/gcr-route-8.rst``), which has the same
       clock delay, ``check-flat`` passed at both corners (worst hold
       +0.059 ns, update from ``u_tile0`` at fast) and ``check-targets``
       passed (tiles' registers 0.128 ns before the top's at slow, tolerance
       0.150 ns).
     - ``check-flat`` and ``check-targets`` on the final database
   * - D5
     - Nets that a session creates or changes keep stale or no parasitics in
       the slow and guard steps too, which run once.
     - serious
     - Confirmed for the guard step: +0.336 ns in the session, -0.029 ns
       routed. The guard step now runs a second session while it misses; the
       slow step runs once (+0.560 ns in the session, +0.224 ns routed).
       The second session did not cure it (clean run: +0.291 ns seen,
       -0.071 ns routed), because a session that reads only the SPEF has no
       source from which the resizer estimates the nets that it changes.
       The eighth pass gives it placement as that source and estimates every
       net of a cell that a step adds, resizes or moves after each
       legalization: guard trial +0.611 ns seen, +0.557 ns routed. The slow
       step still loses 0.32 ns (trial: +0.156 ns seen, -0.166 ns routed),
       which the guard step after it makes up.
     - each step's log, session figure against routed figure
   * - D6
     - The stages' databases hold a tenth of the kit's via resistances, so
       the flow's extraction may not match sign-off's.
     - moderate
     - The ECO steps restore the kit's via resistances before extracting.
       Trial: the guard step's routed setup (-0.029 ns) equals sign-off's.
       A comparison over the 100 worst endpoints was not made.
     - flow against sign-off slack on one database
   * - D7
     - The guard step changes the design after the last hold repair, and
       the steps have no stopping rule.
     - serious
     - Confirmed (D3). The hold step now follows the guard step, and each
       step runs at most two sessions; a miss after that stays and shows at
       sign-off.
     - ``slack`` hold at the fast corner on the final database
   * - D8
     - The detailed router may not clear the congested guides that
       ``-allow_congestion`` passes.
     - serious
     - Every ECO session of the trial ended at 0 router violations, and
       sign-off's DRC found 0.
     - each session's router violations; ``drc``
   * - D9
     - With every routed instance locked, new cells may land far from their
       target or not be placed.
     - moderate
     - Confirmed: the fast step's largest move was 382.5 um (342 cells,
       5,686 um in all), and the guard step's own buffers ended as the 16
       capacitance misses. The eighth pass estimates the nets of moved cells
       where they land and repairs again (guard trial: no pin over the limit
       routed); it does not make room for them in the channel.
     - legalizer displacement in each session; ``electrical``
   * - D10
     - Which clock's mean the port registers are drawn to is not said, and
       fabric registers could be pulled to the core's mean.
     - moderate
     - Only ``clk`` registers are chosen (the mean and the candidates both
       come from ``clk``'s registers); ``fabric_clk`` port skew passed on the
       trial.
     - ``clocks`` (``fabric_clk`` port skew)

Review of the SRAM branch delay in the ECO
------------------------------------------

The ninth pass lets the slow ECO step count the first register of each scan
chain as a port register and delay the SRAM clock branch on the routed tree
when the SRAM clock lead is too large. One reviewer who had only the
requirements and the changed plan (the specification's sections on clocks,
floorplan, timing risks and the SRAM clock lead, and a description of the
change) read it and ran nothing. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - Id
     - Finding
     - Severity
     - Answer
     - Test or run
   * - E1
     - The step might measure the lead on late arrivals while the window is
       defined midway between early and late.
     - moderate
     - Not so: the step's arrivals and ``check-targets`` both take the point
       midway between early and late.
     - ``check-targets`` against the step's log
   * - E2
     - An aim of 0.85 ns at slow lies only 0.16 ns above the lowest slow lead
       (0.69 ns) that keeps the fast lead, about 0.44 of the slow one, above
       0.30 ns, and rounding and the chain's own corner ratio add to that.
     - serious
     - The aim was moved to 0.98 ns, the middle of 0.69 to 1.27 ns, before
       the clean run started. Release 1.1 reads 1.090 ns at slow and 0.486 ns
       at fast, inside both windows.
     - ``check-targets`` at both corners
   * - E3
     - The chain lengthens a branch that shares no buffer with the slice
       registers, so the derate term of the window grows by about 0.025 ns at
       slow.
     - minor
     - The window keeps its derivation. The lead sits about 0.29 ns inside
       either edge at the aim.
     - flat timing (``check-flat``) into and out of the macros
   * - E4
     - Less lead leaves the macro inputs less hold at the fast corner, and
       hold cells on those paths lengthen the ``A_DIN`` setup path.
     - moderate
     - The fast step repairs hold on the routed parasitics after the change.
     - ``timing`` hold at fast; ``check-flat``
   * - E5
     - Less lead takes setup time from ``B_DOUT`` into its capture register.
     - minor
     - The bound is -0.847 ns, far below any lead in the window.
     - ``timing`` setup at slow
   * - E6
     - The chain's cells may be legalized away from the trunk, adding wire
       and slew to the clock.
     - moderate
     - Confirmed in another form. Placed in front of the head, the buffers
       made the head's 2.5 mm input net route again, 0.29 ns faster, and the
       lead grew (trial of ``0f6f532``). They now go after the head, on a
       12 um net. Clock slew passes at sign-off (83.5 ps at typical).
     - ``clocks`` (clock slew)
   * - E7
     - The lead is set once and never confirmed after the later steps.
     - moderate
     - Each ECO step prints the lead after routing again, and ``check-targets``
       fails outside either window. On release 1.1 the steps read 1.093,
       0.481, 1.095 and 0.486 ns (slow, fast, slow, fast).
     - ECO logs; ``check-targets``
   * - E8
     - Delaying the first register of a chain worsens hold from the scan input
       in shift mode.
     - moderate
     - The fast step repairs hold with ``scan_en`` free, so the shift paths
       are repaired too. On release 1.1 no scan input path misses hold, and
       ``check-scan`` passes. The one hold miss is at the pass-through data
       inputs, whose registers the slow step delayed before too, and its
       cause is the ECO's reference pin (``runs/gcr-route-9.rst``).
     - ``timing`` in mode ``shift``; ``check-scan``

Review of the tiles' clock measurement in the ECO
-------------------------------------------------

The tenth pass measures the tiles' clock in the slow ECO step on the slow
corner's extraction, and connects the buffers of each clock delay chain
again in their shortest order once they are legalized. One reviewer who had
only the requirements and a description and diff of the change read it and
ran nothing. Its findings, with the answers from the pass's trial chain
(``10c``, on release 1.1's routed database), release 1.2 and the trial of
the guard step's correction (``top-signoff-10d``), all in
``runs/gcr-route-10.rst``:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - Id
     - Finding
     - Severity
     - Answer
     - Test or run
   * - E9
     - The tiles are counted on the slow extraction and everything else on
       the route stage's parasitics, but the two measurements are linked,
       because the port delay buffers move the mean that the tiles aim at.
     - moderate
     - The link is taken into account: the tiles are counted against the
       mean moved by the port buffers (+0.032 ns). The whole step on the
       extraction was tried (``10a``) and gave the same tile counts but
       other port chains, one of which routed a 190 um net at 0.597 pF. After
       the second reading of ``route.spef`` the step reads the register mean
       as 3.210 ns, as release 1.1 did.
     - ECO log; ``check-targets``
   * - E10
     - The acceptance check itself (flat timing with the tiles' netlists)
       would be the cleaner measure, and four more routings follow the
       step.
     - moderate
     - The steps after this one moved the tiles by +0.03 to +0.13 ns against
       the mean in ``10c``. The tiles then stood -0.037 to +0.096 ns from the
       mean on the last step's own extraction. ``check-targets`` judges the
       final database with flat timing.
     - ``check-targets``
   * - E11
     - The predicted shift leaves out the chains' wire delay, and all four
       residuals after the step fall early, which points to a bias.
     - moderate
     - The residuals after the slow step were -0.103 to -0.037 ns, and after
       the last step -0.037 to +0.096 ns. The step's own log gives each
       tile's measured lead and count.
     - ECO log; ``check-targets``
   * - E12
     - The reorder keeps function and polarity, but its end point for a tile
       chain is the tile's centre, not its clock pin, and its start is the
       driver's centre.
     - moderate
     - Confirmed. A tile chain's length is then measured to the middle of the
       tile, so the order favours buffers nearer the middle. The tile chains
       are three buffers beside one pin, so the error is a few microns per
       net. LVS and the router's counts judge the result.
     - ``lvs``; ECO logs
   * - E13
     - A shorter total path can still hold a longer single net, and Manhattan
       length ignores the macros and tiles.
     - moderate
     - Confirmed on release 1.2. The reorder connected the leaf of
       ``clkbuf_leaf_7_clk`` to another buffer of its chain, 110 um away,
       and that net routed at 0.370 pF. Its eight registers missed the
       ``clk`` port skew (0.563 ns). The order rule is not changed. The
       guard step now takes buffers off any chain whose port registers come
       out late (``339fe0e``), which the trial ``top-signoff-10d`` and
       release 1.3 (``top-signoff-r13``, 0.372 ns) pass.
     - ``clocks``; ``slack``
   * - E14
     - Port chains are counted on the nominal parasitics, so long chains may
       overshoot to the late side of the port skew limit.
     - serious
     - Confirmed on release 1.2 (0.563 ns, see E13), though through a long
       routed net rather than the buffers' own delay. The guard step now
       measures the port registers on the routed extraction and corrects
       late ones. Sign-off's port skew check judges every port register on
       its own extraction of the final database. Release 1.3: 0.372 ns at
       the slow corner.
     - ``clocks`` (port skew)
   * - E15
     - The step leaves slow-corner hold misses, and the later steps repair
       hold only at the fast corner.
     - serious
     - The guard step works at the slow corner and reported slow hold after
       routing (+0.121 ns in ``10c``). On the last step's database slow hold
       was +0.199 ns. Sign-off checks hold at every corner in both modes.
     - ``slack``; ``check-flat``
   * - E16
     - The trunk net with 0.965 ns of wire and the 0.677 pF register net are
       detours that repair cannot shorten, and the trunk moves the mean.
     - serious
     - Confirmed as a weakness of the ECO's detailed routing in the band
       between the upper macro row and the tiles, where the clock has only
       Metal4 and Metal5. It is listed as open. Release 1.2's figures are in
       its record.
     - ``slack``; ``clocks``; ``check-targets``

Review of the clock and pin plan of release 1.4
-----------------------------------------------

Release 1.4 places ``clk`` at the middle of the north edge and every north and
south interface in a window over its logic, clones the clock gates, gives the
tree a root buffer at the pin and one tree for each band, fixes repeaters on
the pass-through bus, shares tie cells, writes antenna figures into the LEF
views, gates detailed routing on the global routes' slack, and takes every
clock change out of the ECO. One reviewer who had only the requirements, the
specification and a description and diff of the change read it and ran
nothing. Its findings, with the answers from the trial run of the change
(``top-trial-14a``, routed before the ECO, measured on the slow and fast
extraction as ``check-targets`` does) and the changes made before the
release run, are below. The trial's figures are in the release 1.4 record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - Id
     - Finding
     - Severity
     - Answer
     - Test or run
   * - E17
     - The ECO no longer corrects the routed clock, but the route stage
       routes the clock again on other layer settings, so the routed tree
       can drift from the one balanced on global routes (port skew, tiles,
       SRAM lead, mean arrival).
     - serious
     - Partly confirmed. On the trial the registers' mean went from
       2.109 ns on global routes to 2.206 ns routed at slow, the tiles from
       +0.015 to +0.048 ns to +0.059 to +0.137 ns against it (tolerance
       0.150 ns), and the SRAM lead was 0.927 ns at slow and 0.409 ns at fast,
       inside both windows. The clock stage now routes with the route stage's
       Metal3 setting, so that both stages see the same routes. At sign-off
       of release 1.4 (``top-release-14-r3``) the tiles' registers are
       0.010 ns before the top's mean at slow, the SRAM lead is 1.004 ns at
       slow and 0.458 ns at fast, and the ``clk`` port skew 0.188 ns.
     - ``clocks`` (port skew); ``check-targets``; goal on the mean arrival
   * - E18
     - The gate copies' leaf buffers have the delay buffers' master and
       name, so the clock stage's step for late registers removes them and a
       ``sg13g2_slgcp_1`` then drives up to 8 clock pins, over the clock slew
       limit.
     - serious
     - Confirmed: on the trial 20 of the 654 gates drove registers directly
       after the clock stage. The leaf buffers are now named
       ``clkleaf_gcr_*``, and the step takes out only the tree stage's delay
       buffers (``clkbuf_gcr_*``).
     - ``clocks`` (clock slew)
   * - E19
     - The abstract states a pin's diffusion on the pin's layer, so a tile
       output whose driver joins the pin only through an upper layer looks
       protected on the lower ones, and no diode is placed for it.
     - serious
     - Confirmed by reading. The diffusion area is now stated on the highest
       layer that the net's own wires use, and the gate area on the pin's
       layer. The kit's deck in its stricter form, run from release 1.7 on as
       ``check-antenna``, found 33 nets over 220 at the tiles' pins on
       release 1.6's top built again (``top-rebuild-16-ant``), which
       ``check_antennas`` passes with these figures; release 1.7 puts a diode
       beside every pin at a macro's edge, and has none over 200.
     - ``antenna``; ``check-antenna``
   * - E20
     - The gate to detailed routing scales a path's hold slack, already in
       ns, by 1e9.
     - moderate
     - Confirmed: the trial's first route stage stopped at the gate with a
       hold of -85,310,000 ns. Fixed before the release run.
     - route stage log
   * - E21
     - The comparison of clock cells passes while the ECO routes clock nets
       again, which can move a register's clock as on release 1.2.
     - moderate
     - Confirmed. ``check-targets`` now also counts the clock nets whose
       wires changed after routing; the count is reported, not judged, and
       sign-off's port skew and the tiles' and SRAMs' targets judge the
       clock itself. Until ``35ec4a5`` the count compared a pointer string
       that Tcl gets for each wire's length and counted every net; by the
       wires' encoding, 18 of 1,898 clock nets changed in the ECO of
       ``top-release-14-r1``.
     - ``check-targets``; ``clocks``
   * - E22
     - The gate to detailed routing leaves out ``fabric_clk`` hold, which a
       later check judges after hours of routing.
     - minor
     - Accepted. With both corners loaded the fabric paths read up to 1 ns
       short on global routes, so the gate cannot judge them there.
       ``check-targets`` judges the routed top before the ECO at the fast
       corner with one corner loaded.
     - ``check-targets``
   * - E23
     - Every net from ``fb_in_*`` to the first pass-through stage is
       dont_touch, so a hold miss there cannot be repaired.
     - minor
     - Confirmed by reading. The nets into both stages are no longer
       dont_touch; only the nets between the pins and the outer repeaters
       are.
     - ``timing`` (hold at fast)
   * - E24
     - The coverage window holds only its centre within 150 um of the middle,
       so its outer pins can fall outside the output window.
     - minor
     - Confirmed by reading. The window's ends are now held within the
       range.
     - pin tables in the integration notes

Review of ECO 1 (release 1.5)
-----------------------------

Release 1.5 answers unmapped AXI4-Lite addresses with SLVERR and reads ``ID`` as
0x47435202, as an ECO on release 1.4's routed top. Before the patch was
written, one reviewer who had only the updated rows of the interface document
and the ECO plan (the first form of the document ECO 1: SLVERR and ID revision 0x02) read them and ran nothing. Its
findings and our answers are below. The plan was changed for F1 and F3 before
the RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - Id
     - Finding
     - Severity
     - Answer
     - Test or run
   * - F1
     - The response registers have no reset, so ``s_axil_bresp[1]`` and
       ``s_axil_rresp[1]`` are unknown after reset until the first access,
       where release 1.4 drove them low.
     - fault
     - Fixed. Each response bit is ANDed with its valid output, so both
       responses read OKAY while no response is pending.
     - ``check-xprop``; ``unmapped`` (responses low while valid is low)
   * - F2
     - If the write address register loads only when the address waits for
       its data, a write whose address and data are taken at one edge gets
       the previous write's response.
     - risk
     - Confirmed as no fault by reading: ``aw_gclk`` is enabled by every
       accepted address (``aw_take``), the same-edge case included.
     - ``unmapped`` (address before, after and with the data, back to back)
   * - F3
     - The write side needs no register, because the held write address
       already describes the write in flight.
     - risk
     - Taken. ``s_axil_bresp[1]`` is the decode of ``aw_word`` ANDed with
       ``s_axil_bvalid``, so the ECO adds one register (the read response)
       and one scan chain change.
     - ``unmapped``; ``equiv``; ``rtl``
   * - F4
     - The plan does not name the new register's scan enable, and its chain
       grows by one.
     - risk
     - The register takes its neighbour's scan enable, tie and clock net, and
       follows it in its chain.
     - ``check-scan``
   * - F5
     - Equivalence needs the new register behind the same clock gate as its
       neighbours and with the name that synthesis gives it.
     - risk
     - The patch loads ``r_unmapped`` in the ``s_axil_rdata`` process on
       ``r_gclk``, and the ECO names the cell as synthesis names it
       (``u_regs.r_unmapped$_DFF_P_``).
     - ``equiv``; ``rtl``
   * - F6
     - A new sink on a gated clock net changes that net's load and the
       latency of the registers on it, which a repair of new nets alone does
       not see.
     - risk
     - The ECO's timing repair and sign-off time every path in both modes at
       every corner on the final extraction.
     - ``timing``; ``frozen`` (clock tree)
   * - F7
     - The new decodes make short paths from the address inputs, a hold risk.
       They should tap the address after the input buffers.
     - risk
     - The read decodes tap the input buffers' outputs and the write decode
       the ``aw_word`` registers. Hold is repaired at the fast corner in
       both modes.
     - ``timing`` (hold at fast, both modes)
   * - F8
     - Nets lose their synthesis names in the back end, so queries by net
       name can miss, and a shared tie cell would leave bit 0 floating.
     - risk
     - Every object is found from a register or port, and each query must
       return exactly one object or the stage stops. Each response bit has a
       tie cell of its own, which the script checks before removing it.
     - ``eco1-edit`` log; ``lvs``; ``structure``
   * - F9
     - The frozen comparison flags fillers, a replaced tie cell and the nets
       that are routed again.
     - risk
     - The ``except`` list of the ECO's ``[frozen]`` table names each added
       and removed cell with its reason, and ``nets_rerouted`` is reported.
     - ``frozen``
   * - F10
     - Mutants of the decode (``>= 6``, a missing high bit) survive unless
       the test covers the boundary and each high bit alone.
     - risk
     - The ``unmapped`` run reads and writes word addresses 6, 7, 8, 15, 16,
       31, 32 and 63 and byte addresses 0x1B and 0x1F.
     - ``unmapped``; ``mutants``
   * - F11
     - The interface said that the fabric reset clears the AXI state, but
       the address, data and response registers are not reset.
     - wording
     - Fixed: the valid outputs and the handshake state.
     - interface document
   * - F12
     - Several interface rows were ambiguous (registers "ignored", the
       unmapped range, "in either order").
     - wording
     - Fixed in the register map and in When requests meet.
     - interface document
   * - F13
     - The plan named one clock net for two registers and counted the
       ``ID`` gates wrongly.
     - wording
     - Fixed in the ECO description.
     - ECO 1: SLVERR and ID revision 0x02, Netlist change

Review of the release 1.6 plan
------------------------------

Before the first layout run of release 1.6, the plan (shared tie cells and
the smaller tile outline, the top's floorplan with the smaller tiles in the
same die, spare cells at both levels, the two misses of the first build of
release 1.5's RTL, hold repair in both modes and the ECO in at most two
routing passes) was read by one reviewer who had only the requirements and
that plan, and ran nothing. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - Id
     - Finding
     - Severity
     - Answer
     - Test or run
   * - R1
     - Groups within 40 um hold four or five flops, so the tile would keep
       470 to 590 tie cells for its flops alone, against at most 500.
     - defect
     - Confirmed on the first placed tile: 819 within 40 um. A split that
       leaves whole groups of eight on one side, and 150 um for a group,
       keep 390 with the spares' pins (release run). A tie net is no timing
       path.
     - tile placement log, tie cell count in the release record
   * - R2
     - A hold session at the fast corner can break slow setup or shift
       setup unseen, and the shift session routes straight after it.
     - defect
     - The second pass times the routed, extracted top at the slow corner
       first and repairs setup, slew and capacitance there when they miss,
       then hold in both modes, and routes once more. Both hold sessions of
       the placement stage run after the clock tree with propagated clocks.
     - ``eco_guard`` and ``eco_hold*`` logs; sign-off setup and hold in both
       modes
   * - R3
     - A 200 um grid at the top leaves cells up to 141 um from a group
       before legalization, and narrow bands may get no grid point.
     - defect
     - The top's groups are chosen from its own cells and pins: the place
       that reaches the most cells not yet within 125 um goes first, until
       every cell is reached. The distance is straight-line, to the group's
       centre, and the placement stage measures it on the legal placement
       and fails beyond 150 um.
     - top placement log (``spares: ... beyond 150 um``)
   * - R4
     - A metal-only ECO needs a free tie-high and a diode near a spare, and
       a spare flop's clock can't be balanced with metal alone.
     - risk
     - Each tile group has its own tie-high cell, with no load, and a diode.
       The top's groups share the nearby tie cells, which hold at most eight
       loads. A spare flop's clock comes from the nearest leaf buffer of the
       tree, and its skew is checked in the ECO's own sign-off.
     - spare tables in ``doc/``; the first metal-only ECO
   * - R5
     - Spares can still move after they are measured, and the base layers
       are not recorded.
     - risk
     - Spares are fixed (``FIRM``) once the placement stage has legalized
       them, so later stages leave them. The base layers are the release's
       GDS at its commit. A comparison of the base layers belongs to the
       first metal-only ECO.
     - spare tables from the final databases
   * - R6
     - Two flops of a group could share a name, and the tile's spares
       appear under the tile's instance at the top.
     - wording
     - The tile's flops are ``spare_N_flop_a`` and ``spare_N_flop_b``. The
       scan check traces each level on its own database, where the tile's
       spares keep their own names, and it also fails on a spare flop found
       on a chain.
     - ``check-scan``
   * - R7
     - Spare flops with a tied clock may trip the unconstrained-endpoint
       check, crossings or equivalence.
     - risk
     - The flow's constraint check passes a list of unclocked pins only when
       it names spare flops' clock pins alone. CI places both levels with
       their spares. The sign-off result is in the release record.
     - CI (``early``); ``signoff`` at both levels
   * - R8
     - The smaller tile saves about 19 um of height, not 27, and centred
       tiles may fall off the track grid.
     - wording
     - The tile is 655.20 x 714.42 um (22.68 um lower than before). Tile
       origins are snapped to the 0.48 um site, whose grid the tracks share,
       and every pin is placed from release 1.5's table; the pin order
       tables written from the release's top equal release 1.5's.
     - ``gcr-check-floorplan``
   * - R9
     - Unrouting only the touched nets could leave opens where legalization
       moved neighbours, and antenna diodes after the pass add a routing.
     - risk
     - A net counts as touched when any of its pins changed cell, place or
       orientation, and routed cells stay locked while new ones are
       legalized. Antenna diodes go in after the pass's detailed routing,
       because on the global routes they took a flop's ``SCD`` pin access
       (``DRT-1231``). Each round of diodes counts as a routing pass.
     - ``eco_*`` logs (routing passes); ``drc``, ``lvs``, ``antenna``
   * - R10
     - Sizing the outline without the spares and extra tie cells puts the
       tile above 58% once they are in.
     - risk
     - Confirmed, and more than the spares. The outline comes from the cells
       at the floorplan, and the spares, port buffers, diodes, clock tree,
       hold cells and repair buffers bring the final tile to 67.3% (placed
       60.9%). ``check-targets`` measures the final tile and the floorplan
       check the placed one, and the miss is listed in ``signoff/pending``
       (run record *Tile utilization on the final tile*).
     - ``check-targets``, ``gcr-check-floorplan``
   * - R11
     - The cell total has about 850 cells of headroom against 92,000.
     - risk
     - Confirmed: the first build came to 92,348. The top's tie cells are
       shared within 150 um too (953 with its spares, against 1,616 before),
       the tile's hold margin is 0.08 ns (181 delay cells against 367 at
       0.1 ns) and it has 16 spare groups, not 20. The release has
       4 x 17,865 + 20,022 = 91,482.
     - sign-off's ``placed_cells`` at both levels
   * - R12
     - The antenna and slew fixes were only candidates.
     - wording
     - Antenna: a diode on each tile input's own net, beside its pin.
       Slew: a buffer beside the driver of every SRAM input above 80% of its
       limit at placement and 90% on the routed top.
     - ``antenna`` and ``electrical`` at sign-off
