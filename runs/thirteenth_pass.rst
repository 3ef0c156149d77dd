.. ------------------------------------------------------------------
.. thirteenth_pass.rst: thirteenth pass, the slice on the mended scan order
.. ------------------------------------------------------------------

==========================================
Run record: thirteenth pass
==========================================

1. Result
=========

This run built the slice on the flow of commit 3581f1a, which mends the
scan re-ordering fault of run ``twelfth_pass`` (DR-47), and took it through
its whole sign-off run. The slice passed every check of function, timing,
power, IR drop, DRC and LVS: equivalence, RTL check and gate-level
simulation, which failed in run ``twelfth_pass``, now pass. It did not sign
off, for two reasons: the electrical check found 7 of the 16 scan-out ports
with no buffer between them and logic, a fault of that mend (section 2.4,
DR-48), and the record check found the cell area outside its recorded
band. The top's early stages ran beside the slice and routed clean; its
repair stage ran as a trial on the slice's final views and was stopped
(section 3). Commit 4e2de10 mends DR-48, and a build of it started at
10:24 (section 4).

Start times are UTC. The machine has 15 cores; the slice ran on 8 threads
and the top on 7 beside it, as ``make signoff`` sets them.

2. Slice
========

2.1 Build
---------

``make signoff SLICE_THREADS=8 TOP_EARLY_THREADS=7`` ran from 06:10 in a
clean clone of commit 0eb916e. The slice's build up to placement was
copied from a build of commit 6383a19, whose stamps match, since the flow
changed after it only in the clock stage's ``flow/scan_order.tcl``; make
redid the clock stage and every stage after it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - ``twelfth_pass`` (scan fault)
     - ``thirteenth_pass``
   * - placement setup (margin 170 ps)
     - +175.6 ps
     - +175.6 ps
   * - clock stage setup (margin 85 ps), hold at FF, hold buffers
     - +89.0 ps, +7.0 ps, 1,367
     - +90.4 ps, +7.0 ps, 1,367
   * - global route setup (margin 15 ps), hold at FF
     - +35.6 ps, +2.7 ps
     - +22.2 ps, +8.1 ps
   * - detailed route, violations after iterations 1 to 12
     - 13,184, 2,408, 2,003, 323, 128, 40, 8, 8, 2, 2, 2, 0
     - 13,328, 2,693, 2,013, 265, 168, 105, 31, 6, 2, 2, 2, 0
   * - detailed route time, setup (margin 10 ps), hold at FF
     - 1 h 26 min, +31.4 ps, +6.5 ps
     - 1 h 31 min, +30.6 ps, +4.2 ps
   * - post-route repair
     - 52 cells, one DRT-1231 restart, +30.0 ps, +9.6 ps
     - 34 cells (21 hold buffers), no restart, +30.5 ps, -3.8 ps
   * - ECO round
     - 4 hold buffers, +30.5 ps, +9.7 ps
     - 6 hold buffers, +30.3 ps, +9.8 ps

The route stage ended at 07:57, the repair stage at 08:44 (47 min, clean
in its own detailed route) and the ECO round at 09:26. The repair stage's
hold repair closed the estimate at +10.0 ps, but its routed wires left the
path from ``u_vmem.bank_wdata[214]`` to ``u_regcol.r0_q[32]`` at -3.8 ps at
FF; the ECO round repaired it with the rest (5 endpoints, 6 buffers). The
final database, its GDS and the slice's views followed at 09:35.

The final slice (``scripts/layout_boxes.tcl`` and
``scripts/layout_image.py`` on its ``final.odb``): the banks on the left,
the pin wall on the right.

.. image:: thirteenth_slice_final.png

2.2 Sign-off
------------

``signoff run signoff/mvu_slice.toml`` (signoff 1.6d) on the final
database, from 09:35, gave (excerpt)::

    PASS  equiv        6 of 6 items passed, 130 s
    FAIL  electrical   12 of 13 items passed, 168 s
            fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[12], scan_out[2], scan_out[3], scan_out[4], scan_out[5] and 2 more
    PASS  slack        36 of 36 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 288 s
    PASS  clocks       10 of 10 items passed, 649 s
    PASS  rtl          6 of 6 items passed, 697 s
    PASS  gatesim      24 of 24 items passed, 800 s
    PASS  drc          3 of 3 items passed, 843 s
    PASS  mutants      2 of 2 items passed, 846 s
    PASS  power        3 of 3 items passed, 958 s
    PASS  ir           2 of 2 items passed, 1161 s
    FAIL  record       14 of 15 items passed, 0 s
            fail cell_area_um2: 4477.6, recorded as 4698.4 (within 94)
    figures: ... cell_area_um2=4477.6 wire_length_um=2.6569e+05 power_mw=34.265 period_ns=1.25
             setup_slack_ns=0.0301 hold_slack_ns=0.007878 timed_endpoints=15674 ...
    SIGNOFF FAIL mvu_slice (not signed off): 26 passed; failed: electrical, record

Setup +30.1 ps at SS and hold +7.9 ps at FF pass, and so do the clocks,
port-register skew, DRC, LVS, the bench, coverage and mutants. The
function of the layout's netlist is now that of the RTL, so DR-47 is
closed on a routed slice. The record still holds run ``ninth_pass``'s
figures; this run's cell area is 4.7% under them. The record is written
again only from a run that passes every other check.

The project's own checks (``make own-checks``) gave:

