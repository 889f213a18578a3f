..
   --------------------------------------------------------------------------
   r17_correlation.rst : global-route correlation and shift hold at 800 ps
   --------------------------------------------------------------------------

==========================================================
Layouts C1 and C2: Global-Route Correlation and Shift Hold
==========================================================

Layouts C1 and C2 are the first two full layouts of the netlist at the
1.25 GHz grade's core period of 800 ps (``constraints/grade.mk``), built on
branch ``g125-corr`` with ``make kit``, ``make synth THREADS=4`` and ``make
layout THREADS=4``. Layout C1 was built with the set-up committed at
release 1.2 (calibration of run 48). Layout C2 was built with the set-up
that the kit's rule gives from C1's measured tables. Each was measured with
``make measure`` into its own folder, and timed by the sign-off command
with ``signoff run signoff/gadulka_cse_g125.toml --only timing``, as listed
below. The build folder is ``/var/cache/gadulka/wt_corr``.

.. table:: Layouts and their folders

   ====== ===================== ======================== ==========================
   Layout Set-up                Measurement              Sign-off timing
   ====== ===================== ======================== ==========================
   C1     Run 48's calibration  ``build/measure/c1``     ``build/signoff/timing_c1``
   C2     C1's tables, by rule  ``build/measure/c2``     ``build/signoff/timing_c2``
   ====== ===================== ======================== ==========================

Neither layout meets setup at 800 ps. The ECO left -32.9 ps (C1) and
-55.9 ps (C2) at SS, and the power recovery stage refused both databases
with ``recovery: FAIL the input violates setup; the ECO must leave no
violation``. The fill, final and GDS stages were then run by hand on the
ECO's database (copied to ``5_2_route.odb``), so that the layouts could be
measured. Recovery did not run on either.

1. Measurement at the layout's period
=====================================

The measurement scripts timed the layout against the functional
constraints without ``CLK_PERIOD_PS``, that is at the 1.0 GHz grade's
1000 ps. Every session that reads those constraints is now given
``CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS)``. Only ``stage_slack.tcl`` reads them,
and the exports, the extraction, the layer check and the route lengths read
none. Each slack table now names its mode and the clock period in force
(``mode func, clk period 800 ps``), and ``slack_compare.py`` refuses to
compare two tables that differ in either. The case ``grt_period`` of ``make
measure-cases`` gives it a global-route table whose header reads 1000 ps.
The default of 1000 ps in the constraints, which the 1.0 GHz grade's
sign-off uses, is unchanged.

2. Measurement on sign-off's parasitics
=======================================

Sign-off extracts with the platform's rules after it sets the cut layers
to 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8
and above), as its own parasitics log shows. The measurement extracted the
same layout with the same rules but without those resistances, and OpenRCX
then gave each cut about 0.5 ohm. On layout C1 the measurement's SPEF and
sign-off's ``SS.spef`` held the same capacitance (73,385.7 fF over 56,651
nets) but 10.83 against 19.30 Mohm of resistance, sign-off's a median 2.6
times the measurement's net for net. With the kit's new ``extract_rc.tcl``
the measurement's SPEF of C1 equals sign-off's net for net, in resistance
and capacitance alike.

The layer check had taken the light vias for extraction and handed them to
the set-up (``set_layer_rc -via V1 -resistance 5.632e-04``, 0.56 ohm), so
every stage estimate saw vias 30 times lighter than sign-off's. The check's
via lines on C1, before and after the fix to the extraction::

    V1     176555 vias, set 0.6 ohm, extracted 0.56 ohm each
    V1     176555 vias, set 0.6 ohm, extracted 17.20 ohm each

3. Cause of each class
======================

The endpoints outside 15 ps fell into two classes in release 1.2: chains of
FAx1 cells on short nets (``u_quant0``, ``u_quant1``), which read better at
sign-off than estimated, and long buffered write-data nets of the migration
queue, the FIFO SRAM and the drain, which read worse. Both were judged on
layout C1's global route against its sign-off slacks, per unit over the
worst 1,000 endpoints at sign-off, and per net over the 4,503 nets of their
paths.

