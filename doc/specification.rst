Glyph coverage rasterizer specification
=======================================

The glyph coverage rasterizer (``gcr``) turns quadratic path segments, already
sorted into 32x32-pixel bins by the path binner, into 8-bit pixel coverage and
4-bit sample masks for the blend unit. It is one partition of the cluster GPU and
is hardened in IHP SG13G2 at 133.33 MHz (7.5 ns). The partition holds four
identical coverage tiles (``gcr_tile``, hardened once and placed four times as
``u_tile0`` to ``u_tile3``), the top's own logic, and eight two-port 256x32 SRAM
macros (``RM_IHPSG13_2P_256x32_c2_bm_bist``).

Ports, registers and the outcome of requests that meet are specified in the
interface document. The reference model in ``model/`` implements every rule of
this document bit for bit, and the RTL matches it.

Data flow
---------

A segment enters on the north edge through a skid buffer. Segment setup computes
the coefficients that every sample row shares, once per segment. The job
sequencer then issues one job per cycle, where a job is one pixel row and one
4-pixel span of the bin, and broadcasts it to the four tiles. Tile k owns sample
row k, at y + (2k+1)/8 of every pixel row. It solves where the quadratic crosses
its row and turns the distance from the crossing to the right edge of each of
its four pixels into a winding contribution. The accumulation unit adds the 16
contributions of a job into one 128-bit word of the bin buffer. Once the bin's
last job has been written, the resolve unit drains the 256 words of that buffer
into 256 coverage beats on the south edge, while the next bin accumulates in the
other buffer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Job
   * - Segment input
     - ``gcr_seg_in``
     - top
     - skid buffer on ``seg_*``, outside the stall group
   * - Segment setup
     - ``gcr_setup``
     - top
     - orientation, shared coefficients, row range, span group g
   * - Job sequencer
     - ``gcr_sequencer``
     - top
     - walks rows, and spans g to 7 in each row, marks the first and last
       slot of a bin, keeps two slots a bin, toggles the buffer
   * - Coverage tile
     - ``gcr_tile``
     - tile
     - crossing solver for its sample row and ``LANES`` contribution lanes
   * - Accumulation
     - ``gcr_accum``
     - top
     - four slices: read, saturating add, forward, write, and the written-word
       flags
   * - Bin buffer
     - ``gcr_bin_buffer``, ``gcr_sram_2p_256x32``
     - top
     - the eight macros, port ownership, buffer states and ``stall_q``
   * - Resolve
     - ``gcr_resolve``
     - top
     - drains a finished bin into coverage and mask beats, output skid buffer
   * - Register file
     - ``gcr_regs``
     - top, fabric clock
     - AXI4-Lite slave, enable, counters, status
   * - Clocks
     - ``gcr_clocks``, ``gcr_clock_gate``
     - top, both levels
     - core reset register, fabric clock, the clock gate wrapper
   * - Pass-through
     - ``gcr_passthru``
     - top
     - the frame-buffer read-return bus, two register stages

Number formats
--------------

Coordinates are signed 16-bit values with 8 fraction bits (Q8.8), relative to
the bin's top left corner, with y growing downwards. A pixel (column c, row r)
covers c <= x < c+1 and r <= y < r+1. Sample row k of pixel row r lies at
ys = r + (2k+1)/8, which is ``r*256 + 32*(2k+1)`` in Q8.8 units.

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - ``seg_data[111:0]``
     - p0x, p0y, p1x, p1y, p2x, p2y in 16-bit fields from bit 0 up, each signed
       Q8.8; bit 96 last-in-bin; bits 104:97 bin tag; bits 111:105 reserved,
       sent as zero and ignored
   * - sample row crossing
     - a row at ys is crossed when ymin <= ys < ymax (half-open)
   * - contribution
     - direction x clamp(pixel right edge - crossing x, 0, 1), rounded half up
       to 1/16, signed 6 bits in 1/16 units (-16 to 16)
   * - winding
     - 8-bit signed with 4 fraction bits (-8 to 7.9375), saturating
   * - coverage
     - min(abs(w), 1) averaged over the four rows, rounded half up to 8-bit unorm
   * - mask
     - bit k set where row k's min(abs(w), 1) >= 1/2
   * - ``cov_data[63:0]``
     - pixel p in bits 12p+11:12p as {mask[3:0], coverage[7:0]}, mask bit k for
       sample row k; bits 63:48 {bin tag[7:0], row[4:0], span[2:0]}

