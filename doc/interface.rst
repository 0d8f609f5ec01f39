Glyph coverage rasterizer interface
===================================

This document gives what is seen at the ports of ``gcr`` and ``gcr_tile`` and
in the register file, fully enough to verify the block from outside. Number
formats, bins and the throughput model are in the specification.

Top ports
---------

All ports are timed against the mean clock arrival at the registers, with hold
budgets of 0 ns. Single-bit valid/ready pairs follow the usual rule: a transfer
happens at a rising edge of the clock where both are high, valid never waits
for ready, and data and valid hold until the transfer. ``seg_valid`` and
``seg_data`` are free while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget (ns)
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - 
     - 
     - core clock, 7.5 ns (40 ns in shift mode)
   * - ``rst_n``
     - in
     - 1
     - north
     - ``clk``
     - 3.5 in
     - core reset, synchronous, active low, at least four cycles
   * - ``fabric_phase``
     - in
     - 1
     - north
     - ``clk``
     - 3.5 in
     - 1 in each core cycle that begins at a rising fabric clock edge
   * - ``seg_valid``
     - in
     - 1
     - north
     - ``clk``
     - 2.7 in
     - segment offered
   * - ``seg_data``
     - in
     - 112
     - north
     - ``clk``
     - 2.7 in
     - segment word, format in the specification
   * - ``seg_ready``
     - out
     - 1
     - north
     - ``clk``
     - 2.7 out
     - segment accepted at this edge when ``seg_valid`` is high
   * - ``cov_valid``
     - out
     - 1
     - south
     - ``clk``
     - 3.0 out
     - coverage beat offered
   * - ``cov_data``
     - out
     - 64
     - south
     - ``clk``
     - 3.0 out
     - four pixels of coverage and mask, and the position
   * - ``cov_ready``
     - in
     - 1
     - south
     - ``clk``
     - 3.0 in
     - beat taken at this edge when ``cov_valid`` is high
   * - ``s_axil_aresetn``
     - in
     - 1
     - north
     - ``fabric_clk``
     - 7.5 in
     - fabric reset, synchronous, active low, at least four fabric cycles
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[7:0]``
     - in, out, in
     - 1, 1, 8
     - north
     - ``fabric_clk``
     - 7.5
     - write address channel
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - north
     - ``fabric_clk``
     - 7.5
     - write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - north
     - ``fabric_clk``
     - 7.5
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[7:0]``
     - in, out, in
     - 1, 1, 8
     - north
     - ``fabric_clk``
     - 7.5
     - read address channel
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - north
     - ``fabric_clk``
     - 7.5
     - read data, response OKAY (0) or SLVERR (2)
   * - ``fb_in_data``, ``fb_in_side``
     - in
     - 128, 8
     - west
     - ``clk``
     - 3.4 in
     - frame-buffer read-return bus from the memory controller
   * - ``fb_out_data``, ``fb_out_side``
     - out
     - 128, 8
     - east
     - ``clk``
     - 3.4 out
     - the same bus to the display engine, two core cycles later
   * - ``scan_en``
     - in
     - 1
     - north
     - ``clk``
     - 3.5 in
     - shift mode; opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - north
     - ``clk``
     - 3.5
     - scan chains; 4k to 4k+3 are tile k's, 16 to 18 core, 19 fabric

The AXI4-Lite channels carry no ``awprot`` or ``arprot``, because the register
file gives every master the same access. The pass-through output at edge n is
the input sampled at edge n-2, whatever the state of either reset.

Pass-through pin order
~~~~~~~~~~~~~~~~~~~~~~

The memory controller's pins on our west edge and the display engine's on our
east edge are in the same order, so the bus runs straight across. From south to
north on both edges the pins are ``side[0]`` to ``side[7]`` and then
``data[0]`` to ``data[127]``, at one pin pitch, in the spine's height band.

Tile ports
----------

