..
   --------------------------------------------------------------------------
   r14_recovery.rst : power and area recovery, runs 36 to 49
   --------------------------------------------------------------------------

==================================================
Runs 36 to 49: Power and Area Recovery on the L
==================================================

Release 1.1 (runs 32 and 33) drew 17.37 mW in its standard cells at TT with
the workload's activity and had 8,284.5 um2 of standard-cell area. The
breakdown of the run record "Runs 32 and 33: Power and Cell-Area Breakdown"
put 6.08 mW in 5,416 flops that load through a multiplexer and are clocked
every cycle, 4.31 mW in the clock tree and 250.6 um2 in 4,180 hold buffers,
2,226 of them on scan paths. The runs below took that back on the same
constraints, function and floorplan rules. The targets were at most 15.7 mW
and 7,870 um2.

Every layout ran the whole flow at 4 threads. Runs 36 to 40 were judged by
the sign-off command's power check alone (``--only power``, TT, workload
activity); runs 37, 39 and 41 also by ``make measure``, and run 41 by a full
sign-off with ``--record`` (run 43). Cell area in the table of section 1 is
the flow's figure after the recovery stage (``reports/recovery.txt``), which
counts the same cells as sign-off's ``cell_area_um2`` to within 2 um2.

1. Fixes and what each gained
=============================

The layouts are listed below with the change that each made against the
one it is compared with.

.. table:: Layouts of the recovery (standard cells, TT)

   === ========================================= ===== ===== ======= ======= ======= ======= =======
   Run Change                                    Power Clock Area    Hold    Setup   Hold    Skew
                                                 mW    mW    um2     buffers ps (SS) ps (FF) ps (SS)
   === ========================================= ===== ===== ======= ======= ======= ======= =======
   33  Release 1.1                               17.37 4.44  8,284.5 4,180   +86.3   +9.5    22.6
   36  ``SETUP_TARGET`` 0, tree margin 30 ps     17.32 4.42  8,282.5 4,027   +46.3   +10.6   22.6
   37  139 clock gates in the RTL, outline again 10.62 2.83  8,015.7 5,972   +55.0   +8.9    -
   38  Run 37, tree of BUFx4f to BUFx12f         10.45 2.65  7,975.1 5,594   +51.0   +6.8    44.8
   39  Run 37, chains kept by clock gate         10.52 2.73  7,804.8 2,157   +51.8   +7.3    24.4
   40  Run 39, tree of BUFx4f to BUFx12f         10.37 2.62  7,749.3 1,782   +38.7   +6.2    39.0
   41  Run 39, kit calibrated on run 39          10.58 2.73  7,811.4 2,149   +62.0   +5.7    46.3
   42  Run 41, hold margins 10 ps                -     -     7,807.5 2,122   +58.2   +10.6   41.4
   === ========================================= ===== ===== ======= ======= ======= ======= =======

Run 36 has the area before recovery (8,282.5 um2); the stage, tried on its
routed database, took it to 8,269.6 um2. Run 41's power, area and slacks are
those of its sign-off (run 43); the other runs' slacks are the flow's final
report. Skew is the spread of the late arrival at the ``clk`` registers in
the flow's clock report.

**Slack bought beyond the specification.** The tree and global-route
repairs aimed 60 ps above their stage margins. Without that (run 36, the
release 1.1 netlist), the routed block kept +46.3 ps of setup at SS instead
of +86.0 ps, for 0.056 mW less and the same area (8,282.5 against
8,282.3 um2 after the ECO). The constraints hold the specification's 5%
derate and 30 ps of uncertainty, and the stage margins cover what the later
stages lose, so the block now keeps only what its repairs and routing leave.

**Clock gating.** The 139 new gates (Gadulka-CSE Specification, section 8)
took 4,446 flops (10,263 behind a gate against 5,817) of the counter file, the migration queue, buffer, pair and
egress registers, the drain's remaining and lookup vectors and the two
transfer bundles off the every-cycle clock. Standard-cell power fell from
17.32 to 10.62 mW (run 37 against run 36), flop power from 10.13 to 5.18 mW
and clock-tree power from 4.42 to 2.83 mW. The feedback multiplexers went
with it: synthesis fell from 49,686 to 45,504 cells and from 6,728.2 to
6,385.0 um2 of standard cells. Since that moved the starting utilization on
the release 1.1 outline outside 52 +- 0.5%, the floorplan hook derived the
outline again (section 3).

