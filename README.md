# Gadulka-CSE

Gadulka-CSE is the cell-sort and migration engine of one node tile of a
molecular-dynamics accelerator. After each integration step it takes the
updated atom records of its home box, two per cycle, sorts the resident
atoms by cell into a dense sorted store, streams the sorted box to the force
pipeline with cell markers, and sends departing atoms to the six neighbour
tiles through per-face FIFOs. It is one flat block on ASAP7 with about
48,000 cells and nine SRAM macros, signed off at two speed grades of the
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

![Routed layout of the L, run 118](doc/images/gadulka_cse_run118_routed.png)

The routed derivative of run 120 is in
`doc/images/gadulka_cse_r_run120_routed.png`.

**Release 4.0** (commit ec4277e) holds both products with their SRAM clocks
gated. Each of the nine SRAMs is clocked through a gate of its own, enabled
from registers of the unit that drives it in the cycles in which it may be
accessed (Gadulka-CSE Specification, section 4.3). The kit's SRAM models
charge their clock energy on every edge, so the block's power at TT on the
workload fell by 23% at both grades on both products. Its release run of
`make signoff` from a clean clone passed the sign-off command with the
release bars for all four configurations (runs 111 to 114,
`runs/r28_release40.rst`).

**The main line mends three defects at the ports of release 4.0** (design
review rows PD-1 to PD-3). The drain keeps one beat per cycle whatever the
occupancy, `hreadyout` and `hresp` are 1 and OKAY from the first `fclk`
edge at which `hresetn` is 0, and no unit leaves a core reset before the
units that feed it. Both products were laid out again on their released
outlines (runs 118 and 120) and `signoff run --record` passed for all four
configurations (runs 121 to 124, `runs/r29_port_mends.rst`). The tables
below are of those runs. `make signoff THREADS=4 SIGNOFF_ARGS=--release` in
a clean clone of commit 6cbee7d rebuilt both final DEFs byte for byte and
passed all four configurations with the release bars (runs 126 to 129).

**Earlier releases** are rebuilt from their commits, each with the one
command below in a clean clone with an empty build folder. The sign-off
command's `lock` check of releases 2.0 to 3.0 now fails on the model and
the four limits files, which the lock holds at their release 4.0 content
(release 2.1's model, a planned size of 48,000 cells).

| Release | Commit | Command | Record |
|---|---|---|---|
| 4.0: both products with the SRAM clock gates | ec4277e | `make signoff THREADS=4 SIGNOFF_ARGS=--release` | `runs/r28_release40.rst` |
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

Every sign-off figure below is from runs 121 at 1.25 GHz and 122 at 1.0 GHz
on run 118's layout: SIGNOFF PASS with 28 checks each and the figures
written to `runs/signoff.csv`. The project's own measurements are of the
same layout. Figures in parentheses are release 4.0's (release runs 111 and
112).

