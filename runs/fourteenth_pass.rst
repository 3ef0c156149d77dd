.. ------------------------------------------------------------------
.. fourteenth_pass.rst: fourteenth pass, both levels on the scan-out port buffers
.. ------------------------------------------------------------------

==========================================
Run record: fourteenth pass
==========================================

1. Result
=========

This run built both levels from the flow of commit 4e2de10, which gives
each moved scan-out port a buffer of its own (DR-48), on the RTL of commit
21469b0, and took each level through its whole sign-off run. The slice
passed every check but the record, whose figures date from run
``eighth_pass`` (section 2.2); its figures were then recorded by a second
whole run (section 2.3). The top was laid out again from the current
RTL; every stage routed clean, but its sign-off run failed on its
function: the clock stage's scan re-ordering changes the netlist (DR-49,
section 3.3).

Start times are UTC. The machine has 15 cores; the slice ran on 8 threads
and the top's early stages on 7 beside it, as ``make signoff`` sets them,
and the top's later stages on 12.

2. Slice
========

2.1 Build
---------

``make signoff SLICE_THREADS=8 TOP_EARLY_THREADS=7`` ran from 10:24 in a
clean clone of commit 4e2de10. The slice's build up to placement and the
top's synthesis were copied from run ``thirteenth_pass``, whose stamps
match, since the flow changed after it only in the clock stage's
``flow/scan_order.tcl``; make redid the slice's clock stage and every
stage after it, and the top's floorplan and every stage after it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - ``thirteenth_pass``
     - ``fourteenth_pass``
   * - placement setup (margin 170 ps)
     - +175.6 ps
     - +175.6 ps
   * - clock stage setup (margin 85 ps), hold at FF, hold buffers
     - +90.4 ps, +7.0 ps, 1,367
     - +90.4 ps, +7.0 ps, 1,374, and 16 scan-out port buffers
   * - global route setup (margin 15 ps), hold at FF
     - +22.2 ps, +8.1 ps
     - +35.9 ps, +10.0 ps
   * - detailed route, violations after each iteration
     - 13,328, 2,693, 2,013, 265, 168, 105, 31, 6, 2, 2, 2, 0
     - 13,308, 2,501, 1,982, 306, 141, 58, 52, 33, 32, 32, 31, 12, 6,
       6, 0
   * - detailed route time, setup (margin 10 ps), hold at FF
     - 1 h 31 min, +30.6 ps, +4.2 ps
     - 1 h 44 min, +46.6 ps, +7.0 ps
   * - post-route repair
     - 34 cells (21 hold buffers), +30.5 ps, -3.8 ps
     - 51 cells (38 hold buffers), no restart, +41.9 ps, +9.8 ps
   * - ECO round
     - 6 hold buffers, +30.3 ps, +9.8 ps
     - 3 hold buffers, +41.6 ps, +10.1 ps

The route stage ended at 12:25, the repair stage at 13:06 and the ECO
round at 13:39, each clean in its own detailed route. The final database,
its GDS and the slice's views followed at 13:45.

2.2 Sign-off
------------

``signoff run signoff/mvu_slice.toml`` (signoff 1.6d) on the final
database, from 13:45, gave (excerpt)::

    PASS  electrical   13 of 13 items passed, 122 s
    PASS  slack        36 of 36 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  lvs          7 of 7 items passed, 194 s
    PASS  rtl          6 of 6 items passed, 378 s
    PASS  clocks       10 of 10 items passed, 395 s
    PASS  gatesim      24 of 24 items passed, 412 s
    PASS  drc          3 of 3 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 441 s
    PASS  power        3 of 3 items passed, 597 s
    PASS  ir           2 of 2 items passed, 766 s
    FAIL  record       12 of 15 items passed, 0 s
            fail cell_area_um2: 4482.2, recorded as 4698.4 (within 94)
            fail setup_slack_ns: 0.040432, recorded as 0.014071 (within 0.025)
            fail wire_length_um: 2.6526e+05, recorded as 2.7089e+05 (within 5.42e+03)
    figures: ... cell_area_um2=4482.2 wire_length_um=2.6526e+05 power_mw=34.269 period_ns=1.25
             setup_slack_ns=0.040432 hold_slack_ns=0.008465 timed_endpoints=15674 ...
    SIGNOFF FAIL mvu_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lies outside the project's folder, so the lock check had nothing
