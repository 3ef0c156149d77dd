.. ------------------------------------------------------------------
.. constraints.rst: timing constraints by level, mode and interface
.. ------------------------------------------------------------------

==============================
Uluru-MVU timing constraints
==============================

1. Constraint files
===================

Each level is timed in two modes, and each mode has its own SDC file in
``constraints/``. Times are in ps and capacitances in fF, the units of the
ASAP7 Liberty.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Mode
     - Use
   * - ``mvu_slice.func.sdc``
     - func
     - lane slice at 800 MHz, the flow's placement and repair
   * - ``mvu_slice.shift.sdc``
     - shift
     - lane slice in scan shift at 100 MHz
   * - ``mvu.func.sdc``
     - func
     - top level at 800 MHz with ``cfg_clk``
   * - ``mvu.shift.sdc``
     - shift
     - top level in scan shift at 100 MHz

2. Clocks and modes
===================

The clocks below are created in every file of the mode. Uncertainty is 30 ps
for setup and 8 ps for hold on every clock.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Clock
     - Source
     - Period (ps)
     - Modes
   * - ``clk``
     - port ``clk``
     - 1250, 10000
     - func, shift
   * - ``cfg_clk``
     - output of the clock gate in ``u_clkrst.u_cfg_div``
     - 2500
     - func (top level only)

``cfg_clk`` is generated on the ``GCLK`` pin of the divider's ``ICGx1`` cell,
which is found by its cell type under ``u_cfg_div``. The gate passes every
second ``clk`` pulse, so the clock is described by ``clk`` edges 1, 2 and 5: it
rises with ``clk``, stays high for half a core period and repeats every
2500 ps. The gate's output arc comes from its clock pin alone, so the divided
clock's latency follows the ``clk`` tree and not the enable register. Paths
between ``cfg_clk`` and ``clk`` are single-cycle core paths and are timed.

Case analysis sets the mode on the two test inputs.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - func
     - 0
     - 0
     - scan flops take D, and every clock gate follows its enable
   * - shift
     - 1
     - 1
     - scan flops take SI, and every clock gate is held open

In shift mode the divider's gate is held open too, so every register,
``cfg_clk``'s included, shifts on ``clk``. OpenSTA passes no rising edge
through an ``ICGx1`` whose test enable is held at 1, so the flow's own timing
leaves the gated registers untimed in shift mode. Sign-off times them.

3. Variation
============

Every cell and net delay is derated by 5% (0.95 early, 1.05 late). The
fakeram macros have a typical Liberty view only, so their cell delays are
derated by 10% (0.90 early, 1.10 late) in every mode and at every corner, and
figures that rest on them are estimates. Setup is timed at SS and hold at SS
and FF.

4. Top-level port budgets
=========================

The top's budgets are those of the specification's limits, counted from the
mean clock arrival at the registers by ``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``. Every input is driven by ``BUFx2_ASAP7_75t_R``,
clock included. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Ports
     - Edge
     - Clock
     - In (ps)
     - Out (ps)
     - Load (fF)
   * - ``bundle_*``, ``result_*``, ``cfg_phase``
     - north
     - ``clk``
     - 500
     - 550
     - 5
   * - ``s_axil_*``
     - north
     - ``cfg_clk``
     - 1100
     - 1100
     - 5
   * - ``s_axi_*``
     - south
     - ``clk``
     - 625
     - 625
     - 10
   * - ``scan_in``, ``scan_out``
     - west, east
     - ``clk``
     - 625
     - 625
     - 5
   * - every port, shift mode
     -
     - ``clk``
     - 4000
     - 4000
     - as above

5. Slice port budgets
=====================

Every slice input is registered inside the slice and every slice output comes
from a register, so each path across the slice boundary has a register at
both ends. The period is split between the slice and the top so that the
top's wires between slices, up to about 300 um, get most of it.

The following figures were measured with OpenSTA on the SS LVT Liberty, with
each wire segment taken as its capacitance at the kit's layer RC.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Element
     - Delay (ps)
   * - ``SDFHx1`` clock to output, 10 fF
     - 112
   * - ``BUFx4`` repeater driving 60 um of M6 (10.5 fF)
     - 50
   * - RC of a 60 um M6 segment
     - 4
   * - ``SDFHx1`` setup
     - 27

