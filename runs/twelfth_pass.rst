.. ------------------------------------------------------------------
.. twelfth_pass.rst: twelfth pass, the slice's crowded strip and the top
.. ------------------------------------------------------------------

==========================================
Run record: twelfth pass
==========================================

1. Result
=========

This run looked for the cause of the slice's slow detailed route beside
its pin wall (DR-44) and took the top on the RTL of commit 21469b0 past its
routed stage for the first time. It did not close. Two slice trials ran
from the flow of run ``eleventh_pass`` with one change each, and the top's
repair stages ran as a trial on the routed databases of run
``eleventh_pass``. The second slice trial routed clean in 1 h 26 min and
met every stage margin, and its sign-off run found that the clock stage's
scan re-ordering, in the flow since run ``tenth_pass``, had changed the
netlist's function (section 2.5, DR-47). That fault is mended in the flow,
and checked at the clock stage only.

Start times are UTC. The machine has 15 cores, and the runs beside each
other used 15 threads in all.

2. Slice
========

2.1 Two cuts a rail in the grid's stacks
----------------------------------------

Seven of the 11 violations that run ``eleventh_pass``'s detailed route left
were M3 spacings against the grid's via stacks at x = 110.8 to 111.3 um,
where each rail under an M5 strap carried a V2 array of six cuts and an M3
pad 0.198 um wide. Commit c865c99 limited the stacks to two cuts a rail
(``add_pdn_connect -max_columns 2``), which narrowed the M3 pad to
0.080 um, and ``make signoff`` ran from an empty build from 22:16 on 8
threads for the slice and 7 for the top's early stages.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``eleventh_pass``
     - two cuts a rail
   * - M3 resources in global routing
     - 487,081
     - 529,480 (+8.7%)
   * - placement setup (margin 170 ps)
     - +175.6 ps
     - +172.3 ps
   * - clock stage setup (margin 85 ps), hold buffers
     - +88.5 ps, 1,726
     - +89.5 ps, 1,787
   * - global route setup (margin 15 ps), hold at FF
     - +18.5 ps, +4.6 ps
     - +24.5 ps, -10.6 ps
   * - detailed route, violations after iterations 1 to 6
     - 15,097, 4,237, 3,948, 1,348, 1,052, 875
     - 16,257, 5,815, 5,308, 2,661, 2,301, 2,107

From the fourth iteration on the route carried about twice the violations
of run ``eleventh_pass``, so the run was stopped at 00:25 in its seventh
iteration, with the top's early route beside it, and commit e7bf1ad put the
full arrays back. The wider M3 did not make the strip routable, so the
pads were not its cause.

2.2 Column write registers clocked one level earlier
----------------------------------------------------

The clock stage of run ``eleventh_pass`` placed 1,726 hold buffers. Traced
from each input port, 757 of them stood between a ``col_wr_in`` port and
its port buffer, and 288 more in front of the ``u_regcol.w_vector``
registers, about four for each of the 256 ports, all beside the pin wall
at y = 50 to 80 um. On that run's routed slice at FF, the 256 registers
behind ``u_regcol.u_w_vector_gate`` were clocked 17.1 ps after the mean of
all registers (27.8 ps at most), because the tree builder hangs a gate's
own subtree of three levels after a leaf of the main tree, while the port
budgets count from that mean. The paths out of these registers kept at
least 10.5 ps of hold slack at FF.

Commit 9feeadb drives a clock gate that a level names from the net above
its leaf buffer (``clock(early_gates)``), and the slice names that gate.
The trial copied run ``eleventh_pass``'s build up to placement, whose
stamps match, and ran the clock stage on 3 threads and the route stage on
8 from 00:37.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``eleventh_pass``
     - gate one level earlier
   * - clock stage setup (margin 85 ps), hold at FF
     - +88.5 ps, +8.1 ps
     - +89.0 ps, +7.0 ps
   * - hold buffers at the clock stage
     - 1,726
     - 1,367
   * - of them before ``col_wr_in`` port buffers
     - 757
     - 390
   * - of them before ``w_vector`` registers
     - 288
     - 254
   * - global route setup (margin 15 ps), hold at FF
     - +18.5 ps, +4.6 ps
     - +35.6 ps, +2.7 ps
   * - global route wire length
     - 332,862 um
     - 325,167 um
   * - cell area in the 5 by 10 um bins at x = 105 to 110 um, y = 40 to 80 um
     - 49, 72, 60, 62%
     - 38, 56, 52, 46%
   * - detailed route, violations after iterations 1 to 5
     - 15,097, 4,237, 3,948, 1,348, 1,052
     - 13,184, 2,408, 2,003, 323, 128
   * - detailed route, end
     - 11 violations after 24 iterations, 4 h 8 min
     - 0 violations after 12 iterations, 1 h 26 min
   * - detailed route setup (margin 10 ps), hold at FF
     - +5.6 ps, +5.8 ps
     - +31.4 ps, +6.5 ps

