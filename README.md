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
  fills a notch in its northeast corner, on release 2.0's outline of
  212.436 x 212.220 um;
- **Gadulka-CSE-R** (`gadulka_cse_r`), the rectangular derivative for a
  tile whose integrator abuts the block's whole east edge: a rectangle of
  the L's height, 184.464 x 212.22 um, whose hand-off views name the cell
  `gadulka_cse_r` (`doc/derivative.rst`).

![Routed layout of the L, run 102](doc/images/gadulka_cse_run102_routed.png)

The routed derivative of run 103 is in
`doc/images/gadulka_cse_r_run103_routed.png`.

**The main line is release 4.0 in the making: both products with their
SRAM clocks gated.** Each of the nine SRAMs is clocked through a gate of its
own, enabled from registers of the unit that drives it in the cycles in
which it may be accessed (Gadulka-CSE Specification, section 4.3). The
kit's SRAM models charge their clock energy on every edge, so the block's
power at TT on the workload fell by 23% at both grades on both products.
The main line first took ECO 1's access-error response into its RTL, and
its testbench and model are release 2.1's. Both products were laid out
again at 0.8 ns on their released outlines, pins, grids, bump sites and
spare plans (runs 102 and 103), and `signoff run --record` passed for all
four configurations (runs 104 to 107, `runs/r27_clock_gating.rst`). The
release run of `make signoff` from a clean clone, which makes release 4.0,
has not been made yet. Its figures will replace those below.

**Earlier releases** are rebuilt from their commits, each with the one
command below in a clean clone with an empty build folder. The sign-off
command's `lock` check of each now fails on the model and the four limits
files, which the lock holds at their release 4.0 content (release 2.1's
model, a planned size of 48,000 cells).

| Release | Commit | Command | Record |
|---|---|---|---|
| 3.0: the L as release 2.1 and Gadulka-CSE-R | a6a61f2 | `make signoff THREADS=4 SIGNOFF_ARGS=--release` | `runs/r25_release30.rst` |
| 2.1: release 2.0's layout with ECO 1, metal-only | 940dc7c | `make signoff THREADS=4` | `runs/r23_release21.rst` |
| 2.0: the 1.25 GHz grade, spare cells | f012f08 | `make signoff THREADS=4` | `runs/r21_release.rst` |

ECO 1's stage and patches (`eco/`), its configurations
(`signoff/gadulka_cse_eco1*.toml`, `designs/gadulka_cse_eco1*.json`),
release 2.1's input and layout hashes (`checks/release21*`), their cases
(`tests/cases/release21*`), the ECO views' make file and the GDS content
hash, and the spare mapping in `tools/`, stay in the tree outside the build
and CI. The current layout needs none of them. They run at commit a6a61f2,
and the ECO stage also at 940dc7c (flow README, section 12).

## Targets and results of the L

Every sign-off figure below is from runs 104 at 1.25 GHz and 105 at 1.0 GHz
on run 102's layout: SIGNOFF PASS with 29 checks each. The project's own
measurements are of the same layout. Figures in parentheses are release
2.1's (release runs 88 and 89).

