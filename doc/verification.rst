Verification
============

Reference model and cases
-------------------------

The reference model in ``model/gcr_model.py`` computes every beat of the block
from the segment stream, bit for bit as the specification defines it. It is
functional and has no cycle timing. Forwarding, written-word flags and stalls
simply give the sequential result, so every beat the RTL sends must equal the
model's beat exactly, whatever the traffic and backpressure. The model uses
Python 3.11 and its standard library only.

Model
~~~~~

Each step of the data flow is a function of its own, so a test or a testbench
author can call one step alone and look at its intermediate values.

.. list-table::
   :header-rows: 1

   * - Step
     - Function
     - Result
   * - segment word
     - ``unpack(word)``, ``pack(...)``
     - the six coordinates, last-in-bin flag and tag (reserved bits dropped)
   * - segment setup
     - ``setup(segment)``
     - orientation, clamped q1y, ``ymin``, ``ymax``, ``by``, ``ay``, ``bb``,
       ``p0x``, ``bx``, ``ax``, ``neg``, r_lo, r_hi, g and the job count
   * - job sequencer
     - ``sequence(segments)``, ``bin_slots(...)``
     - the bins, each with its buffer, tag and slots (``first``, ``last``,
       empty marker, padding slot)
   * - crossing solver
     - ``solve(setup, row, k)``
     - ys, crossed, d, disc, s, den, t, u, v, w and x of sample row k
   * - lanes
     - ``lanes(setup, crossing, span)``, ``job_update(setup, row, span)``
     - the signed contributions in 1/16 units
   * - accumulation
     - ``accumulate(slots)``
     - the saturated windings of every written word of one bin
   * - resolve
     - ``resolve(buffer, tag)``, ``resolve_word(...)``
     - the 256 beats of one bin in address order
   * - whole block
     - ``run(words)``
     - per bin the beats, segments, jobs J, slots, issue cycles C and
       max(C, 262)

Every value is wrapped to the width the specification gives it, and ``>>`` on
Python integers is the floor shift that the specification writes ``>>>``. The
sums in the row range (``ymin + 31`` and ``ymax + 223``) have no stated width.
The model computes them exactly, so the RTL needs at least 17 bits there. A
segment that ends at y = 127.996 (``ymax`` = 32767) must still walk rows 0 to
31, and the ``format`` case holds two such segments.

The model also runs on its own. ``python3 model/gcr_model.py NAME.seg.hex``
prints the bins and their counts, and with ``NAME.cov.hex`` as a second argument
it compares every beat and exits with 1 on a mismatch.

Model checks
~~~~~~~~~~~~

``model/test_model.py`` (``python3 model/test_model.py`` or ``make model``)
checks the model against a computation that shares none of its formulas. The
exact crossing comes from bisection in double precision on the Bezier form
y(t), with x(t) evaluated from the same form. We compare 550 random monotonic
quadratics from a fixed seed, fifty of which start flat exactly on a sample
row, at every sample row of the bin (about 28,000 crossings).

A fixed-point crossing can't be compared with a fixed distance, because a curve
that is nearly horizontal at the row moves a long way in x for a tiny error in
t. The floored square root and quotient instead move the point along the curve,
by less than about 2t/256 pixel in y, and the truncating shifts for u and w
lose less than two units of x. The check therefore asks that the model's x lies
within 2/256 pixel of the true curve's x range between ys - 3/256 and
ys + 3/256, and that every lane's contribution lies within 1/16 of the exact
contribution over that range. The crossed flag must agree with ymin <= ys <
ymax exactly.

.. list-table::
   :header-rows: 1

   * - Test
     - Expected from
   * - random curves
     - exact crossing and contribution, windows above
   * - coordinate limits
     - the same windows for three curves with points at -128 and +127.996
   * - bad divider is caught
     - the same comparison against a divider that returns t = 65535 at
       den = 0 must report misses
   * - flat start
     - p0 = (4, 1/8), p1 = (8, 1/8), p2 = (12, 4 1/8) crosses row 0 at x = 4,
       pixels 4 to 7 get 16 and pixel 3 gets 0, and every pixel's coverage
       and mask follow from y = 1/8 + 4t^2 and x = 4 + 8t
   * - rectangle
     - edges at x = 4.5 and 10.25 over rows 2 to 5 give the pixel areas
   * - saturation
     - ten full rows of +16 then eight of -16 leave -1 (coverage 16), ten of
       -16 hold -128, and eight of +16 after that leave 0
   * - sequencer
     - buffers, slot counts, empty marker and padding slot of four small bins
   * - rows without a sample row, reserved bits
     - counted by hand

All ten tests pass in about 5.6 s. The comparison against the bad divider
reports 739 misses, so the check can fail. These tests do not involve the RTL,
which the testbench compares with the case files.

Case files
~~~~~~~~~~

``model/gen_cases.py`` writes every file in ``tests/cases``. Its seeds are fixed,
so running it again (``make cases``) must leave the files unchanged. The first
line of each file is a ``//`` comment that says it is generated, which
``$readmemh`` skips (checked with Verilator 5.046).

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Format
   * - ``NAME.seg.hex``
     - segment, in the order the bench drives them
     - 28 hex digits, the ``seg_data`` value with bit 111 first
   * - ``NAME.cov.hex``
     - beat, every bin's 256 beats in order
     - 16 hex digits, the ``cov_data`` value
   * - ``NAME.cnt.hex``
     - count
     - four lines of 8 hex digits: segments, beats, span updates (non-empty
       jobs) and bins
   * - ``workload.hist.txt``
     - bin
     - jobs per bin, its histogram and the predicted span rate

