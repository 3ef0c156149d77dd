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

![Routed top level](runs/top_final.png)

The routed top level (623.9 x 124.7 um): the four slices (orange, as
abstracts) in mirrored pairs with 10 um channels, and the top's own area in
the middle with the two constant-memory macros on its central spine. The
routed slice is in `runs/slice_final.png`.

## Status

The design is **not signed off**: the slice passes sign-off, the top does
not. The slice's figures come from run `sixth_pass` (`runs/sixth_pass.rst`),
the first build of the slice from an empty build folder by the Makefile
alone, on the flow of commit 3a33d28 (later commits change only the top's
files and the documents). The top's figures still come from run
`fifth_pass` (`runs/fifth_pass.rst`), whose top took further ECO rounds on
its database of run `fourth_pass`, on the flow of commit bd1e591 with the
shift-mode SDC of commit e8a6793. Figures marked `fourth_pass`,
`third_pass` or `second_pass` come from those runs.

* Closed: specification, reference model, RTL of both levels, the
  self-checking testbench (12 runs, passing, with mutation and coverage
  checks, both in CI), constraints by level and mode, the four-state reset
  check. The RTL is frozen at commit 6690002 (below).
* The slice is signed off from a clean build: its whole sign-off run on
  the database of its third ECO round is SIGNOFF PASS with 28 checks,
  setup +25.4 ps and hold +9.6 ps at FF among them, and `runs/signoff.csv`
  now holds its figures.
* The top is routed, repaired after routing, mended by three ECO rounds
  and streamed to GDS. Its whole sign-off run is SIGNOFF OPEN with 25
  checks passing: setup (+18.2 ps) and hold (+5.3 ps) in both modes at
  every corner, clock slew, LVS, IR drop (below), equivalence, gate-level
  simulation and the levels check (the slice passes) among them. Open:
  port-register skew (108.2 ps at SS against 62.5 ps), 12 slew misses up
  to 355 ps (271 before), 2 M2 spacing violations at the edge of slice 2,
  DRC (only M4.W.3, below) and the record.
* The top's DRC finds only M4.W.3, 1,700 markers in its sampled windows,
  each on a bank's M4 supply pin inside a slice, where the slice grid's V4
  landing pads stand. `signoff` draws the banks' LEF pins in the slice's
  own run but not inside the slice's GDS at the top; this is a `tool:` row
  in `signoff/pending` (tried again with signoff 1.6d), and
  `scripts/check_bank_pads.py` (`make check-bank-pads`) stands in: it
  finds all 1,700 markers on bank pins.
* Flat timing across the hierarchy finds a setup miss the top's sign-off
  does not show: -185.7 ps into slice 0 on the transpose path
  (`fifth_pass`), from slews of up to 1.81 ns at the slices' inputs. The
  slices' timing views now carry the cell library's slew limit (320 ps),
  which the flow and sign-off apply at the slices' pins. The top's clean
  build on them reached its detailed route (0 violations, setup -3.8 ps
  before repair) and was stopped there (`runs/sixth_pass.rst`, section 3).
* The top's clock stage now delays every branch that the tree builder
  hangs on the clock port, and the slices' clock chains start on the
  port's own net. In the clean build the own port-register check passes
  at the clock stage (spread 52.0 ps) and reads 65.2 ps after routing,
  before the post-route repair that speeds late port registers, against
  135 ps on the final top of `fifth_pass`. Sign-off has not judged this
  yet.
* Requirement 9 is missed: 70.8% of the slice's nets within 10% on
  capacitance against 90%; the estimated WNS is within 20 ps of the
  extracted one (6.8 ps). Requirement 10 passes on the slice's clean
  build; the top has stage margins now, not yet judged on a finished top.
* The repair stages' detailed route stops on unreachable pins (DRT-1231)
  and routes again in the same session from a worse start: three stops in
  the slice's post-route repair left 1,428 violations, which the next ECO
  round cleared (`runs/sixth_pass.rst`, section 2.2). This is open.
* Not done: a single clean build of the top and its sign-off; the last
  slew misses and the 2 spacing violations of `fifth_pass`; layer RC refit;
  the own port-register check at the slice (93.7 ps spread at SS, 30 ps
  allowed).
* Every check that a whole run did not pass stands in `signoff/pending`
  with its figure.

### RTL freeze

The RTL is frozen at commit 6690002, the last commit that changed `rtl/`.
Coverage (100% of lines and branches at the slice, passing at the top) and
mutation runs are part of `make ci`. From here an RTL change needs a reason
from a report, a review or a failing test. The top's reduction paths missed
setup by 95.4 ps after routing in run `third_pass`, with no post-route
repair; repaired after routing and mended by ECO rounds in run
`fifth_pass`, the top meets setup by 18.2 ps, so no RTL change is made.

## Targets and results

