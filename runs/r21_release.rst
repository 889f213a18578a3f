..
   --------------------------------------------------------------------------
   r21_release.rst : release 2.0 from a clean clone
   --------------------------------------------------------------------------

==============================
Runs 70 to 72: Release 2.0
==============================

Release 2.0 is commit f012f08. It was cloned into an empty folder beside the
project's own checkout, with ``build/`` linked to a new, empty folder, and
built from nothing: ``make signoff THREADS=4`` (run 70: the kit set-up,
synthesis at 0.8 ns, the layout flow with its ECO and power recovery
stages, the hand-off views, the sign-off command at both grades and the
project's own checks). Once the hand-off views were written, ``signoff run
signoff/gadulka_cse_g125.toml --release --out build/signoff/release_g125``
(run 71) and then ``signoff run signoff/gadulka_cse.toml --release --out
build/signoff/release_g100`` (run 72) ran beside it on the finished layout.

.. table:: Release runs

   ==== ================================================= =================== =================== ====
   Run  Command                                           Start (UTC)         End (UTC)           Exit
   ==== ================================================= =================== =================== ====
   70   ``make signoff THREADS=4``                        2026-12-21 15:17:27 2026-12-21 17:12:27 2
   71   ``signoff run ...g125.toml --release``            2026-12-21 15:29:37 2026-12-21 16:09:18 0
   72   ``signoff run ...cse.toml --release``             2026-12-21 16:09:18 2026-12-21 16:47:14 0
   ==== ================================================= =================== =================== ====

In another clean clone of the same commit, ``.ci/run`` ran with an empty
``HOME`` from 15:17:32 to 15:29:16 UTC and exited with 0 (``make ci``: both
grades' testbench through the sign-off command, mutants and coverage, the
reset check, placement, the floorplan check, the placed-netlist equivalence
and the early sign-off run at both grades, with the bad-input cases of the
project's own checks).

1. Rebuild
==========

The clone rebuilt run 67's layout exactly. Its final DEF has the sha256
381731efe773378c..., the hash that the layout tables generated from run 67
name in their header (Gadulka-CSE Integration Notes, sections 3, 7 and 8).
The LEF and the three Liberty abstracts that it built equal the committed
views (the sign-off ``rebuilt`` check, 4 of 4 items, at both grades).

The kit calibration tables are those of layout C1, the grade's first
layout (run record 17). A calibration from the released layout would move
M7's capacitance by 3.7% and the global-route estimate scale by 3.1%,
beyond the kit's 2.5% band for keeping a value, and so change the layout
that it measured. The calibration in force held on the released layout:
every stage margin and the correlation passed (section 2).

2. Verdicts
===========

The sign-off command of run 70 ended in ``SIGNOFF PASS gadulka_cse_g125:
30 passed`` and ``SIGNOFF PASS gadulka_cse: 30 passed`` (not applicable:
frozen, antenna, levels, faults), with ``record`` (23 of 23 figures within
2% of ``runs/signoff.csv``, the record of runs 68 and 69), ``rebuilt`` and
``lock`` among the passed checks. Runs 71 and 72, with the release bars,
ended in the same verdicts, and their reports mark each run as a release
(``release: true``, nothing left unrun). Their figures equal run 70's:

.. table:: Release figures

   ==================================== ============== ==============
   Figure                               1.25 GHz       1.0 GHz
                                        (runs 70, 71)  (runs 70, 72)
   ==================================== ============== ==============
   Setup slack, SS, ``func`` (ps)       +17.9          +217.9
   Hold slack, FF (ps)                  +6.1           +6.1
   Clock skew (ps)                      23.5           23.5
   Block power, TT, workload (mW)       89.60          72.07
   Static drop, worst rail (%)          1.77           1.42
   Die area (um2)                       45,083         45,083
   Cell area (um2)                      8,163.5        8,163.5
   ==================================== ============== ==============

``make signoff`` exited with 2 because one of the project's own checks
missed, the timing abstract's accuracy target listed in ``signoff/pending``::

    check_liberty: MISS SS: 422 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 1.73 ps
    check_liberty: MISS TT: 43 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 6.41 ps
    check_liberty: MISS FF: 1 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 6.36 ps
    handoff-check: handoff-check-liberty-target failed
    signoff: handoff-check failed

The other own checks passed on the same layout::

    RESET_X PASS
    56 passed, 0 failed                                   (make floorplan-check)
    Verdict: EQUIVALENT (exit 0)                          (make equiv: synthesized netlist)
    Verdict: EQUIVALENT (exit 0)                          (make equiv: placed netlist)
    layer_rc: PASS every judged layer within 5% of extraction
    PASS global route: 98.4% of the worst 1000 endpoints within 15 ps of sign-off, target at least 90%
    PASS margin place: 79 of 25916 endpoints (0.30%) lose more than 145 ps to sign-off, target under 2%
    PASS margin cts: 366 of 25916 endpoints (1.41%) lose more than 55 ps to sign-off, target under 2%
    PASS margin grt: 213 of 25916 endpoints (0.82%) lose more than 25 ps to sign-off, target under 2%
    PASS hold margin cts (shift): 2 of 3800 endpoints (0.05%) below 20 ps lose more than 7 ps to sign-off
    PASS hold margin grt (shift): 0 of 3789 endpoints (0.00%) below 20 ps lose more than 7 ps to sign-off
    slvt_cap: 3163 of 55368 cells are SLVT (5.7%, limit 25%)
    PASS utilization: 52.07 % of the L (39076.7 um2) at the start of placement, target 52 +- 0.5
    SCAN_SHIFT PASS
    check_lef: PASS outline of 6 vertices, 798 pins with 821 shapes
    check_liberty: PASS SS, no port slack of 783 better through the abstract than flat by more than 0.05 ps
    check_link: PASS 55377 cells of 257 masters, 796 ports against the LEF and 3 Liberty abstracts

The func-mode hold margins passed as the shift rows above did (0.05% and
0.00%). The placed trial's aim (``placed_slack_aim`` in ``signoff/pending``)
is not a check of ``make signoff``; it stays open with its figure of run 57.

3. What was not run
===================

The release ran 3 hours 10 minutes into its session, not at the start of
one. No whole ECO with a spare cell was run, and the Liberty views were
compared with flat timing under the 1.0 GHz grade's constraints only.
