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
