..
   --------------------------------------------------------------------------
   r27_clock_gating.rst : SRAM clock gating, layouts and sign-off
   --------------------------------------------------------------------------

==================================================================
Runs 93 to 109: SRAM Clock Gating of the L and Gadulka-CSE-R
==================================================================

Release 4.0 clocks each of the nine SRAMs through a gate of its own, so that
the kit's SRAM models, which charge their clock-pin energy on every edge,
see edges only in the cycles in which the macro may be accessed. The
enables are formed from registers of the unit that drives each macro (the
Gadulka-CSE Specification, section 4.3), and run 92 gave their duty on the
workload before the change. The main line first took ECO 1's change into
its RTL: its synthesis before the gating change came out byte for byte as
ECO 1's patched synthesis (sha256 dca6dc97...) and equivalent to the RTL.
The gated synthesis has 47,054 cells (178 clock gates against 169) and is
equivalent to the gated RTL.

Both products were laid out again from that synthesis at 0.8 ns on their
released outlines, pins, grids, bump sites, spare plans and floorplans,
the L at 4 threads and Gadulka-CSE-R (R) at 8. The figures of this record
are those of the flow's own reports, of the sign-off runs 104 to 107 and of
release 2.1's base layout and release 3.0's derivative rebuilt from commit
a6a61f2 for the comparison (runs 108 and 109, whose final DEFs came out
with the released hashes 381731ef... and de417a63...).

1. Placed trials
================

The gates stand beside their macros' clock pins from the start of global
placement (flow README, section 6). The placed trial repairs in RVT and LVT
and lists the enable setup slack at SS of each gate. The results are given
below. Runs 93 to 95 were the first trials. The last two rows are the trials
on the placements of the final layouts, which the flow left as they were.

.. table:: Placed trials at 0.8 ns (SS)

   ==== ============================================ ========= ===== ====== ===================
   Run  Layout                                       Worst ps  < 0   < 105  Gate enables ps
   ==== ============================================ ========= ===== ====== ===================
   93   L, outline derived from the gated netlist    -55.3     403   1,268  +276.2 to +360.4
   94   R, staging capture registers by their banks  +1.9      0     1,139  +248.1 to +420.7
   95   R, without that steering                     -2.5      44    1,123  +248.0 to +383.5
   102  L, released outline (final placement)        -25.4     279   1,142  +270.2 to +373.2
   103  R, as run 94 (final placement)               +12.1     0     1,142  +248.7 to +419.2
   ==== ============================================ ========= ===== ====== ===================

The gate enables keep at least +248.7 ps at placement: staging reads from ``u_scatter.issue_index`` (+248.7 ps at
worst), sorted reads from ``u_scatter.counts_final`` and the drain's
``issue_done``, sorted writes from ``u_scatter.write_enable``, and the FIFO
from ``u_migrate.queue_count`` and the faces' ``has_words``. The worst
classes are those of the released layouts, the drain's output buffer on
``fp_ready`` and the migration and egress registers, so the placed aim of
105 ps stays open for both products (section 7).

2. Layouts
==========

The layouts below were made in turn, each with the fixes that the one
before showed. Slacks are the flow's own, at SS and FF with its extraction.

.. table:: Layouts at 0.8 ns (flow extraction)

   ==== ======================================== ========= ========= ========= ========================================
   Run  Layout                                   Tree ps   ECO ps    Final ps  Outcome
   ==== ======================================== ========= ========= ========= ========================================
   96   L, derived outline                       -44.0     -9.1      -         stopped at the power recovery
   97   R                                        +11.9     +5.0      -         stopped at the power recovery
   98   L, port buffer fix                       +1.7      +12.0     +10.2     sign-off at 1.25 GHz passed, but on a
                                                                               45,221 um2 outline
   99   R, port buffer fix                       +20.4     -         -         stopped at the ECO on a short
   100  R, markers before extraction             -         +2.3      +0.5      sign-off passed, skew 41.1 ps
   101  L, released outline                      -0.2      +6.2      +5.5      dropped for the tap rule
   102  L, one tap to a tree net                 -18.6     +8.6      +6.3      signed off (runs 104, 105)
   103  R, one tap to a tree net                 -1.8      +2.5      -4.3      signed off (runs 106, 107)
   ==== ======================================== ========= ========= ========= ========================================

