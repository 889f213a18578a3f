..
   --------------------------------------------------------------------------
   integration.rst : notes for tile and chip integration
   --------------------------------------------------------------------------

==============================
Gadulka-CSE Integration Notes
==============================

1. Block
========

Gadulka-CSE (``gadulka_cse``) is one flat hard block of the node tile, placed
as an L around the integrator, which sits in the notch of the L. It has two
clock domains, ``clk`` for the core and ``fclk`` for the AHB-Lite slave, and
every port belongs to one of them. Its ports and registers are defined in the
Gadulka-CSE Interface Datasheet and its structure in the Gadulka-CSE
Specification.

From release 2.0 one layout is signed off at two speed grades, ``clk`` at
1.0 GHz (``signoff/gadulka_cse.toml``) and at 1.25 GHz
(``signoff/gadulka_cse_g125.toml``). The grades share the layout, the port
budgets in nanoseconds and every hand-off view but the resolved functional
constraints, and the tile chooses its grade by the constraints that it
applies (section 5).

The layout figures in these notes (outline, pins, supply straps and scan
chains) are written by ``scripts/integration_tables.py`` from a routed layout,
whose DEF and chain file are named in the header of ``integration_tables.rst``.
``make integration-tables`` writes them again from the final layout. The
README states which layout the hand-off views come from and whether it has
signed off.

2. Hand-off views
=================

2.1 Views
---------

``make handoff`` writes the views below into ``build/handoff``. Every view
comes from one routed layout and its sign-off constraints.

.. table:: Hand-off views

   ============================== ==========================================================
   File                           Content
   ============================== ==========================================================
   ``gadulka_cse.gds``            Layout of the block, with the SRAM macros as references
                                  without layout
   ``gadulka_cse.lef``            Abstract: the L outline, the signal pins on their layers,
                                  routing obstructions on M1 to M8 over the L, and the M9
                                  supply straps as pins
   ``gadulka_cse_SS.lib``,        Timing abstract of the ports in the ``func`` mode, one per
   ``gadulka_cse_TT.lib``,        corner. Each is written in a session that holds that
   ``gadulka_cse_FF.lib``         corner alone, with the extracted parasitics of that corner,
                                  from the constraints without ``set_driving_cell``.
   ``gadulka_cse.v``              Netlist with the scan chains and clock tree, without
                                  physical-only cells (taps, fill, decaps)
   ``gadulka_cse.phys.v``         The same netlist with the physical-only cells
   ``gadulka_cse_SS.spef``,       Extracted parasitics, one per corner
   ``gadulka_cse_TT.spef``,
   ``gadulka_cse_FF.spef``
   ``gadulka_cse.func.sdc``,      Constraints of each mode, resolved as the tile must apply
   ``gadulka_cse.shift.sdc``      them (section 5), the functional ones at the 1.0 GHz grade
   ``gadulka_cse_g125.func.sdc``  Functional constraints at the 1.25 GHz grade
   ``manifest.txt``               Size and checksum of every view, the commit and the run
   ============================== ==========================================================

Every view but the functional constraints serves both grades. The Liberty
views are written from the 1.0 GHz grade's constraints, whose port budgets
in nanoseconds are the 1.25 GHz grade's too, and the tile times them with the
constraints of its grade. The hand-off checks compare them with flat timing
under the 1.0 GHz grade's constraints only. The LEF and the three Liberty
views are also committed in ``views/``. The
sign-off run proves the committed copies current against the layout that it
judges, so a tile that reads ``views/`` reads the views of that layout.

2.2 Checks of the views
-----------------------

``make handoff-check`` checks the views in ``build/handoff`` against the
layout and the flat timing of the block, as listed below.

.. table:: Hand-off checks

   ============== ================================================================
   View           Check
   ============== ================================================================
   LEF            Outline and every pin (layer, shape and position) against the
                  final DEF
   Liberty        Slack of every port path against flat timing of the block at the
                  same corner: never better by more than 0.05 ps, and within
                  1 ps or 1% as the accuracy target
   Netlists       Both netlists link against the LEF and Liberty views
   SPEF           Every net of the netlist is covered
   ============== ================================================================