| Target | Limit | 1.25 GHz grade (run 121) | 1.0 GHz grade (run 122) | Source |
|---|---|---|---|---|
| Clock | `clk` 0.8 ns or 1.0 ns, `fclk` 2.5 ns, 10 ns in `shift` | 0.8 ns | 1.0 ns | sign-off `sdc` PASS |
| Setup slack, SS, 5% OCV, 30/75 ps uncertainty | no negative slack | +6.4 ps (`func`, egress register; +14.8) | +146.9 ps, `hresetn` to `hreadyout` (+214.8); `clk` paths +206.4 ps | sign-off `slack` PASS |
| Hold slack, SS and FF, 10 ps uncertainty | no negative slack | +6.3 ps at FF, both modes (+6.0) | the same | sign-off `slack` PASS |
| Port budgets (400, 500, 550, 1,100 ps) | from the mean clock arrival | port skew 20.0 ps (11.2) | 20.0 ps | sign-off `sdc`, `clocks` PASS |
| Clock skew at the registers | sign-off's clock limits | 30.8 ps (20.9) | 30.8 ps | sign-off `clocks` PASS |
| Block power, TT, workload | at most 80.64 and 64.86 mW (10% below release 2.1) | **69.07 mW** (68.93): standard cells 13.98, memory libraries 11.34, assumed macro power 43.75 | **55.72 mW** (55.61): 11.34, 9.38, 35.00 | sign-off `power` (memories: estimate) |
| Size | about 48,000 cells | 47,874 synthesized, 56,114 placed | the same | sign-off `size` PASS (at most 72,000) |
| Die area | release 2.0's outline, at most 45,300 um2 | 45,083 um2 | the same | sign-off `goals` PASS |
| Static IR drop, per rail | at most 2% | 1.30% (1.29%) | 1.04% (1.04%) | sign-off `ir` PASS (estimate: SRAM views are typical only) |
| Cell area | reported | 8,279.3 um2 (8,162.1) | the same | sign-off |
| Full box, first input to drain start | under 1,300 cycles | worst 1,244 (random order), 965 (lattice order) | the same | sign-off `bench` and `goals` PASS |
| Force-pipeline ready to first record | at most 6 cycles | 0 | 0 | sign-off `goals` PASS |
| Drain rate at `fp_ready` = 1 | one beat a cycle, any occupancy | 56 beats in 56 cycles (one resident a cell), 84 in 84 (random box) | the same | testbench `port_cases` |
| DRC (kit deck), LVS, routing | clean | no DRC marker beyond the stock classes, LVS clean (SRAMs as black boxes), 0 routing markers | the same | sign-off `drc`, `lvs`, `routing` PASS |
| Function | release 2.1's with the SRAM gates and the port mends | `equiv` and `rtl`; twelve testbench runs with the gate assertions on the RTL, and on both netlists; mutants 30 of 30 and 20 of 20, coverage 100% of lines and 99.75% of branches | the same | sign-off `equiv`, `rtl`, `bench`, `gatesim`, `mutants`, `coverage` PASS |
| Floorplan and scan targets | the flow README | 56 of 56, spares 832 of 832 in 64 groups, 16 chains, every gate's test enable on `scan_en` | the same layout | `make floorplan-check` |
| Starting utilization | 52% over the L | 52.42% | the same layout | `make measure-util` |
| SLVT share | at most 25% of cells | 5.2% (2,940 of 56,114; 4.8%) | the same layout | `make measure-slvt` |
| Layer RC against OpenRCX | within 5% per layer | M2 to M7 within 0.2% (R) and 1.8% (C) | the same layout | `make measure-rc` |
| Global route against extracted slack, at 0.8 ns | 15 ps on 90% of the worst 1,000 | 96.6% (98.8%) | not measured at 1.0 ns | `make measure-grt` |
| Global-route estimate scale | measured on the worst paths' nets | +1.3% of capacitance against extraction | - | `make measure-estimate` |
| Setup stage margins (placement 145, tree 55, global route 25 ps), at 0.8 ns | under 2% of endpoints beyond | 0.63%, 0.52%, 0.34% (release 4.0: 0.48%, 2.71%, 0.37%) | not measured at 1.0 ns | `make measure-margins` |
| Hold stage margins (tree 7, global route 7 ps), `func` and `shift` | under 2% of endpoints below 20 ps beyond | 0.11% and 0.00% in both modes | the same layout | `make measure-hold` |
| Scan shift, four-state reset, equivalence | every chain; no unknown control output; synthesized and placed netlists equal to the RTL | 16 of 16 chains, RESET_X PASS, EQUIVALENT | the same | `make scan-shift`, `make reset-x`, `make equiv` |
| Timing abstract, never optimistic | no port slack better than flat timing | none better, under either grade's constraints | the same views | `make handoff-check-grades` |
| Timing abstract, accuracy | port slacks within 1 ps or 1% of flat timing | **67, 422 and 3 ports** beyond at SS, TT, FF, worst 4.45 ps, all pessimistic (13.94 ps) | **421, 95 and 3** | `make handoff-check-grades`; open |

## Targets and results of Gadulka-CSE-R

Every sign-off figure below is from runs 123 at 1.25 GHz and 124 at 1.0 GHz
on run 120's layout: SIGNOFF PASS with 28 checks each and the figures
written to `runs/signoff.csv`. Figures in parentheses are release 4.0's
(release runs 113 and 114). The derivative's limits are the L's, with the
rectangle's die goal.

