..
   --------------------------------------------------------------------------
   r16_clock_tree.rst : register skew of the gated tree at 800 ps
   --------------------------------------------------------------------------

=======================================
Clock Tree Skew at the 1.25 GHz Grade
=======================================

The netlist of commit 5f5f471 (synthesis at 800 ps, 46,483 cells, 169 clock
gates) was placed once and taken through the tree, global-route and route
stages four times, with each flow change on the same placement. Skew is the
spread of the late clock arrival over the 11,120 ``clk`` registers,
derate included, as ``scripts/clock_report.tcl`` prints it. Every layout ran
at 4 threads in ``build/flow``. The figures straight after the tree builder
come from a copy of the tree stage in ``build/exp``, stopped before
``cts.tcl``.

The layouts are listed below.

.. table:: Layouts of this record

   ====== ======= ===============================================================
   Layout Commit  Flow
   ====== ======= ===============================================================
   A      5f5f471 Release 1.2 flow, SRAM buffer beside the pin, wire on the tree
   B      7de54c3 Tap buffer on the tree net, tap chosen at SS
   C      50f329c Tap buffer, tap chosen at SS and FF (kept, also 00a435a)
   D      none    Layout C with the clock gates trimmed by threshold voltage
   ====== ======= ===============================================================

1. Cause
========

Straight after the tree builder, the tree of layout A had 16.1 ps of skew at
SS on placement estimates (the builder itself reported 15.3 ps without the
derate). After ``cts.tcl`` it had 24.9 ps. A trace of every register to its
clock gate showed that no gate or tree cell had changed its master in
between. The arrival at the gates' clock pins had risen by 7 to 16 ps, and
only on the tree nets that had taken an SRAM join (``clknet_leaf_5``, 14,
31, 35 and 36) or lie behind one (``clknet_leaf_29``, fed from
``clknet_leaf_5``). The join's buffer stood beside the SRAM's clock pin, so
each chosen tree net gained a wire of 24 to 162 um after the builder had
balanced it::

   cts: u_sorted.bank0.ram           from clknet_leaf_5_clk         161.8 um, pin  237.3 ps, capture mean  230.0 ps (128 registers)
   cts: u_stage.bank0.ram            from clknet_leaf_14_clk        130.7 um, pin  247.1 ps, capture mean  248.2 ps (128 registers)

The registers of ``u_stage.bank0.capture_gate`` came 18.5 ps later, those of
``u_stage.slot_gate``, ``u_quant0.stage4_gate`` and the pair gates of the
migration queue 8 to 11 ps later, and they held the late end of the skew at
every later stage. The early end is held by the gates that drive their 6
or 12 registers directly (``u_counters.entry[*].entry_gate``,
``u_migrate.face_state[*].tail_gate``), which the builder puts 5 to 7 ps
before the register mean and which routing takes 8 to 11 ps before it.
That is its coarse balance of gated branches against free ones. The
placement of the gates is not the cause. Every gate lies within 26 um of
the mean location of its registers, and the early and late gates within
8 um. The tree builder's bound (``PNR_CTS_ARGS``) was left as it is.

2. Fix
======

Each SRAM join now goes through a second BUFx12f at the tap, beside the
chosen net's pin nearest to the SRAM, which drives the long wire to the
pin's buffer. The tree net takes one more input. A single buffer at the
tap, driving the SRAM pin over the long wire, gave slews of 57 to 161 ps at
the SRAM pins and arrivals up to 54 ps late, and was not kept.

Layout B chose the tap at SS alone. After routing its SRAM pins lay between
-16.4 and +13.9 ps of the register mean at SS, and on the global route
sorted bank 0's pin came 18.3 ps late at FF, since the long wire delays a
pin relatively more where the cells are faster. Layout C keeps the tap with
the least of the worse miss at SS (late arrival) and FF (early arrival), of
10 tried from the 48 nearest nets::

   cts: u_sorted.bank0.ram           from clknet_leaf_1_clk         153.2 um, pin  232.9 ps (+2.9), early  126.1 ps (+8.8), 128 capture registers
   cts: u_stage.bank0.ram            from clknet_leaf_5_clk          71.8 um, pin  222.5 ps (-7.2), early  113.0 ps (-1.4), 128 capture registers

3. Results
==========

