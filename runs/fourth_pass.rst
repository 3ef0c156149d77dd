.. ------------------------------------------------------------------
.. fourth_pass.rst: fourth pass, top rebuilt and slice ECO trials
.. ------------------------------------------------------------------

==========================================
Run record: fourth pass
==========================================

1. Result
=========

The top was built again from its floorplan on the flow of commits 3261355
and c739238, repaired after routing on the flow of commit 41421b5, and
mended by its FF-only hold ECO on the flow of commit 1892619. The
slice kept its routed and repaired database of run ``third_pass`` and had
its ECO stage run again, three times, on the changed post-route repair. Each
stage ran directly from a copy of the flow taken at its start. The figures
come from the flow's reports and from ``signoff``, as each section names;
every miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``mvu_slice`` (after its ECO)
     - ``mvu``
   * - router violations
     - 0
     - 0 after the route; sign-off's routing check finds none on the final
       database (29 in ``third_pass``)
   * - setup WNS at SS, sign-off
     - +57.3 ps
     - -15.7 ps, 3 endpoints (-95.4 ps, 111 endpoints)
   * - hold WNS at FF, sign-off
     - +7.1 ps
     - functional hold passes at every corner (-79.4 ps, 272 endpoints);
       shift mode -116.9 ps at SS on 30 endpoints
   * - port-register skew, sign-off
     - 54.4, 57.1 and 62.1 ps at SS, TT and FF, against 62.5 ps
     - 108.0 ps at SS against 62.5 ps (78.2 ps)
   * - slew misses at SS, sign-off
     - 4, up to 359 ps (72 up to 429 ps in ``third_pass``)
     - 271, up to 587 ps (385 up to 485 ps)
   * - SIGNOFF verdict
     - OPEN: 26 checks pass; electrical and the record open
     - OPEN: 24 checks pass, routing, LVS and IR drop among them; slack,
       clocks, electrical, DRC (a tool row), levels and the record open


2. Lane slice
=============

2.1 Changes
-----------

The post-route repair gained two steps ahead of ``repair_design``, and the
ECO stage (the repair stage run again from the repaired database and its
extracted SPEF) was run with them.

* Slow loads. ``repair_design`` judges a net by its estimated tree, and in
  ``third_pass`` it left 72 loads of the bank read multiplexer at up to
  429 ps against the 320 ps limit, on nets whose drivers switched in 20 ps.
  The loads over the limit on the extracted wires are now split by net
  into groups of eight, each group behind a ``BUFx4`` placed among them; a
  lone load gets its buffer halfway from its driver.
* Late port registers. Port registers clocked more than 45 ps after the
  port registers' mean get the SLVT flavour of their clock buffers, from
  the leaf upwards while they stay late. The bank write registers sit
  behind leaf buffers beyond a bank, at the end of long wires, and were
  65.7 ps after the mean at SS in ``third_pass``.

2.2 ECO trials
--------------

All three trials started from the same repaired database (``repair.odb``,
setup +8.7 ps and hold -18.2 ps on its extracted SPEF).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Trial
     - ECO stage
     - Sign-off
     - Result
   * - 1: split at the limit, leaf buffer only, 50 ps
     - 5 leaf buffers SLVT, 12 buffers on 6 nets; 64 cells, 148 nets
       rerouted; +55.0 / +6.9 ps
     - setup +54.6 ps, hold +7.1 ps; 10 slew misses up to 365 ps (scan
       inputs); port skew passes at SS and TT, 62.55 ps at FF
     - the scan inputs' names were not found in the database (escaped
       brackets), so their nets were not split
   * - 2: as 1, with names through OpenSTA, lone loads halfway, buffers
       upwards, 45 ps
     - 11 clock buffers SLVT, 16 buffers on 10 nets; 68 cells, 159 nets
       rerouted; +57.2 / +5.2 ps
     - setup +57.3 ps, hold +7.1 ps; clocks pass at every corner; 4 slew
       misses up to 359 ps, all bank write registers' scan inputs whose
       routes grew in the ECO
     - kept: the slice's final database
   * - 3: as 2, counting loads within the 20% design margin
     - 85 buffers on 79 nets; 136 cells, 286 nets rerouted; -16.1 /
       -42.5 ps
     - not run
     - dropped: setup missed from ``vm_en`` to a bank port's clock gate
       and hold at the bank write-data pins once routed

The slice's whole sign-off run on trial 2 gave SIGNOFF OPEN with 26 checks
passing, clocks among them; electrical (the four scan inputs) and the
record are open. Its own checks: layout (51.5%, SLVT 9.3%, 4,822 hold
buffers against 6,317), scan shift (16 chains) and stage margins pass. Port
clocks fail: the input-port registers spread 103.3 ps at SS, and the
bank enable registers are now 54.4 ps before the mean against the check's
30 ps. Layer RC fails as before (70.8% of nets within 10%, estimated WNS
21.8 ps from the extracted one).