Every segment of a bin carries the bin's tag, although only the last one's
counts.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Segments
     - Beats
     - Span updates
     - Bins
   * - ``format``
     - directed number formats: saturation above +8 and below -8, left-edge
       lines both ways, curves leaving on all four sides, segments without a
       sample row, horizontal segments, a clamped middle point, the flat
       start, coordinates at -128 and +127.996, g clamped to 7, reserved bits
       set, the quotient at d = den on each sample row, a closed ring, d just
       below den (d = 8 and den = 10 with the discriminant two below a square,
       d = 1,745 and den = 1,747)
     - 115
     - 3,840
     - 5,296
     - 15
   * - ``hazard``
     - one-job and marker-only bins between normal bins, bins that meet at
       word 103 adjacent and across an empty bin, two one-job segments on one
       word before the next bin, bins n, n+1 (one job) and n+2 back to back
     - 45
     - 3,840
     - 1,704
     - 15
   * - ``heavy_light``
     - bins of 320, 104, 310, 107 and 323 jobs
     - 40
     - 1,280
     - 1,164
     - 5
   * - ``random_a``
     - seed 1, 1 to 40 random monotonic quadratics a bin, 15% of them drawn
       from -48 to 80 pixels and the rest inside the bin, 10% left-edge lines
     - 346
     - 3,584
     - 18,182
     - 14
   * - ``random_b``
     - as ``random_a`` with seed 2
     - 285
     - 3,584
     - 14,338
     - 14
   * - ``short``
     - three small bins, for use after a reset
     - 9
     - 768
     - 476
     - 3
   * - ``workload``
     - 32 bins of the cluster panel
     - 884
     - 8,192
     - 45,054
     - 32

The cases hold 25,088 beats in all. The random cases have 14 bins each to keep
the total near 25,000.

Bin 0x0C of ``format`` makes the divider take its d >= den path on every sample
row, so that each of the four tiles sees it. When the middle point clamps to
the start, by = 0 and den = isqrt(ay x d) with ay equal to the height h, so
d >= den holds only at d = h - 1, where the segment ends 1/256 pixel below the
sample row. For example, p0 = (1833, 5605), p1 = (26737, 1990) and
p2 = (3689, 7905) in raw Q8.8 give d = den = 2299 at row 30, sample row 3, so
t = 65535 and x = 3688, and span 3 gets the contributions 0, 0, 10 and 16.
On a row that a segment crosses, den rounds down a value above d, so d >= den
only ever holds as d = den. The restoring steps then give 65535 on their own,
so this bin catches a wrong quotient at d = den but not a missing special
case. The specification lists that branch as known redundant logic, in its
section on size.

Workload
~~~~~~~~

``model/panel.py`` draws a 1440x540 cluster panel from closed quadratic
outlines: a speedometer and a tachometer (rim arcs, ring bands, tick marks as
thin quads, a red zone, needles and hubs), their numerals, and the centre
readouts (clock, outside temperature, speed, gear, odometer, trip and a fuel
gauge) in glyphs of 16 to 40 pixels. Strokes are bars and annular sectors, and
every filled contour turns the same way, so overlapping strokes add. Each curve
is split at its y extremum and halved until it spans at most 48 pixels, and
the pieces are rounded to Q8.8 on shared end points so the outlines stay
closed.

The binner in ``model/panel.py`` follows the path binner's rules. A piece goes to every 32x32 bin that
it overlaps in y. It is sent in bin coordinates when it reaches the bin's x
range, as a left-edge line over its y range clamped to the bin when it lies
entirely left of the bin, and not at all when it lies entirely right.
Horizontal pieces are dropped, and a bin without pieces is not sent.

Because every piece to the left of a bin becomes a line of 8 spans a row, the
bins right of any text carry thousands of jobs. The busiest bins of the centre
readouts hold about 5,000 each, which would make the run some 160,000 cycles
long. We therefore take the 4 by 8 window whose bins all hold segments and
average at most 1,536 cycles, with the most pieces of its own. That is columns
2 to 5 and rows 5 to 12, the left side of the speedometer with its rim, ticks
and the numerals 0 to 80. Its bins are sent in raster order with the tag
(row x 45 + column) mod 256.

.. list-table::
   :header-rows: 1

   * - Jobs per bin
     - Bins
   * - 192 to 255
     - 1
   * - 384 to 767
     - 2
   * - 768 to 1,023
     - 5
   * - 1,024 to 1,535
     - 10
   * - 1,536 to 2,047
     - 10
   * - 2,048 to 2,718
     - 4

The predicted span rate in ``workload.hist.txt`` is sum(J) / (C of the first
bin + the sum of max(C, 262) over the others), 45,054 / 45,071 = 0.9996, where
C counts one cycle for each segment without rows. With 31 of 32 bins above 262
jobs, the drain hardly limits this workload, so a measured rate below 0.9 would
point at lost cycles in the pipeline rather than at the drain.

Testbench
---------

``tb/gcr_tb.sv`` is the self-checking top-level testbench. It drives ``gcr``
through its ports alone, feeds segments from the case files, compares every
coverage beat with the case's beat in order, and checks the register file
through an AXI4-Lite master of its own. It was written from the specification
and the interface document, not from the RTL. Verilator builds it once with
``--binary --timing``, and it runs from the project's root once for each
``+test=NAME`` entry of ``designs/gcr.json``. ``+period_ns`` sets the ``clk``
period (7.5 ns when absent) and ``+seed`` the bench's own random generators,
which are xorshift generators so that a run repeats exactly on RTL and on
netlists. The tile has no bench of its own. Its sign-off configuration runs
this bench with the same runs and judges the tile through its four instances
in ``gcr``.

A run passes when its last line is ``BENCH PASS``. A failed check prints
``BENCH ERROR`` with the core cycle. A beat mismatch also names the case, the
beat index, its bin and word, and the expected and received ``cov_data``. The
run ends with ``BENCH FAIL`` after the last step or at the 20th error, and also
when a wait on the design times out, when no segment, beat or AXI transfer
happens for 6,000 cycles, or when the run passes 2,000,000 cycles.

Cycles and clocks
~~~~~~~~~~~~~~~~~

Core cycle k begins at rising edge k of ``clk``. The bench changes its inputs a
quarter period after the edge and reads the outputs at three quarters, so that
a zero-delay netlist sees the same stimulus as the RTL and no derived clock can
race with the bench. The GPU's fabric clock is taken to rise at the even core
edges. ``fabric_phase`` is therefore 1 in every cycle that begins at an even
edge, and the AXI4-Lite master changes its signals only in those cycles and
samples only before even edges, whatever the DUT's own ``fabric_clk`` does.