**Long buffered nets: via resistance.** The committed estimate read the
resistance of the worst paths' nets 39.3% below sign-off's (738.8 against
1,217.5 kohm), and the capacitance 1.2% below. A net of many loads hangs
each load on its own stack of vias, so its delay to the far loads is where
the light vias show. The migration queue's data registers read a median
14.0 ps worse at sign-off than at global route, and made 59 of the 86
endpoints outside 15 ps. Measured against the measurement's own extraction,
which had the same light vias, the same global route read 96.7% within
15 ps, so the scripts had hidden the error they were meant to find.

**Short nets: pin access and hops.** On nets under 0.5 fF (3,273 of the
4,503) the estimate reads 8.4% more capacitance than sign-off with the
scale of 0.9517, about 0.010 fF a net, and 13.9% more at the layer values.
A two-pin net that extracts at 0.012 fF is estimated at 0.026 fF, with a
stub on M2 at each pin and a hop up to M3 and back through four vias. Each
FAx1 stage sees about 1% more load, which over a chain of them makes the
few picoseconds by which the quantizers' paths read slow at global route.
With the light vias the missing resistance hid this, and ``u_quant0`` read
a median 1.9 ps worse at sign-off. With sign-off's vias it reads 3.4 ps
better, the class as release 1.2 saw it.

Neither class follows a layer. A least-squares fit of the six layer values
to the extracted capacitance of the 4,503 nets, with the estimate's own
length on each layer found by raising each layer's value in turn, left
nets under 0.5 fF 10.8% heavy and nets over 8 fF 3.7% light, where the
layer values alone gave 13.9% and 2.0%. A single scale moves both classes
the same way (table below), as release 1.2 found. The rest of the long-net
deficit is coupling. On the paths of the 40 endpoints that read worst
against the estimate, most of them in the migration queue, nets over 8 fF
extract 31% above the estimate. The heaviest of them, two-pin nets of up to
25 fF, carry up to 71% of their capacitance as coupling to neighbouring
wires, which the layer average does not see.

4. Fix and its effect at global route
=====================================

The estimate takes sign-off's cut resistances through the calibration,
since the measurement now extracts with them. The kit's rule applied to
C1's tables (section 6) sets V1 to V6 to 17.2, 11.8 and 8.2 ohm, refits M7's
capacitance (4.3% above extraction, outside the 2.5% band) and keeps the
scale (1.2% light). The estimates were screened on C1's saved global route
against C1's sign-off slacks in func at 800 ps, as the table below gives.
Nothing else of the layout changes between the rows.

.. table:: Global-route estimates on layout C1 against its sign-off (worst 1,000 endpoints)

   ================================== ====== ====== ============== ========== ===========
   Estimate                           Within Median p5 to p95      u_quant0   u_migrate
                                      15 ps  (ps)   (ps)           median     median
   ================================== ====== ====== ============== ========== ===========
   Committed (vias 0.5 ohm, 0.9517)   91.4%  -3.1   -16.7 to +4.7  -1.9       -14.0
   Sign-off's vias, scale 0.9517      97.1%  -0.4   -12.2 to +8.0  +3.4       -8.6
   Sign-off's vias, scale 1           97.3%  +2.1   -7.1 to +11.2  +6.0       -3.6
   C2's set-up (kit's rule from C1)   97.1%  -0.3   -12.3 to +7.7  +3.3       -9.0
   ================================== ====== ====== ============== ========== ===========

C2's set-up is the second row with M7 refitted. The scale stays, because it
holds within its band and a scale of 1 only trades the quantizers for the
migration queue. Against the measurement's old extraction, the committed
estimate read 96.7% on the same global route.

