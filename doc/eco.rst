=====================================
ECO 1: SLVERR and ID revision 0x02
=====================================

Release 1.5 is release 1.4 with one late change to the register file, made as
an engineering change order on the routed top. An AXI4-Lite access to an
unmapped address (word addresses 7 to 63, byte addresses 0x1C to 0xFF)
completes with SLVERR, and ``ID`` reads
0x47435202. The interface document gives the rules (Register map, Write and
read channels, When requests meet). The tile, the ports, the pins and the core
domain do not change.

This document describes release 1.5 as built from commit ``d2d1dab``. The
files it names under ``eco/``, ``flow/eco1.mk``, ``signoff/gcr_eco1.toml`` and
``designs/gcr_eco1.json`` are in that commit. Later commits apply both patches
to ``rtl/`` and ``tb/`` for the next base layers, and the ECO's build has left
them, because its patches no longer apply there.

Logic change
------------

Unmapped reads already return zero, and unmapped writes already change no
register, because every register decode compares all six word-address bits.
What is new is the response code and the ``ID`` value.

.. list-table::
   :header-rows: 1

   * - Signal
     - Release 1.4
     - Release 1.5
   * - ``s_axil_bresp``
     - constant ``2'b00``
     - ``{s_axil_bvalid & (aw_word > 6), 1'b0}``
   * - ``s_axil_rresp``
     - constant ``2'b00``
     - ``{s_axil_rvalid & r_unmapped, 1'b0}``
   * - ``r_unmapped``
     - not present
     - register beside ``s_axil_rdata`` on the read data clock gate
       (``r_gclk``, enabled by ``ar_take``), loaded with
       ``s_axil_araddr[7:2] > 6``
   * - ``ID`` read value
     - 0x47435201
     - 0x47435202

The write response needs no register of its own. ``aw_word`` is loaded at
every accepted write address and holds it until the next write is accepted,
and ``s_axil_awready`` stays low while a write response is pending, so its
decode describes the write whose response is on ``s_axil_bresp`` and cannot
change before ``s_axil_bready`` takes it. The same holds for ``r_unmapped``
and ``s_axil_rdata``, which share ``r_gclk``, because ``s_axil_arready`` is low
while a read response is pending. Neither ``aw_word`` nor ``r_unmapped`` is
reset, so each response bit is ANDed with its valid output. Both responses
then read OKAY whenever no response is pending, after power-up and after a
fabric reset included.

Netlist change on the routed top
--------------------------------

The frozen design is release 1.4's final top database, as ``make`` rebuilds it
from release 1.4's files. Every object is found from a register or a port by
query, and a query that does not find exactly one object stops the stage.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells added
     - Connections
   * - read response register ``u_regs.r_unmapped$_DFF_P_``
     - ``sg13g2_sdfrbpq_1``
     - clock, scan enable and tied-off reset pin of the read data register
       nearest the ``s_axil_rresp[1]`` pin, which it follows in its scan chain
   * - read address above word 6
     - ``sg13g2_and3_1``, ``sg13g2_or4_1``
     - outputs of the ``s_axil_araddr[7:2]`` input buffers
   * - ``s_axil_rresp[1]``
     - ``sg13g2_and2_1``
     - ``r_unmapped`` and the net in front of the ``s_axil_rvalid`` output
       buffer; replaces the port's tie cell
   * - write address above word 6
     - ``sg13g2_and3_1``, ``sg13g2_or4_1``
     - outputs of the ``aw_word`` registers
   * - ``s_axil_bresp[1]``
     - ``sg13g2_and2_1``
     - the decode and the net in front of the ``s_axil_bvalid`` output buffer;
       replaces the port's tie cell
   * - read address at word 6
     - ``sg13g2_nor4_1``, ``sg13g2_nand3_1``
     - outputs of the ``s_axil_araddr[7:2]`` input buffers
   * - ``ID`` bits 0 and 1
     - ``sg13g2_and2_1``, ``sg13g2_nand2b_1``
     - between the read multiplexer and the D pins of ``s_axil_rdata[0]``
       (cleared at word 6) and ``s_axil_rdata[1]`` (set at word 6)

Each new cell goes into the run of filler cells nearest the logic it connects
to, every existing cell keeping its place. The fillers under it are removed,
and the rest of the run is filled again at the end. Hold is then repaired at
the fast corner, first with the functional constraints (margin 0.1 ns, as in
the release flow) and then, in a session of its own, with the shift
constraints (margin 0.08 ns), and the delay cells go into filler runs in the
same way. The nets that changed lose their wires, and incremental global
routing and one detailed routing run route them. Filler, extraction, GDS and
the hand-off views follow. The stage is ``eco/gcr_eco1.tcl`` (edit and route
steps) and ``eco/gcr_eco1_finish.tcl``, run by ``make eco1``.

Checks
------

* The patched testbench on the patched RTL, with a run of its own for
  unmapped accesses (``unmapped``), and the mutants check over the patched
  RTL. Its draw is random, so a fault list of the testbench's own covers the
  new lines (*Verification*, *Release 1.5 (ECO 1)*).
* Equivalence of the ECO's netlist with the patched RTL, resynthesized
  (``equiv``), and with the patched RTL itself (``rtl``).
* The frozen comparison with release 1.4's final top. Ports, pins, pin order,
  outline, placement and clock tree are kept, except for the two tie cells
  that the change removes and the new register on the read data's clock.
* Scan shift through every chain (the fabric chain grows from 81 to 82
  registers), the four-state start, flat timing and the ECO stage's run time.
* Sign-off of the ECO's top (``signoff/gcr_eco1.toml``) with release 1.4's
  limits and the ECO's own goals.

The figures are in the run record *ECO 1: SLVERR and ID 0x47435202 on
release 1.4's routed top*.