Both resets are low from the start. ``s_axil_aresetn`` is released at edge 8
and ``rst_n`` at edge 12, so that ``CTRL.enable`` is already set when the core
leaves reset. No output is judged before the reset rules below allow it.

Where a step needs the design in a given state, the bench waits for that state
rather than for a number of cycles. It reads the condition at the sample point
(``seg_ready``, ``cov_valid``) or as a ``STATUS`` field over AXI4-Lite, and
each such wait has a time-out that ends the run with ``BENCH FAIL``. A netlist,
whose outputs may settle later in the cycle, therefore runs the same steps as
the RTL, and only the checks judge the cycle at which something happens. A run
starts once ``seg_ready`` is high with no segment offered, which must happen
within 64 cycles of the end of the core reset.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Check
   * - coverage beats
     - every transferred beat equals the next beat of the case; ``cov_valid``
       with no beat left to expect fails
   * - coverage stream
     - ``cov_valid`` never falls and ``cov_data`` never changes while a beat
       waits, except where a core reset acts
   * - core reset
     - ``seg_ready`` and ``cov_valid`` are low from the first edge that samples
       ``rst_n`` low to the first edge that samples it high, and ``seg_ready``
       is high after the second one while enable is set
   * - ``CTRL.enable``
     - ``seg_ready`` is low from the second core edge after a write that clears
       enable until the write that sets it
   * - pass-through
     - ``fb_out_*`` as sampled at edge n equals ``fb_in_*`` as sampled at edge
       n-2, with new random data in every cycle and through both resets
   * - AXI output timing
     - no AXI output of the DUT changes at an odd core edge
   * - fabric reset
     - the three ready and two valid outputs are low from the first fabric edge
       that samples ``s_axil_aresetn`` low until the first that samples it high,
       and the ready outputs are high at that edge
   * - write handshake
     - ``s_axil_awready`` is low while an address is held, ``s_axil_wready``
       while data is held, and both while a response is pending, and both are
       high again after the response is taken; ``s_axil_bvalid`` is high from
       the edge that takes the later of address and data; ``s_axil_bresp`` is 0
   * - read handshake
     - ``s_axil_arready`` is low while read data is pending and high after it is
       taken; ``s_axil_rvalid`` is high from the edge that takes the address;
       ``s_axil_rresp`` is 0
   * - responses
     - ``s_axil_bvalid`` and ``s_axil_rvalid`` are never high without a request
       of their own, never fall before they are taken, and hold their data
   * - case files
     - each case has exactly the segments and beats of its count file, its bins
       and span updates agree with the bench's own row and span group formulas,
       and every expected beat carries its bin's tag and word address

End of every run
~~~~~~~~~~~~~~~~

After its last step every run stays idle for 640 cycles, in which no beat may
appear. It then reads ``SEG_COUNT``, ``JOB_COUNT`` and ``BIN_COUNT``, which
must hold their values from before the run's last case plus that case's
figures, and ``STATUS``, which must read 0. The figures are the count file's,
plus those of any bin the bench adds to the case. Then ``rst_n`` is held low
for eight cycles with nothing in flight, and the bench waits for ``seg_ready``
as at the start. After another 640 idle cycles without a beat the three
counters and ``STALL_COUNT`` must read 0, as the interface requires after a
core reset.

A bin that the block makes up by itself, for example from a segment left in a
stage register, has to wait for the drain of the bin before it. It therefore
shows within two drains (512 cycles), and in the counters.

Bins built by the bench
~~~~~~~~~~~~~~~~~~~~~~~

Some runs add bins whose expected beats the bench computes itself, from
segments whose crossings need no solver:

* A line on the left edge (p0x = p1x = p2x = 0) crosses every sample row it
  walks at x = 0, so every pixel of those rows gets the full contribution of 16.
* A segment that starts flat exactly on a sample row, with p1 level with p0,
  and ends 1/8 pixel lower crosses only that sample row, at its start x,
  because den = 0 there gives t = 0.
* A horizontal segment issues no job. The bin ends with one at y = 16 that
  carries the last-in-bin flag and the tag.

