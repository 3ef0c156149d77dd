.. ------------------------------------------------------------------
.. seventeenth_pass.rst: seventeenth pass, both levels from an empty build
.. ------------------------------------------------------------------

==========================================
Run record: seventeenth pass
==========================================

1. Result
=========

This run builds both levels from an empty build folder, on the RTL of
commit 21469b0. The slice was built on the flow of commit 6f9bac2 in a
clone of its own, from 15:00 UTC, on 8 threads; the later commits of this
run change no file that the slice's stages read but for the clock stage's
list of inputs, which now names ``flow/clock_leaves.tcl``, a file that the
slice's clock stage does not source (it sets no leaf span). The top was
built in the project's checkout on the flow of commit ead2312, on the
slice's clock-stage views up to detailed routing (7 threads) and on its
final views from the repair stage on.

2. Top clock stage: leaves within the leaf span (DR-50)
=======================================================

The top's clock stage now gives each group of registers within the leaf
span (30 um half-perimeter, ``clock(leaf_span)`` in ``flow/mvu/clock.tcl``)
on a wider leaf or split net a buffer of its own, driven from the net
above (``flow/clock_leaves.tcl``). On this run's placement it split seven
nets (``reports/clock.span.txt``)::

    clknet_leaf_15_u_reduce.pair_clk                        30.8 um,  14 registers in 2 groups of 29.5/1.2 um
    clknet_leaf_9_u_const.row_clk                           35.9 um,   8 registers in 2 groups of 2.0/3.2 um
    clknet_1_1__leaf_u_axi.u_w_beat_gate.gclk               42.2 um,  10 registers in 2 groups of 4.9/3.4 um
    clknet_leaf_1_u_axi.rdata_clk                           49.1 um,  30 registers in 2 groups of 11.7/19.1 um
    clknet_leaf_6_u_axi.data_clk                            35.3 um,  30 registers in 2 groups of 20.7/3.1 um
    delaynet_14_clk                                         67.1 um,   2 registers in 2 groups of 0.0/0.0 um
    clknet_split_clknet_leaf_11_u_xpose_u_write_gate_gclk  131.6 um,  20 registers in 2 groups of 4.4/4.9 um

The last is the split buffer behind the late ``col_wr_in`` registers of
run ``sixteenth_pass``: the tree builder placed the leaf buffer of
``clknet_leaf_11_u_xpose.u_write_gate.gclk`` beyond a macro from all 20 of
its registers, which lie in two groups 126 um apart, and the split beyond
a macro had moved all 20 to one buffer at their centre.

The same placement was taken through the clock stage of the earlier flow
(commit 6f9bac2) in a scratch clone, on 2 threads, for comparison. It gave
the figures of run ``sixteenth_pass`` again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock stage
     - flow of 6f9bac2
     - flow of ead2312
   * - setup at SS (margin 30 ps), hold at FF
     - +38.9 ps, -2.9 ps
     - +38.1 ps, -4.0 ps
   * - ``make check-clock-leaves`` (30 um)
     - FAIL, 7 of 285 tree nets over the span, the widest 130.5 um
     - pass, 0 of 292, the widest 29.5 um
   * - tree cells, hold buffers
     - 560, 2,333
     - 567, 2,332

