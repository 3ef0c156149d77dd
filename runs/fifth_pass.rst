.. ------------------------------------------------------------------
.. fifth_pass.rst: fifth pass, further ECO rounds at both levels
.. ------------------------------------------------------------------

==========================================
Run record: fifth pass
==========================================

1. Result
=========

Both levels kept their routed databases of run ``fourth_pass`` and had
further ECO rounds on them, each from the round before, on the flow of
commit 9a22508 for the slice and bd1e591 for the top (each stage ran from a
copy of the flow taken at its start, whose steps those commits hold).
The slice now passes sign-off. The figures come from the flow's reports and
from ``signoff``, as each section names.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``mvu_slice`` (after its third ECO round)
     - ``mvu`` (after its third ECO round)
   * - SIGNOFF verdict
     - PASS: 28 checks, with the record (``runs/signoff.csv``)
     - OPEN: 25 checks pass; clocks, electrical, routing, DRC (a tool row)
       and the record open
   * - setup WNS at SS, sign-off
     - +57.1 ps (+57.3 ps)
     - +18.2 ps (-15.7 ps)
   * - hold WNS, sign-off
     - +10.2 ps at FF (+7.1 ps)
     - +5.3 ps, both modes at every corner (-116.9 ps, shift mode at SS)
   * - slew misses at SS, sign-off
     - none (4, up to 359 ps)
     - 12, up to 355 ps (271, up to 587 ps)

Figures in parentheses are those of ``fourth_pass``.


2. Lane slice
=============

2.1 Slew at the bank write registers
------------------------------------

The four slew misses of ``fourth_pass`` were scan inputs of bank write
registers and one clock gate's test enable. Each was a lone load whose
driver, the QN output of an SDFHx1, stood on the other side of a bank::

    u_vmem.bank_wdata[36]$_DFF_P_/SI      320.00  359.11  -39.11 (VIOLATED)
    Net _01912_   Wire capacitance: 23.0   driver u_vmem.bank_wdata[153]/QN (22, 59)
    load u_vmem.bank_wdata[36]/SI (46, 59)   bank 3 spans x 26.7 to 43.5 um

The repair put a lone load's buffer halfway from its driver, which lay on
the bank, and legalization moved it off again. The buffer now goes beside
the driver wherever halfway lies on a macro. The second ECO round (both
corners, from the ECO of ``fourth_pass``) split the four nets, and its
extracted report shows no slew miss.

2.2 Hold into the banks
-----------------------

Once routed, the second round missed hold at FF by 23.6 ps into bank 1::

    u_vmem.bank_wdata[161]$_DFF_P_/QN    56.9 ps before the round, 29.2 ps after
    u_vmem.u_bank1.u_macro/wd_in[33]     slack -23.6 ps (ff)

The same registers drove both a bank input, through hold buffers, and the
long scan wire round the bank. With the scan wire behind its own buffer,
their outputs became 28 ps faster. The repair times nets that it has
changed by wire load (EST-0027), so its hold repair did not see this. A
third round repairs hold alone at FF on the second round's extracted wires:
36 endpoints, 40 buffers, hold +10.2 ps, no router violation.

2.3 Sign-off
------------

The whole run with ``--record`` failed only on the two pending rows that no
longer matched (electrical and the record). With those rows removed, the
whole run again gave::

    SIGNOFF PASS mvu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The project's own checks on the same database:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Check
     - Result
     - Figure
   * - ``check_layout.tcl``
     - pass
     - 4,877 hold buffers against a ceiling of 6,317
   * - ``scan_shift.sh``
     - pass
     - 16 chains, 691 cycles
   * - ``check_margins.py``
     - pass
     - every stage within its margin of the sign-off slack
   * - ``check_port_clocks.tcl``
     - fail
     - input-port registers spread 102.3 ps at SS, worst
       ``u_vmem.bank_ce[2]`` 57.4 ps before the mean (30 ps allowed)
   * - ``check_rc.tcl``
     - fail
     - 70.8% of nets within 10% of extracted capacitance (90% needed); the
       estimated WNS is 16.6 ps from the extracted one (20 ps allowed)


