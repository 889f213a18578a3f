# Gadulka-CSE

Gadulka-CSE (`gadulka_cse`) is the cell-sort and migration engine of one node
tile of a molecular-dynamics accelerator. After each integration step it takes
the updated atom records of its home box, two per cycle, sorts the resident
atoms by cell into a dense sorted store, streams the sorted box to the force
pipeline with cell markers, and sends departing atoms to the six neighbour
tiles through per-face FIFOs. It is one flat block on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with about 50,000 cells and nine SRAM macros, laid out as an L
around the integrator.

![Routed layout](doc/images/gadulka_cse_routed.png)

**Signed off.** The full sign-off run of the final layout (run 29, both
modes at SS, TT and FF, recorded into `runs/signoff.csv`) ended in
`SIGNOFF PASS` with 29 checks passed. Two of the project's own targets are
missed and stand in `signoff/pending`: the global-route correlation and the
timing abstract's port slacks against flat timing (see below). The level is
flat, so its sign-off timing is already flat timing.

**Release 1.0 is commit d253c3b.** A clean clone of it, with an empty build
folder, rebuilt the same layout and views with `make signoff` (run 30) and
passed `signoff run signoff/gadulka_cse.toml --release` (run 31, `SIGNOFF
PASS`, 30 checks). `make signoff` itself exits with 2, since two of the
project's own checks miss: the global-route correlation and the timing
abstract's comparison with flat timing, both listed below and in
`signoff/pending` (`runs/r10_release.rst`).

## Targets and results

The table gives each target of the specification against run 29, the
sign-off of run 28's layout (`runs/r09_closure.rst`), or against the
project's own script named in the last column, run on the same saved
layout. That layout is built by the sources of commit d253c3b, whose kit
calibration tables come from run 29's own measurement.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz core, 400 MHz fabric | 1.0 ns and 2.5 ns in `func`, 10 ns in `shift` | constraints, sign-off `sdc` PASS |
| Setup slack, SS, 5% OCV, 30/75 ps uncertainty | no negative slack | +87.5 ps (`func`), +343.5 ps (`shift`) | sign-off `slack` PASS, run 29 |
| Hold slack, SS and FF, 10 ps uncertainty | no negative slack | +9.5 ps at FF, +22.0 ps at SS | sign-off `slack` PASS, run 29 |
| Port budgets (400, 500, 550, 1,100 ps) | from the mean clock arrival | port skew 14.0 ps | sign-off `sdc`, `clocks` PASS, run 29 |
| Size | about 48,000 cells | 48,248 at the first synthesis (run 2), 49,686 now | sign-off `size` PASS, run 29 |
| Die area | at most 45,300 um2 | 45,244 um2 | sign-off `goals` PASS, run 29 |
| Starting utilization | 52% over the L | 52.03% | `make measure-util`, run 29 |
| SLVT share | at most 25% of cells | 4.0% (2,327 of 58,768) | `make measure-slvt`, run 29 |
| Static IR drop, per rail | at most 2% | 1.44% (worst rail), bumps 50 um apart on M9 | sign-off `ir` PASS, run 29 (estimate: SRAM views are typical only) |
| Layer RC against OpenRCX | within 5% per layer | M2 to M7 within 0.1% (R) and 1.7% (C) | `make measure-rc`, run 29 |
| Global route against extracted slack | 15 ps on 90% of the worst 1,000 | **84.5%** | `make measure-grt`, run 29; open |
| Stage margins (placement 170, tree 40, global route 15 ps) | under 2% of endpoints beyond | 0.66%, 0.58%, 0.43% | `make measure-margins`, run 29 |
| Full box, first input to drain start | under 1,300 cycles | 1,230 (random order), 964 (lattice order) | testbench `workload` and `orders`; sign-off `goals` PASS |
| Force-pipeline ready to first record | at most 6 cycles | 0 | sign-off `goals` PASS (`bench_drain_latency_cycles`), run 29 |
| DRC (kit deck) and LVS | no class beyond a stock block's | no DRC marker beyond the stock classes, LVS clean (SRAMs as black boxes) | sign-off `drc`, `lvs` PASS, run 29 |
| Routing | no marker, no open or short | 0 markers | sign-off `routing` PASS, run 29 |
| Timing abstract | port slacks within 1 ps or 1% of flat timing | **worst 5.8 ps** (setup, `in_valid`, SS) | `make handoff-check`, run 29's layout; open |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan of the block: phases, units, memories, clocks, floorplan, power grid, budgets |
| `doc/interface.rst` | Ports, registers and port-level behaviour, enough to verify from |
| `doc/design_review.rst` | Findings of the plan reviews, their fixes and the tests that cover them |
| `doc/integration.rst` | Notes for tile integration and the hand-off views |
| `views/README.rst` | Committed LEF and Liberty abstracts, and how they are made |
| `flow/README.rst` | Layout flow: outline, macros, pins, grid, scan |
| `kit/asap7/README.rst` | Kit set-up: cell lists, layer RC, stage margins, SLVT cap |
| `tb/README.rst` | Testbench runs and what each covers |
| `runs/runs.rst` | Table of runs, with a record of each run that decided something |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building