**Scan chains by clock gate.** With 169 gates, run 37 needed 5,972 hold
buffers, 2,934 of them on scan inputs, against 4,180 in release 1.1. A shift
path from a gated branch of the tree to another branch carries the skew
between them, and stitching by location alone crossed between branches at
almost every gated group. Keeping the flops of each gate together in the
chain (flow README, section 5) left 2,157 hold buffers and took 211 um2 off
(run 39 against run 37).

**Clock tree.** Smaller tree buffers (``-buf_list`` BUFx4f, BUFx6f, BUFx8
and BUFx12f) saved 0.17 and 0.16 mW and 40 and 56 um2 (runs 38 and 40), but
the skew at the registers rose from 24.4 to 39.0 ps on the chains kept by
gate, beyond the 30 ps that the kit's placement margin allows for. The tree
stays BUFx12f. The gates sit in the tree where the tree builder puts them.

**Hold repair.** The hold margins now follow the measured loss (kit README,
section 5). Run 42 repeats run 41 with 10 ps of hold margin at both stages
instead of 3 ps: 2,122 hold buffers against 2,149, and 7,807.5 against
7,809.3 um2 before sign-off. Most delay cells fill far larger needs than
the margin (the SRAM inputs' 50 ps of hold and the skew of shift paths), so
the margin costs no measurable area on this block.

**Power recovery on the routed database.** The layout engine's own
recovery inserted buffers instead (tools README, section 7). The flow's
stage (flow README, section 9) downsized 771 cells on run 36's routed
database (12.9 um2) and 616 on run 41's (9.3 um2). Those 616 included the
buffers of ``scan_en``, which have no timed path under the functional case
analysis, and sign-off of run 41 (run 43) failed its ``electrical`` check on
93 scan enable pins at 0.46 ns of slew against 0.32 ns. The stage now keeps
the size of every cell without a timed path and fails if the slew and
capacitance violations counted in shift rise. Run again on run 41's ECO
output it downsized 252 cells (4.0 um2), and the previous version on the
same input failed with ``recovery: FAIL slew and capacitance violations
rose from 0 to 93``. The bound of 5 ps on each endpoint's loss, which keeps
the stage margins valid, takes back about three quarters of the candidates.

2. Held-out measurement of the set-up
=====================================

The estimate scale (0.9517) and the stage margins of release 1.1 were
measured on run 32's layout, whose synthesis and placement equal run 28's.
The first full layouts of the gated netlist measured them before any refit,
with ``make measure``.

.. table:: Committed set-up on new layouts

   ========================= ======== ======== =========================
   Check (set-up in force)   Run 37   Run 39   Target
   ========================= ======== ======== =========================
   Global route, within 15ps 88.4%    94.3%    at least 90%
   Estimate, worst-path nets -0.7%    +0.5%    within 2.5% to keep
   Placement margin, 145 ps  3.22%    6.24%    under 2%
   Tree margin, 30 ps        3.75%    2.14%    under 2%
   Global-route margin, 15ps 3.75%    3.12%    under 2%
   Hold, tree, 6 ps          0.44%    0.73%    under 2%
   Hold, global route, 4 ps  2.99%    0.74%    under 2%
   ========================= ======== ======== =========================

The setup margins of release 1.1, lowered by the rule that follows
measurement both ways, did not hold on the new netlist. The gated branches
and the new outline lose more from placement to sign-off (98th percentile
170.2 ps on run 39 against 131.4 ps on run 32), and the endpoints beyond the
global-route margin are write data of the SRAMs, the drain's data registers
and the pairing registers, with a median sign-off slack of 405 ps. The
estimate scale held within 0.7%. The calibration rule then set the kit from
run 39 (190, 35 and 20 ps of setup, 3 and 3 ps of hold), and run 41 was
built with it.

.. table:: Run 41 against the set-up that built it

   ========================== ======= ========= ===========
   Check (set-up in force)    Result  Target    98th pct.
   ========================== ======= ========= ===========
   Global route, within 15 ps 86.9%   90%       -
   Placement margin, 190 ps   0.28%   under 2%  130.3 ps
   Tree margin, 35 ps         0.60%   under 2%  24.5 ps
   Global-route margin, 20 ps 0.72%   under 2%  16.5 ps
   Hold, tree, 3 ps           3.51%   under 2%  4.3 ps
   Hold, global route, 3 ps   3.27%   under 2%  4.5 ps
   ========================== ======= ========= ===========

The setup margins held. The hold margins, lowered to 3 ps with a tenth and a
1 ps step, did not, so the rule now adds 2 ps to hold and keeps a margin
that held unless the rule's value lies a band below it (kit README,
section 5). That gives 145, 35 and 20 ps of setup and 7 and 7 ps of hold
from run 41's table.