Layout C2, built with that set-up, read 95.4% within 15 ps on its own
sign-off parasitics (median +3.2 ps, p5 -7.6, p95 +11.8 ps). The migration
queue's data registers read a median 2.7 ps better at sign-off, and the
quantizers 5.8 ps (``u_quant0``) and 4.9 ps (``u_quant1``) better, the
short-net class. Of the 46 endpoints outside, 17 are in ``u_migrate``, 16
are the input registers of ``in_data``, whose port budgets count from the
mean clock arrival, and 8 are in ``u_drain``. The correlation of each full
layout of this job is listed below.

.. table:: Global-route correlation of the layouts (worst 1,000 endpoints, func, 800 ps)

   ====== ==================== ======================== ====================
   Layout Set-up               Measurement's old        Sign-off's own
                               extraction (0.5 ohm)     parasitics
   ====== ==================== ======================== ====================
   C1     Run 48's calibration 96.7%, median -0.4 ps    91.4%, median -3.1 ps
   C2     C1's tables, by rule not measured             95.4%, median +3.2 ps
   ====== ==================== ======================== ====================

One estimate that splits the classes by layer was screened on both global
routes: M2, which in the estimate is mostly pin access (30% of the length
of nets under 0.5 fF, 3% of nets over 8 fF), at 0.70 of its value, M3 at
0.90 and M4 to M7 unscaled, the best fit of the worst paths' nets by size.
It moved the quantizers to +2.1 ps on C2 but the migration queue from
-9.0 to -14.9 ps on C1, whose paths hold many short nets too, and read
94.2% on C2 and 88.9% on C1. It was not taken.

5. Hold margins in the shift mode
=================================

``make measure-hold`` now times hold at FF in ``shift`` as well as
``func``, at the stage and at sign-off, each on the parasitics of the setup
measurement, and judges each stage's margin in both. The kit's hold rule
takes a value for each mode and keeps the highest for the stage, so the
delay cells that the stage margin buys on shift paths rest on the shift
measurement too. On C1 the two modes read alike, as listed below.

.. table:: Hold margins on layout C1 (7 ps at both stages)

   ====== ===== ========= ======== ======== ======== =========
   Stage  Mode  Endpoints Beyond   Share    p98 (ps) Largest
   ====== ===== ========= ======== ======== ======== =========
   Tree   func  3,943     26       0.66%    4.9      16.4
   Tree   shift 3,944     26       0.66%    4.9      16.4
   Route  func  3,904     11       0.28%    3.2      12.6
   Route  shift 3,905     11       0.28%    3.2      12.6
   ====== ===== ========= ======== ======== ======== =========

They read alike because the functional constraints already time the scan
inputs. With ``scan_en`` held at 0 the multiplexer's data arc from SI is
cut, but the hold check at SI stays, so 3,300 of the 3,800 endpoints within
20 ps of hold at sign-off are SI pins in either mode. The shift mode adds
the 11,849 scan enable pins, all far from zero, and one endpoint within the
window. The worst hold slack at FF on sign-off's parasitics is +6.0 ps in
both modes on C1 and +6.6 ps on C2.

The new cases fail as follows on layout C2's measurement (``make
measure-cases``, in which every other case failed as before too, and ``make
kit-cases``). In ``hold_shift_shifted`` the 100 worst shift slacks at
sign-off are lowered by 15 ps, and the functional mode must still pass::

    == case grt_period
    slack_compare: FAIL .../cases/grt_period.slacks is timed in func at 1000 ps,
        .../layout/signoff.slacks in func at 800 ps
    == case hold_shift_shifted
    FAIL hold margin grt (shift): 101 of 4031 endpoints (2.51%) below 20 ps lose
        more than 7 ps to sign-off, target under 2%
    == case hold_shift_unjudged
    slack_compare: FAIL two sign-off tables of mode func: ...
    margins.tcl: build/kit/asap7/cases/shift_twice.txt:12: a second hold row of
        stage grt in shift
    kit-cases: the hold rule followed the shift row and refused the doubled one

6. Held-out measurement and refit
=================================

``make measure`` on layout C1 with the set-up that built it, before any
table was changed, read the figures below. The global route and the margins
are on sign-off's parasitics (the scripts of section 2), at 800 ps.

