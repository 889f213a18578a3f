..
   --------------------------------------------------------------------------
   derivative.rst : plan of the rectangular derivative Gadulka-CSE-R
   --------------------------------------------------------------------------

=============================
Gadulka-CSE-R Plan
=============================

1. Design
=========

Gadulka-CSE-R is the rectangular derivative of Gadulka-CSE, for a tile plan in
which the integrator abuts the block's whole east edge instead of filling a
notch. Its function is that of the L: in release 3.0 that of release 2.1,
the RTL of release 2.0 with the patch of ECO 1, and from release 4.0 the
main line's RTL, which holds ECO 1's change and the SRAM clock gates. It has
the same ports, clocks, modes, port budgets and constraints of both speed
grades, and everything seen at the ports and registers is as the
Gadulka-CSE Interface Datasheet gives it. The RTL, testbench, model and
constraints are the L's own files.

The derivative has two levels, ``gadulka_cse_r`` (1.0 GHz) and
``gadulka_cse_r_g125`` (1.25 GHz), configured in ``signoff/gadulka_cse_r.toml``
and ``signoff/gadulka_cse_r_g125.toml``. Their limits are the L's with the die
goal of the rectangle, at most 39,400 um2. One layout, built at 0.8 ns, is
signed off at both grades. The netlist is the L's synthesis.

The derivative's outline-specific scripts are its own, in
``gadulka_cse_r/``, and the stages that do not depend on the outline are the
L's, called by path. In release 3.0 the L stayed as released, held to the
hashes of release 2.1's inputs. Release 4.0 lays out both products again
from one synthesis.

2. Outline
==========

The rectangle keeps the L's bounding-box height of 212.22 um, so that the block
keeps the tile row's pitch. Its width gives a starting utilization of 52% over
the rectangle, counting the cells at the size of their scan twins, the planned
spare cells and the macros, as the L's outline does. The figures below come
from the floorplan of the patched netlist (``gadulka_cse_r/floorplan.tcl``).
The tile plan holds that width from release 3.0 on, so the settings give it
(``OUTLINE_WIDTH``) and a later netlist's area sets only the utilization
(52.31% on the mended netlist of 12,193 flops).

.. table:: Outline

   ============================================== ===================
   Quantity                                       Value
   ============================================== ===================
   Cells at scan size (12,041 flops)              7,483.0 um2
   Spare cells, 64 groups                         76.5 um2
   Macros, 8 x 16.72 x 84.0 + 33.25 x 46.8        12,791.9 um2
   Target area, sum / 0.52                        39,137.5 um2
   Height, 393 rows of 0.54 um                    212.220 um
   Width, area / height, to two sites             184.464 um
   Die area                                       39,147.0 um2
   Starting utilization                           51.99%
   ============================================== ===================

Core and die coincide, so the macros stand flush with the die edges.

3. Macros
=========

The data flow runs from east to west. The records enter on the east edge, are
quantized and counted next to it, are staged in the eastern half, cross the
middle through the scatter crossbar and its register stage, and leave the
sorted banks on the west edge. The macros stand in five columns, as listed
below. Positions are the lower left corners in um.

.. table:: Macro placement

   ============== ====================== ================== =========== ========
   Macro          Instance               Position           Orientation Pin edge
   ============== ====================== ================== =========== ========
   Sorted bank 0  ``u_sorted.bank0``     (0.000, 128.208)   MY          East
   Sorted bank 2  ``u_sorted.bank2``     (0.000, 43.200)    MY          East
   Sorted bank 1  ``u_sorted.bank1``     (28.944, 128.208)  MY          East
   Sorted bank 3  ``u_sorted.bank3``     (28.944, 43.200)   MY          East
   Face FIFO      ``u_migrate.fifo_ram`` (57.888, 0.000)    MY          East
   Staging bank 0 ``u_stage.bank0``      (102.384, 128.208) R0          West
   Staging bank 2 ``u_stage.bank2``      (102.384, 43.200)  R0          West
   Staging bank 1 ``u_stage.bank1``      (143.424, 128.208) R0          West
   Staging bank 3 ``u_stage.bank3``      (143.424, 43.200)  R0          West
   ============== ====================== ================== =========== ========

