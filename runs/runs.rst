.. ------------------------------------------------------------------
.. runs.rst: table of implementation runs
.. ------------------------------------------------------------------

==========================
Uluru-MVU run table
==========================

Each row is one run of the flow from a clean build folder. Slack is at the SS
corner with 5% OCV and 30 ps setup uncertainty, and hold at FF with 8 ps,
with ideal clocks up to placement and propagated ones after the tree. Figures that rest on the typical-only fakeram views are estimates.
Overflow comes from global routing and DRC from detailed routing.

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

   * - `clean_placement`_
     - mvu_slice
     - place
     - +164.3 (func), +5660.7 (shift)
     - 0
     - -11.8 (func), -9.7 (shift)
     - not run
     - not run
     - 14657
   * - `clean_placement`_
     - mvu
     - place
     - +107.5 (func), +1215.3 (shift)
     - 0
     - -9.6 (func), +13.9 (shift)
     - not run
     - not run
     - 77881
   * - `slice_route`_
     - mvu_slice
     - global route (detailed route stopped, DRT-0255)
     - -174.5 (flow SDC, scan enable free)
     - -26294.5
     - -29.8
     - 0
     - not reached
     - 14657
   * - `full_pass`_
     - mvu_slice
     - place
     - +144.3 (flow SDC)
     - 0
     - -11.5
     - not run
     - not run
     - 14657
   * - `full_pass`_
     - mvu_slice
     - detailed route, capped after iteration 3; sign-off on the final database
     - -14.0 routed, SPEF read back; -10.5 at sign-off
     - 0 in the flow; 4 endpoints at sign-off
     - -71.3 at sign-off
     - 0
     - 1,802
     - 14657
   * - `full_pass`_
     - mvu
     - clock tree; global route stopped with overflow
     - -7.8
     - -7.8
     - -431.5
     - 310,799 (GRT-0116)
     - not reached
     - 77827

   * - `second_pass`_
     - mvu_slice
     - place
     - +168.1 (flow SDC)
     - 0
     - -11.0
     - not run
     - not run
     - 14657
   * - `second_pass`_
     - mvu_slice
     - detailed route, 0 violations; post-route repair; sign-off on the final database
     - -43.6 routed; +16.3 repaired; +24.3 at sign-off
     - 0
     - -8.0 at sign-off (3 endpoints)
     - 0
     - 0
     - 14657
   * - `second_pass`_
     - mvu
     - clock tree
     - +19.7
     - 0
     - +2.9
     - not run
     - not run
     - 77827
   * - `second_pass`_
     - mvu
     - detailed route, capped after iteration 12; GDS from the routed database
     - -155.6 routed
     - -3252.4
     - -90.7
     - 94,223 (M6 92,133), left to the detailed route
     - 426
     - 77827

   * - `third_pass`_
     - mvu_slice
     - place (1,060 port buffers)
     - +168.1
     - 0
     - -11.0
     - not run
     - not run
     - 14657
   * - `third_pass`_
     - mvu_slice
     - detailed route; post-route repair; ECO; sign-off on the ECO's database
     - -0.7 routed; +9.9 repaired; +56.0 after the ECO; +55.8 at sign-off
     - 0
     - -37.9 routed; -18.2 repaired; +7.1 at sign-off
     - 0
     - 0 after the ECO (1 after the repair)
     - 14657
   * - `third_pass`_
     - mvu
     - clock tree
     - +4.7
     - 0
     - +4.8
     - not run
     - not run
     - 77827
   * - `third_pass`_
     - mvu
     - detailed route, 21 iterations; GDS from the routed database; sign-off
     - -146.2 routed (stale budget reference); -95.4 at sign-off
     - -6611.6 routed
     - -82.2 routed; -79.4 at sign-off
     - 0
     - 29
     - 77827

   * - `fourth_pass`_
     - mvu_slice
     - ECO trial 2 on the repaired database of ``third_pass``; sign-off
     - +57.2 after the ECO; +57.3 at sign-off
     - 0
     - +5.2 after the ECO; +7.1 at sign-off
     - 0
     - 0
     - 14657
   * - `fourth_pass`_
     - mvu
     - clock tree (SDC read again after the root delay)
     - +23.0
     - 0
     - -5.2
     - not run
     - not run
     - 77827
   * - `fourth_pass`_
     - mvu
     - detailed route, 14 iterations (2 h 9 min)
     - -2.7 routed
     - -2.7
     - -50.4
     - 0
     - 0
     - 77827
   * - `fourth_pass`_
     - mvu
     - post-route repair; GDS from it; sign-off
     - -15.8 repaired; -15.8 at sign-off
     - -30.4
     - +0.2 repaired (two corners); -76.9 at sign-off (FF)
     - 0
     - 2
     - 77827

   * - `fourth_pass`_
     - mvu
     - FF-only hold ECO; GDS from it; sign-off
     - +279.9 at FF in the ECO; -15.7 at sign-off (SS)
     - -30.2 at sign-off
     - +3.5 in the ECO; functional hold met at sign-off, shift -116.9 (SS)
     - 0
     - 522 in the router's report, none at sign-off
     - 77827

   * - `fifth_pass`_
     - mvu_slice
     - second ECO round (both corners) on the ECO of ``fourth_pass``
     - +57.9
     - 0
     - -23.6
     - 0
     - 0
     - 14657
   * - `fifth_pass`_
     - mvu_slice
     - third ECO round (hold at FF); GDS from it; sign-off PASS
     - +244.4 at FF in the ECO; +57.1 at sign-off
     - 0
     - +10.2 in the ECO; +10.2 at sign-off
     - 0
     - 0
     - 14657

   * - `fifth_pass`_
     - mvu
     - second ECO round (SS) on the FF-only ECO of ``fourth_pass``
     - +18.9
     - 0
     - +1.6 (SS)
     - 0
     - 2
     - 77827
   * - `fifth_pass`_
     - mvu
     - third ECO round (hold at FF); GDS from it; sign-off
     - +279.9 at FF in the ECO; +18.2 at sign-off (SS)
     - 0
     - +4.5 in the ECO; +5.3 at sign-off
     - 0
     - 2 in the router's report and at sign-off
     - 77827

   * - `sixth_pass`_
     - mvu_slice
     - clean build: clock tree
     - +86.0
     - 0
     - +2.4
     - not run
     - not run
     - 14499
   * - `sixth_pass`_
     - mvu_slice
     - clean build: detailed route, 14 iterations (55 min on 12 threads)
     - -22.1 routed
     - -67.8
     - -5.1
     - 0
     - 0
     - 14499
   * - `sixth_pass`_
     - mvu_slice
     - clean build: post-route repair and three ECO rounds; GDS; sign-off PASS, recorded
     - +24.5 after the second round; +25.4 at sign-off
     - 0
     - +9.5 after the third round; +9.6 at sign-off
     - 0
     - 1,428 after the repair, 0 after the third round
     - 14499

   * - `sixth_pass`_
     - mvu
     - clean build on the slice's final views: clock tree
     - +37.5
     - 0
     - -6.7
     - not run
     - not run
     - 77827
   * - `sixth_pass`_
     - mvu
     - clean build: detailed route, 20 iterations (1 h 46 min on 12 threads); stopped there
     - -3.8 routed
     - -3.8
     - -35.6
     - 0
     - 0
     - 77827
   * - `seventh_pass`_
     - mvu
     - post-route repair (a DRT-1231 stop, started again), 1 h 57 min
     - -36.8 routed
     - -60.1
     - -37.3
     - not run
     - 0
     - 77827
   * - `seventh_pass`_
     - mvu
     - ECO rounds eco (FF), eco2 (SS), eco3 (FF), eco4 (SS and FF), 1 h 48 min
     - +8.7 routed
     - 0
     - +5.9
     - not run
     - 0
     - 77827
   * - `seventh_pass`_
     - mvu
     - flavour swap, GDS and sign-off: SIGNOFF OPEN, 29 checks pass, drc open (tool)
     - +8.0 sign-off
     - 0
     - +5.9 sign-off
     - not run
     - 0
     - 77827

   * - `eighth_pass`_
     - mvu_slice
     - clean build on the refitted layer RC: clock tree
     - +58.6
     - 0
     - +1.0
     - not run
     - not run
     - 14499
   * - `eighth_pass`_
     - mvu_slice
     - clean build: detailed route, 17 iterations (43 min on 12 threads)
     - -100.8 routed
     - -200.3
     - -12.8
     - 0
     - 0
     - 14499
   * - `eighth_pass`_
     - mvu_slice
     - clean build: post-route repair (one DRT-1231 stop, started again) and three ECO rounds; GDS; sign-off PASS, recorded
     - +14.1 after the second round and at sign-off
     - 0
     - +9.6 after the third round and at sign-off
     - 0
     - 0 after every stage
     - 14499
   * - `eighth_pass`_
     - mvu
     - clean build on the current slice's views: clock tree
     - +4.4
     - 0
     - -31.4
     - not run
     - not run
     - 77827
   * - `eighth_pass`_
     - mvu
     - clean build: detailed route, 14 iterations (1 h 18 min on 12 threads)
     - -15.6 routed
     - -15.6
     - -34.5
     - 0
     - 0
     - 77827
   * - `eighth_pass`_
     - mvu
     - post-route repair (a DRT-1231 stop, started again), 41 min
     - +12.3 routed
     - 0
     - -50.1
     - not run
     - 0
     - 77827
   * - `eighth_pass`_
     - mvu
     - first ECO round (FF), 26 min
     - +267.5 at FF
     - 0
     - +0.6
     - not run
     - 0
     - 77827
   * - `eighth_pass`_
     - mvu
     - second ECO round (SS; a DRT-1231 stop, started again), 52 min
     - +12.1 routed
     - 0
     - +1.9 at SS
     - not run
     - 0
     - 77827
   * - `eighth_pass`_
     - mvu
     - third ECO round (FF), 28 min
     - +269.0 at FF
     - 0
     - +5.8
     - not run
     - 0
     - 77827
   * - `eighth_pass`_
     - mvu
     - fourth ECO round (SS), about 42 min; flavour swap; GDS
     - +12.0 routed
     - 0
     - +5.4
     - not run
     - 0
     - 77827
   * - `eighth_pass`_
     - mvu
     - sign-off, whole run: SIGNOFF OPEN, 28 passed, drc open (tool row)
     - +8.1
     - 0
     - +5.8
     - not run
     - 1,080 M4.W.3 (tool row)
     - 77827
   * - `ninth_pass`_
     - mvu_slice
     - global route, repaired on its own parasitics
     - +26.4
     - 0
     - -17.7
     - 0
     - not run
     - 14657
   * - `ninth_pass`_
     - mvu_slice
     - first ECO round; GDS and views
     - +15.8 routed
     - 0
     - +8.9
     - 0
     - 0
     - 14657
   * - `ninth_pass`_
     - mvu_slice
     - sign-off, whole run: SIGNOFF FAIL, 27 passed, clocks (one pin's slew) and record fail
     - +15.8
     - 0
     - +8.8
     - not run
     - clean
     - 14657
   * - `ninth_pass`_
     - mvu
     - placement on the ninth_pass slice views
     - +137.6
     - 0
     - -0.5
     - not run
     - not run
     - 77827
   * - `ninth_pass`_
     - mvu
     - clock tree, balanced at SS and FF
     - +35.5
     - 0
     - -9.2
     - not run
     - not run
     - 77827

   * - `tenth_pass`_
     - mvu_slice
     - detailed route (24 iterations) from an empty build
     - +13.2
     - 0
     - +7.6
     - 0
     - 336
     - 14657
   * - `tenth_pass`_
     - mvu
     - detailed route on the slice's clock-stage views
     - +34.4
     - 0
     - -26.6
     - 0
     - 0
     - 77827

   * - `tenth_pass`_
     - mvu_slice
     - post-route repair (24 iterations)
     - +16.3
     - 0
     - -7.7
     - 0
     - 312
     - 14657
   * - `tenth_pass`_
     - mvu
     - post-route repair, trial on the routed slice's views
     - +34.5
     - 0
     - +1.2
     - 0
     - 0
     - 77827

   * - `eleventh_pass`_
     - mvu_slice
     - detailed route (24 iterations) with hold buffer padding
     - +5.6
     - 0
     - +5.8
     - 0
     - 11
     - 14657
   * - `eleventh_pass`_
     - mvu
     - detailed route on the slice's clock-stage views, RTL of 21469b0
     - +25.2
     - 0
     - -35.8
     - 0
     - 0
     - 77827

   * - `twelfth_pass`_
     - mvu_slice
     - detailed route with two cuts a rail in the grid's stacks, stopped in its seventh iteration
     - +24.5 (global route)
     - 0
     - -10.6 (global route)
     - 0
     - 2,107
     - 14657
   * - `twelfth_pass`_
     - mvu_slice
     - detailed route with the column write gate one level earlier
     - +31.4
     - 0
     - +6.5
     - 0
     - 0
     - 14657
   * - `twelfth_pass`_
     - mvu_slice
     - sign-off, whole run: SIGNOFF FAIL, 21 passed; equivalence, RTL check and gate-level simulation fail through the scan re-ordering (DR-47)
     - +30.5
     - 0
     - +9.0
     - not run
     - clean
     - 14657

   * - `thirteenth_pass`_
     - mvu_slice
     - clock stage and detailed route on the mended scan order (DR-47), 12 iterations in 1 h 31 min on 8 threads
     - +30.6
     - 0
     - +4.2
     - 0
     - 0
     - 14657
   * - `thirteenth_pass`_
     - mvu_slice
     - post-route repair and ECO round; GDS and views
     - +30.3 routed
     - 0
     - +9.8
     - not run
     - 0
     - 14657
   * - `thirteenth_pass`_
     - mvu_slice
     - sign-off, whole run: SIGNOFF FAIL, 26 passed; electrical (7 scan-out ports unbuffered, DR-48) and record fail
     - +30.1
     - 0
     - +7.9
     - not run
     - clean
     - 14657
   * - `thirteenth_pass`_
     - mvu
     - detailed route on the slice's clock-stage views, 10 iterations in 2 h 17 min on 7 threads
     - +31.9
     - 0
     - -34.9
     - 0
     - 0
     - 77827
   * - `fourteenth_pass`_
     - mvu_slice
     - clock stage with 16 scan-out port buffers (DR-48) and detailed route, 15 iterations in 1 h 44 min on 8 threads
     - +46.6
     - 0
     - +7.0
     - 0
     - 0
     - 14657
   * - `fourteenth_pass`_
     - mvu_slice
     - post-route repair and ECO round; GDS and views
     - +41.6 routed
     - 0
     - +10.1
     - not run
     - 0
     - 14657
   * - `fourteenth_pass`_
     - mvu_slice
     - sign-off, whole run: SIGNOFF FAIL, 27 passed, record fails (figures of eighth_pass); then with --record: SIGNOFF PASS, 27 passed
     - +40.4
     - 0
     - +8.5
     - not run
     - clean
     - 14657
   * - `fourteenth_pass`_
     - mvu
     - detailed route on the slice's clock-stage views, 20 iterations in 2 h 58 min on 7 threads
     - +32.4
     - 0
     - -51.1
     - 0
     - 0
     - 77827
   * - `fourteenth_pass`_
     - mvu
     - repair and four ECO rounds on the slice's final views
     - +33.8
     - 0
     - -5.3
     - not run
     - 0
     - 77827
   * - `fourteenth_pass`_
     - mvu
     - sign-off, whole run: fails structure, equivalence, RTL check, gate-level simulation (DR-49), hold at FF and port skew
     - setup passes
     - 0
     - -4.9
     - not run
     - only M4.W.3 (1,280, a tool: row)
     - 77827
   * - `fifteenth_pass`_
     - mvu_slice
     - from an empty build folder: detailed route in 1 h 1 min on 8 threads, repair and ECO round
     - +43.6 routed
     - 0
     - +10.1
     - 0
     - 0
     - 14657
   * - `fifteenth_pass`_
     - mvu_slice
     - sign-off, whole run with --record: SIGNOFF PASS, 27 passed
     - +46.7
     - 0
     - +8.6
     - not run
     - clean
     - 14657
   * - `fifteenth_pass`_
     - mvu
     - clock stage on the mended scan order (DR-49): equivalence, structure, RTL check and gate-level simulation pass
     - +37.6
     - 0
     - -31.0
     - not run
     - not run
     - 77827
   * - `fifteenth_pass`_
     - mvu
     - detailed route on the slice's clock-stage views, 11 iterations in 1 h 15 min on 7 threads
     - +37.3
     - 0
     - -48.4
     - 0
     - 0
     - 77827
   * - `fifteenth_pass`_
     - mvu
     - repair and first ECO round on the slice's final views; stopped in the second round for the clock-tree mend
     - +27.9
     - 0
     - -6.1
     - not run
     - 0
     - 77827
   * - `sixteenth_pass`_
     - mvu
     - clock stage with leaves bounded at 15 um (DR-50), on the placement of fifteenth_pass
     - +38.9
     - 0
     - -2.9
     - not run
     - not run
     - 77827
   * - `sixteenth_pass`_
     - mvu
     - detailed route on the slice's clock-stage views, 10 iterations in 44 min on 14 threads
     - +22.0
     - 0
     - -7.0
     - 0
     - 0
     - 77827
   * - `seventeenth_pass`_
     - mvu_slice
     - whole flow from an empty build folder, sign-off (SIGNOFF PASS, 28 checks), every figure as in fifteenth_pass
     - +46.7
     - 0
     - +8.6
     - 0
     - 0
     - 14499
   * - `seventeenth_pass`_
     - mvu
     - clock stage with the 30 um leaf span (7 nets split)
     - +38.1
     - 0
     - -4.0
     - not run
     - not run
     - 77827
   * - `seventeenth_pass`_
     - mvu
     - global route
     - +17.5
     - 0
     - -0.3
     - 0
     - not run
     - 77827
   * - `seventeenth_pass`_
     - mvu
     - detailed route in 1 h 37 min on 7 threads, extracted on the slice's clock-stage views
     - -1.1
     - -1.1
     - -31.3
     - 0
     - 0
     - 77827
   * - `seventeenth_pass`_
     - mvu
     - repair, four ECO rounds (the fourth with the early-register buffer), sign-off (SIGNOFF OPEN, only drc's M4.W.3 tool row)
     - +15.2
     - 0
     - +6.1
     - 0
     - 0
     - 77827
   * - `eighteenth_pass`_
     - mvu
     - clock stage, clock gates left out of the leaf split (6 nets split)
     - +38.9
     - 0
     - -2.9
     - not run
     - not run
     - 77827
   * - `eighteenth_pass`_
     - mvu
     - global route
     - +48.4
     - 0
     - -2.6
     - 0
     - not run
     - 77827
   * - `eighteenth_pass`_
     - mvu
     - detailed route in 1 h 36 min on 12 threads, on the slice's clock-stage views
     - +12.8
     - 0
     - -19.3
     - 0
     - 0
     - 77827
   * - `eighteenth_pass`_
     - mvu
     - repair stage on the slice's final views, its detailed route clean after three DRT-1231 restarts; ECO rounds not run
     - +29.0
     - 0
     - -49.1
     - 0
     - 0
     - 77827

.. _slice_placement: slice_placement.rst
.. _top_placement: top_placement.rst
.. _clean_placement: clean_placement.rst
.. _slice_route: slice_route.rst
.. _full_pass: full_pass.rst
.. _second_pass: second_pass.rst
.. _third_pass: third_pass.rst
.. _fourth_pass: fourth_pass.rst
.. _fifth_pass: fifth_pass.rst
.. _sixth_pass: sixth_pass.rst
.. _seventh_pass: seventh_pass.rst
.. _eighth_pass: eighth_pass.rst
.. _ninth_pass: ninth_pass.rst
.. _tenth_pass: tenth_pass.rst
.. _eleventh_pass: eleventh_pass.rst
.. _twelfth_pass: twelfth_pass.rst
.. _thirteenth_pass: thirteenth_pass.rst
.. _fourteenth_pass: fourteenth_pass.rst
.. _fifteenth_pass: fifteenth_pass.rst
.. _sixteenth_pass: sixteenth_pass.rst
.. _seventeenth_pass: seventeenth_pass.rst
.. _eighteenth_pass: eighteenth_pass.rst
