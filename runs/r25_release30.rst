..
   --------------------------------------------------------------------------
   r25_release30.rst : release 3.0 from a clean clone
   --------------------------------------------------------------------------

==============================
Runs 88 to 91: Release 3.0
==============================

Release 3.0 is commit a6a61f2. It holds two products: the L as release 2.1,
and Gadulka-CSE-R, the rectangular derivative. The commit was cloned into an
empty folder beside the project's own checkout, with ``build/`` linked to a
new, empty folder, and built from nothing with one command::

   make signoff THREADS=4 SIGNOFF_ARGS=--release

``make signoff`` builds the kit set-up and ECO 1's patched synthesis, which
both products use, and then runs the two products side by side, each with
its log in ``build/signoff``:

- the L: the kit set-up and release 2.0's synthesis, the base layout at 4
  threads with the check of its final DEF against run 67's sha256, the base
  views, ECO 1 on the base layout, the ECO's views, both ECO configurations,
  the project's own checks on the ECO, the base configurations' ``--only
  lock,rebuilt,design,bench``, and the hashes of ECO 1's final DEF and GDS
  content with their cases;
- Gadulka-CSE-R: its layout at 8 threads, its views named
  ``gadulka_cse_r``, both configurations, and its own checks.

``SIGNOFF_ARGS=--release`` makes every full run of the sign-off command a
run with the release bars, so that runs 88 to 91 are both the sign-off of
``make signoff`` and the release runs.

.. table:: Release runs

   ==== ========================================= ========= ========= ===================================
   Run  Configuration                             Start     End       Verdict
   ==== ========================================= ========= ========= ===================================
   88   ``signoff/gadulka_cse_eco1_g125.toml``    03:22:24  03:54:56  SIGNOFF PASS, 31 checks, release
   89   ``signoff/gadulka_cse_eco1.toml``         03:55:04  04:20:56  SIGNOFF PASS, 31 checks, release
   90   ``signoff/gadulka_cse_r_g125.toml``       03:10:53  03:39:24  SIGNOFF PASS, 30 checks, release
   91   ``signoff/gadulka_cse_r.toml``            03:39:33  04:12:34  SIGNOFF PASS, 30 checks, release
   ==== ========================================= ========= ========= ===================================

The times are UTC on 2026-12-22, from the first and the last file that each
run wrote. ``make signoff`` ran from 02:59:15 to 04:52:59 and exited with 2.
Every report holds ``release: true`` and nothing unrun.

1. What was rebuilt
===================

The L's base DEF came out with run 67's sha256 (381731ef...), ECO 1's final
DEF with that of release run 75 (260213cd...), and the content of ECO 1's
GDS with the hash of release run 75 (e7ff40a1...), which ``make signoff``
now checks. The cases that must fail did so: a wrong base hash, the ECO
netlist against release 2.0's RTL, a moved held segment, an ECO DEF with a
moved filler, and an ECO GDS with a moved shape, while a changed GDS date
left the content hash as it was.

Gadulka-CSE-R's final DEF came out byte for byte as that of run 85
(de417a63...), and its views as those committed in
``gadulka_cse_r/views``, which the ``rebuilt`` check of runs 90 and 91
found equal (4 of 4). Every figure of runs 88 to 91 equals that of the
recorded runs, 73 and 74 for the L and 86 and 87 for the derivative.

.. table:: Release figures

   ============================================ ============== ============== ============== ==============
   Figure                                       L, 1.25 GHz    L, 1.0 GHz     R, 1.25 GHz    R, 1.0 GHz
                                                (run 88)       (run 89)       (run 90)       (run 91)
   ============================================ ============== ============== ============== ==============
   Setup slack, SS (ps)                         +18.7          +218.7         +29.5          +229.5
   Hold slack, FF (ps)                          +6.1           +6.1           +6.4           +6.4
   Clock skew (ps)                              23.5           23.5           24.2           24.2
   Port skew (ps)                               11.9           11.9           14.3           14.3
   Power, TT (mW)                               89.60          72.07          90.47          72.77
   Static drop, worst rail (%)                  1.77           1.42           1.24           0.99
   Cell area (um2)                              8,163.5        8,163.5        8,199.6        8,199.6
   Die area, sign-off (um2)                     45,083         45,083         39,147         39,147
   ============================================ ============== ============== ============== ==============

2. The project's own checks
===========================

On the L: RESET_X PASS on the patched RTL, the team's equivalence checker
EQUIVALENT for the patched synthesis and the final netlist, SCAN_SHIFT PASS
through all 16 chains, the three ECO cases, the hand-off checks but for the
accuracy target, and the base configurations' ``lock``, ``rebuilt``,
``design`` and ``bench`` at both grades.

On Gadulka-CSE-R: RESET_X PASS, EQUIVALENT for the placed and the final
netlist, SCAN_SHIFT PASS through all 16 chains, the floorplan check 60 of 60
and its three cases, the spare report (832 cells), the hand-off checks but
for the accuracy target, the comparison of every renamed view with its
source, and the three view cases. The measurements gave the figures of run
85: every one passes but the layer capacitance of M6 and M7.

``make signoff`` exited with 2 on three listed misses and on nothing else:

.. code-block:: text

   signoff: eco-handoff-check failed
   r-own-checks: r-measure failed
   r-own-checks: r-handoff-check failed

The first and the third are the timing abstract's accuracy target, missed on
the pessimistic side only, and the second is the M6 and M7 capacitance of
the kit's layer table on the rectangle. All three stand in
``signoff/pending`` with their figures.

3. Continuous integration
=========================

``.ci/run`` passed (exit 0) in another clean clone, of commit 0c79499, with
an empty ``HOME`` and an empty build folder, from 03:01:37 to 03:26:31 UTC
(24.9 min), beside the release run, and again on commit 5e003f6, whose
changes after the release are documents only, alone on the machine from
04:58:27 to 05:19:17 UTC (20.8 min). It now checks release 2.1's 163 layout
inputs and runs the derivative's placement, its floorplan check and the
early sign-off check of both derivative configurations.