The four sorted banks stand in two columns of two against the west edge, as on
the L, with their pins east towards the drain and the crossbar. Two stacked
banks leave 43.2 um below them, less than the FIFO's 46.8 um, so the FIFO takes
a column of its own at the south edge, one channel east of the sorted store.
Its pins face east, towards the migration logic and the quantizer lanes that
feed it. The crossbar's register stage has the middle column above the FIFO.

The staging banks stand in two columns of two in the eastern half, both
facing west, two channels apart. The lane swap writes banks 0 and 2 from one
output and banks 1 and 3 from the other, and every bank's read data goes west
to the scatter unit, so each column holds the two banks of one swap output,
whose write and read registers then stand on the column's pin side. Two
channels, 24.3 um, are left between the eastern column and the east edge for
the input registers and the quantizer lanes.

The first arrangement followed the L: the two banks of a swap output faced
each other across a shared channel of two widths, the western column with
its pins east. The placed trial put the western banks' write registers in
the shared channel and their read registers west of them, so half of their
cell pins lay behind their pin edge, and the floorplan check failed their
orientation (run 81). Turning the western column to face west moved the
write registers behind it instead (run 82). With a swap output in each
column the check passes (run 83).

Every pin edge has a channel of at least 10 um, as listed below. A macro that
would face the die edge is mirrored. The rows stand 1 um apart, since abutting
banks left M4 spacing faults at their shared corner on the L.

.. table:: Channels on the pin edges

   ============================ =========== ================================
   Pin edge                     Channel     Neighbour
   ============================ =========== ================================
   Sorted banks 0 and 2         12.22 um    Back of sorted banks 1 and 3
   Sorted bank 1                56.72 um    Staging bank 0
   Sorted bank 3                12.22 um    FIFO (3.6 um of shared height)
   FIFO                         11.25 um    Staging bank 2 (3.6 um shared)
   Staging bank 0               56.72 um    Sorted bank 1
   Staging bank 2               11.25 um    FIFO (3.6 um shared)
   Staging banks 1 and 3        24.32 um    Back of staging banks 0 and 2
   ============================ =========== ================================

Where two macros share more than half of a macro's height across a channel
of under 13 um, a soft blockage over the shared height keeps other logic out
of it, as on the L. The FIFO shares only 3.6 um with its neighbours, so its
channels stay open.

3.1 Staging registers
---------------------

Each staging bank captures its read data in a register of its wrapper
(``u_stage.bankN.read_data``), which feeds the quantizer lane of its column:
banks 0 and 2 feed ``u_quant0``, banks 1 and 3 ``u_quant1``. Left alone, the
placer drew these registers towards the quantizers and the scatter unit, up
to 85 um from the banks' read pins. Before global placement,
``gadulka_cse_r/stage_regions.tcl`` therefore puts the capture registers of
each bank in a region along its column's pin edge, over the height of the
bank's read pins and wide enough for the registers at 50% density
(``STAGE_REGIONS``, ``STAGE_REGION_DENSITY``). Regions are exclusive in
global placement, so ``stage_regions_release.tcl`` removes them right
after it, before the spare cells are added, and legalization, repair and
the clock tree see no region. Instances are found by their RTL names and by
their connection to the banks, so the hook does not depend on the netlist.

The write registers (``u_stage.even_record``, ``odd_record`` and their word
and upper flags) are not steered. Each of them drives a pin of both banks
of its column, 85 um apart, and the D input of the scatter unit's select
stage, which stands west of the western column. Its wire is therefore fixed
by the floorplan and by the select stage, and steering only moves it
between the bank-pin nets and the select-stage nets. Regions for the write
registers by their columns did exactly that (trial 2 below), pulled part of
the select stage across the western column and added 6.8% of placed wire.

The placed trials at 0.8 ns are listed below. Lengths are half-perimeters of
the placed pins (``scripts/measure/net_groups.py --placed``), and slack is
taken after the trial repair in RVT and LVT.

