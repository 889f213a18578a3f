..
   --------------------------------------------------------------------------
   r06_correlation.rst : layer RC, global-route correlation and margins
   --------------------------------------------------------------------------

==============================================================================
Runs 12, 13 and 16 to 18: Layer RC, Global-Route Correlation and Stage Margins
==============================================================================

The five targets that the sign-off command does not measure were measured
with ``make measure`` (``scripts/measure/measure.mk``) on two routed layouts
of the flow, and the kit's correlation and margin tables were written from
the results. The current figures are those of run 17. Three targets are met
(SLVT, utilization and the global-route margin). The layer RC and the
global-route correlation miss because the kit's capacitances lie 9% to 25%
above extraction on M2 to M6, and the placement and clock-tree margins miss.

1. Layouts
==========

The flow was rerunning during the session, so every measurement reads a
copy of one flow run (``build/measure/layout``), which the make fragment
takes only when the stage files are in flow order. During a flow run it
refused as follows, and ``MEASURE_REFRESH=0`` measured the copy in hand::

   snapshot: FAIL .../3_place.odb is older than .../gadulka_cse.floorplan.def,
   so they are not of one flow run

Both layouts come from
the same synthesized netlist, ``build/synth/gadulka_cse.synth.v`` of
17:53:51 UTC (sha256 c7a1b402..., 50,578 cells), whose newest RTL commit
then was 0b0cd79.

.. table:: Layouts and runs

   ====== =============================== ========================================================
   Runs   Routed DEF (UTC)                Stage databases (UTC)
   ====== =============================== ========================================================
   12, 13 2026-12-20 18:17:49             placement 18:14:23, tree 18:15:15, global route 18:15:49
   16-18  2026-12-20 18:43:31             placement 18:39:08, tree 18:40:09, global route 18:40:52
   ====== =============================== ========================================================

Runs 12, 16 and 17 are ``make -j2 measure MEASURE_RUN=...`` (6 minutes at 4
threads a tool). Runs 13 and 18 repeat the global-route timing by hand with
a changed layer RC (section 5). Run 16 sourced the constraints before the
parasitics were read, which section 7 corrects. The layout of runs 16 to 18
is the final layout of run 15.

2. Method
=========

Timing is OpenSTA in openroad at SS (the kit's SS lists and the macros'
Liberty) with the functional constraints, 5% OCV included, over all 25,169
setup endpoints. The flow's engine writes each stage database as DEF
together with its own parasitic estimate as SPEF, using the kit's layer RC
(placement estimate for placement and tree, global-route estimate for global
route). Openroad cannot read those databases, and its
``estimate_parasitics`` refuses global routes read from a guide file
(GRT-0008). The engine timed its own estimate within 0.1 ps of openroad on
the worst endpoint. Placement is timed with ideal clocks, every later stage
after ``set ::clock_tree_built 1``. Sign-off is the routed DEF extracted with
OpenRCX and the platform's rules. Slacks are compared between stages by
endpoint name.

The layer RC check extracts the routed DEF again with one resistor for each
wire segment and each via, adds every segment's resistance and capacitance
(to ground and to its neighbours) to its layer, and divides by the layer's
routed length. Nine clock nets at the non-default rule (684 um) are left
out. Utilization is the line of the floorplan check, and the SLVT share
comes from the kit's ``slvt_cap.tcl`` on the final netlist.

3. Results
==========

The figures of runs 12 and 17 against the specification's targets are
listed below.

.. table:: Targets

   ============================ ===================== ===================== ======
   Target                       Run 12                Run 17                Result
   ============================ ===================== ===================== ======
   Layer R within 5%            M2 -5.9%, M3 to M7    M2 -5.8%, M3 to M7    miss
                                within 2.6%           within 2.7%
   Layer C within 5%            -9.5% to +22.3%       -10.3% to +24.6%      miss
   Global route within 15 ps    23.3% of the worst    22.8%                 miss
   on 90% of endpoints          1,000
   Placement margin, 50 ps      20.43% lose more      20.34%                miss
   Tree margin, 25 ps           6.31% lose more       6.16%                 miss
   Global-route margin, 15 ps   0.11% lose more       0.05%                 met
   SLVT at most 25%             2.5%                  2.5% (1,479 of        met
                                                      59,868 cells)
   Utilization 52%              52.03%                52.03%                met
   ============================ ===================== ===================== ======

4. Layer RC
===========

The kit's values (set) are compared with extraction per layer below, in
ohm/um and fF/um. M1 carries no routed wire, because the flow routes
signals from M2, and M8 and M9 carry power only, so those three are not
measured.

.. table:: Layer RC against extraction, run 17

   ====== ========= ====== ========= ======= ====== ========= =======
   Layer  Wire um   R set  R extr.   R err.  C set  C extr.   C err.
   ====== ========= ====== ========= ======= ====== ========= =======
   M2      59,428   29.71  31.53     -5.8%   0.1845 0.1653    +11.7%
   M3     121,184   31.29  32.15     -2.7%   0.1540 0.1414    +8.9%
   M4      84,434   18.04  18.36     -1.8%   0.1894 0.1521    +24.6%
   M5      98,347   18.99  19.11     -0.6%   0.1716 0.1520    +12.9%
   M6      68,105   11.88  11.94     -0.5%   0.1761 0.1528    +15.3%
   M7      46,275   12.51  12.54     -0.3%   0.1470 0.1638    -10.3%
   ====== ========= ====== ========= ======= ====== ========= =======

