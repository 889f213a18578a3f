..
   --------------------------------------------------------------------------
   r20_spare_cells.rst : spare cells in the layout, runs 63 to 66
   --------------------------------------------------------------------------

============================
Runs 63 to 66: Spare Cells
============================

Release 2.0 is the base of later functional and metal-only ECOs, so its
layout carries 64 spare groups of 13 cells (832 cells, 76.5 um2), added
after global placement as the flow README describes (section 10). The runs
below were made on branch g125-spare from the netlist synthesized at the
1.25 GHz grade's 800 ps, each on 4 threads. They were made on the
branch as 63 to 66, and are runs 63 to 66 of the run table.

.. table:: Runs

   ==== ============================================ ================================
   Run  Layout                                       Folder
   ==== ============================================ ================================
   63   800 ps, spares in                            ``build/flow``
   64   800 ps, no spares (``SPARE_GROUPS=0`` and    ``build/flow_nospare``
        no ``POST_GLOBAL_PLACE_TCL`` on make's
        command line)
   65   1000 ps (``LAYOUT_PERIOD_PS=1000`` on        ``build/flow_g100``, sign-off in
        make's command line), spares in, tie nets    ``build/signoff/spare_lvs``
        named like their tie cells
   66   As 65, tie nets named after the tie's pin    ``build/flow_s3``, sign-off in
                                                     ``build/signoff/spare_lvs_s3``
                                                     and ``spare_checks_s3``
   ==== ============================================ ================================

1. Outline and timing with and without spares
=============================================

The floorplan hook counts the planned spare area, so the outline grew by
the spares' share and starting utilization stayed at 52%. Notch shares,
macro places and pin order come from the same scripts. Runs 63 and 64 are
compared below.

.. table:: Runs 64 and 63 at 800 ps

   ===================================== ================= =================
   Figure                                64, no spares     63, spares
   ===================================== ================= =================
   W x H (um)                            211.248 x 211.140 211.680 x 211.680
   Notch (um)                            70.416 x 84.240   70.524 x 84.780
   L area (um2)                          38,671.1          38,829.4
   Bounding box (um2)                    44,603.9          44,808.4
   Utilization by the hook (%)           52.03             52.01
   Utilization, floorplan check (%)      -                 52.04
   Placed cell area (um2)                7,656.7           7,700.8
   Placed setup WNS, TNS (ps)            -100.8, -3,338.2  -150.5, -938.4
   Tree stage setup WNS at SS (ps)       -65.7             -73.6
   Global route setup WNS at SS (ps)     -32.5             -67.9
   Global route cell area (um2)          7,905.9           8,014.0
   ECO setup WNS, TNS at SS (ps)         -32.9, -92.8      -60.3, -287.2
   ECO hold WNS at FF (ps)               +6.8              +8.8
   ===================================== ================= =================

Both layouts stop at the power recovery, which refuses an input with a
setup violation::

   recovery: FAIL the input violates setup; the ECO must leave no violation

The worst endpoint of both is the enable of a drain clock gate
(``u_drain.entry0_gate.icg/ENA``), which synthesis already read 149 ps
short at 800 ps. The 800 ps layout does not close without the speed
grade's pipeline and sizing, with or without spares. 63 ends 27 ps worse
than 64 after the ECO, but had a third of 64's placed TNS, and the tree
stage differs by 8 ps. One layout of each cannot separate the spares' share
from the scatter of the flow. At global route 63 had 108.1 um2 more cells
than 64, of which 76.5 um2 are the spares and the rest repair.

2. Final layout and sign-off
============================

No 800 ps layout reached the final stage, so the spares were judged on
layouts built at the 1.0 GHz grade's period from the same netlist and
scripts. Run 65 kept +80.8 ps of setup at SS and +7.5 ps of hold at FF
after the ECO, and the recovery downsized 458 cells. Sign-off passed its
``lvs`` (7 of 7 items) and ``drc`` (3 of 3) checks, but ``structure`` could
not read the final netlist, since each tie net had the name of its tie
cell::

   ERROR: Cannot add cell `\spare_0_tie0' because a signal with the same
   name was already created

The tie nets were renamed after the tie's pin (``spare_0_tie0_L``), and 63
and 66 were built again with them. 63 gave the same figures as before, and
66 the same timing and area as 65. The final layout of 66 has 7,960.4 um2
of cells, of which the spares are 0.96%. ``make flow-spare-report`` found
every spare cell as planned::

   spare_report: 64 groups, 832 cells of 832 planned, 76.52 um2
   spare_report: gates and ties dont_touch 768 of 768
   spare_report: flops on a tree leaf 64 of 64
   spare_report: signal inputs on their group's ties 1408 of 1408
   spare_report: outputs without a load 704 of 704

Sign-off of 66 with the 1.25 GHz configuration, ``--only lvs,drc``::

   PASS  lvs          7 of 7 items passed, 278 s
   PASS  drc          3 of 3 items passed, 1423 s
         note: the deck ran on 97 of the die's 484 windows; --seed draws others

With the 1.0 GHz configuration, for which 66 was built,
``--only clocks,constrained,structure,power``::

   PASS  structure    7 of 7 items passed, 64 s
   PASS  power        4 of 4 items passed, 787 s
   PASS  constrained  19 of 19 items passed, 1878 s
   PASS  clocks       16 of 16 items passed, 1878 s

The power check's instance table puts 0.076 mW in the spare cells, 0.70%
of the 10.79 mW of standard-cell power at TT with the workload's activity.
Nearly all of it is the internal power of the 64 flops, whose clock pins
toggle every cycle. The tree buffers that drive those pins count their
share under their own names.

3. What was not checked
=======================

The 800 ps layout with spares was not routed to the end, because the
speed grade does not yet close (section 1). The DRC deck sampled 97 of the
484 windows of 66, so not every group was seen by it. Sign-off's ``equiv``,
``rtl``, ``gatesim``, ``slack`` and ``electrical`` checks were not run on a
layout with spares. The placed netlist of 63 was proved equal to the RTL
(``make equiv-placed``, EQUIVALENT, exit 0, 18 s), and ``tools/equiv.mk``
needed no change.

No ECO has changed the function yet. A trial on 66's final database moved
the input of ``spare_0_invx2_0`` from its tie to a register's output net
with the commands of the flow README (section 10.4), and the incremental
global route took the change. It showed that the tie net's dont_touch must
come off as well, since the database refuses to take a pin off a
dont_touch net. Detailed route, timing and equivalence were not run on it.

The feed points that ``make flow-power-table`` derives from 63's floorplan
equal those of 64 without spares. Both differ from sign-off's committed
power table, which is older than the 800 ps netlist, so ``ir`` was not run.
