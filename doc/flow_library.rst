.. ------------------------------------------------------------------
.. flow_library.rst: the ASAP7 flow library and its set-up
.. ------------------------------------------------------------------

==========================
Uluru-MVU flow library
==========================

1. Flow
=======

The flow is a small Tcl library for OpenROAD and Yosys, driven by make. One
set of stage scripts in ``flow/`` builds every level, and each level adds
its own setup, floorplan, clock and route files in ``flow/LEVEL/``. The
ASAP7 kit of OpenROAD-flow-scripts (``$FLOW_HOME/platforms/asap7``) is read
in place at build time, and no kit file is copied into the repository. The
MVU builds two levels, the lane slice ``mvu_slice`` and the top ``mvu``, which
reads the slice's views. Every built file goes to ``build/``.

The stages run in the order below. Each reads the database of the stage
before it and writes its own to ``build/LEVEL/``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Stage
     - Script
     - Work
   * - ``synth``
     - ``synth.tcl``
     - Yosys with ``read_slang``, flattened. Flops are mapped into the LVT
       sequential library and the logic by ABC for delay at ``PERIOD_PS``
       into all three flavours, with ties and buffers of the set-up. The
       level's black boxes (the slice at the top) stay instances.
   * - ``floorplan``
     - ``floorplan.tcl``
     - Scan swap to ``SDFH``, then the level's floorplan: outline from the
       measured area, macros, halos, taps, power grid and pins. A floorplan
       that fails the macro or supply check is kept as
       ``floorplan.failed.odb``.
   * - ``global_place``
     - ``global_place.tcl``
     - Timing-driven global placement, routability-driven where the level
       asks, then scan chains stitched in placement order.
   * - ``place``
     - ``place.tcl``
     - Port buffers, design repair within the level's margins, setup repair
       to the placement margin, legalization, and setup repair again with a
       second legalization where legalization left the stage below its
       margin.
   * - ``clock``
     - ``clock.tcl``, ``clock_blocks.tcl``, ``clock_leaves.tcl``,
       ``scan_order.tcl``
     - Clock tree, macro clock pins on a branch from the root or on the
       register tree, split leaves beyond macros (driven from the net above
       the leaf's driver), at the top each group of registers within the
       leaf span on a wider leaf or split net given a buffer of its own
       from the net above, clock gates left where the tree builder put
       them (the stage stops if a tree buffer still drives registers over
       the span), named clock gates driven from the
       net above their leaf buffer (slice), hardened blocks and early pins
       driven from the tree (top), scan chains ordered by clock leaf,
       setup repair to the clock margin, hold repair with the hold buffers
       legalized with free sites beside them where a level asks for it
       (slice), setup repair again.
   * - ``route``
     - ``route.tcl``
     - Global route, antenna check, detailed route, OpenRCX extraction.
   * - ``repair``
     - ``repair.tcl``, ``run_repair.sh``
     - On the extracted routes: the level's own steps (at the top, the
       slices' clock pins balanced again), late port leaves, slow clock
       leaves, slow loads, design, setup and hold repair. Only new and
       resized cells are legalized, and touched nets are routed again.
   * - ``eco``, ``eco2`` to ``eco4``
     - ``repair.tcl``, ``run_repair.sh``
     - The repair again, each round from the round before, at the corners
       that the level names for it.
   * - ``vt_eco``
     - ``vt_eco.tcl``
     - Top only. Drivers of slew misses take a faster flavour, with no
       routing.
   * - ``finish``
     - ``finish.tcl``
     - Fillers, final database, DEF, netlist, SPEF and GDS.
   * - ``views``
     - ``views.tcl``
     - Abstract and Liberty at SS, TT and FF, one corner a session.

The slice's ECO rounds end at ``eco`` and the top's at ``vt_eco``. The
repair and ECO stages start again from their input database when the
detailed route stops on a pin without an access point (DRT-1231), with that
pin's net unrouted, at most five times.

2. Technology set-up
====================

``make platform`` runs ``flow/platform.tcl``, which reads the kit's own
settings from its ``config.mk`` and writes ``build/platform/platform.tcl``
with run-time copies of the kit's views beside it. Every stage sources that
file. Each list in it narrows the kit's own settings, and the script stops
where it would not: on a missing kit file, on a kit without a don't-use list,
or on routing layers outside the kit's limits.

2.1 Layers, tracks and corners
------------------------------

The layers are those of the kit's technology LEF
(``asap7_tech_1x_201209.lef``), and the tracks those of the kit's track file,
both unchanged. The site is the kit's ``asap7sc7p5t`` (0.054 x 0.270 um).
The cell libraries are read in three flavours, LVT first, so that flops,
clock buffers, ties, taps and fill are LVT where the kit would take RVT. SS
is the setup corner and FF the hold corner. The fakeram views are typical
only, so each is copied once for each corner under a library name of that
corner, and the SDC derates them by 10%.

2.2 Layer RC
------------

The layer RC file of the set-up is the kit's correlated layer RC followed
by ``flow/layer_rc.tcl``, which ``make fit-rc`` writes from an OpenRCX
extraction of the routed slice and which is not edited by hand. It sets the
wires of M2 to M5 from the fit, estimates clock wires on M5 instead of the
kit's averaged 51 ohm/um, and gives M8 and M9, which the kit leaves without
resistance, the extraction rules' values so that drop analysis runs. Vias
keep the kit's values. In run eighth_pass the fitted RC put 76.5% of the
slice's nets over 20 um within 10% of extracted capacitance (70.8% before
the fit), against the target of 90%.