The bench adds the contributions into an image of the bin with the saturating
8-bit winding and resolves it as the specification describes.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
     - Covers
   * - ``format``
     - case ``format`` and a bin of flat starts built by the bench (sample
       rows 0 to 3 of pixel rows 3, 10, 17 and 29 in turn, at x = 4.5, 9.25,
       17.0625 and 26.75), ``seg_valid`` and ``cov_ready`` always high, the
       bin bound, and ``SEG_COUNT``, ``JOB_COUNT``, ``BIN_COUNT`` and
       ``STATUS`` = 0 at the end
     - number formats, reserved bits ignored, both special quotients
   * - ``hazard``
     - case ``hazard``, as ``format``
     - R2 (bin bound), R4
   * - ``random``
     - case ``random_a``, ``seg_valid`` held low in 30% of the cycles in which it
       could rise, counters at the end
     - input gaps
   * - ``backpressure``
     - case ``random_b`` with ``cov_ready`` high in 60% of cycles. After word 254
       of bin 1 is taken, ``cov_ready`` stays low until ``STATUS.stall`` reads 1
       and for 32 cycles more. Word 255 must be on ``cov_data`` at that time and
       ``STATUS.cov_valid`` set
     - R1, output protocol
   * - ``heavy_light``
     - case ``heavy_light`` (bins of 320, 104, 310, 107 and 323 jobs) with
       ``seg_valid`` high throughout, except one empty cycle right after the
       first segment of bin 2, and ``cov_ready`` high in 50% of cycles during
       the first three bins. The 40 segments must be taken exactly once, and
       ``STALL_COUNT`` must be above zero. Then, with the counters cleared and
       ``cov_ready`` held low, three bins built by the bench: a left-edge line
       over rows 2 and 3, a reversed one over row 10, and a lone marker. The marker's
       first slot stalls at the entry after setup has emptied. Once
       ``STATUS.stall`` reads 1 and 64 cycles more have passed, ``cov_ready``
       is released, and the 768 beats and the counters (5 segments, 24 span
       updates, 3 bins) must match
     - R1, R3, R6, a stall with setup empty
   * - ``core_reset``
     - case ``random_a`` up to the first segment of bin 3, with ``cov_ready``
       high in 80% of cycles. After beat 356 ``cov_ready`` is held low,
       ``SEG_COUNT`` is read and ``CTRL`` written. Bin 2 then fills buffer 0
       and the first slot of bin 3 waits for buffer 1, so the bench reads
       ``STATUS`` until ``stall``, both ``held`` bits and ``cov_valid`` are
       set (at most 4,000 cycles) and then waits for ``seg_ready``. ``rst_n``
       is then low for at least 24 cycles, until a ``SEG_COUNT`` write whose
       core edge falls in the reset (lost), a ``JOB_COUNT`` read (0) and an
       ``ID`` read have completed. In the first cycle after the reset, case
       ``short`` is offered and a ``CTRL`` write and a ``BIN_COUNT`` read (0)
       start together. The first segment must be taken at the third edge that
       samples ``rst_n`` high, and the counters at the end are those of
       ``short`` alone
     - R7, core reset rules, a stall and a core reset together
   * - ``fabric_reset``
     - case ``random_b`` with ``cov_ready`` high in 70% of cycles. After beat
       300, ``CTRL`` is cleared, a ``STATUS`` read is left with ``rready`` low
       and a write address is sent without data, and ``s_axil_aresetn`` is then
       low for four fabric cycles. A ``CTRL`` read offered in the first fabric
       cycle after the reset must be taken at the second fabric edge that
       samples the reset high and return 1, and segments resume. Every beat
       must match, and the counters at the end cover all of ``random_b``
     - fabric reset rules
   * - ``axi``
     - the register tests below, then case ``heavy_light`` with the counters
       loaded just below 2^32
     - register map, when requests meet, counter wrap
   * - ``workload``
     - case ``workload``, ``seg_valid`` and ``cov_ready`` always high, the bin
       bound, and ``FIGURE span_rate``
     - R5, throughput
   * - ``unmapped``
     - reads and writes of unmapped and mapped addresses in every order, with
       their responses, described under *Register responses* below
     - SLVERR, ``ID``, responses while idle
   * - ``status``
     - a bin of one left-edge line over all 32 rows (256 jobs, last-in-bin flag
       on the line itself): every ``STATUS`` read from the edge that takes the
       segment to 255 cycles later must show ``seg_busy``. Then the three
       bins of ``heavy_light``'s second part, six times, with ``cov_ready``
       held low until ``STATUS`` shows the stall and both buffers held.
       ``STALL_COUNT`` is read, ``STATUS`` is then read back to back (every
       six core cycles) while ``cov_ready`` is released 0 to 5 cycles after
       the first read, and ``STALL_COUNT`` is read again once the bins have
       drained. The two counts place the first cycle without the stall
       exactly. Every ``STATUS`` read before it must show ``stall`` and every
       read from it on must not. The read that falls on that cycle must show
       one buffer held, because the waiting bin reads its buffer only at the
       next edge, and a read of the cycle after it both. At least one of the
       six tries must read the first cycle
     - ``STATUS`` timing at the end of a stall

The bin bound catches a deadlock or a lost bin long before the watchdog. Bin n
gets J_n slot cycles, which is the sum over its segments of
max(1, h x (8 - g)), plus one when the sequencer must add the padding slot. A_n
is the edge that takes its first segment and T_n the edge that takes its last
beat. The bench requires::

    T_n <= max(T_(n-1) + max(J_n, 256), A_n + J_n + 256) + 128

where the first term is left out for the first bin of a case. The 128 cycles
allow for the latency from ``seg_data`` to ``cov_data``.

The span rate is the case's span updates divided by the core cycles from the
edge that takes the first segment to the edge that takes the first beat of the
last bin. The run prints it with three decimals and fails below 0.9.

Register tests
~~~~~~~~~~~~~~

The ``axi`` run starts with the reset values of every register, ``ID``
(0x47435202), reads at 0x1B and 0x02 (address bits 1:0 ignored), and reads of
unmapped addresses, which return zero with SLVERR. It then checks:

* ``CTRL`` writes with byte strobes 1110, 0000, 0001 and 1111, and that bits
  31:1 read zero.
* Writes to ``ID``, ``STATUS`` and unmapped addresses, which change nothing.
* A write and a read of ``CTRL`` taken at one edge. The read returns the value
  from before the write. A write of ``STALL_COUNT`` and a read of ``ID`` at
  one edge both complete.
* Address before data, data before address (two fabric cycles apart) and both
  together, with ``bready`` and ``rready`` held low for up to three fabric
  cycles.
* Byte strobes 0101 and 1010 on ``BIN_COUNT``.

The counter tests use a bin built by the bench. It holds 48 horizontal
segments, a left-edge line over rows 4 to 9, a reversed one over rows 8 to 11
and the marker with tag 0xA5. Rows 4 to 7, 10 and 11 are fully covered
(coverage 255, mask 0xF), and rows 8 and 9 cancel to zero. The bin has 80 span
updates.

* One segment is taken one core edge before a ``SEG_COUNT`` read is taken. The
  value read (1 or 0) gives the latency L from a transfer to its increment,
  which the documents do not fix.
* ``SEG_COUNT`` is written with 0x5000 while a segment is taken at every edge.
  The bench checks that an increment fell in the core cycle of the load, and
  that the counter then reads 0x5000 plus the segments taken from edge W+2-L,
  where W is the fabric edge of the write.
* ``CTRL.enable`` is cleared while segments are offered. ``seg_ready`` must
  still be high after the first core edge after the write and low from the
  second. After 150 cycles ``STATUS`` reads 0, and after the write that sets
  enable again ``seg_ready`` must be high by the fourth core edge.
* With the first beat of the bin held at the output, ``STATUS`` reads 0x14
  (buffer 0 held, ``cov_valid``). After the bin, ``SEG_COUNT``, ``JOB_COUNT``
  (80), ``BIN_COUNT`` (1), ``STALL_COUNT`` (0) and ``STATUS`` (0) are checked.