``check_port_clocks`` on the new clock-stage database (placement
parasitics, the slice's clock-stage views) passes at SS and FF::

    check_port_clocks inputs clk     pass  675 registers  min  453.8  mean  469.4  max  475.4  spread  21.6  worst  +15.1 ps from the mean  460.3
    check_port_clocks outputs clk    pass  815 registers  min  443.9  mean  471.1  max  487.0  spread  43.1  worst  +26.6 ps from the mean  460.3
    check_port_clocks: PASS   (SS)
    check_port_clocks inputs clk     pass  675 registers  min  266.1  mean  271.1  max  279.2  spread  13.1  worst  +11.6 ps from the mean  267.5
    check_port_clocks outputs clk    pass  815 registers  min  256.0  mean  271.8  max  280.4  spread  24.4  worst  +12.9 ps from the mean  267.5
    check_port_clocks: PASS   (FF)

A note on the figures of runs ``fifteenth_pass`` and ``sixteenth_pass``
for the ``col_wr_in`` registers: they were read as each clock pin's latest
arrival (``arrival_max_rise``). For registers behind a clock gate OpenSTA
also traces a late arrival through the gate's enable register, and on
this clock-stage database the latest arrival of ``col_wr_in[1]`` is
529.4 ps where its clock path through the gate (``report_checks
-format full_clock_expanded``) reaches it at 456.2 ps. Those figures
therefore overstate the gated registers' lateness by about 73 ps, and
sign-off's ``clocks`` check is the measure that counts here.

The top's global route had no overflow and ended at +17.5 ps setup
(margin 15 ps) and -0.3 ps hold at FF, after repair from -13.0 ps.

3. Slice
========

The slice was built in 2 h 8 min, from 15:00 to its final views at 17:28
UTC: clock stage at 15:09, detailed route clean in 58 min (route stage
ended 16:12), repair at 16:42 (+43.4 ps, 43 cells), its ECO round at 17:06
(+43.6 ps setup, +10.1 ps hold at FF, 5 cells, no router violation) and
GDS at 17:08. ``signoff run signoff/mvu_slice.toml --record -j 3`` (26 min)
gave::

    SIGNOFF PASS mvu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4481.6 wire_length_um=2.651e+05 power_mw=34.267 period_ns=1.25
             setup_slack_ns=0.046692 hold_slack_ns=0.00862 timed_endpoints=15674 ...

Every figure equals that of run ``fifteenth_pass``, so ``runs/signoff.csv``
is unchanged: the slice's build repeats from an empty build folder. Its own
checks (``make own-checks`` on 2 threads) give the misses of that run
again: layout PASS (50.2% utilization, SLVT 10.3%, 1,560 hold buffers),
scan shift PASS, port clocks FAIL (input-port registers spread 82.6 ps at
SS and 64.9 ps at FF against the 30 ps allowance), layer RC FAIL (72.2% of
nets within 10%, requirement 9), and ``scripts/check_margins.py
mvu_slice`` PASS on the new sign-off report (sign-off +46.7 ps holds every
stage's floor).

4. Top: route, repair and ECO rounds
====================================

The top's detailed route (7 threads, beside the slice) ran from 16:03 to
17:39 UTC (1 h 37 min) and ended clean; on its extraction with the slice's
clock-stage views it stood at -1.1 ps setup and -31.3 ps hold at FF. The
repair stage (12 threads, the slice's final views) balanced the slices'
clock pins::

    u_slice0     -7.5 ps at SS and  +23.4 ps at FF before, 0 buffers,   -7.5 and  +23.4 ps after
    u_slice1    -36.9 ps at SS and   +0.7 ps at FF before, 1 buffers,   +2.5 and  +21.8 ps after
    u_slice2    -71.1 ps at SS and  -15.5 ps at FF before, 2 buffers,   -9.4 and  +18.8 ps after
    u_slice3     -8.3 ps at SS and  +21.5 ps at FF before, 0 buffers,   -8.3 and  +21.5 ps after

and added 445 cells, among them 4 leaf buffers for clock pins over 50 ps
(10 in run ``sixteenth_pass``) and 20 slew buffers. Its detailed route
stopped twice on pins without access point (``s_axi_rdata[113]$_DFF_P_/SE``
and ``u_intake.g_result[0].entry[34]$_DFF_P_/SE``, DRT-1231), and its
third attempt ended clean at 18:48: +4.9 ps setup at SS, against the
repair stage's margin of 15 ps, and -22.2 ps hold at FF on the constant
macro's inputs. Each ECO round then stopped once on the first of those
pins before routing clean.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 14 30

   * - Round
     - setup
     - hold
     - cells added
     - ended (UTC)
   * - ``eco`` (FF alone, hold)
     - +276.7 ps at FF
     - +4.4 ps at FF
     - 47
     - 19:20
   * - ``eco2`` (SS alone)
     - +15.7 ps at SS
     - +22.3 ps at SS
     - 126
     - 19:51

``signoff run signoff/mvu.toml --only clocks,slack`` in a scratch clone
judged three of these databases on the slice's final views:

* repair: hold failed at SS (-94.3 ps), TT and FF (-53.0 ps) from
  ``u_clkrst.core_hold_n`` (clk) to ``u_clkrst.u_core_cfg_sync.stage1``
  (cfg_clk), a path between the clock and its divided clock that the flow
  leaves to its single-corner rounds; port-register skew failed at SS on
  ``u_reduce.pair_re[53]`` alone, 76.1 ps before the registers' mean of
  452.6 ps against 62.5 ps. That register hangs on the net above the leaf
  buffers of the gated clock ``u_reduce.pair_clk``, a place the tree
  builder gave it in the earlier flow's clock stage as well. No
  ``col_wr_in`` register was over.
* ``eco``: hold -0.6 ps at SS on ``scan_in[2]`` to the scan input of
  ``s_axil_rdata[14]``, every other hold and setup check passed (setup
  +8.4 ps).
* ``eco2``: every slack check passed (setup +15.7 ps, hold +4.3 ps); port
  skew failed on ``u_reduce.pair_re[53]`` alone (76.2 ps).

The fourth round (``eco4``) therefore gives every flip-flop clocked more
than 55 ps before clk's mean at SS a leaf buffer of its own
(``flow/mvu/repair.tcl``, commit a01fae5). A trial of that step on the
repair-stage database added one buffer, before ``u_reduce.pair_re[53]``,
and moved it to 400.2 ps (52.4 ps before the mean). The make run took the
change from its fourth round on; the step runs in that round alone, so the
earlier rounds are as the flow now builds them.

The third round (``eco3``, FF alone) ended at +6.5 ps hold at FF with 16
cells, and the fourth (``eco4``, both corners, from 20:35) added the
early-register buffer::

    repair: early register u_reduce.pair_re[53]$_DFF_P_ 375.5 -> 399.2 ps, 1 buffers

with 31 more cells, and ended clean without a restart at 21:00: +19.3 ps
setup at SS, +5.4 ps hold at FF. ``vt_eco`` swapped no driver, and GDS
and views were written by 21:06.

.. image:: seventeenth_top_final.png

5. Top sign-off and own checks
==============================

A first whole run was stopped after 3 minutes, since it failed on the
pending rows that nothing failed under any more (structure, slack and
equivalence). With the rows of the top that no check failed removed from
``signoff/pending``, ``signoff run signoff/mvu.toml --record -j 10``
(21:11 to 21:44) gave::

    OPEN  drc          3 of 4 items passed, 1275 s
            fail rule/M4.W.3: 1192 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
            note: the deck ran on 164 of the die's 819 windows; --seed draws others
            note: 146522 markers lie in 19 rules that stock blocks break too, and are not judged
    figures: ... synth_cells=18278 cell_area_um2=3489.3 wire_length_um=7.1034e+05 power_mw=174.91
             setup_slack_ns=0.01525 hold_slack_ns=0.006088 timed_endpoints=21022 ...
    SIGNOFF OPEN mvu (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Among the 28: equivalence and the RTL check on the final netlist, clocks
(port-register skew 52.5 ps at SS against 62.5 ps, at ``red_in[56]``; no
``col_wr_in`` register is the worst), gate-level simulation (all 12 tests
on the synthesized and the final netlist from three random starts and all
ones, ``reset_core`` and ``reset_cfg`` among them), and IR drop (1.16% on
VDD and 1.39% on VSS against 1.6%). The figures went to
``runs/signoff.csv``.

The own checks, run on the final database with make holding the final
databases as they are (``make CHECK -o build/mvu/final.odb -o
build/mvu_slice/final.odb``, 4 threads):

* ``check-layout``: PASS (channels 9.99 um, SLVT 7.9%, 2,767 hold
  buffers against a ceiling of 5,897).
* ``check-port-clocks``: FAIL at SS, ``u_slice2`` 33.3 ps before the top
  registers' mean against the 30 ps allowance (the other slices -21.5 to
  -25.0 ps; port registers within it); PASS at FF.
* ``scan-shift``: PASS, every chain of the top and its slices shifted
  through at gate level (231 s).
* ``flat-timing``: FAIL in functional mode at SS, setup -7.7 ps on one
  endpoint, ``s_axi_wvalid`` to the enable of the clock gate
  ``u_axi.u_rdata_gate``, whose clock reaches it at the root of its
  subtree (through ``clkbuf_span_delaynet_14_clk_1``, a buffer of the new
  leaf split) while the port's budget counts from the mean of both levels'
  registers. Hold passes at SS (+22.3 ps) and FF (+6.1 ps), and shift mode
  passes at both corners. The miss is listed in ``signoff/pending``; no
  ECO for it has been written.
* ``check-bank-pads``: PASS on this run's sign-off report, the first top
  report it has read: 1,192 M4.W.3 markers, all on bank M4 pins of the 16
  banks, no marker of another judged rule, and 146,522 unjudged markers in
  19 rules, equal to sign-off's count.
* ``scripts/check_margins.py mvu``: FAIL, the repair stage ended at +4.9
  ps against its 15 ps margin; placement, clock stage and global route
  close, and sign-off's +15.2 ps holds every stage's floor.

6. Not run, open and failed
===========================

* Flat timing misses setup by 7.7 ps on one endpoint, and the repair
  stage misses its setup margin by 10.1 ps (requirement 10), so the top
  is not yet the one to hand over. ``make handoff``, the release run and
  the tag have not been run.
* The top's port-clock check fails at SS on ``u_slice2`` (33.3 ps against
  its 30 ps allowance), and the slice's on its input-port registers, as
  in run ``fifteenth_pass``.
* The slice was built on the flow of commit 6f9bac2. The later flow
  commits change no input of the slice's stages but the clock stage's list
  of inputs (``flow/clock_leaves.tcl``, which the slice does not source),
  so a build from the current commit builds the slice again to the same
  result.
* The top's build folder kept the stamps of the repair stage and the first
  two ECO rounds from before ``flow/mvu/repair.tcl`` gained the fourth
  round's step; those rounds do not run it. The own checks were therefore
  run with make holding the final databases as they are.