Layout A is compared with layout C below, at each stage. Tree and global
route figures come from ``reports/cts_*`` and ``reports/grt_*``. Routed
figures come from the ECO's output ``5_2_eco.odb``, with setup and hold
from ``reports/eco.txt`` and skew from ``scripts/clock_report.tcl`` on that
database with extraction. Clock power is the ``Clock`` group of
``report_power`` on the same database and its SPEF, with the flow's default
activity, since TT is not loaded in the flow.

.. table:: Layout A against layout C

   ==================================== ============ ============
   Figure                               A            C
   ==================================== ============ ============
   Skew at SS, tree stage (ps)          24.9         16.3
   Skew at FF, tree stage (ps)          18.7         15.7
   Skew at SS, global route (ps)        28.5         21.4
   Skew at FF, global route (ps)        19.6         18.2
   Skew at SS, routed (ps)              25.5         19.0
   Skew at FF, routed (ps)              16.9         14.8
   SRAM pins at SS, routed (ps)         -11.4, +8.9  -10.1, +4.3
   SRAM pins at FF, routed (ps)         -4.7, +9.8   -6.0, +4.2
   Setup WNS, TNS at SS, tree (ps)      -65.7, -362  -46.7, -219
   Setup WNS, TNS at SS, grt (ps)       -32.5, -90   -31.5, -80
   Setup WNS, TNS at SS, routed (ps)    -32.9, -93   -26.8, -79
   Hold WNS at FF, tree (ps)            +7.1         +7.2
   Hold WNS at FF, grt (ps)             +7.1         +7.2
   Hold WNS at FF, routed (ps)          +6.8         +7.2
   Hold buffers, tree stage             1,611        1,601
   Hold buffers, global route           143          191
   Hold buffers in the routed database  1,752        1,790
   Clock buffers (tree and SRAM joins)  482          491
   Clock power, SS and FF (mW)          4.71, 7.68   4.76, 7.74
   Cell area, grt (um2)                 7,905.9      7,927.1
   SLVT share, grt                      6.4%         6.4%
   ==================================== ============ ============

Skew at the registers is within the builder's bound of 30 ps at every stage
and corner, and setup is better at every stage. The hold buffers of the two
stages are 1,792 against 1,754, which is 38 more (2.2%), so the aim of no
added hold buffers is not met. Fewer of them end on SRAM inputs and more on
flops and on the setup repair's buffers, whose paths differ between the
layouts. Layout B, whose tree differed from layout C's only in its taps,
took 2,036 hold buffers, so the count moves by more than this difference
between trees of one placement.

The 9 tap buffers cost 0.05 mW of clock power at SS. After routing, the
slew at SS at the input of an SRAM pin's buffer, at the end of the long
wire, is at most 65.7 ps against 103.4 ps with the wire on the tree net,
and 25 ps at the SRAM pins in both layouts.

4. Trim of the clock gates, not kept
====================================

Layout D gave each clock gate the threshold voltage of its own drive (R, L
or SL) that brought its registers' mean closest to the register mean at
both corners, with the enable held to the stage's setup margin. It made 34
gates LVT instead of SLVT. Routed skew fell to 18.0 ps at SS and 14.3 ps at
FF and the hold buffers were 1,794. The setup repair at global route then
took another path, with 10.8% SLVT against 6.4%, 62 um2 more and a TNS of
-123 ps against -80 ps, and the routed TNS was -126 ps. A trim of the
tree's leaf buffers as well brought the tree stage to 13.2 ps, but 77 of
its 102 swaps went to SLVT and the stage took 1,673 hold buffers against
1,601. Neither is in the flow.

5. What was not measured
========================

* The netlist misses 800 ps, so the power recovery stage refuses every
  routed layout (``recovery: FAIL the input violates setup``). No layout
  reached the final stage, its report or the sign-off command, and
  sign-off's skew (33.2 ps at release 1.2) was not measured on this
  netlist.
* Release 1.2's 35.8 ps came from a routed layout of the 1.0 GHz netlist.
  The 800 ps netlist of layout A reads 25.5 ps at the same point before
  recovery, so the figure of the issue was not reproduced on it.
* Clock power is at SS and FF with the flow's default activity. The TT
  figure with the workload's activity, which sign-off's power check gives,
  was not measured.
* Each flow was built once on one placement, and the scatter of the hold
  buffer count between layouts of one flow was not measured.