* layout PASS: utilization 50.1%, SLVT 3,583 of 34,789 cells (10.3%),
  1,480 hold buffers against a ceiling of 6,228;
* port clocks FAIL at SS: input-port registers spread 72.9 ps, 74 of 1,005
  outside the 30 ps allowance (worst ``u_vmem.bank_ce[2]``, -38.0 ps from
  the mean); PASS at FF (spread 51.6 ps, none outside); output-port
  registers pass at both corners;
* scan shift PASS: 16 chains of 219 flops, 691 cycles;
* layer RC FAIL: 73.3% of 3,423 nets over 20 um within 10% of the
  extracted capacitance, against 90%; the estimated WNS is 3.4 ps from the
  extracted one;
* stage margins PASS: placement +175.6 (170), clock stage +90.4 (85),
  global route +22.2 (15) and repair +30.5 (10) ps close to their margins,
  and sign-off (+30.1 ps) holds every floor.

2.3 Scan-out ports without a buffer
-----------------------------------

At placement, ``buffer_logic_ports`` leaves an output port alone when a
buffer already drives its net, and ``insert_buffer -net`` puts the port
buffer ahead of all of a net's loads. On the slice every scan-out port
thus sat behind a BUFx2 that also drove 1 to 13 functional loads of the
chain's last flop. The mend of DR-47 keeps such a buffer on its flop, and
moves the port by itself onto the new last flop's output net, so the port
met that flop's functional loads directly. An odb query of the clock
stage's database found all 16 ports so; after the later stages' repairs 7
still were. The electrical check found it; the
equivalence check, which compares with ``scan_en`` at 0, and the scan
shift, which checks the chains' order and polarity, cannot.

2.4 The mend
------------

Commit 4e2de10 gives a moved scan-out port whose new net has other loads a
buffer of its own (``place(port_buffer)``, BUFx2_ASAP7_75t_L) at the new
last flop, legalized with the clock stage's hold buffers (DR-48). On this
run's placement, its clock stage (8 threads) added 16 such buffers and
ended at +90.4 ps of setup and +7.0 ps of hold at FF with 1,374 hold
buffers; each scan-out port's net then held only its buffer (an odb query
of the database), the database passed ``signoff run --only equiv`` (6 of
6 items), and its netlist shifted through all 16 chains in
``scripts/scan_shift.sh``. The electrical check needs extracted wires, so
it ran on no database of the mend here (on the clock-stage database it
stops with "extraction found no routed net").

3. Top
======

The top's early stages (``make route`` on the slice's clock-stage views,
7 threads) ran from 06:16 beside the slice on the RTL of commit 21469b0:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - synthesis
     - 18,284 cells (17,258 without buffers), 3,603 flops, 33 clock gates
   * - placement (margin 125 ps)
     - +129.1 ps, hold -0.5 ps at FF
   * - clock stage (margin 30 ps)
     - +33.3 ps, hold -6.2 ps at FF; 901 tree cells, 2,692 hold buffers
   * - global route (margin 15 ps)
     - +24.4 ps, hold -6.4 ps at FF
   * - detailed route
     - 0 violations after 10 iterations (16,183, 3,336, 2,922, 180, 49,
       20, 19, 18, 18, 0) in 2 h 17 min; +31.9 ps, hold -34.9 ps at FF on
       the slice's clock-stage views

Once the slice's final views were written, the top's repair stage ran
from 09:37 on 12 threads (``make signoff-level``). Its balance of the
slices' clock pins (DR-45), by its own measure on the slice's final
views, gave::

    repair: slice u_slice0    -13.2 ps at SS and  +16.3 ps at FF before, 0 buffers,  -13.2 and  +16.3 ps after
    repair: slice u_slice1    -41.5 ps at SS and   -7.1 ps at FF before, 1 buffers,   -3.9 and  +13.5 ps after
    repair: slice u_slice2    -68.1 ps at SS and  -16.1 ps at FF before, 2 buffers,   -3.7 and  +18.4 ps after
    repair: slice u_slice3     +5.2 ps at SS and  +30.2 ps at FF before, 0 buffers,   +5.2 and  +30.2 ps after

Every slice then lay within -13.2 and +30.2 ps of the top registers' mean,
where the trial of run ``twelfth_pass`` on the routed slice's views left
``u_slice2`` at -20.3 ps at SS; ``u_slice3`` stands 0.2 ps outside the
30 ps allowance at FF by this measure, which is not the project's check.
The round added 439 cells and removed the wires of 934 nets; its detailed
route gave 8,184 violations in its first iteration. The stage was stopped
at 10:20 in its second iteration, once DR-48 was found: the top's clock
stage re-orders its chains with the same code, and its views of the slice
would change with the slice, so none of its later stages could stand.

4. Not run, open and failed
===========================

* A slice with the mend of DR-48. ``make signoff`` of commit 4e2de10
  started at 10:24 in a clean clone, with the slice's build up to
  placement copied as in section 2.1; its results are not in this record.
* The slice's sign-off: electrical (DR-48) and the record fail; port
  clocks at SS and layer RC fail the project's own checks.
* The top's repair stage on the new RTL (stopped), its ECO rounds, GDS,
  sign-off run with ``check-bank-pads``, flat timing and own checks, and
  the trial of the ``tool:`` row for rule M4.W.3 with this sign-off
  version, which needs a top GDS.
* ``make handoff``, the release run and its tag.
