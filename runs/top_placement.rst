.. ------------------------------------------------------------------
.. top_placement.rst: first floorplan and placement of the top level
.. ------------------------------------------------------------------

=====================================
Run record: top-level placement
=====================================

1. Result
=========

The top level was floorplanned around the lane slice's abstract and placed
with timing-driven global placement, scan stitching, design repair and
legalization, with the slice's Liberty views in place. The commands were,
in order::

    make place LEVEL=mvu_slice      # slice again at the outline's height
    make views LEVEL=mvu_slice      # abstract, slow and fast models
    make place LEVEL=mvu            # top: floorplan, global placement, place
    make timing LEVEL=mvu STAGE=place
    make check-floorplan LEVEL=mvu STAGE=place
    signoff run signoff/mvu.toml --early build/mvu/place.odb

The outline is derived in the specification, section 7.1. The slice's
abstract is taken from its placed database, so every figure at the top that
crosses a slice boundary rests on the slice's placement-stage timing and is an
estimate, as is every figure that rests on the typical-only fakeram views.

The floorplan report gives the derivation's inputs and results::

    top cells after scan swap          2703.9 um2
    constant macros                    5586.0 um2
    slice                             120.528 x 126.630 um
    top area                          132.192 x 126.630 um
    channel                             9.990 um
    spine                              12.056 um
    outline                           634.284 x 126.630 um
    aspect ratio                        5.009

The placed top has the following timing, read from each mode's own SDC at SS
(setup) and FF (hold) with ideal clocks, 5% OCV and 30 ps or 8 ps
uncertainty. Hold is not repaired before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Mode
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - func
     - +11.5
     - 0
     - -9.6
   * - shift
     - +1214.2
     - 0
     - +13.5

The worst functional path ends at the ``s_axi_wready`` port. The ready is
decoded in six cell levels from ``u_const.swap_count`` and the AXI4 slave's
state, and its last gate also drives twelve loads inside the block, so it
leaves the block 583 ps after the clock against the 595 ps that the 625 ps
budget allows::

    Startpoint: u_const.swap_count[1]$_SDFFE_PP0P_
    Endpoint:   s_axi_wready (output port clocked by clk)
     137.2  137.2 ^ u_const.swap_count[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      98.1  578.1 ^ _15403_/Y (OA21x2_ASAP7_75t_R)
     595.0   data required time
    -583.5   data arrival time
      11.5   slack (MET)

The path is met, and its margin depends on the RTL, not on the floorplan. A
registered ready in ``mvu_axi`` would take the port to about 400 ps of
margin. The next endpoints are ``s_axi_arready`` (+163.9 ps), the AXI4 write
enables (+170.2 ps) and the top's registers that capture the slices' reduction
outputs (``red_in``, +171.8 ps). Paths through a slice pin have at least
261.6 ps (``scan_in[42]`` into slice 1). Every hold miss is an AXI4 input
register at the 0 ps minimum input delay (-9.6 ps at FF), which hold repair
after the clock tree covers.

The floorplan check passed every rule::

    check_floorplan utilization  pass 45.4% of the top's own 19270 um2, target 52%
    check_floorplan outline      pass die 634.284 x 126.630 um (5.01:1), slice height 126.630 um
    check_floorplan flavours     pass SLVT 1859 of 21193 cells (8.8%), limit 35%
    check_floorplan orientation  pass slices R0 R0 MY MY, constant macros MY R0 facing the spine, all fixed
    check_floorplan channels     pass channels 9.99 and 9.99 um (at most 12), spine 12.06 um in the middle
    check_floorplan keepouts     pass no cell within 2.0 um of a macro
    check_floorplan pins         pass 77 east pins, 940 north and south pins on M5, all on their sides
    check_floorplan chains       pass 12 chains of 295 to 306 flops, limit 350
    check_floorplan layers       pass signal to M7, supply to M9

The top's own area holds the top area and both channels. Repair and
timing-driven placement grew the top's cells from 2,704 um2 to about
3,157 um2 (17%, against the 15% allowed), which puts the top area at about
52% before the clock tree. The early sign-off passed::

    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 69 s
    PASS  constrained  19 of 19 items passed, 69 s
    PASS  sdc          20 of 20 items passed, 72 s
    SIGNOFF PARTIAL mvu (not signed off): 5 passed

The picture (``top_place.png``) shows, from west to east, slice 0, a channel,
slice 1, the top area with its two constant macros, slice 2, a channel and
slice 3, with cells in blue and the top area's M5 straps in green.

.. image:: top_place.png

2. Faults met on the way
========================

At the planned 121 um height the outline came out at 5.48:1, because both
scan netlists are larger than the plan's 0.15 um2 a cell. The height was
derived again from the measured areas (126.63 um, 469 rows), and the slice
was floorplanned and placed again at that height. Its synthesis was kept,
since it does not depend on the outline. The slice came out at
120.528 x 126.630 um with the following timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice figure
     - 126.144 x 121.000 um
     - 120.528 x 126.630 um
   * - func setup WNS (ps)
     - +114.9
     - +119.8
   * - func hold WNS (ps)
     - -11.3
     - -12.0
   * - shift setup WNS (ps)
     - +5619.5
     - +5632.8
   * - utilization after placement
     - 47.7%
     - 48.1%

The top's first floorplan lost the vias of the rail on the die's south edge
(PDN-0195), because the rows reached the edge. The rows now stop two row
heights short of the north and south edges, and the core is set back to the
whole die, since the slices fill its height.

The first pin placement shared its record of used M5 tracks between the north
and south edges and ran out of tracks on the south edge, which needs 634 pins
over the 128 um between the halos. Each edge now keeps its own record.

The early sign-off stopped with "a macro's lib has no entry for TT", because
the slice had slow and fast models only. A typical model is now written from
the kit's TT views in a session of its own, and the configuration names all
three.

The flow's own placement summary, which times ``scan_en`` as a free input
under the 625 ps budget, reads -1819 ps at the top and -1505 ps in the slice.
Repair buffers the scan enable as a chain of about fifty buffers, so the
flops farthest along it see the enable about 2 ns late. The mode timing holds
``scan_en`` by case analysis in func, and shift has 10 ns, so neither mode
sees a miss, but the chain must become a tree before the clock tree is
built.

3. Not checked
==============

The clock tree, hold repair, routing, extraction, the power grid's IR drop and
DRC were not run, so overflow and DRC are not available. The grid's stacked
vias from M8 to the slices' M5 straps use the kit's default cut pitch on V5 to
V7, and only the M8 to M9 vias have the 0.114 um cut pitch that the deck
needs, so the grid's via spacing is unchecked. The electrical report after
repair lists 15 slew misses on the net of one ``TIELOx1`` cell (446 ps against
320 ps) and 10 on the scan-input wires that cross a slice to reach slice 1
or 3 (up to 375 ps).
