.. ------------------------------------------------------------------
.. integration.rst: notes for chip integration of the MVU
.. ------------------------------------------------------------------

==============================
Uluru-MVU integration notes
==============================

1. Block
========

The MVU is delivered as one hard block, ``mvu``, with its four lane slices
placed inside it. Its outline is a 5:1 rectangle of about 607 x 121 um
(estimate), placed between the scalar core to the north and the data-memory
fabric to the south. It has one clock input, ``clk``, at 800 MHz, and two
asynchronous resets. The configuration clock ``cfg_clk`` is made inside the
block and is not a port. Behaviour at the ports is specified in the Uluru-MVU
interface specification, and the floorplan and clocking in the Uluru-MVU
design specification.

2. Ports and budgets
====================

The ports are grouped by interface, and every group stands on one edge. The
budgets below are the delays outside the block, measured from the launching
clock edge to the input pin and from the output pin to the capturing clock
edge. The minimum delay outside the block is taken as zero for hold. Each
input is taken as driven by a ``BUFx2_ASAP7_75t_R``, and each output drives
the load given.

.. list-table::
   :header-rows: 1
   :widths: 24 9 10 11 11 10 25

   * - Group
     - Edge
     - Clock
     - Input
     - Output
     - Load
     - Partner
   * - ``bundle_*``
     - north
     - ``clk``
     - 500 ps
     - 550 ps
     - 5 fF
     - scalar core
   * - ``result_*``
     - north
     - ``clk``
     - 500 ps
     - 550 ps
     - 5 fF
     - scalar core
   * - ``cfg_phase``
     - north
     - ``clk``
     -
     - 550 ps
     - 5 fF
     - AXI4-Lite master (section 3)
   * - ``s_axil_*``
     - north
     - ``cfg_clk``
     - 1.1 ns
     - 1.1 ns
     - 5 fF
     - AXI4-Lite master
   * - ``s_axi_*``
     - south
     - ``clk``
     - 625 ps
     - 625 ps
     - 10 fF
     - data-memory fabric
   * - ``clk``, ``rst_n``, ``cfg_rst_n``
     - north
     -
     -
     -
     -
     - chip clock and reset
   * - ``scan_*``, ``test_mode``
     - west and east
     - ``clk``
     - 4 ns
     - 4 ns
     - 5 fF
     - chip scan controller (shift mode)

The resets are asynchronous and reach only the reset synchronizers.
``scan_en`` and ``test_mode`` are static in functional mode. In functional
mode the resets and the test pins are held to a default budget of 625 ps each
way. In shift mode
every port is held to 4 ns each way with a 5 fF load, with ``clk`` at
100 MHz.

3. Configuration port timing
============================

The AXI4-Lite slave runs on ``cfg_clk``, which is ``clk`` divided by two and
in phase with it. Its rising edges are the ``clk`` rising edges that end a
cycle in which ``cfg_phase`` is high. Every AXI4-Lite input is sampled and
every AXI4-Lite output changes only at those edges.

The master should run on ``clk`` and use ``cfg_phase`` as the enable of the
registers that drive and capture the AXI4-Lite signals. Those registers then
load only at ``cfg_clk`` edges, and each path between them and the block spans
one ``cfg_clk`` period of 2.5 ns, of which 1.1 ns lies outside the block in
each direction. In the master's own constraints these paths are two-cycle
paths on ``clk`` (setup 2, hold 1), which is valid only because of that
enable. ``cfg_phase`` itself comes from a register on ``clk`` and is an output
with the 550 ps budget, so the master has 550 ps to use it as an enable.

A master that is not enabled by ``cfg_phase`` can launch at a ``clk`` edge
between two ``cfg_clk`` edges. Its signals then have one ``clk`` period to the
next ``cfg_clk`` edge, which the budgets do not cover.

4. Resets
=========

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are active low and asynchronous, and each is synchronized inside the block
on assertion as well as on release. Either may be asserted at any time, also in
mid-traffic, and they may be released in either order. A pin that falls alone
must stay low for at least two cycles of its domain's clock. A reset of one
domain alone begins at the second rising edge of that domain's clock after its
pin falls, and the ready and valid outputs of its ports fall at that edge, so a
master sees a transfer accepted or refused consistently. Only while both pins
are low do the outputs fall at once, without a clock edge.