* Before case ``heavy_light``, ``SEG_COUNT``, ``JOB_COUNT`` and ``BIN_COUNT``
  are written with 0xFFFFFFF0, 0xFFFFFC00 and 0xFFFFFFFE, so all three wrap
  during the case, and ``STALL_COUNT`` is cleared. ``SEG_COUNT`` is read after
  20 segments and must equal 0xFFFFFFF0 plus the segments taken up to edge
  A-1-L, where A is the edge that takes the read. At the end the counters must
  read 0x18, 0x8C and 0x3, and ``STALL_COUNT`` must be above zero.

Choices where the documents are silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Question
     - What the bench expects
   * - latency from an event to its counter increment
     - 0 or 1 core edges, measured once in the ``axi`` run and then used
       exactly; the RTL gives 0
   * - ``seg_ready`` after ``CTRL.enable`` is set again
     - high by the fourth core edge after the write takes effect, unless the
       segment input is full
   * - byte strobes on a counter
     - bytes without a strobe keep their value
   * - writes to ``ID`` and ``STATUS``
     - ignored, as for unmapped addresses
   * - reserved bits 111:105 of ``seg_data``
     - sent as they are in the case files (``format`` sets some) and expected to
       be ignored
   * - ``STATUS.seg_busy`` and ``STATUS.held`` while enable is clear
     - 0, because horizontal segments that are not last in their bin issue no
       slot and leave both buffers ``FREE``
   * - the segment stream across a core reset
     - the offered segment stays on ``seg_data`` during the reset and is then
       replaced by the first segment of ``short``, as if the binner were reset
       with us

Results on the RTL
~~~~~~~~~~~~~~~~~~

``signoff run signoff/gcr.toml --only lock,design,bench,coverage,mutants -j 2``
(``make function`` with two jobs) on release 1.5's RTL at commit ``95b52a9``
passed the lock, design, bench, coverage and mutants checks (14 of 14 bench
items) and ended with SIGNOFF PARTIAL, because the other checks were left
out. It reported
``bench_span_rate`` = 0.999 and 4.26 s of simulation for the eleven runs
together. The command builds the RTL with Verilator 5.046 and the kit's cell
and SRAM models. The core cycles below are those at which each run ended,
from its log.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Notes
   * - ``format``
     - pass
     - 8,024
     - 4,096 beats, 256 of them from the flat starts
   * - ``hazard``
     - pass
     - 5,598
     - 3,840 beats
   * - ``random``
     - pass
     - 19,982
     - 3,584 beats
   * - ``backpressure``
     - pass
     - 17,174
     - word 255 of bin 1 held for 1,436 cycles
   * - ``heavy_light``
     - pass
     - 4,994
     - 1,074 stall cycles, then 768 beats of the held bins
   * - ``core_reset``
     - pass
     - 7,168
     - 356 beats of ``random_a`` and ``STATUS`` = 0x1E before the reset,
       which lasted from edge 4,776 to 4,800
   * - ``fabric_reset``
     - pass
     - 16,788
     - 3,584 beats
   * - ``axi``
     - pass
     - 4,418
     - L = 0, 313 stall cycles
   * - ``workload``
     - pass
     - 46,818
     - 45,054 span updates in 45,104 cycles, span rate 0.999
   * - ``unmapped``
     - pass
     - 3,490
     - 11 unmapped addresses swept
   * - ``status``
     - pass
     - 7,624
     - 43 reads while the segment of 256 jobs was inside. Each stall ended
       255 cycles after ``cov_ready`` was let go, and the try with the
       release 4 cycles after the first read read the first cycle without
       the stall

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Both levels were run with the same bench on release 1.5's RTL: ``gcr`` at
commit ``95b52a9``, which brought that RTL into ``rtl/``, and ``gcr_tile`` at
``991a822``, which adds the runs ``unmapped`` and ``status`` to the tile's bench
as well (the tile's draws at ``95b52a9``, with nine runs, gave the same counts
and survivors):

* ``signoff run signoff/gcr.toml --only lock,design,bench,coverage,mutants -j 2``
* ``signoff run signoff/gcr_tile.toml --only lock,design,bench,coverage,mutants -j 2``
* ``signoff run CONFIG --only mutants --seed N -j 2`` for each of the two
  configurations and N = 2, 3 and 4, each with its own ``--out``