Truncation is an arithmetic shift right of the two's complement value, so it
rounds towards minus infinity. ``>>>`` below is that shift and every other
operation is exact in the stated width.

Direction and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~

The binner guarantees that each segment is monotonic in y. Setup orients it so
that y grows from the first point to the last. When p2y < p0y the points are
taken in reverse order (q0 = p2, q1 = p1, q2 = p0) and the direction is -1,
otherwise q = p and the direction is +1. A segment with p0y = p2y is horizontal,
crosses no sample row and issues no job.

A segment whose middle point lies outside the y range of its ends is not
monotonic. Setup clamps q1y into [q0y, q2y], so such input gives a defined
result and never a wrong memory access.

A path that crosses a row to the left of the bin arrives as a vertical line on
the bin's left edge, with p0x = p1x = p2x = 0, p1y halfway between p0y and p2y,
and the direction of the original crossing. Its crossing is x = 0, so every
pixel of those rows receives the full contribution.

Setup arithmetic
~~~~~~~~~~~~~~~~

Setup computes, for the oriented points q0, q1 (with q1y clamped), q2:

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
     - Width
   * - ``ymin``, ``ymax``
     - q0y, q2y
     - signed 16
   * - ``by``
     - q1y - q0y
     - unsigned 16
   * - ``ay``
     - q0y - 2 q1y + q2y
     - signed 18
   * - ``bb``
     - by x by
     - unsigned 32
   * - ``p0x``
     - q0x
     - signed 16
   * - ``bx``
     - q1x - q0x
     - signed 17
   * - ``ax``
     - q0x - 2 q1x + q2x
     - signed 18
   * - ``neg``
     - 1 where the direction is -1
     - 1

The rows walked are r_lo to r_hi, with r_lo = max(0, (ymin + 31) >>> 8) and
r_hi = min(31, ((ymax + 223) >>> 8) - 1), where both sums are taken at 17 bits so
that ymax = 32767 still walks rows 0 to 31. The segment has no rows when it is
horizontal or when r_lo > r_hi. A walked row can still cross none of its four
sample rows (ymin = 0.39 and ymax = 0.47 walk row 0), and its jobs then add zero.

The span group is g = clamp(min(q0x, q1x, q2x) >>> 10, 0, 7), the 4-pixel span
that holds the leftmost control point. Every pixel to the right of a crossing
receives the full contribution, so spans g to 7 of every walked row are issued.

Crossing solver
~~~~~~~~~~~~~~~

The oriented curve is y(t) = ymin + 2 by t + ay t^2 for t in [0, 1]. Tile k, for
a job in pixel row r, computes:

1. ys = r*256 + 32*(2k+1) and crossed = (ymin <= ys) and (ys < ymax).
2. d = ys - ymin, unsigned 16 bits. When the row is crossed, 0 <= d < 65536.
3. disc = bb + ay x d, unsigned 33 bits. For a crossed row of a monotonic curve
   disc is never negative, since disc >= (by + ay)^2 when ay < 0.
4. s = floor(sqrt(disc)), unsigned 17 bits.
5. den = by + s, unsigned 18 bits.
6. t, unsigned 16 bits in units of 2^-16: t = 0 when den = 0, t = 65535 when
   d >= den, and t = floor(d x 65536 / den) otherwise.
7. u = (ax x t) >>> 16, signed 18 bits.
8. v = 2 bx + u, signed 19 bits.
9. w = (v x t) >>> 16, signed 19 bits.
10. x = p0x + w, signed 20 bits in Q8.8.

The root t = d / (by + sqrt(by^2 + ay d)) is the form of the quadratic formula
that has no cancellation when the curve is nearly a line (ay close to zero). The
denominator is zero only when by = 0 and d = 0, which is a curve that starts
flat exactly on a sample row. Its crossing is the start point, so t = 0. For
example, p0 = (4, 1/8), p1 = (8, 1/8) and p2 = (12, 4 1/8) cross row 0 of tile 0
at x = 4, and pixels 4 to 7 of that row get 16/16 each, pixel 3 gets 0.

