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

**Signed off.** The full sign-off run of the final layout (run 33, both
modes at SS, TT and FF, recorded into `runs/signoff.csv`) ended in
`SIGNOFF PASS` with 29 checks passed. One of the project's own targets is
missed and stands in `signoff/pending`: the timing abstract's accuracy
against flat timing, which it misses on the pessimistic side only (see
below). The level is flat, so its sign-off timing is already flat timing.

**Release 1.1 is commit df1f111.** A clean clone of it, with an empty build
folder, rebuilt the layout and views of run 32 with `make signoff` (run 34)
and passed `signoff run signoff/gadulka_cse.toml --release` (run 35,
`SIGNOFF PASS`). `make signoff` itself exits with 2, since the abstract's
accuracy target (`make handoff-check-liberty-target`) misses, as listed
below and in `signoff/pending` (`runs/r12_release.rst`). Release 1.0
(commit d253c3b, runs 29 to 31) is superseded.

## Targets and results

The table gives each target of the specification against run 34, the
`make signoff` of the release clone, which ran the sign-off command and the
project's own checks on one layout (`runs/r12_release.rst`). That layout is
byte-identical to run 32's, which run 33 signed off and recorded
(`runs/r11_estimate.rst`), and its kit calibration tables come from run 33's
own measurement.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz core, 400 MHz fabric | 1.0 ns and 2.5 ns in `func`, 10 ns in `shift` | constraints, sign-off `sdc` PASS |
| Setup slack, SS, 5% OCV, 30/75 ps uncertainty | no negative slack | +86.3 ps (`func`), +343.5 ps (`shift`) | sign-off `slack` PASS, run 34 |
| Hold slack, SS and FF, 10 ps uncertainty | no negative slack | +9.5 ps at FF, +22.0 ps at SS | sign-off `slack` PASS, run 34 |
| Port budgets (400, 500, 550, 1,100 ps) | from the mean clock arrival | port skew 12.6 ps | sign-off `sdc`, `clocks` PASS, run 34 |
| Size | about 48,000 cells | 48,248 at the first synthesis (run 2), 49,686 now | sign-off `size` PASS, run 34 |
| Die area | at most 45,300 um2 | 45,244 um2 | sign-off `goals` PASS, run 34 |
| Starting utilization | 52% over the L | 52.03% | `make measure-util`, run 34 |
| SLVT share | at most 25% of cells | 4.0% (2,326 of 58,814) | `make measure-slvt`, run 34 |
| Static IR drop, per rail | at most 2% | 1.44% (worst rail), bumps 50 um apart on M9 | sign-off `ir` PASS, run 34 (estimate: SRAM views are typical only) |
| Layer RC against OpenRCX | within 5% per layer | M2 to M7 within 0.1% (R) and 1.7% (C) | `make measure-rc`, run 34 |
| Global route against extracted slack | 15 ps on 90% of the worst 1,000 | 92.0% | `make measure-grt`, run 34 |
| Stage margins (placement 170, tree 40, global route 15 ps) | under 2% of endpoints beyond | 0.68%, 0.61%, 1.20% | `make measure-margins`, run 34 |
| Full box, first input to drain start | under 1,300 cycles | worst 1,243 (random order, testbench `orders`), 964 (lattice order) | sign-off `bench` and `goals` PASS, run 34 |
| Force-pipeline ready to first record | at most 6 cycles | 0 | sign-off `goals` PASS (`bench_drain_latency_cycles`), run 34 |
| DRC (kit deck) and LVS | no class beyond a stock block's | no DRC marker beyond the stock classes, LVS clean (SRAMs as black boxes) | sign-off `drc`, `lvs` PASS, run 34 |
| Routing | no marker, no open or short | 0 markers | sign-off `routing` PASS, run 34 |
| Timing abstract, never optimistic | no port slack better than flat timing | none better by more than 0.05 ps | `make handoff-check-liberty`, run 34 |
| Timing abstract, accuracy | port slacks within 1 ps or 1% of flat timing | **428, 294 and 8 ports** beyond at SS, TT, FF, worst 8.65 ps, all pessimistic | `make handoff-check-liberty-target`, run 34; open |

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
target including the global-route correlation, and the hand-off views
(`make handoff`) with four of their five checks. The RTL is frozen at
commit 0b0cd79 with `NUM_CELLS` = 112; the frozen outline is a 212.652 x
212.760 um bounding box with a 70.848 x 85.320 um notch, 39,199 um2 over the
L at 52% utilization (`runs/r08_rtl_freeze.rst`).

The global-route correlation closed in release 1.1 (84.5% in release 1.0,
92.0% now). The global routes were never longer than the detailed ones: the
24% of run record 9 came from a per-net report that adds a gcell to each
wire, and by layer the two agree within 0.6%. The estimate read the nets of
the worst paths 5.1% heavy, and now takes the layer capacitance scaled to
extraction on those nets (`runs/r11_estimate.rst`, kit README section 4).

Open, in `signoff/pending` with its figure and cause:

- Timing abstract accuracy: no port is optimistic under the block's drivers
  and loads, but 428, 294 and 8 port slacks at SS, TT and FF lie more than
  1 ps and 1% below flat timing, worst 8.65 ps of setup at `hwdata[13]`
  and 8.06 ps of hold at `scan_in[10]`. The pessimism is carried on
  purpose: 1 ps on every clock-to-output arc, because the layout engine
  that times the ports again reads output buffers up to 0.9 ps faster than
  the sign-off timer, ideal port wires on early paths, and the model's own
  setup tables of `hwdata` and `haddr` (`views/README.rst`, section 3.3).
  The tile loses that much slack at those ports unless it times the block
  flat.