to compare (N/A); in the project's folder it compares the locked limits.
The electrical check, which failed in run ``thirteenth_pass`` on 7
scan-out ports, passes, so DR-48 is closed on a routed slice. Setup is
+40.4 ps at SS and hold +8.5 ps at FF; the record fails only because its
figures are those of run ``eighth_pass``: this slice has 4.6% less cell
area, 2.1% less wire and 26 ps more setup slack.

The project's own checks (``make own-checks``) gave:

* layout PASS: utilization 50.2%, SLVT 3,587 of 34,878 cells (10.3%),
  1,568 hold buffers against a ceiling of 6,228;
* port clocks FAIL: input-port registers spread 84.8 ps at SS, 74 of 1,005
  outside the 30 ps allowance (worst ``u_vmem.bank_ce[2]``, -43.5 ps from
  the mean), and 65.0 ps at FF, 73 outside; output-port registers pass at
  both corners;
* scan shift PASS: 16 chains of 219 flops, 691 cycles;
* layer RC FAIL: 73.0% of 3,408 nets over 20 um within 10% of the
  extracted capacitance, against 90%; the estimated WNS is 17.1 ps from
  the extracted one, within 20 ps;
* stage margins PASS: placement +175.6 (170), clock stage +90.4 (85),
  global route +35.9 (15) and repair +41.9 (10) ps close to their margins,
  and sign-off (+40.4 ps) holds every floor.

2.3 Record
----------

``signoff run signoff/mvu_slice.toml --record -j 3`` then ran on the same
database from 14:50, beside the top's repair stage, and ended at 15:39
with::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check gave the same figures as the run of section 2.2, and the 13
figures stand in ``runs/signoff.csv``. The lock check had nothing to
compare in the clone; ``signoff lock`` in the project's folder, on the
committed limits, gave ``LOCK PASS``. The slice is signed off on this
database, whose layout is in ``runs/slice_final.png``
(``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``): the banks
on the left, the pin wall on the right.

.. image:: slice_final.png

3. Top
======

3.1 Early stages
----------------

The top's early stages (``make route`` on the slice's clock-stage views,
7 threads) ran from 10:28 beside the slice on the RTL of commit 21469b0,
with the synthesis copied from run ``thirteenth_pass`` (18,284 cells,
17,258 without buffers):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - placement (margin 125 ps)
     - +128.0 ps, hold -0.5 ps at FF
   * - clock stage (margin 30 ps)
     - +37.6 ps, hold -31.0 ps at FF; 917 tree cells, 2,476 hold buffers
   * - global route (margin 15 ps)
     - +21.6 ps, hold -1.1 ps at FF
   * - detailed route
     - 0 violations after 20 iterations (15,962, 3,535, 3,018, 432, 223,
       182, 99, 65, 41, 40, 36, 11, 10, 3, 2, 1, 1, 1, 1, 0) in 2 h 58 min
       on 7 threads; +32.4 ps, hold -51.1 ps at FF on the slice's
       clock-stage views

3.2 Repair
----------

The top's repair stage (``make signoff-level`` of the top, 12 threads)
started at 14:47 on the slice's final views. Its balance of the slices'
clock pins (DR-45), by its own measure, gave::

    repair: slice u_slice0     -7.2 ps at SS and  +24.1 ps at FF before, 0 buffers,   -7.2 and  +24.1 ps after
    repair: slice u_slice1    -36.7 ps at SS and   +2.3 ps at FF before, 1 buffers,   +2.1 and  +23.0 ps after
    repair: slice u_slice2    -85.5 ps at SS and  -25.7 ps at FF before, 3 buffers,   -3.0 and  +21.5 ps after
    repair: slice u_slice3    -12.6 ps at SS and  +18.6 ps at FF before, 0 buffers,  -12.6 and  +18.6 ps after

