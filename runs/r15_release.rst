..
   --------------------------------------------------------------------------
   r15_release.rst : release 1.2 from a clean clone
   --------------------------------------------------------------------------

=======================
Runs 50 and 51: Release
=======================

Release 1.2 is commit e9d70ed. It was cloned into an empty folder beside the
project's own checkout, with ``build/`` linked to a new, empty folder, on a
machine whose build caches were empty as well, and built from nothing:
``make signoff THREADS=4`` (run 50: the kit set-up, synthesis, the layout
flow with its ECO and power recovery stages, the hand-off views, the
sign-off command and the project's own checks), then ``signoff run
signoff/gadulka_cse.toml --release --out build/signoff/release`` (run 51).
Run 51 was started once run 50's sign-off command had passed, while run 50's
own checks (reset check, floorplan check, equivalence, measurement, scan
shift and hand-off checks) still ran on the finished layout.

.. table:: Release runs

   ==== ============================================ =================== =================== ============
   Run  Command                                      Start (UTC)         End (UTC)           Exit
   ==== ============================================ =================== =================== ============
   50   ``make signoff THREADS=4``                   2026-12-21 09:33:27 2026-12-21 10:29:48 2
   51   ``signoff run ... --release``                2026-12-21 10:11:04 2026-12-21 10:28:58 0
   ==== ============================================ =================== =================== ============

In another clean clone of the same commit, ``.ci/run`` ran with an empty
``HOME`` from 09:33:39 to 09:43:10 UTC and exited with 0 (``make ci``: the
testbench through the sign-off command, the reset check, placement, the
floorplan check, the placed-netlist equivalence and the early sign-off run,
with the bad-input cases of the project's own checks).
After this record and the README had been committed (717eabc), ``.ci/run``
ran again in a clean clone of that commit with an empty ``HOME``, from
10:34:21 to 10:41:55 UTC, and exited with 0.

1. Rebuild
==========

The clone rebuilt run 48's layout exactly. Its final DEF has the sha256
57532bef68b38751..., the hash that the layout tables generated from run 48
name in their header (the tables of Gadulka-CSE Integration Notes, section
3), and so has its scan-chain file (ca571b4af519a5c3...). The LEF and the
three Liberty abstracts that it built equal the committed views (the
sign-off ``rebuilt`` check, 4 of 4 items). The kit calibration tables
committed from run 48 (``kit/asap7/calibration``) equal the tables that run
50's measurement wrote, apart from the line that names their source run.

2. Verdicts
===========

The sign-off command of run 50 ended in ``SIGNOFF PASS gadulka_cse: 30
passed; not applicable: frozen, antenna, levels, faults``, with ``record``
(23 of 23 figures within 2% of ``runs/signoff.csv``, the record of run 49),
``rebuilt`` and ``lock`` among the passed checks. Run 51, with the release
bars, ended in the same verdict, and its report marks the run as a release
(``release: true``, nothing left unrun). Its 112 figures equal run 50's,
except the simulator's run time.

``make signoff`` exited with 2 because one of the project's own checks
missed, the timing abstract's accuracy target listed in ``signoff/pending``::

    check_liberty: MISS SS: 432 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 10.36 ps
    check_liberty: MISS TT: 346 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 3.45 ps
    check_liberty: MISS FF: 2 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 3.35 ps
    handoff-check: handoff-check-liberty-target failed
    signoff: handoff-check failed

The other own checks passed on the same layout::

    RESET_X PASS
    55 passed, 0 failed                                   (make floorplan-check)
    Verdict: EQUIVALENT (exit 0)                          (make equiv: synthesized netlist)
    Verdict: EQUIVALENT (exit 0)                          (make equiv: placed netlist)
    layer_rc: PASS every judged layer within 5% of extraction
    PASS global route: 93.4% of the worst 1000 endpoints within 15 ps of sign-off, target at least 90%
    PASS margin place: 439 of 25308 endpoints (1.73%) lose more than 145 ps to sign-off, target under 2%
    PASS margin cts: 91 of 25308 endpoints (0.36%) lose more than 35 ps to sign-off, target under 2%
    PASS margin grt: 310 of 25308 endpoints (1.22%) lose more than 20 ps to sign-off, target under 2%
    PASS hold margin cts: 15 of 3304 endpoints (0.45%) below 20 ps lose more than 7 ps to sign-off, target under 2%
    PASS hold margin grt: 2 of 3366 endpoints (0.06%) below 20 ps lose more than 7 ps to sign-off, target under 2%
    scan_shift: all 16 chains passed
    check_lef: PASS outline of 6 vertices, 798 pins with 821 shapes
    check_liberty: PASS SS, no port slack of 783 better through the abstract than flat by more than 0.05 ps
    check_liberty: PASS TT, no port slack of 1566 better through the abstract than flat by more than 0.05 ps
    check_liberty: PASS FF, no port slack of 783 better through the abstract than flat by more than 0.05 ps
    check_link: PASS 52316 cells of 216 masters, 796 ports against the LEF and 3 Liberty abstracts
    check_spef: PASS (SS, TT, FF): every one of 55809 connected nets has a D_NET

The utilization (52.05%) and SLVT share (2.5%) of ``make measure`` are those
of run 48 as well.

3. Figures
==========

Run 50 gave the figures of run 49, the recorded sign-off of run 48's layout,
to the last digit.

.. table:: Sign-off figures, runs 49 and 50

   ================================ ============= =============
   Figure                           Run 49        Run 50
   ================================ ============= =============
   Setup slack, SS, ``func``        +56.569 ps    +56.569 ps
   Hold slack, FF                   +7.019 ps     +7.019 ps
   Power (workload, TT)             71.336 mW     71.336 mW
   Of it in the macros' libraries   60.720 mW     60.720 mW
   and the assumed macro power
   Standard cells                   10.616 mW     10.616 mW
   Clock power                      2.748 mW      2.748 mW
   Cell area                        7,827.65 um2  7,827.65 um2
   Cells placed                     52,307        52,307
   Cells at synthesis               45,550        45,550
   Wire length                      472,402 um    472,402 um
   Static drop, worst rail          1.35%         1.35%
   Clock skew                       33.2 ps       33.2 ps
   Port skew                        20.0 ps       20.0 ps
   Die area                         44,397.8 um2  44,397.8 um2
   Worst sort, random order         1,243 cycles  1,243 cycles
   Drain latency                    0 cycles      0 cycles
   ================================ ============= =============

Against release 1.1 (runs 33 and 34), standard-cell power fell from 17.37 to
10.62 mW (38.9%, target at least 10%) and cell area from 8,284.5 to
7,827.7 um2 (5.5%, target at least 5%). The run record "Runs 36 to 49: Power
and Area Recovery on the L" gives the before-and-after table, the fixes and
the five worst setup and hold paths of this layout.