A path on the top from a slice port over 300 um takes five repeated segments
(270 ps), the top's merge gate (about 30 ps), the register's setup (27 ps) and
5% OCV (about 20 ps), so it needs about 350 ps. From a top register to a slice
port the clock-to-output replaces the merge gate, which gives about 400 ps.
Inside the slice a port reaches its register through one buffer and at most
60 um of wire, about 100 ps with setup, and a register reaches its output port
in about 170 ps. With 30 ps of uncertainty both ends together need about
600 ps of the 1250 ps period.

The outside budget is set to 700 ps in each direction. The top then has about
300 ps over its estimate, and the slice keeps 520 ps for paths that need
170 ps. ``rst_n`` at the slice is the top's synchronized core reset, so it is
timed as a synchronous input under the same budget, as is ``slice_id``, which
the top ties per instance.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Ports
     - In (ps)
     - Out (ps)
     - Load (fF)
   * - ``op_*``, ``col_*``, ``red_*``, ``const_row``, ``vm_*``, ``rst_n``,
       ``slice_id``, ``scan_in``, ``scan_out``
     - 700
     - 700
     - 5
   * - every port, shift mode
     - 4000
     - 4000
     - 5

Slice inputs are driven by ``BUFx2_ASAP7_75t_R`` in the flow's SDC. The
slice's Liberty view for the top must be written from an SDC without that
driving cell, because the view would otherwise count the driver into every
arc.

6. Exceptions
=============

Every exception carries its reason in a comment directly above it in the SDC.
There is no false path between clocks and no clock group.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Exception
     - Reason
   * - case analysis on ``scan_en`` and ``test_mode``
     - selects the mode (section 2)
   * - ``set_max_delay 1250 -ignore_clock_latency -from {rst_n cfg_rst_n}``
       (top)
     - the reset pins are asynchronous; each reaches its synchronizers' first
       stages as data and, through one gate, the clears that act only while
       both pins are low, all within one core period
   * - ``set_false_path -hold -from {rst_n cfg_rst_n}`` (top)
     - release is synchronized in each clock domain, so removal is not
       checked at the pins

7. Stage margins
================

Every stage of the flow repairs setup to a margin of its own and must end at
or above it. Each margin covers the largest drift from the end of that stage
to sign-off that the recorded runs show, with a guard band of at least 10 ps,
so that sign-off setup slack is no worse than any stage's slack less its
margin. The detailed route stage ends with its own post-route repair. A
negative drift means that sign-off read more slack than the stage.

Before the margins were set, two causes of drift were removed. In the
slice, the banks' clock pins hung on the register tree and arrived after the
gated write registers, and the bank enable paths fell by 158 ps from the
clock stage to global route (run ``eighth_pass``). The banks are now clocked
from the root ahead of the tree, and global route repairs slew, setup and
hold on its own parasitics. At the top, clock gate enables were timed at
placement against ideal clocks, while the tree clocks each gate 29 to 250 ps
ahead of its registers. Placement now gives each gate an earlier ideal
latency of 15 ps for every doubling of its registers.

The following table gives the drifts of the lane slice and the margins that
``flow/mvu_slice/setup.tcl`` sets.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Stage
     - ``full_pass``
     - ``eighth_pass``
     - Margin
   * - placement
     - 154.8 ps
     - 153.0 ps
     - 170 ps
   * - clock tree
     - 73.3 ps
     - 44.5 ps
     - 85 ps
   * - global route
     - -8.3 ps
     - -113.2 ps
     - 15 ps
   * - detailed route and repair
     - -3.5 ps
     - -30.3 ps
     - 10 ps

The following table gives the drifts of the top and the margins that
``flow/mvu/setup.tcl`` sets. Runs ``fourth_pass`` and ``fifth_pass`` were
measured together, and only to the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - ``fourth_pass``, ``fifth_pass``
     - ``seventh_pass``
     - ``eighth_pass``
     - Margin
   * - placement
     - 89.6 ps
     - 104.1 ps
     - 110.1 ps
     - 125 ps
   * - clock tree
     - 4.8 ps
     - not recorded
     - -3.7 ps
     - 30 ps
   * - global route
     - not recorded
     - not recorded
     - -22.4 ps
     - 15 ps
   * - detailed route and repair
     - not recorded
     - not recorded
     - 4.2 ps
     - 15 ps

``scripts/check_margins.py`` fails a level when a stage ends below its
margin or when sign-off slack falls below a stage's slack less its margin.
The margins were set before the run that they judge and are never raised
after it.