Contribution lanes
~~~~~~~~~~~~~~~~~~

Lane p (0 to ``LANES``-1) of a job in span s serves pixel column c = 4s + p. It
computes e = (c+1)*256, c' = clamp(e - x, 0, 256), q = (c' + 8) >> 4 (0 to 16)
and the contribution q, negated when ``neg`` is set. A job whose row is not
crossed by the tile, and an empty job, contributes 0 in every lane.

Accumulation and resolve arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample's new winding is the old winding plus the contribution, saturated to
[-128, 127] (in 1/16 units). A word whose written-word flag is clear counts as
zero.

The resolve computes, for each pixel, m_k = min(abs(w_k), 16) for its four
sample rows (abs(-128) = 128), sum = m_0 + m_1 + m_2 + m_3 (0 to 64),
coverage = (sum x 255 + 32) >> 6 and mask bit k = (m_k >= 8).

Bins, jobs and slots
--------------------

A bin is the run of segments up to and including one with the last-in-bin flag.
Its tag is the tag field of that last segment. Every bin produces exactly 256
output beats, one per word address (row x 8 + span), in address order, including
a bin whose segments cover nothing.

A segment with rows r_lo to r_hi from span group g issues h x (8 - g) jobs, with
h = r_hi - r_lo + 1, in row order and span order within a row. A segment with no
rows issues no job, unless it carries the last-in-bin flag, in which case it
issues one empty job that carries the marker.

The sequencer's output is a slot per cycle, which holds a job, an empty job or
nothing (a bubble). The first slot of a bin is marked ``first``, and the last
``last``. Every bin takes at least two consecutive slots: when a bin's first
slot would also be its last, the sequencer clears ``last`` on it and adds an
empty slot that carries ``last``. Bins alternate between buffer 0 and buffer 1,
starting with buffer 0 after a core reset, and the buffer travels with every
slot.

Throughput
----------

One job a cycle is 16 samples a cycle. Setup and sequencer accept one segment a
cycle, so a segment of h rows from group g costs max(1, h x (8 - g)) cycles.
When bins follow each other at full rate, a bin takes max(C, 262) cycles in
steady state, where C is the sum of its segments' costs. The next bin but one
waits for the resolve to release its buffer, and its stall also holds the last
slots of the bin in between, which leaves 6 idle cycles between two drains.

For example, six segments of 5 rows from g = 4 give J = 120 and a rate of
120 / 262 = 0.46 span updates per cycle, while a glyph stroke of eight segments
of 8 rows from g = 2 gives J = 384 and a rate of 1.0. The sustained workload is
therefore text and gauge content of the cluster panel, whose bins mostly carry
262 jobs or more. Its run prints ``FIGURE span_rate``, the span updates (non-empty
jobs) divided by the core cycles from the first segment transfer to the first
beat of the workload's last bin, and the run fails below 0.9. Its record gives
the histogram of jobs per bin.

Bin buffer
----------

The word address is row x 8 + span. Macro (b, k) holds sample row k of buffer b,
with pixel p of the span in bits 8p+7:8p. Tile k only ever updates macros (0, k)
and (1, k), so accumulation splits into four independent slices, each beside its
own two macros. Port A of every macro only writes and port B only reads.
``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs to 0 inside the
wrapper ``gcr_sram_2p_256x32``.

Each buffer is in one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Owner of port B
     - Leaves when
   * - ``FREE``
     - holds nothing that is still needed
     - accumulation
     - a slot marked ``first`` reads it (``ACCUM``)
   * - ``ACCUM``
     - a bin is accumulating
     - accumulation
     - the slot marked ``last`` writes (``FULL``)
   * - ``FULL``
     - complete, waiting for the resolve
     - accumulation (idle)
     - the resolve starts it (``DRAIN``)
   * - ``DRAIN``
     - the resolve is reading it
     - resolve
     - word 255, with its flag applied, is in a register of the resolve (``FREE``)

Each macro's port B address, read enable and ``DOUT`` capture register follow
the owner of its buffer, with the accumulation's enable or the resolve's, so a
stall never freezes the resolve. A buffer is released only when its last word
has left the ``DOUT`` capture register for a register that only the resolve
controls, because the next bin's first read replaces ``B_DOUT``. The resolve
drains ``FULL`` buffers in bin order.

