..
   --------------------------------------------------------------------------
   r04_power_grid.rst : static drop and the M7 to M9 grid
   --------------------------------------------------------------------------

======================================================
Runs 6 to 11, 14, 15 and 19 to 21: Power Grid and Drop
======================================================

An earlier estimate with the open tools read 9.3% of drop on VDD and 15.5%
on VSS, against the specification's 2% per rail. The routed layout of run 6
showed why: M6 and M8 both run horizontally, and the grid had no M7 straps,
so M6 and M8 met only where an M8 strap lay over an M6 strap. The final DEF
of run 6 holds these arrays between M6 and M8::

   VDD  via6_7_141732_288_...  1    via6_7_212760_288_...  2   (and 1 narrow)
   VSS  via6_7_141732_288_...  1    via6_7_212760_288_...  1

so the whole M8 and M9 mesh fed the block through 4 arrays on VDD and 2 on
VSS. The flow's own drop analysis (its default bump model, not the tile's
bumps) read 15.8% and 36.3% on that grid.

From run 7 on, the drop is read by ``scripts/ir_report.tcl`` on the final
database: each rail fed at the feed points of ``power_sources.toml``, the
SRAMs at the specification's power (8 x 4 mW + 3 mW), the cells at SS
(0.63 V) with the flow's default activity (105 mW in all). Sign-off reads
the workload's power at the typical corner, so these figures are estimates.
Each run changed the grid as listed below.

.. table:: Grid changes and drop

   === ============================================== ========= ========= ============================
   Run Grid                                           VDD drop  VSS drop  Worst place
   === ============================================== ========= ========= ============================
   6   No M7, M8 1.6 um every 25 um (stock analysis)  15.8 %    36.3 %    -
   7   M7 0.544 um a pair every 10.8 um               3.40 %    3.54 %    inner corner, FIFO side
   8   M7 every 5.4 um, M8 2.0 um every 12.5 um       2.40 %    3.43 %    (150, 115) um
   9   Two more 1.6 um M9 straps a rail, between pads 2.48 %    3.38 %    (150, 115) um
   10  Two 2.0 um M9 straps under each pad            2.24 %    3.30 %    (156, 113) um
   11  One 12 um M9 strap under each pad              2.17 %    2.57 %    (161, 113) um
   14  M5 straps 0.216 um (not kept)                  2.08 %    2.52 %    (161, 113) um
   19  Grid of run 11, calibrated kit values          1.78 %    2.22 %    inner corner
   20  The same, final layout                         1.68 %    2.19 %    inner corner
   21  The same, scan enable slew repaired            1.68 %    2.19 %    inner corner
   === ============================================== ========= ========= ============================

The worst place lies at the inner corner between both quantizer lanes, where
the cell power is highest. Its own VSS bump, at (137.5, 137.5) um, is left
out, since its pad reaches 3.7 um into the notch, so VSS reaches it over
M9 from bumps 30 um away. M9, at about 0.36 ohm a square, carries the largest
share of the drop between the bumps. Widening M8 and adding M7 straps took VDD
from 3.40% to 2.40%. Straps of M9 between the pads, which get no feed point,
changed nothing, and two straps of 2.0 um under each pad little more (the
other two of the four asked for were not drawn, at 2.0 um spacing). One 12 um
strap under each pad, with its feed points in three columns, took VSS to
2.57%. The rest lies in the lower grid of the densest logic: 12 mV of drop
within 12 um of a bump at the inner corner and beside the FIFO. Wider M5
straps (0.216 um) gained less than 0.1 point and cost 1,000 buffers and 6 ps
of hold after routing, so run 15 rebuilt the grid of run 11, which stands.

Run 19 rebuilt the same grid after the kit set-up was calibrated from the
first routed block, whose via resistances had been 15 to 30 times too high.
The drop read 1.78% on VDD and 2.22% on VSS, and 1.68% and 2.19% on the
final layouts of runs 20 and 21, so VSS stays above the 2% limit in this
estimate.

Two steps are left to try: M6 straps wider than 0.288 um outside the
sorted-bank columns, where M6 carries no crossing signals, and a VSS feed at
the bump of (137.5, 137.5) um, whose pad reaches into the notch, if the tile
allows it.

Not checked: the drop at the typical corner with the workload's power, which
is the sign-off figure, and current density, which sign-off does not judge.