| Target | Limit | 1.25 GHz grade (run 104) | 1.0 GHz grade (run 105) | Source |
|---|---|---|---|---|
| Clock | `clk` 0.8 ns or 1.0 ns, `fclk` 2.5 ns, 10 ns in `shift` | 0.8 ns | 1.0 ns | sign-off `sdc` PASS |
| Setup slack, SS, 5% OCV, 30/75 ps uncertainty | no negative slack | +14.8 ps (`func`; +18.7) | +214.8 ps (+218.7) | sign-off `slack` PASS |
| Hold slack, SS and FF, 10 ps uncertainty | no negative slack | +6.0 ps at FF, both modes (+6.1) | the same | sign-off `slack` PASS |
| Port budgets (400, 500, 550, 1,100 ps) | from the mean clock arrival | port skew 11.2 ps (11.9) | 11.2 ps | sign-off `sdc`, `clocks` PASS |
| Clock skew at the registers | sign-off's clock limits | 20.9 ps (23.5) | 20.9 ps | sign-off `clocks` PASS |
| Block power, TT, workload | at most 80.64 and 64.86 mW (10% below release 2.1) | **68.93 mW** (89.60): standard cells 13.88, memory libraries 11.30, assumed macro power 43.75 | **55.61 mW** (72.07): 11.26, 9.35, 35.00 | sign-off `power` (memories: estimate) |
| Size | about 48,000 cells | 47,054 synthesized, 55,273 placed | the same | sign-off `size` PASS |
| Die area | release 2.0's outline, at most 45,300 um2 | 45,083 um2 | the same | sign-off `goals` PASS |
| Static IR drop, per rail | at most 2% | 1.29% (1.77%) | 1.04% (1.42%) | sign-off `ir` PASS (estimate: SRAM views are typical only) |
| Cell area | reported | 8,162.1 um2 (8,163.5) | the same | sign-off |
| Full box, first input to drain start | under 1,300 cycles | worst 1,244 (random order), 965 (lattice order) | the same | sign-off `bench` and `goals` PASS |
| Force-pipeline ready to first record | at most 6 cycles | 0 | 0 | sign-off `goals` PASS |
| DRC (kit deck), LVS, routing | clean | no DRC marker beyond the stock classes, LVS clean (SRAMs as black boxes), 0 routing markers | the same | sign-off `drc`, `lvs`, `routing` PASS |
| Function | release 2.1's, with the SRAM gates | `equiv` and `rtl`; eleven testbench runs with the gate assertions on the RTL, and on both netlists; mutants 30 of 30 and 20 of 20, coverage 100% of lines and 99.75% of branches | the same | sign-off `equiv`, `rtl`, `bench`, `gatesim`, `mutants`, `coverage` PASS |
| Floorplan and scan targets | the flow README | 56 of 56, spares 832 of 832 in 64 groups, 16 chains, every gate's test enable on `scan_en` | the same layout | `make floorplan-check` |
| Starting utilization | 52% over the L | 52.09% | the same layout | `make measure-util` |
| SLVT share | at most 25% of cells | 4.8% (2,639 of 55,273; 5.7%) | the same layout | `make measure-slvt` |
| Layer RC against OpenRCX | within 5% per layer | M2 to M7 within 0.2% (R) and 2.4% (C) | the same layout | `make measure-rc` |
| Global route against extracted slack, at 0.8 ns | 15 ps on 90% of the worst 1,000 | 98.8% (98.4%) | not measured at 1.0 ns | `make measure-grt` |
| Setup stage margins (placement 145, tree 55, global route 25 ps), at 0.8 ns | under 2% of endpoints beyond | 0.48%, **2.71%**, 0.37% | not measured at 1.0 ns | `make measure-margins`; open |
| Hold stage margins (tree 7, global route 7 ps), `func` and `shift` | under 2% of endpoints below 20 ps beyond | 1.23% and 0.05% in both modes | the same layout | `make measure-hold` |
| Scan shift, four-state reset, equivalence | every chain; no unknown control output; synthesized and placed netlists equal to the RTL | 16 of 16 chains, RESET_X PASS, EQUIVALENT | the same | `make scan-shift`, `make reset-x`, `make equiv` |
| Timing abstract, never optimistic | no port slack better than flat timing | none better, under either grade's constraints | the same views | `make handoff-check-grades` |
| Timing abstract, accuracy | port slacks within 1 ps or 1% of flat timing | **20, 427 and 7 ports** beyond at SS, TT, FF, worst 13.94 ps, all pessimistic | **417, 42 and 7** | `make handoff-check-grades`; open |

## Targets and results of Gadulka-CSE-R

Every sign-off figure below is from runs 106 at 1.25 GHz and 107 at 1.0 GHz
on run 103's layout: SIGNOFF PASS with 29 checks each. Figures in
parentheses are release 3.0's (release runs 90 and 91). The derivative's
limits are the L's, with the rectangle's die goal.

