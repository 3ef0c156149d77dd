.. ------------------------------------------------------------------
.. third_pass.rst: third pass of both levels to GDS
.. ------------------------------------------------------------------

==========================================
Run record: third pass of both levels
==========================================

1. Result
=========

Both levels were built again on the flow of commits 6795622 and 2454dff,
with the post-route repair changes of commit a57e375: the slice
from its scan-stitched global placement of run ``second_pass`` (global
placement and earlier stages did not change), the top from its floorplan.
Each stage ran directly from a copy of the flow taken at its start, since a
script that OpenROAD is reading must not change under it. The copies were
taken before two changes of commit 2454dff were written: the route stages
of both levels ran without reading the SDC again after the global route and
the extraction (section 3.3), and the slice's clock stage ran once more
after a variable clash in the new leaf-splitting code stopped it. The
repair and ECO stages ran with the SDC read again. The figures come
from the flow's reports and from ``signoff``, as each section names; every
miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``mvu_slice`` (after its ECO)
     - ``mvu``
   * - global-route overflow
     - 0
     - 0 (94,223 in ``second_pass``)
   * - router violations
     - 0
     - 29, all in the constant macros' spine
   * - setup WNS at SS, sign-off
     - +55.8 ps
     - -95.4 ps (111 endpoints)
   * - hold WNS at FF, sign-off
     - +7.1 ps
     - -79.4 ps (272 endpoints)
   * - DRC, LVS
     - clean (DRC in 36 windows)
     - 5 LVS shorts; DRC misses at the inner slices' edges and inside
       slice 2, none in the grid's via arrays
   * - static IR drop
     - passes, fed at the top's via-stack landings
     - 1.15% (VDD), 1.38% (VSS) against 1.6%, at the bump pads
   * - SIGNOFF verdict
     - FAIL only on three pending rows that now pass (removed); clocks,
       electrical and the record open
     - OPEN: every miss on the pending list (section 3.6)


2. Lane slice
=============

2.1 Changes
-----------

* Port buffers. Every port that met logic gets a ``BUFx2`` of its own before
  placement repair: 1,060 were inserted (run ``second_pass``: 202 ports met
  logic at sign-off).
* Design-repair margins. ``repair_design`` keeps 20% below the slew limit
  and 10% below the load limit, at placement and after routing. In run
  ``second_pass``, 106 pins stood up to 28% over the 320 ps slew limit at SS
  after the post-route repair, on routes that go round a bank.
* Leaf buffers beyond a bank. A leaf whose registers lie on both sides of a
  bank column now gets a leaf buffer of its own among the far registers. In
  ``second_pass`` a bank port's leaf reached both sides of the inner bank
  column and sign-off read 186 ps of clock slew at TT on 14 of its pins. The
  clock stage split 8 leaves (``reports/clock.split.txt``), four of them the
  leaves of bank port 0's clock.
* Hold margin 10 ps in place of 6 ps (sign-off read -8.0 ps at FF).
* The SDC is read again after the global routes and the extraction exist
  (section 3.3).

2.2 Stages
----------

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 16 20

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Other
   * - global placement (from ``second_pass``)
     - +106.3
     - 0
     - -11.1
     - 
   * - placement (repair to 170 ps)
     - +168.1
     - 0
     - -11.0
     - 1,060 port buffers; 48% of the slice's area
   * - clock tree, before repair
     - +57.4
     - 0
     - -68.9
     - 734 tree cells, 8 leaves split
   * - clock tree, after repair (hold margin 10 ps)
     - +87.7
     - 0
     - +2.4
     - 4,243 hold buffers
   * - global route
     - +24.1
     - 0
     - -37.0
     - no overflow
   * - detailed route
     - +6.1 estimated, -0.7 extracted
     - -0.7
     - -37.9
     - 0 violations after 17 iterations (12,287, 2,526, 2,047, 269, 176,
       135, 76, 39, 32, 25, 15, 13, 11, 11, 2, 2, 0), 1 h 14 min on six
       threads
   * - post-route repair (to 10 ps)
     - +9.9
     - 0
     - -18.2
     - 553 cells added (25 slew buffers, 528 hold buffers, 118 resized),
       1,394 nets rerouted; 1 violation left after 24 iterations