Run 96's tree stage missed by 44 ps on ``fp_ready`` into the drain's output
buffer (``u_drain.data0``). The placement repair had taken out the port's
input buffer, and the port buffer step then added a BUFx2 that was held
from there on: 35.6 ps against the BUFx6f that repair had made of the same
buffer on release 3.0's layout, and a weak edge into the enable's tree. The
added buffer is now a BUFx6f, and the tree stage read +1.7 ps (run 98).
Both products had lost the port's buffer the same way.

Run 98 was built on an outline that the gated netlist's area derived (a row
and a site more than release 2.0's). The L now takes release 2.0's sides
from its settings (212.436 x 212.220 um), and utilization is 52.08%.

Run 99's router left a short on M4 between ``eg_data[21]`` and its
neighbour at the die edge, and extraction keeps no parasitics of a shorted
layout, so the ECO stopped before it could reroute it. The ECO now reroutes
the markers before its first extraction (two rounds in run 100).

Run 100 signed off at both grades, but six of its nine taps hung on
``clknet_leaf_1_clk``. The registers behind that leaf's gates
(``u_scatter.port[0].data``) came up to 45 ps late, the skew at SS rose
from 25.9 ps after the tree builder to 45.6 ps, sign-off read 41.1 ps of
clock skew and 28.1 ps of port skew, and hold at FF kept +1.1 ps. A tree net
now takes one tap at most: the derivative's skew at SS came to 28.0 ps
(run 103) and sign-off's to 25.1 ps.

The L's run 102 then stopped in the power recovery on two slew and
capacitance violations after downsizing. The recovery of release 3.0's
derivative copy, which gives those cells their size back, is now the L's
own, and both products run it.

The final DEFs of runs 102 and 103 have sha256 9467d947... and a792aa16....
The committed flow rebuilt run 103's power recovery and later stages after
the recovery script moved into the L's flow, and the DEF came out the same.

Run 103's final flow slack is -4.3 ps on the egress outputs, against +4.9 ps
in sign-off (run 106), whose worst endpoint is the egress register
``u_migrate.eg_data_reg[61]``. The flow's extraction and sign-off's part by
9.2 ps there and by 17.3 ps on run 100 (+0.5 against +17.8 ps). Sign-off's
figure is the one judged.

3. SRAM clock joins
===================

Each join runs from a tap buffer on a tree net over the long wire to the
gate beside the macro, and from the gate through the pin buffer to the pin.
The tap was chosen among the 48 nearest tree nets and the 16 nearest trunk
nets, and 6 of the L's 9 taps and 1 of the derivative's are on trunk nets,
one level or more above the leaves. The macro clock arrival against the
register mean, the gates' enable slacks and the hold buffers on the SRAM
inputs are given below, from the final clock reports and the final DEFs.

.. table:: SRAM clock joins on the final layouts (ps)

   ===================================== ============ ============ ============ ============
   Figure                                L run 102    L release    R run 103    R release
                                                      2.1 base                  3.0
                                                      (run 108)                 (run 109)
   ===================================== ============ ============ ============ ============
   Register skew at SS                   22.9         26.5         28.0         24.9
   Register skew at FF                   15.0         19.7         25.1         17.4
   SRAM pins from the mean, SS           -11.2, +8.0  -11.4, +6.7  -7.9, +26.9  -10.2, +1.1
   SRAM pins from the mean, FF           -10.6, +1.6  -3.5, +4.0   -8.2, +13.2  -3.9, +1.7
   Gate enable setup at SS, least        +127.4       -            +103.6       -
   Gate enable hold at FF, least         +117.3       -            +104.3       -
   Hold buffers                          2,454        2,697        2,678        2,437
   of which on SRAM inputs               974          1,312        1,146        923
   ===================================== ============ ============ ============ ============

Run record 16's joins through a tap buffer read -10.1 to +4.3 ps after
routing at SS, with 1,790 hold buffers on release 1.2's netlist. The L's
joins keep that spread and take 338 fewer hold buffers on the SRAM inputs
than release 2.1's. The derivative's staging bank 1 is 26.9 ps late at SS,
from a leaf 129 um away once its nearer nets were taken, and its SRAM
inputs took 223 more hold buffers than release 3.0's. Its hold at FF in sign-off is +6.7 ps (run 106). The hold buffers
are counted by ``scripts/measure/sram_hold_buffers.py``.

