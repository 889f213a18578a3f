..
   --------------------------------------------------------------------------
   r24_derivative.rst : Gadulka-CSE-R from plan to sign-off
   --------------------------------------------------------------------------

========================================================
Runs 78 to 87: Gadulka-CSE-R, the Rectangular Derivative
========================================================

Gadulka-CSE-R is release 2.1's function on a rectangle of the L's height, for
a tile whose integrator abuts the block's whole east edge. Its plan is the
Gadulka-CSE-R Plan. It is laid out from ECO 1's patched synthesis (47,146
cells) by ``gadulka_cse_r/flow.mk`` at 8 threads, at 0.8 ns, and signed off
at both grades. The L's inputs stayed as released throughout: ``make
release21-inputs`` passed on every commit of this work.

1. Plan decisions
=================

The decisions below were taken before the first placement. The outline keeps
the L's bounding-box height of 212.22 um and takes the width that gives 52%
over the rectangle with the L's counting: 184.464 um, 39,147.0 um2, under the
goal of 39,400 um2. The sorted banks stand in two columns against the west
edge as on the L, the FIFO in a column of its own at the south edge, and the
staging banks in two columns in the eastern half, 24.3 um from the east edge.
Pins sit on three edges, ``in_`` on the east edge with ``clk`` and ``rst_n``
at its middle. The bump columns are set from the east edge, VDD at W - 24.5
- 50i and VSS at W - 9.5 - 50i, so that each rail has a column within 25 um
of it. The spare plan and the scan rules are the L's, with groups required
in both halves.

2. Placed trial
===============

Four placements were made at 0.8 ns, each followed by the trial repair in RVT
and LVT (``make -f gadulka_cse_r/flow.mk r-place-repair``). The results are
given below.

.. table:: Placed trials at 0.8 ns

   ==== =================================================== ========= ====== ====== ================
   Run  Floorplan                                           Worst ps  < 0    < 105  Floorplan check
   ==== =================================================== ========= ====== ====== ================
   78   Plan as written, ``fp_`` and ``eg_`` handshakes     -6.9      11     1,259  not yet written
        at the start of their groups
   79   Handshakes at the middle of their pin groups        +13.9     0      1,058  58 of 60
   82   Western staging column turned to face west          -32.0     114    1,116  58 of 60
   83   Each staging column holds one lane-swap output      +24.0     0      1,120  60 of 60
   ==== =================================================== ========= ====== ====== ================

Run 78's worst paths were ``fp_ready`` into the drain's output buffer
(``u_drain.data0[192]``, -6.9 ps) and ``eg_ready`` into the egress
registers (-5.0 ps). Both enables fan out to registers that stand beside
their data pins along a whole edge, and both ports sat at one end of their
group. Placing the handshakes at the middle of the ``fp_`` and ``eg_`` groups
raised the worst to +13.9 ps.

The floorplan check then failed the orientation of staging banks 0 and 1,
which faced east across the shared channel, as the L's northwest leg does:
152 of bank 0's 300 cell pins lay west of it. The banks of one lane-swap
output share their write registers, which the placer put in the shared
channel, while their read data goes west to the scatter unit. Turning the
western column to face west (run 82) moved the write registers behind it
instead, and the drain class fell to -32.0 ps on that placement. Putting the
two banks of one swap output in one column, both columns facing west (run
83), placed both the write and the read registers on the pin side, passed
the check, and gave +24.0 ps.

The trial's classes are given below beside the L's run 57, whose RTL
differs from ECO 1's only in the AHB-Lite response logic.

.. table:: Placed slack by path class at 0.8 ns, after the RVT and LVT repair (ps, and endpoints below 105 ps)

   ============================================ ============ ====== ============ ======
   Class                                        L, run 57    < 105  R, run 83    < 105
   ============================================ ============ ====== ============ ======
   Migration and egress (``eg_ready``)          +27.2        20     +24.0        146
   Drain output buffer (``fp_ready``)           +58.9        5      +24.4        285
   Output ports (``eg_``, ``fp_``)              +37.6        70     +34.7        362
   Sequencer                                    +53.1        4      +38.6        6
   Quantizer multiply-accumulate                +61.0        176    +41.6        308
   Scatter conflict decision                    +55.1        10     +47.8        9
   Prefix sum                                   +47.4        3      +50.2        3
   SRAM pins                                    +157.3       0      +138.9       0
   Crossings and fabric registers               +137.2       0      +132.8       0
   Counter-file loop                            +156.3       0      +139.9       0
   Crossbar register stage                      +261.9       0      +192.2       0
   All endpoints                                +27.2        288    +24.0        1,120
   ============================================ ============ ====== ============ ======

The rectangle has no negative placed slack but more endpoints below the
aim of 105 ps than the L. The placer put the counter file and the prefix sum
beside the scatter unit north of the FIFO, where the scatter reads them
every cycle, and the drain spread along the sorted banks, so the drain's
enables and the output registers reach over longer wires. The aim stays open
for the derivative as for the L (``signoff/pending``, ``r_placed_slack_aim``).

