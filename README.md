# Gadulka-CSE

Gadulka-CSE is the cell-sort and migration engine of one node tile of a
molecular-dynamics accelerator. After each integration step it takes the
updated atom records of its home box, two per cycle, sorts the resident
atoms by cell into a dense sorted store, streams the sorted box to the force
pipeline with cell markers, and sends departing atoms to the six neighbour
tiles through per-face FIFOs. It is one flat block on ASAP7 with about
47,000 cells and nine SRAM macros, signed off at two speed grades of the
core clock, 1.0 GHz and 1.25 GHz (SS, 0.63 V, 100 C), from one layout
built at 0.8 ns.

The block comes in two products with the same function, ports and
constraints:

- **the L** (`gadulka_cse`), laid out as an L around the integrator, which
  fills a notch in its northeast corner (release 2.1, below);
- **Gadulka-CSE-R** (`gadulka_cse_r`), the rectangular derivative for a
  tile whose integrator abuts the block's whole east edge: a rectangle of
  the L's height, 184.464 x 212.22 um, whose hand-off views name the cell
  `gadulka_cse_r` (`doc/derivative.rst`, routed picture in
  `doc/images/gadulka_cse_r_routed.png`).

![Routed layout of the L](doc/images/gadulka_cse_eco1_routed.png)

**Release 3.0 is commit a6a61f2 and holds both products.** `make signoff`
builds and signs off the L as release 2.1, held to the hashes of its base
DEF, ECO DEF and ECO GDS, and Gadulka-CSE-R at both grades, side by side,
with the project's own checks on each. A clean clone of commit a6a61f2 with
an empty build folder ran `make signoff THREADS=4 SIGNOFF_ARGS=--release`
on 2026-12-22 from 02:59 to 04:53 UTC: all three hashes of the L matched,
the derivative's final DEF and views came out byte for byte as committed,
and all four configurations ended in SIGNOFF PASS with the release bars,
runs 88 and 89 for the L (31 checks each) and 90 and 91 for Gadulka-CSE-R
(30 checks each). `make signoff` exits with 2 on three listed misses only:
the abstract's accuracy target of both products and the derivative's M6 and
M7 layer capacitance (`runs/r25_release30.rst`). Gadulka-CSE-R is laid out from ECO 1's patched
synthesis by a flow of its own in `gadulka_cse_r/`, which calls the L's
outline-independent stages by path and copies two of them with the reason
(flow README, section 13). Every input of release 2.1's layouts and views
keeps its content as at commit 940dc7c, which CI checks
(`checks/release21_inputs.sha256`). The derivative's layout and first
sign-off are in `runs/r24_derivative.rst`.

**Release 2.1 is commit 940dc7c: release 2.0's layout with ECO 1, signed
off at both grades.** ECO 1 gives the two-cycle ERROR response to AHB-Lite
accesses that the register map cannot serve (unmapped words, writes to
read-only registers, reads of `COMMIT`), which release 2.0 answered with
OKAY. It is a metal-only change: 42 spare cells carry the new response
logic, joined by 2,129 um of new wiring on M1 to M4, and every cell,
placement, base layer and every shape on V4 to M9 is release 2.0's
(`runs/r22_eco1.rst`). Tile software that relies on the old OKAY must
change (Gadulka-CSE Integration Notes, section 13). A clean clone of commit
940dc7c with an empty build folder, on a machine with no earlier results,
ran `make signoff` (run 75). It rebuilt release 2.0's layout with run
67's DEF hash, applied ECO 1 to the same DEF byte for byte, and ended in
SIGNOFF PASS at both grades with 31 checks each. `signoff run --release`
then passed for both ECO configurations: run 76 at 1.25 GHz and run 77 at
1.0 GHz, on 2026-12-21 from 22:24 to 23:28 UTC (`runs/r23_release21.rst`).

**Release 2.0 is commit f012f08** (runs 67 to 72, `runs/r21_release.rst`),
and `make signoff-base` still rebuilds and signs it off: its RTL,
testbench, model, constraints and flow scripts are unchanged, and `make
signoff` checks the rebuilt layout's DEF against run 67's sha256 before
ECO 1 is applied. Release 2.0 made the layout for the 1.25 GHz grade: the
quantizer's product is split between two stages, the prefix sum reads,
sums and writes a pair in three cycles, `eg_ready` and `fp_ready` select
last between outcomes formed from registers, the drain's entries behind
the port register became skid slots, the SRAM clock joins have tap
buffers (`runs/r16_clock_tree.rst`), the flow extracts with sign-off's
cut resistances (`runs/r17_correlation.rst`), and the layout carries 64
spare groups (`runs/r20_spare_cells.rst`).

