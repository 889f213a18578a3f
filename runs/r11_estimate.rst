..
   --------------------------------------------------------------------------
   r11_estimate.rst : global-route estimate scale and the release 1.1 layout
   --------------------------------------------------------------------------

====================================================
Runs 32 and 33: Global-route estimate and new layout
====================================================

Run 32 is a layout of the frozen RTL (0b0cd79) whose estimates on a global
route take the kit's layer capacitance scaled by 0.9517. Run 33 is its
sign-off with ``--record`` in both modes at SS, TT and FF, with ``make
measure`` and ``make handoff-check`` on the same saved layout. Synthesis,
floorplan and placement are byte-identical to those of run 28.

1. Cause
========

Run record 9 (section 4) put the global-route correlation miss down to
global routes 24% longer than the detailed ones. That comparison was wrong.
The 605,125 um of the global routes is the sum of the per-net report, which
adds one gcell (0.57 um) to each wire. The router's summary by layer, which
counts the routes' own segments, gives 484,045 um against 487,063 um
detailed on run 28's layout, 0.6% shorter (``make measure-lengths``). Only
the split between layers differs, as the table below shows.

.. table:: Wire length by layer, run 28 layout (um)

   ======= ============ ============
   Layer   Global route Detailed
   ======= ============ ============
   M2      35,401       58,424
   M3      128,252      116,950
   M4      96,197       86,252
   M5      95,447       101,726
   M6      83,124       74,182
   M7      45,625       49,528
   Total   484,045      487,063
   ======= ============ ============

The slack difference was split on the same 1,000 endpoints into clock and
data terms by timing each endpoint's worst path with both parasitics. The
launch and capture clocks each arrive about 6 ps later on the global-route
estimate, and cancel to within 1 ps. The data path from the launch is
6.5 ps slower at the median (10.5 ps in ``u_quant0``), and nearly all of it
is cell delay (5.3 ps median), not wire delay. The cells see more load.

The 5,054 nets of those paths read 5.1% more capacitance estimated than
extracted (4,687 against 4,461 fF), against 2.5% over all nets. Two terms
add up to this. Short nets carry a fixed excess of about 0.011 fF per
two-pin net, from the pin access and jogs that the estimate draws, which is
20% of a net under 0.5 fF on these paths. Longer nets of 1 to 5 fF on these
paths extract 13 to 19% below the kit's layer average even with their
detailed lengths, so the estimate, which uses that average, reads them
10 to 13% heavy. A single net shows both effects: the 72 um output net of
``u_drain.data0[150]`` ran on M7 and M5 in the global route and on M3 in the
detailed one, and read 14.4 fF estimated against 8.5 fF extracted.

2. Attempts
===========

Run record 9 lists the first two attempts: a layer reserve of 0.10 (no
change) and estimates from the extraction rules (79.1% on run 25's layout).
A finer gcell grid, which the issue proposed for the length, cannot be set.
The router ignores a gcell grid written into the database before it runs
(its routes and total stayed at 0.57 um gcells and 605,665 um) and offers
no option for the gcell size. Since the lengths agree, it would not have
addressed the cause.

The third attempt scales the layer capacitance of estimates on a global
route by the ratio of extracted to estimated capacitance on the nets of the
worst 1,000 setup paths at sign-off (``make measure-estimate``, kit README
section 4). It was screened first on run 28's saved global-route database
against run 29's sign-off slacks, beside the estimator's other settings, as
the table below gives.

.. table:: Screening on run 28's global route against run 29's sign-off

   ======================================== ========== =========== ============
   Estimate                                 Within     Median      p5 to p95
                                            15 ps      (ps)        (ps)
   ======================================== ========== =========== ============
   Layer values (release 1.0)               84.5%      +8.1        -3.6 to 19.3
   Gcell centres                            34.9%      +29.0       -3.2 to 57.5
   Extraction rules                         72.6%      +10.3       -0.4 to 23.9
   Via capacitance set to 0                 84.5%      +8.1        -3.6 to 19.3
   Layer C scaled by 0.976 (all nets)       90.0%      +6.2        -6.9 to 16.8
   Layer C scaled by 0.95 (worst paths)     93.6%      +4.4        -10.1 to 14.2
   ======================================== ========== =========== ============

The scale fitted over all nets (0.976) only reached the target, so the fit
takes the nets that the target judges. The scale is 0.9517, from run 29.

3. Run 32
=========

The scaled estimates act in the tree stage's hold repair on a global route,
in the global-route stage's repairs and in its reports. Global route itself
is unchanged: the same 0.57 um gcells, no overflow after 3 rounds (6 tracks
on 6 edges before the last), 3.2 s against 2.5 s on run 28's tree, and
0.6% shorter than the detailed routes again, as below.

.. table:: Wire length by layer, run 32 layout (um)

   ======= ============ ============
   Layer   Global route Detailed
   ======= ============ ============
   M2      35,238       58,709
   M3      128,166      117,103
   M4      96,278       86,051
   M5      95,555       102,087
   M6      83,266       74,143
   M7      45,621       48,988
   Total   484,124      487,081
   ======= ============ ============

``make measure`` on run 32's layout read 92.0% within 15 ps (median
+4.7 ps, p5 -9.9, p95 +15.4 ps), against 84.5% on run 28's. The estimate of
the worst paths' nets now reads 0.6% light, within the 2.5% hold band, so
the scale stays at 0.9517. The 80 endpoints still outside are listed below.

