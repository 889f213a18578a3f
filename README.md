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

**The block is not signed off.** The last full sign-off run (run 23) passed
27 checks and failed one: a single router marker on the west edge. That
marker and the other open items stand in `signoff/pending` and below. The
level is flat, so its sign-off timing is already flat timing.

## Targets and results

The table gives each target of the specification against the last full
sign-off run (run 23 in `runs/runs.rst`, layout of RTL 0b0cd79 at commit
fff007c, `signoff run` with `--record` into `runs/signoff.csv`) or against
the project's own script named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz core, 400 MHz fabric | 1.0 ns and 2.5 ns in `func`, 10 ns in `shift` | constraints, sign-off `sdc` PASS |
| Setup slack, SS, 5% OCV, 30/75 ps uncertainty | no negative slack | +78.1 ps (`func`), +359.1 ps (`shift`) | sign-off `slack` PASS, run 23 |
| Hold slack, SS and FF, 10 ps uncertainty | no negative slack | +8.0 ps at FF, +31.6 ps at SS | sign-off `slack`, run 23 |
| Port budgets (400, 500, 550, 1,100 ps) | from the mean clock arrival | port skew 21.1 ps | sign-off `sdc`, `clocks` PASS |
| Size | about 48,000 cells | 48,248 at the first synthesis (run 2), 49,686 now | sign-off `size` PASS |
| Starting utilization | 52% over the L | 52.03% | `make measure-util`, run 22 layout |
| SLVT share | at most 25% of cells | 2.5% | `make measure-slvt`, run 22 layout |
| Static IR drop, per rail | at most 2% | 1.43% (worst rail), bumps 50 um apart on M9 | sign-off `ir` PASS, run 23 (estimate: SRAM views are typical only) |
| Layer RC against OpenRCX | within 5% per layer | M2 to M7 within 0.1% (R) and 2.1% (C) | `make measure-rc`, run 22 layout |
| Global route against extracted slack | 15 ps on 90% of the worst 1,000 | 90.9% | `make measure-grt`, run 22 layout |
| Stage margins (placement 170, tree 40, global route 15 ps) | under 2% of endpoints beyond | 1.32%, **3.05%**, 0.87% | `make measure-margins`, run 22 layout; tree margin open |
| Full box, first input to drain start | under 1,300 cycles | 1,230 (random order), 964 (lattice order) | testbench `workload` and `orders` |
| Force-pipeline ready to first record | at most 6 cycles | 0 | testbench, all runs |
| DRC (kit deck) and LVS | no class beyond a stock block's | no DRC marker beyond the stock classes, LVS clean (SRAMs as black boxes) | sign-off `drc`, `lvs`, run 23 |
| Routing | no marker, no open or short | **1 marker** (V6 cut spacing at port `fp_data[236]`) | sign-off `routing`, run 23 |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan of the block: phases, units, memories, clocks, floorplan, power grid, budgets |
| `doc/interface.rst` | Ports, registers and port-level behaviour, enough to verify from |
| `doc/design_review.rst` | Findings of the plan reviews, their fixes and the tests that cover them |
| `doc/integration.rst` | Notes for tile integration and the hand-off views |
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
| `make layout` | Clock tree, routing, fill, DEF and GDS |
| `make signoff` | Layout, the sign-off command, and the project's own checks |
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
power grid and static drop, DRC and LVS, placement and macros, the four-state
reset check, the scan shift through all 16 chains, and the measured targets
but one. The RTL is frozen at commit 0b0cd79 with `NUM_CELLS` = 112; the
frozen outline is a 212.652 x 212.760 um bounding box with a 70.848 x
85.320 um notch, 39,199 um2 over the L at 52% utilization
(`runs/r08_rtl_freeze.rst`).

Open, each in `signoff/pending` with its figure:

- Routing: one V6 cut-spacing marker where the router's via on the west-edge
  port `fp_data[236]` meets a via array of an M7 power strap (run 23). The
  runs before showed two to four such markers at other west-edge ports.
- Clock-tree margin: 3.05% of endpoints lose more than the 40 ps margin
  between the tree and sign-off (target under 2%), after three margins of 25,
  35 and 40 ps.

Not run here: the hand-off views (LEF, Liberty per corner, SPEF and SDC for
tile integration), and `make signoff` end to end from a clean checkout (its
steps were run one by one on this machine).
