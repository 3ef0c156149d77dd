.. ------------------------------------------------------------------
.. design_review.rst: review findings and their fixes
.. ------------------------------------------------------------------

===========================
Uluru-MVU design review
===========================

1. Review of the plan
=====================

The plan was reviewed before design work, against the requirements alone.
The reviews tried to break it by working concrete cases through it step by
step (ordinary operation, limits with errors and mode changes, and budgets)
and reported only faults that they could show. The plan was then fixed, and
the result is recorded here. Later changes to the architecture are reviewed
in the same way.

Section numbers in the tables refer to the Uluru-MVU design specification
unless another document is named. Testbench runs are given by their run name
and flow runs by their stage.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With one intake register and ``bundle_ready`` low while it is full,
       bundle n+1 is taken two cycles after bundle n. A pair of 4x4 products
       then takes 32 cycles, and the unit reaches at most 4.0 complex MACs a
       cycle.
     - serious
     - A two-entry intake queue whose registered ready stays high while an
       entry is free (section 5).
     - workload, holding ``bundle_valid`` high and checking one acceptance
       every cycle
   * - DR-2
     - With results written back through W, a 16-cycle window needs 24 W
       writes (8 operand loads and 16 results), and the four operand
       matrices leave no rows for the results. The bound is 5.3 MACs a
       cycle.
     - serious
     - Results collect in result rows in each slice and leave by store ops
       as whole 64-bit words, so W carries only the operand loads. The
       16-cycle table is in the Uluru-MVU interface specification,
       section 10.
     - workload
   * - DR-3
     - Ops used W and the banks at different stages. A result written at
       about E13 met the load of a bundle nine cycles younger on W, a load
       of row r just after an op writing row r was overwritten by the older
       result, and a store at E4 met the next bundle's load on a single-port
       bank.
     - serious
     - Every op uses each shared resource at one fixed stage, so writes land
       in issue order and only the ops of one bundle can compete
       (section 5).
     - hazards
   * - DR-4
     - A bundle held by the hazard check inside the issue stage read its
       operands about 14 cycles after it entered, against a bound of five.
     - moderate
     - Every hold acts at the head of the queue, and a part leaves it
       straight into the issue register, so E0 is the accepting edge of a
       bundle that meets an empty queue (section 5, and DR-33).
     - latency, checking that every operand read reaches the lane operand
       registers exactly five cycles after E0
   * - DR-5
     - A buffer swap that waits for the ops reading the active buffer can
       wait forever under continuous constant reads, and the next fill stays
       blocked.
     - moderate
     - Each op carries its buffer select from issue, and a swap applies to
       the ops issued after it (section 6).
     - swap, checking which buffer every op used
   * - DR-6
     - Holding the divider in reset kept ``cfg_clk`` stopped when the
       configuration domain had to leave reset. After ``cfg_rst_n`` was
       released first, its synchronizer got no edge until ``rst_n`` rose, and
       the configuration flops, which reset synchronously, were never reset
       while both pins were low.
     - serious
     - The divider has a synchronizer of its own on ``clk``, asserted only
       while both pins are low, which also clears the domain synchronizers
       and lowers every ready and valid output at once (section 4.2).
     - reset_order, releasing ``cfg_rst_n`` first and then writing a
       register, and the four-state reset simulation with both release
       orders
   * - DR-7
     - Scalar results reach the result queue many cycles after issue, so a
       hold only when the queue is full loses the results in flight while
       ``result_ready`` is low.
     - serious
     - A credit count in the intake (Uluru-MVU interface specification,
       section 6.4).
     - backpressure, holding ``result_ready`` low for 100 cycles under one
       result-producing op a cycle
   * - DR-8
     - No write-after-write or cross-bundle check existed. A load issued one
       cycle after an op writing the same row landed first and was then
       overwritten.
     - serious
     - Fixed resource stages as in DR-3, and a hazard check covering every
       read of the register matrix and the result rows (section 5).
     - hazards
   * - DR-9
     - During a core reset the AXI4-Lite port accepted a buffer swap that the
       core could not perform. During a configuration reset, ops in flight
       lost their configuration while ``bundle_ready`` stayed high.
     - serious
     - ``bundle_ready`` and the AXI4-Lite readies are low while either
       domain is in reset, the AXI4 readies while the core is in reset, and
       ops carry their configuration fields from issue (Uluru-MVU interface
       specification, section 9.2).
     - reset_core and reset_cfg, each reset alone in mid-traffic and an
       access on every port in the first cycle after release
   * - DR-10
     - The SRAMs have no write mask, so a fill starting inside a beat
       overwrote the other slices' words with stale data.
     - serious
     - A slice's word is written only with all eight of its strobes set, a
       constant row only with all 32, and any other pattern gets ``SLVERR``
       with nothing written (Uluru-MVU interface specification,
       section 7.3).
     - axi, with partial and narrow strobes, checking contents and responses
   * - DR-11
     - Four 42 um banks along the outer edge need 168 um of a 121 um edge,
       and turning them puts their M4 supply stripes parallel to the M5
       straps.
     - serious
     - Two columns of two unrotated banks with a pin channel between them,
       and the slice width derived again (section 7.3).
     - slice floorplan, with its picture
   * - DR-12
     - An IR-drop split of 1.5% for the top and 0.5% for the slice does not
       hold at the block's power density with one point source a rail every
       50 um, and a slice run fed along its whole M5 pins hides the drop
       between via stacks.
     - serious
     - 1.6% for the top and 0.4% for the slice, the top fed on the M9 straps
       under each bump pad, and the slice fed at the via-stack landings
       (section 8).
     - first sign-off of each level, reporting ``ir_drop_pct`` for each rail
   * - DR-13
     - The 1,180 nets over the inner slice take 62% of its 1,890 M6 tracks,
       and wide via-stack landings of the grid would take 16 to 33% more.
     - moderate
     - Narrow M6 and M7 landings of about six tracks a row of stacks, and M6
       over a slice held under 75% (section 7.5).
     - top global route, reporting the M6 usage over each inner slice
   * - DR-14
     - Hold repair was missing from the cell budget. The SRAM inputs need
       about 50 ps of hold, and a slice clocked late against the top would
       need thousands of hold buffers.
     - moderate
     - The top's tree clocks each slice pin early by the slice's insertion
       delay, the SRAM clock pins hang on the register tree, and hold
       buffers are counted apart (sections 1 and 9).
     - first full pass, reporting hold buffers at each level
   * - DR-15
     - With two multipliers a lane, a complex MAC takes two cycles and the
       workload gives 4.0 complex MACs a cycle.
     - serious
     - ``MULTS_PER_LANE`` is chosen from 3 and 4 only (section 1.1).
     - workload at the chosen value