The tile's boundary budgets are 3.5 ns in on ``job_*``, ``rst_n`` and
``row_index``, 3.0 ns in on ``stall`` and 5.0 ns out on ``upd_*``, against
``clk``. ``scan_*`` are budgeted like the top's.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - the top's registered core reset, synchronous, active low
   * - ``row_index``
     - in
     - 2
     - north
     - the tile's sample row k, tied per instance
   * - ``stall``
     - in
     - 1
     - south
     - ``stall_q``; when high, no register of the tile changes at the next edge
   * - ``job_valid``
     - in
     - 1
     - north
     - the slot holds a job or an empty job
   * - ``job_empty``
     - in
     - 1
     - north
     - an empty job, which adds nothing and only carries its markers
   * - ``job_first``, ``job_last``
     - in
     - 1, 1
     - north
     - first and last slot of a bin
   * - ``job_buffer``
     - in
     - 1
     - north
     - bin buffer of the job
   * - ``job_tag``
     - in
     - 8
     - north
     - the bin's tag, valid on the last slot
   * - ``job_row``, ``job_span``
     - in
     - 5, 3
     - north
     - pixel row r and span s
   * - ``job_neg``
     - in
     - 1
     - north
     - direction is -1
   * - ``job_ymin``, ``job_ymax``
     - in
     - 16, 16
     - north
     - signed Q8.8
   * - ``job_by``, ``job_ay``, ``job_bb``
     - in
     - 16, 18, 32
     - north
     - by (unsigned), ay (signed), by x by (unsigned)
   * - ``job_p0x``, ``job_bx``, ``job_ax``
     - in
     - 16, 17, 18
     - north
     - signed
   * - ``upd_valid``, ``upd_empty``, ``upd_first``, ``upd_last``, ``upd_buffer``
     - out
     - 1 each
     - south
     - the job's slot fields, delayed
   * - ``upd_tag``
     - out
     - 8
     - south
     - the job's tag, delayed
   * - ``upd_addr``
     - out
     - 8
     - south
     - word address {row, span}
   * - ``upd_contrib``
     - out
     - 6 x ``LANES``
     - south
     - lane p's contribution in bits 6p+5:6p, signed 1/16 units
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - north
     - scan enable and chains

Every ``upd_*`` output of a job appears together, a fixed number of enabled
cycles after its ``job_*`` inputs were registered. Outputs other than
``upd_valid`` are don't-care while ``upd_valid`` is low. The tile's reset
acts only on enabled edges, like every other change of its registers. In the top
``stall_q`` is cleared by the same core reset, so ``upd_valid`` is low from the
second edge at which the registered reset is low until the first job arrives.

Register map
------------

