.. ------------------------------------------------------------------
.. interface.rst: ports, operations and registers of the MVU
.. ------------------------------------------------------------------

=====================================
Uluru-MVU interface specification
=====================================

1. Overview
===========

The MVU executes decoded bundles from the scalar core on an 8x8 matrix of
complex elements. Eight lanes multiply and accumulate in parallel, and their
results are reduced across one, two or four groups of lanes. Operands come from
the register matrix, from four vector-memory banks per slice and from a
double-buffered constant memory. The AXI4 slave fills and drains the memories,
and the AXI4-Lite slave holds the configuration.

Everything visible at the ports is defined here, including the outcome of every
case in which two requests meet on one address or resource. Where this document
says that an order is free, either order is correct and a testbench must accept
both.

1.1 Data formats
----------------

A complex element is 32 bits wide. Bits 15 to 0 hold the real part I and bits
31 to 16 hold the imaginary part Q, both in two's complement. A vector is eight
elements in positions 0 to 7. In every 256-bit word (a vector-memory word across the
four slices, a constant row, an AXI4 beat) position m lies in bits
32m+31 to 32m. Lane m of the unit works on position m, and lane m lies in slice
m/2 (integer division), so slice k holds positions 2k and 2k+1, which are bits
64k+63 to 64k.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz in functional mode and 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Core-domain reset, active low, asynchronous. Synchronized on
       assertion and release (section 9.1).
   * - ``cfg_rst_n``
     - in
     - 1
     - Configuration-domain reset, active low, asynchronous. Synchronized on
       assertion and release (section 9.1).
   * - ``cfg_phase``
     - out
     - 1
     - High during the ``clk`` cycle that ends on a rising edge of ``cfg_clk``.
   * - ``test_mode``
     - in
     - 1
     - 0 in functional mode, 1 in scan shift. Holds every clock gate open.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode.
   * - ``scan_in``
     - in
     - 76
     - Scan chain inputs. Bits 11 to 0 feed the top's chains, bits 16k+27 to
       16k+12 the chains of slice k.
   * - ``scan_out``
     - out
     - 76
     - Scan chain outputs, numbered as ``scan_in``.

``cfg_clk`` is internal. It is ``clk`` divided by two, so it rises on every
second rising edge of ``clk`` and is in phase with it. The AXI4-Lite port is
timed on ``cfg_clk``, and the surrounding logic uses ``cfg_phase`` to find its
edges.

2.2 Bundle and result
---------------------

Both interfaces are valid/ready handshakes on ``clk``. A transfer takes place
on a rising edge of ``clk`` at which both valid and ready are high.
``bundle_valid`` may fall again without a transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``bundle_valid``
     - in
     - 1
     - A bundle is presented.
   * - ``bundle_ready``
     - out
     - 1
     - The intake queue can take a bundle. Registered.
   * - ``bundle_data``
     - in
     - 128
     - The bundle (section 4).
   * - ``result_valid``
     - out
     - 1
     - A scalar result is presented.
   * - ``result_ready``
     - in
     - 1
     - The scalar core takes the result.
   * - ``result_data``
     - out
     - 64
     - Scalar result. Bits 31 to 0 hold the real part and bits 63 to 32 the
       imaginary part.

2.3 AXI4 slave
--------------

The AXI4 slave runs on ``clk``. It has 16 address bits, 256 data bits and 4 ID
bits. The signals not listed (``LOCK``, ``CACHE``, ``PROT``, ``QOS``,
``REGION``, ``USER``) are not present. ``AWLEN`` and ``ARLEN`` are 8 bits,
``AWSIZE`` and ``ARSIZE`` 3 bits and ``AWBURST`` and ``ARBURST`` 2 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Channel
     - Ports
   * - write address
     - ``s_axi_awid``, ``s_axi_awaddr``, ``s_axi_awlen``, ``s_axi_awsize``,
       ``s_axi_awburst``, ``s_axi_awvalid``, ``s_axi_awready``
   * - write data
     - ``s_axi_wdata``, ``s_axi_wstrb`` (32 bits), ``s_axi_wlast``,
       ``s_axi_wvalid``, ``s_axi_wready``
   * - write response
     - ``s_axi_bid``, ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
   * - read address
     - ``s_axi_arid``, ``s_axi_araddr``, ``s_axi_arlen``, ``s_axi_arsize``,
       ``s_axi_arburst``, ``s_axi_arvalid``, ``s_axi_arready``
   * - read data
     - ``s_axi_rid``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rlast``,
       ``s_axi_rvalid``, ``s_axi_rready``

