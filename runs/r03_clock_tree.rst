..
   --------------------------------------------------------------------------
   r03_clock_tree.rst : first clock tree and the SRAM clock joins
   --------------------------------------------------------------------------

================================
Run 6: Clock Tree and SRAM Joins
================================

The netlist of NUM_CELLS 112 (50,604 cells after the RTL changes up to
commit 7f3d7e8) was placed at +26.1 ps of setup slack at SS with ideal
clocks. The tree was built of BUFx12f (LVT) with its skew bounded at 30 ps
and the nine SRAM clock pins taken off, then the pins were joined to the
tree. The builder reported the following for ``clk``::

   [INFO CTS-0901]  Latency 212.7 - 229.9 ps, skew 17.2 ps, largest slew at a register 43.5 ps
   [WARNING CTS-0927] clk reaches a clock gate or divider 130.3 ps before its last register.

The first joins hung each SRAM clock pin on the ungated leaf, among the eight
nearest, whose registers saw the clock closest to the mean at the registers
that capture the SRAM's read data. Those registers sit behind the banks'
capture gates, and the nearest ungated leaves of sorted banks 0 and 1 lay
144 um and 115 um away, so the pins came 28 to 118 ps late. Each SRAM now gets
a BUFx12f beside its pin, fed from the ungated tree net (of the 24 nearest,
the 6 best by prediction tried with the timer) that brings the pin closest to
the capture mean. The offsets at SS after the tree are compared below.

.. table:: SRAM clock pins against the register mean at SS (ps)

   ==================== ============= ==============
   SRAM                 Leaf join     Buffered join
   ==================== ============= ==============
   FIFO                 +27.8         -1.7
   Sorted bank 0        +118.2        -3.6
   Sorted bank 1        +81.8         +5.3
   Sorted bank 2        +61.4         -3.6
   Sorted bank 3        +38.6         +7.8
   Staging bank 0       +81.8         +16.0
   Staging bank 1       +36.0         +0.9
   Staging bank 2       +69.6         +14.3
   Staging bank 3       +70.9         +2.7
   ==================== ============= ==============

After the joins the constraints were read again and setup and hold repaired
at SS and FF. The stage figures are listed below.

.. table:: Clock tree stage

   ============================ ============
   Figure                       Value
   ============================ ============
   Setup WNS, TNS at SS         +43.1 ps, 0
   Hold WNS at FF               +10.0 ps
   Cell area                    8,179.5 um2
   Utilization over the L       53.48 %
   SLVT share                   2.2 %
   Run time, peak memory        24 s, 1.5 GB
   Register skew at SS, FF      48.7 ps, 31.9 ps
   ============================ ============

The register skew is the spread of late arrivals over all 11,098 ``clk``
registers, gated branches included. It is larger than the builder's 17.2 ps
because repair resized parts of the tree. The staging banks 0 and 2 stay
14 to 16 ps late, since no tree net near them arrives earlier.
