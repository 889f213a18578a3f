..
   --------------------------------------------------------------------------
   r08_rtl_freeze.rst : last RTL changes, coverage and the freeze
   --------------------------------------------------------------------------

=====================================
RTL Changes, Coverage and RTL Freeze
=====================================

1. Last RTL changes
===================

Two RTL changes followed the first layouts. Each came from a check that
failed, and neither moved a function that the testbench sees.

.. table:: RTL changes after the first layouts

   ======== ============================================= ==============================================
   Commit   Change                                        Reason
   ======== ============================================= ==============================================
   9ca55d7  ``eg_face`` register reset with the core      The four-state reset simulation
                                                          (``make reset-x``) read ``eg_face`` unknown
                                                          from reset to the first egress record.
   0b0cd79  Face tables of the migration unit padded to   Synthesis warned of reads past the end of five
            eight entries (4 more flops)                  vectors when a face index was 6 or 7. The
                                                          reference then held unknown values, and the
                                                          equivalence proof needed them taken as free.
                                                          With the padding it passes without, in 23 s.
   ======== ============================================= ==============================================

2. Coverage
===========

The ten testbench runs together cover the RTL as follows (sign-off
``coverage`` check, full run 22, RTL 0b0cd79). No exclusion is listed.

.. table:: Coverage

   ========= =============== ======
   Measure   Covered         Limit
   ========= =============== ======
   Lines     718 of 718      90%
   Branches  386 of 387      90%
   ========= =============== ======

The one branch left is the saturation of the core's step total in the status
crossing (``cse_cdc``), which needs 131,071 steps inside one fabric reset. It
is reachable, so it is not excluded. The mutant draw catches 30 of 30
general and 20 of 20 control mutants.

3. Freeze
=========

The RTL is frozen at commit 0b0cd79 with ``NUM_CELLS`` = 112. A later RTL
change needs a reason from a report, a review or a failing test. The frozen
outline, derived by the floorplan from the synthesized netlist of that RTL
at 52% utilization over the L, is given below.

.. table:: Frozen outline

   =================================== ===================================
   Figure                              Value
   =================================== ===================================
   Die bounding box (W x H)            212.652 x 212.760 um
   Notch (northeast, W x H)            70.848 x 85.320 um
   Inner corner of the notch           (141.804, 127.440) um
   Cells at scan size                  7,579.7 um2 (netlist 6,728.2 um2)
   Macros, 9                           12,791.9 um2
   Area over the L                     39,199.1 um2
   Utilization that gave it            52% (51.97% after rounding)
   =================================== ===================================
