..
   --------------------------------------------------------------------------
   r10_release.rst : release 1.0 from a clean clone
   --------------------------------------------------------------------------

=======================
Runs 30 and 31: Release
=======================

Release 1.0 is commit d253c3b. It was cloned into an empty folder beside the
project's other checkouts, with ``build/`` linked to a new, empty folder, and
built from nothing: ``make signoff`` (run 30: synthesis, the kit set-up,
the layout flow with its ECO stage, the hand-off views, the sign-off command
and the project's own checks), then ``signoff run signoff/gadulka_cse.toml
--release`` (run 31).

.. table:: Release runs

   ==== ============================================ =================== =================== ============
   Run  Command                                      Start (UTC)         End (UTC)           Exit
   ==== ============================================ =================== =================== ============
   30   ``make signoff``                             2026-12-20 23:27:55 2026-12-21 00:19:55 2
   31   ``signoff run ... --release``                2026-12-21 00:19:55 2026-12-21 00:43:22 0           
   ==== ============================================ =================== =================== ============

1. Rebuild
==========

The clone rebuilt the signed-off layout exactly. Its synthesized netlist,
final DEF and the four committed views (LEF and the three Liberty
abstracts) are byte-identical to those of run 28 and run 29, and the sign-off
``rebuilt`` check passed on them. The kit set-up generated from the
committed calibration tables equals the one that built run 28.

2. Verdicts
===========

The sign-off command of run 30 ended in ``SIGNOFF PASS gadulka_cse: 30
passed; not applicable: frozen, antenna, levels, faults``, with ``record``
(23 of 23 figures within 2% of ``runs/signoff.csv``) and ``lock`` among the
passed checks. Run 31, with the release bars, ended in the same verdict, ``SIGNOFF PASS
gadulka_cse: 30 passed; not applicable: frozen, antenna, levels, faults``,
and its report marks the run as a release (``release: true``, nothing left
unrun).

``make signoff`` exited with 2 because two of the project's own checks
missed, as listed in ``signoff/pending``::

    FAIL global route: 84.5% of the worst 1000 endpoints within 15 ps of sign-off, target at least 90%
    signoff: measure failed
    check_liberty: FAIL SS: 3 port slacks differ by more than 1.0 ps and 1.0%
    check_liberty: FAIL TT: 8 port slacks differ by more than 1.0 ps and 1.0%
    check_liberty: FAIL FF: 8 port slacks differ by more than 1.0 ps and 1.0%
    signoff: handoff-check failed

The other own checks passed: ``make reset-x``, ``make floorplan-check`` (55
of 55), ``make equiv`` (synthesized and placed netlists equivalent to the
RTL), the rest of ``make measure`` (layer RC, stage margins, SLVT share,
utilization), ``make scan-shift`` (16 chains), and the LEF, link and SPEF
checks of the views.

3. Figures
==========

The figures equal those of run 29 (``runs/r09_closure.rst``), since the
layout is the same.

.. table:: Release figures

   ================================ ==============
   Figure                           Runs 30 and 31
   ================================ ==============
   Setup slack, func, SS            +87.5 ps
   Setup slack, shift, SS           +343.5 ps
   Hold slack, func and shift, FF   +9.5 ps
   Clock skew, clk                  23.5 ps
   Static drop, worst rail          1.44%
   Power (workload, TT)             78.1 mW
   Synthesized cells                49,686
   Placed cells                     58,768
   Die area                         45,244 um2
   Router markers                   0
   ================================ ==============
