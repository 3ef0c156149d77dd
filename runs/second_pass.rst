.. ------------------------------------------------------------------
.. second_pass.rst: second pass of both levels to GDS
.. ------------------------------------------------------------------

==========================================
Run record: second pass of both levels
==========================================

1. Result
=========

Both levels were built from a clean build folder on a new machine. The
lane slice now routes without a violation, and its whole ``signoff`` run
passes routing, DRC and LVS. The top was routed for the first time, to GDS,
with its detailed route capped. The figures below come from the flow's own
reports and from ``signoff``, as each section names. Every miss stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``mvu_slice``
     - ``mvu``
   * - router violations
     - 0
     - 426 (capped)
   * - setup WNS at SS, sign-off
     - +24.3 ps
     - -155.6 ps
   * - hold WNS at FF, sign-off
     - -8.0 ps (3 endpoints)
     - -117.2 ps
   * - DRC, LVS
     - clean
     - LVS 51 shorts; DRC 21,630 V6 spacing in the grid, 2,918 M4.W.3, 32 from routing (GDS streamed again)
   * - static IR drop
     - 0.26% (1.83 mV) against 0.4%
     - 1.80% (VDD), 1.91% (VSS) against 1.6%, at the bump pads
   * - SIGNOFF verdict
     - FAIL only on three stale pending rows, since removed; four checks open
     - FAIL on stale pending rows (removed); nine checks open

2. Lane slice
=============

2.1 Placement spread over the free area
---------------------------------------

The slice's cells fill 44% of the free area beside the banks
(``GPL-1004``, minimum feasible density 0.4400). At a placement target of
0.60, the last run packed them against the inner pin wall and left the area
beside the banks empty, and its detailed route did not converge. The target
is now 0.46, global placement is routability-driven, and a partial blockage
of 3 um (30%) runs along the inner edge. Global routing of the clock-stage
database then left no overflow at the kit's kind of derating (M2 0.30, M3
and M4 0.20, M5 0.15), where the last run needed 0.10 on every layer:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Usage, last run (0.10 on all)
     - Usage, this run (by layer)
   * - M2
     - 35.9%
     - 41.6%
   * - M3
     - 40.7%
     - 46.3%
   * - M4
     - 20.5%
     - 28.6%
   * - M5
     - 11.0%
     - 18.6%

Detailed routing of the first clock tree (leaf clusters of up to 50 um) on
ten threads then converged in 35 minutes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Iteration
     - Violations, last run
     - Violations, this run
   * - 0
     - 16,870
     - 11,379
   * - 1
     - 5,097
     - 1,900
   * - 2
     - 4,545
     - 1,313
   * - 3
     - 1,802
     - 84
   * - 4 and 5
     - 1,250, 779
     - 20, 20
   * - end
     - 186 after iteration 16 (stopped)
     - 0 after iteration 6

2.2 Stage figures
-----------------

The final slice was built with the stage scripts run one by one (``openroad
-exit flow/STAGE.tcl`` with the make variables in the environment) on eight
or fewer threads, while the top ran beside it: placement, then the clock
tree with leaf clusters of 15 um, global and detailed routing, the post-route
repair, fill and GDS, and the three views. Setup is at SS and hold at FF,
with 5% OCV, from the flow's own session; the route figures are extracted.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 16 20

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Other
   * - global placement
     - +130.2
     - 0
     - -9.7
     - 
   * - placement (repair to 170 ps)
     - +168.1
     - 0
     - -11.0
     - 
   * - clock tree, before repair
     - +41.7
     - 0
     - -69.0
     - 726 tree cells
   * - clock tree, after repair
     - +90.9
     - 0
     - +0.2
     - 3,803 hold buffers
   * - global route
     - -5.0
     - -16.2
     - -7.8
     - no overflow
   * - detailed route
     - -43.6
     - -187.4
     - -16.4
     - 0 violations after 9 iterations (11,300, 1,917, 1,338, 60, 28, 28, 5, 1, 0), 50 min
   * - post-route repair (to 10 ps)
     - +16.3
     - 0
     - -6.7
     - 270 cells added, 663 nets rerouted, 0 violations after 5 iterations