The route stage's log gives::

    global_route   setup slack    35.6 ps  TNS       0.0 ps (ss)  hold slack     2.7 ps (ff)
    route          setup slack    31.4 ps  TNS       0.0 ps (ss)  hold slack     6.5 ps (ff)
    route          router violations 0

The first four iterations still took 11 to 25 min each, as the whole slice
is routed in them, but from the fifth on each took under 6 min, where run
``eleventh_pass`` spent 7 to 18 min an iteration on one or two threads in
the strip. The strip's cell area fell by 11 to 16 points, and the route
stage now closes to its margin with 21 ps to spare. The late gate was
therefore the cause of DR-44: it put the hold chains of 256 ports into the
strip where the column write registers and their tree already stood.

The trial's routed slice is shown below (``scripts/layout_boxes.tcl`` and
``scripts/layout_image.py`` on its ``route.odb``): the banks on the left,
the pin wall on the right.

.. image:: twelfth_slice_route.png

2.3 Post-route repair
---------------------

``make signoff-level`` took the trial's slice on from 02:14 on 8 threads.
The repair stage read the route stage's extraction (setup +31.4 ps, hold
+6.5 ps at FF), made 9 clock buffers SLVT, and added 52 cells (4 slew
buffers, 13 buffers of design repair and 35 hold buffers), with no setup
violation left; it removed the wires of 108 nets. Its detailed route
stopped at 02:48 on a pin without access point (``row_data[32]$_DFF_P_/D``,
DRT-1231) after 867 and 397 violations in two iterations, and
``flow/run_repair.sh`` started it again with that pin's net unrouted. The
second attempt gave 867, 397 and 375 violations in its first three
iterations, then 15, 3, 3 and 0, and the stage ended at 03:37 at +30.0 ps
of setup and +9.6 ps of hold at FF. The ECO round added 4 hold buffers and
ended clean at 04:29 at +30.5 ps and +9.7 ps.

2.4 Sign-off
------------