so every slice lay within -12.6 and +24.1 ps of the top registers' mean.
The round added 373 cells and removed the wires of 842 nets. Its first
detailed route stopped at 15:11 on a pin without access point
(``col_rd_in[30]$_DFF_P_/SE``, DRT-1231); ``flow/run_repair.sh`` started
it again with that net's wires removed, and the stage ended at 16:30.
The ECO rounds followed:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup
     - Hold
     - Cells, nets, router
   * - post-route repair
     - +31.0 ps at SS
     - -22.7 ps at FF
     - 373 cells added, 843 nets routed afresh, 0 violations, 1 h 43 min
       with one DRT-1231 restart
   * - first ECO round (FF)
     - +286.8 ps at FF
     - -9.6 ps at FF
     - 88 hold buffers, 165 nets, 0 violations, 37 min
   * - second ECO round (SS)
     - +31.3 ps at SS
     - +15.4 ps at SS
     - 113 cells, 223 nets, 0 violations, 55 min
   * - third ECO round (FF)
     - +287.9 ps at FF
     - +6.0 ps at FF
     - 37 hold buffers, 74 nets, 0 violations, 58 min
   * - fourth ECO round (both)
     - +33.8 ps at SS
     - -5.3 ps at FF
     - 25 slew buffers on 37 nets and 2 hold buffers (30 cells), 66
       nets, 0 violations, 56 min
   * - flavour swap
     - +33.8 ps at SS
     - -5.3 ps at FF
     - no driver swapped, no routing

The fourth round's slew repair left 2 endpoints short of hold at FF. The
final database, its GDS and views followed at 19:58.

3.3 Sign-off
------------

