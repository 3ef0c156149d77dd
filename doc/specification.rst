.. ------------------------------------------------------------------
.. specification.rst: design plan of the MVU, floorplan and clocking
.. ------------------------------------------------------------------

=================================
Uluru-MVU design specification
=================================

1. Design
=========

The MVU is the matrix vector unit of a baseband DSP core. It is built in ASAP7
and closed at 800 MHz at the SS corner (0.63 V, 100 C). Eight complex lanes
(16-bit I and Q) execute the decoded bundles of the scalar core. The lanes are
grouped in pairs into a lane slice (``mvu_slice``), which is hardened once and
placed four times. The top (``mvu``) holds the operation intake, the transpose
and reduction paths between slices, the configuration registers and the
constant memory. What is seen at the ports is specified in the Uluru-MVU
interface specification. This document gives the plan that implements it.

The register matrix holds 8x8 complex elements and is spread over the lanes by
column, so lane i holds column i. A row access is then local to every lane,
and a column access moves data between the slices. Access by row or by column
at one, two or four grains follows the multi-grained matrix register file
described in "Customized MMRF: Efficient Matrix Operations on SIMD
Processors".

The planned size is 25,000 cells in each slice and 13,000 in the top's own
logic, 113,000 cells in all, with 18 SRAMs (four in each slice and two at the
top). Hold buffers and clock tree cells are counted apart from the logic. The
size table of section 10 is corrected from the measured counts. It is never
met by adding or removing logic.

1.1 Multipliers per lane
------------------------

The sizing parameter is ``MULTS_PER_LANE`` in ``mvu_pkg``, the number of real
multipliers in each lane. The following table gives its effect on the
sustained workload.

==================  =============================  ============  ====================
``MULTS_PER_LANE``  Complex product                ``MAC`` rate  Complex MACs a cycle
==================  =============================  ============  ====================
4                   four products, direct form     one a cycle   8.0
3                   three-multiplier form          one a cycle   8.0
2                   four products over two cycles  one in two    4.0
==================  =============================  ============  ====================

The three-multiplier form adds a pre-addition ahead of the multipliers, which
then take 17-bit operands, and a post-addition in the complex combine stage,
so the stage table of section 5 holds for 3 and 4 alike. At 2 a lane is busy
for two cycles with every ``MAC``, so the workload of 8.0 complex MACs a cycle
cannot be met. The value 2 stays in the RTL but is not chosen. The planned
value was 4, with the choice between 3 and 4 left to the first synthesis. That
synthesis counted 34,608 cells a slice with four multipliers a lane and 32,794
with three (the slice flow's own synthesis, mapped to ASAP7 for delay at
1,250 ps), so ``MULTS_PER_LANE`` is 3, the nearer to the planned 25,000. Both
forms met 1,250 ps after synthesis with ideal clocks (+328 ps with four, +347
ps with three, worst path outside the lanes), and the testbench passes in both
with ``cmac_per_cycle`` 8.0.

2. Levels and units
===================

The design has two levels, named as their sign-off configurations name them.
Their units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Level
     - Instances
     - Units
   * - ``mvu_slice``
     - ``u_slice0`` to ``u_slice3``
     - ``u_lane0``, ``u_lane1`` (``mvu_lane``: complex MAC with 40-bit I and
       Q accumulators), ``u_regcol`` (the slice's two columns of the register
       matrix with ports R0, R1 and W, and its positions of the four result
       rows), ``u_vmem`` (four 256x64 banks ``u_bank0`` to ``u_bank3`` with
       their access control), ``u_ctl`` (issue decode, two-lane sum and
       write-back rounding)
   * - ``mvu``
     - top
     - ``u_intake`` (bundle queue, decode, hazard check, result queue),
       ``u_xpose`` (column read merge and write broadcast), ``u_reduce``
       (pair and full sums, rounding), ``u_const`` (constant buffers
       ``u_buf0`` and ``u_buf1``), ``u_axi`` (AXI4 slave), ``u_cfg``
       (AXI4-Lite slave and registers), ``u_clkrst`` (clock divider, the
       three reset synchronizers, test controls)

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``mvu_sram_256x64``, ``mvu_sram_256x256``, ``mvu_icg`` and
``mvu_sync``. The slices take no parameter override at the top. Each slice
learns its position from the strap ``slice_id``, so the four instances remain
one hardened block.

3. Slice boundary
=================