The abstracts of release 1.1 are never optimistic under the drivers and
loads of the block's constraints, and are pessimistic beyond the accuracy
target at some ports (up to 8.7 ps of input setup and 8.1 ps of ``scan_in``
hold). The views README (section 3.3) lists that pessimism by port kind and
how the block's derate reaches each kind of arc.

3. Outline and pins
===================

The die is drawn as the L polygon, so rows, grid and pins stop at the notch.
The notch takes the northeast corner of the bounding box, one third of its
width and 40% of its height.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Every port lies on one edge, on the layer of that edge. The integrator's
outputs face the notch's edges: lane 0 of ``in_data`` enters on the notch's
west edge and lane 1 on its south edge, with ``clk``, ``rst_n`` and the
handshake at the inner corner. The force pipeline connects on the west edge,
and the egress, AHB-Lite, ``fclk`` and scan ports are on the south edge.
Pins keep 1 um from the corners of each edge and three track pitches from the
supply straps.

.. include:: integration_tables.rst
   :start-after: .. begin edges
   :end-before: .. end edges

.. include:: integration_tables.rst
   :start-after: .. begin ports
   :end-before: .. end ports

4. Keep-outs at the notch
=========================

The integrator is placed in the notch and abuts the block along the notch's
west and south edges. The notch holds no cell, wire or strap of the block on
any layer. Along both notch edges the block's rows stop two rows (0.54 um)
inside the edge, and its pins reach 0.2 um into the block. The M9 straps that
would run under the notch end 1 um short of its south edge, and the others
end at the die's north and south edges (y spans of the supply table,
section 8).

The tile must keep to the rules below.

* The integrator's cells, wires and supply shapes stay inside the notch.
* Along the notch's west edge the integrator's M4, and along its south edge
  its M5, leave every pin's track free up to the edge, so that each wire can
  land on its pin from the notch.
* No tile wire crosses the block. The LEF of section 2.1 obstructs M1 to M8
  over the L, M8 because it carries the block's supply mesh, and gives the
  M9 straps as pins. The tile's router must be kept off M9 over the L apart
  from the supply connection.
* Where the tile's tools take only a rectangle, the block is drawn as its
  bounding box with placement and routing blockages over the notch, and the
  tools must then accept the integrator inside that box.

5. Clocks and port budgets
==========================

5.1 Clocks
----------

The top must supply the clocks below. The two clocks are asynchronous, and no
port path crosses between them. In ``shift`` mode both clocks run at the
shift period from their own ports.

.. table:: Clocks

   ======== ================= ============ ============= ============ ============
   Clock    Pin               ``func``     ``shift``     Setup        Hold
                                                         uncertainty  uncertainty
   ======== ================= ============ ============= ============ ============
   ``clk``  Notch west, M4    1.0 ns or    10 ns         30 ps        10 ps
                              0.8 ns
   ``fclk`` South, M5         2.5 ns       10 ns         75 ps        10 ps
   ======== ================= ============ ============= ============ ============

``clk`` runs at 1.0 ns in the 1.0 GHz grade and at 0.8 ns in the 1.25 GHz
grade. Everything else in the table is the same at both grades.

The constraints derate cell and net delays by 5% (late 1.05, early 0.95) and
the SRAM macros by 10%, because the macros have a typical view only. In the
layout of release 2.0 (runs 68 and 69), the ``clk`` tree had a mean
insertion delay of 220.4 ps at SS and a skew of 23.5 ps.

5.2 Port budgets
----------------

Every data and scan port has a budget, which the top must meet in the
``func`` mode. An
input budget is the latest time after the clock edge at which the input is
valid at the block's pin. An output budget is the time that the top needs
between the block's pin and its next clock edge. Both count from the clock
edge as it reaches the block's own registers. After the clock tree is built,
the constraints refer each budget to the register clock pin nearest to the
mean arrival of that clock, and the hand-off's resolved constraints give
the budgets with that reference. The arcs of the Liberty views are measured
from the block's clock pins, so they hold the insertion delay, and the top
times them from its own clock at those pins.

