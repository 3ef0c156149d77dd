.. ------------------------------------------------------------------
.. tenth_pass.rst: tenth pass, closing flow from an empty build
.. ------------------------------------------------------------------

==========================================
Run record: tenth pass
==========================================

1. Result
=========

This run was meant as the closing run: one ``make signoff`` from a clean
checkout of one commit. It did not close, and it was stopped in the slice's
ECO round. The slice was built from a clean
clone of commit 302f9cb into an empty build folder by ``make signoff`` on
12 threads, started at 01:25:52 UTC. Its detailed routing took 2 h 54 min
and ended with 336 violations, all in one area beside the pin wall
(section 2.2), and its post-route repair's detailed route stalled at about 460 violations
(section 2.3). The top was not part of that ``make signoff``: a make
started after the slice would have finished the top hours after the end of
the working day. The top's stages up to detailed routing were built instead
beside the slice, from commit 42c41ef in a checkout of its own, on the views
of this run's slice clock stage (section 3). That commit is the flow
change which has ``make signoff`` do so. The top has no repair stage, GDS or
sign-off run in this run.

The slice's post-route repair ended at 07:22:56 UTC with setup +16.3 ps
(margin 10 ps), hold -7.7 ps at FF and 312 router violations in the same
strip. Its ECO round was started, and stopped at 07:30 with the run, since
its detailed route could not end before the end of the working day; the
slice has no final database, views, sign-off run or own checks from this
run. The stages that finished met their own setup margins: placement
+175.6 ps (170 ps), clock stage +88.6 ps (85 ps), global route +22.5 ps
(15 ps), detailed route +13.2 ps (10 ps) and repair +16.3 ps (10 ps).

2. Slice
========

2.1 Stages
----------

Each figure comes from the stage's summary report, with the extracted SPEF
after routing. Times are wall-clock times from the databases' dates. The
diagnostic detailed route of section 2.2 ran beside the route stage from
01:44 to 02:30 on 3 threads, and the top's stages ran beside it from 02:57.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 10 12 34

   * - Stage
     - Setup WNS
     - Hold WNS (FF)
     - Margin
     - Time
     - Note
   * - synthesis to floorplan
     - 
     - 
     - 
     - 1 min 34 s
     - 32,794 cells, 3,504 flops, 51 clock gates
   * - global placement
     - +106.6 ps
     - -11.5 ps
     - 
     - 2 min 39 s
     - 
   * - placement
     - +175.6 ps
     - -11.1 ps
     - 170 ps
     - 59 s
     - second repair after legalization (run ninth_pass: +167.1 ps)
   * - clock tree
     - +50.1 ps
     - -41.2 ps
     - 
     - 
     - after the scan order, before repair
   * - clock stage
     - +88.6 ps
     - +8.1 ps
     - 85 ps
     - 1 min 44 s
     - 735 tree cells, 1,726 hold buffers
   * - global route
     - +22.5 ps
     - +10.0 ps
     - 15 ps
     - 3 min 41 s
     - +5.4 ps before repair; 314 buffers on 187 nets for slew, 111
       resized, 138 hold buffers; 332,855 um, no overflow
   * - detailed route
     - +13.2 ps
     - +7.6 ps
     - 10 ps
     - 2 h 54 min
     - 24 iterations, 336 violations left (15,622, 4,713, 4,436, 2,161,
       1,871, 1,676, 1,541, 1,355, 1,259, 1,016, ... 478, 466, 438,
       2,827, 1,055, 602, 573, 461, 408, 408)
   * - post-route repair
     - +16.3 ps
     - -7.7 ps
     - 10 ps
     - 2 h 52 min
     - 52 cells added, 101 nets routed afresh; 312 violations left after
       24 iterations (section 2.3)
   * - ECO round
     - 
     - 
     - 
     - 
     - stopped in its detailed route

2.2 Router violations beside the pin wall
-----------------------------------------

Every one of the route stage's 336 violations lies between x = 108 and
113 um and y = 40 and 82 um, just inside the 3 um band along the inner
edge (the slice is 117.5 um wide): 147 end-of-line keep-outs (77 on M4, 42
on M2), 65 metal spacings (42 on M3), 61 shorts (36 on M2), 35
end-of-line spacings and 28 cut spacings on V3 and V4. The sources are
repair-made nets (437 of 667 net sources), other signal nets (216) and
clock nets (14); no violation lies at a bank. In 5 by 10 um bins of the
routed database the cells fill 70 to 81% of that strip at y = 30 to 80 um,
where the rest of the slice stands at 35 to 55%, and each of those bins
holds 150 to 220 BUFx2.