2. Review of the interface specification
========================================

The Uluru-MVU interface specification was reviewed in the same way once it
was written. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-16
     - With a single result row, a store must read the row 12 cycles after
       its last write, while the writes of the next product start sooner.
       The throughput falls to about 5 MACs a cycle.
     - serious
     - Four result rows, with stores and moves naming their row, and the
       workload table of the Uluru-MVU interface specification, section 10.
     - workload
   * - DR-17
     - A ``MOV`` whose R1 column data arrives at E5 could not feed a W write
       at E8 through a separate row path.
     - moderate
     - All W data passes the top's broadcast register at E6, and W writes
       at E8 for rows and columns alike (section 5).
     - access
   * - DR-18
     - The result row could not be written at E13, because the rounding of a
       full sum needs a stage of its own at the top.
     - moderate
     - The result row is written at E14 (section 5).
     - latency and workload
   * - DR-19
     - Lowering ``bundle_ready`` for one cycle does not free a bank while the
       queue holds a bundle, because the queue keeps issuing from its
       entries.
     - minor
     - The intake lets no part leave for one cycle, so every bank is free
       four cycles later (Uluru-MVU interface specification, section 6.4).
     - axi, the workload with AXI4 traffic
   * - DR-20
     - A store from the register matrix by column cannot meet the bank at
       E4, because column data arrives at E5.
     - minor
     - ``STM`` stores rows only, and a column is stored after a transposing
       ``MOV`` (Uluru-MVU interface specification, section 4.2).
     - access
   * - DR-21
     - A bundle split on R1 (``MOV`` writing row 5, then ``STM`` of row 5)
       whose second part is held by a configuration reset for more than five
       cycles reads row 5 after the first part wrote it, so the store takes
       the new row instead of the state before the bundle.
     - moderate
     - Holds apply only before a bundle's first part leaves. Later parts
       leave on the following cycles without any hold (Uluru-MVU interface
       specification, sections 6.3 and 6.4).
     - hazards, reset_cfg
   * - DR-22
     - With ``CBUF.ACTIVE`` = 1 and an 8-beat constant fill in progress, a
       configuration reset cleared ``ACTIVE`` and moved the rest of the
       burst to the other buffer with an ``OKAY`` response.
     - moderate
     - The active-buffer bit belongs to the core domain. A configuration
       reset leaves it unchanged, and a core reset, which also drops AXI4
       bursts, clears it (Uluru-MVU interface specification, section 7.6).
     - reset_cfg
   * - DR-23
     - A bundle accepted at edge n reaches the lane operands at n+6, not
       within five cycles of acceptance.
     - moderate
     - None in the design. The five-cycle bound counts from E0, where the
       bundle enters the pipeline, as the plan states. The queue ahead of E0
       only absorbs backpressure (Uluru-MVU interface specification,
       section 6.1).
     - latency
   * - DR-24
     - A ``SCALE`` write had no defined point of effect, so no bundle had a
       derivable rounding shift.
     - moderate
     - Every register write takes effect at one edge between its W
       handshake and its B response. Bundles accepted after the B response
       use the new value (Uluru-MVU interface specification, section 8).
     - smoke, swap
   * - DR-25
     - An AXI4-Lite read and write of one register accepted at the same
       edge had no stated outcome.
     - minor
     - The read returns the value from before the write (Uluru-MVU
       interface specification, section 8).
     - not covered by a directed test
   * - DR-26
     - "Every op sees an AXI4 write after its B response" is false for the
       constant memory, whose AXI4 writes reach the inactive buffer.
     - minor
     - The rule is limited to vector memory, and a separate rule covers a
       constant write followed by a swap (Uluru-MVU interface
       specification, section 7.5).
     - swap
   * - DR-27
     - Eight accumulators at 2^39-1 summed with ``SCAL`` = 31 give 2048
       exactly, but a 43-bit rounding adder wraps to -2048.
     - minor
     - The rounding addition is exact (44 bits) (Uluru-MVU interface
       specification, section 5.2).
     - arith
   * - DR-28
     - A reset of one domain dropped AXI4 bursts and AXI4-Lite responses
       without an answer, which hangs a master that is not reset with it.
     - minor
     - ``cfg_rst_n`` is the AXI4-Lite interface's ``ARESETn``, so that master
       is reset with its interface. The AXI4 case is DR-35.
     - reset_cfg
   * - DR-29
     - With eight result-queue entries and 14 cycles from E0 to the queue,
       scalar-result MACs could leave only about once every two cycles.
     - minor
     - None in the design. The limit is stated instead (Uluru-MVU
       interface specification, section 6.4). Sixteen entries were built and
       measured: they add 512 flops and take the top to 4,185 flops against
       its scan ceiling of 4,200 (12 chains of at most 350), and the stated
       throughput does not use scalar results.
     - backpressure

