# Gadulka-CSE

Gadulka-CSE (`gadulka_cse`) is the cell-sort and migration engine of one node
tile of a molecular-dynamics accelerator. After each integration step it takes
the updated atom records of its home box, two per cycle, sorts the resident
atoms by cell into a dense sorted store, streams the sorted box to the force
pipeline with cell markers, and sends departing atoms to the six neighbour
tiles through per-face FIFOs. It is one flat block on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with about 46,000 cells and nine SRAM macros, laid out as an L
around the integrator.

![Routed layout](doc/images/gadulka_cse_routed.png)

**Release 1.2 is commit e9d70ed, signed off.** A clean clone of it with an
empty build folder ran `make signoff` (run 50) and `signoff run
signoff/gadulka_cse.toml --release` (run 51) on 2026-12-21, both modes at SS,
TT and FF: both ended in `SIGNOFF PASS` with 30 checks passed, and the
release run's report is marked as a release with nothing left unrun
(`runs/r15_release.rst`). The clone rebuilt run 48's layout byte for byte,
and its figures equal those recorded in run 49. `make signoff` exits with 2
on one of the project's own targets, which is missed and stands in
`signoff/pending`: the timing abstract's accuracy against flat timing, which
it misses on the pessimistic side only (see below). The level is flat, so its
sign-off timing is already flat timing.

**Release 1.2 recovers power and area** on the same function, floorplan
rules and constraints: 139 more clock gates, scan chains that keep each
gate's flops together, repairs that aim at the stage margins alone, stage
margins that follow measurement both ways, and a power recovery stage after
the ECO (`runs/r14_recovery.rst`). Standard-cell power fell from 17.37 to
10.62 mW at TT (38.9%) and cell area from 8,284.5 to 7,827.7 um2 (5.5%). The
smaller netlist moved the starting utilization on the old outline to 49.4%,
so the outline was derived again at 52%, which is a change for the tile
(Gadulka-CSE Integration Notes, section 11). Release 1.1 (commit df1f111,
runs 32 to 35) is the one before.

## Targets and results

Every figure in the table comes from run 50, `make signoff` in the clean
clone of release 1.2: its sign-off command and the project's own checks that
it ran on the same layout (`runs/r15_release.rst`). The kit calibration
tables come from the measurement of run 48, whose layout run 50 rebuilt
byte for byte.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz core, 400 MHz fabric | 1.0 ns and 2.5 ns in `func`, 10 ns in `shift` | constraints, sign-off `sdc` PASS |
| Setup slack, SS, 5% OCV, 30/75 ps uncertainty | no negative slack | +56.6 ps (`func`), +90.7 ps (`shift`, path-delay group) | sign-off `slack` PASS, run 50 |
| Hold slack, SS and FF, 10 ps uncertainty | no negative slack | +7.0 ps at FF, +20.7 ps at SS | sign-off `slack` PASS, run 50 |
| Port budgets (400, 500, 550, 1,100 ps) | from the mean clock arrival | port skew 20.0 ps | sign-off `sdc`, `clocks` PASS, run 50 |
| Size | about 48,000 cells | 48,248 at the first synthesis (run 2), 45,550 now | sign-off `size` PASS, run 50 |
| Die area | at most 45,300 um2 | 44,398 um2 | sign-off `goals` PASS, run 50 |
| Starting utilization | 52% over the L | 52.05% | `make measure-util`, run 50 |
| SLVT share | at most 25% of cells | 2.5% (1,307 of 52,307) | `make measure-slvt`, run 50 |
| Static IR drop, per rail | at most 2% | 1.35% (worst rail), bumps 50 um apart on M9 | sign-off `ir` PASS, run 50 (estimate: SRAM views are typical only) |
| Standard-cell power, TT, workload | at most 15.7 mW (10% under release 1.1) | 10.62 mW (release 1.1: 17.37 mW) | sign-off `power`, run 50 |
| Block power, TT, workload | as the split | 71.34 mW: standard cells 10.62, memory libraries 25.72, assumed macro power 35.00 (release 1.1, run 33: 78.10 mW: 17.37, 25.73, 35.00) | sign-off `power`, run 50 (memories: estimate) |
| Cell area | at most 7,870 um2 (5% under release 1.1) | 7,827.7 um2 (release 1.1: 8,284.5 um2) | sign-off, run 50 |
| Layer RC against OpenRCX | within 5% per layer | M2 to M7 within 0.1% (R) and 1.9% (C) | `make measure-rc`, run 50 |
| Global route against extracted slack | 15 ps on 90% of the worst 1,000 | 93.4% | `make measure-grt`, run 50 |
| Setup stage margins (placement 145, tree 35, global route 20 ps) | under 2% of endpoints beyond | 1.73%, 0.36%, 1.22% | `make measure-margins`, run 50 |
| Hold stage margins (tree 7, global route 7 ps) | under 2% of endpoints below 20 ps beyond | 0.45%, 0.06% | `make measure-hold`, run 50 |
| Full box, first input to drain start | under 1,300 cycles | worst 1,243 (random order, testbench `orders`), 964 (lattice order) | sign-off `bench` and `goals` PASS, run 50 |
| Force-pipeline ready to first record | at most 6 cycles | 0 | sign-off `goals` PASS (`bench_drain_latency_cycles`), run 50 |
| DRC (kit deck) and LVS | no class beyond a stock block's | no DRC marker beyond the stock classes, LVS clean (SRAMs as black boxes) | sign-off `drc`, `lvs` PASS, run 50 |
| Routing | no marker, no open or short | 0 markers | sign-off `routing` PASS, run 50 |
| Timing abstract, never optimistic | no port slack better than flat timing | none better by more than 0.05 ps | `make handoff-check-liberty`, run 50 |
| Timing abstract, accuracy | port slacks within 1 ps or 1% of flat timing | **432, 346 and 2 ports** beyond at SS, TT, FF, worst 10.36 ps, all pessimistic | `make handoff-check-liberty-target`, run 50; open |

