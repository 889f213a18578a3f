..
   --------------------------------------------------------------------------
   r23_release21.rst : release 2.1 from a clean clone
   --------------------------------------------------------------------------

==============================
Runs 75 to 77: Release 2.1
==============================

Release 2.1 is commit 940dc7c: release 2.0's layout with ECO 1. The commit
was cloned into an empty folder beside the project's own checkout, with
``build/`` linked to a new, empty folder, on a machine that held no build
results. It was then built from nothing with ``make signoff THREADS=4``
(run 75). That command does the following, in order:

- the kit set-up and the synthesis of release 2.0's RTL;
- the base layout flow, with the check of its final DEF against run 67's
  sha256;
- the base hand-off views;
- ECO 1: the patched sources, their synthesis, the patch and its
  routing, and the ECO's final database;
- the ECO's hand-off views;
- the sign-off command with both ECO configurations;
- the project's own checks on the ECO;
- the base configurations' ``--only lock,rebuilt,design,bench``.

Once the ECO's views were written, two runs went beside it on the finished
ECO layout, one after the other:

- ``signoff run signoff/gadulka_cse_eco1_g125.toml --release --out
  build/signoff/release_g125`` (run 76);
- ``signoff run signoff/gadulka_cse_eco1.toml --release --out
  build/signoff/release_g100`` (run 77).

.. table:: Release runs

   ==== ================================================= =================== =================== ====
   Run  Command                                           Start (UTC)         End (UTC)           Exit
   ==== ================================================= =================== =================== ====
   75   ``make signoff THREADS=4``                        2026-12-21 22:06:59 2026-12-21 23:44:35 2   
   76   ``signoff run ...eco1_g125.toml --release``       2026-12-21 22:24:29 2026-12-21 22:56:30 0
   77   ``signoff run ...eco1.toml --release``            2026-12-21 22:56:30 2026-12-21 23:28:02 0   
   ==== ================================================= =================== =================== ====

In another clean clone of the same commit, ``.ci/run`` ran with an empty
``HOME`` and a bare environment. It ran from 22:07:01 to 22:18:37 UTC and
exited with 0. ``make ci`` covers:

- both grades' testbench through the sign-off command, with mutants and
  coverage;
- the patched testbench of ECO 1 at both grades (``--only
  lock,design,bench``);
- the reset check;
- placement and the floorplan check;
- the placed-netlist equivalence;
- the early sign-off run at both grades;
- the bad-input cases of the project's own checks.

1. Rebuild
==========

The clone rebuilt run 67's layout exactly, and the base check printed
``build/flow/gadulka_cse.final.def: OK`` against the sha256
381731efe773378c... recorded in ``eco/eco1/base.sha256``.

The routing stage needed four tries. Tries 1 to 3 each passed over a tap
with a marker, on ``net105`` and ``net81`` (flow README, section 12), as in
the layout of runs 73 and 74. The ECO's final DEF has the same sha256 as
the DEF that runs 73 and 74 signed off (260213cd9cd69200...). The LEF and
the three Liberty abstracts that the clone built are byte-equal to the
committed ``eco/eco1/views``.

2. Verdicts
===========

The sign-off command of run 75 ended in ``SIGNOFF PASS gadulka_cse_eco1_g125:
31 passed`` and ``SIGNOFF PASS gadulka_cse_eco1: 31 passed`` (not
applicable: antenna, levels, faults). Among the passed checks:

- ``record``: 23 of 23 figures within 2% of ``runs/signoff.csv``, the
  record of runs 73 and 74;
- ``rebuilt``: 4 of 4, the ECO views;
- ``frozen``: 17 of 17, against release 2.0's layout;
- ``goals``: 7 of 7;
- ``lock``.

Runs 76 and 77, with the release bars, ended in the same verdicts. Their
reports mark each run as a release (``release: true``, nothing left
unrun). Their figures equal run 75's and those of runs 73 and 74:

