.. ------------------------------------------------------------------
.. integration.rst: notes for chip integration of the MVU
.. ------------------------------------------------------------------

==============================
Uluru-MVU integration notes
==============================

1. Block
========

The MVU is delivered as one hard block, ``mvu``, placed between the scalar
core to the north and the data-memory fabric to the south. Its four lane
slices (``u_slice0`` to ``u_slice3``) are one hardened block, ``mvu_slice``,
placed four times inside it. The block has one clock input, ``clk``, at
800 MHz, and two asynchronous resets. The configuration clock ``cfg_clk`` is
made inside the block and is not a port. Behaviour at the ports is specified
in the Uluru-MVU interface specification, and the floorplan and clocking in
the Uluru-MVU design specification, sections 4.1 and 7.

The design is not signed off. In run eighth_pass the slice gave SIGNOFF PASS,
and the top passed every sign-off check but DRC, whose only findings (1,080
M4.W.3 markers) lie on the M4 supply pins of the banks inside the slices,
where the sign-off command draws no pins. Every figure below names the run
that made it.

1.1 Outline
-----------

The outlines of both levels are listed below, with their areas in run
eighth_pass. The die-area goals of sign-off are these areas rounded up to
10 um2.

=============  ======================  ==========  ==========  ==================================
Level          Outline (um)            Area (um2)  Goal (um2)  Note
=============  ======================  ==========  ==========  ==================================
``mvu``        623.916 x 124.740       77,827.3    77,830      aspect 5.002:1
``mvu_slice``  117.504 x 124.740       14,657.4    14,660      slices 0 and 1 R0, 2 and 3 MY
=============  ======================  ==========  ==========  ==================================

From west to east the top holds slice 0, a channel of 9.99 um, slice 1, the
top's own area (133.920 um wide), slice 2, a channel and slice 3. The slices
fill the whole height, so every slice edge but the inner one lies on the die
edge or a channel.

1.2 Pins and layers
-------------------

The pins of both levels stand as listed below. The top's north and south pins
stand over its own area, and on each side the scan inputs take the north
half and the scan outputs the south half.

.. list-table::
   :header-rows: 1
   :widths: 13 13 48 10 16

   * - Level
     - Edge
     - Pins, in order
     - Layer
     - Count
   * - ``mvu``
     - north
     - ``s_axil_*``, ``clk``, ``rst_n``, ``cfg_rst_n``, ``cfg_phase``,
       ``bundle_*``, ``result_*``, west to east
     - M5
     - 306
   * - ``mvu``
     - south
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
       ``s_axi_r*``, west to east
     - M5
     - 634
   * - ``mvu``
     - west
     - ``scan_in`` and ``scan_out`` bits 0 to 5 and 12 to 43, ``scan_en``
     - M6
     - 77
   * - ``mvu``
     - east
     - ``scan_in`` and ``scan_out`` bits 6 to 11 and 44 to 75,
       ``test_mode``
     - M6
     - 77
   * - ``mvu``
     - whole die
     - ``VDD``, ``VSS`` (the M9 straps)
     - M9
     -
   * - ``mvu_slice``
     - inner
     - ``slice_id``, ``op_*``, ``col_rd_in``, ``col_rd_out``,
       ``col_wr_in``, ``col_wr_out``, ``const_row``, ``red_in``,
       ``red_out``, ``vm_*``, north to south, one pin every second track
       (0.096 um)
     - M4
     - 1,026
   * - ``mvu_slice``
     - north
     - ``clk``, ``rst_n``, ``scan_in[15:0]``
     - M5
     - 18
   * - ``mvu_slice``
     - south
     - ``scan_en``, ``test_mode``, ``scan_out[15:0]``
     - M5
     - 18
   * - ``mvu_slice``
     - north and south
     - ``VDD``, ``VSS`` (the ends of the M5 straps)
     - M5
     -