Every slice input is registered at the slice pins and every slice output
leaves a register. Each wire between a slice and the top area then has a
whole cycle, the slice's timing model runs from pin to register and from
register to pin, and flat and hierarchical timing agree closely. The stages
below are the edges of the stage table in the Uluru-MVU interface
specification, section 6.1, which section 5 repeats with the level of each
event.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 17 54

   * - Port
     - Dir
     - Width
     - Registered
     - Reason
   * - ``slice_id``
     - in
     - 2
     - not registered
     - Tied to k in ``u_slicek``. Slice k holds lanes 2k and 2k+1, which
       are bits 64k+63 to 64k of every 256-bit vector.
   * - ``op_*``
     - in
     - 66
     - E2, from the top's E1 issue register
     - The wire to an outer slice crosses the inner slice and a channel, so
       it gets a cycle of its own. Fields in the next table.
   * - ``col_rd_out``
     - out
     - 256
     - E3
     - This slice's elements of an R1 column read, at every position whose
       source lane is its own, zero elsewhere. The 256 wires reach the top's
       merge at E4.
   * - ``col_rd_in``
     - in
     - 64
     - E5, from the top's E4 merge register
     - Positions 2k and 2k+1 of the merged column, loaded into the lane
       operand b registers or the W data register.
   * - ``const_row``
     - in
     - 64
     - E5, from the top's E4 register
     - Positions 2k and 2k+1 of the constant row, loaded into the lane
       operand b registers when ``bsel`` is 1.
   * - ``col_wr_out``
     - out
     - 64
     - E5
     - The slice's part of the vector that W will write: bank read data
       (``LD``), R1 data (``MOV``) or result row (``MOVR``).
   * - ``col_wr_in``
     - in
     - 256
     - E7, from the top's E6 broadcast register
     - The whole vector for W, so that W writes at E8 for rows and columns
       alike. A row write takes position i for lane i.
   * - ``red_out``
     - out
     - 82
     - E10
     - Two-lane sum, real part in bits 40 to 0 and imaginary part in bits
       81 to 41. The pair and full sums are formed at the top.
   * - ``red_in``
     - in
     - 32
     - E14, into the result row, from the top's E13 register
     - The rounded result of this slice's reduction group, written at
       position q*s + (rpos mod s) when that position is the slice's own.
   * - ``vm_en``, ``vm_we``, ``vm_bank``, ``vm_addr``, ``vm_wdata``
     - in
     - 76
     - edge X
     - AXI4 fill and drain. The bank is accessed at X+1, which the top keeps
       clear of the E4 of every op on that bank.
   * - ``vm_rdata``
     - out
     - 64
     - edge X+2
     - Word read at X+1, held until the next read.
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 4
     - none
     - ``rst_n`` is the top's synchronized core reset, used as a
       synchronous reset.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - none
     - Sixteen chains. ``scan_out`` is tied low in the RTL and connected
       when the chains are stitched.

The issue fields are driven by the top's E1 register and decoded for each
part of a bundle. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Field
     - Width
     - Use
   * - ``op_mac``, ``op_clr``, ``op_conj``
     - 3
     - ``MAC`` in this part, with its flags. The accumulators update at E9.
   * - ``op_ra``, ``op_bsel``
     - 4
     - R0 row, and operand b from R1 (0) or ``const_row`` (1)
   * - ``op_r1_en``, ``op_r1_acc``
     - 7
     - R1 read at E3 and its access field (for ``STM`` a row)
   * - ``op_w_en``, ``op_w_acc``, ``op_w_src``
     - 9
     - W write at E8, its access field, and its source (0 bank, 1 R1, 2
       result row)
   * - ``op_rr_rd_en``, ``op_rr_rd_sel``
     - 3
     - result-row read at E3 (``ST``, ``MOVR``)
   * - ``op_ls0_en``, ``_we``, ``_bank``, ``_addr``, ``_wsrc``
     - 13
     - first bank access of the part, at E4. ``wsrc`` is 0 for a result row
       (``ST``) and 1 for an R1 row (``STM``).
   * - ``op_ls1_en``, ``_we``, ``_bank``, ``_addr``, ``_wsrc``
     - 13
     - second bank access, always to another bank
   * - ``op_wr``, ``op_rgrain``, ``op_rpos``, ``op_rr_wr_sel``
     - 9
     - ``MAC`` write-back mode, reduction grain and position, result row
       written
   * - ``op_elem_shift``
     - 5
     - ``SCALE.ELEM`` carried from issue, for write-back rounding in the
       slice

A part holds at most one ``LD``, because W is used once, so the bank read data
for W comes from whichever channel reads. The signal pins listed come to
1,026. The floorplan keeps its budget of 1,180 signal pins, which leaves
about 150 pins of margin on the inner edge and on the M6 tracks of section 7.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The two clocks are named as follows in every SDC.

===========  ===================================  ========  ===========  ========================================
Clock        Source                               ``func``  ``shift``    Waveform
===========  ===================================  ========  ===========  ========================================
``clk``      port ``clk``                         1.25 ns   10 ns        50% duty
``cfg_clk``  ``u_clkrst/u_cfg_div/u_cell/GCLK``   2.5 ns    as ``clk``   high for 0.625 ns from every second rise
===========  ===================================  ========  ===========  ========================================

