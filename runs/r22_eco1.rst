..
   --------------------------------------------------------------------------
   r22_eco1.rst : ECO 1, access errors on spare cells
   --------------------------------------------------------------------------

=================================================
Runs 73 and 74: ECO 1, Access Errors on Spares
=================================================

ECO 1 gives the ERROR response to AHB-Lite accesses that the register map
cannot serve (Gadulka-CSE Interface, section 5.1). It was made on release
2.0's layout (run 67) as a metal-only change: 42 spare cells and 2,129 um
of new wiring on M1 to M4, with every cell, placement, base layer and every
shape on V4 to M9 as released. Run 73 signed the ECO layout off at
1.25 GHz (``signoff/gadulka_cse_eco1_g125.toml``) and run 74 at 1.0 GHz
(``signoff/gadulka_cse_eco1.toml``), both with ``--record``. The layout is
the one that ``make eco-layout`` built at 20:21 UTC on 2026-12-21 from
commit a8f8767's stage; the commits after it changed no input of the
layout.

1. Patch
========

Simulation of the released and the patched synthesis on 2,048 random
patterns found 2 of 14,208 compared points changed: the D inputs of
``u_regs.ready_reg`` and ``u_regs.resp_reg``. No port, macro pin, clock gate
or register changed. Their cone in the patched netlist has 58 gates and 26
inputs: 21 ports (``haddr[11:0]``, ``hready``, ``hresetn``, ``hsel``,
``hsize[2:0]``, ``htrans[1]``, ``hwdata[0]``, ``hwrite``) and 5 register
outputs (``ready_reg``, ``write_select[9]`` and three ``u_cdc`` registers
behind BUSY). It is the whole response logic, not only the new decode, so
it is larger than the plan's estimate of 20 to 35 gates.

Synthesis mapped the cone for area onto the spare types: 39 gates (20
NAND2, 15 NOR2, 3 INV, 1 OAI22). The ports enter at the output nets of
their port buffers, found by query (the repair step named them ``net62`` to
``net81`` and ``net105``, not ``<port>_buffered``). Three ports that feed
several gates from a hold buffer (``haddr[2]``, ``haddr[3]``, ``haddr[6]``)
got a spare BUFx4 as their one new load. The 42 spares lie in 12 groups,
listed below with the Manhattan distance from the group to ``ready_reg``.
The AHB-Lite port buffers lie at x = 17 to 35 um on the south edge, and the
nearest groups at 13 to 15 um height from x = 57 um, so no spare lies
closer than 36 um to a port buffer.

.. table:: Spares used by group

   ===== ============== ===== ============================= ==============
   Group Place (um)     Cells Types                         To the register
   ===== ============== ===== ============================= ==============
   7     (58.3, 14.8)   5     2 NAND2, 2 NOR2, BUF          9.6
   5     (66.0, 12.7)   5     2 NAND2, 2 NOR2, BUF          14.3
   1     (73.3, 12.7)   3     2 NAND2, NOR2                 21.7
   6     (83.4, 14.3)   3     2 NAND2, INV                  33.4
   11    (55.9, 39.4)   4     2 NAND2, 2 NOR2               36.6
   15    (66.2, 39.7)   7     2 NAND2, 2 NOR2, 2 INV, OAI22 41.5
   9     (46.3, 38.1)   4     2 NAND2, NOR2, BUF            44.8
   12    (73.6, 39.1)   4     2 NAND2, 2 NOR2               48.4
   18    (85.2, 42.9)   4     2 NAND2, 2 NOR2               63.8
   31    (56.0, 66.7)   1     NAND2                         63.7
   24    (64.0, 65.6)   1     NOR2                          65.3
   20    (73.8, 65.6)   1     NAND2                         75.0
   ===== ============== ===== ============================= ==============

The patch touches 94 nets: the 42 spares' outputs and their tie nets, 26
nets of the released layout that gained a branch (the port buffer outputs
and the register outputs), and the two old D nets. ``_049591_`` lost the D
pin of ``ready_reg`` and ``_049592_`` its only load. The old response gates
stay in place, since no cell is removed: ``_084377_`` now drives no load and
``_084376_`` drives only ``_084377_``.

2. Routing
==========

Four layouts of the patch were made before the one signed off. The table
gives what each showed and the fix that went into the next.

