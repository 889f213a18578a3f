..
   --------------------------------------------------------------------------
   r12_release.rst : release 1.1 from a clean clone
   --------------------------------------------------------------------------

=======================
Runs 34 and 35: Release
=======================

Release 1.1 is commit df1f111. It was cloned into an empty folder beside the
project's own checkout, with ``build/`` linked to a new, empty folder, and
built from nothing: ``make signoff`` (run 34: synthesis, the kit set-up, the
layout flow with its ECO stage, the hand-off views, the sign-off command and
the project's own checks), then ``signoff run signoff/gadulka_cse.toml
--release --out build/signoff/release`` (run 35). Run 35 was started once
run 34's sign-off command had passed, while its own checks (measurement,
scan shift and hand-off checks) still ran on the finished layout.

.. table:: Release runs

   ==== ============================================ =================== =================== ============
   Run  Command                                      Start (UTC)         End (UTC)           Exit
   ==== ============================================ =================== =================== ============
   34   ``make signoff``                             2026-12-21 04:17:22 2026-12-21 05:08:15 2
   35   ``signoff run ... --release``                2026-12-21 04:53:40 2026-12-21 05:17:48 0
   ==== ============================================ =================== =================== ============

1. Rebuild
==========

The clone rebuilt run 32's layout exactly. Its synthesized netlist and final
DEF are byte-identical to those of runs 32 and 33, and so are the LEF and the
three Liberty abstracts that it built, which equal the committed views. The
kit set-up generated from the committed calibration tables (run 33) equals
the one that built run 32.

2. Verdicts
===========

The sign-off command of run 34 ended in ``SIGNOFF PASS gadulka_cse: 30
passed; not applicable: frozen, antenna, levels, faults``, with ``record``
(23 of 23 figures within 2% of ``runs/signoff.csv``), ``rebuilt`` and
``lock`` among the passed checks. Run 35, with the release bars, ended in the
same verdict, ``SIGNOFF PASS gadulka_cse: 30 passed; not applicable:
frozen, antenna, levels, faults``, and its report marks the run as a release
(``release: true``, nothing left unrun).

``make signoff`` exited with 2 because one of the project's own checks
missed, the timing abstract's accuracy target listed in ``signoff/pending``::

    check_liberty: MISS SS: 428 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 8.65 ps
    check_liberty: MISS TT: 294 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 8.06 ps
    check_liberty: MISS FF: 8 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 7.86 ps
    handoff-check: handoff-check-liberty-target failed
    signoff: handoff-check failed

The other own checks passed: ``make reset-x``, ``make floorplan-check`` (55
of 55), ``make equiv`` (synthesized and placed netlists equivalent to the
RTL), ``make measure`` (layer RC, global-route correlation 92.0%, stage
margins, SLVT share, utilization), ``make scan-shift`` (16 chains), and the
LEF, Liberty optimism, link and SPEF checks of the views. No port slack
through the abstracts was better than flat timing by more than 0.05 ps at
any corner (most optimistic -0.13 ps at SS).

3. Figures
==========

Run 34 gave the figures of run 33 to the last digit, as the table below
shows for the recorded ones.

.. table:: Sign-off figures, runs 33 and 34

   ================================ ========== ==========
   Figure                           Run 33     Run 34
   ================================ ========== ==========
   Setup slack, SS                  +86.302 ps +86.302 ps
   Hold slack, FF                   +9.541 ps  +9.541 ps
   Power (workload, TT)             78.102 mW  78.102 mW
   Cell area                        8,284.5    8,284.5
                                    um2        um2
   Wire length                      486,420 um 486,420 um
   Worst sort, random order         1,243      1,243
                                    cycles     cycles
   ================================ ========== ==========

The worst sort of all bench runs is 1,243 cycles, which the ``orders`` run
prints for random order (``bench_sort_cycles_random``). The ``workload`` run's
worst step is 1,230 cycles.