The divider is an ``ICGx1_ASAP7_75t_R`` clock gate whose enable is a register
on ``clk`` that toggles every cycle. The gate passes every second pulse of
``clk``, so ``cfg_clk`` rises with ``clk`` and is high for half a ``clk``
period, not half its own. The generated clock must therefore be declared with
edges rather than a division ratio, because a division by two would place its
falling edge 0.625 ns late:

.. code-block:: tcl

   create_generated_clock -name cfg_clk -source [get_ports clk] \
       -edges {1 2 5} [get_pins u_clkrst/u_cfg_div/u_cell/GCLK]

The enable register also drives ``cfg_phase``, which is high in the ``clk``
cycle that ends on a ``cfg_clk`` rising edge. Paths between ``cfg_clk`` and
``clk`` are single-cycle core paths of 1.25 ns. They are timed and never cut,
and the clock tree balances the two clocks as one group. In shift mode
``test_mode`` holds the divider gate open and every flop shifts on ``clk``.

The timing settings below apply in every mode.

=============================  =====================================
Setting                        Value
=============================  =====================================
setup uncertainty              30 ps
hold uncertainty               8 ps
on-chip variation              5%, SS for setup, SS and FF for hold
SRAM derate                    10% on the macro arcs (section 6)
=============================  =====================================

Each level's port budgets count from the mean clock arrival at its
registers, so the trees below balance every register of a level, its
macros and the registers behind its hardened blocks about one mean.

The slice's tree is built on M5 from LVT buffers (``BUFx16f`` at the root,
``BUFx4``, ``BUFx8`` and ``BUFx12`` below it), with leaf clusters at most
15 um across, so that no leaf spans a bank. The banks' clock pins are taken
off the net for the build. Each then gets a leaf buffer of its own beside
its clock pin, driven from the net above the leaf buffer of the nearest
register, so the banks are clocked with the registers and need few hold
buffers. Registers that lie beyond a bank from their leaf buffer get a leaf
buffer of their own among them. The builder hangs a clock gate's subtree
after a leaf of the main tree, so the gate of the column write registers
(``u_w_vector_gate``) is driven from the net above its leaf buffer, and
those registers, which capture the ``col_wr_in`` ports, stand near the mean.

The top's tree is built in the same way for the top's own registers, with the
constant macros in place of the banks. The slices' clock pins and the
divider's gate are taken off the tree for the build. Each slice pin is then
driven from the clock port's net through a chain of ``BUFx12`` that starts at
that net, with at most 130 um between buffers where rows allow. The root is
delayed in steps, each of which adds a ``BUFx16f`` behind every tree buffer on
the clock port, until the latest slice's registers (its pin arrival plus the
insertion delay of the slice's Liberty view) stand within 10 ps of the mean
arrival at the top's registers, for at most 12 steps. Each slice pin then
moves to the tree net that brings its registers nearest that mean. The
divider's gate is driven early by the delay of its own tree, so that the
``cfg_clk`` registers meet the mean as well. Leaves that reach registers
beyond a slice or a constant macro are split as in the slice.

After routing, every repair and ECO round gives a port register that stands
later than the port registers' mean by more than 45 ps in the slice or
20 ps at the top the SLVT flavour of its leaf buffers. At the top, each
group of clock pins within 30 um that has over 50 ps of slew at SS gets a
leaf buffer (``BUFx8``) of its own. Hold is repaired with ``BUFx2`` (RVT)
past zero, to 10 ps in the slice and 6 ps at the top, because flat timing
of both levels reads hold a few picoseconds worse than each level alone.

The trees of run eighth_pass are described by the figures below. The
sign-off command allows 62.5 ps of port-register skew, and the project's own
check allows each port register and each slice's registers 30 ps about the
mean.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mvu_slice``
     - ``mvu``
   * - tree cells, clock stage
     - 736
     - 881
   * - hold buffers, clock stage and final
     - 4,560 and 4,832
     - 3,609 and 4,142
   * - root delay
     - none
     - 3 steps of 2 buffers
   * - slices about the top registers' mean at SS, clock stage estimate
     -
     - -5.3 to +14.4 ps
   * - slices about the mean, final
     -
     - slice 1 at -33.1 ps (SS), slice 3 at +33.2 ps (FF)
   * - port-register skew at SS, sign-off
     - 51.7 ps
     - 30.6 ps
   * - port registers about their mean at SS, own check
     - inputs spread 96.1 ps, 145 outside 30 ps; outputs 16.6 ps
     - inputs pass; 4 of 815 outputs outside 30 ps
   * - clock slew at TT, sign-off (60 ps allowed)
     - 42.3 ps
     - passed, figure not recorded
   * - clock insertion delay
     - not recorded (227.6 ps at SS in run sixth_pass)
     - not recorded

The slice's input-port registers and the slices' places about the top's mean
miss the project's own 30 ps check in run eighth_pass, while sign-off's
port-register skew passes at both levels.