.. table:: Port budgets, functional mode

   ================== ========== ============ ============= ===============================
   Interface          Clock      Input delay  Output delay  Ports
   ================== ========== ============ ============= ===============================
   Integrator input   ``clk``    400 ps       400 ps        ``in_`` ports
   Force pipeline     ``clk``    500 ps       500 ps        ``fp_`` ports
   Migration egress   ``clk``    550 ps       550 ps        ``eg_`` ports
   AHB-Lite slave     ``fclk``   1.1 ns       1.1 ns        ``h`` ports, ``hresetn``
                                                            included
   Scan, chains 0-14  ``clk``    30% of the   30% of the    ``scan_in[14:0]``,
                                 period       period        ``scan_out[14:0]``
   Scan, chain 15     ``fclk``   750 ps       750 ps        ``scan_in[15]``,
                                                            ``scan_out[15]``
   ================== ========== ============ ============= ===============================

The ready inputs take the budget of their interface, so ``fp_ready`` and
``eg_ready`` may arrive 500 ps and 550 ps after the edge. Every minimum delay
is 0. In ``shift`` mode every data and scan port, ``scan_en`` included,
takes 30% of the shift period (3 ns) in and out. ``rst_n`` has no budget. It is bounded by
half a core period from its pin in ``func`` (500 ps at 1.0 GHz, 400 ps at
1.25 GHz), without clock latency, and has no hold check. The same budgets
hold at both grades in nanoseconds, except those that are given as a share
of the period (scan chains 0 to 14: 300 ps at 1.0 GHz, 240 ps at 1.25 GHz).
``hresetn`` also reaches ``hreadyout`` and ``hresp`` through one gate each.
That path is timed port to port within the AHB-Lite budgets, which leave it
225 ps of the ``fclk`` period, and the Liberty views carry it as a
combinational arc.

The block's constraints assume a ``BUFx2_ASAP7_75t_R`` driver on every input
and a 10 fF load on every output. The Liberty views leave the driver out, so
the tile's own drivers and loads count when it times the ports.

5.3 Crossings
-------------

The block's crossings are inside it. The configuration set and the status
bundle cross between ``fclk`` and ``clk`` under four-phase handshakes, and
the core's set request crosses as a synchronized level. The constraints bound
the crossing paths in both directions by a maximum delay of one core period
(1,000 ps at 1.0 GHz, 800 ps at 1.25 GHz), without clock latency and with no
hold check. A top that times the block flat must keep those constraints and
must not time ``clk`` to ``fclk`` paths as synchronous.

6. Resets
=========

No register of the block has an asynchronous reset, so ``clk`` must run while
``rst_n`` is low and ``fclk`` while ``hresetn`` is low. The two resets act
independently, as listed below.

.. table:: Resets

   ============= ================================== ====================================== ==============================
   Reset         Entry into the block               Resets                                 Keeps
   ============= ================================== ====================================== ==============================
   ``rst_n``     Two-flop synchronizer on ``clk``   Sequencer, input registers,            AHB registers and the fabric
                 (``u_reset_sync``, no reset) next  quantizers, counter file, prefix sum,  side of the crossings
                 to the pin at the inner corner,    staging store, scatter, drain,
                 then one register stage of four    migration unit and the core side of
                 copies                             the crossings
   ``hresetn``   No synchronizer. Used directly as  AHB registers (``cse_ahb_regs``) and   The core, its set and a
                 the synchronous reset of the       the fabric side of the crossings       running step
                 fabric registers                   (``cse_cdc``)
   ============= ================================== ====================================== ==============================

