..
   --------------------------------------------------------------------------
   r06_correlation.rst : layer RC, global-route correlation and margins
   --------------------------------------------------------------------------

===================================================================
Runs 12 and 13: Layer RC, Global-Route Correlation and Stage Margins
===================================================================

The five targets that the sign-off command does not measure were measured
with ``make measure`` (``scripts/measure/measure.mk``) on one routed layout
of the flow, and the kit's correlation and margin tables were written from
the results. Two of the five are met. The layer RC and the global-route
correlation miss because the kit's capacitances are 7% to 22% above
extraction, and the placement and clock-tree margins miss as well.

1. Layout
=========

The flow was rerunning during the session, so every measurement reads a
copy of one flow run (``build/measure/layout``), which the make fragment
takes only when the stage files are in flow order.

.. table:: Layout measured in run 12

   =========================== ==================================================
   Item                        Value
   =========================== ==================================================
   Routed DEF                  2026-12-20 18:17:49 UTC
   Stage databases             placement 18:14:23, tree 18:15:15,
                               global route 18:15:49
   Synthesized netlist         ``build/synth/gadulka_cse.synth.v`` of 17:53:51,
                               sha256 c7a1b402..., 50,578 cells; newest RTL
                               commit then 0b0cd79
   Endpoints timed             25,169 setup endpoints at SS
   Command                     ``make -j2 measure MEASURE_REFRESH=0 MEASURE_RUN=r06``
   Run time                    6 min 23 s, 4 threads a tool
   =========================== ==================================================

2. Method
=========

Timing is OpenSTA in openroad at SS (the kit's SS lists and the macros'
Liberty) with the functional constraints, 5% OCV included. The flow's
engine writes each stage database as DEF together with its own parasitic
estimate as SPEF, using the kit's layer RC (placement estimate for placement
and tree, global-route estimate for global route). Openroad cannot read
those databases, and its ``estimate_parasitics`` refuses global routes read
from a guide file (GRT-0008). Placement is timed with ideal clocks, every
later stage after ``set ::clock_tree_built 1``. Sign-off is the routed DEF
extracted with OpenRCX and the platform's rules.

The layer RC check extracts the routed DEF again with one resistor for each
wire segment and each via, adds every segment's resistance and capacitance
(to ground and to its neighbours) to its layer, and divides by the layer's
routed length. Nine clock nets at the non-default rule (684 um) are left
out. The setup slack of every endpoint is compared between stages by
endpoint name. Utilization is the line of the floorplan check, and the
SLVT share comes from the kit's ``slvt_cap.tcl`` on the final netlist.

3. Results
==========

The figures of run 12 against the specification's targets are listed below.

.. table:: Targets, run 12

   ============================ ================================= ===========
   Target                       Measured                          Result
   ============================ ================================= ===========
   Layer RC within 5%           R within 5% on M3 to M7 (M2       miss
                                -5.9%); C +7.1% to +22.3% on M2
                                to M6, -9.5% on M7
   Global route within 15 ps    23.3% of the 1,000 worst          miss
   on 90%                       endpoints
   Placement margin 50 ps       20.43% of endpoints lose more     miss
   Tree margin 25 ps            6.31% of endpoints lose more      miss
   Global-route margin 15 ps    0.11% of endpoints lose more      met
   SLVT at most 25%             2.5% (1,478 of 59,863 cells)      met
   Utilization 52%              52.03% of the L at the start of   met
                                placement
   ============================ ================================= ===========

4. Layer RC
===========

The kit's values (set) are compared with extraction per layer below, in
ohm/um and fF/um. M1 carries no routed wire, because the flow routes
signals from M2, and M8 and M9 carry power only, so those three are not
measured.

.. table:: Layer RC against extraction, run 12

   ====== ========= ====== ========= ======= ====== ========= =======
   Layer  Wire um   R set  R extr.   R err.  C set  C extr.   C err.
   ====== ========= ====== ========= ======= ====== ========= =======
   M2      58,399   29.71  31.58     -5.9%   0.1845 0.1674    +10.3%
   M3     122,853   31.29  32.14     -2.6%   0.1540 0.1438    +7.1%
   M4      88,708   18.04  18.33     -1.6%   0.1894 0.1549    +22.3%
   M5     104,515   18.99  19.09     -0.5%   0.1716 0.1578    +8.8%
   M6      65,226   11.88  11.93     -0.4%   0.1761 0.1544    +14.1%
   M7      38,540   12.51  12.54     -0.2%   0.1470 0.1625    -9.5%
   ====== ========= ====== ========= ======= ====== ========= =======