| Target | Limit | 1.25 GHz grade (run 123) | 1.0 GHz grade (run 124) | Source |
|---|---|---|---|---|
| Setup slack, SS, 5% OCV, 30/75 ps uncertainty | no negative slack | +9.6 ps (`func`; +4.9) | +145.9 ps, `hresetn` to `hreadyout` (+204.9) | sign-off `slack` PASS |
| Hold slack, SS and FF, 10 ps uncertainty | no negative slack | +4.8 ps at FF, both modes (+6.7) | the same | sign-off `slack` PASS |
| Port budgets | from the mean clock arrival | port skew 11.5 ps (14.4) | the same | sign-off `sdc`, `clocks` PASS |
| Clock skew at the registers | sign-off's clock limits | 21.5 ps (25.1) | the same | sign-off `clocks` PASS |
| Block power, TT, workload | at most 81.42 and 65.49 mW (10% below release 3.0) | **69.71 mW** (69.59): standard cells 14.60, memory libraries 11.36, assumed macro power 43.75 | **56.24 mW** (56.14): 11.84, 9.40, 35.00 | sign-off `power` (memories: estimate) |
| Size | about 48,000 cells | 47,874 synthesized, 56,168 placed | the same | sign-off `size` PASS (at most 72,000) |
| Die area | release 3.0's width, at most 39,400 um2 | 39,147 um2 (184.464 x 212.22 um) | the same | sign-off `goals` PASS |
| Static IR drop, per rail | at most 2% | 0.81% (0.90%) | 0.65% (0.72%) | sign-off `ir` PASS (estimate) |
| Cell area | reported against the L | 8,302.4 um2 (8,223.8) | the same | sign-off |
| Full box, drain latency, drain rate, DRC, LVS, routing, function | as the L | as the L | the same | sign-off PASS, testbench `port_cases` |
| Floorplan and scan targets | the Gadulka-CSE-R Plan | 60 of 60, spares 832 of 832 in both halves | the same layout | `make r-floorplan-check` |
| Starting utilization | 52% over the rectangle | 52.33% | the same layout | `make r-floorplan-check` |
| SLVT share | at most 25% of cells | 6.1% (3,421 of 56,168; 5.1%) | the same layout | `make r-measure` |
| Layer RC against OpenRCX | within 5% per layer | **M6 -6.0% (C)**, M2 to M5 and M7 within 4.9%, R within 0.2%; the L's kit fit, not refitted | the same layout | `make r-measure`; open |
| Global route against extracted slack, at 0.8 ns | 15 ps on 90% of the worst 1,000 | 99.2% (90.2%) | not measured at 1.0 ns | `make r-measure` |
| Global-route estimate scale | measured on the worst paths' nets | +1.3% of capacitance against extraction (release 4.0: not measurable) | - | `make r-measure` |
| Setup stage margins, at 0.8 ns | under 2% of endpoints beyond | 1.12%, 0.52%, 0.34% | not measured at 1.0 ns | `make r-measure` |
| Hold stage margins, `func` and `shift` | under 2% of endpoints below 20 ps beyond | tree 1.21% (3.03%), global route 0.23%, in both modes | the same layout | `make r-measure` |
| Scan shift, four-state reset, equivalence | every chain; no unknown control output; placed and final netlists equal to the RTL | 16 of 16 chains, RESET_X PASS, EQUIVALENT | the same | `make r-own-checks` |
| Timing abstract, never optimistic | no port slack better than flat timing | none better, under either grade's constraints | the same views | `make r-handoff-check` |
| Timing abstract, accuracy | port slacks within 1 ps or 1% of flat timing | **164, 470 and 49 ports** beyond, worst 8.51 ps, all pessimistic (20.28 ps) | **429, 87 and 49** | `make r-handoff-check`; open |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan of the block: phases, units, memories and their clock gates, clocks, floorplan, power grid, budgets |
| `doc/derivative.rst` | The plan of Gadulka-CSE-R: outline, macro columns, pins, grid, bump sites, spares, staging placement, flow |
| `doc/interface.rst` | Ports, registers and port-level behaviour, enough to verify from |
| `doc/design_review.rst` | Findings of the plan reviews, their fixes and the tests that cover them |
| `doc/integration.rst` | Notes for tile integration and the hand-off views; power in section 8.1, Gadulka-CSE-R in section 14, release 4.0's changes in section 15, the main line's in section 16 |
| `signoff/gadulka_cse.toml`, `signoff/gadulka_cse_g125.toml` | Sign-off configurations of the L at 1.0 and 1.25 GHz, with `design.json` and `designs/gadulka_cse_g125.json` |
| `signoff/gadulka_cse_r.toml`, `signoff/gadulka_cse_r_g125.toml` | Sign-off configurations of Gadulka-CSE-R, with `designs/gadulka_cse_r*.json` and its own feed table |
| `signoff/pending` | The project's open items, each with its figure and cause |
| `views/README.rst`, `gadulka_cse_r/views/README.rst` | Committed LEF and Liberty abstracts of both cells, and how they are made |
| `flow/README.rst` | Layout flow: outline, macros, pins, grid, scan, clock tree and SRAM clock joins (section 6), spare cells, the routed-database ECO (section 8), and Gadulka-CSE-R's flow (section 13) |
| `kit/asap7/README.rst` | Kit set-up: cell lists, layer RC, stage margins, SLVT cap, and what the derivative found of the layer table |
| `tb/README.rst` | Testbench runs and what each covers |
| `runs/runs.rst` | Table of runs, with a record of each run that decided something; release 4.0's are `r26_sram_duty.rst`, `r27_clock_gating.rst` and its release run `r28_release40.rst`, the port mends' `r29_port_mends.rst` |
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
| `make signoff` | Both products side by side, each laid out, given its views, signed off at both grades and put through its own checks; `SIGNOFF_ARGS=--release` runs the sign-off command with the release bars |
| `make signoff-l`, `make r-signoff` | One product alone |
| `make r-place`, `make r-floorplan-check`, `make r-early`, `make r-trial` | Gadulka-CSE-R: placement, floorplan check, constraint check and placed trial |
| `make r-layout`, `make r-views` | Gadulka-CSE-R: layout to GDS and hand-off views named `gadulka_cse_r` |
| `make measure`, `make r-measure` | Utilization, SLVT share, layer RC, global-route correlation, the estimate scale, route lengths by layer, and setup and hold stage margins |
| `make power-breakdown` | Standard-cell power and area by unit, kind, clock gate, tree level and flow stage |
| `make scan-shift` | Shift through every scan chain of the routed netlist |
| `make equiv` | Equivalence of the synthesized and placed netlists to the RTL |
| `make ci` | What continuous integration runs (`.ci/run`) |

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It passed in a clean clone with an empty HOME of commit 385f129, the
main line with the port mends, in 9.7 minutes (07:45:02 to 07:54:41 UTC on
2026-12-23), of 76a3607 in 11.3 minutes, and of release 4.0's commit
ec4277e in 10.2 minutes (`runs/r28_release40.rst`). Later commits change
documents only.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. The synthesis, layout, simulation and equivalence
tools are described in `tools/README.rst`. OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and KLayout are used as installed.

