..
   --------------------------------------------------------------------------
   r29_port_mends.rst : drain rate, AHB reset and core reset mends
   --------------------------------------------------------------------------

===========================================================
Runs 115 to 129: Port Mends of the L and Gadulka-CSE-R
===========================================================

Three defects were found at the ports of release 4.0 (design review rows
PD-1 to PD-3). A box in which every beat ends one cell and holds the whole
of the next drained at one beat every two cycles, because the drain's cell
walk gave one cell a cycle and such a beat takes two. ``hreadyout`` and
``hresp`` kept an ERROR response's values at the first ``fclk`` edge at
which ``hresetn`` was 0, because they come from registers that the reset
clears only at that edge. A core reset whose synchronizer output is one
cycle long, the legal outcome of a two-cycle ``rst_n`` pulse that resolves
late at its first edge, released the migration unit and ``fp_valid`` a
cycle before the stages that feed them, so records of the aborted step left
on the egress and a stale beat on ``fp_``.

The RTL mends each cause. The walk takes the two lowest non-empty cells a
cycle, reads the second cell's end on the counter file's port 1, which is
idle during the drain, and keeps a five-entry cell queue that a pair enters
while it holds three cells or fewer. ``hreadyout`` and ``hresp`` are forced
to 1 and OKAY while ``hresetn`` is 0, and that path is timed within the
AHB-Lite budgets. The migration unit, ``fp_valid``, ``in_ready`` and the
step clear are reset by the synchronizer output or their unit's copy of the
reset. The testbench run ``port_cases`` covers the three cases and fails on
release 4.0's RTL on each of them (56 beats in 111 cycles, ``hreadyout`` 0
and ``hresp`` 1 at the first edge in reset, both departures and stale beats
after the short reset). The synthesis has 47,874 cells against 47,054, with
152 more flops, and is equivalent to the RTL.

1. Placed trials
================

The trials repair in RVT and LVT at 0.8 ns, as in run record 27. Run 116
was made on the derivative's first floorplan, whose width the mended
netlist's area had derived (185.544 um). The last row is the trial on the
final placement of the derivative, on the released width.

.. table:: Placed trials at 0.8 ns (SS)

   ==== ============================================ ========= ===== ====== ===================
   Run  Layout                                       Worst ps  < 0   < 105  Gate enables ps
   ==== ============================================ ========= ===== ====== ===================
   102  L, release 4.0 (run record 27)               -25.4     279   1,142  +270.2 to +373.2
   115  L, mended RTL (final placement)              -27.4     195   1,717  +244.7 and more
   116  R, mended RTL, derived width 185.544 um      +2.6      0     1,207  -
   120  R, mended RTL, released width (final)        +1.2      0     1,091  +189.2 and more
   ==== ============================================ ========= ===== ====== ===================

The worst class is still the drain's output buffer on ``fp_ready``. The new
walk's registers keep at least +50.1 ps (``u_drain.lookup_pair``) and the
cell queue +64.5 ps on the L, so they add endpoints below the aim of 105 ps
without setting the worst slack.

2. Layouts
==========

The L kept its released sides and the derivative, after run 119, its
released width. Both were built at 0.8 ns, the L at 4 threads and the
derivative at 8. The figures below are the flow's own final reports.

.. table:: Layouts

   ==== ================================================= ========= ========= ============================
   Run  Layout                                            Setup ps  Hold ps   Result
   ==== ================================================= ========= ========= ============================
   117  L, ECO with one timing round                      -1.6      +7.0      stopped at the power recovery
   118  L, ECO with a 3 ps margin and two timing rounds   +4.4      +6.4      kept
   119  R, derived width 185.544 um                       +23.7     +6.1      not kept, outline moved
   120  R, released width 184.464 um                      +7.7      +5.0      kept
   ==== ================================================= ========= ========= ============================

Run 117's routed database read -3.5 ps at ``eg_data[6]`` and
``eg_data[16]``, whose port buffer the hold repair had made an HB1xp67
(121 ps at 15 fF). The ECO's one sizing round reached -0.08 ps on its
estimate and -1.6 ps once the touched nets were rerouted and extracted, and
the power recovery refused a database with a violation. The ECO now repairs
setup with a margin of 3 ps and runs again on the new extraction while a
violation is left, at most twice (flow README, section 8). Run 118's ECO
took two rounds, rerouted 37 nets and added one cell, and ended at +0.1 ps.
Run 120's ECO rerouted three router markers (540 nets in three rounds) and
repaired -1.0 ps in one round.

