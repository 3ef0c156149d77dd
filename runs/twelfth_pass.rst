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
``eleventh_pass``.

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
iterations.

The run was still in this detailed route when this record was committed.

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

* A slice from an empty build with the column write gate one level
  earlier: the trial reused run ``eleventh_pass``'s placement and built
  its clock stage on 3 threads, where ``make signoff`` uses 8.
* The top's repair stage on the new RTL (stopped), its ECO rounds, GDS,
  sign-off run with ``check-bank-pads``, flat timing and own checks, and
  the trial of the ``tool:`` row for rule M4.W.3 with this sign-off
  version, which needs a top GDS.
* ``make handoff``, the release run and its tag.