| Target | Limit | 1.25 GHz grade (run 106) | 1.0 GHz grade (run 107) | Source |
|---|---|---|---|---|
| Setup slack, SS, 5% OCV, 30/75 ps uncertainty | no negative slack | +4.9 ps (`func`, egress register; +29.5) | +204.9 ps (+229.5) | sign-off `slack` PASS |
| Hold slack, SS and FF, 10 ps uncertainty | no negative slack | +6.7 ps at FF, both modes (+6.4) | the same | sign-off `slack` PASS |
| Port budgets | from the mean clock arrival | port skew 14.4 ps (14.3) | the same | sign-off `sdc`, `clocks` PASS |
| Clock skew at the registers | sign-off's clock limits | 25.1 ps (24.2) | the same | sign-off `clocks` PASS |
| Block power, TT, workload | at most 81.42 and 65.49 mW (10% below release 3.0) | **69.59 mW** (90.47): standard cells 14.51, memory libraries 11.33, assumed macro power 43.75 | **56.14 mW** (72.77): 11.77, 9.37, 35.00 | sign-off `power` (memories: estimate) |
| Size | about 48,000 cells | 47,054 synthesized, 56,198 placed | the same | sign-off `size` PASS |
| Die area | at most 39,400 um2 | 39,147 um2 | the same | sign-off `goals` PASS |
| Static IR drop, per rail | at most 2% | 0.90% (1.24%) | 0.72% (0.99%) | sign-off `ir` PASS (estimate) |
| Cell area | reported against the L | 8,223.8 um2 (8,199.6) | the same | sign-off |
| Full box, drain latency, DRC, LVS, routing, function | as the L | as the L | the same | sign-off PASS |
| Floorplan and scan targets | the Gadulka-CSE-R Plan | 60 of 60, spares 832 of 832 in both halves | the same layout | `make r-floorplan-check` |
| Starting utilization | 52% over the rectangle | 52.00% | the same layout | `make r-floorplan-check` |
| SLVT share | at most 25% of cells | 5.1% (2,872 of 56,198) | the same layout | `make r-measure` |
| Layer RC against OpenRCX | within 5% per layer | **M5 -5.4%, M6 -7.2%, M7 -7.0% (C)**, M2 to M4 within 4.8%, R within 0.2%; the L's kit fit, not refitted | the same layout | `make r-measure`; open |
| Global route against extracted slack, at 0.8 ns | 15 ps on 90% of the worst 1,000 | 90.2% (98.8%) | not measured at 1.0 ns | `make r-measure` |
| Global-route estimate scale | measured on the worst paths' nets | **not measured**: 21 of the nets have no estimate | - | `make r-measure`; open |
| Setup stage margins, at 0.8 ns | under 2% of endpoints beyond | 0.88%, 0.86%, 1.12% | not measured at 1.0 ns | `make r-measure` |
| Hold stage margins, `func` and `shift` | under 2% of endpoints below 20 ps beyond | tree **3.03%**, global route 0.27%, in both modes | the same layout | `make r-measure`; open |
| Scan shift, four-state reset, equivalence | every chain; no unknown control output; placed and final netlists equal to the RTL | 16 of 16 chains, RESET_X PASS, EQUIVALENT | the same | `make r-own-checks` |
| Timing abstract, never optimistic | no port slack better than flat timing | none better, under either grade's constraints | the same views | `make r-handoff-check` |
| Timing abstract, accuracy | port slacks within 1 ps or 1% of flat timing | **85, 431 and 9 ports** beyond, worst 20.28 ps, all pessimistic | **423, 34 and 9** | `make r-handoff-check`; open |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan of the block: phases, units, memories and their clock gates, clocks, floorplan, power grid, budgets |
| `doc/derivative.rst` | The plan of Gadulka-CSE-R: outline, macro columns, pins, grid, bump sites, spares, staging placement, flow |
| `doc/interface.rst` | Ports, registers and port-level behaviour, enough to verify from |
| `doc/design_review.rst` | Findings of the plan reviews, their fixes and the tests that cover them |
| `doc/integration.rst` | Notes for tile integration and the hand-off views; power in section 8.1, Gadulka-CSE-R in section 14, release 4.0's changes in section 15 |
| `signoff/gadulka_cse.toml`, `signoff/gadulka_cse_g125.toml` | Sign-off configurations of the L at 1.0 and 1.25 GHz, with `design.json` and `designs/gadulka_cse_g125.json` |
| `signoff/gadulka_cse_r.toml`, `signoff/gadulka_cse_r_g125.toml` | Sign-off configurations of Gadulka-CSE-R, with `designs/gadulka_cse_r*.json` and its own feed table |
| `signoff/pending` | The project's open items, each with its figure and cause |
| `views/README.rst`, `gadulka_cse_r/views/README.rst` | Committed LEF and Liberty abstracts of both cells, and how they are made |
| `flow/README.rst` | Layout flow: outline, macros, pins, grid, scan, clock tree and SRAM clock joins (section 6), spare cells, and Gadulka-CSE-R's flow (section 13) |
| `kit/asap7/README.rst` | Kit set-up: cell lists, layer RC, stage margins, SLVT cap, and what the derivative found of the layer table |
| `tb/README.rst` | Testbench runs and what each covers |
| `runs/runs.rst` | Table of runs, with a record of each run that decided something; release 4.0's are `r26_sram_duty.rst` and `r27_clock_gating.rst` |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building

