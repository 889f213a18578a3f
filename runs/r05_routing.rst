..
   --------------------------------------------------------------------------
   r05_routing.rst : global and detailed route, DRC state
   --------------------------------------------------------------------------

========================================
Runs 6 to 11, 14 and 15: Routing and DRC
========================================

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
   15  Grid of run 11 again, final          0          528          526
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

The figures of each stage of run 15, the final layout, are listed below.
Setup is at SS, hold at FF, both with the functional constraints; from
detailed route on, parasitics are extracted. Skew and insertion delay are
those of the ``clk`` registers' late arrivals at SS and FF.

.. table:: Stage figures of run 15

   ================== ======== ======== ======== ======== ======== ========
   Figure             Place    Tree     Global   Detailed Final    Unit
   ================== ======== ======== ======== ======== ======== ========
   Setup WNS          +35.4    +45.3    +53.0    +56.5    +56.5    ps
   Setup TNS          0        0        0        0        0        ns
   Hold WNS at FF     -        +10.0    +10.1    +9.4     +9.4     ps
   Overflow           -        -        0        -        -        tracks
   Router violations  -        -        -        528      528      -
   Cell area          7,973    8,203    8,340    8,340    8,340    um2
   Utilization        52.92    53.51    53.86    53.86    53.86    %
   SLVT share         1.9      2.6      2.5      2.5      2.5      %
   Run time           74       45       27       42       16       s
   Peak memory        1.1      1.5      1.4      1.6      1.3      GB
   Insertion, SS      -        235.0    242.7    230.0    230.0    ps
   Skew, SS           -        25.1     31.9     26.1     26.1     ps
   Insertion, FF      -        140.0    146.4    137.0    137.0    ps
   Skew, FF           -        19.4     20.8     19.3     19.3     ps
   ================== ======== ======== ======== ======== ======== ========

Place is timed with ideal clocks. The final stage's run time leaves out the
GDS merge (18 s). The SRAM clock pins lie -9.3 to +14.8 ps from the register
mean at SS after routing, and -4.7 to +11.4 ps at FF.