3. Top
======

3.1 Floorplan
-------------

* The core grid's M5 straps over the slices are gone. The top reads a slice
  abstract without its M5 obstruction (run ``third_pass``), so pdngen drew
  its own M5 straps over slices 1 to 3, 0.3 to 0.8 um off the slices' own,
  beside the slices' M5 wires. These were the 415 M5.S.1 and M5.AUX.3
  markers of ``third_pass``, which lie inside the inner slices, not at their
  edges as recorded there. The floorplan now removes the 242 straps and
  their 11,132 via and landing shapes; each slice keeps its 943 via stacks
  onto its own straps.
* The spine between the constant macros is 20 um wide (12 um before), since
  the last 29 router violations of ``third_pass`` lay at its south mouth.

3.2 Clock tree
--------------

* The clock stage reads the SDC again once the root delay and the early
  pins are in place. The port budgets count from the register at the
  registers' mean arrival, and the root delay moves that mean. With the SDC
  read only before the root delay, hold repair placed 5,698 buffers; read
  again, 3,571, with hold at -91.7 ps before repair (-84.3 ps in
  ``third_pass``). In the trial below, the worst hold paths ran from the
  AXI4 inputs, whose budgets counted from a register of the tree's
  register branch, 137 ps before the capturing registers at FF.
* A trial that waited for the latest slice rather than the slices' mean
  brought the four slices within 7 ps of the registers' mean, but with
  eight root delay buffers hold went to -137.5 ps before repair and
  repair stopped at its buffer limit (RSZ-0060, 5,348 buffers). The root
  delay moves only the main branch of the tree: the register branch that
  the tree builder hangs on the clock port through its own delay chain
  stays early. The mean is kept; the outer slices stand 25.7 and 36.6 ps
  after the registers' mean at the clock stage (37.4 and 48.8 ps in
  ``third_pass``).

3.3 Stages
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
     - -73.3
     - -249.6
     - -9.5
     - 
   * - placement
     - +107.8
     - 0
     - -0.4
     - 910 port buffers
   * - clock tree, before repair
     - -43.8
     - -43.8
     - -91.7
     - 875 tree cells, 12 leaves split, 6 root delay buffers
   * - clock tree, after repair
     - +23.0
     - 0
     - -5.2
     - 3,571 hold buffers
   * - global route
     - -5.3
     - -5.3
     - -49.2
     - no overflow
   * - detailed route
     - -2.7
     - -2.7
     - -50.4
     - 0 violations after 14 iterations (15,623, 3,605, 2,868, 400, 235,
       204, 112, 74, 30, 17, 13, 10, 10, 0), 2 h 9 min on eight threads
       (4 h and 29 left in ``third_pass``)
   * - post-route repair
     - -15.8
     - -30.4
     - +0.2
     - 1,094 cells added (83 buffers for slow loads on 77 nets, 260 design
       repair buffers, 751 hold buffers, 350 resized), 2,651 nets
       rerouted; 2 violations left after 17 iterations (23,632, 1,942,
       884, 15, 3, 3, then 2 in each of the last 11), 58 min; both are M2
       spacing between ``col_wr_in[230]`` and slice 2's obstruction at
       its east edge

3.4 Sign-off of the repaired database
-------------------------------------