2.4 AXI4-Lite slave
-------------------

The AXI4-Lite slave runs on ``cfg_clk``, with 12 address bits and 32 data bits:
``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata``,
``s_axil_wstrb`` (4 bits), ``s_axil_wvalid``, ``s_axil_wready``,
``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr``,
``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata``, ``s_axil_rresp``,
``s_axil_rvalid`` and ``s_axil_rready``. Every input is sampled and every
output changes on a rising edge of ``cfg_clk``.

3. Storage
==========

3.1 Register matrix
-------------------

The register matrix M holds 8x8 complex elements, M[r][c] with row r and
column c from 0 to 7. Lane c holds column c. It has two read ports and one
write port:

* R0 reads rows only.
* R1 reads a row or a column.
* W writes a row or a column.

Each access of R1, W or a load/store op is described by a 6-bit access field.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``dir``
     - 0 for a row, 1 for a column.
   * - 2:1
     - ``grain``
     - 0 for one 8x8 matrix (g = 1), 1 for four 4x4 matrices (g = 2), 2 for
       sixteen 2x2 matrices (g = 4). Code 3 acts as code 0.
   * - 5:3
     - ``index``
     - Row or column index, 0 to 7.

A row access with index r connects vector position m with M[r][m], whatever
the grain. A column access at grain g with index c connects position m with
an element of the same sub-matrix column. With s = 8/g (the sub-matrix size),
br = c / s, j = c mod s, bc = m / s and t = m mod s, position m is connected
with

    M[br*s + t][bc*s + j]

So at g = 1 position m holds M[m][c], the whole column c. At g = 2 positions 0
to 3 hold column j of the 4x4 matrix in block row br and block column 0, and
positions 4 to 7 hold column j of the matrix in block row br and block column
1. At g = 4 each pair of positions holds a column of one 2x2 matrix. A column
write places vector position m at the same element that a column read of the
same field takes it from.

3.2 Result rows
---------------

Each slice holds its positions of four result rows RR0 to RR3, eight elements
each. Reductions and accumulator write-backs collect there, and store ops and
move ops take them out.

3.3 Accumulators
----------------

Each lane has one accumulator with a 40-bit real part and a 40-bit imaginary
part.

3.4 Vector memory
-----------------

Each slice has four banks of 256 words of 64 bits. Bank b at address a in all
four slices together forms the vector V[b][a], with slice k's word holding
positions 2k and 2k+1.

3.5 Constant memory
-------------------

The constant memory has two buffers, C[0] and C[1], each of 256 rows of 256
bits (one vector a row). At any time one buffer is active (register ``CBUF``)
and is read by ops. The other is inactive and is the one that AXI4 reads and
writes.

3.6 Reset and power-up state
----------------------------

The register matrix, the result rows, the accumulators and the memories have no
reset. Their contents are unknown after power-up and are kept through either
reset, apart from the writes of ops that a core reset drops (section 8).

4. Bundle format
================

A bundle holds one matrix op and two load/store ops.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Slot
     - Content
   * - 47:0
     - 0
     - matrix op
   * - 87:48
     - 1
     - load/store op 0
   * - 127:88
     - 2
     - load/store op 1

4.1 Matrix op
-------------