The migration unit, the drain's valid, ``in_ready`` and the step clear are
reset by the synchronizer's output and by their unit's copy of the reset
together. ``eg_valid``, ``fp_valid`` and ``in_ready`` therefore fall in the
cycle in which the rest of the core enters reset, and no unit leaves reset
before the units that feed it, even where the synchronizer's output is low
for one cycle only.

**rst_n alone.** ``rst_n`` may be asserted and deasserted at any time and
from any domain. It must stay low for at least two ``clk`` cycles, so that
the synchronizer samples it. The core enters reset 2 to 3 ``clk`` cycles
after ``rst_n`` falls and leaves it 3 cycles after it rises. While in reset,
``in_ready``, ``fp_valid`` and ``eg_valid`` are 0. The reset ends the step,
empties the face FIFOs and clears the core's configuration and status
accumulators, so records taken and not yet sent are lost and the integrator
must start a new step. When the fabric side holds a committed set, it sends
that set to the core again without software action.

**hresetn alone.** ``hresetn`` may be asserted at any time and must be
deasserted synchronously to ``fclk``, within the AHB-Lite input budget of
1.1 ns. While it is 0, ``hreadyout`` is 1, ``hresp`` is OKAY and no register
is written. The registers return to their reset values, with ``HELD`` and
``COMMIT_COUNT`` at 0. A running step is not disturbed and keeps its set, and
the status of steps that end during the reset is kept by the core and
delivered after it. The first ``fclk`` cycle after ``hresetn`` rises can carry
an address phase.

After ``hresetn`` the fabric side holds no set, so a later core reset leaves
the core without one, and ``in_ready`` stays 0 until software commits a set.
The same holds after both resets, before the first COMMIT.

7. Scan
=======

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]`` on
the south edge. Chains 0 to 14 hold the ``clk`` registers and chain 15 the
``fclk`` registers, so no chain crosses a clock domain. The top must not join
chain 15 to a ``clk`` chain without a lockup latch.

``scan_en`` must be 0 in functional operation. In ``shift`` mode it is 1 and
both clocks run at 100 MHz from their own ports. The scan flop (SDFH) has an
inverting output only, so each chain inverts its data once for every flop,
and a chain of odd length delivers the data inverted. The two stages of every
synchronizer are adjacent in their chain, and no chain ends on a first stage.
The chain order is part of the netlist view, and the flow also writes it as a
list (``gadulka_cse.scan_chains.txt``).

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

8. Power feed and IR drop
=========================

8.1 Power
---------

The block's power is given at TT by sign-off, with the pin activity of the
testbench's ``workload`` run on the final netlist, about 11,000 ``clk``
cycles at either grade. Every macro instance adds the
specification's assumed macro power (4.0 mW for each 256x128 bank and 3.0
mW for the FIFO at 1.0 GHz, 35.0 mW in all, scaled with the clock at
1.25 GHz), and the memory libraries add their own energy, which is nearly
all clock-pin energy (2.69 pJ a cycle for each macro).

From release 4.0 each SRAM is clocked through a gate of its own, enabled
in the cycles in which the macro may be accessed (Gadulka-CSE
Specification, section 4.3). On the workload each staging and sorted bank
is accessed in 28.0% of the cycles and the FIFO in 0.26%. The split of both
products at both grades is given below beside the released one.

.. table:: Power at TT, workload activity (mW)

   ====================== ======== ======== ======== ======== ======== ======== ======== ========
   Part                   L 1.25   L 1.25   L 1.0    L 1.0    R 1.25   R 1.25   R 1.0    R 1.0
                          rel. 2.1 main     rel. 2.1 main     rel. 3.0 main     rel. 3.0 main
   ====================== ======== ======== ======== ======== ======== ======== ======== ========
   Standard cells         14.09    13.98    11.42    11.34    14.74    14.60    11.95    11.84
   Memory libraries       31.76    11.34    25.64    9.38     31.98    11.36    25.82    9.40
   Assumed macro power    43.75    43.75    35.00    35.00    43.75    43.75    35.00    35.00
   Block                  89.60    69.07    72.07    55.72    90.47    69.71    72.77    56.24
   ====================== ======== ======== ======== ======== ======== ======== ======== ========