The global-route correlation scatters between layouts of one netlist (88.4%,
94.3% and 86.9% on runs 37, 39 and 41). On run 41 the 131 endpoints outside
15 ps are mostly the quantizer's product registers, 48 of them better at
sign-off than estimated, whose paths run through chains of FAx1 cells on
short nets, and the migration queue's data registers and the FIFO SRAM's
write data, 38 of them worse, on long and wide nets of the write data. The
estimate of the worst paths' nets is within 0.3% of extraction. Scaling it
to 0.92 and 0.88 on run 41's saved global route gave 84.2% and 82.3%, and
putting back release 1.1's M5 capacitance, which run 39's table had
refitted by 2.6%, gave 87.5%, so neither the scale nor the refit is the
cause. A single scale moves both classes the same way.

3. Outline, pins and views
==========================

The gated netlist's 6,385.0 um2 gave 49.4% on the release 1.1 outline, so
the floorplan hook derived it again at 52% with the same notch shares and
pin order. The bounding box is now 210.816 x 210.600 um (44,398 um2, was
212.652 x 212.760 um and 45,244 um2), the notch 70.308 x 84.240 um. The
pins keep their edges and order. Three south pins ended 47 nm short of an
M5 strap on the new outline, and the router left five markers there that no
reroute mended, so pins now keep three pitches from a strap beyond their
inner end as well as at their sides (flow README, section 3). The new
outline, pins and views are a change for the tile (Gadulka-CSE Integration
Notes, section 11).

4. Release 1.2 layout
=====================

Runs 44, 46 and 48 were built with the set-up from run 41's table. Sign-off
of run 44 (run 45) failed ``electrical`` on one port: ``hresetn`` drove an
AND3, an AND2 and two buffers with no buffer of its own. Its lone load at
placement had been an inverter, which the step that moves port buffers to
their pins passed over, and the tree stage's setup repair took it out. Run
46 kept the moved port buffers from later repairs and had the same net.
Run 47 stopped in placement on a bracket in the new port step. Run 48 moves
and keeps a lone inverter like a buffer, and gives any input without a lone
buffer or inverter one (none needed it). Its ``hresetn`` drives one INVx4.

``signoff run signoff/gadulka_cse.toml --record`` on run 48's layout (run
49) ended in ``SIGNOFF PASS gadulka_cse: 29 passed; not applicable: frozen,
antenna, levels, faults, record`` after 18 min 35 s::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed, 1060 s
    SIGNOFF PASS gadulka_cse: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make measure`` (run 48) passed every check, and ``make handoff-check``
