.. ------------------------------------------------------------------
.. clean_placement.rst: both levels placed from a clean checkout
.. ------------------------------------------------------------------

==============================================
Run record: both levels from a clean checkout
==============================================

1. Run
======

Both levels were built from a clean checkout with an empty build folder, with
three multipliers a lane (``MULTS_PER_LANE`` = 3), on 8 threads::

    make ci-flow
    make place  LEVEL=mvu BUILD_DIR=build/mvu DESIGN_JSON=designs/mvu.json
    make timing LEVEL=mvu BUILD_DIR=build/mvu DESIGN_JSON=designs/mvu.json
    make timing image

The slice's views for the top come from its placed database, so every top
figure that crosses a slice boundary is an estimate, as is every figure that
rests on the typical-only fakeram views. Clocks are ideal, with 5% OCV and 30
ps (setup) or 8 ps (hold) of uncertainty. Hold is not repaired before the
clock tree.

2. Outline failure and fix
==========================

The first attempt stopped at the top's floorplan::

    Error: floorplan.tcl, 19 floorplan: outline 615.276 x 126.630 um is 4.86:1, not 5.0:1

The slice had been floorplanned at 126.63 um, the height derived for four
multipliers a lane. With three, the slice's scan netlist holds 4,180 um2 of
cells instead of 4,439 um2, so at that height the slice is 115.776 um wide and
the die falls short of 5:1. The height was derived again from the new areas:
the slice needs (4,180 x 1.15 + 2,809) / 0.52 = 14,647 um2 and the top area
16,722 um2, and 5h^2 = 75,310 um2 + 19.98 um x h gives h = 124.74 um, which is
exactly 462 rows. The second attempt passed.

3. Result
=========

The following table gives the outline and the placed timing of each level.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Slice
     - Top
   * - outline (um)
     - 117.504 x 124.740
     - 624.348 x 124.740 (5.005:1)
   * - synthesized cells
     - 32,794
     - 18,442
   * - placed cells
     - 31,327
     - 21,122
   * - utilization
     - 48.3%
     - 45.4% of the top's own 19,251 um2
   * - SLVT share of placed cells
     - 10.9%
     - 8.8%
   * - scan chains
     - 16 of 219 flops
     - 12 of 295 to 306 flops
   * - setup WNS func, SS
     - +164.3 ps
     - +107.5 ps
   * - hold WNS func, FF
     - -11.8 ps
     - -9.6 ps
   * - setup WNS shift, SS
     - +5,660.7 ps
     - +1,215.3 ps
   * - hold WNS shift, FF
     - -9.7 ps
     - +13.9 ps

The slice's worst path is the three-multiplier form's partial product in a
lane (``u_lane1.g_mult3.b_re_6[15]`` to ``u_lane1.g_mult3.k1_high[23]``). The
top's worst path ends at ``s_axi_wready``, which ``mvu_axi`` decodes from the
swap counter of ``mvu_const`` and its own state in six cell levels::

    Startpoint: u_const.swap_count[1]$_SDFFE_PP0P_
    Endpoint: s_axi_wready (output port clocked by clk)
      13   18.7  148.2   97.6  482.7 ^ _15403_/Y (OA21x2_ASAP7_75t_R)
                             487.5   data arrival time
                             595.0   data required time
                             107.5   slack (MET)

Both floorplan checks passed every rule, the top's for example::

    check_floorplan outline      pass die 624.348 x 124.740 um (5.01:1), slice height 124.740 um
    check_floorplan orientation  pass slices R0 R0 MY MY, constant macros MY R0 facing the spine, all fixed
    check_floorplan channels     pass channels 9.99 and 9.99 um (at most 12), spine 12.06 um in the middle
    check_floorplan chains       pass 12 chains of 295 to 306 flops, limit 350

The early sign-off of both levels (``signoff run --early``) gave SIGNOFF
PARTIAL with lock not applicable (the clean checkout had no locked copy beside
it) and every judged check passing.

4. Not checked
==============

Hold repair, the clock tree, routing, extraction, IR drop, DRC and LVS were not
run. The flow's own placement summary also times ``scan_en`` as a free input
and reads about -1.3 ns there, because repair buffers the scan enable as a
chain. Neither mode's timing sees that path (it is under case analysis in
both), but the enable must become a tree before the clock tree is built.