## Closed and open

Closed on the main line, for both products at both grades: the three port
mends with their testbench run `port_cases`, which fails on release 4.0's
RTL; the SRAM clock gates with their register enables and the assertion in
every wrapper in every testbench run; the hand-made phase mutant caught;
mutants 100% and coverage 100% of lines and 99.75% of branches; the
four-state reset check; the power targets; every check of the sign-off
command (runs 121 to 124), with release 2.1's model, which `signoff lock`
holds; the floorplan checks, scan shift through all 16 chains, equivalence,
utilization, SLVT share, layer RC and every stage margin of the L, the
derivative's estimate scale and stage margins, the hand-off views never
optimistic, and the spare reports. Release 4.0 was made from a clean clone
with the release bars (runs 111 to 114).

Open, in `signoff/pending` with its figure and cause:

- Gadulka-CSE-R's layer RC on M6 (-6.0% of capacitance against the limit
  of 5%), with the kit's table fitted on the L and kept as it is.
- The placed trial's aim of 105 ps on both products (-27.4 and +1.2 ps).
- The timing abstracts' accuracy, missed on the pessimistic side only
  (worst 4.45 and 8.51 ps).

Because of these misses `make signoff` exits with 2 after running every
step, while the sign-off command passes for both products at both grades.

Weaknesses, listed in run record 29: the L keeps +6.4 ps of setup at
1.25 GHz from `eg_ready` into the egress registers, and its `eg_data`
outputs needed a second ECO round, since the hold repair had made one port
buffer a slow HB1xp67; the derivative's hold at FF is +4.8 ps, on a scan
shift path inside the drain's output register; and the derivative's
staging write nets stay about three times the L's, since the floorplan
sets them.