3. Second review of the plan
============================

A second review worked six cases through the plan. The cases that held for
the plan, and what became of each, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-30
     - With one result row, a store in the window either waits for the row's
       last write and stalls issue (about 2.3 complex MACs a cycle) or reads
       it after later ops have overwritten it.
     - serious
     - Already fixed by DR-16: four result rows, named by the op and
       tracked apart by the scoreboard.
     - workload, asserting 8 complex MACs a cycle and comparing all 256
       stored result words
   * - DR-31
     - One reset pin alone lowered ``bundle_ready`` or the AXI4-Lite readies
       between clock edges, so the master and the block could disagree on
       a transfer, and the synchronized reset reached the D inputs of
       synchronous-reset flops at any time, so a bank write could be half
       reset.
     - serious
     - Each pin is sampled by a two-stage synchronizer, so one domain's
       reset begins at a clock edge of that domain and its readies fall
       there. Only both pins low clear the synchronizers and the outputs at
       once (section 4.2). The AXI4-Lite readies fall two ``cfg_clk`` edges
       after a core reset begins, and a swap accepted in between is lost,
       as the interface specification states in section 9.1.
     - every run (ready and valid change only after a rising edge),
       reset_core, reset_cfg, reset_order and the four-state reset check
   * - DR-32
     - Lowering ``bundle_ready`` for one cycle does not free a bank while the
       queue holds bundles, so an AXI4 access can wait as long as a stream
       of bank-0 loads lasts.
     - moderate
     - Already handled by the design: after 16 cycles the intake lets no
       part leave for one cycle, a split bundle finishing first, and the
       access takes E4 of that empty slot (section 6).
     - backpressure, a full queue of two-part bank-0 bundles with a bound
       of 21 cycles a beat
   * - DR-33
     - Counted from the accepting edge, operands reached the lanes six
       cycles after a bundle entered, against a bound of five.
     - moderate
     - The issue register takes a part as it leaves the queue, and E0 is
       the accepting edge for a bundle that meets an empty queue. A scalar
       result enters the result queue at n+14 (section 5).
     - latency
   * - DR-34
     - A reader held until the write of a load lands leaves nine cycles
       after the load, which leaves too few cycles to fit the 16 products
       of a window.
     - serious
     - Already handled: a reader waits only until its E3 read follows the
       write, six cycles after the load leaves, and the window orders the
       products in 2x2 blocks (Uluru-MVU interface specification,
       sections 6.2 and 10).
     - hazards, at unheld distances of 5, 6 and 7 cycles (element) and
       11, 12 and 13 (result row), and workload
   * - DR-35
     - A core reset during an AXI4 burst left the fabric, if it kept
       running, with beats that the slave never took or paired with the
       next address, and reads that never completed.
     - serious
     - The burst tracking is reset only by both pins. A burst open at a core
       reset is completed after the release: write beats are taken and
       discarded and answered with ``SLVERR``, and the remaining read beats
       return zero with ``SLVERR`` (Uluru-MVU interface specification,
       section 9.2).
     - reset_core, write, read and both bursts cut by ``rst_n`` with the
       master running