The matrix op has the following fields. Bits 47 to 39 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - 0 ``NOP``, 1 ``MAC``, 2 ``MOV``, 3 ``MOVR``. Codes 4 to 15 act as
       ``NOP``.
   * - 4
     - ``clr``
     - ``MAC``: the accumulator starts from zero instead of its old value.
   * - 5
     - ``conj``
     - ``MAC``: operand a is conjugated.
   * - 8:6
     - ``ra``
     - ``MAC``: row of operand a, read on R0.
   * - 9
     - ``bsel``
     - ``MAC``: operand b is read on R1 (0) or is constant row ``caddr`` of
       the active buffer (1).
   * - 15:10
     - ``src``
     - ``MAC`` with ``bsel`` = 0 and ``MOV``: access field of R1.
   * - 23:16
     - ``caddr``
     - ``MAC`` with ``bsel`` = 1: constant row address.
   * - 25:24
     - ``wr``
     - ``MAC``: 0 no write-back, 1 lanes, 2 reduce, 3 scalar (section 5.2).
   * - 27:26
     - ``rgrain``
     - ``MAC`` with ``wr`` = 2: grain of the reduction, coded as ``grain``.
   * - 30:28
     - ``rpos``
     - ``MAC`` with ``wr`` = 2: position of each group's result.
   * - 32:31
     - ``rr``
     - ``MAC`` with ``wr`` = 1 or 2: result row written. ``MOVR``: result row
       read.
   * - 38:33
     - ``dst``
     - ``MOV`` and ``MOVR``: access field of W.

4.2 Load/store op
-----------------

Each load/store op has the following fields. Bits 39 to 21 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``opcode``
     - 0 ``NOP``, 1 ``LD``, 2 ``ST``, 3 ``STM``. Codes 4 to 7 act as ``NOP``.
   * - 4:3
     - ``bank``
     - Vector-memory bank.
   * - 12:5
     - ``addr``
     - Address in the bank.
   * - 18:13
     - ``acc``
     - ``LD``: access field of W. ``STM``: row index in bits 18:16, read on
       R1 (``dir`` and ``grain`` are ignored, so a store from the matrix is
       always a row).
   * - 20:19
     - ``rr``
     - ``ST``: result row read.

5. Operations
=============

5.1 Effects
-----------

The effect of each op is given below with vectors. ``read(F)`` is the vector
that an access field F reads from M, and ``write(F, v)`` writes vector v to M
through W as section 3.1 describes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Op
     - Effect
   * - ``NOP``
     - None.
   * - ``MAC``
     - For every lane m: a = M[ra][m], conjugated if ``conj``; b = position m
       of ``read(src)``, or of C[active][caddr] if ``bsel``; acc_m =
       (``clr`` ? 0 : acc_m) + a*b. Then the write-back of section 5.2.
   * - ``MOV``
     - ``write(dst, read(src))``. With a row and a column access this is a
       transpose.
   * - ``MOVR``
     - ``write(dst, RR[rr])``.
   * - ``LD``
     - ``write(acc, V[bank][addr])``.
   * - ``ST``
     - V[bank][addr] = RR[rr].
   * - ``STM``
     - V[bank][addr] = row ``acc.index`` of M.

5.2 Arithmetic and write-back
-----------------------------

The complex product is exact. With a = aI + j aQ and b = bI + j bQ:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Part
     - ``conj`` = 0
     - ``conj`` = 1
   * - real
     - aI*bI - aQ*bQ
     - aI*bI + aQ*bQ
   * - imaginary
     - aI*bQ + aQ*bI
     - aI*bQ - aQ*bI

Each part of the product (33 bits) is sign-extended and added to the
accumulator's part in 40-bit two's complement, and the sum wraps modulo 2^40.

The write-back of a ``MAC`` takes the accumulators after this op's update. Sums
over lanes are exact (43 bits). ``ELEM`` and ``SCAL`` are the shift fields of
register ``SCALE`` that the op carried from issue.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``wr``
     - Write-back
   * - 0
     - None.
   * - 1
     - RR[rr][m] = rnd16(acc_m, ``ELEM``) for every lane m.
   * - 2
     - With g from ``rgrain`` and s = 8/g, for each group q from 0 to g-1:
       RR[rr][q*s + (rpos mod s)] = rnd16(sum of acc_m for m = q*s to
       q*s+s-1, ``ELEM``). The other positions of RR[rr] keep their values.
   * - 3
     - One scalar result: rnd32(sum of acc_m over all eight lanes, ``SCAL``)
       goes to the result queue.

