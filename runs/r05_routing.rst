..
   --------------------------------------------------------------------------
   r05_routing.rst : global and detailed route, DRC state
   --------------------------------------------------------------------------

============================================
Runs 6 to 11, 14, 15 and 19: Routing and DRC
============================================

Global route uses M2 to M7. The first global route ended with 5 gcell edges
one track over, all on M6 at the east edge of sorted bank 1 (x 45.0 to
45.6 um, y 128.8 to 140.2 um), where the signals of the west column of
sorted banks leave the area above bank 1 on the only free horizontal layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6              608592        145797           23.96%             1 /  0 /  5

More rounds changed nothing, since the router took the edges as having free
tracks. A reserve of 10% on M6 (the router's own elsewhere) gave no overflow.
With M7 straps every 5.4 um one edge came back, and 5% cleared it.

The hold repair at global route placed delay cells at the driver's end of
nets to the FIFO's write data across the die, and 7 of them broke the slew
limit (up to 499 ps for 320). Slew and hold are now repaired again after it,
and the moved cells routed again, which left no slew, capacitance or fanout
miss.

The first stage report read -18.3 ps of hold at FF after detailed route.
Extraction there had annotated only one corner; with the SPEF read back for
each corner the same layout read +9.4 ps, as the flow's final report does.

The router's figures for each run are listed below.

.. table:: Router violations

   === ==================================== ========== ============ ====================
   Run Change                               Overflow   Violations   Of which at notch
   === ==================================== ========== ============ ====================
   6   First route                          0          549          526
   7   Pins three pitches from straps       0          528          526
   11  Grid of run 11                       0          528          526
   14  M5 straps 0.216 um                   0          528          526
   15  Grid of run 11 again                 0          528          526
   19  Calibrated kit, slew repair          0          528          526
   === ==================================== ========== ============ ====================

Of the 549 first violations, 526 lie between the ports on the two notch edges
and the notch, which the router takes as an obstruction (a zero-width short
and an end-of-line spacing for each of the 263 ports)::

   [WARNING DRT-9950] 526 violations lie between ports or fixed metal and a
   notch of the die, which counts as an obstruction (first: clk). No wire mends them.

Another 16 lay between ports on the south and west edges and the M5 and M6
straps (end-of-line rules); ports now keep three pitches from a strap. Two
remain at the corner where sorted banks 0 and 2 abut, on M4 against the
macro's obstruction.

The open tool's own checker, run on the final DEF of run 6 (drt::check_drc,
4 threads), does not mark the notch ports but marks 459 other places on M1
to M6: 251 end-of-line keep-out, 77 spacing, 74 corner spacing, 45 end-of-line
spacing and 12 minimum width, 20 of them near its tile edges. The router does
not report these, so the sign-off routing check is expected to fail on them
until they are understood. Detailed route took 30 to 70 s on 8 threads.

The sign-off timing groups were run on the final layout of run 15 (slack,
electrical and clocks only). Slack and clocks passed (16 of 16 items), with
+63.1 ps of setup at SS and +8.9 ps of hold at FF in the functional mode.
Electrical failed on one pin in both modes::

   fail slew/func/SS: 1 pins over; worst hold10909/Y 0.3858 ns (at most 0.32)

That delay cell came from the hold repair that follows the second slew repair
at global route, so slew is now repaired once more after it (run 19). A run
in between held the scan enable tree from repair, on a misreading of the
routed DEF (its wire points taken for pins); the tree of run 15 was intact,
at most 49 loads a net, and that change was dropped.

Run 19 rebuilt the layout after the kit set-up was calibrated from the first
routed block (layer and via values, and a clock-tree setup margin of 35 ps in
place of 25). Its figures by stage are listed below. Setup is at SS, hold at
FF, both with the functional constraints; from detailed route on, parasitics
are extracted. Skew and insertion delay are those of the ``clk`` registers'
late arrivals at SS and FF. The flow ran on 6 threads.

.. table:: Stage figures of run 19

   ================== ======== ======== ======== ======== ======== ========
   Figure             Place    Tree     Global   Detailed Final    Unit
   ================== ======== ======== ======== ======== ======== ========
   Setup WNS          +40.1    +54.6    +47.4    +42.2    +42.2    ps
   Setup TNS          0        0        0        0        0        ns
   Hold WNS at FF     -        +9.9     +10.4    +9.2     +9.2     ps
   Overflow           -        -        0        -        -        tracks
   Router violations  -        -        -        528      528      -
   Cell area          7,946    8,186    8,284    8,284    8,284    um2
   Utilization        52.85    53.47    53.72    53.72    53.72    %
   SLVT share         1.6      2.7      2.6      2.6      2.6      %
   Run time           38       29       22       28       14       s
   Peak memory        1.1      1.4      1.4      1.6      1.3      GB
   Insertion, SS      -        226.2    229.6    223.0    223.0    ps
   Skew, SS           -        29.6     35.6     28.2     28.2     ps
   Insertion, FF      -        132.5    135.6    129.7    129.7    ps
   Skew, FF           -        21.7     27.1     20.4     20.4     ps
   ================== ======== ======== ======== ======== ======== ========

Place is timed with ideal clocks. The final stage's run time leaves out the
GDS merge. After routing the SRAM clock pins lie -6.9 to +11.0 ps from the
register mean at SS and -2.9 to +6.4 ps at FF. The scan enable has a buffer
tree of 680 buffers in 13 levels, at most 60 loads a net.
