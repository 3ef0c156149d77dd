.. ------------------------------------------------------------------
.. slice_placement.rst: first placement of the lane slice
.. ------------------------------------------------------------------

=====================================
Run record: lane slice placement
=====================================

1. Result
=========

The lane slice was taken from its RTL through synthesis, floorplan, timing-driven
global placement, scan stitching, design repair and legalization, with
``make place`` on 8 threads, and repeated by ``make ci`` with the same figures. Its outline, derived from the scan netlist's area,
is 126.144 x 121.000 um, against the architecture's estimate of 115 x 121 um,
because the cells after the scan swap take 4,439 um2 rather than the estimated
3,750 um2.

The synthesis counts are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Slice
     - Top (slice as black box)
   * - cells
     - 34,608
     - 18,442
   * - cells without buffers and ties
     - 32,145
     - 17,417
   * - flip-flops
     - 3,646
     - 3,669
   * - clock gates
     - 51
     - 34
   * - SLVT share
     - 13.5%
     - 13.9%

The placed slice has the following timing, read from the mode's own SDC at SS
(setup) and FF (hold) with ideal clocks, 5% OCV and 30 ps or 8 ps uncertainty.
The fakeram views are typical only, so the figures are estimates. Hold is not
repaired before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Mode
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - func
     - +114.9
     - 0
     - -11.3
   * - shift
     - +5619.5
     - 0
     - -9.7

The worst functional path runs through a lane multiplier::

    Startpoint: u_lane0.a_im[3]$_DFF_P_
    Endpoint:   u_lane0.g_mult4.im_re_low[23]$_DFF_P_
    1187.5   data required time
   -1072.6   data arrival time
     114.9   slack (MET)

The floorplan check passed every rule::

    check_floorplan utilization  pass 47.7% of 15122 um2, target 52%
    check_floorplan orientation  pass 4 banks MY, fixed
    check_floorplan columns      pass 2 columns at x = 0.0 26.73 um, gap 10.01 um (planned 10.0), outer column flush west
    check_floorplan keepouts     pass no cell within 2.0 um of a bank
    check_floorplan pins         pass 1026 inner pins on M4, 36 edge pins on M5
    check_floorplan chains       pass 16 chains of 226 to 228 flops, limit 350

The picture (``slice_place.png``) shows the banks in orange with their
halos, flops in dark blue, other cells in grey and the M5 straps in green.

.. image:: slice_place.png

2. Faults met on the way
========================

No M4 to M5 vias reached the banks. The kit generates M4 to M5 power vias only
for a 0.216 um M5 strap, and the first grid used 0.12 um straps, so
``check_power_grid`` reported every bank supply stripe open (PSM-0069). The
straps were widened to 0.216 um, and both supplies are now in one piece.

The rails at the die's north and south edges lost their vias to the straps
(PDN-0195), because the rows reached the die edge. The rows now stop two row
heights short of both edges, and the straps run on to the edge, where they end
in the M5 supply pins.

The scan enable net reached 3,646 SE pins unbuffered (37 ns of slew), because
case analysis made it a constant that repair skips. The flow now times and
repairs with ``scan_en`` and ``test_mode`` free, under the slice's 700 ps input
budget, and the electrical report is empty.

The early sign-off failed its ``sdc`` check, since the slice's locked limits
give no port budgets. The slice's configuration now states the budgets of the
Constraints document, section 5, and the check passes.

Global placement left 46 cells inside the banks' halos even with placement
blockages over them, so the keep-out rule is judged on the legalized database,
and the landing checks run through legalization.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - bank supply stripes on the grid
     - 0 of 4 banks
     - 4 of 4 banks
   * - worst slew on ``scan_en`` (ps)
     - 37,410
     - within the 320 ps limit
   * - early sign-off, slice
     - FAIL (sdc)
     - PARTIAL, 5 checks passed
   * - cells in a halo after legalization
     - not judged
     - 0

3. Not checked
==============

Routing, extraction, clock tree, hold repair, IR drop and DRC were not run. The
top level was synthesized and passed its early sign-off, but its floorplan
waits for the slice's abstract view.