The main line's figures are those of runs 121 to 124. Release 4.0 read
68.93, 55.61, 69.59 and 56.14 mW in the same order (runs 111 to 114). The
saving, 20.5 mW at 1.25 GHz and 16.4 mW at 1.0 GHz on the L, is in the
memory libraries. It
rests on the kit's SRAM models, which charge the clock energy on every edge
whether or not the macro is enabled, so that a stopped clock saves it. A
compiled SRAM whose model conditions that energy on its enable would show a
smaller saving, while the power of the gated clock nets between each gate
and its macro is saved in either case.

In scan shift every gate is open (its test enable is ``scan_en``), so the
nine macro clocks run at the shift clock, 10 ns a cycle: about 2.42 mW of
memory-library clock energy, which the shift mode adds to the block's own.
The macros may be read and written in shift, which is harmless, since no
macro is observed by scan, the block is reset after a scan test, and every
step writes a macro's words before it reads them.

8.2 Feed and static drop
------------------------

The block is fed on its M9 straps alone, which are its supply pins. Its
static drop analysis assumes the tile's bump sites above the block, 50 um
apart for each rail, at (12.5 + 50i, 12.5 + 50j) um for VDD and
(37.5 + 50i, 37.5 + 50j) um for VSS from the lower left corner of the
bounding box. Each 16 um pad lands on the group of straps of its rail under
it. The analysis feeds each rail at points on those straps under every pad
that lies wholly on the L. Sites over the notch are not feed points of the
block. The macro powers are those of the Gadulka-CSE Specification,
section 7.

.. include:: integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The drop limit of the block is 2% of the supply on each rail, measured from
those feed points. The main line's L reads 1.04% at 1.0 GHz and 1.30% at
1.25 GHz on the worst rail (runs 122 and 121; release 2.0: 1.42% and
1.77%). The drop of the tile's
grid and bumps, between the bump and the block's M9 straps, adds to the
block's own. The block's 2% is therefore its share of the chip's limit, and
the tile must keep its own levels within the rest. A tile whose bump sites
differ from the assumed ones, in pitch or in their position over the block,
must have the block's static drop analysis run again with its real feed
points.

9. Figures that rest on the SRAM views
======================================

The nine SRAM macros have only a typical timing view and no GDS. The
following therefore hold only as estimates and must be checked again with the
real memories:

* timing of every path into or out of a macro at the SS and FF corners, which
  uses the typical view with a 10% derate,
* the block's power (72.07 mW at 1.0 GHz and 89.60 mW at 1.25 GHz, at TT
  with the workload's activity, runs 69 and 68) and its static IR drop,
  which use the assumed macro powers,
* DRC and LVS of the block, in which the macros are abstracts without layout,
* the block's function, which is simulated with the project's own models of
  the two macros (a write replaces the whole word, and a read returns the word
  as it was before the edge).

The hand-off GDS holds the macros as references, which the chip's memory
views must fill.

10. What the tile must run again
================================

The block's own sign-off does not cover the items below, which the tile must
run with its own data.

.. table:: Checks for the tile

   ============================ ===================================== ===============================
   Check                        When                                  Reason
   ============================ ===================================== ===============================
   Static IR drop, tile level   Always                                The drops of block and tile add
   Static IR drop of the block  Bump sites other than assumed         Feed points of section 8
   Timing of macro paths        Memory views at SS and FF available   Typical views with a derate
   DRC and LVS                  Memory layouts available              Macros are abstracts
   Power                        Memory power known                    Assumed macro power
   Port timing                  Every tile layout                     Real drivers and loads
   Scan shift through the tile  Every tile netlist                    Chains joined at the top
   Hand-off views and checks    Every new block layout                ``make handoff``,
                                                                      ``make handoff-check``
   Tables of these notes        Every new block layout                ``make integration-tables``
   ============================ ===================================== ===============================