**How an ECO is kept.** ECO 1 lives in `eco/eco1`: its RTL, model and
testbench changes as patches that `make` applies to copies in
`build/eco1`, the base layout's hash, its hand-off views, and a
verification record. The stage in `eco/eco.mk` and `eco/stage` finds the
registers whose next state changed between the two synthesized netlists,
maps their cones onto the spare gate types, places each gate on a free
spare near its pins, moves the spare pins on the released database, and
routes only the patch's nets with every other net held, adding branches
to released wires (flow README, section 12). The ECO's own configurations,
`signoff/gadulka_cse_eco1.toml` and `signoff/gadulka_cse_eco1_g125.toml`,
include the same locked limits and add a `[frozen]` table against
release 2.0's layout and the ECO's goals.

## Targets and results of the L

Every sign-off figure below is from release 3.0's release runs 88 at
1.25 GHz and 89 at 1.0 GHz, in `make signoff` with the release bars in a
clean clone: SIGNOFF PASS with 31 checks each (`runs/r25_release30.rst`).
Each figure equals that of release 2.1's release runs 75 to 77 and of the
ECO 1 layout's recorded sign-off runs 73 and 74. Rows
that name run 67 are the project's measurements of release 2.0's layout,
whose cells, placement and clock tree the ECO keeps; the power split is
that of runs 68 and 69 (release 2.0), whose totals the ECO moves by 0.002
mW. The kit calibration tables are those of layout C1 (`runs/r21_release.rst`).