.. table:: Release figures

   ==================================== ============== ==============
   Figure                               1.25 GHz       1.0 GHz
                                        (runs 75, 76)  (runs 75, 77)
   ==================================== ============== ==============
   Setup slack, SS, ``func`` (ps)       +18.7          +218.7
   Hold slack, FF (ps)                  +6.1           +6.1
   Clock skew (ps)                      23.5           23.5
   Port skew (ps)                       11.9           11.9
   Block power, TT, workload (mW)       89.60          72.07
   Static drop, worst rail (%)          1.77           1.42
   Wire (um)                            475,239        475,239
   Die area (um2)                       45,083         45,083
   Cell area (um2)                      8,163.5        8,163.5
   Cells added, removed, moved          0, 0, 0        0, 0, 0
   Nets rerouted                        94             94
   ==================================== ============== ==============

An excerpt of run 77's report (``build/signoff/release_g100``) follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  bench        15 of 15 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  slack        36 of 36 items passed, 461 s
   PASS  frozen       17 of 17 items passed, 516 s
   PASS  rtl          6 of 6 items passed, 632 s
   PASS  lvs          7 of 7 items passed, 758 s
   PASS  gatesim      22 of 22 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1828 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gadulka_cse_eco1: 31 passed; not applicable: antenna, levels, faults

The ``goals`` items of both release runs read ``cells_added`` 0,
``cells_removed`` 0, ``cells_moved`` 0 (at most 0 each) and
``nets_rerouted`` 94 (at most 94).

3. Own checks
=============

``make signoff`` exited with 2. The only cause was one of the project's own
checks: the timing abstract's accuracy target, listed in
``signoff/pending``, missed on the pessimistic side as at runs 73 and 74.
An excerpt of ``make eco-handoff-check`` on the ECO views follows.

.. code-block:: text

   check_liberty: MISS SS: 422 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 1.73 ps
   check_liberty: MISS TT: 43 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 6.41 ps
   check_liberty: MISS FF: 1 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 6.36 ps
   eco-handoff-check: Liberty against flat timing, grade g125
   check_liberty: MISS SS: 114 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 1.73 ps
   check_liberty: MISS TT: 418 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 6.41 ps
   check_liberty: MISS FF: 1 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 6.36 ps
   eco-handoff-check: handoff-check-liberty-target failed at grade g125
   signoff: eco-handoff-check failed

At both grades' constraints, no port slack through the abstract was better
than flat timing (``check_liberty: PASS`` at SS, TT and FF). The
equivalence checker found the patched synthesis and the ECO's final
netlist EQUIVALENT to the patched RTL (exit 0). The other own checks
passed on the same layout:

.. code-block:: text

   RESET_X PASS                                          (patched RTL)
   SCAN_SHIFT PASS                                       (16 chains, ECO final netlist)
   check_lef: PASS outline of 6 vertices, 798 pins with 821 shapes
   check_link: PASS 55377 cells of 257 masters, 796 ports against the LEF and 3 Liberty abstracts
   check_spef: PASS .../gadulka_cse_SS.spef: every one of 58346 connected nets has a D_NET
   eco-base-case: pass, the base check fails on a wrong hash
   eco-equiv-case: pass, the ECO netlist differs from release 2.0's RTL
   eco-route-case: pass, the comparison fails on the moved segment of _000001_

The base configurations ran ``--only lock,rebuilt,design,bench`` on the
rebuilt base (``build/signoff/base_gadulka_cse_g125`` and
``base_gadulka_cse``). Both passed all four checks: ``lock`` 3 of 3,
``rebuilt`` 4 of 4, ``design`` 14 of 14 and ``bench`` 14 of 14. The base's
locked testbench therefore passes on release 2.0's RTL, and release 2.0's
committed views equal those that the clone rebuilt. Their verdict is
``SIGNOFF PARTIAL``, as for every ``--only`` run.

4. What was not run
===================

Release 2.1 ran at the start of a session, one minute after the session
began. This was not the session that made ECO 1: that session ended before
its release run had finished, and the machine was replaced. The release
therefore ran on a new machine of the same kind, with the same tool
versions (``tools/README.rst``, section 1).