The worst routed paths before repair ran from the inner edge's
``vm_wdata`` ports to the bank write-data registers beside the banks, about
70 um away.

2.3 Faults found and fixed
--------------------------

* The route stage read ``$block`` without setting it, after the detailed
  route, so the first converged route was lost with the session. The stage
  now writes its database straight after the detailed route.
* The post-route repair stage had never completed. It read the hold buffer
  list without the level's clock settings, a loop variable overwrote the
  placement settings, and it unlocked every cell before legalization. With
  those fixed, its detailed route met 472,996 violations at 30% of the first
  iteration, because the session had extracted parasitics before the
  incremental edits, which changed the routed wires. It now reads the route
  stage's SPEF instead. With 85 nets rerouted in a trial, the first
  iteration showed 240 violations at the same point.
* ``buffer_ports`` in the repair stage added 667 port buffers at the inner
  edge, and the incremental global route then ran for over 40 minutes
  without ending. Port buffers belong in placement and stay an open item
  (``electrical``).
* A leaf of a bank port's gated clock reached registers on both sides of the
  inner bank column, and sign-off found 159 ps of slew at TT on 14 clock
  pins. The slice's leaf clusters are now held to 15 um.
* Editing a flow script while a stage runs it corrupts that run: OpenROAD
  reads its script as it goes, and one route session stopped with
  ``invalid command name "ts"`` after such an edit.

2.4 Sign-off
------------

``signoff run signoff/mvu_slice.toml -j 6`` on the final database gave
SIGNOFF FAIL only because three pending rows (routing, DRC, LVS) no longer
fail and must go, which they now have. Lock, size, structure, design,
equivalence, placement, crossings, grid, parasitics, corners, bench,
exceptions, constraints, SDC, macros, comparison with the RTL, coverage,
power, gate-level simulation, mutants and IR drop passed, as did routing
(0 violations), DRC (0 judged markers in 36 windows) and LVS. Open:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Figure
   * - slack
     - setup +24.3 ps at SS; hold -8.0 ps at FF (3 endpoints, scan shift into
       ``u_vmem.bank_wdata``), -2.1 ps at SS
   * - clocks
     - 14 clock pins over 60 ps of slew at TT, up to 186.3 ps, on a leaf of
       a bank port's gated clock; port-register skew 52.0 ps passes
   * - electrical
     - 106 slew misses at SS up to 408 ps, 202 ports without a buffer
   * - record
     - no passing run to record

The slice drew 34.0 mW in the workload run (29.2 mW of it in the banks, an
estimate from their stated power), with 0.26% (1.83 mV) of static IR drop
at its 943 feed points against 0.4%. The first routed database of this run
(before the repair stage existed in working form, leaf clusters of 50 um)
had read -5.2 ps setup and -18.2 ps hold at sign-off, with the same clean
routing, DRC and LVS.

The project's own checks on the final slice:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figure
   * - utilization
     - pass
     - 50.6% of the slice's area (band 47.7% to 52.0%)
   * - SLVT share
     - pass
     - 9.7% of cells, limit 35%
   * - hold buffers
     - pass
     - 4,065 against a ceiling of 6,353
   * - port clocks
     - fail
     - outputs within 9.3 ps of the mean; inputs spread 84.0 ps at SS, one
       register 50.8 ps from the mean against the 30 ps allowance
   * - scan shift
     - pass
     - 16 chains of 219 flops, 691 cycles
   * - layer RC (requirement 9)
     - fail
     - 70.7% of 2,898 nets within 10% on capacitance against 90%; WNS
       estimated 10.5 ps against 16.3 ps extracted, within 5.8 ps
   * - stage margins (requirement 10)
     - pass
     - sign-off +24.3 ps; placement +168.1 (margin 170), clock tree +90.9
       (85), global route -5.0 (15), repair +16.3 (10); global route did
       not close to its margin, because no repair runs there

Requirement 10 passes on this run, but it is not the final run of a
signed-off design, so it is not yet met.