4. The derivative's staging store
=================================

Run record 24 found the derivative's staging-store nets three to four times
the L's. The read side was steered in this release: each staging bank's
capture registers are held beside its read pins through global placement
(Gadulka-CSE-R Plan, section 3.1). The write registers were not moved,
since their length is the floorplan's: each drives both banks of one
column, 85 um apart, and the scatter's select stage west of the columns.
The net groups of the routed layouts are given below.

.. table:: Routed net groups (``scripts/measure/net_groups.py``)

   =============================== =================== =================== ===================
   Group (nets into or out of the  R release 3.0       R run 103           L run 102
   staging banks)                  (run 109)
   =============================== =================== =================== ===================
   Staging banks to scatter        17,253.9 um, 33.7   3,310.5 um, 6.5     7,720.9 um, 15.1
   (read pins to capture)
   Lanes to staging banks          22,955.8 um, 59.0   16,051.1 um, 36.8   16,336.7 um, 45.0
   (into the bank pins)
   Sorted banks to drain           20,884.7 um, 40.8   24,079.3 um, 47.0   19,667.2 um, 38.4
   All nets                        501,149 um          508,396 um          470,698 um
   =============================== =================== =================== ===================

Each cell gives the total and the mean a net. The read nets of the
derivative are now shorter than the L's. The write group counts only the
last net into each bank pin, so a hold buffer in front of a pin shortens
it: release 2.0's L, whose write pins had more hold buffers, read 5,289.9
um there, and run 102's L, with the same floorplan and fewer, 16,336.7 um.
The group does not measure the write registers' placement, which the
placed trials of the plan measured (write register outputs 4,866 um before
and 5,064 um with the read steering).

5. Sign-off
===========

``signoff run --record`` passed for all four configurations. The figures
are given below beside the released ones.

.. table:: Sign-off of release 4.0's layouts

   =============================== ============= ============= ============= =============
   Figure                          L, 1.25 GHz   L, 1.0 GHz    R, 1.25 GHz   R, 1.0 GHz
                                   (run 104)     (run 105)     (run 106)     (run 107)
   =============================== ============= ============= ============= =============
   Verdict                         PASS, 29      PASS, 29      PASS, 29      PASS, 29
   Setup slack, SS (ps)            +14.8         +214.8        +4.9          +204.9
   Hold slack, FF (ps)             +6.0          +6.0          +6.7          +6.7
   Clock skew (ps)                 20.9          20.9          25.1          25.1
   Port skew (ps)                  11.2          11.2          14.4          14.4
   Static drop, worst rail (%)     1.29          1.04          0.90          0.72
   Cell area (um2)                 8,162.1       8,162.1       8,223.8       8,223.8
   Die area (um2)                  45,083        45,083        39,147        39,147
   Power, TT (mW)                  68.93         55.61         69.59         56.14
   Target (mW)                     80.64         64.86         81.42         65.49
   Released (mW)                   89.60         72.07         90.47         72.77
   =============================== ============= ============= ============= =============

The power splits below follow the integration notes' parts: the standard
cells, the memory libraries' own energy, and the specification's assumed
macro power (4.0 mW for each 256x128 bank and 3.0 mW for the FIFO at
1.0 GHz, scaled with the clock). Sign-off's ``macro_power_mw`` holds the
last two together.

.. table:: Power at TT on the workload (mW)

   ========================= ========== ========== ========== ========== ========== ========== ========== ==========
   Part                      L 1.25     L 1.25     L 1.0      L 1.0      R 1.25     R 1.25     R 1.0      R 1.0
                             release    run 104    release    run 105    release    run 106    release    run 107
                             2.1                   2.1                   3.0                   3.0
   ========================= ========== ========== ========== ========== ========== ========== ========== ==========
   Standard cells            14.09      13.88      11.42      11.26      14.74      14.51      11.95      11.77
   of which clock            3.63       3.52       2.94       2.85       -          3.84       -          3.11
   Memory libraries          31.76      11.30      25.64      9.35       31.98      11.33      25.82      9.37
   Assumed macro power       43.75      43.75      35.00      35.00      43.75      43.75      35.00      35.00
   Block                     89.60      68.93      72.07      55.61      90.47      69.59      72.77      56.14
   ========================= ========== ========== ========== ========== ========== ========== ========== ==========