.. table:: Staging register steering, placed trials at 0.8 ns

   ======================================= =========== =========== =========== ===========
   Figure                                  No regions  Trial 1     Trial 2     Trial 3
   ======================================= =========== =========== =========== ===========
   Regions                                 none        write and   write and   read
                                                       read, whole read, by
                                                       column      pins
   Bank read pins to capture registers     16,861 um   7,919 um    2,559 um    2,732 um
   Capture register outputs                9,861 um    15,751 um   14,464 um   14,560 um
   Bank write pins                         30,622 um   27,073 um   27,724 um   30,195 um
   Write register outputs                  4,866 um    9,028 um    9,169 um    5,064 um
   Other nets                              335,858 um  391,867 um  375,208 um  341,370 um
   All nets                                448,157 um  502,006 um  478,653 um  446,654 um
   Worst placed slack                      +24.0 ps    -53.6 ps    +10.6 ps    -4.9 ps
   Endpoints below 0 / below 105 ps        0 / 1,120   274 / 1,138 0 / 1,061   3 / 1,260
   Gcell edges over capacity               3           68          74          14
   Floorplan check                         60 of 60    60 of 60    60 of 60    60 of 60
   ======================================= =========== =========== =========== ===========

Trial 3 cuts the read pins' wire by 14,129 um and the placed wire by 0.3%,
but its trial repair ends 4.9 ps short on ``fp_data[215]`` and the drain's
output buffer, which the regions do not touch. These trials ran on the
netlist before the SRAM clock gates. Release 4.0 keeps trial 3's regions.
On the gated netlist the placed trial read +1.9 ps with them and -2.5 ps
without (runs 94 and 95), and the routed layout built on them (run 103)
signed off at both grades, with the read nets at 3,311 um against 17,254
um on release 3.0's layout (run record 27, section 4).

4. Pins
=======

Each interface sits on the edge next to its logic. Pins spread evenly over the
free tracks of their edge, in the order below, with at least two tracks
between neighbours. The counts and layers are listed below.

.. table:: Pins by edge

   ====== ====== ======= ===========================================================
   Edge   Layer  Pins    Order (south to north, or west to east)
   ====== ====== ======= ===========================================================
   East   M4     263     ``in_data[255:128]`` (lane 1), ``in_keep[1]``,
                         ``in_valid``, ``in_last``, ``clk``, ``rst_n``,
                         ``in_ready``, ``in_keep[0]``, ``in_data[127:0]`` (lane 0)
   West   M6     279     ``fp_`` lane 0 (keep, first, cell, data), ``fp_valid``,
                         ``fp_ready``, ``fp_last``, ``fp_`` lane 1
   South  M5     254     ``scan_en``, ``scan_in``, ``fclk``, AHB-Lite, ``eg_data[63:0]``,
                         ``eg_ready``, ``eg_valid``, ``eg_face``, ``eg_data[127:64]``,
                         ``scan_out``
   North  none   0
   ====== ====== ======= ===========================================================

``clk`` and ``rst_n`` stand at the middle of the east edge, next to the input
registers, and ``fclk`` on the south edge next to the AHB-Lite pins. Lane 1
enters on the southern half of the east edge and lane 0 on the northern half,
each next to its quantizer lane. The straps on the layers next to a pin
layer are cut back along each pin edge, as on the L. Signals use M1 to M7, and
M8 and M9 carry power only.

5. Power grid and bump sites
============================

The grid is the L's: M1 and M2 rails, M5 and M6 straps every 5.4 um, also over
the macros, M7 straps that join M6 to M8, M8 straps of 2.0 um in pairs every
12.5 um, and M9 straps under the bump pads. Only the M9 offsets follow the
rectangle.

The tile's bumps keep a pitch of 50 um for each rail in both directions. On
the rectangle, the tile plan sets their offset from the east edge, so that each
rail has a column within 25 um of that edge, where the input registers and the
quantizer lanes draw their current. With the L's offsets, the rectangle's
width would leave the nearest VSS column 47 um from the east edge. The rails'
columns stand 15 um apart, and their rows half a pitch apart, so that the
16 um pads do not meet. Each pad lands on three 2.0 um M9 straps of its rail,
5 um apart, which keep 1 um from the other rail's pads.