.. image:: slice_final.png

3. Top level
============

3.1 Clock tree
--------------

The last run's tree builder balanced the top's registers against the
slices' insertion delay behind delay buffers and left the gated registers and
the divided clock late. The top's tree is now built for its own registers.
The slices' clock pins leave the net for the build and are driven from the
root net through a BUFx12 chain (one buffer at the root, one more before
each stretch over 130 um or over a slice), the registers wait behind buffers
at the root until their mean meets the slices' registers, and the gate of
``cfg_clk`` is driven from the tree net that puts its registers at the same
mean. From ``reports/clock.early.txt`` at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pin
     - Pin arrival + insertion (ps)
     - From the mean (ps)
   * - ``u_slice0/clk``
     - 234.2 + 243.5
     - +33.8
   * - ``u_slice1/clk``
     - 162.3 + 243.5
     - -38.1
   * - ``u_slice2/clk``
     - 187.0 + 243.5
     - -13.4
   * - ``u_slice3/clk``
     - 246.0 + 243.5
     - +45.5
   * - ``cfg_clk`` gate
     - 354.8 + 99.8
     - +10.6

The mean register arrival is 443.9 ps, behind five root buffers. The flow
now also moves each slice, once the root chain is built, to the net of the
chain that brings it nearest the mean, which this run did not yet do.

Flow sessions load SS and FF together, and OpenSTA then gives ``cfg_clk``
its slow-corner latency up to the divider at FF as well: the ``cfg_clk``
registers read 429.5 ps at FF against 362 ps at SS. Hold repair chased the
false misses between ``clk`` and ``cfg_clk`` (-218.9 ps) with 5,200 buffers
and stopped at its limit (RSZ-0060). The -431.5 ps of the last run was at
least partly the same effect. The flow now leaves hold between the two
clocks to sign-off, which loads one corner at a time. The clock stage then
ended at +19.7 ps setup and +2.9 ps hold with 3,248 hold buffers.

3.2 Routing
-----------