All eight ended with SIGNOFF PARTIAL, with every check that they ran passed.
The tile's runs judge all four instances through ``gcr``. Coverage is 557 of
557 lines and 192 of 192 branches at ``gcr`` and 159 of 159 lines and 37 of
37 branches at ``gcr_tile``. The command draws 30 mutants over all modules and 20 more in
control logic, and numbers them in each draw, so a number names a mutant only
together with its level and draw. A mutant that its proof shows to change no
output is replaced (equivalent), and so is one that a rule sets aside.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Mutants caught
     - Control mutants caught
     - Replaced
     - Survivors
   * - ``gcr``, default
     - 30 of 30
     - 19 of 20
     - 12 (set aside by rule: a clock gate's test pin, scan mode only)
     - 91
   * - ``gcr``, ``--seed 2``
     - 30 of 30
     - 20 of 20
     - none
     - none
   * - ``gcr``, ``--seed 3``
     - 29 of 30
     - 20 of 20
     - 7 (equivalent)
     - 0
   * - ``gcr``, ``--seed 4``
     - 29 of 30
     - 20 of 20
     - 2 (equivalent)
     - 16
   * - ``gcr_tile``, default
     - 30 of 30
     - 19 of 20
     - none
     - 105
   * - ``gcr_tile``, ``--seed 2``
     - 28 of 30
     - 19 of 20
     - none
     - 7, 17, 93
   * - ``gcr_tile``, ``--seed 3``
     - 29 of 30
     - 19 of 20
     - 24 (equivalent)
     - 3, 94
   * - ``gcr_tile``, ``--seed 4``
     - 30 of 30
     - 19 of 20
     - none
     - 98

Before this bench and case, the same draws on the same RTL left four more
survivors, which are now caught:

.. list-table::
   :header-rows: 1

   * - Level, draw and number
     - Change
     - Caught by
   * - ``gcr`` ``--seed 3`` 109
     - ``gcr_bin_buffer.sv`` line 52, ``stall_q`` stuck at 0 in ``bin_start``,
       so the waiting bin takes its buffer at the edge at which the stall
       falls, one edge early
     - ``status``: ``STATUS.held 2'b11 in the first cycle without the
       stall, expected one buffer``
   * - ``gcr`` ``--seed 3`` 24
     - ``gcr_tile.sv`` line 330, ``den_sum[1]`` stuck at 0 in the comparison
       with d in ``u_tile1``
     - ``format``, bin 0x0D: at row 29, sample row 1, d = 8 and den = 10,
       and the mutant takes d >= den (t = 65535 instead of 52428); three
       beats differ
   * - ``gcr`` ``--seed 4`` 26
     - ``gcr_setup.sv`` line 297, bit 1 of the constant addend inverted, so
       ``bb`` is by^2 + 2
     - ``format``, bin 0x0D: at row 29, sample row 1, the discriminant 120
       becomes 122 and den 11 instead of 10; two beats differ
   * - ``gcr_tile`` ``--seed 3`` 18
     - ``gcr_tile.sv`` line 410, bit 4 of ``divide_stage[6].rem`` inverted
     - ``format``, bin 0x0D: at row 10, sample row 1 (d = 1,745, den =
       1,747), the last quotient bits give t = 65461 instead of 65460 and a
       contribution of 7 instead of 6; one beat differs

The ``status`` run's ``seg_busy`` check, which no drawn mutant reached, was
run once on a copy of the RTL, kept outside the project, in which
``seg_busy`` is the segment input's busy alone. It failed from the first read:
``BENCH ERROR cycle 30: STATUS.seg_busy clear 1 cycles after a segment of 256
jobs was taken``, up to the error limit of 20.

Mutant 18 is caught by a single beat at a rounding step, so a change to bin
0x0D of ``format`` must be checked against it again. The two segments of bin
0x0D were found by a search in a copy of the reference model, kept outside
the project, in which each mutant was emulated at the divider's step level.
Each of the four was then run on the command's mutated netlist of its draw
and failed, and the same netlists with no mutant passed.

The survivors, and why we list them rather than test them. They are our
reasoning from the RTL and the interface, and for some a search or a run as
noted, not a proof.

.. list-table::
   :header-rows: 1

   * - Level, draw and number
     - Change
     - Status
   * - ``gcr`` default 91
     - ``gcr_bin_buffer.sv`` line 154, ``drain_capture_buffer == b`` stuck at 1
       in the capture enable of macro (0, 2)
     - survivor, extra loads of a capture register that nothing reads
   * - ``gcr`` ``--seed 3`` 0
     - ``gcr_tile_divide.sv`` line 26, bit 17 of ``shifted - {1'b0, den}``
       stuck at 0 in step 1 of ``u_tile1.divide_stage[6]``
     - survivor, the remainder stays below 2^17
   * - ``gcr`` ``--seed 4`` 16
     - ``gcr.sv`` line 157, ``sequencer_busy`` stuck at 0 in
       ``STATUS.seg_busy``
     - survivor, shows only in the cycle after a lone segment's last job
       leaves setup, whose timing the documents leave open
   * - ``gcr_tile`` default 105
     - ``gcr_tile.sv`` line 397, the reset of ``divide_stage[1].valid`` lost
     - survivor, reachable only by a core reset shorter than the interface
       allows
   * - ``gcr_tile`` ``--seed 2`` 93
     - ``gcr_tile.sv`` line 147, the reset of ``dist_valid`` lost
     - as 105
   * - ``gcr_tile`` ``--seed 3`` 94
     - ``gcr_tile.sv`` line 101, the reset of ``edge_valid`` lost
     - as 105
   * - ``gcr_tile`` ``--seed 4`` 98
     - ``gcr_tile.sv`` line 267, the reset of ``root_stage[3].valid`` lost
     - as 105
   * - ``gcr_tile`` ``--seed 3`` 3
     - ``gcr_tile_divide.sv`` line 26, ``den[17]`` stuck at 0 in the
       subtraction of step 1 of ``divide_stage[1]``
     - survivor, den stays below 2^17
   * - ``gcr_tile`` ``--seed 2`` 7
     - ``gcr_tile.sv`` line 510, ``cross_sum[34]`` (bit 18 of the crossing x)
       stuck at 0
     - survivor, changes only a negative x, which every lane clamps
   * - ``gcr_tile`` ``--seed 2`` 17
     - ``gcr_clock_gate.sv`` line 9, the clock input of the gate of
       ``root_stage[2]`` inverted
     - survivor, one cycle less tile latency in a zero-delay simulation and
       a setup failure in a layout

Mutant 91 makes the capture register of macro (0, 2) load whenever the resolve
captures a word of buffer 1 while buffer 0 waits in ``DRAIN``. Only two units
read that register. The resolve reads ``captured[0]`` in the first cycle in
which its word register advances after one of its own captures from buffer 0.
While the word register waits, ``advance`` is low and the resolve captures
nothing, so no extra load can fall between its capture and its use. The
accumulation reads the register only while buffer 0 is ``FREE`` or ``ACCUM``,
after its own capture, and the last write of a bin lands at the edge at which
the buffer becomes ``FULL``, so none of its values is still waiting when buffer
0 reaches ``DRAIN``. The extra loads therefore overwrite a value that nobody
reads again. The command's proof found no difference in the frames it reached
and stopped undecided.

Mutants 0 and 3 need a value of 2^17 (131,072) or more in the divider, and no
row that a segment crosses gives one. Setup orients and clamps every segment,
so 0 <= by <= h with h = ymax - ymin <= 65,535, and ay = h - 2 by. On a
crossed row 0 <= d < h, and disc = by^2 + ay d lies between by^2 and
(h - by)^2, so den = by + s is at most max(2 by, h), which is at most
131,070. Because den grows with by, its largest value on a crossed row comes
at by = h: 65,535 + isqrt(65,535 x 32,735) = 111,852, for q0y = -128,
q1y = q2y = 127.996 and sample row 0 of row 0. Every restoring step leaves a
remainder below den, so bit 17 of the difference that a step takes is 0
(mutant 0), and bit 17 of den is 0 (mutant 3). The two special loads change
nothing either. With den = 0 every step fits whatever the remainder holds, so
t stays 65535, and with den = 1 the remainder stays 0. A row that the segment
does not cross can give larger values, but its lanes send 0 whatever t is.

Mutant 7 clears bit 18 of the crossing x, because ``cross_x`` is
``cross_sum[35:16]``. The curve is a convex combination of its control
points, and the two truncating shifts move x down by less than two units, so
on a crossed row x lies between -32,770 and 32,767. Bit 18 is therefore set
only when x is negative, and the mutant then moves x down by 262,144 without
leaving the 20-bit range. For every lane the distance (c + 1) x 256 - x is
above 256 both before and after the change, so every lane clamps to the full
16. We emulated mutants 0, 3 and 7 in a copy of the reference model and ran
120,000 segments (about 8.7 million crossings): segments with coordinates
anywhere in the Q8.8 range, tall segments whose middle point sits at an end,
and flat starts on every sample row. Mutants 0 and 3 never changed t. Mutant
7 changed x on 4.3 million crossings and no lane. The largest den seen was
111,519. Mutant 7 was not run on the command's mutated netlist.

Mutant 16 drops the sequencer's broadcast register from ``STATUS.seg_busy``.
While the sequencer walks a segment, setup's output register still holds it,
so ``seg_busy`` is set anyway. Only the broadcast register is left in the
cycle after the segment's last job leaves setup, and only when nothing
follows in setup or the segment input, or for longer when a stall freezes
exactly that state. The mutant then reads 0 one cycle early. The ``status``
run reads ``STATUS`` throughout a lone segment of 256 jobs, and the mutant
passes it, because none of its reads falls on that cycle with an expected
value: the specification fixes no latency from ``seg_*`` to the broadcast
register, so the bench cannot tell which cycle is the last one with the
segment inside. A test would have to pin that latency. Software that polls
``seg_busy`` to see the input side drained sees the same result one cycle
earlier.

Mutant 105 lets ``divide_stage[1].valid`` follow ``divide_stage[0].valid`` at
reset edges too. The tile's reset is the top's registered core reset, which is
low for at least four edges, and the tile's registers change only at edges
where ``stall`` is low. ``stall_q`` is cleared at the first of those edges, so
the tile sees at least three enabled reset edges. After the first,
``divide_stage[0].valid`` is 0, after the second ``divide_stage[1].valid`` is
0 too, and every later stage clears itself at each of those edges. A job left
in ``divide_stage[1]`` never reaches ``upd_valid``, and the state after the
reset is the same as with the reset. Only a core reset of one or two cycles
would show the change, and the interface does not allow one, so the bench does
not apply it. The ``core_reset`` run resets the block during a stall with jobs
in the tiles, and the mutant passes it too. Bin 0x0C of ``format``
(d >= den on every sample row) was added for the divider's other path, and it
does not touch this mutant.

Mutants 93 and 98 are of the same kind. Mutant 93 lets ``dist_valid`` follow
``edge_valid`` at reset edges, and mutant 98 lets ``root_stage[3].valid``
follow ``root_stage[2].valid``. In both, the stage in front keeps its own
reset, so the argument for 105 holds unchanged: the first enabled reset edge
clears the stage in front, the second clears the mutated stage, and a legal
reset gives the tile at least three enabled edges. Mutant 94 lets
``edge_valid`` follow ``job_valid``, the sequencer's broadcast register. That
register runs on the ungated core clock and its reset wins over ``stall``, so
it is 0 from the first edge at which the registered reset is low, even when
that edge is stalled. ``stall_q`` is cleared at the same edge, so the next
edge is enabled and ``edge_valid`` takes the cleared ``job_valid`` there.

We checked these counts on a copy of the bench, kept outside the project, in
which the ``core_reset`` run's reset was cut short. A one-cycle reset, taken
while jobs were flowing and ``stall_q`` was low, failed with each of 93, 94
and 98 and passed on the design: the job that the mutant kept either raised
``JOB_COUNT`` by one or, when it was a bin's first slot, held a buffer in
``ACCUM`` until the watchdog ended the run. A two-cycle reset passed with all
three mutants, with and without a stall at its first edge. A one-cycle reset
inside the run's stall fails on the design itself, because no tile edge is
enabled during it. The ``core_reset`` run as written passes with all three.

Mutant 17 feeds the inverted core clock to the clock gate of
``root_stage[2]``. The kit's gate loads its enable latch while its clock input
is low and passes the clock while that input is high. With the input
inverted, the stage loads at the falling edge, with the same enable that the
other stages use at the next rising edge. In a zero-delay simulation the
stage therefore takes ``root_stage[1]``'s new value half a cycle after the
rising edge, and ``root_stage[3]`` takes it at the next rising edge. One
stage becomes transparent, so every update leaves the tile one enabled edge
earlier, with the same values and the same response to ``stall``. The
interface fixes the tile's latency only as a fixed number of enabled cycles,
and the top does not depend on its value. All runs of that time pass with the
mutant, with every beat one edge earlier (the last beat of ``hazard`` at edge
4,162 instead of 4,163). A test could catch it only by pinning a latency that
the specification leaves open. In a layout the same change would fail timing:
``root_stage[1]`` to ``root_stage[2]`` is the tile's critical path, with
+0.267 ns of setup slack at slow in release 1.5's sign-off, and capture at the
falling edge takes half of the 7.5 ns period from it (an estimate; no timing
run was made with the change).

The command's proof, from a start of zeros with the tile's clock gates as
enables, found an output that differs for 93, 94, 98 and 105 (asserted in
frame 20; the proof's inputs are not held to the interface's reset length)
and for 17 (a combinational check of the gate's clock pin). For
0, 3, 7, 16 and 91 it found no difference in the frames it reached and stopped
undecided. Each proof's log is ``mutants/proofs/proofN.log`` in the draw's
folder, N being the mutant's number in that draw.

A caught mutant is a run of the bench that failed, and the command's
``mutants/mutants.csv`` names that run.

Time-outs on a broken design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two new time-outs, on ``seg_ready`` and on ``STATUS``, never fire on the
RTL. We saw each of them fail once on a copy of the RTL, kept outside the
project, in which ``seg_ready`` was held low or ``STATUS.stall`` read 0. With ``seg_ready``
held low the run stopped at cycle 76 with ``seg_ready not high within 64 cycles
after the first core reset``, and with ``STATUS.stall`` at 0 it stopped at
cycle 7,486 with ``STATUS reads 0x0000001c, not 0x0000001e under mask
0x0000001e within 4000 cycles before the core reset``. Both runs ended with
``BENCH FAIL``.

Netlist runs
~~~~~~~~~~~~

``signoff run signoff/gcr.toml --only gatesim -j 4`` and the same for
``signoff/gcr_tile.toml`` passed 18 of 18 items each, on the synthesized and
final netlists then in the build area, at release 1.4 (nine runs). Each
netlist ran the nine runs from three random starts and from all ones. Release 1.5's
sign-off (``top-release-15-r1``) ran the ten runs of that time, ``unmapped``
included, on the ECO's netlists. The first build of main's RTL (run
``top-main-15-r1``, commit ``5e699ee``) ran all eleven runs of the top's
bench, ``status`` and bin 0x0D of ``format`` included, on its synthesized and
final netlists, and passed 22 of 22 items. The ``core_reset`` run reached the same state
on every netlist and start as on the RTL, with ``STATUS`` = 0x1E and the reset
from edge 4,776 to 4,800.

Not run here: the four-state simulation.

Register responses
------------------

The checks of the register responses came with release 1.5, whose ECO added
SLVERR. At that release (commit ``d2d1dab``) they were a patch to a copy of
the bench, and they are now part of ``tb/gcr_tb.sv``. They were written from
the interface document (Register map, Write and read channels, When requests
meet) and the review of the ECO plan (*Design review*, *Review of ECO 1*).
Every run expects OKAY for word addresses 0 to 6 and SLVERR for 7 to 63, zero
data from an unmapped read, and ``ID`` = 0x47435202. In every sampled cycle
outside a fabric reset, ``s_axil_bresp`` must be OKAY while ``s_axil_bvalid``
is low, and ``s_axil_rresp`` while ``s_axil_rvalid`` is low. Once an address
has been taken, the bench drives its inverse on ``s_axil_awaddr`` or
``s_axil_araddr``, so that a response decoded from the port instead of the
held address shows.

The new run ``unmapped`` (``+test=unmapped +seed=7``, about 3,500 cycles)
covers:

- reads and writes of 0x1C, 0x1F, 0x20, 0x3C, 0x40, 0x5D, 0x7C, 0x80, 0xB6,
  0xFC and 0xFF (word addresses 7, 8, 15, 16, 31, 32 and 63 among them), each
  write with the address before, after and with the data, and with
  ``s_axil_bready`` or ``s_axil_rready`` held off for up to four cycles. Each
  unmapped access is followed by a mapped one, so that a stale response shows;
- every mapped word, also with address bits 1:0 set (0x1B reads ``ID``), and
  writes to ``STATUS``, 0x1B and ``ID``, which answer OKAY and change nothing;
- unmapped writes of all ones and of zeros to words whose low bits match a
  register, followed by reads of ``CTRL``, ``STATUS``, the four counters and
  ``ID``;
- a ``CTRL`` or ``SEG_COUNT`` write with an unmapped read at one fabric edge,
  an unmapped write with a ``CTRL``, ``SEG_COUNT`` or ``ID`` read, and the
  reverse;
- a fabric reset with an unmapped write address held and an unmapped read
  response pending, and one with an unmapped write response and an ``ID`` read
  pending, each followed by requests in the first cycle after the reset.

At release 1.5, ``make eco1-bench`` passed all ten runs of that time on the
patched RTL (4.0 s of simulation together). Each fault below was built in a
copy of the patched RTL outside the project and run through all ten runs; the
bench failed on every one. These faults were not run again against the
current bench.

.. list-table::
   :header-rows: 1

   * - Fault in the RTL
     - Runs that failed
     - First error in ``unmapped``
   * - ``rresp`` never SLVERR
     - axi, unmapped
     - read of 0x1c answered OKAY, expected SLVERR
   * - decode ``>= 6`` on both sides
     - all ten
     - read of 0x18 answered SLVERR, expected OKAY
   * - ``ID`` left at 0x47435201
     - all ten
     - ID reads 0x47435201, expected 0x47435202
   * - ``bresp`` not gated with ``bvalid``
     - axi, unmapped
     - bresp SLVERR while bvalid is low, expected OKAY
   * - ``rresp`` not gated with ``rvalid``
     - axi, unmapped
     - rresp SLVERR while rvalid is low, expected OKAY
   * - ``bresp`` decoded from the ``s_axil_awaddr`` port
     - heavy_light, core_reset, fabric_reset, axi, unmapped
     - write to 0x04 answered SLVERR, expected OKAY
   * - ``rresp`` decoded from the ``s_axil_araddr`` port
     - all ten
     - read of 0x18 answered SLVERR, expected OKAY
   * - write decode without word address bit 5
     - axi, unmapped
     - write to 0x80 answered OKAY, expected SLVERR
   * - read decode ``> 7``
     - axi, unmapped
     - read of 0x1c answered OKAY, expected SLVERR
   * - ``aw_word`` not loaded when address and data come together (F2)
     - heavy_light, axi, unmapped
     - write to 0x1c answered OKAY, expected SLVERR
   * - fabric reset leaves ``aw_held`` set
     - fabric_reset, unmapped
     - ready outputs not high after the reset
   * - fabric reset leaves ``bvalid_q`` set
     - unmapped
     - ready outputs not high after the reset
   * - release 1.4's RTL
     - all ten
     - ID reads 0x47435201

Coverage, gate-level runs and power of the ECO are in its record. The mutant
draws of this RTL are under *Coverage and mutants*.