Each buffer has 256 written-word flags in flops. They are all cleared in the
cycle in which a slot marked ``first`` reads that buffer, and a flag is set when
its word is written. A word whose flag is clear reads as zero, both for the
accumulation and for the resolve, so the macros are never cleared.

Accumulation
------------

At the slow corner the macro's clock to ``DOUT`` is 5.15 to 5.57 ns, so
``DOUT`` goes straight into a register beside the pins. A slice works in three
steps. At edge R the address and ``B_REN`` are registered into the macro. At
R+1 the ``DOUT`` of both of the slice's macros is registered, and the active one
is selected after the flop. During the next cycle the slice applies the flag,
forwards, adds and saturates, and at R+2 it writes ``DIN`` through port A.

A job that reads one cycle later reads the word before that write lands, and one
that reads two cycles later reads it at the edge of the write, where the
two-port macro gives no defined result. Each slice therefore keeps two forward
slots, which shift on every enabled cycle, empty slots included. Each slot holds
a valid bit, the buffer, the word address and the sum. The newest slot whose
buffer and address both match wins over the flag and ``DOUT``. The slots are
cleared only by a core reset. The buffer bit keeps adjacent bins apart, and the
two-slot minimum per bin shifts bin n's sums out before bin n+2 can read.

Empty slots and bubbles read and write nothing, but they take their cycle at the
entry and shift the forward slots.

Stall
-----

The main pipeline, from segment setup to the accumulation's entry and slices,
stops as a whole. One register, ``stall_q`` in the bin buffer controller at the
middle of the datapath channel, drives every clock gate enable of that pipeline,
in all four tiles (tile input ``stall``) and in the top, at the next edge.

``stall_q`` is set when the slot about to enter accumulation is marked
``first`` and its buffer is not ``FREE``. The condition is computed one stage
early on the tiles' update outputs, because the register adds a cycle. While
``stall_q`` is set it is computed on the slot held at the entry, so a bubble
behind that slot cannot drop the stall early. While stalled, no read or write is
issued to the accumulating buffer and every slice keeps its registers, so its
``DOUT`` capture register still holds the last word read.

Because everything stops together, the last write of a bin could wait behind a
stall that waits for that very bin. The two-slot minimum prevents this: the last
slot of bin n reads at edge R, bin n+1 takes R+1 and R+2, and the first slot of
bin n+2 reads at R+3 at the earliest, after bin n's last write at R+2.

The segment input is outside the stall group. Its skid buffer sees ``stall_q``
and the setup's ready as its downstream ready, takes the one segment in flight,
and drops ``seg_ready`` a cycle later. The resolve has its own enable from
``cov_ready``, through a registered skid buffer, so ``cov_ready`` drives no long
path.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 7.5 ns
     - 40 ns
   * - ``fabric_clk``
     - output of a clock gate in ``gcr_clocks``, enabled by the registered
       ``fabric_phase`` every second ``clk`` cycle
     - 15 ns
     - gate held open by ``scan_en``, 40 ns

Setup uncertainty is 3% of each period (0.225, 0.45 and 1.2 ns), hold
uncertainty 0.05 ns, and derates 5% early and late. Setup is met at
``slow_1p08V_125C`` and hold at both ``slow_1p08V_125C`` and
``fast_1p32V_m40C``. The kit's only fast view of the SRAM is
``fast_1p32V_m55C``, and it is paired with the cells' ``fast_1p32V_m40C`` view in
the flow and at sign-off. The typical corner serves power and IR drop.

Fabric clock phase
~~~~~~~~~~~~~~~~~~