The resistance per um is that of the rules. Extraction also counts the
line end beyond each segment's end point, which the routed length leaves
out, so the short M2 segments read 5.8% above the kit's value. The kit's via
resistances (8.2 to 17.2 ohm) stand against 0.4 to 0.6 ohm a via in
extraction, whose rules hold no via resistance. The wire capacitance of the
block is 81.3 pF by the kit's values and 72.7 pF extracted (+11.8%).

5. Global route against sign-off
================================

The slack at sign-off minus the slack at global route, on the 1,000 worst
endpoints at sign-off (65.0 ps to 198.6 ps in run 17), is distributed as
follows.

.. table:: Sign-off minus global-route slack, run 17

   ================ ========= =======
   Difference (ps)  Endpoints Share
   ================ ========= =======
   -15 to -5        1         0.1%
   -5 to +5         62        6.2%
   +5 to +15        165       16.5%
   +15 to +30       680       68.0%
   +30 to +45       86        8.6%
   above +45        6         0.6%
   ================ ========= =======

The median is +20.6 ps (p5 +3.4, p95 +35.1), so the global-route estimate
is pessimistic, as the capacitances of section 4 predict. Taken at global
route instead, the 1,000 worst endpoints give 16.4% within 15 ps.

Runs 13 and 18 repeated the global-route timing on the same databases with
a copy of the kit whose ``layer_rc.tcl`` held the extracted layer values and
via resistances of run 12 and run 17 (``stage_export.tcl`` and
``stage_slack.tcl`` with ``MEASURE_KIT`` set to the copy). Run 18 gave a
worst slack of +60.8 ps at global route, a median difference of +5.9 ps and
88.3% of the worst endpoints within 15 ps; run 13 gave 85.6%. Refitted
values alone leave the target short.

6. Stage margins
================

The loss of setup slack from each stage to sign-off over all endpoints is
listed below, with the 98th percentile, the margin that 2% of endpoints
exceed.

.. table:: Loss from stage to sign-off, run 17 (ps)

   ============ ======== ======== ======== ======= ======== ==================
   Stage        Margin   Beyond   Median   p98     Largest  Worst 1,000 beyond
   ============ ======== ======== ======== ======= ======== ==================
   Placement    50       20.34%   +9.6     +141.6  +282.1   31.60%
   Tree         25       6.16%    -3.0     +33.5   +126.4   1.50%
   Global route 15       0.05%    -6.4     +2.1    +25.7    0.00%
   ============ ======== ======== ======== ======= ======== ==================

Placement is timed before the repair after the tree and with ideal clocks.
Of the 5,119 endpoints beyond its margin, 3,096 are flop data pins, 1,167
scan inputs, 799 of the 1,280 SRAM write-data pins and 28 of the 30 clock
gate enables, whose gates see the clock ahead of the registers that drive
them. From the tree, 880 of the 1,551 endpoints beyond the margin are scan
inputs, 433 flop data pins and 227 SRAM write-data pins. The scan inputs
lose their slack between the tree and global route (median 31 ps), where
the hold repair raises the delay cells from 2,621 to 4,979.

7. Parasitics before constraints
================================

The constraints take the port budgets from the register nearest the mean
clock arrival (``at_mean_arrival``), which is found by timing the layout
when the constraints are sourced. Run 16 sourced them before the SPEF, so
the register was chosen on clock latencies without wire. Run 17 reads the
SPEF, sources the constraints and reads the SPEF again (for the port
loads), as sign-off does. The effect on the same layout is listed below.

.. table:: Run 16 against run 17, layout of 18:43:31

   ============================================ ========= =========
   Figure                                       Run 16    Run 17
   ============================================ ========= =========
   Worst slack at global route                  +40.6 ps  +52.3 ps
   Worst slack at sign-off                      +60.0 ps  +65.0 ps
   Global route within 15 ps, worst 1,000       18.1%     22.8%
   Placement, tree, global route beyond margin  20.34%,   20.34%,
                                                6.19%,    6.16%,
                                                0.05%     0.05%
   ============================================ ========= =========

Run 12 was made in the order of run 16. The flow's own global-route report
(+53.0 ps on the layout of run 17) reads the constraints as the flow wrote
them after the tree, whose reference register (``u_quant1.product2[162]``,
238.7 ps at global route) lies 15.7 ps ahead of the one nearest the mean at
global route.

8. Failing cases
================

``make measure-cases`` runs each check on the bad inputs of
``tests/cases/measure_*`` and on a missing input. On the layouts of runs 12
and 15 each failed as listed.

.. table:: Failing cases

   ================= ===================================== ====================================================
   Check             Input                                 Failure
   ================= ===================================== ====================================================
   measure-rc        Extracted values, M7 C x 1.0          Passes (control): every layer +0.0%
   measure-rc        Extracted values, M7 C x 1.2          FAIL M7 +20.0%, the other layers pass
   measure-rc        Layer RC file missing                 FAIL missing input
   measure-grt       Tenth sign-off slack cut off          FAIL unparsed line
   measure-margins   Global-route margin 0                 FAIL margin grt (6.86% and 5.13% lose more than 0 ps)
   measure-slvt      Netlist with 3 SLVT of 8 cells        FAIL 37.5%, limit 25%
   measure-slvt      Netlist missing                       FAIL missing input
   measure-util      Floorplan DEF, a tenth of cells gone  FAIL utilization 50.09%
   ================= ===================================== ====================================================

9. Open and unchecked
=====================

The kit's layer RC and margins stay as they are: the measured tables
(``build/kit/asap7/correlation.txt`` and ``margins_measured.txt``) are for
the refit, which changes every stage of the flow. Run 18 shows that a refit
alone leaves the global-route correlation 1.7 points short. The sign-off
slacks here come from the project's own extraction and timing at SS, not
from the sign-off command, and hold is not measured. Openroad's own
placement estimates were not compared with the engine's.