``signoff run signoff/mvu_slice.toml`` on the final database gave::

    FAIL  equiv        5 of 6 items passed, 300 s
            fail registers: 187 of 3504 registers' next states differ from the synthesised netlist: acc1_im[12], ...
    FAIL  rtl          5 of 6 items passed, 523 s
            fail registers: 794 of 3504 registers' next states differ from the RTL: acc1_im[12], ...
    FAIL  clocks       10 of 11 items passed, 614 s
            fail pending/slew/*: nothing fails under the pending row mvu_slice:clocks:slew/*: remove the row
    ERROR power        0 of 1 items passed, 669 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL: result 0 mismatch: ...
    ERROR ir           0 of 1 items passed, 669 s
    FAIL  gatesim      13 of 24 items passed, 692 s
    FAIL  record       11 of 14 items passed, 0 s
    SIGNOFF FAIL mvu_slice (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, clocks, record

Slack (setup +30.5 ps at SS, hold +9.0 ps at FF), port-register skew
(43.3 ps against 62.5 ps), clocks (the clock pin slew of DR-43 now passes,
so the pending row was removed), DRC, LVS, routing and the bench on RTL
passed. The layout's netlist, however, computes another function: gate-level
simulation fails every bench run, and power and IR drop could not run
because they simulate the workload on that netlist. The record check fails
on the missing power figure and on cell area and wire length, 4.7% and 2.3%
under the recorded ``eighth_pass``.

The project's own checks gave: layout PASS (utilization 50.1%, SLVT 10.3%,
1,508 hold buffers), scan shift PASS, stage margins PASS (every stage
closes to its margin and sign-off holds every floor), port clocks FAIL
(input-port registers spread 81.9 ps at SS, 75 of 1,005 outside the 30 ps
allowance), layer RC FAIL (73.7% of nets within 10% against 90%).

2.5 The scan re-ordering fault
------------------------------

``signoff run --only equiv``, each in its own folder, on the trial's
databases read with their stage's netlist, located the fault: the placed
database passed, and the clock stage, global route, route and repair
databases each failed on the same 187 registers. Two clock stages were
then built on the same placement, one without the scan re-ordering and one
without the early gate. The first passed and the second failed on the same
187 registers.

The re-ordering (``flow/scan_order.tcl``, from run ``tenth_pass``) takes
each chain's scan-out load off the old last flop and puts it on the new
one. Where a chain's last flop fed the scan-out port through a buffer that
also drove functional loads, that buffer moved with it, and its loads
read another register: the chains' tails in lane 1's multiplier and
accumulators, the rounding and ``red_out``. Runs ``tenth_pass`` and
``eleventh_pass`` carried the same fault, but neither reached sign-off.
The re-ordering now moves only the part of the scan-out path that drives
nothing else (design review, DR-47). On the same placement, the clock
stage with the fix (14 threads) ended at +90.4 ps setup and +7.0 ps hold
at FF with the same 1,367 hold buffers and chain order, and its database
passed the equivalence check (``--only equiv``, 6 of 6 items), and its
netlist (written from that database) shifted through all 16 chains in
``scripts/scan_shift.sh``. No route or sign-off run of a layout with the
fix was made, so the route figures of sections 2.2 and 2.3 belong to a netlist whose
chain tails carry the fault.

3. Top
======

The top's early stages of section 2.1 were stopped with that run. The
top's repair stage then ran as a trial on the routed top of run
``eleventh_pass`` (RTL of commit 21469b0) with views and a GDS written
from that run's routed slice (``flow/views.tcl`` with ``VIEW_STAGE=route``,
one corner a session, and ``flow/finish.tcl`` from the route stage). Their
abstract is the same as that of the slice's clock-stage views on which the
top was routed. The stage ran as ``flow/run_repair.sh route repair`` on 7
threads from 23:49.

The round's balance of the slices' clock pins (DR-45), by its own measure
with the routed slice's views, gave::

    repair: slice u_slice0     -7.9 ps at SS and  +21.0 ps at FF before, 0 buffers,   -7.9 and  +21.0 ps after
    repair: slice u_slice1    -38.0 ps at SS and   -2.5 ps at FF before, 1 buffers,   +0.7 and  +18.3 ps after
    repair: slice u_slice2    -81.4 ps at SS and  -25.2 ps at FF before, 2 buffers,  -20.3 and   +8.8 ps after
    repair: slice u_slice3     +2.1 ps at SS and  +27.9 ps at FF before, 0 buffers,   +2.1 and  +27.9 ps after

With the clock-stage views the same round had left ``u_slice2`` at -2.6 ps
at SS (run ``eleventh_pass``); the routed views give the slice more
insertion, and the round stops where a further buffer would take FF past
the allowance. The round then added 408 cells and removed the wires of 875
nets. Its detailed route gave 8,648 and 868 violations in its first two
iterations and stopped 1 h 17 min in on a pin without access point
(``issue_rshift[1]$_DFF_P_/D``, DRT-1231), and ``flow/run_repair.sh``
started it again. The second attempt was stopped at 01:48 in its first
iteration: with the four ECO rounds after it, the top could not reach a
GDS before the end of the working day, and the threads went to the slice.
The top has no repaired database, GDS, sign-off run or own checks on the
new RTL from this run.

4. Not run, open and failed
===========================

* A slice from an empty build with the fix of DR-47. A build of commit
  6383a19 from an empty folder on 8 threads repeated the trial's clock
  stage (+89.0 ps, 1,367 hold buffers) and the first two iterations of its
  detailed route (13,184 and 2,408 violations) exactly, and was stopped
  then.
* The slice's sign-off: equivalence, RTL check, gate-level simulation,
  power and IR drop fail on the trial's netlist (DR-47); port-register
  clocks and layer RC fail the project's own checks.
* The top's repair stage on the new RTL (stopped), its ECO rounds, GDS,
  sign-off run with ``check-bank-pads``, flat timing and own checks, and
  the trial of the ``tool:`` row for rule M4.W.3 with this sign-off
  version, which needs a top GDS.
* ``make handoff``, the release run and its tag.