The strip holds the write path from the column ports: the 254
``col_wr_in`` pins lie at y = 50 to 80 um, and the 257 registers of the
``u_regcol.u_w_vector_gate`` clock gate (sinks centred at x = 107.4,
y = 63.9 um) and the 64 of ``u_w_data_gate`` (x = 111.7, y = 46.0 um) stand
beside them, with five BUFx16f of the latter's tree at x = 110.6 to
113.2 um. Input ports take hold buffers for the 0 ps minimum input delay
that the constraints document sets at the registers' mean arrival: 1,419
buffers on 412 port endpoints at the clock stage
(``make hold-classes``). They stand at their ports: of the BUFx2 on the
port nets' buffer chains, 1,399 stand at x = 110 um or more and 519 at
x = 100 to 110 um, wherever their loads are (264 loads at x = 50 to
60 um).

Three trials on this run's placement looked for a fix; each ran the clock
stage and global route on 4 or 5 threads beside the run:

* Port hold buffers moved into a band 12 to 24 um inside their edge after
  the clock stage's hold repair: 1,014 buffers moved, the strip's cells
  fell to 61 to 69%, but the detours took global routing from 332,855 to
  366,214 um and it ended with 11 overflows in the same area. Rejected.
* The edge band widened from 3 um at 30% to 10 um at 50%: global placement
  left the band nearly empty and packed the column just inside it to 75 to
  103%. Stopped at the clock stage. Rejected.
* One site of padding on each side of every hold buffer at the clock
  stage's and global route's legalization: the strip fell to 71 to 77% at
  the clock stage (setup +88.5 ps, hold +8.1 ps), and global route ended
  at +18.5 ps with hold +4.6 ps at FF (this run: +22.5 and +10.0 ps). Its
  detailed route on 5 threads gave 15,097, 4,237, 3,948, 1,348, 1,052, 875,
  795, 587, 559 and 476 violations in its first ten iterations, against
  15,622, 4,713, 4,436, 2,161, 1,871, 1,676, 1,541, 1,355, 1,259 and 1,016
  in this run: about half from the fourth iteration on. It ended after 24
  iterations with 11 violations, in the same strip, where this run left
  336, and its route stage ended at +5.6 ps of setup (margin 10 ps) and
  +5.8 ps of hold. The flow takes this padding for the slice
  (``clock(hold_padding)``); it is not yet judged past the route stage,
  and its route stage misses its setup margin by 4.4 ps.

The cause is therefore the density of the port write path and its hold
chains beside the pin wall, and it stands open (section 5).

``runs/tenth_slice_repair.png`` is the layout picture of the repaired
slice (``make image STAGE=repair``): the inner edge is on the right, and
the crowded strip shows as the dark band along it, widest at mid-height.

2.3 Post-route repair
---------------------

The repair stage read the route stage's extraction (setup +13.2 ps, hold
+7.6 ps), added 52 cells and removed the wires of 101 nets, those of its
changed cells and of the route stage's 336 violations. Its detailed route
then gave 1,569, 913, 884, 521, 503, 494, 486, 474, 474, 473, 462, 454,
454, 462, 462, 462 and 450 violations in its first 17 iterations, and
2,329, 937, 701 and 594 after the router's rip-up of everything in the
eighteenth, 463 and 335 in the last two, and 312 at the stage's end: 124
end-of-line keep-outs (57 on M2, 45 on M4), 68 metal spacings (46 on M3),
50 shorts, 34 end-of-line spacings, 21 cut spacings and 15 others, all but
one at x = 100 to 117 um and y = 40 to 80 um, the route stage's strip.

3. Top, placement to detailed route on the slice's clock-stage views
====================================================================

Commit 42c41ef has the top's stages up to detailed routing read the slice's
clock-stage views (``build/mvu_slice/views_clock``), so that they run while
the slice routes, and the top's repair stages and all after them read the
slice's final views. In this run the slice's clock-stage views were written
from this run's ``clock.odb`` by ``flow/views.tcl`` of that commit, one
corner a session, and ``make route LEVEL=mvu`` ran on 8 threads from 02:57
(a first start from commit 302f9cb at 02:30 was stopped at its global route
and started again on the new commit). It reached its routed database at
04:15:44, 1 h 18 min later, while the slice's route stage was still in its
detailed route.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Stage
     - Setup WNS
     - Hold WNS (FF)
     - Margin
     - Note
   * - placement
     - +130.1 ps
     - -0.3 ps
     - 125 ps
     - 18,288 cells synthesized; run ninth_pass: +137.6 ps
   * - clock tree
     - +27.6 ps
     - -62.3 ps
     - 
     - before repair
   * - clock stage
     - +34.6 ps
     - -4.9 ps
     - 30 ps
     - 896 tree cells, 3,078 hold buffers
   * - global route
     - +19.5 ps
     - -2.3 ps
     - 15 ps
     - +15.2 ps before repair; 750,348 um, no overflow
   * - detailed route
     - +34.4 ps
     - -26.6 ps
     - 15 ps
     - 0 violations after 9 iterations (16,982, 3,653, 3,096, 268, 44,
       18, 17, 17, 0), 59 min on 8 threads beside the slice