rnd16(x, n) and rnd32(x, n) are applied to the real and imaginary parts
separately. They add 2^(n-1) when n > 0, shift right arithmetically by n bits
(rounding half up), and saturate to the signed 16-bit or 32-bit range. The
addition is exact, so it needs 44 bits for a 43-bit sum.

6. Issue and ordering
=====================

6.1 Intake queue and throughput
-------------------------------

The intake is a queue of two bundles. ``bundle_ready`` is registered and is
high while an entry is free, so with no hold the unit takes a bundle in every
cycle. A bundle frees its entry at the edge at which its last part leaves. A
bundle is decoded and checked at the head of the queue and leaves it,
whole or in parts, straight into the issue register. The clock edge at which a
part leaves is its E1, and the edge one cycle before is its E0. For a bundle
accepted into an empty queue with no hold, E0 is the edge that accepts it at
the port. Every op uses each shared resource at a fixed stage after E0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - E0
     - bundle accepted at the port into an empty queue, or the edge before a
       waiting part leaves; the head is decoded and checked in the cycle
       after it
   * - E1
     - part leaves the queue into the issue register and takes the ``SCALE``
       fields and active buffer in force in the cycle before this edge
   * - E2
     - issue fields registered at the slice inputs
   * - E3
     - R0, R1 and result rows read; constant row read
   * - E4
     - column elements merged; vector-memory banks accessed
   * - E5
     - lane operand registers loaded
   * - E6, E7
     - multiplier stages
   * - E8
     - complex combine; W written
   * - E9
     - accumulators updated
   * - E10 to E12
     - two-lane sum, pair sum, full sum
   * - E13
     - rounding and saturation
   * - E14
     - result row written; scalar result enters the result queue

Every register-matrix and result-row read therefore takes place at E3, and
every write at E8 (register matrix) or E14 (result rows). A bundle accepted
into an empty queue with no hold has its E0 at the accepting edge, so its
operands reach the lane operand registers at E5, five cycles after it enters
the unit. A bundle that waits in the queue meets the same bound from the edge
before it leaves.

6.2 Order of effects
--------------------

Bundles take effect in the order in which they were accepted. Inside a bundle,
every read of the register matrix and of the result rows sees the state before
the bundle, and writes take effect in slot order (matrix op, load/store op 0,
load/store op 1). Two ops of one bundle on one bank are carried out in slot
order, so a load that follows a store to the same address in one bundle
returns the stored vector.

The intake holds a bundle at the head of the queue while any register-matrix
element or result row that it reads is still to be written by an older bundle.
An element written by a part with E0 at edge t can be read by a part with E0 at
edge t+6 or later, and a result row by a part with E0 at edge t+12 or later. Register-matrix hazards are tracked per element, so a read that does not
meet an older write is not held. Result-row hazards are tracked per row. There
is no forwarding.

6.3 Split bundles
-----------------

The shared resources are R1, W, the result-row read port and each bank. A
matrix op uses R1 (``MAC`` with ``bsel`` = 0, ``MOV``), W (``MOV``, ``MOVR``)
and the result-row read port (``MOVR``). A load/store op uses its bank, W
(``LD``), the result-row read port (``ST``) or R1 (``STM``). A bundle whose ops
need one resource twice leaves the queue in parts on consecutive cycles. Parts
are formed in slot order: an op joins the current part unless it needs a
resource that the part already uses, in which case it starts the next part.
Each part has its own E0. The hazard check of section 6.2 and the holds of
section 6.4 apply once, to the whole bundle, before its first part leaves,
with every read of the bundle checked against the E0 of its first part.
The later parts then leave on the following cycles without any hold, so a
later part is never held by an earlier part of its own bundle or by a reset
of the configuration domain. The matrix op is always in the first part.

6.4 Further holds
-----------------