The inner edge of a slice is its east edge in its own frame, so slices 2 and
3 present it on the west. The slices route on M1 to M5. The top routes
signals on M2 to M7 and clocks on M4 to M7, and M8 and M9 carry only its
power grid. Over a slice lie only the top's M6 and M7 routing and its M8 and
M9 grid. The top's abstract blocks every layer that the top uses, M1 to M9,
so no chip wiring crosses the block.

2. Ports and budgets
====================

The ports are grouped by interface, and every group stands on one edge. The
budgets below are the delays outside the block, counted from the mean clock
arrival at the block's registers to the input pin and from the output pin
to the capturing edge at that mean (section 6). The minimum delay outside
the block is taken as zero for hold. Each input is taken as driven by a
``BUFx2_ASAP7_75t_R``, and each output drives the load given.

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
   * - ``scan_in``, ``scan_out``
     - west and east
     - ``clk``
     - 625 ps
     - 625 ps
     - 5 fF
     - chip scan controller
   * - ``rst_n``, ``cfg_rst_n``
     - north
     - ``clk``
     - 1.25 ns
     -
     -
     - chip reset
   * - ``scan_en``, ``test_mode``
     - west, east
     -
     -
     -
     -
     - chip scan controller

The resets are asynchronous and reach only the reset synchronizers. Each is
given an arrival of zero on ``clk`` and a maximum delay of one core period
from the pin, and removal is not checked, because release is synchronized
in each domain. ``scan_en`` and ``test_mode`` are held at 0 in functional
mode and at 1 in shift mode, and are never timed as data. In shift mode
every data, AXI4-Lite and scan port is held to 4 ns each way with the loads
above, with ``clk`` at 100 MHz. Only the functional and shift modes are constrained.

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
mid-traffic, and they may be released in either order. The minimum widths of
the reset pulses, the edges at which a reset begins and the outputs fall, and
what a reset of both pins means for the AXI4 master are given in the
Uluru-MVU interface specification, section 9.1. A master sees every transfer
accepted or refused consistently on both sides of a port.

The domains are listed below.

=============  ===============  ===========  ============================================
Domain         Pin              Clock        Contents
=============  ===============  ===========  ============================================
core           ``rst_n``        ``clk``      intake, pipeline, slices, AXI4 slave,
                                             constant memory control, result queue
configuration  ``cfg_rst_n``    ``cfg_clk``  AXI4-Lite slave and registers
=============  ===============  ===========  ============================================

The slices take the top's synchronized core reset as a synchronous reset, so
every slice sees a core reset at the same edge. The release times are given
in the Uluru-MVU interface specification, section 9.3. ``clk`` must run for
them to hold, because the synchronizers release on clock edges. While both
pins are low, ``cfg_clk`` is stopped. A core reset alone never stops it.

What each reset alone does at every port is given in the Uluru-MVU interface
specification, section 9.2. The following consequences concern the
integration.

* A core reset alone does not abandon AXI4 bursts in progress. The fabric
  may keep running: after the release the block accepts and discards the
  remaining write beats of an open burst and answers it with ``SLVERR``, and
  returns the remaining beats of an open read burst with zero data and
  ``SLVERR``. Beats accepted before the reset may or may not have been
  written. A reset of both pins together clears the burst tracking.
* A configuration reset alone drops pending AXI4-Lite transactions, and the
  master must abandon them likewise. Queued bundles wait and leave after the
  release, and ops in flight finish with the configuration that they carried.
* The register matrix, the result rows and the memories keep their contents
  through either reset, apart from the writes of ops that a core reset drops.
* The registers that each reset keeps or clears, and the register writes that
  take effect around a reset, are listed in the Uluru-MVU interface
  specification, sections 9.1 and 9.2. A swap written just before or during a
  core reset is lost.

5. Scan
=======

The block has 76 scan chains: 12 of the top's own and 16 in each slice.
Scan bit n of ``scan_in`` and ``scan_out`` is the input and output of one
chain, numbered as follows.

=================  ==================  ===============
Scan bits          Chains              Level
=================  ==================  ===============
11 to 0            top chains 11 to 0  ``mvu``
27 to 12           chains 15 to 0      ``u_slice0``
43 to 28           chains 15 to 0      ``u_slice1``
59 to 44           chains 15 to 0      ``u_slice2``
75 to 60           chains 15 to 0      ``u_slice3``
=================  ==================  ===============