.. table:: Bump sites

   ===== =================================== =============================== =======
   Rail  Columns, x (um)                     Rows, y (um)                    Bumps
   ===== =================================== =============================== =======
   VDD   W - 24.5 - 50i: 159.96, 109.96,     12.5 + 50j: 12.5, 62.5,         16
         59.96, 9.96                         112.5, 162.5
   VSS   W - 9.5 - 50i: 174.96, 124.96,      37.5 + 50j: 37.5, 87.5,         16
         74.96, 24.96                        137.5, 187.5
   ===== =================================== =============================== =======

The derivative writes its own feed table, ``signoff/gadulka_cse_r.power.toml``
(``make -f gadulka_cse_r/flow.mk r-power-table``), which only its
configurations include. The L's table stays as released. The drop is estimated
on the placed rectangle at 0.8 ns with the 1.25 GHz grade's macro power before
the outline is frozen (``r-ir-estimate``).

6. Spare cells
==============

The spare plan is the L's: 64 groups of 13 cells (two NAND2, two NOR2, AOI22,
OAI22, XOR2, two INV, BUF, a flop and two TIELO ties), 832 cells and
76.5 um2 in all. The groups are spread after global placement over 8 x 8 bins
in proportion to the cell area in each bin. Both halves of the rectangle must
hold groups, since an ECO on either side of the crossbar needs spares of its
own half, and the spare script stops otherwise.

7. Scan chains and clock tree
=============================

The scan and clock rules are the L's and come from the L's unchanged stages.
Every flop becomes a scan flop after the floorplan, and 16 chains are stitched
by location after a first global placement: chains 0 to 14 hold the ``clk``
registers and chain 15 the ``fclk`` registers. The two stages of each
synchronizer are adjacent and no chain ends on a first stage. The ``clk`` tree
is a BUFx12 tree in LVT, and the nine SRAM clock pins join its leaves after it
is built.

8. Flow
=======

The derivative's flow stands in ``gadulka_cse_r/`` and builds in
``build/gadulka_cse_r``. The scripts are listed below.

.. table:: Derivative flow

   ============================== ==================================================
   File                           Use
   ============================== ==================================================
   ``config.mk``                  Flow settings, with the hooks below
   ``flow.mk``                    Stages to placement, the placed trial, the drop
                                  estimate and the feed table; the L's ``route.mk``
                                  for the stages from the clock tree to the GDS
   ``floorplan.tcl``              Rectangle sized from the netlist's area
   ``macros.tcl``                 Macro columns and channel check
   ``pins.tcl``                   Pins by interface on three edges
   ``pdn.tcl``                    Grid, with the M9 straps under the bump sites
   ``power_sources.tcl``          Feed points at the bump sites
   ``spare_cells.tcl``            Spare groups by cell area, both halves held
   ``stage_regions.tcl``          Regions for the staging capture registers
                                  before global placement (section 3.1)
   ``stage_regions_release.tcl``  Regions removed after global placement,
                                  then the spare cells
   ``floorplan_check.tcl``        Placed layout against this plan and the scan
                                  targets
   ============================== ==================================================

The scan swap and stitch, port buffers, clock tree, repairs, global and
detailed routing, router ECO, power recovery, fill and reports are the L's
scripts in ``flow/``, called by path. The L's stages read the inner corner of
its notch from database properties, which the derivative's floorplan sets to
the rectangle's far corner, so that the notch has no area.

The kit set-up is reused unchanged. Its calibration (layer RC scale, global
route estimate scale, stage margins) was fitted on the L and is not refitted,
so the derivative's correlation and margin figures are measured on a layout
that the fit never saw.

9. Targets
==========

Every target of the specification and of release 2.0 holds for the derivative
at both grades: no negative setup or hold slack at SS with 5% OCV and hold at
FF, the uncertainties and port budgets, 52% starting utilization, SLVT at most
25% of cells, static drop at most 2% on each rail, clean DRC, LVS and routing,
the full box under 1,300 cycles and the first sorted record within 6 cycles,
and the project's own skew, correlation, stage margin, scan and abstract checks.
The L's first known risk, the crossbar across the inner corner, does not apply,
since the rectangle has no inner corner.