4.2 Resets
----------

The core domain (intake, pipeline, slices, AXI4 slave, constant memory control
and result queue) is reset by ``rst_n``. The configuration domain (AXI4-Lite
slave and registers) is reset by ``cfg_rst_n``. Each pin is sampled by a
two-stage synchronizer in its domain's clock, so a reset of one domain alone
begins and ends at the second rising edge of that clock after the pin changes.
Every synchronizer is also cleared at once, without a clock edge, while both
pins are low. The four synchronizers are listed below.

=====================  ===========  =========================  ==========================================
Instance               Clock        Input                      Resets
=====================  ===========  =========================  ==========================================
``u_rst_sync``         ``clk``      ``rst_n``                  core domain and slice ``rst_n``
``u_cfg_rst_sync``     ``cfg_clk``  ``cfg_rst_n``              configuration domain
``u_core_cfg_sync``    ``cfg_clk``  ``core_seen_n``            AXI4-Lite readies
``u_div_rst_sync``     ``clk``      tied high                  divider enable register, AXI4 burst tracking
=====================  ===========  =========================  ==========================================

The reset pins reach only these synchronizers, and only the synchronizer flops
have an asynchronous clear. Every other flop takes a synchronous reset from a
synchronizer output, because no ASAP7 scan flop has an asynchronous reset. The
minimum widths of the reset pulses are given in the Uluru-MVU interface
specification, section 9.1, because a shorter pulse may be missed by a
synchronizer.

Every ready and valid output is a flop, or a gate of flops, in the clock of
its port and of the synchronized resets that hold it. A reset of one domain
alone therefore lowers these outputs right after the edge at which it begins,
and the domain's flops take their reset values at the next edge. A transfer
at the edge at which the reset begins is taken by both sides of the port. The
AXI4-Lite readies, which a core reset also lowers, follow ``u_core_cfg_sync``
and fall at the second ``cfg_clk`` edge after the core reset begins. Its input
``core_seen_n`` is the output of ``u_rst_sync``, held low over the next
``cfg_clk`` edge by a ``clk`` register (``core_hold_n``) when the core reset
begins just after a ``cfg_clk`` edge, so that a core reset of one ``clk`` edge
is not missed. A swap that is accepted while the readies are still high can
reach the constant memory control after a short core reset has ended. That
control therefore sets ``swap_block`` at the core reset, clears it once
``u_core_cfg_sync`` is asserted, and drops every swap request in between. Only
while both pins are low do the outputs fall without a clock edge, and they
stay low while ``cfg_clk`` is stopped. The divider stops only while both pins
are low, so a core reset alone never stops ``cfg_clk``, and the configuration
synchronizer always gets the edges that it needs to release. The effect of
each reset alone is specified in the Uluru-MVU interface specification,
section 9.2.

The output of ``u_rst_sync`` changes just after a ``clk`` edge and is timed as
an ordinary path to every flop that it resets. Every slice therefore sees a
core reset at the same edge, and the bank enable and the address and data
registers of a bank port are loaded at one edge, so a bank write at a core
reset takes place in every slice or in none. The AXI4 slave's burst tracking
(the ID, beats left, error flag and owed response of the open write and read
burst) is reset by ``u_div_rst_sync`` alone, so it survives a core reset and
the open bursts are completed after the release.

Either pin may be released first. The three release orders proceed as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Release
     - Sequence
   * - ``rst_n`` first
     - The divider starts two ``clk`` edges later. The configuration flops
       take their reset values at the first ``cfg_clk`` edges, while
       ``u_cfg_rst_sync`` is still asserted. The AXI4 readies rise, and
       ``bundle_ready`` and the AXI4-Lite readies stay low until the
       configuration domain is released.
   * - ``cfg_rst_n`` first
     - The divider starts two ``clk`` edges later, and ``u_cfg_rst_sync``
       releases on the second ``cfg_clk`` edge after that, with the
       configuration flops reset on the edges before. Every ready stays low
       until ``rst_n`` is released, because the core is still in reset.
   * - both together
     - The divider and the core domain release two ``clk`` edges later, and
       the configuration domain two ``cfg_clk`` edges after the divider
       starts. The release times are those of the Uluru-MVU interface
       specification, section 9.3.

4.3 Modes
---------

The two modes are defined by the test pins as follows. Each has its own SDC at
each level.

=========  ===========  =============  ========  ===========================================
Mode       ``scan_en``  ``test_mode``  ``clk``   Port budgets
=========  ===========  =============  ========  ===========================================
``func``   0            0              800 MHz   by interface
``shift``  1            1              100 MHz   4 ns each way
=========  ===========  =============  ========  ===========================================

The functional budgets of each interface are listed in the Uluru-MVU
integration notes, section 2.

5. Pipeline
===========