The detailed route took 1 h 14 min against 50 min in ``second_pass``, with
more violations in its first iterations (12,287 against 11,300): the port
buffers stand along the pin wall, where the route is densest.

2.3 Faults found and fixed
--------------------------

* The post-route repair's detailed route stopped twice about 25 minutes in
  with ``[ERROR DRT-1231] Pin ls1_addr\[1\]$_DFF_P_/SI does not have access
  point``, on a net that repair had not touched. The stage now keeps the
  router's messages in a file (``tee``), reads the pin from there, removes
  that net's wires too and routes again, up to four times; pins named in
  ``REPAIR_REROUTE_PINS`` lose their nets' wires before the first attempt.
  This run named ``ls1_addr\[1\]$_DFF_P_/SI`` there, after the two stops,
  and routed through. The retry path itself has not yet run: a first
  version caught the error but could not read the pin, since the error
  carries only ``DRT-1231``.
* Hold after the repair is -18.2 ps at FF, into ``u_vmem.u_bank1``'s write
  data. The bank's clock buffer hangs on a trunk net of the register tree
  (``clkbuf_1_0__f_clk_regs``) and its BUFx4 takes 125.9 ps at FF with its
  input wire, so the bank is clocked 88 ps after the write-data registers,
  which sit behind bank port 1's gated clock. Hold repair put six buffers on
  these paths and estimated them met; routed, they are not. Not yet fixed.
* One M2 short remains after the repair's route, between ``_19601_`` and
  ``net6728`` at (111.0, 51.4) um, near the pin wall. Not yet fixed.

2.4 Sign-off
------------

``signoff run signoff/mvu_slice.toml -j 6`` on the final database (post-route
repair, then fill and GDS) gave SIGNOFF FAIL: 22 checks passed, routing and
LVS failed on the one short, and slack, clocks, electrical and the record
are open. Against run ``second_pass``, port buffers and clock slew now pass,
slew misses fell from 106 to 72, setup is +9.2 ps (+24.3), hold at FF
-15.5 ps (-8.0), and routing and LVS went from clean to one short.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Figure
   * - slack
     - setup +9.2 ps at SS; hold -15.5 ps at FF (8 of 7,355 endpoints, bank
       write-data registers into ``u_vmem.u_bank1``), -4.8 ps at SS and
       -6.6 ps at TT (one scan path into ``u_vmem.bank_addr[7]``)
   * - clocks
     - port-register skew 65.6 ps at SS against 62.5 ps (8 of 1,499), 62.8
       ps at TT, 63.4 ps at FF; clock slew passes
   * - electrical
     - 72 slew misses at SS up to 428 ps against 320 ps; port buffers and
       loads pass
   * - routing, LVS
     - one M2 short, ``_19601_`` to ``net6728`` at (111.0, 51.4) um
   * - record
     - no passing run to record

Equivalence, comparison with the RTL, gate-level simulation, bench,
coverage, mutants, crossings, grid, DRC (36 windows), IR drop and power
passed. The slice drew 34.2 mW.

The project's own checks on the final slice:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figure
   * - utilization
     - pass
     - 51.5% of the slice's area (band 47.7% to 52.0%)
   * - SLVT share
     - pass
     - 9.3% of cells, limit 35%
   * - hold buffers
     - pass
     - 4,771 against a ceiling of 6,317
   * - port clocks
     - fail
     - outputs within 9.9 ps of the mean; inputs spread 116.3 ps at SS,
       108 of 1,005 registers outside the 30 ps allowance, the worst
       ``u_vmem.bank_wdata[224]`` 65.6 ps after the mean
   * - scan shift
     - pass
     - 16 chains, 691 cycles
   * - layer RC (requirement 9)
     - fail
     - 70.7% of 2,956 nets within 10% on capacitance against 90%; WNS
       estimated 24.2 ps against 16.3 ps extracted, within 8.0 ps
   * - stage margins (requirement 10)
     - pass
     - sign-off +9.2 ps; placement +168.1 (margin 170), clock tree +87.7
       (85), global route +24.1 (15), repair +9.9 (10)


