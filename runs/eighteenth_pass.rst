.. ------------------------------------------------------------------
.. eighteenth_pass.rst: eighteenth pass, the top without the gate split
.. ------------------------------------------------------------------

==========================================
Run record: eighteenth pass
==========================================

1. Result
=========

This run builds the top from an empty build folder on the RTL of commit
21469b0 and the flow of commit 2d131eb, where a clock gate is no longer a
register of a clock leaf (DR-51). The top was built by make in the
project's checkout, its place stage on 12 threads, its clock stage on 11,
its route stage on 12 and its repair stage and every stage after it on 14,
on the slice's clock-stage views up to detailed routing and on its final
views from the repair stage on. Its clock stage ran on a copy of
``flow/clock_leaves.tcl`` whose comment differed from that of commit
2d131eb; run again in a scratch clone on the committed file, on 11
threads, it wrote an identical database (SHA-256 e7b565d2...), so make at
this commit finds the top's stages current.

The slice is that of commit b2b18c7, built from an empty build folder on 8
threads, whose figures equal those of run ``seventeenth_pass`` (The top did not reach its ECO rounds' end, so neither its sign-off run nor
its own checks ran. Flat timing (``scripts/flat_timing.tcl``) was run by
hand on the routed top, its netlist written from ``route.odb`` and its
route-stage SPEF, with the slice's final netlist and SPEF, in functional
mode::

    flat_timing mean_arrival              clk 467.6 ps over the registers and banks of both levels
    flat_timing setup                pass WNS     38.8 ps  TNS        0.0 ps
    flat_timing setup top                 worst     38.8 ps  TNS        0.0 ps      0 of  7316 endpoints failing, s_axi_wvalid to u_axi.u_rdata_gate.u_cell/ENA
    flat_timing hold top                  worst   -100.8 ps  TNS     -100.8 ps      1 of  7200 endpoints failing, u_clkrst.core_hold_n$_DFF_P_/QN to u_clkrst.u_core_cfg_sync.stage1$_DFF_PN0_/D
    flat_timing: FAIL, 1 rules failed       (SS)
    flat_timing hold top                  worst    -53.7 ps  TNS     -164.5 ps     30 of  7128 endpoints failing, u_clkrst.core_hold_n$_DFF_P_/QN to u_clkrst.u_core_cfg_sync.stage1$_DFF_PN0_/D
    flat_timing hold out of slices        worst     -4.5 ps  TNS      -11.6 ps      5 of  1073 endpoints failing, u_slice2/red_out[78]$_DFF_P_/QN to u_reduce.pair_im[78]$_DFF_P_/D
    flat_timing: FAIL, 1 rules failed       (FF)

The gate path that missed by 7.7 ps on the final top of run
``seventeenth_pass`` stands at +38.8 ps here. The hold misses are those
that the route stage leaves to the repair stage and the ECO rounds: the
path from ``u_clkrst.core_hold_n`` to ``u_clkrst.u_core_cfg_sync.stage1``
missed hold by 94.3 ps at SS on the repair-stage database of run
``seventeenth_pass`` too, and its final top passed flat timing's hold at
SS and FF. These figures are of an unfinished top and judge nothing.
PASS). The later commits change one input of the slice's stages,
``flow/clock_leaves.tcl``, which its clock stage lists but does not
source, since the slice sets no leaf span. Its clock stage was run again
on this commit's file, on 8 threads, and wrote a database identical byte
for byte to the one it had (SHA-256 04d0d63b...), so make finds every
later stage of the slice current.

The clock gate split of run ``seventeenth_pass`` is gone, and the top's
worst path, from ``s_axi_wvalid`` to the enable of the read-data clock gate
``u_axi.u_rdata_gate``, now closes at every finished stage: placement
+128.0 ps (margin 125), clock stage +38.9 ps (30), global route +48.4 ps
(15), detailed route clean, and +53.7 ps on the route's extraction with
the slice's final views. Flat timing of the routed top with the final
slice reads +38.8 ps at SS on that path, where the final top of run
``seventeenth_pass`` missed by 7.7 ps. The repair stage's detailed route
stopped three times on pins without access point; its fourth attempt
ended clean at +29.0 ps against its 15 ps margin, and the run was stopped
during the first ECO round. Flat
timing on the repair stage's database reads only +0.4 ps on the gate path,
since the slices' clock balance moves the flat mean later while the top's
flow counts the budget from its own registers. This top has no ECO rounds,
GDS, sign-off run or own checks.

2. Clock stage and global route
===============================