.. table:: Committed set-up on layout C1, and the set-up that the rule gives

   ============================= ========= ============ ========== ==========
   Check                         In force  C1           Target     Rule gives
   ============================= ========= ============ ========== ==========
   Global route, within 15 ps    -         91.4%        90%        -
   Estimate, worst-path C        0.9517    -1.2%        2.5% band  0.9517
   Estimate, worst-path R        0.5 ohm   -39.3%       -          17.2 ohm
   Placement margin              145 ps    1.19%        under 2%   145 ps
   Tree margin                   35 ps     4.77%        under 2%   55 ps
   Global-route margin           20 ps     2.17%        under 2%   25 ps
   Hold, tree (func, shift)      7 ps      0.66%, 0.66% under 2%   7 ps
   Hold, route (func, shift)     7 ps      0.28%, 0.28% under 2%   7 ps
   ============================= ========= ============ ========== ==========

The 98th percentiles of the setup loss were 130.6, 47.7 and 20.3 ps. The
tree and global-route margins of release 1.2 did not hold at 800 ps.
Layer RC passed on M2 to M7 (M7's capacitance 4.3% high, the rest within
1.6%), the SLVT share was 6.4% and the starting utilization 52.05%. The
tables went into ``kit/asap7/calibration`` and the set-up was made again,
and layout C2 was built with it.

``make measure`` on layout C2 with the set-up that built it passed every
check, as listed below.

.. table:: Layout C2 against the set-up that built it

   ============================= ========= ============ ========== ==========
   Check                         In force  C2           Target     Rule gives
   ============================= ========= ============ ========== ==========
   Global route, within 15 ps    -         95.4%        90%        -
   Estimate, worst-path C        0.9517    +2.5%        2.5% band  0.9517
   Estimate, worst-path R        17.2 ohm  +7.6%        -          17.2 ohm
   Placement margin              145 ps    0.45%        under 2%   145 ps
   Tree margin                   55 ps     0.57%        under 2%   35 ps
   Global-route margin           25 ps     0.80%        under 2%   25 ps
   Hold, tree (func, shift)      7 ps      0.10%, 0.10% under 2%   7 ps
   Hold, route (func, shift)     7 ps      0.02%, 0.02% under 2%   7 ps
   ============================= ========= ============ ========== ==========

The 98th percentiles of the setup loss were 124.5, 29.0 and 18.2 ps, and of
the hold loss 1.8 and 1.6 ps. The hold loss fell from C1 (4.9 and 3.2 ps),
since the estimate's vias now match. Layer RC passed, with M7's capacitance
again 4.0% high, so the rule would refit it a second time (0.1559 fF/um),
and the tree margin would come back down to 35 ps. C2's tables were not
taken into the calibration, because no layout was built with the set-up
that they give. The held calibration is C1's, which built C2.

7. What failed or was not checked
=================================

* Both layouts miss setup at 800 ps, so the power recovery stage refused
  them, and their fill and final stages ran on the ECO's database by hand.
  Sign-off's timing check failed on both: -34.1 ps on C1 and -49.7 ps on
  C2 (``setup/func/SS``, ``fp_ready`` to ``u_drain.entry0_gate.icg/ENA``).
  That path starts 500 ps after the mean clock arrival at the registers
  (about 235 ps) and ends at a clock gate whose clock arrives far earlier,
  so sizing on the stages between cannot close it. Its closure at 800 ps
  was not part of this work. No other part of the sign-off command was run,
  and no whole run.
* The flow's own extractions (ECO, power recovery, stage and clock reports)
  still set no cut resistances, so they read setup a little better than
  sign-off (C1: -32.9 ps after the ECO, -34.1 ps at sign-off). The
  hand-off extraction already sets them.
* The short-net excess and the coupling of long nets beside the write-data
  bundles stay in the estimate. Neither follows a layer value, and a remedy
  in the global router's use of M2 would need layouts of its own to judge.
* The correlation is judged in ``func`` at SS only, and only on two layouts
  of one netlist, so the spread between layouts at release 2.0 is not known.