11. Changes for the tile in release 1.2
=======================================

Release 1.2 gates 139 more register groups (Gadulka-CSE Specification,
section 8), which took the synthesized standard-cell area from 6,728.2 to
6,385.0 um2. At 52% starting utilization the outline was derived again with
the same notch shares and pin order, so the tile sees the changes below.

.. table:: Changes from release 1.1

   ============================ ============================ ============================
   Item                         Release 1.1                  Release 1.2
   ============================ ============================ ============================
   Bounding box (W x H)         212.652 x 212.760 um         210.816 x 210.600 um
   Die area (bounding box)      45,244 um2                   44,398 um2
   Notch (W x H)                70.848 x 85.320 um           70.308 x 84.240 um
   Pins                         same edges, layers and order new positions along each edge
   Views                        runs 32 and 33               the release 1.2 layout
   Clock gates                  30                           169
   ============================ ============================ ============================

The pin positions, the supply straps and the scan chains of the new layout
are in sections 3, 8 and 7. The LEF, Liberty, netlist and SPEF views must be
taken again as a set, and the tile's floorplan, pin alignment to the
integrator and its port timing must be redone with them. The chain order
changed, since the flops behind one clock gate now follow each other.

12. Changes for the tile in release 2.0
=======================================

Release 2.0 builds the layout for the 1.25 GHz grade and signs it off at both
grades. The grade's pipeline and sizing took the cells at scan size that
the outline counts to 7,474.8 um2, and 64 spare groups (832 cells, 76.5 um2,
flow README section 10) come on top. At 52% starting
utilization the outline was derived again with the same notch shares, macro
arrangement and pin order, so the tile sees the changes below.

.. table:: Changes from release 1.2

   ============================ ============================ ============================
   Item                         Release 1.2                  Release 2.0
   ============================ ============================ ============================
   Bounding box (W x H)         210.816 x 210.600 um         212.436 x 212.220 um
   Die area (bounding box)      44,398 um2                   45,083 um2
   Notch (W x H)                70.308 x 84.240 um           70.848 x 84.780 um
   Pins                         same edges, layers and order new positions along each edge
   Core clock                   1.0 GHz                      1.0 GHz or 1.25 GHz, one layout
   Functional constraints       ``gadulka_cse.func.sdc``     one view for each grade
   Spare cells                  none                         832 in 64 groups
   Views                        run 48                       run 67
   ============================ ============================ ============================

The LEF, Liberty, netlist and SPEF views must be taken again as a set, with
the functional constraints of the chosen grade. The ``eg_`` and ``fp_``
outputs now come from registers beside their pins, and the step ends one
cycle after the last ``fp_`` transfer, which no port protocol sees.

13. ECO notice: release 2.1
===========================

Release 2.1 is release 2.0's layout with ECO 1, a metal-only change on the
spare cells. The block now gives the two-cycle ERROR response to AHB-Lite
accesses that the register map cannot serve: a read or write of an unmapped
word (0x008, 0x00C, 0x01C, 0x02C, 0x03C, 0x048, 0x04C, 0x05C and 0x068 to
0xFFC), a write to ``ID``, ``PARAMS``, ``LINK``, ``STEP_COUNT``,
``LAST_COMMIT`` or ``LAST_COUNTS``, and a read of ``COMMIT`` (Gadulka-CSE
Interface Datasheet, section 5.1). Release 2.0 answered these accesses with
OKAY, with reads returning 0 and writes ignored. Tile software that relies
on that must change with release 2.1. Fields, reset values, ports, the core
side and every other response stay as they were.

