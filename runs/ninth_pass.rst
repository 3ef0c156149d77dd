.. ------------------------------------------------------------------
.. ninth_pass.rst: ninth pass, closing flow on the slice
.. ------------------------------------------------------------------

==========================================
Run record: ninth pass
==========================================

1. Result
=========

The slice was built from an empty build folder by ``make finish views``
on 12 threads, on the flow of commit 85451e4. Later commits change the
top's flow, documents and records only, so the slice's stage stamps match
them. This run takes the slice's stages to their own setup margins and
moves hold at the banks to its cause. The top was not built to GDS in this
run (section 4).

The stamps of the floorplan to route stages were written before commit
01f43cc added the top's clock gate latency to ``flow/common.tcl``. That code
acts only where a level sets ``place(gate_latency_step)``, which the slice
does not, but the content stamps differ, so ``make`` would build the slice
again from its floorplan. The repair and ECO stages ran on the new file. The
second ECO round was stopped when the first had met both margins, the slice
was cut to one ECO round (commit after 01f43cc), and the final database and
views were written by ``flow/finish.tcl`` and ``flow/views.tcl`` directly,
with the same variables that ``make finish views`` passes.

The following table compares the slice with that of ``eighth_pass``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``mvu_slice``, this run
     - ``mvu_slice``, ``eighth_pass``
   * - SIGNOFF verdict
     - FAIL, 27 checks pass, clocks and record fail (section 3.1)
     - PASS, 28 checks
   * - setup WNS at SS, sign-off
     - +15.8 ps
     - +14.1 ps
   * - hold WNS at FF, sign-off
     - +8.8 ps
     - +9.6 ps
   * - hold buffers
     - 3,201
     - 4,832
   * - hold buffers on bank inputs
     - 0 (one shared)
     - 1,520 at the clock stage
   * - cells, without taps and fill
     - 36,445
     - 38,005
   * - power, sign-off
     - 34.33 mW
     - 34.3 mW
   * - wire length, sign-off
     - 263,235 um
     - 270,890 um
   * - detailed route iterations
     - 25, ending at 2 violations
     - 17, ending at 0
   * - global route setup WNS
     - +26.4 ps (margin 15 ps)
     - -99.1 ps
   * - build time, synthesis to views
     - 4 h 20 min on 12 threads, with trials beside it
     - 2 h 50 min


2. Causes and fixes
===================

2.1 Hold at the banks
---------------------

At the clock stage of ``eighth_pass`` the banks' clock pins hung on the
register tree behind a BUFx4 and arrived at 197 to 204 ps at FF, 38 to
62 ps after their gated write registers. With the banks' 50 ps hold time
each bank input took five to eight BUFx2, 1,520 in all (``make
hold-classes``). Paths out of the banks had over 200 ps of hold slack and
paths into them 795 ps of setup slack at SS, so the banks are now clocked
from the root net through a BUFx16f branch buffer and a BUFx12 beside each
bank. The clock stage's hold buffers fell from 4,560 to 2,863, and bank
inputs now take none.

2.2 Setup from the clock tree to global route
---------------------------------------------

In ``eighth_pass`` setup fell from +58.6 ps at the clock stage to -99.1 ps
at global route, on the bank enable paths. With the banks clocked early,
the unrepaired global route read -9.4 ps. Global route now repairs slew
(268 buffers on 182 nets), setup to its margin and hold on its own
parasitics, and ends at +26.4 ps. The clock stage repairs setup once more
after its hold buffers, which had taken it from +96.4 to +79.2 ps against
its margin of 85 ps. It now ends at +87.0 ps.

2.3 Router stops in the repair stage
------------------------------------

The post-route repair stopped twice on a pin without access point
(DRT-1231 on ``u_vmem.bank_addr[14]`` and ``row_data[32]``) and routed clean
on the third attempt. The three attempts took 1 h 33 min, more than the
whole ECO round after them.

3. Stages and checks
====================

The following table gives each stage's figures from its summary report,
with the extracted SPEF after routing, and its margin.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Stage
     - Setup WNS
     - Hold WNS (FF)
     - Margin
     - Note
   * - placement
     - +167.1 ps
     - -11.1 ps
     - 170 ps
     - 32,794 cells synthesized
   * - clock tree
     - +87.0 ps
     - +7.7 ps
     - 85 ps
     - 737 tree cells, 2,863 hold buffers
   * - global route
     - +26.4 ps
     - -17.7 ps
     - 15 ps
     - -9.4 ps before repair, no overflow
   * - detailed route
     - +14.1 ps
     - -13.0 ps
     - 
     - 25 iterations, 2 violations left
   * - post-route repair
     - +15.9 ps
     - +7.5 ps
     - 10 ps
     - 112 cells, 234 nets routed afresh, 0 violations
   * - ECO round
     - +15.8 ps
     - +8.9 ps
     - 
     - 11 hold buffers, 22 nets, 0 violations
   * - sign-off
     - +15.8 ps
     - +8.8 ps
     - 
     - 
 
3.1 Sign-off
------------