The global route of the placed layout left 3 gcell edges over their
adjusted capacity by 3 tracks, all with free tracks. The drop estimate on the
placed rectangle (``r-ir-estimate``: placement parasitics, the flow's default
activity, 0.8 ns and the 1.25 GHz grade's macro power) read 2.13% on VDD and
2.70% on VSS. The same estimate on the L's placed layout of release run 75
read 3.67% and 4.46%, where sign-off later measured 1.77%, so the bump
offsets were kept and the outline frozen.

3. Layout
=========

The first layout (run 80, from run 79's placement) stopped at the L's power
recovery, whose last check found 20 slew and capacitance violations after
the downsized cells' nets were routed again. The derivative's copy of the
recovery puts downsized cells back on a net over such a limit, before the
reroute and in up to three rounds after it (flow README, section 13). On run
81 it restored 3 cells before the reroute and ended with none. The layout of
run 83's placement (run 84) was built again from the committed files as run
85, with the same figures, which the sign-off runs judge. The flow's own
reports of run 85 are given below.

.. table:: Flow stages of run 85 (SS setup and FF hold at 0.8 ns, flow extraction)

   ================== ========= ======== ========== =====================================
   Stage              Setup ps  Hold ps  Overflow   Other
   ================== ========= ======== ========== =====================================
   Clock tree         +26.9     +3.7     -          skew 19.7 ps at SS
   Global route       +17.2     +5.2     0
   Router ECO         +17.9     +7.1     -          no router marker to repair
   Power recovery     +16.3     +7.1     -          391 cells downsized, 6.4 um2
   Final              +16.5     +7.1     -          8,199.6 um2, 55,827 cells, SLVT 5.0%
   ================== ========= ======== ========== =====================================

The flow, from the netlist to the GDS with the trial repair, took 6 min 16 s on 8 threads.

4. Sign-off
===========

``signoff run --record`` passed at both grades on run 85's layout, with the
derivative's views in ``gadulka_cse_r/views``.

.. code-block:: text

   SIGNOFF PASS gadulka_cse_r_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gadulka_cse_r: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  slack        setup/func/SS 0.029506 ns, eg_ready to u_migrate.eg_data_reg[8]$_DFFE_PP_/D
   PASS  slack        hold/func/FF 0.006361 ns, eg_ready to u_migrate.buffer_read[0]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed (1.24% at 1.25 GHz, 0.99% at 1.0 GHz)
   PASS  rebuilt      4 of 4 items passed

Run 86 ran at 1.25 GHz from 02:16 to 02:48 UTC and run 87 at 1.0 GHz from
02:26 to 02:58 UTC, beside it. The views judged there carried the L's guard
only. The hand-off check then found ports where the abstract read up to
0.30 ps better than flat timing, and the derivative's views now carry a guard
of 0.5 ps on setup, hold and early arcs (views README of the derivative,
section 3). Only their Liberty tables changed, and the release run judges
them.

5. The derivative beside the L
==============================

The table below sets the derivative beside release 2.1 at both grades. The
netlists differ by ECO 1's logic, which the derivative carries as
synthesized gates and the L on spare cells; both sign off ECO 1's patched
synthesis. Sign-off figures are those of runs 86 and 87 for the derivative
and runs 73 and 74 (equal in release runs 75 to 77) for the L. Wire lengths
are the router's, and the net groups come from
``scripts/measure/net_groups.py`` on the final DEFs (run 85 and release run
75's ECO layout).

.. table:: Gadulka-CSE-R and release 2.1

   ============================================ ==================== ====================
   Figure                                       Release 2.1 (L)      Gadulka-CSE-R
   ============================================ ==================== ====================
   Die (sign-off ``die_area_um2``)              45,083 um2 box,      39,147 um2
                                                39,077 um2 L
   Placed slack, 0.8 ns, trial                  +27.2 ps (run 57)    +24.0 ps (run 83)
   Setup, SS, 1.25 GHz                          +18.7 ps, eg_ready   +29.5 ps, eg_ready
   Setup, SS, 1.0 GHz                           +218.7 ps            +229.5 ps
   Hold, FF                                     +6.1 ps              +6.4 ps, eg_ready
   Clock skew, register tree                    23.5 ps              24.2 ps
   Clock insertion delay, SS                    220.4 ps             231.6 ps
   Port skew                                    11.9 ps              14.3 ps
   Power, TT, 1.25 GHz                          89.60 mW             90.47 mW
   of which standard cells, memories, macros    14.09, 31.76, 43.75  14.74, 31.98, 43.75
   Power, TT, 1.0 GHz                           72.07 mW             72.77 mW
   of which standard cells, memories, macros    11.42, 25.64, 35.00  11.95, 25.82, 35.00
   Clock power, 1.25 GHz                        3.64 mW              4.06 mW
   Static drop, worst rail, 1.25 / 1.0 GHz      1.77% / 1.42%        1.24% / 0.99%
   Cell area                                    8,163.5 um2          8,199.6 um2
   Placed cells                                 55,368               55,827
   Wire length, M2 to M7                        475,239 um           501,149 um
   M2, M3, M4 (um)                              57,154, 116,616,     58,225, 118,613,
                                                90,015               87,397
   M5, M6, M7 (um)                              106,652, 66,976,     117,485, 70,208,
                                                36,192               49,220
   Crossbar register stage inputs               544 nets, 3,315 um   544 nets, 3,306 um
   Crossbar to the sorted banks                 552 nets, 2,176 um   552 nets, 2,978 um
   Sorted banks to the drain                    512 nets, 14,110 um  512 nets, 20,885 um
   Drain to the ``fp_`` ports                   279 nets, 6,495 um   279 nets, 4,252 um
   Staging banks to the scatter unit            512 nets, 8,316 um   512 nets, 17,254 um
   Write nets of the staging banks              472 nets, 5,290 um   389 nets, 22,956 um
   Starting utilization                         52.07% (run 67)      52.00%
   SLVT share                                   5.7% (run 67)        5.0%
   Layer C against OpenRCX, worst layer         3.5% (run 67)        8.6% (M6)
   Global route within 15 ps, worst 1,000       98.4% (run 67)       98.8%
   Setup margins beyond, place, tree, route     0.30, 1.41, 0.82%    0.60, 0.49, 0.47%
   ============================================ ==================== ====================

The rectangle has 5% more wire, most of it in the staging store: its write
nets average 59 um against 11 um on the L, since the placer put the staging
store's write registers (``u_stage.even_record`` and ``odd_record``) in the
middle column, west of the western staging column, from where the odd ones
reach over it to the eastern column, and its read nets cross the middle to
the scatter unit. The L's crossbar crossed the inner
corner once through its register stage; on the rectangle the stage has the
same length of input wire. The drop is lower, since each rail has a column
beside the east edge's logic.

6. The project's own checks
===========================

The checks below ran on run 85's layout through ``make r-own-checks``'s
targets. Each is the L's check, called on the derivative's files, or the
derivative's own copy where the flow README, section 13, or the views README
of the derivative says so.

.. table:: Own checks of the derivative

   ==================================== =========================================== =======
   Check                                Result                                      Verdict
   ==================================== =========================================== =======
   Floorplan (``r-floorplan-check``)    60 of 60 items; 52.00% at the start of      pass
                                        placement; spares 832 of 832, west 31 and
                                        east 33 groups; bump columns 19.5 and
                                        4.5 um from the east edge
   Floorplan cases                      flipped macro, missing spare group and      pass
                                        moved clock each fail the check
   Four-state reset (patched RTL)       RESET_X PASS                                pass
   Equivalence, placed and final        EQUIVALENT, exit 0, both                    pass
   netlists against the patched RTL
   Scan shift, final netlist            SCAN_SHIFT PASS, 16 of 16 chains            pass
   Spare report, final database         832 cells, 768 of 768 dont_touch, 64 flops  pass
                                        on tree leaves
   Utilization, SLVT share              52.00%; 2,782 of 55,827 cells (5.0%)        pass
   Layer RC against OpenRCX             R within 0.2%; C of M2 to M5 within 4.0%,   miss
                                        M6 -8.6%, M7 -8.5% (limit 5%)
   Global route against sign-off        98.8% of the worst 1,000 within 15 ps       pass
   Setup stage margins (145, 55, 25 ps) 0.60%, 0.49%, 0.47% of endpoints beyond     pass
   Hold stage margins, func and shift   0.03% and 0.20% below 20 ps beyond          pass
   Hand-off views: LEF, link, SPEF,     pass; no port optimistic at either grade    pass
   no optimistic port                   after the 0.5 ps guard
   Abstract accuracy (1 ps or 1%)       424, 127, 1 ports (1.0 GHz) and 44, 423, 1  miss
                                        (1.25 GHz) pessimistic, worst 12.79 ps
   Renamed views against their sources  12 text views and the GDS equal             pass
   Hand-off cases                       moved pin, obstructed corner, changed view  pass
                                        each fail
   ==================================== =========================================== =======

The kit set-up was reused unchanged and not fitted again, so the layer RC and
the stage margins were measured on a layout that the fit never saw. M6 and M7
read 8.6% and 8.5% more capacitance in extraction than the kit sets; the
rectangle carries 36% more M7 wire than the L. Both misses, and the placed
aim of section 2, stand in ``signoff/pending`` with their figures. The hold
at FF is the only figure that the derivative's own guard on the abstracts
would hide from a tile that reads the views alone, and it is +6.4 ps flat.

7. Not run or not checked
=========================

- The unit testbenches in ``tests/units`` were not run.
- The flow's own drop report on the final layout (``flow-ir``, default
  activity, 1.0 GHz macro power) read 2.06% on VDD and 2.81% on VSS on run
  85; it is an estimate of the flow and not a check, and sign-off's drop,
  with the workload's activity, is the figure of the table above.
- The guarded views were not judged by a ``--record`` run; the release run
  judges them.