The register file is a 32-bit AXI4-Lite slave on ``fabric_clk``. Addresses are
byte addresses, and bits 1:0 are ignored. ``s_axil_wstrb`` enables each byte of
a write. A counter write replaces the strobed bytes of the counter's value at its
load edge and keeps the others. The increment of that edge is lost even when no
strobe is set. Every access to an address in the table completes with OKAY
(``2'b00``). Writes to ``STATUS`` and ``ID`` complete with OKAY and change
nothing. Word addresses 7 to 63 (byte addresses 0x1C to 0xFF) are unmapped. A
read of an unmapped address returns zero data with SLVERR (``2'b10``) on
``s_axil_rresp``, and a write to one changes no register and completes with
SLVERR on ``s_axil_bresp``. The handshakes and the fabric edge at which each
response appears are the same for mapped and unmapped addresses.

Release 1.5 brought in the SLVERR response and ``ID`` 0x47435202. Release 1.4
and earlier answer every access with OKAY, unmapped ones included, and read
``ID`` as 0x47435201.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``enable``: while clear, ``seg_ready`` stays low and no new
       segment is taken; work already inside finishes. Bits 31:1 read zero.
   * - 0x04
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 ``seg_busy``: the segment input, setup or sequencer holds a
       segment; bit 1 ``stall``: ``stall_q``; bits 3:2 ``held``: buffer b is not
       ``FREE``; bit 4 ``cov_valid``. Other bits read zero. The core cycle at
       which ``seg_busy`` and ``held`` change relative to ``seg_*`` and
       ``cov_*`` is free. Both read 0 once every bin taken has been drained.
   * - 0x08
     - ``SEG_COUNT``
     - RW
     - 0
     - segments accepted on ``seg_*``
   * - 0x0C
     - ``JOB_COUNT``
     - RW
     - 0
     - span updates: non-empty jobs that enter accumulation
   * - 0x10
     - ``BIN_COUNT``
     - RW
     - 0
     - bins whose last beat has been taken on ``cov_*``
   * - 0x14
     - ``STALL_COUNT``
     - RW
     - 0
     - core cycles with ``stall_q`` set
   * - 0x18
     - ``ID``
     - RO
     - 0x47435202
     - block identifier and version (0x47435201 up to release 1.4)

The counters are 32 bits wide, count core-clock events, wrap at 2^32, and are
cleared by a core reset. A read returns the value held just before the fabric
edge that accepts it. ``SEG_COUNT`` counts a segment at the edge that takes it,
``BIN_COUNT`` a bin at the core edge after the one that takes its last beat,
``JOB_COUNT`` a job at the edge after it enters accumulation, and
``STALL_COUNT`` each edge before which ``stall_q`` was set. The fabric reset
does not clear the counters. ``CTRL``, the valid outputs and the handshake
state are cleared by the fabric reset alone.

Write and read channels
~~~~~~~~~~~~~~~~~~~~~~~

``s_axil_awready`` and ``s_axil_wready`` are high when the slave holds no
address or data of its own channel and no write response is pending. The address
and data may arrive in either order or together. A write takes effect at the
fabric edge that accepts the later of the two, and ``s_axil_bvalid`` rises at
that edge. The next write is accepted from the edge after ``s_axil_bready`` takes
the response.

``s_axil_arready`` is high when no read response is pending. A read returns the
register's value just before the fabric edge that accepts its address, and
``s_axil_rvalid`` rises at that edge. The next read is accepted from the edge
after ``s_axil_rready`` takes the data.

``s_axil_bresp`` and ``s_axil_rresp`` hold their value while their valid output
is high, until the response is taken, and read OKAY while it is low.

When requests meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write and a read of the same address take effect at one fabric edge
     - the read returns the value from before the write
   * - a write and a read of different addresses at one edge
     - each completes on its own channel at its usual edge
   * - an unmapped write and a read of any address at one edge, or a write of
       any address and an unmapped read at one edge
     - each completes on its own channel at its usual edge, the unmapped
       access with SLVERR and the other with the response of its own address.
       The unmapped write changes no register, so a read of a mapped register
       returns the value it would have without the write
   * - a write to a counter and an increment of that counter in one core cycle
     - the counter is loaded with the written value at the core edge after the
       fabric edge at which the write takes effect; an increment in that core
       cycle is lost, later increments count from the written value
   * - a read of a counter while it counts
     - the counter's value just before the fabric edge that accepts the
       address
   * - ``CTRL.enable`` cleared or set
     - ``seg_ready`` falls, or rises when the segment input has room, at the
       second core edge after the write takes effect. A segment accepted
       before a fall is processed
   * - a stall and a core reset in one cycle
     - the reset wins: ``stall_q`` is cleared and every stage is reset
   * - ``cov_ready`` low and a core reset
     - the beats held are dropped and ``cov_valid`` is low
   * - a core reset alone
     - as in the specification; the fabric domain, ``fabric_clk`` and AXI
       keep running, reads of counters return zero once the reset has acted,
       and a counter write whose core edge falls in the reset is lost
   * - a fabric reset alone
     - as in the specification; the core domain keeps running and counting,
       and a write or read in progress is dropped without a response.
       ``CTRL.enable`` returns to 1 at the second fabric edge at which
       ``s_axil_aresetn`` is sampled low, and ``seg_ready`` follows as after a
       write
   * - both resets together
     - each domain behaves as under its own reset
   * - a segment offered in the first cycle after a core reset
     - ``seg_ready`` rises at the second edge at which ``rst_n`` is sampled
       high, so the segment is taken at the third, and starts a new bin in
       buffer 0
   * - an AXI request in the first cycle after a fabric reset
     - the ready outputs rise at the first fabric edge at which
       ``s_axil_aresetn`` is sampled high, so the request is taken at the
       second; an unmapped request taken there completes with SLVERR like any
       other
   * - a fabric reset while an unmapped access is in progress (address or
       data held, or its response pending)
     - as for any access: it is dropped without a response, and the first
       access after the reset gets the response of its own address