.. table:: Changes from release 2.0

   ============================ ============================ ============================
   Item                         Release 2.0                  Release 2.1
   ============================ ============================ ============================
   AHB-Lite responses           OKAY on unmapped words, RO   ERROR on these accesses
                                writes and COMMIT reads
   Cells and placement          run 67                       unchanged
   Spare cells in use           none                         42 of 640 spare gates
   Masks                        -                            M1, V1, M2, V2, M3, V3 and M4
                                                             change; base layers and V4 to
                                                             M9 unchanged
   Pins, outline, LEF           run 67                       unchanged in content (LEF
                                                             rewritten, supplies listed
                                                             first)
   Liberty                      ``views/``                   ``eco/eco1/views``; the
                                                             AHB-Lite input arcs move
   Netlist, SPEF, GDS           run 67                       the ECO layout's, rebuilt by
                                                             ``make signoff``
   Functional constraints       both grades                  unchanged
   ============================ ============================ ============================

The tile must take the netlist, SPEF, GDS and Liberty views of release 2.1
as a set, with the Liberty files from ``eco/eco1/views``, and run its own
timing and checks of section 10 again. The ECO's timing figures at both
grades are in the run record "Runs 73 and 74: ECO 1, Access Errors on
Spares". Release 2.1 was rebuilt from a clean clone with an empty build
folder. Its views came out byte-equal to those in ``eco/eco1/views``, and
it passed sign-off with the release bars at both grades (run record "Runs
75 to 77: Release 2.1").

From release 4.0 the access-error response is part of the RTL of both
products, and ECO 1's views and stage stay in commit a6a61f2.

14. Gadulka-CSE-R
=================

Gadulka-CSE-R (``gadulka_cse_r``) is the rectangular derivative of the block,
for a tile plan in which the integrator abuts the block's whole east edge.
Its function, ports, clocks, modes, port budgets, constraints, resets and
scan rules are those of release 2.1 (sections 5 to 7 and 13), and its plan
is the Gadulka-CSE-R Plan. It is signed off at 1.0 GHz
(``signoff/gadulka_cse_r.toml``) and 1.25 GHz
(``signoff/gadulka_cse_r_g125.toml``) on one layout built at 0.8 ns.

14.1 Views and cell name
------------------------

The hand-off views name the cell ``gadulka_cse_r``, so that a chip can hold
both outlines. ``make -f gadulka_cse_r/flow.mk r-views`` writes the set of
section 2.1 under that name into ``build/gadulka_cse_r/handoff``
(``gadulka_cse_r.gds``, ``.lef``, ``_SS.lib``, ``_TT.lib``, ``_FF.lib``,
``.v``, ``.phys.v``, ``_SS.spef``, ``_TT.spef``, ``_FF.spef``, ``.func.sdc``,
``.shift.sdc``, ``_g125.func.sdc`` and ``manifest.txt``). The LEF and the
three Liberty views are also committed in ``gadulka_cse_r/views``, which the
derivative's configurations hold equal to the built ones. The views are built
by the L's scripts under the name ``gadulka_cse`` and then renamed, and each
renamed view is read back and compared with its source (views README of the
derivative).

14.2 Outline and pins
---------------------

The outline is a rectangle of the L's bounding-box height, so that the block
keeps the tile row's pitch. Pins sit on three edges. The integrator's ``in_``
pins spread over the whole east edge, lane 1 on its southern half and lane 0
on its northern half, with ``clk`` and ``rst_n`` at its middle. The ``fp_``
pins spread over the west edge with the handshake at its middle, and the
egress, AHB-Lite and scan pins over the south edge, ``fclk`` next to the
AHB-Lite pins. The north edge has no pin.

.. include:: integration_tables_r.rst
   :start-after: .. begin outline
   :end-before: .. end outline

.. include:: integration_tables_r.rst
   :start-after: .. begin edges
   :end-before: .. end edges

.. include:: integration_tables_r.rst
   :start-after: .. begin ports
   :end-before: .. end ports

14.3 Supply straps and bump sites
---------------------------------

The block is fed on its M9 straps alone. Its static drop analysis assumes the
tile's bumps above the block, 50 um apart for each rail in both directions,
with their columns set from the east edge so that each rail has a column
within 25 um of it: VDD at x = W - 24.5 - 50i and VSS at x = W - 9.5 - 50i,
rows at y = 12.5 + 50j for VDD and 37.5 + 50j for VSS, with W = 184.464 um.
Each 16 um pad lands on three 2.0 um straps of its rail, listed below. The
rails' columns stand 15 um apart, so these bump sites differ from the L's, and
a tile that holds both outlines has two bump patterns. A tile whose bumps lie
elsewhere must have the drop analysis run again with its own feed points
(``signoff/gadulka_cse_r.power.toml``).

.. include:: integration_tables_r.rst
   :start-after: .. begin supply
   :end-before: .. end supply

14.4 Scan chains
----------------

The chains follow the rules of section 7. They are stitched by location on
the rectangle, so their order differs from the L's.

.. include:: integration_tables_r.rst
   :start-after: .. begin chains
   :end-before: .. end chains

14.5 Release
------------

Gadulka-CSE-R is part of release 3.0 (commit a6a61f2), beside the L as
release 2.1. A clean clone with an empty build folder rebuilt its layout and
views byte for byte as committed and passed sign-off with the release bars
at both grades (run record "Runs 88 to 91: Release 3.0"). The tile takes
its views as a set from ``build/gadulka_cse_r/handoff``, with the LEF and
Liberty files also in ``gadulka_cse_r/views``, and runs its own timing and
checks of section 10 with them.

15. Changes for the tile in release 4.0
=======================================

Release 4.0 holds both products with the SRAM clock gating. The ports, the
function at the ports, the constraints, the outlines, pins, straps, bump
sites and scan chains of both products are those of release 2.1 and 3.0,
and the access-error response of ECO 1 is part of the RTL. The changes the
tile sees are listed below.

.. table:: Changes for the tile

   ============================ ==================================================================
   Item                         Change
   ============================ ==================================================================
   Block power                  68.93 and 55.61 mW for the L, 69.59 and 56.14 mW for
                                Gadulka-CSE-R, at 1.25 and 1.0 GHz (section 8.1)
   Shift power                  The nine macro clocks run in shift, about 2.42 mW at 10 ns
   Hand-off views               Rebuilt for both cells from the new layouts; the L's timing
                                abstracts now carry 0.5 ps of guard on setup, hold and early
                                arcs as well as 1.0 ps on the late clock-to-output tables, as
                                the derivative's have since release 3.0
   Static drop                  The L 1.29% at 1.25 GHz, Gadulka-CSE-R 0.90%, on the worst rail
   ============================ ==================================================================

The tile's own timing runs again on the new views (section 10), since every
layout of release 4.0 is new.

16. Changes for the tile after release 4.0
==========================================

The main line mends three defects at the ports of release 4.0. The ports,
the constraints' budgets, the outlines, pins, straps, bump sites and scan
ports of both products are unchanged. The changes the tile sees are listed
below.

.. table:: Changes for the tile

   ============================ ==================================================================
   Item                         Change
   ============================ ==================================================================
   Drain rate                   One beat in every cycle from the first ``fp_valid`` to the
                                ``fp_last`` transfer while ``fp_ready`` is 1, for any
                                occupancy. Release 4.0 lost a cycle before every beat whose
                                two records each start a cell.
   ``hreadyout``, ``hresp``     1 and OKAY at once while ``hresetn`` is 0, so a response in
                                progress ends OKAY at the first ``fclk`` edge in reset. The
                                Liberty views carry the combinational arcs from ``hresetn``
                                (section 5).
   Core reset                   A synchronizer output of one cycle ends the step as a longer
                                one does (section 6).
   Scan chains                  12,193 scan flops in the same 16 chains and ports
   Hand-off views               Rebuilt for both cells from the new layouts
   Block power                  69.07 and 55.72 mW for the L, 69.71 and 56.24 mW for
                                Gadulka-CSE-R, at 1.25 and 1.0 GHz, up to 0.14 mW above
                                release 4.0 for the drain's cell walk
   ============================ ==================================================================

The tile's own timing runs again on the new views (section 10), since both
layouts are new.