The following table compares each target with its measured figure. A figure
names the run that made it; runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C | slice, sign-off: +25.4 ps setup (`sixth_pass`); top, sign-off: +18.2 ps; flat timing: -185.7 ps into slice 0 (transpose path, slews at the slices' inputs) (`fifth_pass`) | `sixth_pass`, `fifth_pass` |
| hold at FF | met | slice, sign-off: +9.6 ps (`sixth_pass`); top, sign-off: +5.3 ps, met in both modes at every corner; flat timing: -3.6 ps at FF out of the slices (18 endpoints) | `fifth_pass` |
| sustained throughput | 8 complex MACs a cycle (`bench_cmac_per_cycle` >= 8.0) | 8.000, every stored result word checked | testbench `workload` run |
| operand latency | a row or column read at the lanes 5 cycles after the bundle enters | 5 from the accepting edge; scalar result in the queue at n+14 | testbench `latency` run |
| cells in each slice | 25,000 (at most 50,000 synthesized, locked) | 32,790 synthesized, 37,671 routed without taps and fill | `sixth_pass` |
| cells at the top | 13,000 (at most 26,000, locked) | 18,282 synthesized, 27,580 routed without taps and fill | `fifth_pass` |
| SRAMs | 18 | 18 (16 fakeram_256x64, 2 fakeram7_256x256) | `second_pass` |
| multipliers a lane | 2 to 4, 4 planned | 3 (nearest to the planned cell count) | first synthesis |
| scan chains | 16 a slice, 12 at the top, none over 350 flops | slice 16 of 219, top 12 of 293 to 300; all 76 chains of the top and its slices shifted through at gate level | `fifth_pass` |
| outline | 5:1, slices at 52% | 623.916 x 124.740 um (5.002:1); slice 117.504 x 124.740 um at 51.5% routed | `third_pass` |
| channels between slices | at most 12 um | 9.99 um | `fifth_pass` |
| SLVT share | at most 35% of cells | slice 9.4% (`sixth_pass`), top 7.3% routed (`fifth_pass`) | `sixth_pass`, `fifth_pass` |
| testbench | 12 runs, mutants 85% all and 70% control | 12 passed; mutants 96.7% and 85.0% at the slice, passed at the top | `second_pass` |
| coverage | 90% of lines and branches | slice 100% of lines and branches; top passed | `second_pass` |
| reset | no control output unknown after reset | passed for six release orders, fails as it must on an unknown reset | `scripts/reset_xcheck.sh` |
| IR drop | 1.6% top, 0.4% slice per rail | top 1.16% (VDD) and 1.39% (VSS) at 175 mW, fed at its bump pads; slice 0.25% at 34.2 mW, fed at the top's via-stack landings (`sixth_pass`) | `fifth_pass`, `sixth_pass` |
| DRC, LVS, antennas | clean | slice clean (DRC in 36 windows, LVS, no antenna rules in the kit); top: LVS clean, 2 M2 spacing violations at the edge of slice 2, DRC in 164 windows only M4.W.3 (1,700, all on bank pins inside the slices, a `tool:` row) | `fifth_pass` |
| layer RC fit (requirement 9) | within 10% on 90% of nets, WNS within 20 ps | missed: 70.8% of the slice's nets within 10%; WNS 6.8 ps apart on the final slice | `sixth_pass` |
| stage margins (requirement 10) | sign-off WNS no worse than each stage's WNS minus its margin | slice passes (placement 170, clock tree 85, global route 15, repair 10 ps; sign-off +25.4 ps, the clock stage binds at +1.0 ps); top margins set (100, 30, 15, 10 ps), not yet judged on a finished top | `sixth_pass` |
| sign-off | SIGNOFF PASS at both levels | slice, clean build: SIGNOFF PASS, 28 checks, recorded (`sixth_pass`); top: SIGNOFF OPEN, 25 checks pass, open items on the pending list (`fifth_pass`) | `sixth_pass`, `fifth_pass` |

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
| `make signoff` | both levels from a clean checkout to GDS and views, each level's whole `signoff` run and its own checks (hours) |
| `make finish LEVEL=mvu_slice` | one level through a stage (`synth`, `floorplan`, `global_place`, `place`, `clock`, `route`, `repair`, `eco`, `finish`); `eco` runs the post-route ECO rounds (to `eco3` at both levels); `make views` writes a finished level's LEF and Liberty, one corner a session |
| `make own-checks LEVEL=mvu_slice` | the project's own checks of a finished level (layout, port clocks, scan shift, and at the slice the layer RC and stage margins, at the top flat timing) |
| `make power-sources LEVEL=mvu_slice` | the feed points for sign-off's IR drop |
| `make fit-rc LEVEL=mvu_slice` | fits the layer RC to the route stage's extraction on half of its nets (`flow/layer_rc.tcl`); `scripts/fit_rc.py --judge` gives the check's share on the other half |
| `make flat-timing` | flat timing of both finished levels in `sta`, SS and FF, both modes |
| `make test-checks` | the own checks' self-tests, each failing on its bad case |
| `signoff run signoff/mvu_slice.toml` | the whole sign-off run of a level |
| `make timing image LEVEL=mvu_slice STAGE=place` | timing reports and the layout picture of a stage |
| `scripts/reset_xcheck.sh` | the four-state reset simulation |