| Target | Limit | 1.25 GHz grade (run 88; 73, 76) | 1.0 GHz grade (run 89; 74, 77) | Source |
|---|---|---|---|---|
| Clock | `clk` 0.8 ns or 1.0 ns, `fclk` 2.5 ns, 10 ns in `shift` | 0.8 ns | 1.0 ns | sign-off `sdc` PASS |
| Setup slack, SS, 5% OCV, 30/75 ps uncertainty | no negative slack | +18.7 ps (`func`, release 2.0: +17.9), +396.2 ps (`shift`) | +218.7 ps, +396.2 ps | sign-off `slack` PASS |
| Hold slack, SS and FF, 10 ps uncertainty | no negative slack | +6.1 ps at FF, +22.8 ps at SS, both modes | the same | sign-off `slack` PASS |
| Port budgets (400, 500, 550, 1,100 ps) | from the mean clock arrival | port skew 11.9 ps | the same | sign-off `sdc`, `clocks` PASS |
| Clock skew at the registers | sign-off's clock limits | 23.5 ps (release 1.2: 33.2 ps) | the same | sign-off `clocks` PASS |
| Size | about 48,000 cells | 47,146 synthesized (ECO 1's patched synthesis, `files.synth` of release 2.1; release 2.0's synthesis: 46,943), 55,368 placed | the same | sign-off `size` PASS |
| Die area | at most 45,300 um2 | 45,083 um2 (release 1.2: 44,398 um2) | the same | sign-off `goals` PASS |
| Static IR drop, per rail | at most 2% | 1.77% (5.0 and 3.75 mW macros) | 1.42% (4.0 and 3.0 mW) | sign-off `ir` PASS (estimate: SRAM views are typical only) |
| Block power, TT, workload | as the split | 89.60 mW (runs 68, 73 and 76): standard cells 14.09, memory libraries 31.76, assumed macro power 43.75 (run 68) | 72.07 mW (runs 69, 74 and 77): 11.42, 25.64, 35.00 (run 69) | sign-off `power` (memories: estimate) |
| Cell area | reported against release 1.2 | 8,163.5 um2 (release 1.2: 7,827.7 um2; +259.3 for the grade, +76.5 for the spare cells) | the same | sign-off |
| Full box, first input to drain start | under 1,300 cycles | worst 1,244 (random order), 965 (lattice order) | the same | sign-off `bench` and `goals` PASS |
| Force-pipeline ready to first record | at most 6 cycles | 0 | 0 | sign-off `goals` PASS |
| DRC (kit deck), LVS, routing | clean | no DRC marker beyond the stock classes, LVS clean (SRAMs as black boxes), 0 routing markers | the same | sign-off `drc`, `lvs`, `routing` PASS |
| Metal-only change | cells, placement, base layers and V4 to M9 as released | no cell added, removed, moved or resized; 94 nets rerouted (the patch's own); `frozen` 17 of 17 | the same | sign-off `frozen` and `goals` PASS |
| Function of ECO 1 | ERROR on accesses the map cannot serve | `equiv` and `rtl` against the patched RTL; eleven testbench runs, `access_error` among them, on the RTL and both netlists | the same | sign-off `equiv`, `rtl`, `bench`, `gatesim` PASS |
| AHB-Lite paths into the response registers | no negative slack | setup +333.1 ps at SS, hold +55.9 ps at FF (release 2.0: +760.8, +53.2) | the same (`fclk`) | `make eco-paths` on the flow's extraction |
| Spare cells | the plan of the flow README, section 10 | 832 of 832 in 64 groups, 76.5 um2; 42 of 640 spare gates used by ECO 1 | the same | `make floorplan-check`, run 67; `runs/r22_eco1.rst` |
| Starting utilization | 52% over the L | 52.07% | the same layout | `make measure-util`, run 67 |
| SLVT share | at most 25% of cells | 5.7% (3,163 of 55,368; release 1.2: 2.5%) | the same layout | `make measure-slvt`, run 67 |
| Layer RC against OpenRCX | within 5% per layer | M2 to M7 within 0.2% (R) and 3.5% (C) | the same layout | `make measure-rc`, run 67 |
| Global route against extracted slack, at 0.8 ns | 15 ps on 90% of the worst 1,000 | 98.4% (release 1.2: 93.4%) | not measured at 1.0 ns | `make measure-grt`, run 67 |
| Setup stage margins (placement 145, tree 55, global route 25 ps), at 0.8 ns | under 2% of endpoints beyond | 0.30%, 1.41%, 0.82% | not measured at 1.0 ns | `make measure-margins`, run 67 |
| Hold stage margins (tree 7, global route 7 ps), `func` and `shift` | under 2% of endpoints below 20 ps beyond | 0.05% and 0.00% in both modes | the same layout | `make measure-hold`, run 67 |
| Timing abstract, never optimistic | no port slack better than flat timing | none better than flat timing, under either grade's constraints | the same views | `make eco-handoff-check` on the ECO views (ECO 1 layout) |
| Timing abstract, accuracy | port slacks within 1 ps or 1% of flat timing | **114, 418 and 1 ports** beyond at SS, TT, FF under the 1.25 GHz constraints, worst 6.41 ps, all pessimistic | **422, 43 and 1** under the 1.0 GHz constraints | `make eco-handoff-check` on the ECO views; open |
The power figures are those of the testbench's `workload` run at each
grade's period (Gadulka-CSE Integration Notes, section 8.1). Of the cell
area's growth, 76.5 um2 are the spare cells and the rest the grade's
pipeline registers (384 more flops in the quantizers, 361 more in all) and sizing; SLVT cells
went from 2.5% to 5.7% of the cells.

## Targets and results of Gadulka-CSE-R

Every sign-off figure below is from release 3.0's release runs 90 at
1.25 GHz and 91 at 1.0 GHz, in `make signoff` with the release bars in a
clean clone: SIGNOFF PASS with 30 checks each (`runs/r25_release30.rst`).
Each figure equals that of the recorded runs 86 and 87 (29 checks, with
`record`), on run 85's layout, which the release rebuilt byte for byte. The
project's own measurements are of the same layout, in the same run. The derivative's limits are the L's, with the rectangle's die
goal.

| Target | Limit | 1.25 GHz grade (run 90; 86) | 1.0 GHz grade (run 91; 87) | Source |
|---|---|---|---|---|
| Clock | `clk` 0.8 ns or 1.0 ns, `fclk` 2.5 ns, 10 ns in `shift` | 0.8 ns | 1.0 ns | sign-off `sdc` PASS |
| Setup slack, SS, 5% OCV, 30/75 ps uncertainty | no negative slack | +29.5 ps (`func`, `eg_ready` into the egress register; the L: +18.7), +382.8 ps (`shift`) | +229.5 ps, +382.8 ps | sign-off `slack` PASS |
| Hold slack, SS and FF, 10 ps uncertainty | no negative slack | +6.4 ps at FF, +21.1 ps at SS, both modes | the same | sign-off `slack` PASS |
| Port budgets (400, 500, 550, 1,100 ps) | from the mean clock arrival | port skew 14.3 ps | the same | sign-off `sdc`, `clocks` PASS |
| Clock skew at the registers | sign-off's clock limits | 24.2 ps, insertion 231.6 ps at SS | the same | sign-off `clocks` PASS |
| Size | about 48,000 cells | 47,146 synthesized (ECO 1's patched synthesis), 55,827 placed | the same | sign-off `size` PASS |
| Die area | at most 39,400 um2 | 39,147 um2 (184.464 x 212.22 um) | the same | sign-off `goals` PASS |
| Static IR drop, per rail | at most 2% | 1.24% (5.0 and 3.75 mW macros) | 0.99% (4.0 and 3.0 mW) | sign-off `ir` PASS (estimate: SRAM views are typical only) |
| Block power, TT, workload | as the split | 90.47 mW: standard cells 14.74, memory libraries 31.98, assumed macro power 43.75 | 72.77 mW: 11.95, 25.82, 35.00 | sign-off `power` (memories: estimate) |
| Cell area | reported against the L | 8,199.6 um2 (the L: 8,163.5 um2) | the same | sign-off |
| Full box, first input to drain start | under 1,300 cycles | worst 1,244 (random order), 965 (lattice order) | the same | sign-off `bench` and `goals` PASS |
| Force-pipeline ready to first record | at most 6 cycles | 0 | 0 | sign-off `goals` PASS |
| DRC (kit deck), LVS, routing | clean | no DRC marker beyond the stock classes, LVS clean (SRAMs as black boxes), 0 routing markers | the same | sign-off `drc`, `lvs`, `routing` PASS |
| Function | release 2.1's | `equiv` and `rtl` against the patched RTL; eleven testbench runs on the RTL and both netlists; mutants 100%, coverage 100% of lines and 99.75% of branches | the same | sign-off `equiv`, `rtl`, `bench`, `gatesim`, `mutants`, `coverage` PASS |
| Floorplan and scan targets | the Gadulka-CSE-R Plan | 60 of 60: 52.00% at the start of placement, spares in both halves, 10 um channels, macro orientation, pin sides, bump columns within 25 um of the east edge, 16 chains | the same layout | `make r-floorplan-check` |
| Starting utilization | 52% over the rectangle | 52.00% | the same layout | `make r-floorplan-check` |
| SLVT share | at most 25% of cells | 5.0% (2,782 of 55,827) | the same layout | `make r-measure` |
| Layer RC against OpenRCX | within 5% per layer | **M6 -8.6% and M7 -8.5% (C)**, M2 to M5 within 4.0% (C), R within 0.2%; the L's kit fit, not refitted | the same layout | `make r-measure`; open |
| Global route against extracted slack, at 0.8 ns | 15 ps on 90% of the worst 1,000 | 98.8% | not measured at 1.0 ns | `make r-measure` |
| Setup stage margins (placement 145, tree 55, global route 25 ps), at 0.8 ns | under 2% of endpoints beyond | 0.60%, 0.49%, 0.47% | not measured at 1.0 ns | `make r-measure` |
| Hold stage margins (tree 7, global route 7 ps), `func` and `shift` | under 2% of endpoints below 20 ps beyond | 0.03% (`func`) and 0.20% (`shift`) | the same layout | `make r-measure` |
| Scan shift, four-state reset, equivalence | every chain; no unknown control output; placed and final netlists equal to the patched RTL | 16 of 16 chains, RESET_X PASS, EQUIVALENT | the same | `make r-own-checks` |
| Timing abstract, never optimistic | no port slack better than flat timing | none better, under either grade's constraints, with a 0.5 ps guard on setup, hold and early arcs | the same views | `make r-handoff-check` |
| Timing abstract, accuracy | port slacks within 1 ps or 1% of flat timing | **44, 423 and 1 ports** beyond at SS, TT, FF, worst 12.79 ps, all pessimistic | **424, 127 and 1** | `make r-handoff-check`; open |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan of the block: phases, units, memories, clocks, floorplan, power grid, budgets |
| `doc/derivative.rst` | The plan of Gadulka-CSE-R: outline, macro columns, pins, grid, bump sites, spares, flow |
| `signoff/gadulka_cse_r.toml`, `signoff/gadulka_cse_r_g125.toml` | Sign-off configurations of Gadulka-CSE-R at both grades, with `designs/gadulka_cse_r*.json` and its own feed table |
| `gadulka_cse_r/views/README.rst` | Gadulka-CSE-R's LEF and Liberty abstracts, named `gadulka_cse_r` |
| `eco/eco1/verification.rst` | ECO 1's tests, mutants, coverage and misses |
| `signoff/gadulka_cse_eco1.toml`, `signoff/gadulka_cse_eco1_g125.toml` | Sign-off configurations of release 2.1 at both grades, with the `[frozen]` table and the ECO's goals |
| `eco/eco1/views/README.rst` | Release 2.1's LEF and Liberty abstracts |
| `signoff/gadulka_cse.toml`, `signoff/gadulka_cse_g125.toml` | Sign-off configurations of the 1.0 GHz and the 1.25 GHz grade, with `design.json` and `designs/gadulka_cse_g125.json` |
| `doc/interface.rst` | Ports, registers and port-level behaviour, enough to verify from |
| `doc/design_review.rst` | Findings of the plan reviews, their fixes and the tests that cover them |
| `doc/integration.rst` | Notes for tile integration and the hand-off views, Gadulka-CSE-R in section 14 |
| `views/README.rst` | Committed LEF and Liberty abstracts, and how they are made |
| `flow/README.rst` | Layout flow: outline, macros, pins, grid, scan, spare cells, functional ECOs (section 12), and Gadulka-CSE-R's flow (section 13) |
| `kit/asap7/README.rst` | Kit set-up: cell lists, layer RC, stage margins, SLVT cap |
| `tb/README.rst` | Testbench runs and what each covers |
| `runs/runs.rst` | Table of runs, with a record of each run that decided something |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building

The project builds from its own checkout and the installed tools. `build/` is
where everything is written.

| Command | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner, at the 1.25 GHz grade's 0.8 ns (`constraints/grade.mk`) |
| `make bench` | Testbench on the RTL through the sign-off command |
| `make reset-x` | Four-state simulation: no control output unknown after reset |
| `make place` | Floorplan and placement on the L outline |
| `make floorplan-check` | Placed design against the floorplan and scan targets |
| `make early` | Sign-off constraint and tap check on the placed design |
| `make layout` | Clock tree, routing, the ECO stage, fill, DEF and GDS |
| `make handoff` | Hand-off views in `build/handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC, manifest) and their checks |
| `make signoff` | Release 3.0: the L as release 2.1 (the base layout and its hash, ECO 1 and the hashes of its DEF and GDS, both views, the ECO configurations at both grades, the project's own checks on the ECO, the base configurations' source and view checks) and Gadulka-CSE-R (layout, views, both configurations, own checks), side by side; `SIGNOFF_ARGS=--release` runs the sign-off command with the release bars |
| `make r-place`, `make r-floorplan-check`, `make r-early` | Gadulka-CSE-R: floorplan and placement on the rectangle, its floorplan check, and the sign-off constraint check on the placed design |
| `make r-trial` | Gadulka-CSE-R: placed slack after the RVT and LVT repair, by path class, and the drop estimate on the placed rectangle |
| `make r-layout`, `make r-views`, `make r-signoff` | Gadulka-CSE-R: layout to GDS, hand-off views named `gadulka_cse_r`, and sign-off at both grades with its own checks |
| `make release21-inputs`, `make release21-layout` | Release 2.1's layout inputs against their hashes at 940dc7c, and its three layout hashes |
| `make signoff-base` | Release 2.0: layout, hand-off views, the sign-off command at both grades, and the project's own checks |
| `make eco-layout` | ECO 1 on the base layout: patched sources and synthesis, patch, spare assignment, patch routing, final database, pictures |
| `make eco-bench` | The patched testbench on the patched RTL at both grades, through the sign-off command |
| `make eco-paths` | Setup and hold into the ECO's changed registers, on the base and the ECO layout |
| `make flow-place-repair` | Trial of a speed grade: placed slack after a repair in RVT and LVT, by path class |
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

Closed for release 2.1 at both grades, on the ECO 1 layout: the function and
its patched testbench (eleven runs, `access_error` among them; mutants 100%
and 100%, coverage 100% of lines and 99.75% of branches, on the patched
RTL), equivalence of the patched synthesis and the final netlist to the
patched RTL (sign-off `equiv` and `rtl`, and the team's checker), the
metal-only `[frozen]` items and the ECO's goals, clock-domain crossings,
structure, timing in `func` and `shift` at SS, TT and FF, electrical
limits, clocks, power grid and static drop, DRC, LVS and routing,
placement and macros, the four-state reset check on the patched RTL, the
scan shift through all 16 chains of the final netlist, and the hand-off
views with four of their five checks, at both grades' constraints. The
base's testbench and model stay locked at their release 1.1 content
(`signoff lock` passes), pass on the base RTL, and the base configurations
pass `lock`, `rebuilt`, `design` and `bench` on the rebuilt base.
`NUM_CELLS` is 112.

Closed for Gadulka-CSE-R at both grades, on run 85's layout (runs 86 and
87, and release runs 90 and 91): every check of the sign-off command, with the same function and
testbench as release 2.1, the rectangle's die goal, and its own feed table;
its floorplan check (60 of 60) and three cases that must fail it; the
four-state reset check, the equivalence of the placed and the final netlist
to the patched RTL, the scan shift through all 16 chains; utilization,
SLVT share, global-route correlation and every stage margin; the hand-off
views named `gadulka_cse_r`, with four of their five checks at both grades'
constraints and the comparison of each renamed view with its source.

Open for Gadulka-CSE-R, in `signoff/pending` with its figure and cause:

- Layer RC: M6 and M7 capacitance 8.6% and 8.5% below extraction (limit
  5%). The kit set-up's layer table was fitted on the L and is reused
  unchanged, as the derivative's plan requires.
- Timing abstract accuracy, missed on the pessimistic side as for the L,
  worst 12.79 ps of setup at `hwdata[20]`, where the port has 1,020 ps of
  slack. The derivative's abstracts carry a guard of 0.5 ps on setup, hold
  and early arcs, without which they read up to 0.30 ps better than flat
  timing at AHB-Lite ports (views README of the derivative, section 3).
- The placed trial's aim of 105 ps: best +24.0 ps with 1,120 endpoints
  below it (run 83), after three floorplan attempts; the RTL is release
  2.1's and does not change.

Weaknesses of Gadulka-CSE-R, listed in its run record: the staging store's
write and read nets are 3 to 4 times as long as on the L, since their
registers stand in the middle column, and the wire length is 5% above the
L's.

ECO 1's own weaknesses, listed in its run record:

- The patch is the whole response cone (39 gates and 3 buffers in 12
  spare groups), not a delta on the released logic, because only register
  and port names join the two netlists, and two released gates are left
  without a use.
- No spare group lies within 36 um of the AHB-Lite port buffers, so hold
  buffers on three ports needed spare buffers to meet the slew limit.
- The routing stage passed over three tap segments after router or check
  markers before its fourth try was clean.
- The AHB-Lite path figures come from the flow's extraction, not from
  sign-off's parasitics.

Release 1.2's weaknesses that release 2.0 took up:

- Clock skew, 33.2 ps at release 1.2, is 23.5 ps: the SRAM clock joins had
  loaded balanced tree nets with wires of up to 162 um (run record 16).
- The global-route correlation scattered between layouts, on long buffered
  write-data nets and on chains of full adders. The measurement had
  extracted with cut resistances of about 0.5 ohm where sign-off sets 6.3 to
  17.2 ohm, which explains the first class (run record 17). The second, an
  excess of about 8% on short nets in the estimate, is not removed.
- Hold margins are measured in `shift` as well as `func`, and the kit keeps
  the higher.
- The layout carries 64 spare groups (flow README, section 10).

Weaknesses, listed in the run records:

- The 1.25 GHz grade keeps +17.9 ps of setup at SS, on `eg_ready` into the
  egress register's input multiplexers.
- Hold at FF is +6.1 ps, on scan-input paths between neighbours in a chain.
- The memories' own clocks are not gated, which would save an estimated
  18 mW at 1.0 GHz on this workload.
- The power recovery stage gains little at 0.8 ns (7 um2 on run 67).

Open, in `signoff/pending` with its figure and cause:

- The placed trial's aim of 105 ps (the kit's placement margin less 5% of
  the period) after an RVT and LVT repair: three rounds of RTL changes
  (runs 54 to 57) took the placed slack from -56.0 to +27.2 ps and the
  endpoints below 105 ps from 920 to 288, which lie at the ports (scan flop
  clock-to-output and 220 ps budgets), in the quantizer's second stage and
  in three smaller classes (`runs/r18_grade_trial.rst`, section 3). Sign-off
  passes at both grades.
- Timing abstract accuracy: no port is optimistic under the block's drivers
  and loads, but some port slacks lie more than 1 ps and 1% below flat
  timing. The pessimism is carried on purpose (`views/README.rst`,
  section 3.3). The tile loses that much slack at those ports unless it
  times the block flat. Because of this miss, and the derivative's two
  listed misses, `make signoff` exits with 2 after running every step (release
  3.0's run), while the sign-off command passes at both grades for both
  products.