* A bundle with a ``MAC`` whose ``wr`` is 3 leaves only while the free
  entries of the result queue exceed the scalar results in flight, so no
  result is lost while ``result_ready`` is low. The result queue has eight
  entries. The free entries are counted from the occupancy at the start of
  the cycle, and the results in flight are the scalar ``MAC`` parts that left
  before this cycle and whose result has not yet entered the queue. A result
  takes 14 cycles from E0 to the queue, so at most eight scalar results are
  in flight and, even with ``result_ready`` high, scalar ``MAC`` ops leave at
  about one in two cycles. The stated throughput rests on result rows, not
  on scalar results.
* When ``MULTS_PER_LANE`` is 2, a lane takes two cycles for a ``MAC``, so a
  part with a ``MAC`` does not leave in the cycle after another part with a
  ``MAC``. ``MULTS_PER_LANE`` is chosen from 3 and 4, which both sustain one
  ``MAC`` a cycle.
* While the configuration domain is in reset, no bundle starts to leave the
  queue.
* When an AXI4 access to vector memory has waited 16 cycles for a free bank,
  the intake lets no bundle start to leave for one cycle (a bundle in the
  middle of its parts finishes first), so every bank is free at E4 of that
  empty cycle and the access takes it.

6.5 Latency
-----------

A ``MAC`` with ``wr`` = 3 in a bundle that is accepted at edge n into an empty
queue, with no hold, puts its result in the result queue at edge n+14. If the
result queue was empty, ``result_valid`` is high from edge n+14, so the
earliest transfer is at edge n+15. Results leave the result queue in the order
of their bundles.

6.6 Idle state
--------------

The unit is idle when the intake queue is empty and no part is in flight. A
part counts as in flight up to and including its E14, whatever its ops. Scalar
results waiting in the result queue do not count. ``STATUS.IDLE`` shows the
idle state at the edge at which the register read is accepted. Every write of every op whose bundle was accepted before that edge has then
taken effect.

7. Memories on AXI4
===================

7.1 Address map
---------------

Addresses are byte addresses. Bits 4 to 0 select a byte within a 256-bit word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Range
     - Target
   * - 0x0000 to 0x7FFF
     - vector memory: V[addr[14:13]][addr[12:5]]
   * - 0x8000 to 0x9FFF
     - constant memory, inactive buffer: row addr[12:5]
   * - 0xA000 to 0xFFFF
     - none; every access gets ``SLVERR``

7.2 Bursts
----------

The slave takes one write burst and one read burst at a time, and the two run
independently. When a read beat and a write beat wait for memory together,
they take turns. Bursts of type ``INCR`` are supported, with ``AWSIZE`` or
``ARSIZE`` from 0 to 5. Beat i of a burst addresses the 256-bit word that holds
byte address A_i, where A_0 is the burst's address and A_i for i > 0 is A_0
aligned down to the transfer size plus i times the transfer size. A burst with
type ``FIXED``, ``WRAP`` or the reserved code 3, or with a size of 6 or 7,
gets ``SLVERR`` for every beat. Nothing of such a write burst is written, and
every read beat of such a burst returns zero data. ``BID`` and ``RID`` return the burst's ID, and ``RLAST`` marks the
last read beat.

7.3 Writes and strobes
----------------------

The macros have no write mask, so strobes act per word. A write beat to vector
memory is divided into the four slices' words of eight strobes each. A slice's
word is written when all eight of its strobes are set and left unchanged when
all eight are clear. Any other pattern in any slice's eight strobes makes the
beat an error: nothing of that beat is written. A write beat to the constant
memory writes the row only when all 32 strobes are set, writes nothing and is
not an error when all are clear, and is an error otherwise. A beat to an
unmapped address is an error. The write response is sent after the last beat
has taken effect, and is ``SLVERR`` if any beat of the burst was an error and
``OKAY`` otherwise. So a 64-bit narrow write with the eight strobes of one
slice set writes that slice's word alone.

7.4 Reads
---------

A read beat returns the whole 256-bit word at its address, whatever the
transfer size, with ``RRESP`` = ``OKAY``. A beat to an unmapped address, and
every beat of a burst that section 7.2 rejects, returns zero data and
``SLVERR``.

7.5 Sharing the banks with ops
------------------------------

