..
   --------------------------------------------------------------------------
   r05_routing.rst : global and detailed route, DRC state
   --------------------------------------------------------------------------

==================================================
Runs 6 to 11, 14, 15 and 19 to 21: Routing and DRC
==================================================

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
   20  Slew margin at global route          0          528          526
   21  Scan enable tree slew repaired       0          528          526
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

Run 19 rebuilt the layout after the kit set-up was calibrated from the
first routed block (layer and via values, and a higher clock-tree setup
margin). The sign-off timing groups on it passed slack and clocks, but
electrical failed on 17 pins in both modes::

   fail slew/func/SS: 17 pins over; worst rebuffer5487/A 0.3474 ns (at most 0.32)

The flow's own extraction found those pins within the limit, so slew repair
at global route aims 20% under it (run 20). The kit margins changed once
more before run 20 (clock tree 40 ps). Sign-off still found the same 17 pins
on run 20, and all lie on one net of the scan enable tree (net1269, 16
buffers, 341 ps)::

   fail slew/func/SS: 17 pins over; worst rebuffer5491/A 0.3412 ns (at most 0.32)

The functional constraints hold scan_en at 0, so slew repair passes over its
tree. The case is lifted for the last slew repair at global route, which
then sized one cell and added one buffer on that net (run 21). The figures
of run 21 by stage are listed below; place and tree are those of run 20.
Setup is at SS, hold at FF, both with the functional constraints; from
detailed route on, parasitics are extracted. Skew and insertion delay are
those of the ``clk`` registers' late arrivals at SS and FF. The flow ran on 6
threads up to the tree and on 8 after it.

.. table:: Stage figures of run 21

   ================== ======== ======== ======== ======== ======== ========
   Figure             Place    Tree     Global   Detailed Final    Unit
   ================== ======== ======== ======== ======== ======== ========
   Setup WNS          +40.1    +67.7    +58.5    +64.9    +64.9    ps
   Setup TNS          0        0        0        0        0        ns
   Hold WNS at FF     -        +9.9     +10.4    +9.9     +9.9     ps
   Overflow           -        -        0        -        -        tracks
   Router violations  -        -        -        528      528      -
   Cell area          7,946    8,185    8,290    8,290    8,290    um2
   Utilization        52.85    53.46    53.73    53.73    53.73    %
   SLVT share         1.6      2.9      2.8      2.8      2.8      %
   Run time           39       27       16       22       12       s
   Peak memory        1.1      1.5      1.4      1.6      1.3      GB
   Insertion, SS      -        226.2    228.8    223.3    223.3    ps
   Skew, SS           -        29.6     34.0     27.1     27.1     ps
   Insertion, FF      -        132.5    135.1    129.9    129.9    ps
   Skew, FF           -        21.7     25.7     20.8     20.8     ps
   ================== ======== ======== ======== ======== ======== ========

Place is timed with ideal clocks. The final stage's run time leaves out the
GDS merge. After routing the SRAM clock pins lie -7.4 to +11.1 ps from the
register mean at SS and -3.2 to +6.4 ps at FF. The scan enable reaches its
11,710 pins through a buffer tree of 684 buffers in 13 levels, at most 61
loads a net. The open tool's checker on the final DEF of run 19 marked 455
places (245 end-of-line keep-out, 85 spacing, 84 corner spacing, 36
end-of-line spacing, 5 minimum width), as on run 6.

The sign-off timing groups on run 21 passed electrical (13 of 13 items) and
slack (36 of 36), with +61.3 ps of setup at SS and +7.7 ps of hold at FF in
the functional mode. The clocks group passed too (16 of 16 items).