2.3 Routing layers
------------------

The routing layers of each level are listed below. The kit allows signals on
M2 to M7 and clocks from M4 up.

=============  ============  ===========  ===========
Level          Signals       Clocks       Supplies
=============  ============  ===========  ===========
``mvu_slice``  M2 to M5      M4 to M5     M1 to M5
``mvu``        M2 to M7      M4 to M7     M1 to M9
=============  ============  ===========  ===========

The slice stops at M5 so that the top can cross it on M6 and M7, and M8 and
M9 carry the top's power grid.

2.4 Cell lists
--------------

The cell lists of the set-up and of the level settings are listed below,
with the reason for each choice that differs from the kit's.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - List
     - Cells
     - Reason
   * - tap and end cap
     - ``TAPCELL_ASAP7_75t_L``
     - The kit's tap cell in the LVT flavour, every 25 um.
   * - tie
     - ``TIEHIx1_ASAP7_75t_L`` (``H``), ``TIELOx1_ASAP7_75t_L`` (``L``)
     - The kit's ties in the LVT flavour, a single cell for each value.
   * - filler
     - ``FILLERxp5_ASAP7_75t_*``, ``FILLER_ASAP7_75t_*``, in L, R and SL
     - Every flavour, so that each gap matches its neighbours' implant. The
       kit's decap cells stay in the list but are not placed, because their
       M1 obstructions can break spacing to the router's pin access.
   * - clock tree
     - root ``BUFx16f_ASAP7_75t_L``; ``BUFx4``, ``BUFx8``, ``BUFx12``
       (``_L``)
     - The kit names none. LVT buffers keep the tree's slew and delay low.
   * - bank clock branch
     - ``BUFx16f_ASAP7_75t_L`` branch, ``BUFx12_ASAP7_75t_L`` beside each
       bank
     - Slice only. The banks are clocked from the root net ahead of the
       register tree, so that they arrive before their gated write
       registers and their inputs need no hold buffers.
   * - block clock chains
     - ``BUFx12_ASAP7_75t_L``
     - Top only. Drives each slice's clock pin, with at most 130 um
       between buffers.
   * - clock leaf repair
     - ``BUFx8_ASAP7_75t_L``; SLVT flavour of a late port register's leaf
       buffers
     - The leaf buffers are for groups of clock pins over the level's slew
       limit at SS (50 ps at the top, 55 ps in the slice). The SLVT flavour takes 4 to 9 ps off a late port
       register's clock on the same wires.
   * - hold fix
     - ``BUFx2_ASAP7_75t_R``
     - The slowest free buffer. Every other buffer is barred during hold
       repair, and the kit's ``HB`` delay cells stay barred by its ``*xp*``
       rule.
   * - port buffer
     - ``BUFx2_ASAP7_75t_L``
     - Every port meets a buffer of its own (202 slice and 226 top ports met
       logic without one at sign-off of run second_pass).
   * - slew buffer
     - ``BUFx4_ASAP7_75t_R``
     - After routing, one for every eight loads over the slew limit on their
       extracted wires.
   * - scan twins
     - ``DFFHQNx1``, ``x2``, ``x3`` to ``SDFHx1``, ``x2``, ``x3`` (``_L``)
     - Same drive, so the swap keeps the timing of synthesis.