Load and store ops have priority on a bank. An AXI4 beat to vector memory waits
for a cycle in which no op uses its bank at E4, and section 6.4 bounds that
wait. The AXI4 slave makes at most one memory access a cycle.

The following cases meet on one address or resource. Each has the stated
outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI4 write to vector memory, then a bundle accepted after its B
       response
     - Every op of the bundle sees the write.
   * - AXI4 write to the constant memory, then a swap whose register write
       is accepted after the B response, then a bundle accepted after the
       swap's B response
     - The bundle's ops read the written row.
   * - Ops accepted, then an AXI4 read or write whose address handshake
       follows a read of ``STATUS`` with ``IDLE`` = 1
     - The AXI4 access sees every op's writes, and ops see nothing of it.
   * - AXI4 access and a load or store op on one address, in any case that
       the rows above do not cover
     - The order is free. Each beat is atomic: a load sees a beat's word
       whole or not at all.
   * - AXI4 read and write bursts in progress together on one address
     - The order of their beats is free. A read beat returns the word as it
       was before or after a write beat, never a mix.
   * - Write beats of one burst to one word
     - Applied in beat order.

7.6 Constant memory and buffer swap
-----------------------------------

Each op carries the active buffer in force in the cycle before the edge at
which it leaves the queue (its E1), and reads that buffer at E3. The active-buffer bit belongs to the core domain:
a core reset clears it, and a configuration reset leaves it unchanged. Writing 1 to ``CBUF.SWAP`` makes the other buffer
active. The swap takes effect at one clock edge between the register write's W
handshake and its B handshake. Ops leave the queue in order, so every op that
leaves at or before that edge reads the old buffer and every later op reads
the new one. Every bundle accepted after the B response reads the new buffer. AXI4
accesses to the constant memory always reach the inactive buffer, so no AXI4
access ever writes the active buffer. After a swap, AXI4 accesses to the
constant memory wait four cycles, until every op that carried the old buffer
has read it. A swap while an AXI4 burst to the constant memory is in progress
moves the rest of the burst to the new inactive buffer. Ops and AXI4 beats that
meet within the four cycles after a swap follow these rules, and no other
order is possible.

8. Registers
============

The AXI4-Lite registers lie in the configuration domain. Offsets are byte
offsets, and the slave decodes ``s_axil_awaddr[11:2]`` and
``s_axil_araddr[11:2]``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D565501
     - Identification.
   * - 0x004
     - ``SCALE``
     - RW
     - 0
     - [4:0] ``ELEM``, shift of result-row write-back. [12:8] ``SCAL``, shift
       of scalar results. Other bits read 0.
   * - 0x008
     - ``CBUF``
     - RW
     - 0
     - [0] ``ACTIVE``, active constant buffer, read only, reset by the core
       reset. [1] ``SWAP``, write 1 to swap, reads 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - (live)
     - [0] ``IDLE`` (section 6.6).

A write takes effect only in the bytes whose strobes are set. A write to a
read-only or unmapped offset changes nothing and gets ``SLVERR``, and a read of
an unmapped offset returns zero with ``SLVERR``. The slave accepts a write when
both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high and no response is
pending, and then raises ``s_axil_awready`` and ``s_axil_wready`` together. It
accepts a read when no read response is pending. ``s_axil_bvalid`` or
``s_axil_rvalid`` rises at the edge that accepts the request, so the response
can transfer at the next edge of ``cfg_clk``. A read accepted at the same edge
as a write returns the value from before the write.

A register write (including a swap) takes effect at one clock edge e between
its W handshake and its B handshake. Ops that leave the queue after e use the
new value, and ops that leave at e or before it the old one. The testbench
cannot see e, so it accepts any e in that interval. Each op takes the ``SCALE``
fields and active buffer in force in the cycle before the edge at which it
leaves the queue, so every bundle accepted after the B response uses the new
value, and ops that leave the queue in order switch from the old value to the
new one exactly once.

9. Resets
=========

9.1 Domains
-----------