Slice k's chain i is scan bit 16k+12+i. The chain lengths of run eighth_pass
are listed below. The reset synchronizers' flops keep their asynchronous
clear and stay out of the chains.

=============  ======  ==================  =========================
Level          Chains  Flops a chain       Limit
=============  ======  ==================  =========================
``mvu``        12      293 to 300          350
``mvu_slice``  16      219                 350
block          76      17,609 in all
=============  ======  ==================  =========================

Shift needs ``scan_en`` and ``test_mode`` high and ``clk`` at 100 MHz or
less. ``test_mode`` holds every clock gate open, including the divider, so
every flop shifts on ``clk``. A load of the longest chain takes 300 shift
cycles, 3.0 us at 100 MHz. In run eighth_pass a gate-level shift simulation
passed through all 76 chains of the final netlists of both levels.

6. Clocks
=========

``clk`` has a period of 1.25 ns in functional mode and 10 ns in shift mode,
both with a 50% duty cycle. The block's own trees balance every register of
the top, the slices and the divided clock ``cfg_clk`` as one group (Uluru-MVU
design specification, section 4.1). The block is timed with 30 ps of setup
and 8 ps of hold uncertainty on every clock, which is all that it allows for
the jitter of the chip's clock.

The port budgets of section 2 count from the mean clock arrival at the
block's registers, not from the ``clk`` pin. The chip's clock tree must
therefore treat the ``clk`` pin as a sink with the block's insertion delay,
which the top's Liberty views give as the minimum and maximum clock tree
paths of ``clk``, and reach it that much earlier than the registers of the
block's partners. The same holds for each slice inside the top, whose pin is
driven early by the slice view's insertion delay.

The clock figures of both levels are listed below. The sign-off command
measures port-register skew at SS against 62.5 ps. The project's own check
holds every port register within 30 ps of the port registers' mean, and the
slices' registers within 30 ps of the top registers' mean.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``mvu_slice``
     - ``mvu``
   * - clock insertion delay at SS
     - not recorded in run eighth_pass; 227.6 ps in run sixth_pass (clock
       stage, earlier build)
     - not recorded in run eighth_pass
   * - clock insertion delay at FF
     - not measured
     - not measured
   * - port-register skew at SS, sign-off
     - 51.7 ps (run eighth_pass)
     - 30.6 ps (run eighth_pass)
   * - port-register skew at FF, sign-off
     - not measured (sign-off measures SS only)
     - not measured (sign-off measures SS only)
   * - port registers about their mean at SS, own check
     - fail: inputs spread 96.1 ps, worst +51.7 ps, 145 registers outside
       30 ps; outputs spread 16.6 ps (run eighth_pass)
     - fail: inputs pass; 4 of 815 output registers outside 30 ps, worst
       +30.6 ps; slice 1 33.1 ps before the mean (run eighth_pass)
   * - port registers about their mean at FF, own check
     - fail: inputs spread 74.8 ps (run eighth_pass)
     - fail: inputs pass; slice 3 33.2 ps after the mean (run eighth_pass)
   * - clock slew at TT, sign-off (limit 60 ps)
     - 42.3 ps (run eighth_pass)
     - passed, figure not recorded (run eighth_pass)

The insertion delays are written into the Liberty views of the hand-off
(section 9). Until a hand-off of run eighth_pass is written, the chip's
clock plan has no measured latency of the block.

7. Power
========

The block has two supplies, ``VDD`` and ``VSS``. It is fed at bumps, one for
each rail every 50 um in both directions, ``VSS`` half a pitch east of
``VDD``, on the M9 straps under each 16 um bump pad. The chip's bump plan
must give at least this feed. The top's grid is listed below.

=========  ===========  ===========================  =============================
Layer      Width (um)   Pitch of one rail (um)       Extent
=========  ===========  ===========================  =============================
M5         0.216        2.88                         top area and channels
M8         0.64         10.8 (rails alternate 5.4)   whole die
M9         1.5          5.0 (rails alternate 2.5)    whole die, the power pins
=========  ===========  ===========================  =============================

