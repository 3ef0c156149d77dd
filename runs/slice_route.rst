.. ------------------------------------------------------------------
.. slice_route.rst: lane slice clock tree and routing
.. ------------------------------------------------------------------

=============================================
Run record: lane slice clock tree and routing
=============================================

1. Result
=========

The lane slice with three multipliers a lane (32,794 cells after synthesis)
was taken from a clean build through the clock tree and global routing with
``make route THREADS=4``, on four pinned cores. Its outline is
115.776 x 126.630 um. Global routing ended with no overflow, but timing repair
on the global routes could not be run, and detailed routing stopped in its
first iteration at the bank pins, so the final views and the sign-off run
were not reached.

The stage figures are given below. They come from the flow's own SDC session,
in which ``scan_en`` and ``test_mode`` are free inputs with the slice's 700 ps
input budget, so the worst setup paths are scan enable paths that sign-off
does not time at 1.25 ns. Setup is at SS and hold at FF, with 5% OCV. The
fakeram views are typical only, so every figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 14 12 14

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Area (um2)
   * - place
     - -1105.5
     - -1,331,615
     - -11.0
     - not run
     - 7000
   * - clock tree, before repair
     - -1156.7
     - -1,479,715
     - -81.2
     - not run
     - not reported
   * - clock tree, after repair
     - -14.4
     - -341.1
     - -2.1
     - not run
     - 7470
   * - global route
     - -174.5
     - -26,294.5
     - -29.8
     - 0
     - 7470

The tree has 819 cells: buffers, 16 delay buffers that balance the gated
branches against the free one, and one leaf buffer for each bank. Hold repair
added 4,224 buffers (BUFx2 RVT) with a margin of 6 ps. The clock arrives at
the 3,504 registers as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - SS
     - 263.3
     - 291.6
     - 324.8
     - 61.5
   * - FF
     - 144.2
     - 162.3
     - 190.4
     - 46.2

The bank clock pins are clocked about 70 ps after the register mean (365 ps
at SS and 219 ps at FF for ``u_bank1``), while the bank write-data registers
sit on an early gated branch (137 ps at FF). Together with the banks' 50 ps
hold time this gives the hold buffers in front of the bank inputs, typically
six or seven on each of ``wd_in``::

    u_vmem.bank_wdata[167]$_DFF_P_/CLK    136.7  clock network delay (propagated)
    hold5249/Y ... hold3257/Y              seven BUFx2_ASAP7_75t_R
    u_vmem.u_bank1.u_macro/clk            219.3  clock network delay (propagated)
      50.0  library hold time

Global routing used 28% of the resources on M2 to M5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              356508        120299           33.74%             0 /  0 /  0
    M3              424859        171015           40.25%             0 /  0 /  0
    M4              346748         71974           20.76%             0 /  0 /  0
    M5              295447         39127           13.24%             0 /  0 /  0
    Total          1423562        402415           28.27%             0 /  0 /  0

The picture (``slice_route.png``) shows the globally routed slice as the
drawing script gives it: banks in orange with their halos, flops in dark
blue, other cells in grey and the M5 straps in green. The script draws no
wires. The bank access registers stand in the channel between the columns.

.. image:: slice_route.png

2. Faults met on the way
========================

The first tree hung each bank clock pin straight on the leaf net of the
nearest register that shared its clock. Those registers lay 34 to 68 um away,
and the 25 fF pin at the end of that wire arrived 68 ps after the leaf buffer
at FF. Hold before repair was -120.8 ps, and repair added 5,299 buffers. Each
bank now has a leaf buffer of its own beside its clock pin, driven from the
net above the nearest register leaf. On the same placement (the earlier one,
with four multipliers a lane) hold before repair became -70.4 ps and repair
added 4,521 buffers.

Placement left the ``scan_en`` net as a chain of about 40 buffers
(-1105 ps on the scan enable paths). Setup repair after the tree removed 130
buffers and resized 186 cells, which brought those paths to -3.1 ps.