The intake is a queue of two bundles with a registered ``bundle_ready``
(Uluru-MVU interface specification, section 6.1), so a bundle can be taken in
every cycle. A bundle is
decoded and checked at the head of the queue and leaves it, whole or in parts,
straight into the issue register. A part leaves at its edge E1, and E0 is the
edge before, which for a bundle accepted into an empty queue is the edge that
accepts it. The edges are listed below with the level at which each event
takes place.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Edge
     - Level
     - Event
   * - E0
     - top
     - Bundle accepted into an empty queue, or the edge before a waiting
       part leaves. The head is decoded and checked for hazards in the cycle
       after.
   * - E1
     - top
     - Part leaves the queue into the issue register, with the ``SCALE``
       fields and the constant buffer select held in the cycle before. The
       issue register drives ``op_*``.
   * - E2
     - slice
     - Issue fields registered at the slice pins.
   * - E3
     - slice, top
     - R0, R1 and the result rows read. Row operands registered in the
       slice, column elements registered at ``col_rd_out``. Constant macro
       accessed at the top.
   * - E4
     - top, slice
     - Four column contributions merged (an OR of disjoint positions) and
       registered, constant row registered. Banks accessed in the slice.
   * - E5
     - slice
     - Lane operand registers loaded, row operands having been delayed two
       stages to match. Bank read data captured. W data register
       (``col_wr_out``) loaded.
   * - E6, E7
     - lane
     - Multiplier, two stages. The top registers the W vector at E6 and the
       slice registers it at E7.
   * - E8
     - lane, slice
     - Complex combine. W writes the register matrix.
   * - E9
     - lane
     - 40-bit accumulate.
   * - E10
     - slice
     - Two-lane sum registered at ``red_out``. Rounding of the lane's own
       accumulator starts for ``wr`` = 1.
   * - E11
     - top
     - Pair sum (slices 0 and 1, slices 2 and 3).
   * - E12
     - top
     - Full sum.
   * - E13
     - top
     - Rounding and saturation, registered at ``red_in``.
   * - E14
     - slice, top
     - Result row written. Scalar result enters the result queue.

A row or column read therefore reaches the lane operand registers at E5, five
cycles after E0. A row is local to each lane, while a column needs three
register stages (the slice's read register, the top's merge and the lane
operand register), so rows are delayed two stages to arrive with columns. A
bundle accepted into an empty queue leaves at the next edge, so its operands
reach the lanes five cycles after it enters the unit. The hazard holds act at
the head of the queue, so a bundle that waits, behind another or for a hold,
meets the same bound from the edge before it leaves.

Every op uses each shared resource at one fixed edge: R0, R1 and the result
rows are read at E3, the banks are accessed at E4, W writes at E8 and the
result rows are written at E14. Ops of different parts can never meet on a
resource, because they would need the same E0. Writes land in issue order and
after the reads of every older part, so only read-after-write hazards remain.
A read at E3 of a part with E0 at t' sees the state after edge t'+2. A W write
of a part with E0 at t lands at t+8, so a later part may read it from t' = t+6,
and a result-row write lands at t+14, so it may be read from t' = t+12. The
hazard check holds a bundle at the head of the queue until these distances
are met. There is no forwarding, which saves bypass multiplexers on the
256-bit column paths. Only the ops of one bundle can compete for a resource,
and such a bundle leaves in parts on consecutive cycles (Uluru-MVU interface
specification, section 6.3).

W writes at E8 because every source of W data is ready at E5: the bank word
is captured at E5, a column from R1 arrives through the top's merge at E5, and
the result row was read at E3. The slice's part goes out at ``col_wr_out``, the
top joins the four parts into its E6 register, and every slice registers the
whole vector at E7. A row write takes the same path, so rows and columns land
at one stage. The result rows are written at E14, because the full sum of a
one-grain reduction is formed at E12 and its rounding needs a stage of its
own.

The intake counts from the edge at which a part leaves, which is its E1. A
reader of an element that a part leaving at edge t writes may leave from edge
t+6 on, and a reader of a result row that it writes from t+12 on. The last
write of a part lands at E14, 13 edges after it leaves, which is when the idle
count reaches zero, and a scalar result enters the result queue at the same
edge, 14 edges after E0. The AXI4 free cycle is a cycle in which no part
leaves, so E4 of that empty slot, three edges after it, has every bank free.
The AXI4 slave loads a vector-memory access only in a cycle in which the part
in the issue register leaves its bank free, so the access reaches the bank at
that E4.

The accumulate at E9 is a one-cycle loop. The product is registered before it
at E8, and the loop holds only the 40-bit adder and the clear select.

The sustained workload issues one ``MAC`` of eight lanes every cycle, which is
8 complex MACs a cycle. It is given cycle by cycle in the Uluru-MVU interface
specification, section 10. Four result rows let a store read a row exactly 12
cycles after its last write while the next product already writes another
row. The other holds (result queue credit, reset, the AXI4 free cycle) are
listed in the interface specification, section 6.4.