Run 119 derived its width from the mended netlist's area and moved the east
edge and every pin by up to 1.08 um. The tile plan holds release 3.0's
width, so the derivative's settings now give it, as the L's give its sides,
and its LEF is release 4.0's again. The final DEFs are ``sha256``
28327b0b... (run 118) and 9d9ec4fc... (run 120).

3. Sign-off
===========

``signoff run --record`` passed for all four configurations, with 28
checks each and the figures written to ``runs/signoff.csv`` (``record`` is
not compared in a recording run). The figures are given below beside
release 4.0's.

.. table:: Sign-off of the mended layouts

   =============================== ============= ============= ============= =============
   Figure                          L, 1.25 GHz   L, 1.0 GHz    R, 1.25 GHz   R, 1.0 GHz
                                   (run 121)     (run 122)     (run 123)     (run 124)
   =============================== ============= ============= ============= =============
   Verdict                         PASS, 28      PASS, 28      PASS, 28      PASS, 28
   Start and end (UTC)             05:20 05:40   05:40 05:59   05:23 05:43   05:43 06:02
   Setup slack, SS (ps)            +6.4          +146.9        +9.6          +145.9
   Release 4.0 (ps)                +14.8         +214.8        +4.9          +204.9
   Hold slack, FF (ps)             +6.3          +6.3          +4.8          +4.8
   Clock skew (ps)                 30.8          30.8          21.5          21.5
   Port skew (ps)                  20.0          20.0          11.5          11.5
   Static drop, worst rail (%)     1.30          1.04          0.81          0.65
   Cell area (um2)                 8,279.3       8,279.3       8,302.4       8,302.4
   Power, TT (mW)                  69.07         55.72         69.71         56.24
   Target (mW)                     80.64         64.86         81.42         65.49
   =============================== ============= ============= ============= =============

At 1.0 GHz the worst setup path is no longer a ``clk`` path (+206.4 ps on
the L, +209.6 ps on the derivative) but the new port-to-port path from
``hresetn`` to ``hreadyout`` or ``hresp``, which uses about 78 ps of the
225 ps that the AHB-Lite budgets leave it. Its hold at FF is +27.7 and
+26.3 ps. At 1.25 GHz the worst paths are those of release 4.0, from
``eg_ready`` into the egress registers:

.. code-block:: text

   setup/func/SS 0.00644 ns (at least 0), eg_ready to u_migrate.eg_data_reg[4]$_DFFE_PP_/D
   output_setup/func/SS 0.14689 ns (at least 0), hresetn to hreadyout
   hold/func/FF 0.004822 ns (at least 0), u_drain.data0[34]$_DFFE_PP_/QN to u_drain.data0[38]$_DFFE_PP_/SI

The power rose by 0.14 mW at 1.25 GHz on the L and 0.12 mW on the
derivative, in the standard cells of the walk and the cell queue (13.98
against 13.88 mW on the L).

4. The project's own checks
===========================

The project's own checks ran on runs 118 and 120 and their views. Their
results are given below.

.. table:: Own checks of the mended layouts

   ======================================== ================================ ================================
   Check                                    L (run 118)                      R (run 120)
   ======================================== ================================ ================================
   Four-state reset check                   RESET_X PASS                     RESET_X PASS
   Floorplan check                          56 of 56, cases fail as they     60 of 60, cases fail as they
                                            must                             must
   Equivalence of the netlists              EQUIVALENT (synthesized, placed) EQUIVALENT (placed, final)
   Scan shift, 16 chains                    SCAN_SHIFT PASS                  SCAN_SHIFT PASS
   Spare report                             832 of 832                       832 of 832
   Utilization at the start of placement    52.42%                           52.33%
   SLVT share                               5.2%                             6.1%
   Layer RC, M2 to M7                       within 1.8% (C), 0.2% (R)        FAIL: M6 -6.0% (C), others within
                                                                             4.9%
   Global route within 15 ps                96.6%                            99.2%
   Estimate scale                           +1.3%                            +1.3%
   Setup margins, place, tree, grt          0.63%, 0.52%, 0.34%              1.12%, 0.52%, 0.34%
   Hold margins, tree, grt (func, shift)    0.11%, 0.00%                     1.21%, 0.23%
   Abstract never optimistic, both grades   PASS                             PASS
   Abstract accuracy                        missed, worst 4.45 ps            missed, worst 8.51 ps
   Phase mutant case                        caught                           (same RTL)
   ======================================== ================================ ================================

