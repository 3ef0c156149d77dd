.. ------------------------------------------------------------------
.. full_pass.rst: first full pass of both levels
.. ------------------------------------------------------------------

=========================================
Run record: first full pass of both levels
=========================================

1. Result
=========

The lane slice was taken from a clean build through placement, the clock
tree, global and detailed routing, fill and GDS, its hand-off views were
written from the final database, and ``signoff run signoff/mvu_slice.toml``
was run whole on it. Its detailed route did not converge and was capped, so
routing, DRC and LVS fail on the router's leftover violations, and no
post-route repair ran. The top was placed and its clock tree built on slice
views from the slice's clock-tree stage, but its tree is badly balanced and
its global route did not remove its overflow, so the top has no routed
database and no whole sign-off run. Every miss stands in
``signoff/pending``.

2. Lane slice
=============

2.1 Faults of the last run and their fixes
------------------------------------------

The last run stopped in detailed routing with 12 DRT-0255 errors at the bank
pins, which lay 0.036 um off the M4 track grid (run slice_route). The banks
now stand on multiples of 2.16 um, on both the row and the track grid. No
DRT-0255 error was met in this run.

Placement repair had chased the 3,500-load scan enable net to -1323 ps,
because the flow timed ``scan_en`` at the functional period. Paths from the
test inputs now get eight cycles of the capturing clock in the flow (their
mode runs at 10 ns, which sign-off times). The same placement then read
+144.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - bank pins off the M4 track grid
     - every pin, 0.036 um
     - none
   * - placement setup slack, flow SDC (ps)
     - -1323.4
     - +144.3

2.2 Stage figures
-----------------

The stages ran with ``make route LEVEL=mvu_slice THREADS=8``. Setup is at SS
and hold at FF, with 5% OCV, from the flow's own session.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 16 12 14

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Area (um2)
   * - place
     - +144.3
     - 0
     - -11.5
     - not run
     - 7002
   * - clock tree, before repair
     - +51.1
     - 0
     - -71.7
     - not run
     - not reported
   * - clock tree, after repair
     - +62.8
     - 0
     - -4.8
     - not run
     - 7462
   * - global route
     - -18.8
     - -20.6
     - -100.1
     - 0
     - 7462

The tree has 807 buffers, and hold repair added 3,908 buffers (4,224 in the
last run). Register arrivals at FF span 133.8 to 368.3 ps, the latest being
the bank clock pins on their own leaf buffers. Global routing ended without
overflow after 11 extra iterations, at 28% of the M2 to M5 resources::

    M2              357034        128160           35.90%             0 /  0 /  0
    M3              423248        172239           40.69%             0 /  0 /  0
    M4              346574         71023           20.49%             0 /  0 /  0
    M5              293561         32264           10.99%             0 /  0 /  0

The worst hold paths at global route are scan shift paths between bank
address registers whose clocks differ by 131 ps (152 ps launch, 284 ps
capture at FF), which the clock-stage estimate did not show.

2.3 Detailed routing did not converge
-------------------------------------

Detailed routing on eight threads left the following violations after each
iteration:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Iteration
     - Violations
     - Time (min)
   * - 0
     - 16,870
     - 27.4
   * - 1
     - 5,097
     - 32.2
   * - 2
     - 4,545
     - 26.2
   * - 3
     - 1,802
     - 21.5
   * - 4
     - 1,250
     - 6.6
   * - 5 to 16
     - 779, 684, 522, 499, 418, 332, 240, 242, 199, 189, 186
     - about 5 each

After iteration 0 most violations were on M2 (4,440 end-of-line keep-out,
1,523 shorts) and M3 (2,046 spacing). With about 190 violations left and no
more than a few percent gained an iteration, the run was stopped after three
hours. The router writes nothing until it ends, so the slice was routed again
from the saved global routes with the router capped at three iterations,
which the slice's setup now states. The remaining violations stand in the
DRC report and in the routing check of sign-off.

The violations gather where the floorplan concentrates pins: the inner edge
holds 1,026 pins on every second M4 track, and the channel between the bank
columns holds the outer column's access registers, whose nets must pass the
inner column at its ends, since the banks block M1 to M4. Global routing
reached zero overflow only with every layer derated by 0.10, which leaves the
router no room at those places. The next floorplan must give them room: a
wider channel or the outer column's access logic out of it, and a lower cell
density beside the inner edge.

2.4 Capped route and sign-off
-----------------------------

From the saved global routes, with the router stopped after iteration 3 on
14 threads (67 minutes), 1,802 violations remained, most of them shorts and
end-of-line keep-outs on M2 to M4. The flow's session reported +231.4 ps
setup at SS and -27.2 ps hold at FF after extraction, but those figures carry
no parasitics: in this OpenROAD build ``extract_parasitics`` alone leaves the
timer without them. With the extracted SPEF written and read back, the routed
slice reads -14.0 ps setup at SS, which the route, repair and view stages now
do. The slice views of this run were written the same way and so carry no
wire parasitics; they serve only the top's trial and must be written again. Fill and the GDS
followed (``FINISH_FROM=route``, without the post-route repair stage, which
would have taken the router through the leftover violations again), then the
three views, each in a session of its own from extracted parasitics.

