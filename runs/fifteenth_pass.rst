.. ------------------------------------------------------------------
.. fifteenth_pass.rst: fifteenth pass, both levels on the mended scan order
.. ------------------------------------------------------------------

==========================================
Run record: fifteenth pass
==========================================

1. Result
=========

This run built both levels from an empty build folder, on the RTL of
commit 21469b0 and the flow of commit fba2e59, whose clock stage no longer
moves logic gates with a chain's scan-out path (DR-49). The top's
clock-stage database passes sign-off's equivalence, structure, RTL and
gate-level simulation checks, which the top of run ``fourteenth_pass``
failed from its clock stage on. The slice was signed off; the top was
stopped after its first ECO round (section 4).

``make signoff SLICE_THREADS=8 TOP_EARLY_THREADS=7`` ran in a clean clone,
after the slice's clock-stage views and the top's synthesis had been made
by ``make views`` and ``make synth`` in the same clone from 17:52. Start
times are UTC; the machine has 15 cores.

2. Cause and mend
=================

The re-ordering moves each chain's scan-out path onto the chain's new last
flop. It took the input of the first buffer on the way to the port whose
output had one load, even where a buffer further down also drove logic.
Traced on the top's placement database with the procedure before and after
the mend (excerpt)::

    chain 3 last mem_wdata[203]   old {iterm port_buf_88811043/A}  new {bterm scan_out[3]}
       moved with old tail: {port scan_out[3]} _21977_/A
    chain 4 last mem_wdata[252]   old {iterm port_buf_88911044/A}  new {bterm scan_out[4]}
       moved with old tail: {port scan_out[4]} _21928_/A
    chain 6 last s_axi_rid[0]     old {iterm port_buf_90111056/A}  new {bterm scan_out[6]}
       moved with old tail: {port scan_out[6]} _22214_/A
    chain 7 last s_axi_rdata[41]  old {iterm port_buf_90811063/A}  new {bterm scan_out[7]}
       moved with old tail: {port scan_out[7]} _21884_/A

In these four chains the last flop drives its logic port buffer, whose
output reaches ``scan_out`` through one more buffer that also drives a
gate, so the gate followed the path to the new last flop. The last flops
are the registers behind the outputs and macro inputs that differed in run
``fourteenth_pass``. The other eight chains of the top and all 16 of the
slice end on the port itself, for which the old and new procedures agree.

``scan_tail_load`` now moves a buffer only where every buffer from it to
the port drives the next alone, and ``order_scan_chains`` compares the
flop behind every logic load of a chain before and after the new stitch
and stops the stage on a difference. ``tests/scan_order.sh`` re-orders a
four-flop chain with that fork; the procedure of commit 5401b92 fails it
(``logic_inverter_3/A flop_3 -> flop_0``), the mended one passes 8 of 8.

3. Slice
========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``fourteenth_pass``
     - ``fifteenth_pass``
   * - placement setup (margin 170 ps)
     - +175.6 ps
     - +175.6 ps
   * - clock stage setup, hold at FF, hold buffers, port buffers
     - +90.4 ps, +7.0 ps, 1,374, 16
     - +90.4 ps, +7.0 ps, 1,374, 16
   * - global route setup, hold at FF
     - +35.9 ps, +10.0 ps
     - +35.9 ps, +10.0 ps
   * - detailed route, violations after each iteration
     - 13,308, 2,501, 1,982, 306, 141, 58, 52, 33, 32, 32, 31, 12, 6,
       6, 0
     - 13,248, 2,473, 2,033, 200, 66, 53, 53, ..., 0
   * - detailed route time, setup (margin 10 ps), hold at FF
     - 1 h 44 min, +46.6 ps, +7.0 ps
     - 1 h 1 min, +46.6 ps, +8.0 ps
   * - post-route repair
     - 51 cells, +41.9 ps, +9.8 ps
     - 43 cells, 90 nets routed afresh, +43.4 ps, +9.8 ps
   * - ECO round
     - 3 hold buffers, +41.6 ps, +10.1 ps
     - 5 cells, 14 nets, +43.6 ps, +10.1 ps

The slice's stages up to global route gave the figures of run
``fourteenth_pass``; the detailed router's iterations differ from there on,
so the slice was signed off again. Its route stage ended at 19:14, the
repair at 19:43, the ECO round at 20:06 and its views at 20:10, each
detailed route clean. ``signoff run signoff/mvu_slice.toml --record -j 3``
ran from 20:11 beside the top's repair and gave (excerpt)::

    PASS  equiv        6 of 6 items passed, 357 s
    PASS  electrical   13 of 13 items passed, 674 s
    PASS  slack        36 of 36 items passed, 676 s
    PASS  ir           2 of 2 items passed, 1221 s
    PASS  clocks       10 of 10 items passed, 1228 s
    PASS  gatesim      24 of 24 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 1346 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +46.7 ps at SS and hold +8.6 ps at FF, power 34.27 mW, IR drop
0.25% on each rail and port-register skew 44.1 ps; the 13 figures stand in
``runs/signoff.csv``. This is the first slice built and signed off from an
empty build folder on this flow.