``rst_n`` resets the core domain: intake, pipeline, slices, AXI4 slave,
constant memory control and result queue, apart from the AXI4 slave's burst
tracking, which only a reset of both pins together clears (section 9.2).
``cfg_rst_n`` resets the configuration domain: the AXI4-Lite slave and the
registers, and is the AXI4-Lite interface's ``ARESETn``. The AXI4 master need
not be reset with ``rst_n``.

Each reset pin is synchronized on assertion as well as on release, by a
two-stage synchronizer on its own clock, so a reset of one domain alone
begins and ends at a clock edge of that domain: its logic and the readies and
valids of its ports change together at that edge, and no transfer is seen as
accepted on one side of a port only. A reset of one domain alone begins at the
second rising edge of the domain's clock after its pin falls, and the AXI4-Lite
readies, which a core reset also lowers, fall at the second rising edge of
``cfg_clk`` after the core reset has begun. A register write that is accepted
in that interval, including at the edge at which the readies fall, takes
effect, except that a swap is lost and ``CBUF.ACTIVE`` reads 0 after the
reset. A pin that falls alone must stay low for at least two cycles of its
domain's clock. Once both pins are low together, neither rises within two
cycles of ``clk``. A reset of both pins clears the AXI4 burst tracking, so the
AXI4 master must be reset with it or abandon its open bursts. Only while both
pins are low does every ready and valid output fall at once, without a clock
edge, and stay low while the clock is stopped. The divider that makes ``cfg_clk`` stops only
while both reset pins are low, so a core reset alone never stops ``cfg_clk``.

9.2 Effects of each reset alone
-------------------------------

Every ready and valid output that a reset lowers falls at the edge at which
that reset begins (section 9.1), and stays low until the release.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port or state
     - Core reset alone
     - Configuration reset alone
   * - ``bundle_ready``
     - low
     - low
   * - intake queue and ops in flight
     - dropped. Bundles that have not left the queue by the edge at which
       the reset begins have no effect. The writes of ops in flight to the
       register matrix, result rows, accumulators and memories may have
       taken place in part. A memory
       vector that an op or an AXI4 beat stores as the reset begins is
       written whole in every slice or not at all.
     - kept. Ops in flight finish with the fields they carried. Queued
       bundles wait and leave after the release.
   * - ``result_valid``, result queue
     - low, emptied
     - unaffected
   * - AXI4 readies and valids
     - low during the reset. A burst that is open when the reset begins
       (address accepted, and response or last read beat not yet
       transferred) stays open and is completed after the release: the
       slave accepts and discards the remaining write beats of an open write
       burst and then answers it with ``SLVERR``, and returns every read beat
       not yet transferred with zero data, ``SLVERR`` and ``RLAST`` on the
       last. Beats accepted before the reset may or may not have been
       written.
     - unaffected
   * - AXI4-Lite readies
     - low
     - low
   * - AXI4-Lite ``bvalid``, ``rvalid``
     - unaffected; a pending response is still given
     - low. Pending transactions are dropped. A write whose handshake took
       place before the edge at which the reset begins still takes effect.
       A swap accepted at that edge is lost.
   * - Registers
     - kept, except ``CBUF.ACTIVE``, which is cleared
     - reset values, except ``CBUF.ACTIVE``, which is kept
   * - Matrix, result rows, accumulators, memories
     - kept, apart from the writes of dropped ops
     - kept

9.3 Release
-----------

After both reset pins are high, ``bundle_ready`` rises within 8 cycles of
``clk``, the AXI4 ``awready`` and ``arready`` within 4 cycles of ``clk`` after
the later of the rise of ``rst_n`` and the last transfer of the open burst of
its direction, if any, and the AXI4-Lite slave accepts a request within 12
cycles of ``clk`` after both pins are high. Each port accepts a transfer in the first
cycle in which its ready is high. ``cfg_phase`` falls at the first rising edge of
``clk`` at which both pins are low and stays low until the divider is
released. After that it is high in the cycle before every rising edge of
``cfg_clk``.

10. Sustained workload
======================