Each slice has M1 and M2 rails and M5 straps of 0.216 um every 2.88 um for
each rail, which also reach the banks' M4 supply pins. The top reaches the
slices' M5 straps with via stacks from its M8 straps, and these landings are
the only feed of a slice.

The static IR-drop limit is 2% a rail (12.6 mV at 0.63 V), counted from the
bumps to the cells. It is shared out between the levels, because their drops
add, and drop ahead of the bumps lies outside it. The shares and the figures
of run eighth_pass are listed below.

=============  ===========  ===============================  ==========  ==================================
Level          Share        Measured                         Power       Fed at
=============  ===========  ===============================  ==========  ==================================
``mvu``        1.6%         1.17% (VDD), 1.39% (VSS)         175.6 mW    bump pads on M9
``mvu_slice``  0.4%         0.251% (VSS)                     34.3 mW     via-stack landings on its M5 straps
sum            2.0%         1.64% (VSS of both levels)
=============  ===========  ===============================  ==========  ==================================

The power figures are estimates, because the SRAMs are counted at 5 mW for
each 256x64 macro and 14 mW for each 256x256 macro, on typical-only views.

8. Timing views
===============

Each level's Liberty view is written by OpenROAD's ``write_timing_model`` from
its functional SDC without the driving cell, so that the chip's own drivers
apply. Each corner is written in a session of its own, because with both
corners loaded the fast model took the slow clock-to-output. Every pin carries
the cell library's default slew limit (320 ps), which the timing model does
not write by itself. The SRAM arcs rest on the kit's typical-only views with a
10% derate, so the views are estimates.

A view gives one delay for each clock-to-output arc, which is the level's late
arrival with its 5% late derate in it. Read as it is, hold out of the block
would be timed from a late arrival. The top's SDC therefore derates the slice
views' cell delays early by 0.90 (0.95 / 1.05), which turns the arc back into
an early arrival (Uluru-MVU timing constraints, section 3). In run
eighth_pass, with this derate, the top met hold by +5.8 ps at FF at sign-off,
and flat timing of both levels' netlists met hold out of the slices by +6.6 ps
at FF. The top's own views are written in the same way, so the chip's
constraints should derate the ``mvu`` cell early by 0.90 too.

9. Hand-off views
=================

``make handoff RUN=NAME`` writes the hand-off into ``build/handoff/`` from the
final database of each level. It first checks that every source exists and
that a run is named, and then writes each level's Liberty and SPEF at SS and
FF and the top's abstract, each corner in a session of its own, from the
functional SDC without its driving cell. The slice's abstract is the one on
which the top was built, and the target fails when the slice's database gives
another. The files of each level (``mvu`` and ``mvu_slice``) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - File
     - Content
     - Estimates and limits
   * - ``LEVEL.gds``
     - Layout. The top's holds the four slices' layout.
     - The kit has no layout of the SRAMs, so the 18 macros are empty
       cells. DRC and LVS cover them only as abstracts.
   * - ``LEVEL.lef``
     - Abstract: outline, pins, and obstructions on every layer the level
       uses.
     -
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - Timing model at SS and FF (section 8).
     - Estimates, because of the SRAM arcs.
   * - ``LEVEL.v``
     - Gate netlist of the final database, without fill and tap cells. The
       top's holds the slices and SRAMs as instances.
     -
   * - ``LEVEL.ss.spef``, ``LEVEL.ff.spef``
     - Parasitics of the routed level, extracted with OpenRCX and the kit's
       rules in each corner's session.
     - The SRAMs' internal wiring is not included.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the functional and shift modes, with the generated
       ``cfg_clk`` and the port budgets of section 2.
     -
   * - ``MANIFEST.tsv``
     - One row a file: file, level, kind, corner, mode, SHA-256, size,
       source, run and commit (marked uncommitted when tracked files
       differ from it).
     -

No hand-off has been written from run eighth_pass yet, so no file above is
measured.