The whole sign-off run gave the following. Checks not listed passed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Figure
   * - routing
     - 1,778 violations (the router reported 1,802)
   * - lvs
     - 154 shorts, from the same violations
   * - drc
     - 42 rule misses in the 36 windows checked, all beside the inner pin
       wall (M4 spacing and bends, V4 spacing)
   * - slack
     - setup -10.5 ps at SS (4 endpoints); hold -71.3 ps at FF (24
       endpoints, scan shift between bank address registers)
   * - clocks
     - port-register skew 72.6 ps at SS against 62.5 ps; 33 clock pins over
       60 ps of slew at TT
   * - electrical
     - 321 slew misses at SS up to 833 ps; 187 ports reach logic without a
       buffer
   * - gatesim
     - seeds 1 and 3 fail 7 runs: ``CBUF.ACTIVE`` wrong after reset

The gate-level failure lies in the top's RTL, which the slice's bench
simulates around it: ``cfg_clk`` is stopped while both reset pins are low, so
the swap request register kept its power-up value, and the core domain, which
was released first, took a swap from it. The request is now held low until
the configuration domain leaves reset. The 12 bench runs and the four-state
reset check pass on the fixed RTL, and so does ``signoff --only gatesim`` on
the slice. Placement, macros, grid, antenna, structure, crossings,
equivalence, comparison with the RTL, parasitics, corners, power,
constraints, exceptions, coverage and mutants passed. The slice drew
34.1 mW in the workload run (29.2 mW of it in the banks, an estimate from
their stated power), and its static IR drop at the 943 feed points was
0.26% (1.83 mV) against 0.4%.

The project's own checks on the final slice passed: utilization 50.9% (band
47.7% to 52.0%), SLVT 9.7% of cells, 3,908 hold buffers against a ceiling of
6,208, port-register arrivals within 30 ps of the mean at SS and FF, and the
scan shift simulation through all 16 chains of 219 flops.

The final slice is pictured below: banks in orange with their halos, flops in
dark blue, and other cells and the fill in grey.

.. image:: slice_final.png

3. Top level
============

3.1 Build
---------

The top was built with ``make route LEVEL=mvu THREADS=4`` on slice views
written from the slice's clock-tree stage (insertion 274 ps at SS and 168 ps
at FF), so that it could start while the slice routed. Synthesis of the
revised RTL gave 18,394 cells and 3,601 flops (18,442 and 3,669 before). The
outline is 623.916 x 124.740 um (5.002:1), with channels of 9.99 um.

Two faults stopped the first attempts and were fixed:

* Legalization failed on two buffers that placement repair had put on a long
  net over a slice, more than the stock window of 500 sites from any row
  (DPL-0036). Legalization at the top may now move a cell up to 60 um.
* The reset pins now reach their synchronizers' first stages as data, which
  the SDC left unconstrained (check_setup). They get a clocked arrival of
  zero, under the one-period maximum delay that they already had.

Placement then read +57.9 ps setup and -11.7 ps hold.

3.2 Clock tree
--------------

The tree builder treats the slices, with their insertion delay, and the
clock gates as macro sinks and balances the register tree against them with
delay buffers. In the first tree the divider's clock gate, a sink of that
tree, sat behind 40 delay buffers, so the ``cfg_clk`` registers were clocked
at 915 ps at FF against 262 ps for the core registers that launch into
them::

    delaybuf_63_clk/Y (BUFx16f_ASAP7_75t_L)           791.3
    u_clkrst.u_cfg_div.u_cell/GCLK (ICGx1_ASAP7_75t_R) 838.3
    swap_request$_SDFF_PN0_/CLK                         914.6
    slack (VIOLATED)                                   -636.4

Hold repair stopped at its buffer limit after 5,273 buffers (RSZ-0060). The
divider's clock pin now leaves the tree for the build and joins the leaf
net of the nearest register, as the SRAM clock pins do. The plain registers
still sit behind 22 delay buffers (about 450 ps at FF) that balance them to
the macro tree, while the registers behind clock gates are clocked at 192 to
330 ps, so the clock stage ended at -431.5 ps hold after 5,150 hold buffers.
A trial with ``-no_insertion_delay`` gave register arrivals from 171 to
457 ps and -194.9 ps hold before repair, and would leave every slice
register up to 274 ps (SS) late against the top. Neither tree is usable.
The top's tree must be built with the slices and the clock gates balanced
by the project's own script rather than by the builder's delay buffers.

3.3 Global route
----------------

Global routing of the top at 0.10 derating on M2 to M7 ran all 50 extra
iterations and stopped with overflow (GRT-0116), almost all of it on M6::

    M4              406259        204690           50.38%             9 /  0 / 3435
    M5              396856        205934           51.89%             2 /  5 / 299
    M6              992033        659975           66.53%            26 /  2 / 296345
    M7             1861085        433359           23.29%             5 /  3 / 10610

M6 carries the slices' nets across the inner slices to the top area, as the
design review foresaw (62% of the M6 tracks over an inner slice), and the
grid's via-stack rows take more of it. The 5,150 hold buffers of the tree
stage add their own nets. No detailed route was tried.

The top after its clock tree is pictured below: the four slices as
abstracts, the top area with the two constant macros, and the channels.

.. image:: top_clock.png

4. Not done
===========

* The top has no routed database, GDS or whole sign-off run, so flat timing
  across both levels and the top's scan shift simulation through its 76
  chains were not run on final netlists (both ran on placed databases
  while they were written).
* The slice's post-route repair stage is written but has not run on a
  routed database.
* The top's feed points under its bump pads are not generated yet, since it
  has no final database.