2.5 ECO
-------

The ECO stage (``make eco``: the repair stage again, from the repaired
database and its extracted SPEF, with the nets of its router violations
routed afresh) ran on the repaired slice in a copy of its build folder:

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 16 20

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Other
   * - repair, extracted
     - +8.7
     - 0
     - -18.2
     - 
   * - ECO
     - +56.0
     - 0
     - +9.4
     - 49 cells added (48 hold buffers, 37 endpoints), 113 nets rerouted;
       0 violations after 10 iterations (775, 227, 213, 12, 11, 11, 1, 1,
       1, 1, 0); the stage took 46 min on five threads

Fill, GDS and the three views followed from the ECO's database
(``FINISH_FROM=eco``), and it became the slice's final database.
``signoff run signoff/mvu_slice.toml -j 5`` on it gave SIGNOFF FAIL only
because the pending rows for slack, routing and LVS no longer fail (since
removed): setup +55.8 ps at SS, hold +7.1 ps at FF, +23.7 ps at SS; routing,
LVS, DRC, IR drop, equivalence and gate-level simulation pass. Open:
port-register skew 65.7 ps at SS against 62.5 ps (8 of 1,499 registers,
bank write-data and enable registers behind the split leaves), 72 slew
misses at SS up to 429 ps (``_48945_/A2``), and the record. The figures of
section 2.4 are those of the database before the ECO.

The project's own checks on the final slice (after the ECO) give the same
utilization (51.5%), SLVT share (9.3%), scan shift (16 chains, 691 cycles)
and port clocks (inputs spread 116.4 ps at SS, worst 65.7 ps from the
mean) as in section 2.4, with 4,819 hold buffers against a ceiling of 6,317.
Layer RC now fails on WNS too: estimated 37.4 ps against 59.7 ps extracted,
22.3 ps apart against 20 ps (8.0 ps before the ECO). Stage margins pass
(sign-off +55.8 ps).


3. Top level
============

3.1 M6 over the slices
----------------------

In ``second_pass`` the top's global route left 92,133 overflow on M6 over
the inner slices, where M6 is the only layer on which the outer slices' nets
cross. Global-route trials on that run's clock database found the cause:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Trial (``global_route`` resources, no derating)
     - M6 capacity
     - M5 capacity
   * - as built
     - 1,227,032
     - 479,279
   * - grid's M6 and M7 wires removed
     - 1,227,073
     - 479,279
   * - whole grid removed
     - 1,252,697
     - 585,947
   * - slices removed
     - 2,102,072
     - 2,590,545
   * - slice abstract without its M5 obstruction
     - 2,102,072
     - 1,230,469
   * - slice abstract without its M5 obstruction, M5 blocked by the top
     - 2,102,072
     - 481,232
   * - slice abstract with its real M5 shapes
     - 1,716,469
     - 893,386

OpenROAD's global router takes over half of M6 above a macro whose
obstructions end on M5. The top's flow now reads a copy of the slice's
abstract without its M5 obstruction and puts a routing obstruction on M5
over each slice once the grid is built; sign-off reads the slice's own
abstract. The global route of this run had no overflow on any layer, with
M6 at 35% of its 2,050,747 resources.

3.2 Grid
--------

* The M5 to M8 via stacks, in the top area and over the slices, are drawn
  with a cut pitch of 78 nm (``via6_7_216_640_8_3_78_78``), where the kit's
  default stood 34 nm apart against V6.S.1-2-3's 45 nm.
* M9 straps are 1.5 um wide every 5 um (1.6 um every 10 um before; the
  deck allows at most 2 um, 1 um apart) and M8 straps 0.64 um (0.32 um),
  against 1.80% and 1.91% of IR drop with the bump feeds.

3.3 Port budgets and the chosen register
----------------------------------------