Global routing with the kit's derating of 0.25 overflowed by 87 on a trial
database of the earlier outline, on M2 and M4 in the gcells beside the inner
edge, which holds a pin on every second M4 track. With only the horizontal
layers eased to 0.10, it overflowed by 393 over the inner bank column
instead::

    M2              356508        132530 ...       1 /  0 / 361
    M4              346748         78304 ...       1 /  0 / 32
    violation type: Horizontal congestion
        srcs: net:_30161_
        comment: capacity:0 usage:1 overflow:1
        bbox = (33.6300, 45.6000) - (34.2000, 46.1700) on Layer -

About 345 nets join the channel between the bank columns (bank access
registers placed there) to the logic beyond the inner column, and the
channel had too few vertical tracks left for their way round it. With 0.10
on all four layers global routing ended with no overflow.

Timing repair on the global routes stopped the router's incremental update,
first in hold repair and then after setup repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (200, 116) usage=65535 limit=2500

The repair was taken out, so timing is repaired at the clock tree stage only.
Without it the global routes leave 299 slew violations (up to 485 ps against
320 ps, mostly scan inputs of the bank registers in the channel) and 100 hold
misses (-29.8 ps, ``vm_bank`` inputs and bank registers).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - hold before repair, same placement (ps)
     - -120.8
     - -70.4
   * - hold buffers, same placement
     - 5,299
     - 4,521
   * - global route overflow
     - 87 (0.25), 393 (0.10 horizontal only)
     - 0 (0.10 on M2 to M5)
   * - scan enable paths after the tree (ps)
     - -1156.7
     - -3.1

Detailed routing then stopped 20% into its first iteration, after 3 min 25 s
on four threads and at 9.4 GB::

    [ERROR DRT-0255] Maze Route cannot find path of net u_vmem.u_bank1.rdata\[43\] in worker of routeBox ( 15960 31920 ) ( 19950 35910 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_macro_u_vmem_u_bank0_u_macro in worker of routeBox ( 15960 103740 ) ( 19950 107730 ).
    marker -- src: u_vmem.u_bank3.rdata\[10\]
        bbox = ( 43.451, 23.988 ) - ( 43.475, 24.024 ) on Layer M4
    u_vmem.u_bank3.u_macro/OBS
        bbox = ( 43.429, 24.012 ) - ( 43.45, 24.024 ) on Layer M4

Eleven of the twelve failures lie in the workers from x = 15.96 to 19.95 um,
which hold the outer column's pin edge (16.72 um) and the start of the
channel, and the router's markers (about 3,000) sit on the bank pins, where
the M4 escape meets the banks' M4 obstruction, which covers the whole macro.
The bank pins are 0.024 um squares on M4, 0.288 um apart, with centres
0.060 um above a multiple of 0.288 in the macro. The banks stand at
y = 21.06 and 63.18 um, which are on the 0.27 um row grid but not on the
0.048 um M4 track grid, so every bank pin lies 0.036 um off its track (the
earlier outline's upper banks at 60.48 um were on it). The outer column's
nets must also leave their pins into the 10 um channel, which holds the bank
access registers and the vertical detour around the inner column. The next
trial is to place the banks at a multiple of 2.16 um (both grids) in the
floorplan, and then to widen the channel or keep the access logic out of it
if the router still fails there.

3. Not checked
==============

Detailed routing did not finish, so fill, the final views and the sign-off
run were not reached and there is no DRC count. The finish stage (fill in
each threshold flavour, database, DEF, netlist and GDS streamed by KLayout)
was run only on a copy of the globally routed database. A partial sign-off
(``--only lock,design,bench,coverage,mutants,size``) passed all six groups.
The stage figures above are not separated by mode, and the functional-mode
slack after the tree was not measured on its own. The clean placement run
gives +164.3 ps in functional mode at placement. The 4,224 hold buffers are
about 13% of the cells, and the gated branches clocked 30 to 45 ps early
account for much of them. The global-route slew and hold misses will need a
repair step that avoids the incremental router, or placement that keeps the
bank access logic next to its fan-in.