.. table:: Endpoints outside 15 ps, run 32

   ============= ================= ================= =================
   Unit          Endpoint          Sign-off better   Sign-off worse
   ============= ================= ================= =================
   ``u_quant0``  register D        27                0
   Ports         output            15                8
   ``u_migrate`` FIFO SRAM wd_in   0                 18
   ``u_quant1``  register D        4                 0
   ``u_prefix``  register D        3                 0
   ``u_drain``   register D        2                 1
   ``u_scatter`` register D        2                 0
   ============= ================= ================= =================

The FIFO SRAM data inputs now read worse at sign-off. Their nets are long
and run across the die, where extraction reads above the scaled estimate.

4. Run 33
=========

``signoff run signoff/gadulka_cse.toml --record`` on run 32's layout ended
in ``SIGNOFF PASS gadulka_cse: 29 passed; not applicable: frozen, antenna,
levels, faults, record`` after 25 min 43 s. The worst setup paths in
``func`` at SS and the worst hold paths at FF are below, from sign-off's
reports (``scripts/worst_paths.py``), with the columns of run record 9.

.. table:: Worst setup paths, ``func``, SS, run 33 (ps)

   ======= ====== ===== ====== ======= =========================================================== ===================
   Slack   Launch Data  Stages Capture Start to end                                                Largest cell delays
   ======= ====== ===== ====== ======= =========================================================== ===================
   +86.3   780.7  270.8 8      1198.4  ``eg_ready`` to ``u_migrate.buffer_count[1]``               FAx1 123, AO32x2 47
   +86.6   780.7  270.0 8      1198.3  ``eg_ready`` to ``u_migrate.buffer_count[2]``               FAx1 111, AO32x2 47
   +119.3  237.2  782.3 13     1191.4  ``u_quant1.digit_one[15]`` to ``u_quant1.product2[102]``    FAx1 432, SDFHx1 103
   +120.1  228.6  793.4 13     1193.4  ``u_quant0.digit_two[36]`` to ``u_quant0.product2[208]``    FAx1 476, SDFHx1 96
   +120.3  234.0  809.7 25     1196.0  ``u_migrate.last_face[0]`` to ``u_migrate.read_upper``      OAI22xp5 152,
                                                                                                   AO32x1 68
   ======= ====== ===== ====== ======= =========================================================== ===================

The fabric clock's worst setup path has +455.5 ps (``haddr[5]`` to
``u_regs.read_data[5]``) and the path-delay group +343.5 ps.

.. table:: Worst hold paths at FF, ``func`` and ``shift`` alike, ``clk``, run 33 (ps)

   ======= ====== ===== ====== ======= ========================================================================
   Slack   Launch Data  Stages Capture Start to end
   ======= ====== ===== ====== ======= ========================================================================
   +9.5    114.9  34.4  1      136.2   ``u_stage.bank1.read_data[40]`` to ``u_stage.bank3.read_data[41]``
   +9.7    112.9  38.4  1      133.4   ``u_quant1.record3[26]`` to ``u_quant0.digit_negative[7]``
   +9.8    114.5  37.3  1      135.6   ``u_scatter.record0[86]`` to ``u_scatter.skid_record0[114]``
   +9.9    116.1  26.3  1      136.3   ``u_seq.resident_count[1]`` to ``u_seq.resident_count[2]``
   +9.9    117.2  32.7  1      137.7   ``u_counters.select0[80]`` to ``u_counters.entry[82].value[0]``
   ======= ====== ===== ====== ======= ========================================================================

