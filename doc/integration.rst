..
   --------------------------------------------------------------------------
   integration.rst : notes for tile and chip integration
   --------------------------------------------------------------------------

==============================
Gadulka-CSE Integration Notes
==============================

1. Block
========

Gadulka-CSE (``gadulka_cse``) is one flat hard block of the node tile, placed in
an L around the integrator. It has two clock domains, ``clk`` for the core and
``fclk`` for the AHB-Lite slave, and every port belongs to exactly one of them.
Its ports and registers are defined in the Gadulka-CSE Interface Datasheet and
its structure in the Gadulka-CSE Specification.

2. Hand-off views
=================

The views below are built by ``make handoff``, which also gives their paths.
The README states whether the run that made them has signed off.

.. table:: Hand-off views

   ============ ========================================= ======================
   View         Content                                   Per
   ============ ========================================= ======================
   GDS          Block layout, SRAM macros as references   one
   LEF          Abstract with the L outline, pins and     one
                routing blockages
   Liberty      Timing abstract of the ports              corner (SS, TT, FF)
   Netlist      Verilog with scan chains and clock tree   one
   SPEF         Extracted parasitics                      corner (SS, TT, FF)
   SDC          Block constraints                         mode (``func``,
                                                          ``shift``)
   ============ ========================================= ======================

The kit set-up, with its layer RC correlation and stage margin tables, goes with
the views.

3. Clocks and port budgets
==========================

The top must supply ``clk`` and ``fclk`` at the frequencies of the Gadulka-CSE
Interface Datasheet, section 2, with the uncertainties of the Gadulka-CSE
Specification, section 5.1. The two clocks are asynchronous, and no port path
crosses between them. In ``shift`` mode both clocks run at the shift period from
their own ports.

Every port has a budget, which the top must meet in the ``func`` mode. An input
budget is the delay after the clock edge at which the top delivers the input,
and an output budget is the time before the next edge that the top needs after
the block's output. The budgets count from the mean arrival of the clock at the
block's own registers. The Liberty view carries the block's clock insertion
delay, so the top balances its clock tree to the block's clock pins with it.

.. table:: Port budgets, functional mode

   ================== ========== ============ ============= ========================
   Interface          Clock      Input delay  Output delay  Ports
   ================== ========== ============ ============= ========================
   Integrator input   ``clk``    400 ps       400 ps        ``in_`` ports
   Force pipeline     ``clk``    500 ps       500 ps        ``fp_`` ports
   Migration egress   ``clk``    550 ps       550 ps        ``eg_`` ports
   AHB-Lite slave     ``fclk``   1.1 ns       1.1 ns        ``h`` ports, ``hresetn``
                                                            included
   ================== ========== ============ ============= ========================

The ready inputs take the budget of their interface, so ``fp_ready`` and
``eg_ready`` may arrive 500 ps and 550 ps after the edge. ``in_ready`` leaves
the integrator 400 ps before its edge. The block's constraints assume a
``BUFx2_ASAP7_75t_R`` driver and a 10 fF load at every port. In
``shift`` mode the scan ports take 30% of the shift period in and out.

4. Resets and crossings
=======================

``rst_n`` may be asserted and deasserted at any time. It is synchronized inside
the block next to its pin, so the top can drive it from any domain.
``hresetn`` may be asserted at any time and must be deasserted synchronously to
``fclk``, within the AHB-Lite input budget. Either reset can be applied alone,
with the effects listed in the Gadulka-CSE Interface Datasheet, section 7.

The block's crossings are inside it. The configuration set and the status
bundle cross between ``fclk`` and ``clk`` under four-phase handshakes, and the
core's set request crosses as a synchronized level. The block's SDC bounds the
crossing paths by a maximum delay of one core period, with no hold check. A top
that times the block flat must keep those constraints and must not time
``clk`` to ``fclk`` paths as synchronous.

5. Power feed and IR drop
=========================

The block is fed on its M9 straps. Its static drop analysis assumes the tile's
bump sites above the block, 50 um apart for each rail, and the macro powers of
the Gadulka-CSE Specification, section 7. The block's limit of 2% per rail is
measured from those feed points.

The drop of the tile's grid between the bumps and the block's M9 straps adds to
the block's own drop. The tile must therefore keep its own share of the chip's
drop limit, so that the sum of the two levels stays within it. A tile whose
bumps or feed points differ from the assumed 50 um spacing must have the block's
static drop analysis run again with its real feed.

6. Outline and pins
===================

The block is an L, with a notch in the northeast corner of its bounding box,
one third of the width and 40% of the height. The integrator sits in the notch.
The first outline and the pin sides are given in the Gadulka-CSE Specification,
sections 6.1 and 6.3. The outline is set again from the first placed netlist
and is final only from RTL freeze, so the tile floorplan must not rely on its
earlier dimensions.

The integrator's outputs must face the notch's edges. Lane 0 of ``in_data``
enters on the notch's west edge and lane 1 on its south edge, with the control
ports at the inner corner. The force pipeline connects on the west edge, and
the egress, AHB-Lite, ``fclk`` and scan ports are on the south edge.

Signals inside the block use M1 to M7, and its power mesh uses M8 and M9, so no
top-level routing over the block is planned. Where the block is drawn as its
bounding box rather than as the L, the notch is covered by placement and
routing blockages on every layer, and the top's tools must then accept the
integrator inside the block's bounding box. This must be agreed for the tile's
tools before RTL freeze.

7. Scan
=======

The block has 16 scan chains. Chains 0 to 14 are on ``clk`` and chain 15 on
``fclk``, and each chain stays inside its domain. The top must not join chain 15
to a ``clk`` chain without a lockup latch. ``scan_en`` must be 0 in functional
operation. In ``shift`` mode both clocks run from their own ports and
``scan_en`` is 1. The chain order is written by the flow and is part of the
netlist.

8. Figures that rest on the SRAM views
======================================

The nine SRAM macros have only a typical timing view and no GDS. The following
therefore hold only as estimates and must be checked again with the real
memories:

* timing of every path into or out of a macro at the SS and FF corners, which
  uses the typical view with a 10% derate,
* the block's static IR drop, which uses the assumed macro powers,
* DRC and LVS of the block, in which the macros are abstracts without layout,
* the block's function, which is simulated with the project's own models of
  the two macros (a write replaces the whole word, and a read returns the word
  as it was before the edge).

The hand-off GDS holds the macros as references, which the chip's memory views
must fill.