Hold at FF is left to the repair and ECO rounds, as in run eighth_pass.
The clock stage's own estimate put the slices 3.1 to 16.7 ps before the
top registers' mean at SS and 9.7 to 29.9 ps after it at FF, on a slice
insertion of 178.7 ps at SS and 114.8 ps at FF from the clock-stage views.
Views written from this run's repaired slice (``flow/views.tcl`` with
``VIEW_STAGE=repair``, SS and FF each in its own session, extracted) give
191.8 ps at SS and 128.4 ps at FF: 13.1 and 13.6 ps more than the
clock-stage views, as the final views of run ninth_pass (194.7 and
131.8 ps) gave about 16 ps more. The top's balance to the clock-stage
views would then leave the slices about 13 ps later on the routed ones, up
to about 43 ps after the registers' mean at FF against the 30 ps
allowance.
The top's repair stage was then run on those routed slice views, as a
trial (``make repair LEVEL=mvu`` on 10 threads from 07:33 to 08:06, the
views standing in for final ones, since the slice's ECO round was
stopped): it added 350 cells (222 buffers for slew, 98 hold buffers, 8
leaf buffers for clock pins, 12 clock buffers made SLVT) and routed 779 nets
again, with 0 violations after 8 iterations (9,131, 1,012, 752, 52, 11, 13,
7, 0), setup +34.5 ps (margin 15 ps) and hold +1.2 ps at FF.
``scripts/check_port_clocks.tcl`` on its database read the slices at
-61.0 (``u_slice2``), -32.6, -20.5 and +5.1 ps from the top registers'
mean at SS, and -15.8 to +21.9 ps at FF: two slices fail the 30 ps
allowance at SS. The slices' clock pins arrived 57 to 63 ps earlier than
the clock stage's estimate (``u_slice2``: 279.7 to 216.7 ps at SS, 190.9
to 133.3 ps at FF), so the drift comes mostly from the top's own clock
routing and repair, and the 13 ps of the early views is the smaller part.
The top's output-port registers spread 88.4 ps at SS (8 outside the
allowance) and 65.7 ps at FF (4 outside), and 8 input-port registers at
SS stand outside it. ``top_port_clocks`` stays open, and the balance of
the slices must be made again after routing.

The top's hold buffers at the clock stage, by class (``make hold-classes
STAGE=clock``): level ports 1,877 on 4,306 endpoints (3,593 of them the
scan-enable fan-out), slice pins 353, bank inputs 312, mixed 312, other
110, register data 67, scan inputs 47; 3,078 in all, equal to the layout
check's count. Run eighth_pass finished with 4,142.

4. Hold buffers
===============

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - Slice, clock stage, this run
     - Slice, final, ``ninth_pass``
     - Slice, final, ``eighth_pass``
   * - bank inputs
     - 0
     - 0
     - 1,520 (clock stage)
   * - scan inputs
     - 185
     - 1,592
     - 1,253 (clock stage)
   * - input ports
     - 1,419
     - 1,449
     - 1,362 (clock stage)
   * - register data
     - 111
     - 50
     - 
   * - mixed
     - 11
     - 104
     - 
   * - total
     - 1,726
     - 3,201
     - 4,832

The columns compare different stages: this run has no final slice. On
this run's placement the clock stage without the chain order by clock leaf
(``flow/scan_order.tcl``) placed 2,932 hold buffers, and with it 1,726 (the
trial of the commit that added it). At the repair stage the slice held 2,015
hold buffers (input ports 1,600 on 413 endpoints, scan inputs 227, register
data 125, bank inputs 48, mixed 14, other 1; ``make hold-classes
STAGE=repair``, equal to the layout check's count): 58% fewer than the
4,832 of run ``eighth_pass``. The ECO round that would have added the last
ones was stopped.

5. Not run, open and failed
===========================

* The slice's ECO round (stopped), final database, views, sign-off run and
  own checks (scan shift, layout, port clocks, layer RC, stage margins),
  and so ``check_margins`` on this run.
* The top's repair and ECO rounds on the final slice views, its GDS,
  sign-off run, flat timing and own checks, and ``make handoff``.
* The cause of the slice's slow detailed route (section 2.2) stands open.
  The padding trial's route stage ended after 24 iterations with 11
  violations (this run: 336), in the same strip, and at +5.6 ps of setup
  against its 10 ps margin (this run: +13.2 ps); it took 2 h 17 min on 5
  threads beside the other runs.
* The top's balance of the slices after routing (DR-45) is not built; the
  repair-stage trial of section 3 fails it at SS.
* The release run of 1.0 and its tag.