The AXI4-Lite master lives on the GPU's fabric clock, which is the core clock
divided by two. The GPU's clock controller sends its phase as ``fabric_phase``,
a core-clock input that is 1 in each core cycle that begins at a rising edge of
the fabric clock (it equals the fabric clock's level). The top registers it
(``phase_q``) and gates ``clk`` with it. When the fabric clock rises at core
edges 0, 2 and 4, ``fabric_phase`` is 1 from edge 0 to edge 1, ``phase_q`` is 1
from edge 1 to edge 2, the gate's latch passes it while ``clk`` is low, and
``fabric_clk`` rises at edge 2, in step with the master. The same holds for every
later edge, so our fabric edges coincide with the GPU's.

``phase_q`` has no reset. The divided clock therefore keeps the GPU's phase
through either of our resets and needs no divider state of its own.

Resets
~~~~~~

``rst_n`` resets the core domain and ``s_axil_aresetn`` the fabric domain. Both
are synchronous and active low, and each must be held low for at least four
cycles of its own clock.

``rst_n`` is registered once in ``gcr_clocks``, and the registered reset drives
the core domain of the top and the tiles' ``rst_n``. A core reset alone clears
the pipeline valid bits, ``stall_q``, the buffer states, the forward slots, the
written-word flags, the resolve and the core counters, and holds ``seg_ready``
and ``cov_valid`` low from the first edge at which ``rst_n`` is sampled low
until the second edge at which it is sampled high. Both outputs are a register
ANDed with the registered reset, so a transfer is never offered to logic that is
in reset. Segments and beats in flight are lost, the next
segment starts a new bin in buffer 0, and a bin cut short by the reset produces
no further beats. The fabric domain keeps running, and reads of the core
counters return zero once the reset has acted.

``s_axil_aresetn`` is registered on ``fabric_clk``. A fabric reset alone returns
the register file to its reset values (enable set) and holds ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid``
low from the first fabric edge at which ``s_axil_aresetn`` is sampled low until
the first fabric edge at which it is sampled high, and a transaction in progress
is dropped. Each of these outputs is ANDed with the registered fabric reset. The core domain keeps running and
its counters keep counting.

The pass-through stages have no reset and carry the bus through either reset,
because the display path must not see ours.

Register responses
~~~~~~~~~~~~~~~~~~

The register map and the AXI4-Lite rules are in the interface document
(Register map, Write and read channels, When requests meet). From release 1.5
an access to an unmapped word address (7 to 63, byte addresses 0x1C to 0xFF)
completes with SLVERR (``2'b10``). A read of one returns zero data, and a
write to one changes no register. Every access to a mapped register completes
with OKAY, writes to ``STATUS`` and ``ID`` included, which change nothing.
``ID`` reads 0x47435202. Releases up to 1.4 answer every access with OKAY and
read ``ID`` as 0x47435201. In both, the handshakes and the fabric edge of each
response are the same.

Both response outputs read OKAY while their valid output is low. A fabric
reset drops an access in progress without a response, an unmapped one
included, and the first access after the reset gets the response of its own
address. An unmapped write at the same fabric edge as a read leaves the read's
value as it would be without the write. Release 1.5 is made as an ECO of
release 1.4's routed top (ECO 1: SLVERR and ID revision 0x02).

Modes and scan
~~~~~~~~~~~~~~

There are two modes, ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
``clk`` at 25 MHz). Scan is full at both levels. Every clock gate is
``sg13g2_slgcp_1`` behind ``gcr_clock_gate``, with ``SCE`` on ``scan_en``, so
every gate is open in shift mode.

The tile has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top has
twenty: chains 4k to 4k+3 are tile k's, unchanged; chains 16 to 18 hold the top's
core-domain registers and chain 19 its fabric-domain registers. In the RTL the
chains are unstitched and the scan outputs are tied low; the flow replaces the
flops by scan flops and stitches the chains by location.

Levels
------

The levels are ``gcr_tile`` and ``gcr``. The tile's ports are listed in the
interface document. ``row_index[1:0]`` is a port, tied per instance, because a
parameter override would make four different blocks. Every job input is
registered at the tile's edge except ``stall``, which goes straight to the clock
gate enables, and every update output comes straight from a register.

The tile's boundary budgets are an input delay of 3.5 ns on ``job_*``, 3.0 ns on
``stall`` and an output delay of 5.0 ns on ``upd_*``. The tile's latency from
``job_*`` to ``upd_*`` is a fixed number of enabled cycles, and the top does not
depend on its value.

Size
----

The plan sized the block at 17,000 cells per tile and 15,000 for the top's own
logic, 83,000 in all. ``LANES`` is 4, so a job updates 16 samples and one job a
cycle is the throughput. The lanes are a small part of the tile, because the
crossing solver is shared by all of them. A quick synthesis of the tile (Yosys
with its default ABC script) gave 11,378 cells at 2 lanes, 11,414 at 3 and
11,511 at 4, so 4 also comes nearest the plan.

The first synthesis through the flow gives 14,995 cells per tile and 13,736
for the top's own logic, 73,716 in all, which is 11% below the plan. Every
unit is built at its planned width and depth, so the planned size is
corrected to these figures. The plan's numbers were estimates made before the
RTL existed. Placed cell counts are higher, because tie cells are added and the
clock tree and timing repair add buffers. The 2,359 flops without a reset in a
tile have their reset pins tied, and they share 390 tie cells, up to 8 pins a
tie cell. The placed counts are in the README with the run that made them.

Known redundant logic
~~~~~~~~~~~~~~~~~~~~~

The tile's divider input stage in ``gcr_tile`` has a branch for d >= den, which
loads a zero denominator so that every restoring step fits and t = 65535. This
branch never changes a result. The lanes ignore t on a row that the segment
does not cross. On a crossed row the exact root t = d / (by + sqrt(disc)) lies
below 1, so by + sqrt(disc) is above d. Because den is that value rounded down
and d is an integer, den is still at least d. The branch is therefore taken
only at d = den, and there the restoring steps of d / den fit at every step on
their own and give 65535 as well. The RTL is frozen and the tile is not rebuilt for
this, so the branch and its comparator stay in the netlist.

Floorplan
---------

::

    north: seg_*, s_axil_*, fabric_phase, clk, rst_n, scan_*
    +----------------------------------------------------------------+
    | north band 150: seg in, setup, sequencer, broadcast, regs, clk |
    | +------------+ +------------+ +------------+ +------------+    |
    | |   tile 0   | |   tile 1   | |   tile 2   | |   tile 3   |    |
    | |  711x776   |25|            |25|           |25|           |    |
    | +------------+ +------------+ +------------+ +------------+    |
   W| spine 80: pass-through stages at 1/3 and 2/3, stall buffers    |E
    | [ A0 R0    ]36[ A1        ]36[ A2        ]36[ A3        ]      |
    | channel 150: four accumulation slices, flags, stall, resolve   |
    | [ B0 MX    ]  [ B1        ]  [ B2        ]  [ B3        ]      |
    | south band 40: output register                                 |
    +----------------------------------------------------------------+
    south: cov_*

The width is set by four macros side by side (4 x 702.83 = 2,811 um) with three
36 um gaps, in a core 20 um inside the die, so the die is about 2,960 x 1,480 um.
A tile of 17,000 cells is about 320,000 um2 of cells after scan and repair, so
at 58% it is about 711 x 776 um, and tile k sits over macro column k. The upper
macro row is R0 and the lower row MX, so all eight pin edges face the channel,
where each slice sits beside its two macros. The tiles' update buses reach the
channel through the macro gaps. The resolve gathers the four slices' words at the
middle of the channel and leaves through the middle gap of the lower row. The
pass-through pins sit on the west and east edges at the spine's height, in the
same order, and its two register stages sit in the spine at about a third and
two thirds of the width. Channels between tiles are 25 um. The channel was
first planned at 120 um. At that height the slices spread out of it and their
nets overflowed across the macro rows, so it is 150 um. The tile is
655.20 x 714.42 um (core 647.52 x 706.86 um), 62 um lower than planned, so the
die keeps its height of about 1,480 um (2,960.96 x 1,479.08 um as built). The
outline is recomputed from the tile's figure at RTL freeze and never grows after
that.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``077955c``. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outline is fixed from the tile's figure at 58% and the bands above, and it
never grows after this point. The table gives each level's delivered outline and
the area that it may not exceed.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
     - Area limit (mm2)
   * - ``gcr_tile``
     - 655.20
     - 714.42
     - 0.468
     - 0.496
   * - ``gcr``
     - 2,960.96
     - 1,479.08
     - 4.379
     - 4.379

Power
-----

The tile's grid uses Metal1 to Metal4, with its supply pins on Metal4. The top's
grid uses Metal5, TopMetal1 and TopMetal2, with its supply pins on TopMetal2, and
joins the tiles' Metal4 pins and the SRAMs' Metal4 pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) with Metal5 straps. Top signals route on Metal1 to
Metal5, and the tiles' on Metal1 to Metal4. The static IR drop limit of 3% per
rail is shared, 1.2% inside the tile and 1.8% in the top, because the drops add.

