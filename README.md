# Uluru-MVU

The Uluru-MVU is the matrix vector unit of a base-station baseband DSP core,
built in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). Eight complex
lanes (16-bit I and Q) execute decoded bundles from the scalar core on an 8x8
complex register matrix that is read and written by row or by column at one,
two or four grains. The lanes sit in four hardened lane slices (`mvu_slice`,
each with two multiply-accumulate lanes, its two matrix columns and four
256x64 vector-memory banks). The top (`mvu`) holds the bundle intake, the
transpose and reduction paths between slices, the configuration registers and
a double-buffered constant memory of two 256x256 macros. The unit has a
128-bit bundle port, a 64-bit scalar result port, a 256-bit AXI4 slave for
fills and drains and an AXI4-Lite slave.

![Routed top level](runs/seventeenth_top_final.png)

The routed top level of run `seventeenth_pass` (623.9 x 124.7 um): the four slices (orange, as
abstracts) in mirrored pairs with 10 um channels, and the top's own area in
the middle with the two constant-memory macros on its central spine. The
routed slice of run `fifteenth_pass`, which run `seventeenth_pass` repeats, is in
`runs/fifteenth_slice_final.png`.

## Status

The slice is signed off. The top is **not signed off**: the last finished
top misses flat timing by 7.7 ps and its repair stage's margin, and the top
of the mended flow has been built through its repair stage only. The design is not yet the one to
hand over.

* Slice: run `seventeenth_pass` (`runs/seventeenth_pass.rst`) built it from
  an empty build folder, and its whole sign-off run with `--record` gave
  SIGNOFF PASS (28 checks): setup +46.7 ps at SS, hold +8.6 ps at FF,
  power 34.27 mW, IR drop 0.25% on each rail, every figure equal to that
  of run `fifteenth_pass`. The slice built again from an empty build
  folder at commit b2b18c7 repeats those stage figures (repair +43.4 ps,
  ECO +43.6 ps setup and +10.1 ps hold) and passes
  `signoff run --only gatesim` on the current case files, 24 of 24 on its
  synthesized and final netlists. At the current commit make finds that
  slice current: the one changed input of its stages,
  `flow/clock_leaves.tcl`, is listed by its clock stage but not read, and
  that stage run again wrote an identical database (run
  `eighteenth_pass`).
