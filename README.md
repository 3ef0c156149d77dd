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

![Top level after its clock tree](runs/top_clock.png)

The top level after its clock tree (623.9 x 124.7 um): the four slices
(orange, as abstracts) in mirrored pairs with 10 um channels, and the top's
own area in the middle with the two constant-memory macros on its central
spine. The routed slice is in `runs/slice_final.png`.

## Status

The design is **not signed off**. The figures below come from commit 6690002
and the runs it names (`runs/runs.rst`); the last RTL change (the swap request
held in reset, commit 6690002) came after the slice's whole sign-off run.

* Closed: specification, reference model, RTL of both levels, the
  self-checking testbench (12 runs with the directed cases of both plan
  reviews, passing, with mutation and coverage checks), constraints by level
  and mode, the four-state reset check, and coverage in CI.
* Closed as well: the slice from a clean build to GDS and views, and a whole
  `signoff` run on it (run `full_pass`). Placement, macros, grid, antenna,
  structure, crossings, equivalence, comparison with the RTL, parasitics,
  corners, power, IR drop (0.26%), constraints and exceptions pass on the
  routed slice, as do
  the project's own checks of utilization, SLVT share, hold buffers, port
  clocks and the scan shift through its 16 chains.
* Open at the slice: detailed routing did not converge (about 190 violations
  after 17 iterations), so the first pass capped it and left 1,802 router
  violations, which fail routing, DRC and LVS; no post-route repair ran, so
  setup misses by 10.5 ps and hold by 71.3 ps; 321 slew misses. Gate-level
  simulation in that run found a reset fault in the top's RTL, which is
  fixed; `signoff --only gatesim` passes on the fixed RTL. The floorplan must give the inner pin wall
  and the bank channel more room.
* Open at the top: its clock tree is badly balanced (the builder's delay
  buffers leave -431.5 ps hold), its global route ended with overflow on M6,
  so it has no routed database, GDS, whole sign-off run, IR drop or flat
  timing yet.
* Requirement 9 is missed on the slice: the layer RC fit brings 77.6% of
  nets within 10% on capacitance against 90% (WNS within 5.1 ps). The fit is
  in `flow/layer_rc.tcl` but not yet used by the platform set-up.
  Requirement 10 is not judged: the drift is measured, the margins are not
  set in the flow.
* The route stage's reported slack of this run carried no parasitics
  (extraction alone does not reach the timer in this OpenROAD build); the
  route, repair and view stages now read the SPEF back, and the slice views
  must be written again.
* Not done: RTL freeze, because the top has not been through routing.
* Every check that a whole run did not pass stands in `signoff/pending`
  with its figure.

## Targets and results

The following table compares each target with its measured figure. A figure
names the run that made it; runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C | slice routed, sign-off: -10.5 ps setup (4 endpoints), no post-route repair; top: -7.8 ps after its tree | `full_pass` |
| hold at FF | met | slice routed: -71.3 ps (24 endpoints); top after its tree: -431.5 ps | `full_pass` |
| sustained throughput | 8 complex MACs a cycle (`bench_cmac_per_cycle` >= 8.0) | 8.000, every stored result word checked | testbench `workload` run |
| operand latency | a row or column read at the lanes 5 cycles after the bundle enters | 5 from the accepting edge; scalar result in the queue at n+14 | testbench `latency` run |
| cells in each slice | 25,000 (at most 50,000 synthesized, locked) | 32,794 synthesized, 36,043 routed without taps and fill | `full_pass` |
| cells at the top | 13,000 (at most 26,000, locked) | 18,394 synthesized | `full_pass` |
| SRAMs | 18 | 18 (16 fakeram_256x64, 2 fakeram7_256x256) | `full_pass` |
| multipliers a lane | 2 to 4, 4 planned | 3 (nearest to the planned cell count) | first synthesis |
| scan chains | 16 a slice, 12 at the top, none over 350 flops | 16 of 219, shifted through at gate level; top 12 of 295 to 306 (placed) | `full_pass` |
| outline | 5:1, slices at 52% | 623.916 x 124.740 um (5.002:1); slice 117.504 x 124.740 um at 50.9% routed | `full_pass` |
| channels between slices | at most 12 um | 9.99 um | `full_pass` |
| SLVT share | at most 35% of cells | slice 9.7% routed | `full_pass` |
| testbench | 12 runs, mutants 85% all and 70% control | 12 passed; mutants passed at both levels | `signoff --only bench,mutants` |
| coverage | 90% of lines and branches | top 100% of lines, 99.7% of branches; slice passed | `signoff --only coverage` |
| reset | no control output unknown after reset | passed for six release orders, fails as it must on an unknown reset | `scripts/reset_xcheck.sh` |
| IR drop | 1.6% top, 0.4% slice per rail | slice 0.26% (1.83 mV) at 34.1 mW, fed at the top's via-stack landings; top not measured | `full_pass` |
| DRC, LVS, antennas | clean | slice: antennas clean, 42 DRC misses in 36 windows and 154 LVS shorts from the capped route; top not run | `full_pass` |
| layer RC fit (requirement 9) | within 10% on 90% of nets, WNS within 20 ps | missed: 77.6% of nets within 10% (fitted, 70.8% with the kit's values); WNS within 5.1 ps | `full_pass` |
| stage margins (requirement 10) | sign-off WNS no worse than each stage's WNS minus its margin | drift measured (+154.8 ps from placement to -3.5 ps from route); margins not yet set in the flow | `full_pass` |
| sign-off | SIGNOFF PASS at both levels | slice: whole run, open items listed; top: not run whole | `full_pass` |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface specification, constraints, design review, integration notes |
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
| `bash tb/run_bench.sh` | builds the testbench in Verilator and plays all twelve runs |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `make finish LEVEL=mvu_slice` | one level through a stage (`synth`, `floorplan`, `global_place`, `place`, `clock`, `route`, `repair`, `finish`); `make views` writes a finished level's LEF and Liberty, one corner a session |
| `make check-layout check-port-clocks scan-shift power-sources LEVEL=mvu_slice` | the project's own checks of a finished level, and the feed points for sign-off's IR drop |
| `make flat-timing` | flat timing of both finished levels in `sta`, SS and FF, both modes |
| `make test-checks` | the own checks' self-tests, each failing on its bad case |
| `signoff run signoff/mvu_slice.toml` | the whole sign-off run of a level |
| `make timing image LEVEL=mvu_slice STAGE=place` | timing reports and the layout picture of a stage |
| `scripts/reset_xcheck.sh` | the four-state reset simulation |