The stated throughput is two 4x4 complex matrix products every 16 cycles,
C = A B and C' = A' B' with 4x4 operands, which is one ``MAC`` of eight lanes a
cycle, or 8 complex MACs a cycle. The operands fill the register matrix at
grain 2: A in rows 0 to 3 and columns 0 to 3, A' in rows 0 to 3 and columns 4
to 7, B in rows 4 to 7 and columns 0 to 3, B' in rows 4 to 7 and columns 4 to 7.
Vector memory holds the operands of window w as follows: row r of A and A' in
V[0][4w+r] (A in positions 0 to 3), column j of B and B' in V[1][4w+j] (B in
positions 0 to 3). The 2x2 blocks of the products go to V[2][4w+q].

Every bundle of the window carries one ``MAC`` with ``clr`` = 1, ``conj`` = 0,
``bsel`` = 0, ``ra`` = r, ``src`` = column at grain 2 with index 4+j, ``wr`` =
2, ``rgrain`` = grain 2, ``rpos`` = p and ``rr`` = q. It produces C[r][j] in
RRq position p and C'[r][j] in RRq position 4+p. The load/store ops of each
cycle bring in the operands of the next window (loads into W, written at grain
2) and store the result rows as soon as their last write has landed.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 8 8 30 30

   * - Cycle
     - r
     - j
     - q
     - p
     - Load/store op 0
     - Load/store op 1
   * - 0
     - 1
     - 0
     - 0
     - 0
     - ``LD`` V[1][4w+3] to column 7 (B column 3 of this window)
     -
   * - 1
     - 1
     - 1
     - 0
     - 1
     -
     -
   * - 2
     - 0
     - 0
     - 0
     - 2
     -
     -
   * - 3
     - 0
     - 1
     - 0
     - 3
     - ``ST`` RR1 to V[2][4(w-1)+1]
     -
   * - 4
     - 2
     - 0
     - 1
     - 0
     -
     -
   * - 5
     - 2
     - 1
     - 1
     - 1
     -
     -
   * - 6
     - 3
     - 0
     - 1
     - 2
     - ``LD`` V[1][4(w+1)] to column 4
     -
   * - 7
     - 3
     - 1
     - 1
     - 3
     - ``LD`` V[1][4(w+1)+1] to column 5
     - ``ST`` RR2 to V[2][4(w-1)+2]
   * - 8
     - 1
     - 2
     - 2
     - 0
     -
     -
   * - 9
     - 1
     - 3
     - 2
     - 1
     - ``LD`` V[0][4(w+1)+1] to row 1
     -
   * - 10
     - 0
     - 2
     - 2
     - 2
     -
     -
   * - 11
     - 0
     - 3
     - 2
     - 3
     - ``LD`` V[0][4(w+1)] to row 0
     - ``ST`` RR3 to V[2][4(w-1)+3]
   * - 12
     - 2
     - 2
     - 3
     - 0
     -
     -
   * - 13
     - 2
     - 3
     - 3
     - 1
     - ``LD`` V[0][4(w+1)+2] to row 2
     -
   * - 14
     - 3
     - 2
     - 3
     - 2
     - ``LD`` V[1][4(w+1)+2] to column 6
     -
   * - 15
     - 3
     - 3
     - 3
     - 3
     - ``LD`` V[0][4(w+1)+3] to row 3
     - ``ST`` RR0 to V[2][4w]

All column loads are at grain 2. The table keeps to the rules of section 6.2
with no hold. Each load lands in the cycle of, or after, the last read of the
element it replaces, and at least six cycles before the first read of its own
data. Each store reads its result row exactly 12 cycles after the row's last
write, and in the cycle before the row is written again. W is used once a
cycle in 8 cycles of 16, R0 and R1 in every cycle, each bank at most once a
cycle, and no bundle needs a resource twice, so no bundle is split.

Before the first window, a prologue loads rows 0 to 3 and B columns 0 to 2 of
window 0 (cycle 0 of window 0 loads column 3 as the table says). In window 0
the three stores of the previous window are ``NOP``, and in the last window
the loads of the next window are ``NOP``. After the last window, an epilogue
of ``NOP`` matrix ops stores RR1, RR2 and RR3 of the last window in its cycles
3, 7 and 11.