``signoff run signoff/mvu_slice.toml`` on the final database, from the
project's checkout, gave::

    FAIL  clocks       8 of 10 items passed, 614 s
            fail slew/func/TT: 64.822 ps (at most 60), u_vmem.bank_ce[2]$_DFF_P_/CLK; 1 of 3504 pins over
            fail slew/shift/TT: 64.822 ps (at most 60), u_vmem.bank_ce[2]$_DFF_P_/CLK; 1 of 3504 pins over
    FAIL  record       13 of 15 items passed, 0 s
            fail cell_area_um2: 4596.4, recorded as 4698.4 (within 94)
            fail wire_length_um: 2.6323e+05, recorded as 2.7089e+05 (within 5.42e+03)
    SIGNOFF FAIL mvu_slice (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, among them slack (setup +15.8 ps at SS, hold
+8.8 ps at FF), port-register skew 47.7 ps against 62.5 ps, IR drop 0.266%,
DRC, LVS, equivalence and gate-level simulation. The record check fails
because cell area and wire length fell against the recorded ``eighth_pass``
(cell area 2.2% and wire length 2.8% lower); the run was not repeated with
``--record``.

One clock pin, ``u_vmem.bank_ce[2]``, sees 64.8 ps of slew at TT against
60 ps. At the clock stage that register stood 44 ps before the input-port
registers' mean at SS, on a leaf of its own. The slice does not set
``repair(clock_slew)``, the post-route leaf split that the top uses, and no
ECO was run for this pin. The miss stands in the list of open items.

3.2 Own checks
--------------

The following table gives the project's own checks on the final database.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figure
   * - ``check_layout.tcl``
     - pass
     - 51.0% utilization, SLVT 9.8%, 3,201 hold buffers against a ceiling
       of 6,219
   * - ``hold_classes.tcl``
     - pass
     - scan inputs 1,592, input ports 1,449, register data 50, mixed 104,
       other 6, bank inputs 0; total equal to the layout check's
   * - ``scan_shift.sh``
     - pass
     - 16 chains, 691 cycles, 61 s
   * - ``check_margins.py``
     - fail
     - placement 2.9 ps short of its margin (+167.1 ps against 170 ps);
       clock, global route and repair closed, and sign-off (+15.8 ps) holds
       every stage's floor
   * - ``check_port_clocks.tcl``
     - fail
     - input-port registers spread 82.7 ps at SS (111 of 1,005 outside
       30 ps, worst ``u_vmem.bank_wdata[139]`` +47.7 ps) and 64.4 ps at FF;
       outputs pass (17.9 ps)
   * - ``check_rc.tcl``
     - fail
     - 72.0% of nets within 10% of extracted capacitance (90% needed),
       estimated WNS 10.5 ps from the extracted one (20 ps allowed)

Hold buffers fell by 34%, short of the half that was aimed at. Bank inputs
take none now. The two classes that remain are scan inputs, where chains
stitched by location hop between clock leaves, and input ports, whose
registers arrive up to 48 ps after the mean that the port budgets count
from. Both wait for the port-register clocks and a chain order by clock
leaf, which were not built in this run.

The layout picture of the final database is ``runs/slice_final.png``.

4. Top level
============

The top's flow gained three changes, judged in trials on the slice's
clock-stage views before this run's slice was final:

* Placement gives each clock gate an earlier ideal latency of 15 ps a
  doubling of its registers. The worst clock-stage paths of the trial ran
  into clock gate enables (``s_axi_wvalid`` to ``u_axi.u_rdata_gate``,
  -51.5 ps before repair), whose gates the tree clocks 29 to 250 ps ahead of
  the registers' mean at SS. With it, placement ended at +122.8 ps and the
  clock stage at +38.9 ps (margin 30 ps).
* The slices' clock chains are balanced at SS and FF together, with pad
  buffers at the chain head, and root delay is added until the latest
  slice meets both corners. The trial's flow estimate put the slices at
  -16.7 to -3.1 ps from the registers' mean at SS and +9.5 to +29.7 ps at
  FF, and its clock stage placed 2,202 hold buffers, where the top of
  ``eighth_pass`` had 3,609.
* Global route repairs on its own parasitics: in the trial, +20.1 ps
  before repair and +21.3 ps after it (margin 15 ps), hold +2.3 ps.

The top's build on this run's slice views was started at 20:13 on 4
threads. The following table gives its stages up to the clock tree, which
is as far as it ran before the run was recorded.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Stage
     - Setup WNS
     - Hold WNS (FF)
     - Margin
     - Note
   * - placement
     - +137.6 ps
     - -0.5 ps
     - 125 ps
     - eighth_pass: +118.2 ps against 110 ps, without gate latency
   * - clock tree
     - +35.5 ps
     - -9.2 ps
     - 30 ps
     - +29.4 ps before repair; 889 tree cells, 3,515 hold buffers;
       eighth_pass: +4.4 ps, 3,609 hold buffers

The clock stage's own estimate put the slices 8.3 to 24.4 ps before the
top registers' mean at SS and 13.1 to 32.3 ps after it at FF (slice 2),
behind six steps of root delay, against the 30 ps allowance. Balanced at
SS alone, ``eighth_pass`` read 33.1 ps early at SS and 33.2 ps late at FF
after routing. The slices' views of this run give 194.7 ps of insertion at
SS and 131.8 ps at FF. The gap between the corners, about 45 ps on slice
2, leaves little room inside 30 ps, so the balance is not yet shown to
pass after routing. It has no routed database,
GDS or sign-off run, so flat timing, the top's own checks and
``make handoff`` were not run.

5. Not run
==========

* The top from placement on, its sign-off, flat timing and own checks.
* ``make handoff``, which needs both final databases.
* An ECO for the slice's one clock slew miss, and a sign-off run with
  ``--record``.
* The slice's port-register clocks and a chain order by clock leaf.