The project builds from its own checkout and the installed tools. `build/` is
where everything is written.

| Command | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner |
| `make bench` | Testbench on the RTL through the sign-off command |
| `make reset-x` | Four-state simulation: no control output unknown after reset |
| `make place` | Floorplan and placement on the L outline |
| `make floorplan-check` | Placed design against the floorplan and scan targets |
| `make early` | Sign-off constraint and tap check on the placed design |
| `make layout` | Clock tree, routing, the ECO stage, fill, DEF and GDS |
| `make handoff` | Hand-off views in `build/handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC, manifest) and their checks |
| `make signoff` | Layout, hand-off views, the sign-off command, and the project's own checks |
| `make measure` | Utilization, SLVT share, layer RC, global-route correlation and stage margins |
| `make scan-shift` | Shift through every scan chain of the routed netlist |
| `make equiv` | Equivalence of the synthesized and placed netlists to the RTL |
| `make ci` | What continuous integration runs (`.ci/run`) |

The test command is `make ci`, which `.ci/run` calls after installing what it
needs.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. The synthesis, layout, simulation and equivalence
tools are described in `tools/README.rst`. OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and KLayout are used as installed.

## Closed and open

Closed: the function and its testbench (ten runs, mutants 30 of 30 and 20 of
20, coverage 100% of lines and 99.7% of branches), equivalence of the
synthesized and final netlists to the RTL, clock-domain crossings, structure,
timing in `func` and `shift` at SS, TT and FF, electrical limits, clocks,
power grid and static drop, DRC, LVS and routing, placement and macros, the
four-state reset check, the scan shift through all 16 chains, the stage
margins and the other measured targets but one, and the hand-off views
(`make handoff`) with three of their four checks. The RTL is frozen at
commit 0b0cd79 with `NUM_CELLS` = 112; the frozen outline is a 212.652 x
212.760 um bounding box with a 70.848 x 85.320 um notch, 39,199 um2 over the
L at 52% utilization (`runs/r08_rtl_freeze.rst`).

Open, each in `signoff/pending` with its figure and cause:

- Global-route correlation: 84.5% of the worst 1,000 endpoints within 15 ps
  (target 90%). The estimates overstate short nets, and the global routes
  are 24% longer than the detailed ones, so sign-off reads the quantizers'
  multipliers 11 to 12 ps better than global route. Two attempts (a smaller
  layer reserve, estimates from the extraction rules) did not close it.
- Timing abstract: 3, 8 and 8 port slacks at SS, TT and FF lie more than
  1 ps and 1% from flat timing of the routed block, worst 5.8 ps of setup
  at `in_valid` and 2.9 ps of hold at `scan_in[13]`, all optimistic. The
  tile must keep that much margin at those ports or time them flat.