The fabric clock's worst hold path has +12.4 ps (``u_regs.last_departures[7]``
to ``u_cdc.config_hold[204]``) in both modes.

Setup at SS is 1.2 ps below release 1.0 (+86.3 against +87.5 ps) on the
same port path, whose data takes 1.0 ps more. Global route now estimates
that path lighter, so its repair upsized less on it. Hold at FF is 0.01 ps
below (+9.541 against +9.550 ps). Both stay above the +78 ps and +8 ps that
release 1.1 must hold.

Excerpt of the run's log::

    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  slack        36 of 36 items passed, 425 s
    PASS  routing      6 of 6 items passed, 1075 s
    PASS  ir           2 of 2 items passed, 1083 s
    PASS  drc          3 of 3 items passed, 1397 s
            note: 73574 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gadulka_cse: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. table:: Sign-off figures, runs 29 and 33

   ================================ ========== ==========
   Figure                           Run 29     Run 33
   ================================ ========== ==========
   Setup slack, func, SS            +87.5 ps   +86.3 ps
   Setup slack, shift, SS           +343.5 ps  +343.5 ps
   Hold slack, func and shift, FF   +9.5 ps    +9.5 ps
   Hold slack, func, SS             +22.0 ps   +22.0 ps
   Clock skew, clk                  23.5 ps    22.2 ps
   Clock insertion delay, SS        211.7 ps   211.8 ps
   Port skew                        14.0 ps    12.6 ps
   Static drop, worst rail          1.44%      1.44%
   Power (workload, TT)             78.1 mW    78.1 mW
   Router markers                   0          0
   Cell area                        8,282 um2  8,285 um2
   ================================ ========== ==========

The routed layout is in ``doc/images/gadulka_cse_routed.png`` (run 32).

5. Measurement and views of run 33
==================================

``make measure`` on the same saved layout passed every check: layer RC of
M2 to M7 within 0.1% (R) and 1.7% (C), the global-route correlation above,
the stage margins (0.68%, 0.61% and 1.20% of the endpoints beyond 170, 40
and 15 ps), 4.0% SLVT cells and 52.03% starting utilization. Its tables are
the kit's calibration tables, and every value in them held, so the set-up
generated from them equals the one that built run 32. A rebuild of run 32
from those tables gave a byte-identical final DEF.

The hand-off views were built again from run 32's layout with the timing
abstract of views README section 3, whose tables are moved to the block's
own timing of each port and whose clock-to-output tables carry 1 ps more.
``make handoff-check`` then gave the results below, and ``make
handoff-cases`` failed every check on its damaged view.

.. table:: Hand-off checks, run 32's layout

   ================================= ======================================================
   Check                             Result
   ================================= ======================================================
   ``handoff-check-lef``             PASS, outline of 6 vertices, 798 pins
   ``handoff-check-liberty``         PASS at SS, TT and FF, no port slack better than flat
                                     timing by more than 0.05 ps (most optimistic -0.13,
                                     -0.04 and -0.05 ps)
   ``handoff-check-liberty-target``  MISS, 428, 294 and 8 port slacks more than 1 ps and
                                     1% below flat timing, worst 8.65 ps (``hwdata[13]``
                                     setup, SS)
   ``handoff-check-link``            PASS, 58,823 cells of 247 masters, 796 ports
   ``handoff-check-spef``            PASS, 62,313 connected nets in each SPEF
   ================================= ======================================================

On release 1.0's views the same optimism check fails at 43 ports at SS
(worst 5.81 ps at ``in_valid``), 387 at TT and 305 at FF.

6. Not done
===========

The per-layer split still differs (M2 carries 35 um of global route for
every 58 um detailed), and the 80 endpoints outside 15 ps are not studied
further. The 1 ps output guard was sized from one stronger driver
and load (``BUFx6f_ASAP7_75t_R``, 25 fF) on release 1.0's layout and was
not measured again on run 32's.