Timing risks
------------

.. list-table::
   :header-rows: 1

   * - Path
     - Plan
   * - macro ``DOUT`` to register
     - register beside the pins, no logic; the macro's clock about 0.5 ns ahead
       of the slice registers
   * - hold at macro inputs
     - the slow view asks 0.76 to 1.09 ns of hold on address and data, more
       than the fast view; the same clock advance covers most of it, and rows
       beside the pins are kept for delay cells
   * - forward and saturating add
     - one cycle beside the macros, operands from registers
   * - ``stall_q`` to every clock gate enable
     - buffer tree from the middle of the channel; at the tile pin by 3.0 ns
   * - broadcast
     - register in the north band, registered again at the tile's edge
   * - pass-through
     - three legs of about 1,000 um each, budgets of 3.4 ns at both ends
   * - clock tree
     - one tree from ``clk``, balanced to the tiles' clock pins with the latency
       of the tile's timing model

Flat timing across both levels, from each level's final netlist and parasitics,
is the project's own check of the stall and broadcast paths at both corners.

SRAM clock lead
~~~~~~~~~~~~~~~

The macro asks for a long hold and a negative setup on its address and data
inputs, so its clock pins are clocked ahead of the accumulation slice
registers. We call the lead L the mean rise arrival at the slice registers'
clock pins minus the mean at the 16 macro clock pins, each taken midway
between early and late, as ``check-targets`` measures it. A larger L takes
time from the paths into the macro at setup and gives it to their hold. On the
path from ``B_DOUT`` into its capture register it does the opposite.
``B_DOUT`` feeds that register through no logic, so the saturating add and the
forward select lie on the ``A_DIN`` paths, where they bound L from above.