2.5 Don't-use list
------------------

The don't-use list is the kit's with the flow's additions, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Pattern
     - Source
     - Reason
   * - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``
     - kit
     - Fractional drives, barred by the kit to ease congestion.
   * - ``SDF*``, ``ICG*``
     - kit
     - Kept out of synthesis. The scan swap places ``SDFH`` and the clock
       gate wrapper instantiates ``ICGx1`` by name.
   * - ``DFFHQx4_*``, ``DFFLQx4_*``, ``DFFLQN*``
     - flow
     - Flops without a scan twin, barred so that every register can be
       swapped to ``SDFH``.
   * - ``DFFASRHQNx1_*``
     - flow
     - No scan twin. Synthesis frees it for flop mapping alone, for the
       reset synchronizers' asynchronous clear, the scan swap refuses it on
       any other register, and the top keeps these flops out of the chains.
   * - ``DHLx*``, ``DLLx*``
     - flow
     - Latches, which have no scan twin.

3. Level files
==============

Each level has the files listed below. The stage scripts find every object
by query, so a new level needs no change to them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``designs/LEVEL.json``
     - Top, RTL files, include folders, defines, clocks, reset and bench.
   * - ``constraints/LEVEL.func.sdc``, ``.shift.sdc``
     - Constraints by mode. Any warning while an SDC is read stops the stage.
   * - ``flow/LEVEL/setup.tcl``
     - Settings by stage: black boxes, block views, floorplan figures, power
       grid, stage setup margins, scan chains, placement density, design
       margins, repair settings and the corners of each ECO round.
   * - ``flow/LEVEL/floorplan.tcl``
     - Outline from the scan netlist's area, macro places, halos, taps,
       power grid and pins.
   * - ``flow/LEVEL/clock.tcl``
     - Tree buffers, macro clock pins and their branch buffers, cluster
       size, split masters and where split buffers are driven from, the
       leaf span (top), clock
       gates driven one level earlier, the scan order bin, hold buffers and hold margin, and at the top the block
       clock chains.
   * - ``flow/LEVEL/route.tcl``
     - Global-route derating by layer, the router's last iteration, and
       whether detailed routing may take on overflow.
   * - ``flow/LEVEL/repair.tcl``
     - Optional. Repair steps of the level's own, read by every repair and
       ECO round, in a proc ``repair_level`` that runs once the incremental
       global route has started. The top's measures each slice's clock pin
       on the extracted wires and the final slice views, and adds buffers
       after the last buffer of an early slice's chain while that brings
       the slice's registers nearer the top registers' mean at SS and FF.
   * - ``signoff/LEVEL.toml``, ``LEVEL.limits.toml``
     - Sign-off configuration and its limits.

The main settings of the two levels differ as follows.

==============================  ======================  ======================
Setting                         ``mvu_slice``           ``mvu``
==============================  ======================  ======================
setup margin, placement         170 ps                  125 ps
setup margin, clock tree        85 ps                   30 ps
setup margin, global route      15 ps                   15 ps
setup margin, repair            10 ps                   15 ps
placement density               0.46, routability       0.60
hold margin                     10 ps                   6 ps
late port leaf allowance        45 ps                   20 ps
design margin, slew and load    20%, 10%                20%, 10%
clock slew split after route    55 ps at SS             50 ps at SS
scan order by clock leaf        5 ps bins               5 ps bins
hold buffer padding             1 site each side        not set
ECO rounds (corners)            eco (both)              eco (FF), eco2 (SS),
                                                        eco3 (FF), eco4 (both)
==============================  ======================  ======================

The Makefile names a level's last ECO round (``LAST_ECO_LEVEL``), its early
sign-off input, and its own checks with the netlists that they read. A level built on hardened blocks also
names their views and GDS (``BLOCK_VIEWS_LEVEL``, ``BLOCK_GDS_LEVEL``) and
the block clock step (``CLOCK_BLOCKS_LEVEL``), and its routing layers go into
the routing table of ``flow/platform.tcl``.

4. Make targets
===============

