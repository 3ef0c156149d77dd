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

The design is **not signed off**. The figures below come from run
`second_pass` (`runs/second_pass.rst`), built from a clean build folder with
the flow of commits a27f48b to b943b5b, whose stage scripts were fixed
between the stages of that run, as its record says. The top's DRC and LVS
figures come from its GDS streamed again with the fix of commit 632de6b.

* Closed: specification, reference model, RTL of both levels, the
  self-checking testbench (12 runs with the directed cases of both plan
  reviews, passing, with mutation and coverage checks), constraints by level
  and mode, the four-state reset check, and coverage in CI.
* The slice is routed without a violation and repaired after routing. Its
  whole sign-off run passes every check but four open ones: hold at FF (-8.0 ps, three
  scan shift endpoints), clock slew at TT (14 pins up to 186 ps on one
  gated leaf), slew and port buffers (106 slew misses, 202 ports without a
  buffer, since port buffers are not yet placed), and the run record.
  Routing, DRC, LVS, IR drop (0.26%), power, equivalence, crossings,
  gate-level simulation and setup (+24.3 ps) pass. Its own checks of
  utilization, SLVT share, hold buffers, scan shift and stage margins pass;
  the port-register check fails on one input register 50.8 ps from the mean.
* The top is routed to GDS for the first time, with the slices' GDS merged
  in, and has had a whole sign-off run. Antenna, placement, grid,
  crossings, parasitics, equivalence, corners, gate-level simulation,
  comparison with the RTL and power pass. The whole run judged a GDS that
  placed the mirrored slices wrongly; streamed again with the slice's LEF,
  LVS finds 51 shorts from the capped route and DRC misses chiefly in the
  grid's V6 arrays over the slices.
  Its global route leaves overflow on M6 over the inner slices, and its
  detailed route, capped after 13 iterations, leaves 426 violations. Setup
  misses by 155.6 ps on the top's reduction paths after routing, hold by
  117.2 ps at FF from the slices, IR drop is 1.91% against 1.6%, and no
  post-route repair ran there.
* Requirement 9 is missed: the layer RC fit, now used by the flow, brings
  70.7% of the slice's nets within 10% on capacitance against 90% (WNS within
  5.8 ps passes). Requirement 10 passes on the slice's run, whose stages now
  repair to their margins, but that run is not yet a signed-off one.
* Not done: RTL freeze, because the top's routed timing may still call for
  RTL changes on its reduction paths; port buffers at placement; a routable
  top (M6 over the inner slices).
* Every check that a whole run did not pass stands in `signoff/pending`
  with its figure.

## Targets and results

The following table compares each target with its measured figure. A figure
names the run that made it; runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C | slice, sign-off: +24.3 ps setup; top routed, flow: -155.6 ps (reduction paths), the same at sign-off and in flat timing (84 endpoints) | `second_pass` |
| hold at FF | met | slice, sign-off: -8.0 ps (3 endpoints); top routed, flow: -90.7 ps, -117.2 ps at sign-off, from slice outputs into the top | `second_pass` |
| sustained throughput | 8 complex MACs a cycle (`bench_cmac_per_cycle` >= 8.0) | 8.000, every stored result word checked | testbench `workload` run |
| operand latency | a row or column read at the lanes 5 cycles after the bundle enters | 5 from the accepting edge; scalar result in the queue at n+14 | testbench `latency` run |
| cells in each slice | 25,000 (at most 50,000 synthesized, locked) | 32,790 synthesized, 36,041 routed without taps and fill | `second_pass` |
| cells at the top | 13,000 (at most 26,000, locked) | 18,288 synthesized, 24,810 routed without taps and fill | `second_pass` |
| SRAMs | 18 | 18 (16 fakeram_256x64, 2 fakeram7_256x256) | `second_pass` |
| multipliers a lane | 2 to 4, 4 planned | 3 (nearest to the planned cell count) | first synthesis |
| scan chains | 16 a slice, 12 at the top, none over 350 flops | slice 16 of 219, shifted through at gate level; top 12 of 293 to 300, and all 76 chains of the top and its slices shifted through at gate level | `second_pass` |
| outline | 5:1, slices at 52% | 623.916 x 124.740 um (5.002:1); slice 117.504 x 124.740 um at 50.6% routed | `second_pass` |
| channels between slices | at most 12 um | 9.99 um | `second_pass` |
| SLVT share | at most 35% of cells | slice 9.7%, top 8.0% routed | `second_pass` |
| testbench | 12 runs, mutants 85% all and 70% control | 12 passed; mutants 96.7% and 85.0% at the slice, passed at the top | `second_pass` |
| coverage | 90% of lines and branches | slice 100% of lines and branches; top passed | `second_pass` |
| reset | no control output unknown after reset | passed for six release orders, fails as it must on an unknown reset | `scripts/reset_xcheck.sh` |
| IR drop | 1.6% top, 0.4% slice per rail | slice 0.26% (1.83 mV) at 34.0 mW, fed at the top's via-stack landings; top 1.80% (VDD) and 1.91% (VSS), fed at its bump pads, missed | `second_pass` |
| DRC, LVS, antennas | clean | slice clean (0 DRC markers judged in 36 windows, LVS clean, no antenna rules in the kit); top, GDS streamed again with the slice LEF: 51 LVS shorts from the capped route; DRC 21,630 V6 spacing misses in the grid over the slices, 2,918 M4.W.3 and 32 from routing | `second_pass` |
| layer RC fit (requirement 9) | within 10% on 90% of nets, WNS within 20 ps | missed: 70.7% of the slice's nets within 10%; WNS within 5.8 ps | `second_pass` |
| stage margins (requirement 10) | sign-off WNS no worse than each stage's WNS minus its margin | slice passes (placement 170, clock tree 85, global route 15, repair 10 ps; sign-off +24.3 ps); top margins not set | `second_pass` |
| sign-off | SIGNOFF PASS at both levels | slice: whole run, four checks open; top: whole run, open items listed (slack, clocks, electrical, routing, structure, IR drop, DRC, LVS) | `second_pass` |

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
| `make finish LEVEL=mvu_slice` | one level through a stage (`synth`, `floorplan`, `global_place`, `place`, `clock`, `route`, `repair`, `finish`); `make views` writes a finished level's LEF and Liberty, one corner a session |
| `make own-checks LEVEL=mvu_slice` | the project's own checks of a finished level (layout, port clocks, scan shift, and at the slice the layer RC and stage margins, at the top flat timing) |
| `make power-sources LEVEL=mvu_slice` | the feed points for sign-off's IR drop |
| `make fit-rc LEVEL=mvu_slice` | fits the layer RC to the routed level's extraction (`flow/layer_rc.tcl`) |
| `make flat-timing` | flat timing of both finished levels in `sta`, SS and FF, both modes |
| `make test-checks` | the own checks' self-tests, each failing on its bad case |
| `signoff run signoff/mvu_slice.toml` | the whole sign-off run of a level |
| `make timing image LEVEL=mvu_slice STAGE=place` | timing reports and the layout picture of a stage |
| `scripts/reset_xcheck.sh` | the four-state reset simulation |