The power figures are those of the testbench's `workload` run: 10,909.5 ns,
the block busy in 67.2% of its cycles, the stage and sorted SRAMs enabled in
28.0% and the FIFO SRAM in 0.26% of them (Gadulka-CSE Integration Notes,
section 8.1).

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
| `make measure` | Utilization, SLVT share, layer RC, global-route correlation, the global-route estimate scale, route lengths by layer, and setup and hold stage margins |
| `make power-breakdown` | Standard-cell power and area by unit, kind, clock gate, tree level and flow stage, from the layout and the sign-off power in `build/power` |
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
four-state reset check, the scan shift through all 16 chains, every measured
target including the global-route correlation and the setup and hold stage
margins, the hand-off views (`make handoff`) with four of their five checks,
and the power and area targets of the recovery. The testbench and the model
are locked at their release 1.1 content (`signoff lock` passes). The RTL of
release 1.2 adds 139 clock gates to the frozen RTL of 0b0cd79 with
`NUM_CELLS` = 112 (Gadulka-CSE Specification, section 8). The outline is a
210.816 x 210.600 um bounding box with a 70.308 x 84.240 um notch, 38,475 um2
over the L at 52% utilization.

The recovery is recorded in `runs/r13_power.rst` (the breakdown of release
1.1) and `runs/r14_recovery.rst` (the fixes and what each gained). The
global-route estimate scale and the stage margins of release 1.1 were
measured on new layouts before any refit: the scale held within 0.7%, the
lowered setup margins did not, and the kit's rule now moves margins both
ways with a guard and a band (kit README, section 5).

Weaknesses, listed in the run records:

- The global-route correlation passes on the release layout (93.4%) but
  scattered from 80.4% to 94.3% over five layouts of the same netlist, on
  long buffered write-data nets and chains of full adders that one scale
  cannot follow (kit README, section 4).
- Sign-off's clock skew rose from 22.2 to 33.2 ps with the gated branches,
  above the tree builder's bound of 30 ps, and hold at FF is +7.0 ps.
- The memories' own clocks are not gated. On this workload that would save
  about 18 mW of the 25.72 mW that the memory libraries give, an estimate on
  the models' clock-pin energy.
- The hold margins are measured in the `func` mode only.

Open, in `signoff/pending` with its figure and cause:

- Timing abstract accuracy: no port is optimistic under the block's drivers
  and loads, but 432, 346 and 2 port slacks at SS, TT and FF lie more than
  1 ps and 1% below flat timing, worst 10.36 ps of setup at `hsize[1]` and
  3.45 ps of hold at `in_valid`. The pessimism is carried on purpose: 1 ps
  on every clock-to-output arc, because the layout engine that times the
  ports again reads output buffers up to 0.9 ps faster than the sign-off
  timer, and the model's own setup tables of the AHB-Lite inputs
  (`views/README.rst`, section 3.3). The tile loses that much slack at those
  ports unless it times the block flat.
