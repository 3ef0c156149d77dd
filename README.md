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

![Placed top level](runs/top_place.png)

The placed top level (624.3 x 124.7 um): the four slices (orange, as
abstracts) in mirrored pairs with 10 um channels, and the top's own area in
the middle with the two constant-memory macros on its central spine. The
placed slice is in `runs/slice_place.png`.

## Status

The design is **not signed off**. The state at commit 51f940e, from which every figure below comes:

* Closed: specification, reference model, RTL of both levels, the
  self-checking testbench (12 runs, passing, with mutation and coverage
  checks), constraints by level and mode, the flow through placement of the
  slice with its floorplan check, and the four-state reset check.
* Closed as well: both levels placed from a clean checkout at 1.25 ns on the
  designed 5:1 floorplan (run `clean_placement`).
* Open: the clock tree and routing of both levels (the slice reached global
  route with no overflow, and its detailed route stopped at the bank pins,
  which sit 0.036 um off the M4 track grid: run `slice_route`), GDS and
  hand-off views, the whole `signoff` run of each level, IR drop, DRC and LVS,
  flat timing, the scan shift simulation, the layer RC fit (requirement 9) and
  the stage margins (requirement 10). Every check that a whole run could not
  pass now stands in `signoff/pending` with its reason.
* Known weaknesses: `s_axi_wready` is decoded combinationally in six cell
  levels, which leaves the top's worst placed path at that port; `scan_en` is
  buffered as a chain by placement repair and must become a tree before the
  clock tree; mutants that survive change only idle loads, a held-open clock
  gate, a repeated bank access or the completion of an access that a core
  reset drops, which the interface specification allows.

## Targets and results

The following table compares each target with its measured figure. A figure
names the run that made it; runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C | placed, ideal clocks: slice +164.3 ps, top +107.5 ps setup slack in func | `clean_placement` |
| hold at FF | met | not repaired yet: slice -11.8 ps, top -9.6 ps before the clock tree | `clean_placement` |
| sustained throughput | 8 complex MACs a cycle (`bench_cmac_per_cycle` >= 8.0) | 8.000 (1,024 MACs in 1,024 cycles) | testbench `workload` run |
| cells in each slice | 25,000 (at most 50,000 synthesized, locked) | 32,794 synthesized, 31,327 placed | `clean_placement` |
| cells at the top | 13,000 (at most 26,000, locked) | 18,442 synthesized, 21,122 placed | `clean_placement` |
| SRAMs | 18 | 18 (16 fakeram_256x64, 2 fakeram7_256x256) | `clean_placement` |
| multipliers a lane | 2 to 4, 4 planned | 3 (nearest to the planned cell count) | first synthesis |
| scan chains | 16 a slice, 12 at the top, none over 350 flops | 16 of 219; 12 of 295 to 306 | `clean_placement` |
| outline | 5:1, slices at 52% | 624.348 x 124.740 um (5.005:1), slices 117.504 x 124.740 um at 48.3% placed | `clean_placement` |
| channels between slices | at most 12 um | 9.99 um | `clean_placement` |
| SLVT share | at most 35% of cells | slice 10.9%, top 8.8% (placed) | `clean_placement` |
| testbench | 12 runs, mutants 85% all and 70% control | 12 passed; top 90% and 95%, slice passing | `signoff --only bench,mutants` |
| coverage | 90% of lines and branches | top 100% of lines, 99.7% of branches; slice passed | `signoff --only coverage` |
| reset | no control output unknown after reset | passed for three release orders, fails as it must on an unknown reset | `scripts/reset_xcheck.sh` |
| IR drop | 1.6% top, 0.4% slice per rail | not measured | none |
| DRC, LVS, antennas | clean | not run | none |
| layer RC fit (requirement 9) | within 10% on 90% of nets, WNS within 20 ps | not done | none |
| stage margins (requirement 10) | sign-off WNS no worse than each stage's WNS minus its margin | not done | none |
| sign-off | SIGNOFF PASS at both levels | not run whole; CI runs lock, design, bench and mutants, and the early checks | none |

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
| `scripts/` | the project's own checks (floorplan and scan targets, four-state reset) and the layout picture |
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
| `make ci` | the landing checks (the test command of CI, about 18 minutes on 15 cores): model tests, four-state reset check, `signoff` lock, design, bench and mutants at both levels, the slice through placement with its early sign-off and floorplan check, and the top's early sign-off |
| `bash tb/run_bench.sh` | builds the testbench in Verilator and plays all twelve runs |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `make place LEVEL=mvu_slice` | one level through a stage (`synth`, `floorplan`, `global_place`, `place`) |
| `make timing image LEVEL=mvu_slice STAGE=place` | timing reports and the layout picture of a stage |
| `scripts/reset_xcheck.sh` | the four-state reset simulation |
