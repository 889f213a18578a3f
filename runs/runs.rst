..
   --------------------------------------------------------------------------
   runs.rst : table of runs of gadulka_cse
   --------------------------------------------------------------------------

=====================
Gadulka-CSE Run Table
=====================

Every run that decided something is listed below, newest last. Slacks are at
the SS corner in ps, with the functional constraints. Area is standard-cell
area without the macros (12,792 um2). A dash marks a figure that the stage does
not give. Each run has a record in this folder.

.. table:: Runs

   === ============================== ======== ========= ========== ======= ======== ===== ========= ===================
   No. Run                            Stage    WNS (ps)  TNS (ns)   Hold    Overflow DRC   Area um2  Record
   === ============================== ======== ========= ========== ======= ======== ===== ========= ===================
   1   NUM_CELLS 96, RTL 2ccb97b      synth    -248.8    -98.5      -       -        -     5,872     r01_num_cells.rst
   2   NUM_CELLS 112, RTL 2ccb97b     synth    -247.0    -105.1     -       -        -     6,068     r01_num_cells.rst
   3   NUM_CELLS 128, RTL 2ccb97b     synth    -172.7    -80.8      -       -        -     6,263     r01_num_cells.rst
   4   NUM_CELLS 144, RTL 2ccb97b     synth    -384.6    -225.4     -       -        -     6,480     r01_num_cells.rst
   5   NUM_CELLS 112, RTL 9ca55d7     place    +14.5     0          -5.6    4 edges  -     7,985     r02_placement.rst
   12  Measured targets, route 18:17  route    +62.4     0          -       -        -     -         r06_correlation.rst
   13  Global route, extracted RC     grt      +49.8     0          -       -        -     -         r06_correlation.rst
   === ============================== ======== ========= ========== ======= ======== ===== ========= ===================