4. Findings in the implementation
=================================

The records of runs ``eighth_pass`` (DR-36 to DR-39), ``ninth_pass``
(DR-40 to DR-43), ``tenth_pass`` (DR-44 and DR-45) and ``twelfth_pass``
(DR-47), ``thirteenth_pass`` (DR-48), ``fourteenth_pass`` (DR-49), ``fifteenth_pass`` to ``seventeenth_pass`` (DR-50) and ``eighteenth_pass`` (DR-51) showed the following faults in the flow and the clock trees. The RTL was not changed for any of
them. Each row names the run and the check that cover the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-36
     - Requirement 10 held only on the final inequality. The slice's
       global route and detailed route ended at -99.1 and -100.8 ps against
       margins of 15 and 10 ps, and the top's clock stage at +4.4 ps against
       30 ps.
     - serious
     - Global route repairs slew, setup and hold on its own parasitics, and
       the clock stage repairs setup again after its hold buffers. Top
       placement times each clock gate at the latency its subtree will give
       it. The margins are derived in the Uluru-MVU constraints, section 7,
       and ``scripts/check_margins.py`` fails a stage that ends below its
       margin.
     - ``check_margins`` on run ``ninth_pass``, and
       ``tests/check_margins.sh``
   * - DR-37
     - The slice carried 4,832 hold buffers for 3,504 flops. Its banks were
       clocked 38 to 62 ps after their gated write registers at FF, and with
       the banks' 50 ps hold time every bank input took five to eight
       buffers (1,520 at the clock stage).
     - moderate
     - The banks are clocked from the root net through a branch buffer and
       a buffer beside each bank, ahead of their write registers. Paths out
       of the banks kept over 200 ps of hold slack.
     - ``hold_classes`` and ``check_layout`` on run ``ninth_pass``
   * - DR-38
     - The slice's input-port registers spread 96.1 ps at SS against the
       30 ps allowance, and at the top slice 1 stood 33.1 ps early at SS
       and slice 3 33.2 ps late at FF, because the top balanced the slices
       at SS alone.
     - moderate
     - The top balances each slice at SS and FF together, with pad buffers
       at the head of its chain, and adds root delay until the latest slice
       meets both corners. The slice's own spread is not fixed yet and
       stands in the list of open items.
     - ``check_port_clocks`` on run ``ninth_pass``
   * - DR-39
     - Requirement 9 is missed: 76.5% of the slice's nets within 10% of
       extracted capacitance against 90%.
     - moderate
     - A third fit of another method (placement estimate by direction)
       reached 66.6%. No estimate that the flow can express reaches 90% on
       this slice, because coupling varies with position. The item stands
       open with its three attempts.
     - ``check_rc`` on run ``ninth_pass``, run record of the layer RC fit
   * - DR-40
     - The slice's input-port registers spread 82.7 ps at SS after routing,
       111 of 1,005 outside the 30 ps allowance. 100 of the 111 were late,
       and every one of those stood behind a split buffer that the clock
       stage hangs on a leaf net for registers beyond a bank, one BUFx16f
       more on their path (the ``g_port[1]`` write registers 43 to 48 ps
       after the registers' mean).
     - moderate
     - The slice's split buffers are driven from the net above the leaf's
       driver, beside it, so that the registers beyond a bank keep their
       depth in the tree.
     - ``check_port_clocks`` on the final slice; not yet run, since run
       ``tenth_pass`` did not reach it
   * - DR-41
     - Scan chains were stitched by location before the tree existed, and
       chain neighbours on later leaves took hold buffers: 1,592 of the
       slice's 3,201 in run ``ninth_pass``. With ideal clocks the scan
       inputs keep 16.5 ps of hold slack at FF (median) against the 10 ps
       hold margin, so a few picoseconds of skew between neighbours is
       enough.
     - moderate
     - After the tree, each chain is ordered leaf by leaf in decreasing
       5 ps bins of clock arrival (``flow/scan_order.tcl``), at both levels.
       On the same placement the slice's clock stage placed 1,726 hold
       buffers where it had placed 2,932, and in a trial on the top's
       placement 2,693 where it had placed 3,515.
     - ``hold_classes`` on the clock stage of run ``tenth_pass`` (scan
       inputs 185 hold buffers); ``check_layout`` and ``scan_shift`` on the
       final slice not yet run
   * - DR-42
     - Legalization took the slice's placement from +175.1 to +167.1 ps,
       below its 170 ps margin, after repair had met it.
     - minor
     - Placement repairs setup again on the legalized cells and legalizes
       the changed ones once more where the first legalization left it
       below its margin (+175.6 ps on the same global placement).
     - placement stage of run ``tenth_pass`` (+175.6 ps against 170 ps);
       ``check_margins`` on the final slice not yet run
   * - DR-43
     - One slice register hung on a net above the leaf buffers saw 64.8 ps
       of clock slew at TT against 60 ps, the only clock miss of the slice's
       sign-off in run ``ninth_pass``.
     - minor
     - The slice's post-route repair gives clock pins over 55 ps at SS a
       leaf buffer of their own, as the top's does at 50 ps.
     - sign-off ``clocks`` on the final slice; not yet run, since run
       ``tenth_pass`` did not reach it
   * - DR-44
     - The slice's detailed route took 2 h 54 min and left 336 violations,
       where run ``eighth_pass`` routed clean in 43 min. Every violation
       lies at x = 108 to 113 um, y = 40 to 82 um, beside the pin wall,
       where the column write registers, their gated tree and the input
       ports' hold chains fill 70 to 81% of the cell area against 35 to 55%
       elsewhere. The post-route repair's route stalled at about 460.
     - serious
     - The cause is the late clock of the column write registers. Behind
       ``u_w_vector_gate`` they stood 17.1 ps after the registers' mean at
       FF, so each ``col_wr_in`` port took about four hold buffers (1,045
       of the clock stage's 1,726) beside the pin wall. That gate is now
       driven from the net above its leaf buffer. On the placement of run
       ``eleventh_pass`` the clock stage then placed 1,367 hold buffers
       (644 on those paths), and the detailed route ended clean after
       12 iterations (13,184, 2,408, 2,003, 323, 128 violations in the
       first five) in 1 h 26 min on 8 threads, at +31.4 ps of setup. Two
       cuts a rail in the grid's stacks (M3 pads 0.080 um wide) were tried
       first and doubled the violations from the fourth iteration on, and
       the padding of each hold buffer by one site stays in the flow.
     - run ``twelfth_pass``, slice route stage
   * - DR-45
     - The top's stages up to routing now read the slice's clock-stage
       views, so that they run beside the slice. Those views gave 13 ps
       less slice insertion than views of the routed slice (178.7 against
       191.8 ps at SS). In a trial of the top's repair stage on the routed
       slice views, the slices stood -61.0 to +5.1 ps from the top
       registers' mean at SS against the 30 ps allowance, their clock pins
       57 to 63 ps earlier than the clock stage had estimated.
     - serious
     - The top's first repair round measures each slice on the route
       stage's SPEF and the final slice views and adds buffers after an
       early slice's chain (``flow/mvu/repair.tcl``). In a trial on the
       clock-stage views it took ``u_slice2`` from -86.7 to -2.6 ps at SS
       by its own measure, and the check then read the slices at -31.2 to
       -16.6 ps at SS and -6.3 to +5.5 ps at FF (run record
       ``eleventh_pass``, section 3.2). Open until the final views.
     - trials of the top's repair stage in runs ``tenth_pass`` and
       ``eleventh_pass`` (``check_port_clocks``); not yet run on final
       slice views
   * - DR-47
     - The slice of run ``twelfth_pass`` failed sign-off's equivalence
       check: 187 of 3,504 registers' next states differed from the
       synthesized netlist (lane 1 multiplier, accumulators, rounding and
       ``red_out``), and gate-level simulation failed every bench run. The
       clock stage's re-ordering of the scan chains moved a chain's last
       buffer to the new last flop even where that buffer also drove
       functional loads, which then read another register. The re-ordering
       came with run ``tenth_pass``, and no run since reached sign-off.
     - critical
     - The re-ordering moves only the part of the scan-out path that
       drives nothing else. The clock stage's netlist of the earlier code
       failed the check with the same 187 registers, without the
       re-ordering it passed, and with the fix it passed, at the same 1,367 hold buffers.
     - sign-off ``equiv`` (``--only``) and ``scripts/scan_shift.sh`` on the
       clock-stage database of run ``twelfth_pass``; the whole sign-off run
       of run ``thirteenth_pass`` on a slice routed with the fix: equivalence,
       RTL check, gate-level simulation, power and IR drop pass
   * - DR-48
     - The slice of run ``thirteenth_pass``, built with the fix of DR-47,
       failed sign-off's electrical check: 7 of its 16 scan-out ports met
       logic with no buffer between. The placement stage's port buffer on
       each scan-out port also drove functional loads, so the fix of DR-47
       left that buffer on its flop and moved the port alone onto the new
       last flop's output net, beside that flop's functional loads.
     - moderate
     - A scan-out port that the re-ordering moves onto a net with other
       loads gets a buffer of its own (``place(port_buffer)``), placed at
       the flop and legalized with the hold buffers. On the slice's
       placement the clock stage added 16 such buffers (1,374 hold buffers,
       +90.4 ps), each port's net then held only its buffer, and the
       database passed equivalence and the scan shift of all 16 chains.
     - sign-off's whole run on the routed slice of run ``fourteenth_pass``
       (electrical 13 of 13 items, equivalence, RTL check and gate-level
       simulation pass; SIGNOFF PASS), and ``scripts/scan_shift.sh`` on
       its final netlist (16 chains)
   * - DR-49
     - The top of run ``fourteenth_pass`` failed sign-off's structure,
       equivalence, RTL and gate-level simulation checks. Two faults lie in
       its clock stage's scan re-ordering; its placement database passes
       equivalence (6 of 6). First, where repair had put a buffer between
       the chain's last flop and ``scan_out[0]``, the port's net kept the
       port's name after the re-ordering moved the port off it. The
       written netlist then names that net and the port alike and reads
       them as one net with two drivers (structure) that reaches 13
       registers of ``u_axi``. Second, the re-ordering moved the scan-out
       path from the input of the first buffer whose own output had one
       load, even where a buffer further down also drove logic. In chains
       3, 4, 6 and 7 the last flop reached its scan-out port through its
       port buffer and one more buffer that also drove a gate, so that
       gate moved to the chain's new last flop: outputs ``s_axi_rdata[41]``
       and ``s_axi_rid[0]`` and 6 macro inputs differed.
     - critical
     - The re-ordering renames a net that a port leaves when it bears the
       port's name, and moves the scan-out path from a buffer only where
       every buffer from there to the port drives the next alone
       (``flow/scan_order.tcl``). It records the flop behind every logic
       load of a chain before and after the new stitch and stops the stage
       on any difference. All 16 chains of the slice end on the port
       itself, so the slice's build is unchanged.
     - ``tests/scan_order.sh``, which the earlier re-ordering fails; the
       top's clock-stage and route databases of run ``fifteenth_pass`` pass
       ``signoff run --only equiv,structure``, and its clock-stage netlist
       the RTL check and gate-level simulation. No top has been signed off
       with the change
   * - DR-50
     - The top of run ``fourteenth_pass`` failed sign-off's port-register
       skew (145.8 ps at ``col_wr_in[171]`` against 62.5 ps) and hold at
       FF (-4.9 ps at the scan input of ``col_wr_in[72]``). Both registers
       are clocked by the transpose write clock, whose leaves at the top
       reached ``col_wr_in`` registers on both sides of slice 3 from a
       buffer in the channel beyond it. Bounding the leaf clusters at 15 um
       (run ``sixteenth_pass``) left one split buffer beyond a macro that
       drove 20 registers in two groups 126 um apart, since the split put
       one buffer at the centre of all the far registers. On the
       repair-stage database of run ``seventeenth_pass`` sign-off's port
       skew then failed only on ``u_reduce.pair_re[53]``, 76.1 ps before
       the registers' mean at SS, which the tree builder had hung on the
       net above the leaf buffers of its gated clock, one tree level early.
     - serious
     - The top's tree bounds its leaf clusters at 15 um, and every tree net
       whose registers span more than 30 um (the box of a 15 um cluster)
       gives each group within that span a buffer of its own, driven from
       the net above, so that every register keeps its depth; the clock
       stage stops if a tree buffer still drives registers over the span
       (``flow/clock_leaves.tcl``, ``flow/mvu/clock.tcl``). The fourth ECO
       round gives each flip-flop clocked over 55 ps before the mean at SS
       a leaf buffer of its own (``flow/mvu/repair.tcl``).
     - ``tests/clock_leaves.sh``; ``make check-clock-leaves`` fails on the
       clock tree of the earlier flow (7 of 285 tree nets over 30 um, the
       widest 130.5 um) and passes on that of run ``seventeenth_pass``;
       sign-off's clocks check on the databases of that run (see its
       record)
   * - DR-51
     - In run ``seventeenth_pass`` the top's leaf split also took
       ``delaynet_14_clk``, a delay buffer's net to two clock gates 67 um
       apart, and gave the read-data gate ``u_axi.u_rdata_gate`` a buffer
       of its own. The gate's clock came 4.4 ps later on global routes, and
       the path from ``s_axi_wvalid`` to its enable, the top's worst at
       every stage, stood at +17.5 ps, above the 15 ps margin, so the
       global route's repair left it. The route stage ended at -1.1 ps, the
       repair stage at +4.9 ps against its 15 ps margin (requirement 10),
       and flat timing missed setup on that path by 7.7 ps.
     - serious
     - A clock gate leads a subtree that the tree builder balanced through
       the gate's clock pin, so it is no register of a leaf: a sink that
       drives a clock net stays where the builder put it, and the span
       check leaves it out (``flow/clock_leaves.tcl``). On the same
       placement the path stands at +13.5 ps on global routes, and the
       stage's repair takes it to +48.4 ps by moving 13 of the 15 loads of
       an inverter on it behind a buffer.
     - ``tests/clock_leaves.sh``, which the earlier split fails; run
       ``eighteenth_pass``

5. Findings in the RTL after layout
===================================

The following fault in the reset of the configuration path was found by
working a short core reset through the RTL of the laid-out design. Its fix
changes the top's own units alone, so the slice is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-46
     - A core reset alone of two clk cycles begins at a cfg_clk edge while
       a CBUF swap write waits. The AXI4-Lite readies follow the core reset
       through a second synchronizer on cfg_clk and fall only four clk
       edges later, so the write is accepted while the core is in reset.
       The constant memory control takes the swap request at the next clk
       edge, after its reset has ended, and ``CBUF.ACTIVE`` reads 1 after
       the reset, where the interface specification (section 9.1) loses
       the swap. Resets of up to four cycles fail at either phase. A core
       reset that lasts one clk edge after a cfg_clk edge is never seen by
       that synchronizer, so the readies do not fall at all.
     - serious
     - The constant memory control sets ``swap_block`` at a core reset,
       clears it once the AXI4-Lite side has seen the reset, and drops
       every swap request in between. The core reset is held over the next
       cfg_clk edge (``core_hold_n``) before that synchronizer, so that no
       core reset is missed. The readies still fall at the second cfg_clk
       edge after the core reset begins.
     - testbench run ``reset_swap`` (also inside ``reset_core``): fails
       on the RTL before the fix (6 of 15 cases), passes after it. The core
       reset of one clk edge is not covered, because a pin pulse of two
       cycles always gives a core reset of two edges in simulation.