6. Memories
===========

The 18 SRAMs are the kit's fakeram views, each behind its wrapper. They are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 9 10 12 21

   * - Memory
     - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Power for IR
     - Wrapper and instance
   * - vector memory
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702
     - 4 a slice, 16
     - 5 mW each
     - ``mvu_sram_256x64`` ``u_vmem.u_bank0`` to ``u_bank3``
   * - constant memory
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 2,793
     - 2
     - 14 mW each
     - ``mvu_sram_256x256`` ``u_const.u_buf0``, ``u_buf1``

The macros have one port and no write mask, and their read data is valid
only in the cycle after an access. Ops access a bank at E4 with address and
data from E3 registers and capture the read data at E5. An AXI4 beat to vector
memory writes one 64-bit word in the same bank and address of every slice and
waits for a cycle in which no op uses that bank at E4. After 16 cycles of
waiting the intake lets no part leave for one cycle, so no op uses any bank
at E4 of that empty issue slot, and the AXI4 access takes it. The per-word strobe rule and its errors are given in the
Uluru-MVU interface specification, section 7.3.

The constant memory has an active buffer, read by ops at E3, and an inactive
one, reached by AXI4. Each op carries its buffer select from issue, so a swap
never waits for the ops in flight. AXI4 accesses to the constant memory wait
four cycles after a swap, until the last op that carried the old buffer has
read it.

The Liberty views of the macros are typical only. Their arcs carry a 10%
derate at every corner, and every figure that rests on them (macro timing,
macro power, and the IR drop and power density of section 8) is an estimate.
The kit's behavioural models OR each write into the old word, so the
testbench uses its own models of the same ports with plain writes.

7. Floorplan
============

7.1 Outline
-----------

The outline is 5:1, between the scalar core to the north and the data-memory
fabric to the south. Each region is sized from the area of its cells after
the scan swap, grown by 15% for repair, the clock tree and hold buffers,
together with its macros at 52% utilization. The slices set the height of
the die, and each width follows from that height.

The height was derived in run clean_placement, built from a clean checkout
with three multipliers a lane. A slice held 4,180 um2 of cells after the scan
swap, which grow to 4,807 um2, and four banks of 2,809 um2. Its 7,616 um2 at
52% need 14,647 um2. The top area held 2,704 um2 of cells, grown to 3,110 um2,
and two constant macros of 5,586 um2. Its 8,696 um2 at 52% need 16,722 um2.
With four slices, the top area and two channels of 9.99 um in a row at 5:1,
the height h satisfies 5h^2 = 75,310 um2 + 19.98 um x h, which gives h =
124.74 um, exactly 462 rows of 0.27 um. The slice's setup fixes this height,
and each floorplan rounds its width up to eight placement sites (0.432 um).

The outline is fixed from the frozen RTL's areas, as run eighth_pass built
them. Its slice synthesized to the same 32,794 cells and came to the same
117.504 um. The top's own logic shrank to 18,288 synthesized cells (18,442 in
run clean_placement), and its area came to 133.920 um, eight sites narrower.
That width places the top's cells after the scan swap between 2,672 and 2,696
um2, whose exact figure is not recorded. With the top area's 16,705 um2, the
same equation gives 124.73 um, so the height of 462 rows stands. The regions
as built are listed below.

=============  ===========================================  ===================  ==========  ============
Region         Content                                      Size (um)            Area (um2)  Utilization
=============  ===========================================  ===================  ==========  ============
slice          4,807 um2 of cells, 2,809 um2 of SRAM        117.504 x 124.740    14,657.4    52.0%
top area       cells grown by 15%, 5,586 um2 of SRAM        133.920 x 124.740    16,705.2    51.8 to 52.0%
channel        repeaters of the outer slices' nets          9.990 x 124.740      1,246.2
die            4 slices, 2 channels, top area               623.916 x 124.740    77,827.3    5.002:1
=============  ===========================================  ===================  ==========  ============

The utilization above is the floorplan's. The routed slice of run eighth_pass
fills 51.6% of its area. The die-area goals of sign-off are these areas
rounded up to 10 um2: at most 14,660 um2 for the slice and at most 77,830 um2
for the top. Because each floorplan derives its width from the netlist, a
netlist that outgrows the frozen areas widens the outline and fails those
goals.