``signoff run signoff/mvu.toml`` on the final database, from 19:58, gave
(excerpt)::

    FAIL  structure    6 of 7 items passed, 84 s
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    PASS  electrical   13 of 13 items passed, 187 s
    FAIL  slack        40 of 42 items passed, 188 s
            fail hold/func/FF: -0.004937 ns (at least 0), scan_in[0] to col_wr_in[72]$_DFF_P_/SI; 2 of 10060 endpoints miss, by 0.008619 ns in all
            fail hold/shift/FF: -0.004937 ns (at least 0), scan_in[0] to col_wr_in[72]$_DFF_P_/SI; 2 of 10060 endpoints miss, by 0.008619 ns in all
    PASS  bench        15 of 15 items passed, 209 s
    PASS  macros       11 of 11 items passed, 242 s
    FAIL  equiv        3 of 6 items passed, 288 s
            fail outputs: 2 of 382 outputs differ from the synthesised netlist: s_axi_rdata[41], s_axi_rid[0]
            fail registers: 13 of 3603 registers' next states differ from the synthesised netlist: u_axi.w_addr[10], ...
            fail macros: 6 of 2862 macro inputs differ from the synthesised netlist: u_slice3/vm_wdata[11], ...
    FAIL  gatesim      12 of 24 items passed, 627 s
            fail final/test=smoke: fails from seed1, seed2, seed3, ones: BENCH FAIL: result 0 mismatch ...
            (every one of the 12 tests fails on the final netlist)
    PASS  routing      6 of 6 items passed, 633 s
    FAIL  clocks       13 of 16 items passed, 664 s
            fail port_skew/func/SS/clk: 0.14579 ns (at most 0.0625), col_wr_in[171]$_DFF_P_/CLK at 0.6036, mean 0.4578; 3 of 1470 port registers over
    PASS  mutants      2 of 2 items passed, 750 s
    FAIL  rtl          3 of 6 items passed, 919 s
    PASS  lvs          7 of 7 items passed, 1125 s
    OPEN  drc          3 of 4 items passed, 2090 s
            fail rule/M4.W.3: 1280 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    FAIL  record       12 of 15 items passed, 0 s
            fail measured: 1 recorded figures were not measured: power_mw
            fail cell_area_um2: 3542.4, recorded as 3616.1 (within 72.3)
            fail wire_length_um: 7.1272e+05, recorded as 7.2973e+05 (within 1.46e+04)
    SIGNOFF FAIL mvu (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, power, ir, slack, clocks, record; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

Power and IR drop could not run: each simulates the workload on the final
netlist, which fails (``the workload test=workload fails on the final
netlist``). DRC found only rule M4.W.3, 1,280 markers, under the ``tool:``
row, so that row, tried again with signoff 1.6d on this GDS, still stands.

Setup passes at every corner. The function of the top's layout netlist
is not that of its RTL (DR-49): the written netlist joins the port
``scan_out[0]`` to the net that the clock stage's re-ordering moved it off,
which still bore the port's name, and a further difference on two AXI4
outputs and six macro inputs remains with that net renamed.

To find the cause, the databases were judged with
``signoff run --only`` in scratch folders, with the net renamed by the
procedure that ``flow/scan_order.tcl`` now has:

* final database, net renamed: structure PASS (7 of 7); equivalence
  FAIL, 4 of 6 items, registers now pass, outputs ``s_axi_rdata[41]``
  and ``s_axi_rid[0]`` and 6 macro inputs still differ;
* clock-stage database, net renamed: equivalence FAIL with the same 2
  outputs and 6 macro inputs;
* placement database: equivalence PASS, 6 of 6.

The second difference thus arises in the top's clock stage, which the
slice passes on the same code; its cause was not found in this run.
The project's own checks (``make own-checks``) on the same database gave:

* layout PASS: channels 9.99 um, SLVT 2,097 of 26,568 cells (7.9%),
  2,969 hold buffers against a ceiling of 5,304;
* port clocks FAIL at SS: 8 of 675 input-port and 5 of 815 output-port
  registers outside the 30 ps allowance, and ``u_slice3`` 30.9 ps before
  the top registers' mean; PASS at FF;
* scan shift FAIL: the trace found 75 chains on 76 scan bits; in chain 0
  (``scan_out[0]``) flop 144 fans out to 2 scan inputs in the written
  netlist and 156 scan flops lie on no chain, so nothing was simulated.
  The 13 registers of ``u_axi`` that differ lie behind the same net;
  the two outputs that still differ once it is renamed are registers of
  chains 6 and 7.

* flat timing FAIL in func mode at SS and FF on its parasitics rule:
  1,667 drivers without parasitics and 2 partly without, 4 of them with
  loads, the first ``scan_out_buf_0/Y``, ``load_slew11079/A`` and
  ``wire11080/Y``, the cells around the net of DR-49; setup +4.2 ps at SS
  and hold +15.1 ps at SS and +5.0 ps at FF pass.
* bank pads FAIL: 1,280 M4.W.3 markers, all on bank M4 pins, and 145,149
  markers of the 13 rules that sign-off leaves unjudged, which the check
  reads as other rules (section 4).

The final top (``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``
on its ``final.odb``): the four slices as abstracts, the constant-memory
macros in the middle.

.. image:: fourteenth_top_final.png

Port-register skew fails on 3 of 1,470 registers (``col_wr_in[171]``,
146 ps from the mean at SS), and hold at FF on 2 endpoints after the
fourth ECO round's slew repair.

4. Not run, open and failed
===========================

* The top does not sign off: structure, equivalence, RTL check,
  gate-level simulation, hold at FF and port-register skew fail (section
  3.3, DR-49); power and IR drop cannot run on its netlist, and the
  record fails. Flat timing in shift mode fails on the same parasitics rule,
  and ``check-bank-pads`` fails: all 1,280 M4.W.3 markers lie on bank M4
  pins of the 16 banks, but the report also holds 145,149 markers of the
  rules that sign-off does not judge because stock blocks break them too
  (first GATE.ACTIVE.S.4), and the check, which now fails on a marker of
  any other rule, counts those too. It must take only the rules that
  sign-off judges; that change is not made.
* No top has been built with the rename of DR-49; the second fault of
  DR-49 is not located.
* The slice's port clocks (input-port registers) and layer RC fail the
  project's own checks.
* ``make handoff``, the release run and its tag.
