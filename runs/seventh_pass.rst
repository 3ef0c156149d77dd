.. ------------------------------------------------------------------
.. seventh_pass.rst: seventh pass, the top from routing to sign-off
.. ------------------------------------------------------------------

==========================================
Run record: seventh pass
==========================================

1. Result
=========

The top of run ``sixth_pass`` was built from an empty build folder on the
slice's final views and stopped after its detailed route. This run takes
that routed database through the post-route repair, four ECO rounds, a
flavour swap, GDS and a whole sign-off run. The slice is the one of
``sixth_pass`` (SIGNOFF PASS, recorded), unchanged.

The repair stages ran on the flow of commit dae6fa1, the fourth ECO round on
9b7bff5, and the flavour swap on 38b2d0e. Those commits changed
``flow/repair.tcl``, which every repair and ECO stage reads, so their stage
stamps no longer match: ``make finish`` on a later commit repairs the top
again from its routed database, and the slice from its own.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``mvu``, this run
     - ``mvu``, ``fifth_pass``
   * - SIGNOFF verdict
     - OPEN, 29 checks pass; drc open (a ``tool:`` row), recorded (see 4)
     - OPEN, 25 checks; routing, drc, clocks, electrical, record open
   * - setup WNS at SS, sign-off
     - +8.0 ps
     - +18.2 ps
   * - hold WNS, sign-off
     - +5.9 ps (FF)
     - +5.3 ps
   * - port-register skew, sign-off
     - 26.7 ps
     - 108.2 ps
   * - clock slew at TT, sign-off
     - 32.4 ps
     - 57.3 ps
   * - slew misses, sign-off
     - none
     - 12 at SS, up to 355 ps
   * - router violations
     - 0
     - 2
   * - IR drop, sign-off
     - 1.38%
     - 1.39% (VSS)
   * - cells placed, without taps and fill
     - 27,710
     - 27,580
   * - DRC, sign-off
     - 1,438 M4.W.3 markers, all on bank pins
     - 1,700 M4.W.3 markers, all on bank pins

2. Post-route repair
====================

2.1 Restart on DRT-1231
-----------------------

The repair stage added 780 cells (295 buffers for 360 slew misses, 90
slew buffers on 81 nets, 384 hold buffers, 11 leaf buffers) and removed the
wires of 1,609 nets. Its detailed route stopped in the second iteration,
37 minutes in::

    [ERROR DRT-1231] Pin u_reduce.shift_at\[27\]$_DFF_P_/D does not have access point
    repair: DRT-1231 on u_reduce.shift_at\[27\]$_DFF_P_/D, added to build/mvu/reports/repair.unreachable

Until now the stage removed that pin's net's wires and routed again in the
same session, from the failed attempt's state; in ``sixth_pass`` the
slice's repair stopped three times that way and its fourth attempt ended
with 1,428 violations. ``flow/run_repair.sh`` now starts the stage again
from its input database, and the new attempt removes the wires of every
pin's net found so far before its detailed route. The second attempt
routed to 0 violations in 15 iterations (12,840, 1,631, 1,093, 285, 186,
180, 180, 142, 142, 118, 34, 8, 3, 3, 0), in 1 h 20 min on 12 threads.
``tests/run_repair.sh`` checks the restart with a stand-in for openroad.

2.2 Sign-off of the repaired database
-------------------------------------

A whole sign-off run on the repaired database, streamed as it stood,
showed where the ECO rounds had to work::

    FAIL  slack        35 of 42 items passed
          fail setup/func/SS: -0.036829 ns, u_reduce.pair_re[55]$_DFF_P_/QN to u_reduce.group_re[168]$_DFF_P_/D; 2 of 10058 endpoints miss
          fail hold/func/FF: -0.062325 ns, u_intake.mhold[90]$_SDFFE_PN0P_/QN to elem_shift[0]$_SDFF_PN0_/SI; 65 of 10056 endpoints miss
    OPEN  electrical   fail slew/func/SS: 108 pins over; worst _26549_/C 0.5455 ns (at most 0.32)
    SIGNOFF FAIL mvu (not signed off): 24 passed; failed: routing, slack, clocks; open: drc, electrical, record