3. Top level
============

3.1 Shift-mode hold
-------------------

Shift mode budgeted the AXI4-Lite inputs from the core registers' mean
clock arrival, while test_mode holds the divider's gate open and the
registers that take those inputs sit behind it and their own gates::

    s_axil_wdata[1] -> elem_shift[1]$_SDFF_PN0_/D   hold -116.9 ps (SS, shift)
    reference u_reduce.group_re[98]/CLK 440.9 ps, capture elem_shift[1]/CLK 609.1 ps

The shift SDC now names cfg_clk on the divider's output as a combinational
clock and counts the AXI4-Lite ports from its registers' mean, as the
functional SDC does. On the database of ``fourth_pass``, sign-off's slack
check then passed every shift-mode item at every corner (hold +3.4 ps at
SS, -116.9, -76.8 and -59.5 ps at SS, TT and FF before). The functional
constraints are unchanged.

3.2 Second and third ECO rounds
-------------------------------

The second round loads SS alone. Ahead of ``repair_design`` and setup
repair it gives clock pins over 50 ps of slew a leaf buffer beside them
(``red_in[111]`` had 89.2 ps at TT behind a BUFx12 65 um away) and splits
the loads over the slew limit, as in the slice::

    repair: 7 leaf buffers for clock pins over 50 ps
    repair: 154 buffers for 149 nets with loads over the slew limit
    repair: 301 cells added, 1139 nets rerouted
    eco2           setup slack    18.9 ps  TNS       0.0 ps (ss)  hold slack     1.6 ps (ss)

The third round repaired hold alone at FF (39 endpoints, 38 buffers, hold
+4.5 ps). Each round's detailed route (4 threads) took most of its time:
1 h 37 min and 1 h 22 min. Both reached 2 violations within a few
iterations and kept them through the remaining ones of the 20 allowed::

    eco2: 11919 895 537 4 3 3 2 2 2 2 2 2 2 2 2 2 2
    eco3: 252 149 138 2 2 2 2 2 2 2 2 2 2 2

The 2 are M2 spacing between the edge of slice 2 and the net of a slew
buffer that the second round placed in the channel beside it, which drives
a load on the far side of the slice. Sign-off's routing check finds the
same 2; they stand in ``signoff/pending``. A trial fourth round (hold at FF,
12 threads), which routes the nets of the third round's violations afresh,
ended on the same net with 2 such violations after 20 iterations (149, 99,
93, 7, 7, then 2) and was not kept. The buffer itself must move away from
the slice's edge.

3.3 Port delay, stopped
-----------------------

A variant of the second round also delayed the leaves of early port
registers: the tree builder hangs a register tree on the clock port beside
the root buffer, and the root delay that balances the slices moves only the
root buffer's loads, so the port registers on that tree stay about 108 ps
early. Root buffers ahead of 16 leaves (104 in all) brought each leaf's
earliest port register within 20 ps of the mean, and hold repair at SS then
placed 200 buffers (97 endpoints, against 10 without the delay). The variant
was stopped in its detailed route for memory, once with the slice's
sign-off beside it and again when the plain round was far ahead; it was not
run to the end, and the step was taken out of the flow. The lasting fix is
in the clock stage: the root delay must also delay the register tree.

3.4 Sign-off
------------

The whole run on the third round's database::

    SIGNOFF FAIL mvu (not signed off): 24 passed; failed: routing, slack; open: drc, clocks, electrical, record

The slack check failed only on its pending row, which no longer matched:
setup +18.2 ps (-15.7 ps before) and hold +5.3 ps, in both modes at every
corner. With the rows brought up to date (the slack row removed, a routing
row added), the whole run was repeated::

    SIGNOFF OPEN mvu (not signed off): 25 passed; open: routing, drc, clocks, electrical, record