The project builds from its own checkout and the installed tools. `build/` is
where everything is written.

| Command | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner, at the 1.25 GHz grade's 0.8 ns (`constraints/grade.mk`) |
| `make bench`, `make function` | Testbench on the RTL through the sign-off command; `function` adds mutants and coverage and the 1.25 GHz bench |
| `make reset-x` | Four-state simulation: no control output unknown after reset |
| `make gating-phase-mutant-case` | A copy of the RTL whose staging gate is keyed to the scatter phase must fail the workload run |
| `make sram-duty` | Each SRAM's access duty on the workload at both periods and the saving of each kind of clock enable (run 92) |
| `make place`, `make floorplan-check`, `make early` | Floorplan and placement on the L outline, its floorplan and scan check, and the sign-off constraint check on the placed design |
| `make flow-place-repair` | Placed trial: slack after a repair in RVT and LVT, by path class, and each SRAM gate's enable slack |
| `make layout` | Clock tree with the SRAM joins, routing, the routed-database ECO, power recovery, fill, DEF and GDS |
| `make handoff` | Hand-off views in `build/handoff` and their checks |
| `make signoff` | Release 4.0: the L and Gadulka-CSE-R side by side, each laid out, given its views, signed off at both grades and put through its own checks; `SIGNOFF_ARGS=--release` runs the sign-off command with the release bars |
| `make signoff-l`, `make r-signoff` | One product alone |
| `make r-place`, `make r-floorplan-check`, `make r-early`, `make r-trial` | Gadulka-CSE-R: placement, floorplan check, constraint check and placed trial |
| `make r-layout`, `make r-views` | Gadulka-CSE-R: layout to GDS and hand-off views named `gadulka_cse_r` |
| `make measure`, `make r-measure` | Utilization, SLVT share, layer RC, global-route correlation, the estimate scale, route lengths by layer, and setup and hold stage margins |
| `make power-breakdown` | Standard-cell power and area by unit, kind, clock gate, tree level and flow stage |
| `make scan-shift` | Shift through every scan chain of the routed netlist |
| `make equiv` | Equivalence of the synthesized and placed netlists to the RTL |
| `make ci` | What continuous integration runs (`.ci/run`) |

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It passed in a clean clone of commit 2bdb19b with an empty HOME in
8.8 minutes, alone on the machine, and of 1212145 in 21.6 minutes beside
two sign-off runs.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. The synthesis, layout, simulation and equivalence
tools are described in `tools/README.rst`. OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and KLayout are used as installed.

## Closed and open

Closed on the main line, for both products at both grades: the SRAM clock
gates with their register enables, the assertion in every wrapper in every
testbench run, the hand-made phase mutant caught, mutants 100% and coverage
100% of lines and 99.75% of branches, the four-state reset check; the
power targets, 23% below the released figures; every check of the sign-off
command (runs 104 to 107), with release 2.1's testbench and model, which
`signoff lock` holds; the floorplan checks, scan shift through all 16
chains, equivalence, utilization, SLVT share, the hand-off views never
optimistic, and the spare reports.

Open, in `signoff/pending` with its figure and cause:

- The release run of release 4.0 from a clean clone, with the release bars.
- The L's setup stage margin of the tree: 2.71% of endpoints lose more than
  55 ps to sign-off (limit 2%), on paths with over 100 ps left, whose cells
  the global-route repair sized down.
- Gadulka-CSE-R's hold stage margin of the tree (3.03%), its global-route
  estimate scale, which could not be measured on 21 nets made after the
  global route, and its layer RC on M5, M6 and M7, with the kit's table kept
  as it is.
- The placed trial's aim of 105 ps on both products (-25.4 and +12.1 ps).
- The timing abstracts' accuracy, missed on the pessimistic side only.

Because of these misses `make signoff` exits with 2 after running every
step, while the sign-off command passes for both products at both grades.

Weaknesses, listed in run record 27: the derivative keeps +4.9 ps of setup
at 1.25 GHz, on its egress registers and the drain's output buffer; its
staging bank 1 is clocked 26.9 ps after the
register mean at SS; and its staging write nets stay about three times the
L's, since the floorplan sets them.