The placement repeats that of run ``seventeenth_pass`` (+128.0 ps at SS).
The clock stage now splits six nets over the 30 um leaf span, where it
split seven; ``delaynet_14_clk``, the net of a delay buffer that drives the
clock gates ``u_axi.u_rdata_gate`` and ``u_reduce.u_red_gate`` 67 um apart,
is no longer among them. ``make check-clock-leaves`` passes (0 of 272 tree
nets over 30 um, the widest 29.5 um).

The same placement was taken through the clock stage and global route of
the earlier flow (commit 5117bb2) in a scratch clone, on 3 threads. The
path from ``s_axi_wvalid`` to the enable of ``u_axi.u_rdata_gate`` is the
top's worst at each of these stages. The gate leads the subtree of the
AXI4 read data, so its clock arrives about 200 ps before the registers'
mean, from which the port's budget counts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage, figure
     - flow of 5117bb2 (gate split)
     - flow of 2d131eb
   * - clock stage, setup at SS (margin 30 ps), hold at FF
     - +38.1 ps, -4.0 ps
     - +38.9 ps, -2.9 ps
   * - clock stage, tree cells, hold buffers
     - 567, 2,332
     - 566, 2,335
   * - global route before repair: the gate's clock pin at SS
     - 306.3 ps
     - 301.9 ps
   * - global route before repair: setup at SS on the gate's enable
     - +17.5 ps
     - +13.5 ps
   * - global route after repair (margin 15 ps), hold at FF
     - +17.5 ps, -0.3 ps
     - +48.4 ps, -2.6 ps

With the split, the gate hangs on a buffer of its own beside it, and its
clock comes 4.4 ps later; the path then stands above the global route's
15 ps margin and the stage's repair leaves it. Without the split the path
stands at +13.5 ps, and the repair buffers 13 of the 15 loads of the
inverter ``_15311_`` on it off the path (``global_route.timing.rpt``)::

    15   17.0   66.8   36.9 1304.9 ^ _15311_/Y (INVx3_ASAP7_75t_SL)    before repair
     2    2.8   20.3   14.1 1282.1 ^ _15311_/Y (INVx3_ASAP7_75t_SL)    after repair

In run ``seventeenth_pass`` that inverter kept its 15 loads, and the path
went on to -1.1 ps at the route stage and +4.9 ps at the repair stage
(margin 15 ps), and to -7.7 ps in flat timing.

3. Route and repair
===================

The route stage (12 threads) ended at 17:04 UTC: global route without
overflow, and a detailed route clean after 10 iterations (16,708, 3,569,
2,759, 298, 147, 42, 5, 2, 2, 0) in 1 h 36 min, at +12.8 ps setup on the
slice's clock-stage views (``u_slice3/red_out[20]`` to
``u_reduce.pair_re[70]``) and -19.3 ps hold at FF. The gate path stood at
+53.7 ps there.