The routing check found the 2 spacing violations above. Clock slew
passes (57.3 ps at TT against 60 ps), and the levels check passes now that
the slice does. Open: port-register skew (108.2 ps at SS), 12 slew misses at
SS up to 355 ps (271 up to 587 ps before), the DRC tool row (1,700 M4.W.3
markers, every one on a bank's M4 pin by ``check_bank_pads.py``) and the
record.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - ``fourth_pass``
     - ``fifth_pass``
   * - setup WNS at SS, sign-off
     - -15.7 ps (3 endpoints)
     - +18.2 ps
   * - hold WNS, sign-off
     - -116.9 ps (SS, shift)
     - +5.3 ps
   * - slew misses at SS
     - 271, up to 587 ps
     - 12, up to 355 ps
   * - clock pins over 60 ps at TT
     - 37, up to 89.2 ps
     - none (57.3 ps)
   * - port-register skew at SS
     - 108.0 ps
     - 108.2 ps
   * - routing violations
     - 0
     - 2
   * - hold buffers (``check_layout.tcl``)
     - 4,566
     - 4,614
   * - SLVT share
     - 7.4%
     - 7.3%

The project's own checks on the same database:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Check
     - Result
     - Figure
   * - ``check_layout.tcl``
     - pass
     - channels 9.99 um, SLVT 7.3%, 4,614 hold buffers against 5,478
   * - ``scan_shift.sh``
     - pass
     - 76 chains, 934 cycles
   * - ``check_bank_pads.py``
     - pass
     - 1,700 M4.W.3 markers, all on bank M4 pins
   * - ``check_port_clocks.tcl``
     - fail
     - the top's port registers spread 135 ps at SS (earliest 108.2 ps
       before the mean); slices 1 and 3 33.0 ps early and 32.7 ps late
       at SS, slice 3 45.8 ps late at FF (30 ps allowed)
   * - ``flat_timing.tcl``
     - fail
     - setup -185.7 ps at SS into slice 0 (10 endpoints), the top itself
       +22.1 ps; hold -3.6 ps at FF out of the slices (18 endpoints);
       shift mode -127.3 ps at SS and -104.1 ps at FF on outputs from
       cfg_clk registers (below)

In shift mode, flat timing now gives the cfg_clk registers no clock
latency before the divider's gate::

    Startpoint: cfg_sync_rst_n$_DFF_PN0_ (rising edge-triggered flip-flop clocked by cfg_clk)
    Endpoint: bundle_ready (output port clocked by clk)
                            0.0    0.0   clock source latency
         2    5.4   36.1    0.0    0.0 ^ u_clkrst.u_cfg_div.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                                -104.1   slack (VIOLATED)

test_mode holds that gate open, and stock OpenSTA passes no edge through a
clock gate whose enable is held at 1, so the new cfg_clk of the shift SDC
starts at the gate. Sign-off times the same outputs at +10.4 ps or better.
Before the SDC change the cfg_clk registers took no clock at all in the
flat run's shift mode, so these paths went untimed there.

3.5 Slews at the slices' inputs
-------------------------------

Flat timing of ``fourth_pass`` missed setup by 264.7 ps into slice 0 on the
transpose path, where a BUFx4 drives 112.4 fF across slice 1. The slices'
timing views give their input pins no slew limit, so neither the flow nor
sign-off judges slew there. With a limit of 320 ps set on the whole design
in a probe session (the final database of ``fourth_pass`` and sign-off's SS
parasitics), 844 slice input pins were over it, up to 1.81 ns
(``u_slice0/col_wr_in[145]``), most of them ``col_wr_in`` bits. The
slices' views should carry the input slew limit, so that the top's repair
buffers these nets from placement on. That needs the top rebuilt and was
not done in this pass.


4. Not run
==========

The top's fourth and fifth rounds (the port delay, the last slew misses and
the 2 spacing violations) were not run: each top round's detailed route
took over 80 minutes. Requirement 9 (layer RC refit) and the top's stage
margins (requirement 10) wait for a rebuild from placement, as does the
slices' input slew limit. Every miss stands in ``signoff/pending``.