The routing and clocks checks failed only on their pending rows, which no
longer matched: the router left no violation, port-register skew read
27.1 ps (108.2 ps in ``fifth_pass``) and clock slew 59.9 ps at TT. The
setup miss is a scan flop's weak QN driving 30 fF across the reduction
tree, and the hold misses lie between ``clk`` and ``cfg_clk``, which a
session with both corners leaves unchecked.

3. ECO rounds
=============

The rounds below are those of the Makefile. Times are on 12 threads.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 12 12 22

   * - Round
     - Corners
     - Changes
     - Setup (ps)
     - Hold (ps)
     - Detailed route
   * - repair
     - SS, FF
     - 780 cells, 1,609 nets
     - -36.8 (SS)
     - -37.3 (FF)
     - 15 iterations, 1 h 20 min (after a stop of 37 min)
   * - eco
     - FF
     - 155 hold buffers, 291 nets
     - +278.7 (FF)
     - +5.4 (FF)
     - 5 iterations, 28 min
   * - eco2
     - SS
     - 178 cells (85 slew, 4 hold, 1 clock leaf), 362 nets
     - +11.7 (SS)
     - -41.1 (SS)
     - 7 iterations, 29 min
   * - eco3
     - FF
     - 76 hold buffers, 149 nets
     - +276.7 (FF)
     - +5.5 (FF)
     - 6 iterations, 24 min
   * - eco4
     - SS, FF
     - 48 cells (29 slew, 10 hold, 2 clock leaves, 6 slew buffers), 100 nets
     - +8.7 (SS)
     - +5.9 (FF)
     - 5 iterations, 27 min
   * - vt_eco
     - SS, FF
     - 1 driver to SLVT, no routing
     - +8.6 (SS)
     - +5.9 (FF)
     - none

Every round ended with no router violation. Each figure is the flow's, on
the round's own extracted wires.

3.1 Clock leaves in two groups
------------------------------

The second round's hold miss at SS lay on the transpose registers: a leaf
buffer that the round placed at the centre of eight ``col_wr_in``
registers, three at x = 248 um and five at x = 372 um, drove 42.5 fF, so
their clock pins saw 121 ps of slew at SS and came 32 ps later::

    clock_split_016007/Y (BUFx8_ASAP7_75t_L)   42.5 fF  80.6 ps  588.4 ps
    col_wr_in[73]$_DFF_P_/CLK                          121.4 ps  620.7 ps
    -41.1   slack (VIOLATED)

After the third round, sign-off's timing checks (``--only
slack,clocks,electrical``) passed setup (+8.3 ps) and hold (+5.5 ps) but
read 140.9 ps of clock slew at TT on those pins against 60 ps. The leaf
repair now gives each group of slow clock pins within 30 um its own buffer,
and the fourth round loads both corners. Its partial sign-off run passed
slack (42 of 42) and clocks, and left one slew miss, ``_26268_/A`` at
320.5 ps against 320 ps.

3.2 Flavour swap
----------------

``flow/vt_eco.tcl`` gives the driver of each slew miss the next faster
flavour (RVT to LVT, LVT to SLVT). The flavours share one layout, so the
routed wires stand and only the GDS changes. It swapped ``wire16270``
from ``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_SL``.

4. Sign-off
===========

The whole run on the flavour swap's database, with the testbench of
commit 2d80ef8, failed only on three pending rows that no longer matched::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row mvu:electrical: remove the row
    FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row mvu:clocks: remove the row
    FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row mvu:routing: remove the row
    OPEN  drc          3 of 4 items passed
          fail rule/M4.W.3: 1438 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL mvu (not signed off): 25 passed; failed: routing, clocks, electrical; open: drc, record

Setup is +8.0 ps at SS and hold +5.9 ps at FF in both modes, port-register
skew 26.7 ps, clock slew 32.4 ps at TT, and IR drop 1.38%. The mutants
check passed (all 29 of 30, control 20 of 20) with the testbench's new
checks of reads during a burst and of stores cut by a core reset. ``check_bank_pads.py`` finds
all 1,438 M4.W.3 markers on bank M4 pins, as in ``fifth_pass``: the
``tool:`` row stands, tried again with signoff 1.6d.

With those three rows and the record's row removed, the run was repeated
with ``--record``, which wrote the top's figures to ``runs/signoff.csv``::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mvu (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