4. Top
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``fourteenth_pass``
     - ``fifteenth_pass``
   * - placement (margin 125 ps)
     - +128.0 ps, hold -0.5 ps at FF
     - +128.0 ps, hold -0.5 ps at FF
   * - clock stage (margin 30 ps)
     - +37.6 ps, hold -31.0 ps; 917 tree cells, 2,476 hold buffers, 8
       scan-out port buffers
     - +37.6 ps, hold -31.0 ps; 917 tree cells, 2,476 hold buffers, 12
       scan-out port buffers
   * - global route (margin 15 ps), overflow
     - +21.6 ps, hold -1.1 ps at FF
     - +23.6 ps, hold -11.1 ps at FF, no overflow
   * - detailed route
     - 0 violations after 20 iterations in 2 h 58 min on 7 threads,
       +32.4 ps, hold -51.1 ps at FF
     - 0 violations after 11 iterations (15,934, 3,403, 2,913, 292, 159,
       57, 8, 1, 1, 9, 0) in 1 h 15 min on 7 threads, +37.3 ps, hold
       -48.4 ps at FF
   * - post-route repair (12 threads)
     - 373 cells, +31.0 ps, -22.7 ps at FF
     - 429 cells, 947 nets routed afresh, no restart, +27.9 ps, -21.8 ps
       at FF
   * - first ECO round (FF alone)
     - 88 hold buffers, -9.6 ps at FF
     - 102 cells, 180 nets, 0 violations, -6.1 ps at FF

The top's route ended at 19:48, its repair (on the slice's final views)
at 20:49 and its first ECO round at 21:24. The second round was stopped at
21:34, because the trace of section 4.1 had found the cause of the
port-register skew in the top's clock tree, which this layout keeps; the
top was laid out again from its clock stage in run ``sixteenth_pass``.

The clock-stage database, judged as the final one in a scratch folder
(``signoff run --only``), gave::

    FAIL  equiv        6 of 7 items passed, 30 s
            fail pending/*: nothing fails under the pending row mvu:equiv: remove the row
    FAIL  structure    7 of 8 items passed, 30 s
            fail pending/*: nothing fails under the pending row mvu:structure: remove the row
    FAIL  rtl          6 of 7 items passed, 339 s
            fail pending/*: nothing fails under the pending row mvu:rtl: remove the row
    FAIL  gatesim      24 of 25 items passed, 357 s
            fail pending/*: nothing fails under the pending row mvu:gatesim: remove the row

Each check fails only on its pending row, which names the faults of run
``fourteenth_pass``: 382 of 382 outputs, 3,624 registers and 2,862 macro
inputs are proved equal to the RTL, and the 12 tests, ``reset_core`` and
``reset_cfg`` among them, pass on the synthesized and the clock-stage
netlists. The route database, judged the same way, passed equivalence and
structure likewise. The project's port-clock check on the clock-stage
database, with placement parasitics, finds 8 of 675 input-port and 74 of
815 output-port registers outside the 30 ps allowance at SS (spread
47.2 ps) and ``u_slice2`` 31.5 ps before the top registers' mean.

4.1 Port-register clocks
------------------------

Run ``fourteenth_pass`` failed sign-off's port-register skew on
``col_wr_in[171]`` and hold at FF at the scan input of ``col_wr_in[72]``.
Both registers are clocked by the transpose write clock
(``u_xpose.u_write_gate.gclk``). On this run's route database, with
extracted parasitics, the latest of them at SS and their clock drivers
were (excerpt of a trace of each register's clock pin)::

    630.7 ps  col_wr_in[171]  at (375.4, 46.7)
              clkbuf_leaf_17_u_xpose.u_write_gate.gclk  at (498.6, 0.8), 6 loads
              clkbuf_1_1_1_u_xpose.u_write_gate.gclk    at (375.9, 37.0)
    588.2 ps  col_wr_in[254]  at (502.4, 43.7)  on the same leaf

The leaf reaches registers on both sides of slice 3 from a buffer in the
channel beyond it. The top sets no leaf diameter, where the slice bounds it
at 15 um and drives the registers split off beyond a macro from the net
above their leaf buffer. A clock-stage trial with both settings on this
run's placement (3 threads, in a clone) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock stage, placement parasitics
     - ``fifteenth_pass``
     - trial
   * - setup at SS, hold at FF
     - +37.6 ps, -31.0 ps
     - +38.9 ps, -2.9 ps
   * - tree cells, hold buffers
     - 917, 2,476
     - 560, 2,333
   * - col_wr_in registers at SS (256), register mean
     - 460.4 to 605.7 ps, 500.7 ps
     - 453.0 to 523.0 ps, 495.4 ps
   * - ``check_port_clocks`` at SS, input and output registers
     - spread 47.2 and 47.2 ps, 8 and 74 outside 30 ps, u_slice2 -31.5 ps
     - spread 21.8 and 40.1 ps, none outside, slices within -19.0 ps

``flow/mvu/clock.tcl`` now holds both settings (commit 24488c5). The rest
of this run was built on the flow before it.

5. Not run, open and failed
===========================

* The top of this run was not finished: its second to fourth ECO rounds,
  GDS, views, sign-off run and own checks did not run, since its clock
  tree is the one that section 4.1 mends.
* The slice's input-port registers (port clocks) and layer RC
  (requirement 9, 72.2%) fail the project's own checks; layout, scan
  shift and stage margins pass.
* The port-clock trial of section 4.1 was judged at SS alone, on
  placement parasitics.