The targets below take ``LEVEL`` (``mvu_slice`` by default) and ``THREADS``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Effect
   * - ``platform``
     - The set-up of section 2.
   * - ``synth``, ``floorplan``, ``global_place``, ``place``, ``clock``,
       ``route``, ``repair``, ``eco``, ``finish``
     - A level up to that stage, with every stage before it that is not
       current.
   * - ``views``
     - LEF and Liberty at SS, TT and FF of a finished level.
   * - ``timing STAGE=S``
     - Timing of a stage's database in each mode, with the mode's own SDC.
   * - ``image STAGE=S``
     - Layout picture of a stage.
   * - ``ci``
     - The landing checks: model tests, reset check, sign-off's lock,
       design, bench, coverage and mutant checks at both levels, the slice
       through placement with its early sign-off and floorplan check, and
       the top's early sign-off.
   * - ``own-checks``
     - The project's own checks of a finished level.
   * - ``signoff``
     - Both levels from the checkout to GDS and views, each level's whole
       sign-off run and its own checks. The slice is built to its clock
       stage, whose views go to ``build/mvu_slice/views_clock``; the top's
       stages up to detailed routing then run beside the rest of the slice
       on those views (``SLICE_THREADS`` 8 and ``TOP_EARLY_THREADS`` 7 by
       default), and the top's repair stages and all after them wait for
       the slice's final views.
   * - ``fit-rc``
     - Layer RC fitted to the routed level's extraction, written to
       ``flow/layer_rc.tcl``.
   * - ``handoff RUN=NAME``
     - The hand-off views of both levels with their manifest, in
       ``build/handoff/`` (Uluru-MVU integration notes, section 9).

5. Content stamps
=================

Every stage has a stamp in ``build/LEVEL/stamps/``, written by
``flow/stamp.sh``: a SHA-256 over the content of the stage's inputs and the
settings that it names. The stamp file is rewritten only when that hash
changes, and the stage's database depends on its stamp, so make redoes a
stage when the content of its inputs changes and not when only their dates
do. The inputs of each stamp are listed below.

=================  ==================================================================
Stamp              Inputs
=================  ==================================================================
platform           ``flow/platform.tcl``, ``flow/layer_rc.tcl``, the kit's folder
synth              ``flow/synth.tcl``, level setup, set-up file, RTL files, design's
                   top, files, includes and defines, ``LEVEL``, ``PERIOD_PS``
floorplan          stage script, level floorplan, common files, functional SDC,
                   synthesized netlist
each later stage   stage script, level files that it reads, common files,
                   functional SDC where it reads it, database of the stage before
views              ``flow/views.tcl``, ``flow/common.tcl``, level setup, functional
                   SDC, database of ``VIEW_STAGE`` (stamp named ``VIEWS_NAME``)
=================  ==================================================================

The common files are ``flow/common.tcl``, ``flow/scan.tcl``, the level setup,
``build/platform/platform.tcl`` and the views of the level's hardened blocks:
at the top, the slice's clock-stage views for the stages up to routing and
its final views for the repair stages and all after them.
A stage writes its database once its work is done, so a build that stops part-
way resumes from the last stage whose database and stamp are current when the
same target is run again. The route stage is the exception: it writes its
database before it checks for unrouted nets, so after that check fails the
database is removed before the stage is run again. In run eighth_pass the top
stopped during its fourth ECO round and resumed from the third round's
database in this way.

The layer RC reaches the stages through ``build/platform/setrc.tcl``, which
no stage stamp names, and the set-up file that they do name does not change
with it. After ``make fit-rc`` a level is therefore built again from an
empty build folder, as in run eighth_pass.

6. A new block
==============

Another baseband block is brought up on the library as follows.

1. Add ``designs/NAME.json`` and the SDC of each mode in ``constraints/``.
2. Add its routing layers to the routing table of ``flow/platform.tcl``,
   within the kit's limits.
3. Write ``flow/NAME/setup.tcl``, ``floorplan.tcl``, ``clock.tcl`` and
   ``route.tcl``, starting from the slice's for a block with macros and no
   hardened blocks, or from the top's for one built on hardened blocks.
4. Name its last ECO round, early sign-off input and own checks in the
   Makefile, and its block views where it has any.
5. Run ``make place LEVEL=NAME`` and its early sign-off, then size the stage
   margins from the drift of a first routed run.
