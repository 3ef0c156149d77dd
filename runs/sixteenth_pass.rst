.. ------------------------------------------------------------------
.. sixteenth_pass.rst: sixteenth pass, the top on bounded clock leaves
.. ------------------------------------------------------------------

==========================================
Run record: sixteenth pass
==========================================

1. Result
=========

This run lays the top out again from its clock stage on the flow of commit
5e9f107, whose top clock tree bounds its leaf clusters at 15 um and drives
the registers split off beyond a macro from the net above their leaf
buffer (DR-50). The slice, signed off in run ``fifteenth_pass``, and the
top's synthesis, floorplan and placement were copied from that run into a
clean clone, since their stamps match; make redid the top's clock stage
and every stage after it. The clock and route stages ran on 14 threads and
the later ones on 12, from 21:35 UTC.

2. Clock stage
==============

The clock stage gave the figures of the trial in the record of run
``fifteenth_pass``, section 4.1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock stage
     - ``fifteenth_pass``
     - ``sixteenth_pass``
   * - setup at SS (margin 30 ps), hold at FF
     - +37.6 ps, -31.0 ps
     - +38.9 ps, -2.9 ps
   * - tree cells, hold buffers, scan-out port buffers
     - 917, 2,476, 12
     - 560, 2,333, 12
   * - leaves split beyond a macro
     - 12
     - 14, each driven from the net above its leaf buffer
   * - col_wr_in registers at SS (256), register mean
     - 460.4 to 605.7 ps, 500.7 ps
     - 453.0 to 523.0 ps, 495.4 ps

``check_port_clocks`` (placement parasitics) passes at both corners::

    check_port_clocks inputs clk     pass  675 registers  min  453.8  mean  469.0  max  475.6  spread  21.8  worst  +15.6 ps from the mean  460.1
    check_port_clocks outputs clk    pass  815 registers  min  446.9  mean  471.1  max  487.0  spread  40.1  worst  +26.9 ps from the mean  460.1
    check_port_clocks slice u_slice2 pass pin  261.6 + view  179.5 =  441.1 ps,  -19.0 ps from the top's mean  460.1
    check_port_clocks: PASS                                  (SS)
    check_port_clocks slice u_slice2 pass pin  178.8 + view  115.2 =  294.0 ps,  +26.6 ps from the top's mean  267.4
    check_port_clocks: PASS                                  (FF)

``signoff run --only equiv,structure`` on the clock-stage database, in a
scratch folder, fails only on the pending rows of run ``fourteenth_pass``
(``nothing fails under the pending row``), as in run ``fifteenth_pass``.

3. Later stages
===============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``fifteenth_pass``
     - ``sixteenth_pass``
   * - global route (margin 15 ps), overflow
     - +23.6 ps, hold -11.1 ps at FF, none
     - +48.8 ps, hold +2.4 ps at FF, none
   * - detailed route
     - 0 violations after 11 iterations in 1 h 15 min on 7 threads,
       +37.3 ps, hold -48.4 ps at FF
     - 0 violations after 10 iterations (15,911, 3,494, 2,961, 270, 62,
       6, 5, 4, 4, 0) in 44 min on 14 threads, +22.0 ps, hold -7.0 ps at
       FF

The route ended at 22:45. Its database passes ``signoff run --only
equiv,structure`` but for the stale pending rows. With extracted
parasitics and the slice's final views, ``check_port_clocks`` at SS finds
the port registers within the allowance (spreads 29.5 and 45.1 ps about a
register mean of 450.2 ps) and slices 1 and 2 at -36.3 and -70.3 ps, which
the repair stage's slice balance then moves. The ``col_wr_in`` registers
reach 520.1 ps, about 70 ps after that mean, which the check does not judge
but sign-off's port-register skew (62.5 ps) may. The eight latest stand
behind one split buffer (``clkbuf_split_clknet_leaf_11_u_xpose_u_write_gate_gclk``)
that also drives a group of registers 126 um away: that leaf of the
transpose write clock still reaches both sides of the top's own area,
so the leaf bound of DR-50 does not hold for it.

The routed top (``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``
on its route database): the slices as abstracts, the constant-memory
macros in the top's own area, and the ``col_wr_in`` registers at its left
and right edges, beside the inner slices' pins.

.. image:: sixteenth_top_route.png

The repair stage started at 22:45 on 12 threads, on the slice's final
views. Its balance of the slices' clock pins gave::

    repair: slice u_slice0     -7.8 ps at SS and  +22.5 ps at FF before, 0 buffers,   -7.8 and  +22.5 ps after
    repair: slice u_slice1    -36.3 ps at SS and   +0.5 ps at FF before, 1 buffers,   +3.0 and  +21.6 ps after
    repair: slice u_slice2    -70.3 ps at SS and  -15.6 ps at FF before, 2 buffers,   -8.8 and  +18.6 ps after
    repair: slice u_slice3     -7.1 ps at SS and  +21.7 ps at FF before, 0 buffers,   -7.1 and  +21.7 ps after

It added 449 cells (10 leaf buffers for clock pins over 50 ps and 23 slew
buffers among them). Its first detailed route stopped on a pin without
access point (``col_wr_in[251]$_DFF_P_/SE``, DRT-1231), and
``flow/run_repair.sh`` started it again with that net's wires removed at
23:08, and the stage ended clean at 23:25 at +34.1 ps and -19.7 ps at FF
(939 nets routed afresh). On its extracted database the latest
``col_wr_in`` registers (``col_wr_in[167]`` and its neighbours at x =
375 um) reach 576.1 ps at SS, later than at the route stage, against the
repair's own mean of the port registers of 488.6 ps; which of the stage's
cells moved them was not traced. The first ECO round started at 23:25;
it and the stages after it had not finished when this record was written,
and the session's runs end with it.

4. Not run, open and failed
===========================

* The top of this run is not finished: its ECO rounds, GDS, views, whole
  sign-off run and own checks (scan shift, flat timing, the bank-pad
  check on a real report) have not run.
* DR-50 is not yet whole. The leaf bound holds at the clock stage, but
  the ``col_wr_in`` registers of one split leaf, which reaches both edges
  of the top's own area, stand about 70 ps after the register mean on the
  routed top and 88 ps after the port registers' mean after repair,
  against sign-off's 62.5 ps. A split beyond a macro that gives each
  group of far registers a buffer of its own, as the repair stage's
  clock-leaf split does with its span, is the next step; it has not been
  tried.