A plain whole run then compared the figures with the new row::

    PASS  record       16 of 16 items passed
    SIGNOFF OPEN mvu (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

Every check passes but drc, whose only rule is the ``tool:`` row above. The top's layout is pictured in
``runs/top_final.png``.

5. Own checks
=============

The project's own checks ran on the final database (flat timing on both
levels' final netlists and SPEF).

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - layout
     - pass
     - channels 9.99 um; SLVT 2,037 of 27,710 cells (7.4%); 4,134 hold
       buffers against a ceiling of 5,452
   * - port clocks, SS
     - fail
     - top's port registers pass (inputs spread 38.0 ps, outputs 51.1 ps);
       slice 1 at 31.3 ps before the registers' mean against 30 ps
   * - port clocks, FF
     - pass
     - inputs spread 31.3 ps; slices within 21.8 ps
   * - scan shift
     - pass
     - all 76 chains, 934 cycles
   * - flat timing, func, SS
     - pass
     - setup +11.7 ps, hold +9.6 ps; into slices +98.6 ps
   * - flat timing, func, FF
     - fail
     - hold -2.6 ps on 19 paths out of slice 3 into ``col_wr_in``
   * - flat timing, shift
     - fail
     - hold -220.6 ps at SS, -153.4 ps at FF, ``cfg_clk`` to ``clk``
   * - flat timing, shift, test enables released (later script)
     - fail
     - SS passes, hold +9.6 ps over 7,184 top and 28,008 slice endpoints
       (800 and 1,620 before); FF hold -2.6 ps on the same 19 paths as
       in function mode
   * - stage margins
     - fail
     - placement +112.1 ps less 100 ps asks for +12.1 ps; sign-off +8.0 ps

The flat setup miss of ``fifth_pass`` (-185.7 ps into slice 0) is gone,
since the slices' views now carry the slew limit. The hold misses at FF
lie on the slices' output paths, which the top reads with the slice's
timing view 8.5 ps better than flat timing does. In shift mode, stock
OpenSTA passes no edge through the divider's clock gate that ``test_mode``
holds open, so ``cfg_clk`` starts at 0 ps where function mode puts the
gate's output at about 420 ps at SS, and sign-off times shift hold at
+5.9 ps or better. The script now sets the gates' test enables to 0 in
shift mode, so that the gates pass the edge along the same arc. Run again
on this database, shift mode times every register behind a gate and
passes at SS.

5.1 Hold out of the slices
--------------------------

The slice's timing view gives each output one clock-to-output arc, which
``write_timing_model`` takes from the slice's late arrival, with the late
derate of 1.05 in it. The top then derates it early by 0.95, so that hold
out of the slices reads close to the slice's nominal delay. Compared with
the slice alone, the fast view's arc at 1.44 fF stands 0.922 to 1.009 times
the slice's own early arrival at each output (0.912 to 1.012 in the slow
view), and ``col_wr_out[19]`` reads 201.7 ps at the top against 193.6 ps
flat.

The top's SDC now derates the views' cell delays early by 0.90, about
0.95 / 1.05. Sign-off's timing group, run on this run's final database with
that SDC, reads::

    fail hold/func/SS: -0.006716 ns (at least 0), u_slice1/red_out[6] to u_reduce.pair_re[89]$_DFF_P_/D; 11 of 10056 endpoints miss, by 0.03281 ns in all
    fail hold/func/FF: -0.004659 ns (at least 0), u_slice3/col_wr_out[19] to col_wr_in[211]$_DFF_P_/D; 40 of 10056 endpoints miss, by 0.09054 ns in all

At FF this is 2.1 ps under flat timing on the same path. At SS it is
pessimistic, because flat timing there reads that path at +9.8 ps: the
slower clock edge at the slice's pin delays the slice's first tree buffer,
which the view does not see. The database was repaired without the
derate, so these misses stand until the top is built again.

6. Not run
==========

No ECO round was run for the flat hold misses at FF or for the stage
margin: the first needs a hold margin on the slices' outputs, and the
second a placement stage closed to a margin sized from this run's drift
(+104.1 ps). The slice's own port-register check still fails (93.7 ps at
SS, ``sixth_pass``). Neither level has been built on the refitted layer RC
or on the current repair stages.