The terms below come from OpenSTA on the flat netlist of the fourth full pass
of the top, with sign-off's extracted parasitics, the functional SDC and ideal
clocks at about the slew of the macro pins (0.08 ns slow, 0.04 ns fast). The
library figures are the macro's and the capture register's at the path's
slews. Path delays run from the launching clock pin and carry the 5% derate,
late for setup and early for hold. Each bound takes the 7.5 ns period, 0.225
ns of setup and 0.05 ns of hold uncertainty. Setup counts at the slow corner
and hold at both, as at sign-off.

.. list-table::
   :header-rows: 1

   * - Pin
     - Path
     - Check
     - Library figure (ns)
     - Path delay (ns)
     - Bound on L (ns)
   * - ``A_ADDR``
     - ``add_addr`` through two delay cells
     - slow setup
     - setup -0.514
     - 1.739
     - at most 6.050
   * - ``A_DIN``
     - ``add_buffer`` through its fanout buffers, the word and forward
       select, the add and the saturation
     - slow setup
     - setup -0.664
     - 6.090
     - at most 1.849
   * - ``A_WEN``, ``A_MEN``
     - ``stall_q`` through its buffer tree and the write enable
     - slow setup
     - setup 0.491
     - 4.529
     - at most 2.255
   * - ``B_ADDR``
     - buffer state through the select between the slice's and the
       resolve's address
     - slow setup
     - setup -0.583
     - 6.204
     - at most 1.654
   * - ``B_REN``, ``B_MEN``
     - ``stall_q`` through the read enable
     - slow setup
     - setup 0.593
     - 4.782
     - at most 1.900
   * - ``A_DIN``
     - ``add_contrib`` through two gates of the add
     - slow hold
     - hold 0.764
     - 0.789
     - at least 0.025
   * - ``A_DIN``
     - the same
     - fast hold
     - hold 0.311
     - 0.315
     - at least 0.046
   * - ``B_DOUT``
     - capture register, through two repair buffers
     - slow setup
     - clock to ``B_DOUT`` 5.313, register setup 0.341
     - 6.087
     - at least -0.847
   * - ``B_DOUT``
     - capture register, direct
     - fast hold
     - clock to ``B_DOUT`` 1.886, register hold -0.091
     - 1.793
     - at most 1.834