The saving is almost all in the memory libraries (20.5 mW at 1.25 GHz on
the L), as run 92 estimated from the register enables (18.1 mW). The
standard cells' clock power is 3.52 mW against 3.63 mW in release 2.1. It
rests on the kit's SRAM models, which charge the clock energy whether or
not a macro is enabled. A compiled SRAM whose model conditions that energy
on the enable would show a smaller saving, while the gated clock nets' own
power is saved in either case.

6. The project's own checks
===========================

The project's own checks ran on runs 102 and 103 and their views. Their
results are given below.

.. table:: Own checks of release 4.0's layouts

   ======================================== ================================ ================================
   Check                                    L (run 102)                      R (run 103)
   ======================================== ================================ ================================
   Four-state reset check                   RESET_X PASS                     RESET_X PASS
   Floorplan check                          56 of 56, cases fail as they     60 of 60, cases fail as they
                                            must                             must
   Equivalence of the netlists              EQUIVALENT (synthesized, placed) EQUIVALENT (placed, final)
   Scan shift, 16 chains                    SCAN_SHIFT PASS                  SCAN_SHIFT PASS
   Spare report                             832 of 832                       832 of 832
   Utilization at the start of placement    52.09%                           52.00%
   SLVT share                               4.8%                             5.1%
   Layer RC, M2 to M7                       within 2.4% (C), 0.2% (R)        FAIL: M5 -5.4%, M6 -7.2%,
                                                                             M7 -7.0% (C)
   Global route within 15 ps                98.8%                            90.2%
   Estimate scale                           measured                         FAIL: 21 nets have no estimate
   Setup margins, place, tree, grt          0.48%, FAIL 2.71%, 0.37%         0.88%, 0.86%, 1.12%
   Hold margins, tree, grt (func, shift)    1.23%, 0.05%                     FAIL 3.03%, 0.27%
   Abstract never optimistic, both grades   PASS                             PASS
   Abstract accuracy                        missed, worst 13.94 ps           missed, worst 20.28 ps
   Phase mutant case                        caught                           (same RTL)
   ======================================== ================================ ================================

The L's tree margin fails on paths with more than 100 ps left at sign-off:
344 of the 702 endpoints are ``u_migrate.queue_slot`` registers, whose path
from ``u_quant1.out_face`` lost 146 ps between the tree stage and sign-off
(219.7 to 88.4 ps) when the global-route repair, which sizes the block's
cells together for slack and area, took its cells down a size and to a
slower threshold voltage. The derivative's hold margin fails on 101 of 3,332
endpoints below 20 ps; its sign-off hold is +6.7 ps. Its estimate scale
cannot be measured, because 21 nets on the worst sign-off paths were made
after the global-route database. The first Liberty check of run 102's L
views found one port 0.05 ps optimistic at TT with the late guard alone;
the L's views now carry the derivative's guards, and the check passes.

7. Not met or not checked
=========================

- The placed aim of 105 ps after the trial repair is missed on both
  products, as in earlier releases: the L's best is -25.4 ps with 1,142
  endpoints below it, the derivative's +12.1 ps with 1,142 (section 1).
  Sign-off passes at both grades.
- The derivative's layer RC check fails on M5, M6 and M7 capacitance
  (-5.4%, -7.2% and -7.0% against the 5% aim), one layer more than in
  release 3.0. The kit set-up's layer table stays as it is.
- The timing abstracts' accuracy target stays open for both products.
- The derivative's setup slack at 1.25 GHz is +4.9 ps against +29.5 ps in
  release 3.0, on the egress registers and the drain's output buffer, the
  classes of the placed trial. Its staging bank 1 clock is 26.9 ps late at
  SS. Neither fails a check.
- The write side of the derivative's staging store was not moved (section
  4).
- The flow's final extraction reads the derivative 9 ps worse than
  sign-off's on the egress outputs, which was not traced.
- Run 98's sign-off at 1.25 GHz and run 100's at both grades were made on
  layouts that were not kept. ``runs/signoff.csv`` holds the figures of
  runs 104 to 107. Runs 104 and 105 were made twice on run 102's layout,
  the second time with the guarded views; the figures are the same.