The release times are given in the Uluru-MVU interface specification,
section 9.3. ``clk`` must run for them to hold, because the synchronizers
release on clock edges. While both pins are low, ``cfg_clk`` is stopped. A core reset alone
never stops it.

What each reset alone does at every port is given in the Uluru-MVU interface
specification, section 9.2. The following consequences concern the
integration.

* A core reset alone does not abandon AXI4 bursts in progress. The fabric
  may keep running: after the release the block accepts and discards the
  remaining write beats of an open burst and answers it with ``SLVERR``, and
  returns the remaining beats of an open read burst with zero data and
  ``SLVERR``. Beats accepted before the reset may or may not have been
  written.
* A configuration reset alone drops pending AXI4-Lite transactions, and the
  master must abandon them likewise. Queued bundles wait and leave after the
  release, and ops in flight finish with the configuration that they carried.
* The register matrix, the result rows and the memories keep their contents
  through either reset, apart from the writes of ops that a core reset drops.
* After a configuration reset the registers hold their reset values. A reset
  of ``CBUF.ACTIVE`` from 1 to 0 acts as a buffer swap.

5. Scan
=======

The block has 76 scan chains: 12 of the top's own and 16 in each slice. Each
chain holds at most 350 flops. The exact lengths are not yet measured. Scan
bit n of ``scan_in`` and ``scan_out`` is the input and output of one chain,
numbered as follows.

=================  ==================  ===============
Scan bits          Chains              Level
=================  ==================  ===============
11 to 0            top chains 11 to 0  ``mvu``
27 to 12           chains 15 to 0      ``u_slice0``
43 to 28           chains 15 to 0      ``u_slice1``
59 to 44           chains 15 to 0      ``u_slice2``
75 to 60           chains 15 to 0      ``u_slice3``
=================  ==================  ===============

Slice k's chain i is scan bit 16k+12+i. Shift needs ``scan_en`` and
``test_mode`` high and ``clk`` at 100 MHz or less. ``test_mode`` holds every
clock gate open, including the divider, so every flop shifts on ``clk``. Only
the functional and shift modes are constrained. Scan pins stand on the west
and east edges, and the LEF gives each pin's position.

6. Power
========

The block has two supplies, ``VDD`` and ``VSS``. It is fed at bumps, one for
each rail every 50 um, on the M9 straps under each 16 um bump pad. M8 and M9
carry the block's grid over its whole area, and the block uses every routing
layer up to M9, so no chip wiring crosses it.

The static IR-drop limit is 2% a rail (12.6 mV at 0.63 V), counted from the
bumps to the cells. It is shared out as 1.6% for the top's grid and 0.4% for
the slices' own grid, because their drops add. Drop ahead of the bumps lies
outside this budget. The block's power is about 168 mW (108 mW of SRAM and
about 60 mW of logic), which is an estimate until the workload run has given
the activity.

7. Hand-off views
=================

The views handed to chip integration are built from a clean checkout by the
project's Makefile. They are listed below with the parts that are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - View
     - Content
     - Estimates and limits
   * - GDS
     - Layout of the top with the four slices placed.
     - The kit has no layout of the SRAMs, so the 18 macros are empty
       cells. DRC and LVS cover the macros only as abstracts.
   * - LEF
     - Abstract of the block: outline, pins, routing blockages up to M7 and
       the M8 and M9 power straps.
     - The outline is an estimate until the first floorplan.
   * - Liberty
     - Timing model of the block, written from its functional SDC without
       driving cells, so the chip's own drivers apply. Every pin carries
       the cell library's default slew limit (320 ps), which the timing
       model does not write by itself.
     - Estimate, because the SRAM arcs rest on the kit's typical-only views
       with a 10% derate.
   * - Netlist
     - Routed Verilog netlist of the top, with the slices and SRAMs as
       instances.
     -
   * - SPEF
     - Parasitics of the routed top, extracted with OpenRCX.
     - The SRAMs' internal wiring is not included.
   * - SDC
     - Constraints of the functional and shift modes, with the generated
       ``cfg_clk`` and the port budgets of section 2.
     -

None of these views exists until the first full pass of the flow, and no
figure in them is measured yet.