passed four of its five checks, the accuracy target of the timing abstract
missing on the pessimistic side as before. ``make reset-x``, ``make
floorplan-check`` (55 of 55), ``make equiv`` and ``make scan-shift`` (16 of
16 chains) passed on the same layout. The routed picture is
``doc/images/gadulka_cse_routed.png``, and the breakdown of the run record
"Runs 32 and 33: Power and Cell-Area Breakdown" was repeated on it (``make
power-breakdown``, standard cells 10.616 mW against sign-off's 10.616 mW).

The two releases are compared below, each from its recorded sign-off and
measurement on one layout.

.. table:: Release 1.1 (runs 32 and 33) against release 1.2 (runs 48 and 49)

   ==================================== =================== ===================
   Figure                               Release 1.1         Release 1.2
   ==================================== =================== ===================
   Standard-cell power, TT (mW)         17.37               10.62
   of which flops                       10.17               5.21
   of which clock tree                  4.44                2.75
   Memory libraries (mW)                25.73               25.72
   Assumed macro power (mW)             35.00               35.00
   Block power (mW)                     78.10               71.34
   Cell area (um2)                      8,284.5             7,827.7
   Cells at synthesis                   49,686              45,550
   Placed cells (no taps)               58,814              52,307
   Flops behind a clock gate            5,817               10,263
   Hold buffers (tree and global route) 4,180               2,024
   Die area (um2)                       45,244              44,398
   Setup, ``func``, SS (ps)             +86.3               +56.6
   Hold, FF, both modes (ps)            +9.5                +7.0
   Clock skew, sign-off (ps)            22.2                33.2
   Port skew (ps)                       12.6                20.0
   Static drop, worst rail              1.44%               1.35%
   SLVT share                           4.0%                2.5%
   Global route within 15 ps            92.0%               93.4%
   Setup margins (ps)                   170, 40, 15         145, 35, 20
   Setup margins, share beyond          0.68%, 0.61%, 1.20% 1.73%, 0.36%, 1.22%
   Hold margins (ps)                    10, 10              7, 7
   Hold margins, share beyond           0.77%, 0.00%        0.45%, 0.06%
   Worst sort, random order (cycles)    1,243               1,243
   Drain latency (cycles)               0                   0
   ==================================== =================== ===================


Standard-cell power is 38.9% lower than release 1.1 and cell area 5.5%
lower, against targets of 10% and 5%. The worst setup and hold paths of run
49 are listed below (``scripts/worst_paths.py`` on sign-off's reports).

.. table:: Worst setup paths, ``func``, SS, run 49 (ps)

   ====== ====== ===== ====== ======= ====================================================== ==================
   Slack  Launch Data  Stages Capture Start to end                                           Largest delays
   ====== ====== ===== ====== ======= ====================================================== ==================
   +56.6  236.4  869.3 23     1206.2  ``u_quant0.origin[20]`` to ``u_quant0.offset1[39]``    FAx1 648, SDFHx1 91
   +58.0  245.5  859.9 25     1204.2  ``u_quant1.origin[0]`` to ``u_quant1.offset1[19]``     FAx1 615, SDFHx1 68
   +63.1  245.5  843.3 24     1204.1  ``u_quant1.origin[0]`` to ``u_quant1.offset1[20]``     FAx1 596, SDFHx1 68
   +66.2  236.2  841.8 23     1201.8  ``u_quant0.length[40]`` to ``u_quant0.record3[59]``    FAx1 282, MAJIxp5
                                                                                             270
   +68.3  236.4  863.0 24     1205.8  ``u_quant0.origin[20]`` to ``u_quant0.offset1[40]``    FAx1 503, MAJx2 99
   ====== ====== ===== ====== ======= ====================================================== ==================

.. table:: Worst hold paths at FF, ``func`` and ``shift`` alike, run 49 (ps)

   ====== ====== ===== ====== ======= ==================================================================
   Slack  Launch Data  Stages Capture Start to end
   ====== ====== ===== ====== ======= ==================================================================
   +7.0   125.1  26.2  1      146.4   ``u_drain.data0[147]`` to ``u_drain.data0[54]``
   +8.5   120.4  31.0  1      143.2   ``u_quant0.offset1[19]`` to ``u_quant0.offset1[18]``
   +8.6   119.0  30.2  1      141.1   ``u_quant0.length[1]`` to ``u_quant0.length[14]``
   +8.7   124.9  25.5  1      145.2   ``u_drain.data0[152]`` to ``u_drain.data0[140]``
   +8.7   125.3  25.8  1      145.8   ``u_drain.data0[145]`` to ``u_drain.data0[143]``
   ====== ====== ===== ====== ======= ==================================================================

The worst hold paths are scan shift paths inside gated groups, where launch
and capture share a branch. The worst setup paths are the quantizer's
multiply-accumulate, as in release 1.0.

The kit's calibration tables now come from run 48. With the rule of section
2 they give back the set-up that built it (kit README, section 5), so a
clean clone rebuilds this layout.

5. What failed or was not checked
=================================

* Run 43 (sign-off of run 41) failed ``electrical`` as described in
  section 1, and its figures written to ``runs/signoff.csv`` were not kept.
* The hold measurement times the ``func`` mode only. Shift paths, which take
  most of the delay cells, are repaired with the same margins but their
  loss is not measured.
* The memories' own clocks were not gated. Their libraries charge 2.69 mW
  for each macro on every edge, enabled or not, and the SRAMs are enabled in
  28.0% of the workload's cycles (stage and sorted banks) and 0.26% (the
  FIFO), so gating them while idle would save about 18 mW of the 25.7 mW
  that the libraries give, as an estimate on the models' clock-pin energy.
  The flow's joins of the SRAM clock pins to the register tree would need a
  gate in front of each, and that was left for a later release.
* Runs 36 to 40 had only the power check of the sign-off command, and runs
  42, 46 and 47 none.
* The global-route correlation meets its target on run 48 (93.4%), but it
  scattered from 80.4% to 94.3% over five layouts of the gated netlist
  (section 2), so another layout of the same set-up can miss it.
* Sign-off's clock skew rose from 22.2 to 33.2 ps and port skew from 12.6 to
  20.0 ps with the gated branches. Both checks pass, but the tree builder's
  bound of 30 ps is not met at the registers (35.8 ps in the flow's report).
* The hold slack of the block at FF is +7.0 ps. A top that times the block
  flat with its own parasitics can read internal hold a few ps lower.