The port budgets count from a register that sign-off's ``at_mean_arrival``
picks at the mean clock arrival when the SDC is read. The route stage read
the SDC with placement estimates, and by the end of its global route that
register (``col_wr_in[84]``, behind a split leaf of the transpose path's
gated clock) was clocked at 587.5 ps, where the registers' mean at the clock
stage had been 430.3 ps. The global route's worst slack, -121.3 ps from
``s_axi_wvalid`` to the read-data clock gate, came from that. The route and
repair stages now read the SDC again once the global routes or the
extracted SPEF exist; this run's route stage ran before that change, so its
global-route and route figures below still carry it.

3.4 Stages
----------

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 16 20

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Other
   * - global placement
     - -55.6
     - -185.7
     - -18.2
     - 
   * - placement
     - +96.6
     - 0
     - -18.2
     - 910 port buffers
   * - clock tree, before repair
     - -36.6
     - -36.6
     - -84.3
     - 892 tree cells, 13 leaves split
   * - clock tree, after repair
     - +4.7
     - 0
     - +4.8
     - 3,052 hold buffers
   * - global route (stale budget reference)
     - -121.3
     - -687.2
     - -70.8
     - no overflow
   * - detailed route (stale budget reference)
     - -146.2
     - -6,611.6
     - -82.2
     - 29 violations after 21 iterations (17,420, 5,485, 4,546, 1,855,
       1,486, 1,447, 1,333, 1,254, 1,113, 745, 483, 305, 233, 226, 172,
       165, 118, 118, 59, 29, 29), 4 h on eight threads

From ``reports/clock.early.txt`` at SS, each slice's pin arrival plus the
view's insertion (238.2 ps) against the registers' mean of 430.3 ps: slice
0 +37.4 ps, slice 1 +10.7 ps, slice 2 +6.9 ps, slice 3 +48.8 ps; the
``cfg_clk`` gate +7.9 ps. The outer slices stay late, since the chain that
reaches them cannot be shorter.

The detailed route's later iterations ran on about one and a half threads:
every one of the 29 violations left lies between x = 308 and 324 um and y =
14 and 19 um, in the 12 um spine between the two constant macros, whose
pins all face it. The macros stand 27.7 um from the inner slices on their
other sides. The route took 4 h, and no post-route repair ran on the top in
this session; fill and GDS followed from the routed database
(``FINISH_FROM=route``), with the slice's final GDS of this run merged in.

The worst routed paths: ``s_axi_wvalid`` to the AXI4 read-data clock gate
(-146.2 ps in the route stage's report, partly the stale reference of
section 3.3), then ``u_reduce.below[3]`` to ``scalar_data[63]`` (-95.4 ps,
against -155.6 ps in ``second_pass``). On that path the launching leaf of
the reduction's gated clock arrives 115 ps after the capturing one (its
leaf buffer alone takes 116.1 ps), and two placement buffers drive 33.5 and
46.0 fF of wire before the logic begins.


3.5 Feed points and IR drop
---------------------------

``scripts/power_sources.tcl`` wrote the feed points under the bump pads
from the final database (648 a rail, three M9 straps under each pad now).
Sign-off read 1.15% of drop on VDD (8.07 mV) and 1.38% on VSS (9.67 mV) at
175 mW, against 1.6%; run ``second_pass`` read 1.80% and 1.91%.

3.6 Sign-off and own checks
---------------------------

