..
   --------------------------------------------------------------------------
   r07_signoff.rst : full sign-off runs in both modes
   --------------------------------------------------------------------------

===================================
Runs 22 to 24: Full Sign-off Runs
===================================

The sign-off command ran every check, in the ``func`` and ``shift`` modes at
SS, TT and FF, on three routed layouts of the RTL at 0b0cd79. Each run read a
saved copy of the final DEF, GDS and synthesized netlist
(``-D layout=... -D synthesis=...``), so that later flow runs could not
change its inputs. Run 23 was made with ``--record`` and wrote
``runs/signoff.csv``.

.. table:: Verdicts

   ==== ================================================= ====== ===================================
   Run  Layout                                            Passed Failed
   ==== ================================================= ====== ===================================
   24   Layout of 19:27, one 12 um M9 strap a pad         25     routing, drc, electrical, record
   22   Five 2.0 um M9 straps a pad, sorted banks apart   26     routing, slack
   23   Hold of the scan enable repaired at global route  27     routing
   ==== ================================================= ====== ===================================

The layout of 19:27 failed three checks, which the next two runs removed::

   FAIL  drc          fail rule/M9.W.5: 8 of 'Max. width of M9 : 2000nm' ...
   FAIL  electrical   fail slew/func/SS: 17 pins over; worst rebuffer5491/A 0.3412 ns (at most 0.32)
   FAIL  routing      fail rules/Metal_Spacing/M4: 2 ... _012449_ and inst:u_sorted.bank2.ram

The 12 um M9 straps under the bumps broke the deck's maximum width, so each
pad now lands on five 2.0 um straps (``flow/pdn.tcl``). The two M4 markers lay
at the shared corner of the abutting sorted banks, now 1 um apart
(``flow/macros.tcl``). The slew misses were mended in the flow by a slew
margin at global route before run 22.

Run 22 then failed hold in ``shift`` at one endpoint::

   FAIL  slack   fail hold/shift/FF: -0.016075 ns (at least 0), scan_en to
                 u_drain.data0[153]$_DFF_P_/SE; 1 of 36412 endpoints miss

The functional constraints hold ``scan_en`` at 0, so the flow never checked
this path. The repair after global route now lifts the case, gives
``scan_en`` the shift mode's minimum input delay of 0 from the mean clock
arrival, and repairs hold (``flow/global_route_repair.tcl``). Run 23 passed
``slack`` with +8.0 ps of hold at FF.

Run 23 failed one check, on one marker::

   FAIL  routing  fail rules/Lef58CutSpacingTable/V6: 1 ... fp_data[236] at 0.272 196.848 um

The router's V6 via on a west-edge port stands too close to a via array of
an M7 power strap. Run 22 had four such markers on other west-edge ports. It
stays open in ``signoff/pending``.

.. table:: Figures of runs 22 and 23

   ================================ ========== ==========
   Figure                           Run 22     Run 23
   ================================ ========== ==========
   Setup slack, func, SS            +78.5 ps   +78.1 ps
   Setup slack, shift, SS           +359.0 ps  +359.1 ps
   Hold slack, func, FF             +7.7 ps    +8.0 ps
   Hold slack, shift, FF            -16.1 ps   +8.0 ps
   Clock skew, clk                  30.8 ps    31.3 ps
   Clock insertion delay, SS        214.4 ps   214.4 ps
   Port skew                        20.8 ps    21.1 ps
   Static drop, worst rail          1.43%      1.43%
   Power (workload, TT)             78.0 mW    78.0 mW
   Router markers                   4          1
   DRC markers beyond stock classes 0          0
   Synthesized cells                49,686     49,686
   Cell area                        8,290 um2  8,293 um2
   ================================ ========== ==========

The power and the drop rest on the SRAMs' typical-only views and the
specification's macro power (4 mW a 256x128 macro, 3 mW the 64x256), so
they are estimates. Run 22's worst hold figure, -16.1 ps, is that of
``shift``.
