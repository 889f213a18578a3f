..
   --------------------------------------------------------------------------
   r28_release40.rst : release 4.0 from a clean clone
   --------------------------------------------------------------------------

==============================
Runs 111 to 114: Release 4.0
==============================

Release 4.0 is commit ec4277e. It holds both products with the SRAM clock
gating of run record 27, laid out from one synthesis of the main RTL, and
the planned size of 48,000 cells in the four limits files. The commit was
cloned into an empty folder outside the project's own checkout, with
``build/`` linked to a new, empty folder, and built from nothing with one
command::

   make signoff THREADS=4 SIGNOFF_ARGS=--release

``make signoff`` builds the kit set-up and the synthesis once and then runs
the two products side by side, each with its log in ``build/signoff``: the
L's layout at 4 threads and Gadulka-CSE-R's at 8, the views of each, both
configurations of each with the release bars, and each product's own
checks.

.. table:: Release runs

   ==== ========================================= ========= ========= ===================================
   Run  Configuration                             Start     End       Verdict
   ==== ========================================= ========= ========= ===================================
   111  ``signoff/gadulka_cse_g125.toml``         04:27:47  04:49:04  SIGNOFF PASS, 29 checks, release
   112  ``signoff/gadulka_cse.toml``              04:49:11  05:08:07  SIGNOFF PASS, 29 checks, release
   113  ``signoff/gadulka_cse_r_g125.toml``       04:27:37  04:48:47  SIGNOFF PASS, 29 checks, release
   114  ``signoff/gadulka_cse_r.toml``            04:48:54  05:07:50  SIGNOFF PASS, 29 checks, release
   ==== ========================================= ========= ========= ===================================

The times are UTC on 2026-12-23, from the first and the last file that each
run wrote. ``make signoff`` ran from 04:22:09 to 05:36:42 and exited with 2.
Every report holds ``release: true`` and nothing unrun. The ``lock`` check
is not applicable in the clone, which has no shared lock beside it
(``there is no ../shared/lock``). The same commit's ``signoff lock`` passed
in the project's checkout, 10 of 10 locked files unchanged.

1. What was rebuilt
===================

Both final DEFs came out byte for byte as those of the recorded layouts:
the L's as run 102's (sha256 9467d947...) and Gadulka-CSE-R's as run 103's
(a792aa16...). The views of each came out as the committed ones, which the
``rebuilt`` check of every run found equal (4 of 4). Every figure of runs
111 to 114 equals that of the recorded runs 104 to 107.

.. table:: Release figures

   ============================================ ============== ============== ============== ==============
   Figure                                       L, 1.25 GHz    L, 1.0 GHz     R, 1.25 GHz    R, 1.0 GHz
                                                (run 111)      (run 112)      (run 113)      (run 114)
   ============================================ ============== ============== ============== ==============
   Setup slack, SS (ps)                         +14.8          +214.8         +4.9           +204.9
   Hold slack, FF (ps)                          +6.0           +6.0           +6.7           +6.7
   Clock skew (ps)                              20.9           20.9           25.1           25.1
   Port skew (ps)                               11.2           11.2           14.4           14.4
   Power, TT (mW)                               68.93          55.61          69.59          56.14
   Static drop, worst rail (%)                  1.29           1.04           0.90           0.72
   Cell area (um2)                              8,162.1        8,162.1        8,223.8        8,223.8
   Die area, sign-off (um2)                     45,083         45,083         39,147         39,147
   ============================================ ============== ============== ============== ==============

2. The project's own checks
===========================

On the L: RESET_X PASS, EQUIVALENT for the synthesized and the placed
netlist, the floorplan check and its cases, SCAN_SHIFT PASS through all 16
chains, the spare report, the phase mutant case, and the hand-off checks
but for the accuracy target. On Gadulka-CSE-R: RESET_X PASS, EQUIVALENT for
the placed and the final netlist, SCAN_SHIFT PASS, the floorplan check and
its cases, the spare report, and the hand-off checks but for the accuracy
target.

``make signoff`` exited with 2 on the misses listed in ``signoff/pending``
and on nothing else:

.. code-block:: text

   signoff: measure failed
   signoff: handoff-check failed
   signoff: handoff-check-grades failed
   r-own-checks: r-measure failed
   r-own-checks: r-handoff-check failed

The L's tree setup margin (2.71%) and the derivative's layer RC, estimate
scale and tree hold margin (3.03%) are the measurements of run record 27,
section 6. The hand-off failures are the abstracts' accuracy target, missed
on the pessimistic side only (worst 13.94 and 20.28 ps).

3. Continuous integration
=========================

``.ci/run`` passed (exit 0) in another clean clone of commit ec4277e, with
an empty ``HOME`` and an empty build folder, from 06:13:39 to 06:23:48 UTC
(10.2 min), beside the project's own measurements of the main line's
layouts. It runs the function checks, the four-state reset check, the
cases, both products' placements with their floorplan checks, the placed
netlist's equivalence and the early sign-off check of both products.