The plan's estimate was 121 um of height. The scan netlists are larger than
the 0.15 um2 a cell that it assumed (the slice's 4,180 um2 against
3,750 um2, the top's 2,704 um2 against 1,950 um2), so a die at 121 um would
have been wider than 5:1.

7.2 Placement of the slices
---------------------------

From west to east the die holds slice 0, a channel, slice 1, the top area,
slice 2, a channel and slice 3. Slices 2 and 3 are mirrored (MY), so the inner
edge of every slice faces the top area. The top area is in the centre because
the transpose and reduction paths then span two slices on each side, not
four. Each channel is 10 um rounded down to the site grid, 9.99 um, against
the limit of 12 um, and run eighth_pass measured 9.99 um.

In the top area the two constant macros stand side by side in the middle, the
west one mirrored (MY), so that both pin sides face a central spine, 20 um
wide, holding the read multiplexer and the AXI4 write path. The spine carries
1,558 macro pins and the AXI4 write data into them. At 12 um its south mouth
held the router's last violations. The macros take 66.5 um of the 133.92 um
width and 84 um of the height, and leave 23.7 um to each side. The logic
serving slices 0 and 1 lies west of them, and that serving slices 2 and 3
east of them. Intake, decode and the AXI4-Lite slave lie along the north
edge, and the AXI4 slave along the south edge, in the 40.7 um of height that
the macros leave, under their pins.

7.3 Inside a slice
------------------

The four banks stand at the slice's outer edge in two columns of two, which
take 84 um of the 124.74 um height. Four banks in one column would need 168 um,
and turning them would put their M4 supply stripes parallel to the slice's M5
straps. The banks are not rotated. They are mirrored (MY) in the slice's own
frame, because the kit puts their pins on the west side and the pins must face
the lanes. The outer column is flush with the slice boundary.

Across the slice the width is used as follows, from the outer edge.

========================================  ===========
Item                                      Width (um)
========================================  ===========
outer bank column                         16.72
pin channel for the outer column          10.01
inner bank column                         16.72
halo                                      2.0
lanes, register matrix and control        72.05
**slice**                                 **117.504**
========================================  ===========

Halos of 2 um are kept free of standard cells on every bank side that faces
them, and the macros sit on the placement grid. The 10 um pin channel
includes the halos of both columns, which leaves 6 um of rows for the access
registers of the outer column. Their nets reach the lanes through the 40.7 um of
height that the banks leave above and below them, because inside a slice only
M5 crosses a bank. The register matrix and the lanes lie between the banks
and the inner edge.

7.4 Pins
--------

The slice's signal pins stand on its inner edge on M4, two tracks (0.096 um)
apart. Its 1,026 pins take 98.5 um of the 124.74 um edge. The clock, reset
and scan pins stand on M5: ``clk``, ``rst_n`` and the scan inputs on the
north edge, and ``scan_en``, ``test_mode`` and the scan outputs on the south
edge.
Scan port k stands over the k-th strip of the logic area, in which its chain
is stitched.

The top's pins stand on the edges listed below. The north and south pins
stand over the top area, under which their logic lies.

==============  ==========================================================  =====
Edge            Interfaces                                                  Pins
==============  ==========================================================  =====
north           ``bundle_``, ``result_``, ``cfg_phase``, ``s_axil_``,       306
                ``clk``, ``rst_n``, ``cfg_rst_n``
south           ``s_axi_``                                                  634
west and east   ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``       154
==============  ==========================================================  =====

The 634 AXI4 pins on the 129.9 um of the top area's south edge between its
halos stand about 0.2 um apart. North and south pins are on M5, clear of the
top area's M5 straps. West and east pins are on M6, because M1 to M5 over a
slice belong to the slice, and they keep clear of the via rows under the M8
straps. Each scan input stands in the north half of its side, where the
chains begin, and each scan output in the south half.

7.5 Routing over the slices
---------------------------

Slices route on M1 to M5 and the top on M1 to M7. M8 and M9 carry power.
Nothing but the top's M6 and M7 routing and the M8 and M9 grid lies over a
slice.

The outer slice's nets cross the inner slice on M6, which runs horizontally at
a 0.064 um pitch and so gives 1,949 tracks over the 124.74 um height. The
slice's 1,026 signal pins take 53% of them, and their repeaters stand in the
channel. With the top area at one end of the die instead, the nets of three
slices (about 3,100) would cross the nearest slice, which is not possible on
1,949 tracks.

The grid's via stacks from M8 to the slice's M5 straps land on M6 and M7
under M8 straps of 0.64 um, so a row of stacks takes about eleven M6 tracks.
The M8 straps stand every 5.4 um, alternating between the rails, so their 23
rows over a slice take about 253 tracks. Together with the 1,026 nets that is
66% of M6 over a slice, against the ceiling of 75% (1,461 tracks). The
straps were 0.32 um wide, with five tracks a row, until sign-off read 1.80%
of drop on ``VDD`` against the top's 1.6% (run second_pass).

8. Power
========

Both supplies run on M1 and M2 rails under the cells. Each slice adds M5
straps, which also reach the M4 supply pins of its banks, and has its power
pins on M5. The top adds M5 straps in its own area and M8 and M9 straps over
the whole die, with via stacks from M8 to the slices' M5 straps.

The static IR-drop limit of 2% per rail is shared out between the levels,
since their drops add. The shares are listed below.

=========  ==========  ==============
Level      Share       At 0.63 V
=========  ==========  ==============
``mvu``    1.6%        10.1 mV
slice      0.4%        2.5 mV
total      2.0%        12.6 mV
=========  ==========  ==============

The top's straps are listed below. The M9 straps are the top's power pins.

=========  ===========  =============================  =============================
Layer      Width (um)   Pitch of one rail (um)         Extent
=========  ===========  =============================  =============================
M5         0.216        2.88                           top area and channels
M8         0.32         10.8 (rails alternate at 5.4)  whole die
M9         1.6          10.0 (rails alternate at 5.0)  whole die
=========  ===========  =============================  =============================

The top is fed at its bumps, one for each rail every 50 um, on the M9 straps
under each 16 um bump pad. Its M8 and M9 straps are sized for its share. The
slice's own run is fed at the points where the top's via stacks land on its
M5 straps, so the drop along M5 between stacks is counted once.

The SRAMs take 108 mW (16 at 5 mW and 2 at 14 mW) and the logic about 60 mW.
The 168 mW on the 0.080 mm2 die give about 2.1 W/mm2, which is the grid's main
sizing case. These figures are estimates
until the workload run gives the activity. SLVT cells are at most 35% of the
cells at each level.

9. Test and clock gating
========================

Full scan uses 16 chains in each slice and 12 at the top, none longer than
350 flops. The flop ceilings follow below.

=========  ======  =================  ==============
Level      Chains  Flops a chain      Flop ceiling
=========  ======  =================  ==============
slice      16      at most 350        5,600
``mvu``    12      at most 350        4,200
=========  ======  =================  ==============

The scan ports stand in the RTL with their outputs tied low. Flops are
swapped for ``SDFH`` scan flops after synthesis, and the chains are stitched
in placement order. No chain ends on the first stage of a synchronizer. The
chain numbering at the ports is given in the Uluru-MVU integration notes,
section 5.

Registers with an enable are clock gated through ``mvu_icg``, whose test
enable is ``scan_en`` or ``test_mode``.

The top's clock tree is built for the top's own registers. Each slice's clock
pin is driven from the root buffer's net through a BUFx12 at the root and one
more wherever a stretch would exceed 130 um or cross a slice. The top's
registers then wait behind buffers at the root until their mean arrival meets
the slices' registers, whose arrival is the pin's plus the insertion delay
that the slice's Liberty view gives. The gate of the divided clock
``cfg_clk`` is driven from the tree net that puts the ``cfg_clk`` registers
at the same mean. The SRAM clock pins hang on the register tree, not on a
tree of their own. The SRAM inputs need about 50 ps of hold, so hold buffers in front
of them are expected. They are counted and reported apart from the logic. The
flat timing script keeps a few picoseconds of hold margin inside the slice for
the difference between flat and hierarchical timing.

10. Size table
==============

The planned figures are corrected from the measured counts, level by level.
The table below holds both. Synthesis counts come from the flow's synthesis
(``make synth``, mapped to ASAP7 for delay at 1,250 ps, before the scan swap),
so they include the buffers that synthesis inserts but no clock tree or hold
buffer. The slice's placed figures come from the slice placement run
(``runs/slice_placement.rst``), which had four multipliers a lane.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Item
     - Planned
     - Measured
   * - cells in each slice
     - 25,000
     - 32,794 (34,608 with four multipliers)
   * - cells in the top's own logic
     - 13,000
     - 18,442
   * - cells in all
     - 113,000
     - 149,618
   * - SRAMs
     - 18
     - 18
   * - ``MULTS_PER_LANE``
     - 4 (3 accepted)
     - 3
   * - flops in each slice
     - at most 5,600
     - 3,504 (3,646 with four multipliers)
   * - flops at the top
     - at most 4,200
     - 3,669
   * - hold buffers at each level
     - counted apart
     - not yet measured (no clock tree yet)
   * - clock tree cells at each level
     - counted apart
     - not yet measured (no clock tree yet)
   * - SLVT share at each level
     - at most 35%
     - slice 15.0%, top 13.9% after synthesis
   * - slice outline
     - 115 x 121 um (estimate)
     - 126.1 x 121.0 um (four multipliers)
   * - die outline
     - 607 x 121 um (estimate)
     - not yet measured
   * - slice signal pins
     - 1,180 budget (1,026 listed)
     - 1,026

The slice has about a third more cells than planned, and the top about 40%
more. About 2,400 of the slice's cells and 1,000 of the top's are buffers that
synthesis inserts for fanout. The cells are smaller than the plan assumed
(4,439 um2 for the slice's scan netlist, about 0.13 um2 a cell against 0.15),
so the slice's area grew less than its count. No breakdown by unit has been
made yet. Nothing was added or removed to reach a figure.