The constant-memory macros stood on the row grid only, so their M4 pins lay
between tracks and detailed routing stopped with DRT-0255 at
``u_const.u_buf1`` (the same fault as the slice's banks in an earlier run).
They now stand on multiples of 2.16 um.

Global routing of the top leaves overflow over the inner slices, where only
M6 is free: the outer slices' 1,026 nets each way cross there. The global
router gives M6 about four of the nine tracks of each 0.57 um gcell over a
slice (no derating; removing the grid's 14,697 via stacks changed its M6
resources by 0.05%), against 1,949 M6 tracks over the slice's height. With
M6 and M7 not derated and ten extra iterations, 90,593 of overflow remained
on M6, and the stage now lets detailed routing take it on (global route
``-allow_congestion``), capped after iteration 12:

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 16 20

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Other
   * - placement
     - +104.6
     - 0
     - -16.7
     - 
   * - clock tree, after repair
     - +19.7
     - 0
     - +2.9
     - 886 tree cells, 3,248 hold buffers
   * - global route
     - -40.3
     - -661.6
     - -64.0
     - overflow M6 92,133, M7 1,427, M4 655
   * - detailed route
     - -155.6
     - -3,252.4
     - -90.7
     - 426 violations after 13 iterations (22,804, 5,252, 4,710, 1,704,
       1,359, 1,322, 1,318, 1,226, 1,224, 989, 722, 565, 426), 2 h 45 min
       on eight threads

The worst routed paths lie in the top's own reduction logic, from
``u_reduce.below`` to the ``red_in`` and ``scalar_data`` registers (-155.6 ps,
+104.6 ps at placement), whose wires detour round the congestion. No
post-route repair ran on the top, because its incremental global route would
meet the same overflow, and fill and GDS followed from the routed database
(``FINISH_FROM=route``), with the final slice's GDS merged in.

3.3 Sign-off and own checks
---------------------------

``signoff run signoff/mvu.toml -j 11`` ran whole on the top's final database
and GDS, with the final slice's views and GDS. Lock, size, design, bench,
coverage, mutants, exceptions, constraints and SDC passed, and antenna,
placement, grid, crossings, parasitics, equivalence, corners, gate-level
simulation, comparison with the RTL and power passed too, failing only on
their pending rows from the last run, which are now removed. Open:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Figure
   * - slack
     - setup -155.6 ps at SS (84 endpoints, the reduction paths); hold
       -152.6 ps at SS and -117.2 ps at FF, from slice outputs into the
       top's ``col_wr_in`` registers
   * - clocks
     - port-register skew 98.8 ps at SS against 62.5 ps; 103 clock pins over
       60 ps of slew at TT, up to 246.5 ps
   * - electrical
     - 944 slew misses at SS up to 676 ps, one load of 100.9 fF
   * - routing
     - the router's 426 violations (cut spacing and shorts on V2 to V4)
   * - structure
     - 17 constant outputs and 76 unread inputs not yet listed under
       ``[[allow]]``
   * - DRC, LVS
     - the GDS placed the mirrored slices 2 and 3 about their origins, over
       the top area, so LVS could not trace connections and DRC found rule
       misses in the overlap (6,688 ACTIVE.S.2A among them). The stream-out
       lacked the slice's LEF, and KLayout mirrored the cell without its
       size. ``flow/finish.tcl`` now passes the block LEFs. Streamed again
       so, the GDS's connections trace, and LVS finds 51 shorts from the
       capped route (``--only drc,lvs``). DRC on 164 of its 819 windows finds 21,630
       V6.S.1-2-3 misses in the grid's M6 to M7 via arrays over the slices,
       which need a cut pitch in their ``add_pdn_connect``, 2,918 M4.W.3
       near (483.6, 62.7) um, not yet traced, and 32 spacing misses from the
       router's violations beside the constant macros.
   * - levels
     - the slice has no passing whole run yet

The whole run's IR drop check fed the grid over all its M9 pin shapes and
passed; run again (``--only ir``) with the feed points under the bump pads
that ``make power-sources`` writes, it read 1.80% on VDD and 1.91% on VSS
against 1.6%, worst at the middle of the outer slices.

The project's own checks on the final top:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figure
   * - channels
     - pass
     - 9.99 um between the slices of each pair, at most 12 um
   * - SLVT share
     - pass
     - 8.0% of cells
   * - hold buffers
     - pass
     - 3,248 against a ceiling of 5,458
   * - port clocks
     - fail
     - slices 85.2 ps early to 54.4 ps late against the registers' mean at
       SS on the final slice view (pin arrival plus the view's insertion of
       238.2 ps), against 30 ps
   * - scan shift
     - pass
     - all 76 chains (12 of the top, 64 of the slices), 934 cycles, at gate
       level on both final netlists
   * - flat timing
     - fail
     - setup -155.6 ps at SS; hold -154.3 ps at SS and -119.8 ps at FF out
       of the slices; inside the slices -10.7 ps at FF against the slice's
       own -8.0 ps; shift mode passes at SS and misses hold by 26.3 ps at FF
       (scan inputs into slice 3)

4. Not done
===========

* No post-route repair and no ECO on the top. Its timing misses are the
  reduction paths' setup and the hold from slices 1 and 2, which are
  clocked 59 to 85 ps early on the final slice view (the tree was balanced
  on the clock-stage view, 243.5 ps of insertion against 238.2 ps final,
  and the flow now moves each slice to its nearest chain net, which has not
  run).
* The top's M6 capacity over the inner slices: the global router's model
  gives about four of nine tracks a gcell there, and the cause was not
  found. The detailed route did not converge in 13 iterations.
* Port buffers at placement, for both levels (sign-off's electrical check).
* A cut pitch for the M5 to M8 via stacks of the top's grid over the slices
  (V6 spacing), and the cause of the M4.W.3 markers.
* The slice's gated bank-port leaf with 186 ps of clock slew at TT.
* The top's constant outputs and unread inputs are not yet listed under
  ``[[allow]]``.
* RTL freeze, and stage margins for the top.