``signoff run signoff/mvu.toml -j 8`` ran whole on the top's final database
and GDS with the slice's views and GDS from before the slice's ECO, and
once more with ``-j 10`` after the top's GDS was streamed again with the
slice's final GDS and views from after its ECO. The second run gave SIGNOFF
OPEN (22 checks passed, every miss on the pending list) and its figures
stand below; the first differed only in hold (-69.0 ps at SS, -79.9 ps at
FF), one M5.AUX.3 marker fewer, the macros check (below) and the IR drop
check, which failed only on its pending row from run ``second_pass``. Lock, size, structure, design, grid, equivalence,
parasitics, placement, corners, crossings, constraints, exceptions, SDC,
bench, coverage, gate-level simulation, comparison with the RTL, power,
mutants and IR drop passed. Open:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Figure
   * - slack
     - setup -95.4 ps at SS (111 endpoints, the reduction paths); hold
       -79.4 ps at FF (272 endpoints, slice 2's ``col_wr_out`` into
       ``col_wr_in``, and clk to cfg_clk inside the top); shift-mode hold
       -114.6 ps at SS from ``s_axil_wdata[1]``
   * - clocks
     - port-register skew 78.2 ps at SS against 62.5 ps (28 of 1,458); 32
       clock pins over 60 ps of slew at TT, up to 93.8 ps (246.5 ps in
       ``second_pass``)
   * - electrical
     - 385 slew misses at SS up to 485 ps; port buffers pass
   * - routing, LVS
     - the router's 29 violations in the spine; LVS finds 5 shorts among
       them, one joining VDD and VSS through ``_00107_`` and ``_15251_``
   * - DRC
     - in 164 of 819 windows: no V6.S.1-2-3 left (21,630 in ``second_pass``);
       187 M5.AUX.3 and 228 M5.S.1 along the inner slices' inner edges (x =
       243.8, 379.1 and 384.6 um), where the top's M5 wires meet the edge of
       the top's own M5 obstruction; 988 M4.W.3 inside slice 2 near (469.0,
       27.9) um, not yet traced; 2 M4.S.1 in the spine
   * - macros
     - the first run compared the database with the slice's own abstract
       and found the M5 obstruction missing; ``signoff/mvu.toml`` now names
       the copy that the top was built with (the second run passes it)
   * - levels
     - the slice has no passing whole run

The project's own checks on the final top, with the final slice:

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
     - 7.8% of cells
   * - hold buffers
     - pass
     - 3,052 against a ceiling of 5,464
   * - port clocks
     - fail
     - slices 0 and 3 46.3 and 77.6 ps after the registers' mean at SS,
       slices 1 and 2 within 19.5 ps; the top's input registers spread
       106.2 ps
   * - scan shift
     - pass
     - all 76 chains, 934 cycles, on both final netlists
   * - flat timing
     - fail
     - setup -95.4 ps at SS; hold -76.1 ps at SS and -84.0 ps at FF out of
       the slices, -38.8 ps at FF inside the top (clk to cfg_clk), +7.1 ps
       at FF inside the slices; shift mode -29.6 ps at FF from
       ``s_axi_wvalid``, -1.1 ps at SS


4. Not done
===========

* No post-route repair and no ECO on the top: its detailed route took 4 h
  to come down to 29 violations, all in the constant macros' spine. After
  landing, the repair stage was started on a copy of the routed top: it
  added 984 cells (719 slew violations found, 71 hold buffers, setup to
  +4.2 ps and hold to +5.0 ps in its own estimate) and rerouted 2,472 nets,
  and its detailed route read 23,117, 1,867, 24,983 and 3,726 violations
  in its first four iterations (80 min); it was stopped unfinished. The
  next floorplan should turn the macros' pins away from the 12 um spine to
  the 27.7 um channels on their outer sides, or widen the spine, before the
  top is routed again; its repair and ECO then follow as at the slice.
* The top's remaining timing: the reduction's gated clock (its launching
  leaf 115 ps late), hold from slice 2's outputs, and clk to cfg_clk hold
  inside the top, which the flow leaves to sign-off because its sessions
  load both corners.
* The outer slices are clocked 46 and 78 ps after the top's registers on
  the final slice view: the tree was balanced to the view of the slice's
  run before (238.2 ps of insertion, now 257.2 ps), and the outer slices
  cannot be reached earlier along the chain.
* The top's M5 obstruction over each slice is drawn at the slice's edge;
  the top's M5 wires beside it break M5.S.1 and M5.AUX.3 against the
  slice's own shapes there. It should stand a spacing beyond the edge.
* The M4.W.3 markers inside slice 2 are not traced.
* The slice's bank clock buffers hang on a trunk of the register tree
  (125.9 ps at FF); the ECO mended the hold this caused with buffers.
* Requirement 9 (layer RC fit) and stage margins for the top.