.. table:: ECO layouts

   ====== ================================== ============================================ ==================================
   Layout Method                             Result                                       Fix
   ====== ================================== ============================================ ==================================
   E1     Touched nets routed whole on M1    0 markers, 2,540 um; ``frozen`` fails on     Branches only (E3)
          to M4                              M5, V5 and M6: 6 nets lost V4 to M6 wiring
   E2     E1 with a local search on the      Slew 0.341 ns at ``input76/Y`` and 0.333 ns  Spare buffer behind hold-buffered
          wire                               at ``input79/Y`` at SS (at most 0.32)        ports, weights on weak drivers
   E3     Released wiring kept, stubs of     Router markers at two taps (``net69``        One tap per shared via; taps
          lost pins pruned, branches to taps short, ``net105`` end of line)               with a marker passed over
   E4     E3 with taps passed over           Tries 1 to 3 marked taps on ``net105`` and   Signed off (runs 73 and 74)
                                             ``net81`` (a V3 cut spacing in the spliced
                                             DEF); try 4 clean
   ====== ================================== ============================================ ==================================

In the signed-off layout, 28 touched nets keep their released wiring, 13
stub shapes were pruned on M2 and M3, and 26 branches join the released
wires at tap segments. The new wiring is 2,129 um with 1,444 vias, on M1,
M2, M3 and M4 only. The router's check and the check of the spliced DEF
found 0 real markers and the 526 notch artefacts of the release, 0 opens
and 0 antenna violations. Every statement outside the 94 nets is the same
text as in the released DEF, and every shape of the 94 nets on V4 and above
is as released. The masks that change are M1, V1, M2, V2, M3, V3 and M4.

.. code-block:: text

   Released wiring                    28 touched nets, 13 stub shapes pruned, 26 branches
   Router markers                     0 real, 526 notch artefacts
   Outside the touched nets           identical
   Released DEF outside touched nets  identical
   Touched nets on held layers        as released
   Wire read back                     2129.351 um, 1444 vias
   Check markers                      0 real, 526 notch artefacts

The patch's nets alone are shown below over the cells of the south-west of
the L (``make eco-layout``, ``gadulka_cse.patch.png``).

.. image:: ../doc/images/gadulka_cse_eco1_patch.png
   :width: 600

3. Sign-off
===========

Both runs ended in ``SIGNOFF PASS`` with 30 checks (not applicable:
antenna, levels, faults, record), at SS, TT and FF in ``func`` and
``shift``. ``equiv`` proved the ECO netlist equal to the patched RTL's
synthesis and ``rtl`` to the patched RTL (12,041 of 12,041 registers, 445
outputs, 1,377 macro inputs). ``gatesim`` ran the eleven runs of the patched
testbench on the synthesized and the final netlist from four starts.

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  goals        7 of 7 items passed
   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 94 (at most 94)
   lvs opens pass 0 of 59035 nets open
   routing rules pass 0 violations
   SIGNOFF PASS gadulka_cse_eco1_g125: 30 passed; not applicable: antenna, levels, faults, record

The table compares release 2.0 (runs 68 and 69) with release 2.1 (runs 73
and 74). The AHB-Lite rows are ``make eco-paths`` on the flow's own
extraction of each layout, under the 1.25 GHz constraints (``fclk`` paths
are the same at both grades), and are the project's report, not sign-off's.