* Last finished top: run `seventeenth_pass`, on the RTL of commit 21469b0
  (with the DR-46 mend) and the flow of commit a01fae5. Its whole sign-off
  run gave SIGNOFF OPEN, 28 checks passing (gate-level simulation 24 of 24
  on the case files before commit e0df19a) and drc open only on its M4.W.3
  `tool:` row; setup +15.2 ps, hold +6.1 ps, 174.9 mW. Its own checks fail
  flat timing (setup -7.7 ps at SS from `s_axi_wvalid` to the enable of
  the clock gate `u_axi.u_rdata_gate`), the repair stage's margin (+4.9 ps
  against 15 ps, requirement 10) and the port-clock check at SS
  (`u_slice2` 33.3 ps before the top registers' mean against 30 ps); layout,
  scan shift and the bank-pad check pass.
* Last top whose own checks and sign-off both passed but for the M4.W.3
  `tool:` row: run `eighth_pass` (commit db67ba7). Its RTL predates commit
  21469b0 and has the CBUF swap fault of DR-46.
* DR-51 is mended (commit 2d131eb): a clock gate is no register of a clock
  leaf, so the leaf split no longer moves a gate, and the top's worst path,
  from `s_axi_wvalid` to the read-data gate's enable, is repaired at
  global route (+13.5 ps before and +48.4 ps after the stage's repair,
  against +17.5 ps left unrepaired with the split). `tests/clock_leaves.sh`
  holds two gates on one buffer and fails on the earlier split.
* Top of run `eighteenth_pass` (`runs/eighteenth_pass.rst`), built by make
  from an empty build folder at commit 2d131eb: placement +128.0 ps
  (margin 125), clock stage +38.9 ps (30), global route +48.4 ps (15),
  detailed route clean at +12.8 ps on the slice's clock-stage views and
  +53.7 ps extracted on its final views. Its repair stage, after three
  restarts of its detailed route on pins without access point (DRT-1231),
  ended clean at +29.0 ps setup against its 15 ps margin (requirement 10)
  and -49.1 ps hold at FF, which the ECO rounds mend. Its ECO rounds, GDS,
  sign-off run and own checks have not run.
* Flat timing is still at risk on the gate path. Run by hand on the
  repair stage's database of run `eighteenth_pass` with the final slice,
  it reads +0.4 ps at SS there (+38.8 ps on the route stage's database):
  the repair stage's balance of the slices' clock pins moves the flat mean
  of both levels' registers 13.1 ps later, and the top's flow counts the
  port's budget from its own registers' mean, so it does not see the
  loss. This cause is not mended.
* The `arith` case covers a lane round that carries a shifted 2^16 - 1 to
  2^16, which must saturate to 0x7fff (commit e0df19a). Bench, coverage and
  mutants pass on the current case files at both levels (`make ci`). The
  top's gate-level simulation has not been run on them.
* DR-49 is mended in `flow/scan_order.tcl` (commit 1e0e664), with its own
  check in the stage and `tests/scan_order.sh`.
* The top's DRC finds M4.W.3 on bank M4 supply pins inside the slices,
  where the slice grid's V4 landing pads stand. `signoff` draws the
  banks' LEF pins in the slice's own run but not inside the slice's GDS
  at the top. This is a `tool:` row in `signoff/pending`, and
  `scripts/check_bank_pads.py` (`make check-bank-pads`) stands in. It was
  not tried again in this run, which did not reach the top's GDS.
* Closed: specification, reference model, RTL of both levels, the
  self-checking testbench (12 sign-off runs, passing, with mutation and
  coverage checks, both in CI), constraints by level and mode, the
  four-state reset check. The RTL is frozen at commit 21469b0 (below).
* Slice own checks (`seventeenth_pass`): layout, scan shift and stage
  margins (requirement 10) pass. Requirement 9 is missed: 72.2% of the
  slice's nets within 10% on capacitance against 90% (`runs/rc_fit.rst`).
  The input-port registers spread 82.6 ps at SS and 64.9 ps at FF, 74 and
  73 of 1,005 outside the 30 ps allowance.
* `make handoff` and the release run have not been run, since the top's
  own checks do not all pass.
* Every check that a whole run did not pass stands in `signoff/pending`
  with its figure.

The figures in this section come from the records of runs
`seventeenth_pass` and `eighteenth_pass` and, for `eighth_pass`, from its
own record, as committed with each.

### RTL freeze

The RTL is frozen at commit 21469b0, the last commit that changed `rtl/`.
That commit changed the top's reset of the configuration path alone
(design review, DR-46): a CBUF swap accepted between the start of a short
core reset and the fall of the AXI4-Lite readies took effect after the
reset. The slice's RTL is unchanged since commit 6690002. Coverage (100% of lines and branches at the slice, 100% of lines and 99.7%
of branches at the top) and mutation runs are part of `make ci`. From here
an RTL change needs a reason from a report, a review or a failing test. The
top's reduction paths missed setup by 95.4 ps after routing in run
`third_pass`, with no post-route repair. Repaired after routing and mended
by ECO rounds, the top meets setup by 8.0 ps in the clean build of run
`seventh_pass`, so no RTL change is made.

## Targets and results

The following table compares each target with its measured figure. A figure
names the run that made it; runs are recorded in `runs/`. The layout
figures of both levels come from the last finished layouts, those of run
`seventeenth_pass`, on the RTL of commit 21469b0: the slice's layout is of
the flow of commit 6f9bac2, which builds the same slice as the current
commit, and the top's of commit a01fae5. The unfinished top of run
`eighteenth_pass` is in the status above.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C | slice, sign-off: +46.7 ps setup; top, sign-off: +15.2 ps; flat timing: -7.7 ps at one clock-gate enable (`seventeenth_pass`, a listed miss) | `seventeenth_pass` |
| hold at FF | met | slice, sign-off: +8.6 ps; top, sign-off: +6.1 ps, met in both modes at every corner; flat timing: +6.1 ps at FF, +7.7 ps out of the slices | `seventeenth_pass` |
| sustained throughput | 8 complex MACs a cycle (`bench_cmac_per_cycle` >= 8.0) | 8.000, every stored result word checked | testbench `workload` run |
| operand latency | a row or column read at the lanes 5 cycles after the bundle enters | 5 from the accepting edge; scalar result in the queue at n+14 | testbench `latency` run |
| cells in each slice | 25,000 (at most 50,000 synthesized, locked) | 32,790 synthesized, 34,872 routed without taps and fill, 1,560 of them hold buffers | `fifteenth_pass` |
| cells at the top | 13,000 (at most 26,000, locked) | 18,278 synthesized, 26,031 routed without taps and fill, 2,767 of them hold buffers | `seventeenth_pass` |
| SRAMs | 18 | 18 (16 fakeram_256x64, 2 fakeram7_256x256) | `second_pass` |
| multipliers a lane | 2 to 4, 4 planned | 3 (nearest to the planned cell count) | first synthesis |
| scan chains | 16 a slice, 12 at the top, none over 350 flops | slice 16 of 219, top 12 of 293 to 300; all 76 chains of the top and its slices shifted through at gate level | `eighth_pass` |
| outline | 5:1, slices at 52% | 623.916 x 124.740 um (5.002:1); slice 117.504 x 124.740 um at 51.5% routed | `third_pass` |
| channels between slices | at most 12 um | 9.99 um | `fifth_pass` |
| SLVT share | at most 35% of cells | slice 10.3%, top 7.9% routed | `seventeenth_pass` |
| testbench | 12 runs, mutants 85% all and 70% control | 12 sign-off runs passed, with the swap sweeps of DR-46 inside `reset_core` and `reset_cfg` (14 runs in `tb/run_bench.sh`); on the case files of commit e0df19a, bench, coverage and mutants pass at both levels, mutants 96.7% and 85.0% at the slice, 96.7% and 100% at the top | `make ci` on commit e0df19a |
| coverage | 90% of lines and branches | slice 100% of lines and branches (`second_pass`); top 100% of lines and 99.7% of branches (`seventh_pass`) | `second_pass`, `seventh_pass` |
| reset | no control output unknown after reset | passed for six release orders, fails as it must on an unknown reset | `scripts/reset_xcheck.sh` |
| IR drop | 1.6% top, 0.4% slice per rail | top 1.16% VDD, 1.39% VSS at 174.9 mW, fed at its bump pads; slice 0.25% VDD, 0.25% VSS at 34.3 mW, fed at the top's via-stack landings | `seventeenth_pass` |
| DRC, LVS, antennas | clean | slice clean (DRC, LVS, no antenna rules in the kit); top: LVS clean, no router violation, DRC in 164 windows only M4.W.3 (1,192, all on bank pins inside the slices, a `tool:` row, `check_bank_pads` PASS) | `seventeenth_pass` |
| layer RC fit (requirement 9) | within 10% on 90% of nets, WNS within 20 ps | missed: 72.2% of the slice's nets within 10%, WNS 17.1 ps apart (`fifteenth_pass`); a third fit of another method reached 66.6% | `fifteenth_pass`, `runs/rc_fit.rst` |
| stage margins (requirement 10) | each stage closes to its margin, and sign-off WNS is no worse than each stage's WNS minus its margin | slice: placement +175.6 (170), clock stage +90.4 (85), global route +35.9 (15), repair +43.4 (10) ps close, sign-off +46.7 ps holds every floor. Top: placement +128.0 (125), clock stage +38.1 (30) and global route +17.5 (15) close; repair +4.9 ps misses its 15 ps margin; sign-off +15.2 ps holds every floor | `seventeenth_pass` |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 checks pass, figures recorded; top: SIGNOFF OPEN, 28 checks pass, only drc open (a `tool:` row), figures recorded; both from an empty build folder | `seventeenth_pass` |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface specification, constraints, design review, integration notes, flow library |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench, own SRAM and clock-gate simulation models, four-state reset bench |
| `tests/` | generated test cases (`tests/cases/`) and the floorplan check's bad case |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library: technology set-up, synthesis, floorplan, placement, per-level files |
| `scripts/` | the project's own checks (floorplan and scan targets, four-state reset, scan shift, utilization, channels, SLVT, hold buffers, port clocks, flat timing, supply feed points) and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs a level off. The flow uses OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest, and reads the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`) at build time. `build/` holds every built file
and is not committed.

## Commands

| Command | Effect |
|---|---|
| `make ci` | the landing checks (the test command of CI, about 20 minutes on 15 cores): model tests, four-state reset check, `signoff` lock, design, bench, coverage and mutants at both levels, the slice through placement with its early sign-off and floorplan check, and the top's early sign-off |
| `bash tb/run_bench.sh` | builds the testbench in Verilator and plays all fourteen runs (the twelve of sign-off, and the swap sweeps `reset_swap` and `reset_cfg_swap` alone) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `make signoff` | both levels from a clean checkout to GDS and views, each level's whole `signoff` run and its own checks (hours) |
| `make finish LEVEL=mvu_slice` | one level through a stage (`synth`, `floorplan`, `global_place`, `place`, `clock`, `route`, `repair`, `eco`, `finish`); `eco` runs the post-route ECO rounds (one round, `eco`, at the slice, to `eco4` and the flavour swap `vt_eco` at the top); `make views` writes a finished level's LEF and Liberty, one corner a session |
| `make own-checks LEVEL=mvu_slice` | the project's own checks of a finished level (layout, port clocks, scan shift and stage margins, at the slice the layer RC, at the top flat timing and the bank-pad check) |
| `make handoff RUN=name` | the hand-off views of both finished levels (GDS, abstract, Liberty and SPEF at SS and FF, netlist, mode SDCs) in `build/handoff/` with a manifest of run and commit |
| `make hold-classes LEVEL=mvu_slice STAGE=final` | hold buffers by the class of endpoint they serve |
| `make power-sources LEVEL=mvu_slice` | the feed points for sign-off's IR drop |
| `make fit-rc LEVEL=mvu_slice` | fits the layer RC to the route stage's extraction on half of its nets (`flow/layer_rc.tcl`); `scripts/fit_rc.py --judge` gives the check's share on the other half |
| `make flat-timing` | flat timing of both finished levels in `sta`, SS and FF, both modes |
| `make test-checks` | the own checks' self-tests, each failing on its bad case |
| `signoff run signoff/mvu_slice.toml` | the whole sign-off run of a level |
| `make timing image LEVEL=mvu_slice STAGE=place` | timing reports and the layout picture of a stage |
| `scripts/reset_xcheck.sh` | the four-state reset simulation |
