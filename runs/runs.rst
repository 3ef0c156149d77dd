.. ------------------------------------------------------------------
.. runs.rst: table of implementation runs
.. ------------------------------------------------------------------

==========================
Uluru-MVU run table
==========================

Each row is one run of the flow from a clean build folder. Slack is at the SS
corner with ideal clocks, 5% OCV and 30 ps setup uncertainty, and hold at FF
with 8 ps. Figures that rest on the typical-only fakeram views are estimates.
Overflow and DRC come from routing, which no run has reached yet.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 12 10 10 10 10 10

   * - Run
     - Level
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core area (um2)
   * - `slice_placement`_
     - mvu_slice
     - place
     - +114.9 (func), +5619.5 (shift)
     - 0
     - -11.3 (func), -9.7 (shift)
     - not run
     - not run
     - 15122
   * - `top_placement`_
     - mvu_slice
     - place
     - +119.8 (func), +5632.8 (shift)
     - 0
     - -12.0 (func), -9.7 (shift)
     - not run
     - not run
     - 15100
   * - `top_placement`_
     - mvu
     - place
     - +11.5 (func), +1214.2 (shift)
     - 0
     - -9.6 (func), +13.5 (shift)
     - not run
     - not run
     - 80319

.. _slice_placement: slice_placement.rst
.. _top_placement: top_placement.rst