.. table:: Release 2.0 against release 2.1

   ======================================== ============ ============ ============ ============
   Figure                                   2.0, 1.25    2.1, 1.25    2.0, 1.0     2.1, 1.0
   ======================================== ============ ============ ============ ============
   Setup, ``func`` at SS (ps)               +17.9        +18.7        +217.9       +218.7
   Path of the worst setup                  ``eg_ready`` ``eg_ready`` ``eg_ready`` ``eg_ready``
                                            to           to           to           to
                                            ``eg_data``  ``eg_data``  ``eg_data``  ``eg_data``
   Hold at FF, both modes (ps)              +6.1         +6.1         +6.1         +6.1
   Clock skew at the registers (ps)         23.5         23.5         23.5         23.5
   Port skew (ps)                           11.8         11.9         11.8         11.9
   Power at TT (mW)                         89.60        89.60        72.07        72.07
   Static drop, worst rail (%)              1.77         1.77         1.42         1.42
   Wire (um)                                473,608      475,239      473,608      475,239
   Cells, cell area (um2)                   55,368,      55,368,      55,368,      55,368,
                                            8,163.5      8,163.5      8,163.5      8,163.5
   Cells added, removed, moved, resized     -            0, 0, 0, 0   -            0, 0, 0, 0
   Nets rerouted                            -            94           -            94
   ``ready_reg`` D setup at SS, from        +810.5       +450.1       same         same
   ``haddr[2]`` / ``hsize[2]`` (ps)
   ``resp_reg`` D setup at SS (ps)          +760.8       +333.1       same         same
   ``ready_reg`` D hold at FF (ps)          +61.1        +70.5        same         same
   ``resp_reg`` D hold at FF (ps)           +53.2        +55.9        same         same
   ======================================== ============ ============ ============ ============

The 1.25 GHz grade's worst path, ``eg_ready`` into ``u_migrate.eg_data_reg``,
gained 0.8 ps (+17.9 to +18.7 ps), and hold at FF is unchanged, so the
branches beside the ``eg_`` pins cost nothing. The new AHB-Lite paths keep
more than 330 ps of setup at SS and more than 55 ps of hold at FF. Power
moves by 0.002 mW.

4. Own checks
=============

``make eco-equiv`` proved the patched synthesis and the ECO's final
netlist equal to the patched RTL (EQUIVALENT, exit 0, 26 s and 28 s).
``make eco-equiv-case`` found the final netlist NOT-EQUIVALENT to release
2.0's RTL, and ``make eco-base-case`` failed on a changed base hash, as they
must. ``make eco-scan-shift`` shifted all 16 chains of the final netlist
(SCAN_SHIFT PASS). The four-state reset check passed on the patched RTL
(RESET_X PASS). ``make eco-handoff-check`` on the ECO views found no port
better through the abstract than in flat timing at either grade, and the
accuracy target missed as at release 2.0: 422, 43 and 1 ports (SS, TT, FF)
at 1.0 GHz and 114, 418 and 1 at 1.25 GHz, worst 1.73 ps at ``scan_out[9]``
(SS) and 6.41 ps at ``fp_ready`` (TT, hold). The cause of the ``fp_ready``
figure is given in the design review (RF-3).

5. Plan review
==============

Each fault of the ECO's plan review is covered as listed.

.. table:: Review of ECO 1

   ===== ==================================================================
   Fault How it is covered
   ===== ==================================================================
   EC-1  The patch nets were routed in a scratch session from the DEF with
         every other net held as special wiring, and spliced back with
         branches only. ``frozen`` passed 17 of 17 in runs 73 and 74, and
         the ``eg_ready`` path gained 0.8 ps at 0.8 ns, with hold at FF
         unchanged (section 3).
   EC-2  Every port input joins at its port buffer's output net. Sign-off
         ``electrical`` passed 13 of 13 in both runs, after layout E2
         failed it on slew, and ``rebuilt`` passed on the ECO views.
   EC-3  The patched RTL was synthesized in ``build/eco1/synth`` with its
         own design file. The base DEF is run 67's (sha256
         381731efe773378c...), and ``equiv``, ``rtl`` and ``gatesim``
         passed in both runs.
   EC-4  The ECO views are in ``eco/eco1/views``, named by ``[[rebuilt]]``
         in the ECO configurations only. ``rebuilt`` passed 4 of 4 in runs
         73 and 74, and in the base configurations on the rebuilt base.
   ===== ==================================================================

6. Not done or open
===================

* The patch is the whole response cone (39 gates and 3 buffers), not a
  delta on the released logic, because only register and port names join
  the two netlists. Two released gates stay without a use.
* Three tap segments were passed over after router or check markers, so
  the stage may need up to four routing tries.
* The AHB-Lite path figures come from the flow's extraction, not from
  sign-off's parasitics.
* Run 73 ran the testbench of commit 47c4557. The check of read data in
  both ERROR cycles came in commit 9d4b9a2 while run 74 ran, so run 74's
  testbench checks may have read either version; both passed the sign-off
  bench (``build/signoff/eco1_bench2`` and ``eco1_bench3``), and the
  release runs ran the later one.