The top was first finished from its post-route repair (``FINISH_FROM=repair``,
with the slice's final GDS of trial 2 merged in) and ``signoff run
signoff/mvu.toml -j 8`` ran whole on it. The verdict was SIGNOFF FAIL, on
the routing check alone: its pending row had been taken off ahead of the
run, in the expectation of a clean route, and the repair left two
violations. Lock, design, bench, coverage, mutants, gate-level simulation,
size, equivalence, RTL, structure, crossings, placement, macros, grid,
power, IR drop (1.16% on VDD and 1.38% on VSS against 1.6%), LVS (no shorts
and no opens in 29,750 nets; 5 shorts in ``third_pass``), corners,
parasitics, SDC, constrained and exceptions passed. Open:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Figure
   * - slack
     - setup -15.8 ps at SS (3 endpoints, ``u_reduce.pair_im`` to
       ``u_reduce.group_im``); hold -145.2 ps at SS and -76.9 ps at FF
       (4 and 62 endpoints, clk to cfg_clk, such as ``u_intake.mhold[158]``
       into the scan input of ``s_axil_rdata[3]``), which the flow's
       two-corner sessions leave unchecked
   * - clocks
     - port-register skew 107.7, 83.8 and 70.3 ps at SS, TT and FF against
       62.5 ps (``cfg_phase`` earliest, at 369.7 ps against the mean of
       477.4 ps); 36 clock pins over 60 ps of slew at TT, up to 89.2 ps
   * - electrical
     - 271 slew misses at SS up to 587 ps (a scan enable in the reduction
       path)
   * - routing
     - the repair's two M2 spacing violations at slice 2's east edge
   * - DRC
     - only M4.W.3: 2,130 markers in 164 of 819 windows, no M5 markers
       left (415 in ``third_pass``). ``scripts/check_bank_pads.py`` finds
       every one on a bank's M4 supply pin inside a slice, where the slice
       grid's V4 landing pads stand; sign-off draws the banks' pins only in
       the slice's own run (a tool row)
   * - levels, record
     - the slice's run is OPEN; no passing run to record

The project's own checks on the final top, with the final slice: layout
passes (channels 9.99 um, SLVT 7.4%, 4,322 hold buffers against 5,494), as
does the scan shift (76 chains, 934 cycles, both final netlists). Port
clocks fail: slice 3 is 43.5 ps after the registers' mean at SS, slices 0
and 3 32.9 and 51.9 ps at FF, against 30 ps, and the top's port registers
spread 135.7 ps. Flat timing fails: setup -264.8 ps at SS into slice 0 (24
endpoints of the transpose path, where ``place6656`` drives 112.4 fF across
slice 1 and the wire takes 812.7 ps to the slice's first cell; the top's
sign-off on the slice's timing model does not show this path), hold
-145.2 ps at SS and -76.9 ps at FF inside the top, -10.8 ps at FF out of
the slices into the reduction registers (162 endpoints) and -0.7 ps at FF
inside slice 2; shift mode passes.

3.5 Hold at FF alone
--------------------

The ECO stage of the top loads FF alone and repairs hold only, so that hold
between clk and cfg_clk is repaired as sign-off times it. On the repaired
database it read -76.9 ps at FF, added 244 hold cells and rerouted 476
nets (one more after DRT-1231, ``net9093``). Its router's own report read
1,683, 867, 801, 532 and then 522 to 524 violations for the rest of its 20
iterations, 198 of them shorts and 189 end-of-line keep-outs, mostly near
the inner slices' pins at x = 240 to 260 um; its timing read hold +3.5 ps
at FF. The top was finished from it (``FINISH_FROM=eco``), and sign-off
found no router violations on the final database (rules, shorts and opens
all pass) and LVS clean, so the router's remaining markers are not seen in
the layout; they are not traced.

Sign-off on the ECO's database: functional hold passes at every corner
(-76.9 ps at FF before), setup -15.7 ps on 3 endpoints, shift-mode hold
-116.9 ps at SS on 30 endpoints from ``s_axil_wdata`` into the cfg_clk
registers, port skew 108.0 ps, 37 clock pins over 60 ps of slew at TT and
271 slew misses, DRC only M4.W.3 (2,130, all on bank pins). The first run
gave SIGNOFF FAIL only because the routing row, put back after the
repair's two violations, no longer matched; with the row
removed, the whole run was repeated and gave SIGNOFF OPEN, with 24 checks
passing and the same figures.

Own checks on this database: layout passes (SLVT 7.4%, 4,566 hold buffers
against 5,494), scan shift passes (76 chains). Port clocks fail as above
(slice 3 43.4 ps at SS; the top's port registers spread 136 ps). Flat
timing fails: setup -264.7 ps into slice 0 (23 endpoints) and -15.7 ps
inside the top; hold -4.0 ps at SS (a scan input into ``s_axil_rdata[14]``),
-2.9 ps at FF out of slices into the top (20 endpoints) and -0.7 ps inside
slice 2. Shift mode passes at SS and FF in flat timing.


4. Not done
===========

* Shift-mode hold at the top (-116.9 ps at SS from ``s_axil_wdata``): the
  FF-only ECO runs the functional SDC alone.
* The FF-only ECO's router report ends with 522 violations that sign-off's
  routing check and LVS do not find; they are not traced.
* The transpose path into slice 0 crosses slice 1 on a 112.4 fF net from a
  single ``BUFx4`` (812.7 ps in flat timing). Post-route repair split loads
  over the slew limit only where the top's own timing saw them; the wire
  into the slice's first cell is not seen by the slice's timing model.
* Port-register skew at the top: ``cfg_phase`` and other registers stand
  over 100 ps before the mean. The tree builder hangs a register branch on
  the clock port through its own delay chain, and the root delay that waits
  for the slices moves only the main branch.
* The outer slices stay late against the top's registers (slice 3 43.5 ps
  at SS), and the mean criterion is kept (section 3.2).
* The slice's four scan-input slew misses, its port-clock spread, the layer
  RC fit (requirement 9) and stage margins for the top (requirement 10).
* The slice ECO trial 3 shows that splitting loads near the limit can cost
  more timing than the post-route hold repair restores; the cause of its
  hold miss at the bank write-data pins was not traced.