The resistance per um is that of the rules. Extraction also counts the
line end beyond each segment's end point, which the routed length leaves
out, so short M2 segments read 5.9% above the kit's value. The kit's via
resistances (8.2 to 17.2 ohm) stand against 0.4 to 0.6 ohm a via in
extraction, whose rules hold no via resistance. The wire capacitance of the
block is 81.6 pF by the kit's values and 74.0 pF extracted (+10.2%).

5. Global route against sign-off
================================

The slack at sign-off minus the slack at global route, on the 1,000 worst
endpoints at sign-off (62.4 ps to 199.8 ps at sign-off), is distributed as
follows.

.. table:: Sign-off minus global-route slack, run 12

   ================ ========= ==========================
   Difference (ps)  Endpoints Share
   ================ ========= ==========================
   -15 to -5        7         0.7%
   -5 to +5         56        5.6%
   +5 to +15        170       17.0%
   +15 to +30       666       66.6%
   +30 to +45       96        9.6%
   above +45        5         0.5%
   ================ ========= ==========================

The median is +21.2 ps (p5 +2.9, p95 +35.5), so the global-route estimate
is pessimistic, as the capacitances of section 4 predict. Taken at global
route instead, the 1,000 worst endpoints give 17.0% within 15 ps.

Run 13 repeated the global-route timing by hand on the same database, with
a copy of the kit whose ``layer_rc.tcl`` held the extracted values of
section 4 and the extracted via resistances (``stage_export.tcl`` and
``stage_slack.tcl`` with ``MEASURE_KIT`` set to the copy). The worst slack
at global route was +49.8 ps, the median difference +7.8 ps, and 85.6% of
the worst endpoints came within 15 ps, still short of 90%.

6. Stage margins
================

The loss of setup slack from each stage to sign-off over all endpoints is
listed below, with the 98th percentile, the margin that 2% of endpoints
exceed.

.. table:: Loss from stage to sign-off, run 12 (ps)

   ============ ======== ============ ======== ======= ============== =================
   Stage        Margin   Beyond       Median   p98     Largest        Worst 1,000 beyond
   ============ ======== ============ ======== ======= ============== =================
   Placement    50       20.43%       +9.9     +143.4  +281.3         33.60%
   Tree         25       6.31%        -2.8     +33.7   +113.4         1.40%
   Global route 15       0.11%        -5.9     +3.8    +27.8          0.00%
   ============ ======== ============ ======== ======= ============== =================

Placement is timed before the repair after the tree and with ideal clocks.
Of the 5,141 endpoints beyond its margin, 3,103 are flop data pins, 1,180
scan inputs, 804 of the 1,280 SRAM write-data pins and 28 of the 30 clock
gate enables, whose gates see the clock ahead of the registers that drive
them. From the tree, 905 of the 1,588 endpoints beyond the margin are scan
inputs, 450 flop data pins and 223 SRAM write-data pins. The scan inputs
lose their slack between the tree and global route (median 31 ps), where
the hold repair raises the delay cells from 2,621 to 4,975.

7. Failing cases
================

``make measure-cases`` runs each check on the bad inputs of
``tests/cases/measure_*`` and on a missing input. Each failed as listed.

.. table:: Failing cases on the layout of run 12

   ================= ===================================== ====================================================
   Check             Input                                 Failure
   ================= ===================================== ====================================================
   measure-rc        Extracted values, M7 C x 1.0          Passes (control): every layer +0.0%
   measure-rc        Extracted values, M7 C x 1.2          FAIL M7 +20.0%, the other layers pass
   measure-rc        Layer RC file missing                 FAIL missing input
   measure-grt       Tenth sign-off slack cut off          FAIL unparsed line
   measure-margins   Global-route margin 0                 FAIL margin grt: 6.86% lose more than 0 ps
   measure-slvt      Netlist with 3 SLVT of 8 cells        FAIL 37.5%, limit 25%
   measure-slvt      Netlist missing                       FAIL missing input
   measure-util      Floorplan DEF, a tenth of cells gone  FAIL utilization 50.09%
   ================= ===================================== ====================================================

8. Open and unchecked
=====================

The kit's layer RC and margins stay as they are: the measured tables
(``build/kit/asap7/correlation.txt`` and ``margins_measured.txt``) are for
the refit, which changes every stage of the flow. Run 13 shows that a
refit alone leaves the global-route correlation short. The sign-off slacks
here come from the project's own extraction and timing at SS, not from the
sign-off command, and hold is not measured. The stage parasitics are the
flow engine's estimates, written as SPEF, and openroad's own estimates were
not compared with them.