Three of release 4.0's misses are met on these layouts: the L's tree setup
margin (2.71% to 0.52%), the derivative's tree hold margin (3.03% to 1.21%)
and its estimate scale, which every net on the worst paths now has. Each
rested on one layout attempt, and the new layouts are a second one, so
these are results of the new placements rather than of a change aimed at
them. The first Liberty check of run 118's views found hreadyout's hold at
TT 0.07 ps better through the abstract than flat, on the new combinational
arc from ``hresetn``. The margin step now guards every combinational
table, and the check passes.

5. Other cell counts
====================

Run 125 built the mended RTL at each other ``NUM_CELLS`` of the
datasheet's range in the two-state simulator, from a copy of ``rtl/`` with
the top's default parameter changed (the bench reads the count from
``PARAMS``), and ran four bench runs on each at 1.0 ns. Every run passed.
None of these builds is laid out or signed off.

.. table:: Run 125, RTL at other cell counts (1.0 ns)

   ========= ============= =============== ================= ======================
   NUM_CELLS Workload      Random order    Lattice order     Drain, one resident a
             sort cycles   sort cycles     sort cycles       cell, beats in cycles
   ========= ============= =============== ================= ======================
   96        1,227         1,207           829               48 in 48
   112       1,231         1,244           965               56 in 56
   128       1,239         1,237           1,101             64 in 64
   144       1,253         1,239           1,193 to 1,203    72 in 72
   160       1,244         1,248           1,181             80 in 80
   ========= ============= =============== ================= ======================

The row of 112 is that of the built design (runs 121 to 124). The
``cells`` run passed at every count as well.

6. Clean-clone run
==================

Commit 6cbee7d, whose later changes are documents only, was cloned into an
empty folder with ``build/`` linked to a new, empty folder and built with
``make signoff THREADS=4 SIGNOFF_ARGS=--release`` from 06:38:43 to 07:43:04
UTC. Both final DEFs came out byte for byte as runs 118 and 120 (28327b0b...
and 9d9ec4fc...), and the L's views as the committed ones. The four sign-off
runs passed with the release bars, 29 checks each with ``record`` compared
against ``runs/signoff.csv``, and ``lock`` not applicable in the clone.

.. table:: Clean-clone sign-off runs

   ==== ========================================= ========= ========= ===================================
   Run  Configuration                             Start     End       Verdict
   ==== ========================================= ========= ========= ===================================
   126  ``signoff/gadulka_cse_g125.toml``         06:45:44  07:04:41  SIGNOFF PASS, 29 checks, release
   127  ``signoff/gadulka_cse.toml``              07:04:48  07:21:32  SIGNOFF PASS, 29 checks, release
   128  ``signoff/gadulka_cse_r_g125.toml``       06:46:06  07:04:57  SIGNOFF PASS, 29 checks, release
   129  ``signoff/gadulka_cse_r.toml``            07:05:05  07:23:05  SIGNOFF PASS, 29 checks, release
   ==== ========================================= ========= ========= ===================================

Every figure equals that of runs 121 to 124. ``make signoff`` exited with 2
on the listed misses alone:

.. code-block:: text

   signoff: handoff-check failed
   signoff: handoff-check-grades failed
   r-own-checks: r-measure failed
   r-own-checks: r-handoff-check failed

7. Not met or not checked
=========================

- The placed aim of 105 ps after the trial repair is missed on both
  products, as in earlier releases: the L's -27.4 ps with 1,717 endpoints
  below it, the derivative's +1.2 ps with 1,091 (section 1). Sign-off
  passes at both grades.
- The derivative's layer RC check fails on M6 capacitance (-6.0% against
  the 5% aim). The kit set-up's layer table stays as it is.
- The timing abstracts' accuracy target stays open for both products.
- The L's setup at 1.25 GHz is +6.4 ps against +14.8 ps in release 4.0,
  on the same ``eg_ready`` paths. Its ``eg_data`` outputs needed the second
  ECO round (section 2). The derivative's hold at FF is +4.8 ps against
  +6.7 ps. Neither fails a check.
- The clock skew of the L rose from 20.9 to 30.8 ps, within the sign-off
  limits, and was not traced.
- Runs 116, 117 and 119 were layouts or trials that were not kept. The
  flow's stamps reran only the ECO and later stages for run 118 and the
  floorplan and later stages for run 120.
- The three cases of ``port_cases`` were seen to fail on release 4.0's RTL
  in the two-state simulator. The bench's access-error run and bus monitor
  expected the ERROR response to go on at the first edge in reset, which
  the datasheet rules out, and now expect 1 and OKAY there (commit
  664667a); on release 4.0's RTL they fail with the new expectation.