The other inputs need less lead for their hold. At the fast corner ``A_ADDR``
needs 0.042 ns, ``B_ADDR`` -0.005 ns and the enables -0.037 ns or less. The
hold of ``B_DOUT`` at the slow corner allows up to 5.093 ns. The shortest
paths into 66 of the 416 macro inputs carry delay cells from hold repair, all
of them addresses (52 ``A_ADDR``, 14 ``B_ADDR``), and the figures include
them. Without those cells the addresses would need a lead of 0.49 ns at slow
and 0.24 ns at fast. The paths alone therefore allow 0.025 to 1.654 ns at slow
and 0.046 to 1.834 ns at fast.

The tree narrows each bound by two terms. The macros' branch leaves the clock
port on its own, so the two branches share no buffer and the 5% derate acts on
both whole latencies. With the fourth pass's latencies this is 0.05 x (2.738 +
1.857) = 0.230 ns at slow and 0.05 x (1.205 + 0.822) = 0.101 ns at fast. The
registers at the ends of a path also sit off the slice mean, and we allow 0.15
ns for that, which is the flow's leaf tolerance. The windows below are rounded
inwards to 10 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Bounds from the paths (ns)
     - Tree margin (ns)
     - Window (ns)
     - Fourth pass (ns)
   * - slow
     - 0.025 to 1.654
     - 0.380
     - 0.41 to 1.27
     - 0.880
   * - fast
     - 0.046 to 1.834
     - 0.251
     - 0.30 to 1.58
     - 0.383

The measured leads of the fourth pass lie inside the windows. As a check of
the margin, the same netlist timed with propagated clocks, with its real
spread and derates, allows 0.350 to 1.326 ns at slow (``A_DIN`` hold and
``B_ADDR`` setup) and 0.186 to 1.685 ns at fast, which contain the windows.
The lead shrinks with the tree's delays at the fast corner, to 0.44 of the
slow lead on the fourth pass. The fast lower bound is therefore the one that
binds a tree built at the slow corner, because a slow lead under about 0.69 ns
leaves less than 0.30 ns at fast. ``check-targets`` holds the lead of each
corner to its own window.

Clock root and arrival
~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the registers' mean clock arrival, which chip
integration must take out of the chip's tree, so it is kept at 2.5 ns or less
at the slow corner. ``clk`` enters at the middle of the north edge
(x = 1,480 um) over the channel between tiles 1 and 2, and a root buffer
stands below the pin. The mean follows from two paths out of that root.

The tiles must see the clock earlier than the top's registers by their own
latency, 1.310 ns at slow in the tile's view. Their clock pins sit at the
middle of each tile's north edge, in the north band, up to 1,050 um east or
west of the root. The tile branch is the root, a trunk buffer beside it and
one buffer at each tile pin, with about 2.1 mm of wire from the trunk to the
four pins. At about 0.15 ns a buffer stage at slow, plus the trunk's wire and
the pin's own buffer, a tile pin gets the clock at about 0.85 ns, so the
register mean M is about 0.85 + 1.31 = 2.16 ns. The tile branch sets M, and
it meets 2.5 ns as long as the branch takes at most 1.19 ns.

The register tree must reach every register by M at the latest. The farthest
group lies at the ends of the channel, about 1,340 um across and 1,230 um down
from the root, 2,570 um in all. Its path is the root, a band root buffer 1.2
mm down at the channel's centre, the tree from there with a buffer at least
every 300 um (about five stages to the channel's ends and the fanout levels
among them), a leaf buffer, a clock gate copy and the gate's leaf buffer:
about ten stages, 1.5 to 1.8 ns at slow. That is below M, so the tree stage
delays the registers at the band roots until they meet the tiles, and no
stage has to hurry a register. Without the gates' copies, a gate's subtree
across the die took up to five more levels, and on release 1.3 M was
3.43 ns.

On the trial of this plan (``top-trial-14a``, routed, on the slow corner's
extraction), M was 2.206 ns, the registers spread from 2.034 to 2.618 ns,
and the tiles' pins got the clock at 0.955 to 1.033 ns. At sign-off of
release 1.4 (run ``top-release-14-r3``) M is 2.156 ns at slow, the derived
2.16 ns, with the top's registers from 1.941 to 2.404 ns and the tiles'
registers' mean 0.010 ns before M.