The repair stage (14 threads, the slice's final views) read +53.7 ps setup
and -19.3 ps hold on the route's extraction, balanced the slices' clock
pins::

    u_slice0     -9.9 ps at SS and  +21.2 ps at FF before, 0 buffers,   -9.9 and  +21.2 ps after
    u_slice1    -42.2 ps at SS and   -4.1 ps at FF before, 1 buffers,   -4.0 and  +16.8 ps after
    u_slice2    -74.6 ps at SS and  -18.5 ps at FF before, 2 buffers,  -13.5 and  +15.5 ps after
    u_slice3    -11.3 ps at SS and  +19.1 ps at FF before, 0 buffers,  -11.3 and  +19.1 ps after

found no setup path under its 15 ps margin, and added 511 cells (6 leaf
buffers for clock pins over 50 ps, 15 slew buffers and 260 hold buffers
among them), which left 1,053 nets to route again.

Its detailed route stopped three times on a pin without access point
(DRT-1231, section 5), and ``flow/run_repair.sh`` started the stage again
each time with those pins' nets routed afresh. The fourth attempt, from
18:54 UTC, routed clean after 7 iterations and ended at 20:01::

    repair         setup slack    29.0 ps  TNS       0.0 ps (ss)  hold slack   -49.1 ps (ff)
    repair         router violations 0, cells added 511, nets rerouted 1056

The repair stage thus closes to its 15 ps margin (requirement 10), where
that of run ``seventeenth_pass`` ended at +4.9 ps; its worst path is the
gate path again. The hold misses at FF are left to the ECO rounds, as in
the earlier runs. The first ECO round had started when the run was
stopped.

Flat timing on the repair stage's database (netlist from ``repair.odb``,
the stage's SPEF, the final slice) reads much less on the same path::

    flat_timing mean_arrival              clk 480.7 ps over the registers and banks of both levels
    flat_timing setup top                 worst      0.4 ps  TNS        0.0 ps      0 of  7314 endpoints failing, s_axi_wvalid to u_axi.u_rdata_gate.u_cell/ENA

The top alone counts the port's budget from the mean of its own
registers, and flat timing from the mean of both levels' registers. The
repair stage's slice balance added three buffers ahead of slices 1 and 2,
which moved the slices' registers, and with them the flat mean, later:
from 467.6 ps on the route stage's database to 480.7 ps. The gate's clock
does not follow, so from the route stage's extraction to the repair stage
the path lost 38.4 ps in flat timing against 24.7 ps alone, the difference
close to the 13.1 ps by which the flat mean moved. The flow judges only the top alone, so it cannot see that
loss; this is the standing cause of the flat-timing miss, and it has not
been mended.

.. image:: eighteenth_top_route.png

The routed top of the route stage: the slices as abstracts (orange), the
constant-memory macros in the top's own area, and the top's cells (blue).

4. Sign-off and own checks
==========================

The top did not reach its ECO rounds' end, so neither its sign-off run nor
its own checks ran. Flat timing (``scripts/flat_timing.tcl``) was run by
hand on the routed top, its netlist written from ``route.odb`` and its
route-stage SPEF, with the slice's final netlist and SPEF, in functional
mode::

    flat_timing mean_arrival              clk 467.6 ps over the registers and banks of both levels
    flat_timing setup                pass WNS     38.8 ps  TNS        0.0 ps
    flat_timing setup top                 worst     38.8 ps  TNS        0.0 ps      0 of  7316 endpoints failing, s_axi_wvalid to u_axi.u_rdata_gate.u_cell/ENA
    flat_timing hold top                  worst   -100.8 ps  TNS     -100.8 ps      1 of  7200 endpoints failing, u_clkrst.core_hold_n$_DFF_P_/QN to u_clkrst.u_core_cfg_sync.stage1$_DFF_PN0_/D
    flat_timing: FAIL, 1 rules failed       (SS)
    flat_timing hold top                  worst    -53.7 ps  TNS     -164.5 ps     30 of  7128 endpoints failing, u_clkrst.core_hold_n$_DFF_P_/QN to u_clkrst.u_core_cfg_sync.stage1$_DFF_PN0_/D
    flat_timing hold out of slices        worst     -4.5 ps  TNS      -11.6 ps      5 of  1073 endpoints failing, u_slice2/red_out[78]$_DFF_P_/QN to u_reduce.pair_im[78]$_DFF_P_/D
    flat_timing: FAIL, 1 rules failed       (FF)

The gate path that missed by 7.7 ps on the final top of run
``seventeenth_pass`` stands at +38.8 ps here. The hold misses are those
that the route stage leaves to the repair stage and the ECO rounds: the
path from ``u_clkrst.core_hold_n`` to ``u_clkrst.u_core_cfg_sync.stage1``
missed hold by 94.3 ps at SS on the repair-stage database of run
``seventeenth_pass`` too, and its final top passed flat timing's hold at
SS and FF. These figures are of an unfinished top and judge nothing.

5. Not run, open and failed
===========================

* The top's ECO rounds, flavour swap, GDS, views, whole sign-off run with
  ``--record`` and own checks (layout, port clocks, scan shift, flat
  timing, the bank-pad check and the stage margins) have not run on this
  top, and its gate-level simulation has not run on the case files of
  commit e0df19a. The run was stopped during the first ECO round.
* The repair stage's detailed route stopped three times on a pin without
  access point (DRT-1231), each on the scan input of a register of the
  top (``s_axi_rdata[230]``, ``s_axi_rdata[48]``, ``u_reduce.pair_re[57]``),
  and ``flow/run_repair.sh`` started it again each time; each attempt
  cost about 25 minutes.
* The M4.W.3 ``tool:`` row was not tried again, since this run did not
  reach the top's GDS.
* The comparison of section 2 ran the earlier flow to global route only.
  Why the path of run ``seventeenth_pass`` lost a further 18.6 ps from
  global route to the route stage was not traced.
* The hold repairs of the flow give ``repair_timing -hold`` no setup
  margin, so a hold buffer may take a path's setup slack down to zero;
  on this top's clock stage a hold buffer (``hold12660``, 25.5 ps at SS
  on global routes) stands on ``s_axi_wvalid`` ahead of the gate path,
  where the port's tightest hold endpoint, ``u_axi.w_err``, keeps 8.6 ps
  of hold slack at FF. Bounding hold repair by the stage margins has not
  been tried.
