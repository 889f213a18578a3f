..
   --------------------------------------------------------------------------
   r13_power.rst : power and cell area of the release 1.1 layout
   --------------------------------------------------------------------------

=============================================
Runs 32 and 33: Power and Cell-Area Breakdown
=============================================

Release 1.1 is the layout of run 32, signed off in run 33. Run 33's power
step gives every instance its internal, switching and leakage power at TT,
with the pin activity of the ``workload`` bench run (10,909.5 ns). This
record splits that power and the cell area by unit, by kind of cell, by
clock gate, by clock-tree level and by the flow stage that added or resized
each cell, as a baseline for power and area recovery. No layout or sign-off
was run for it. The tables come from one call of ``make power-breakdown
THREADS=4``, with ``POWER_STAGES`` set to the saved stage databases of run
32 and ``POWER_SIGNOFF`` to the saved sign-off output of run 33. Run 32's
flow had no power recovery stage and its ``5_2_route`` is the ECO's output,
so the call is repeated now with ``POWER_STAGE_NAMES`` without ``5_2_eco``.

The standard cells draw 17.37 mW of the block's 78.10 mW, and the nine
SRAMs the rest. Every figure below is for the standard cells at TT unless a
table says otherwise.

1. Method
=========

The layout engine writes the instances and masters of twelve stage
databases, and the nets of the final one (``scripts/power/cells.tcl``).
``scripts/power/breakdown.py`` matches the final database's instances to
sign-off's per-instance power by name, with the escapes removed, and fails
unless both hold the same 157,873 instances of the same masters and the
standard cells sum to sign-off's ``power_mw - macro_power_mw`` within 0.5%.
``make power-cases`` shows it failing on a missing power table, an
instance renamed or dropped, a line cut short, a total raised by 1%, a
garbled activity line and a missing stage database.

Cells are assigned by the rules below.

* A cell's unit is the first level of its name (``u_migrate``,
  ``u_quant0``). Buffers and inverters reached from ``clk`` or ``fclk``
  form the clock tree, and buffers and inverters that a repair step named
  (``hold``, ``rebuffer``, ``input``, ``output``, ``load_slew``) form the
  repair buffers. The 37,807 logic cells that synthesis or repair named by
  number take the unit that occurs most often among the nearest named cells
  that their outputs reach. The 540 whose outputs reach only ports or scan
  inputs count as top-level glue, with the top-level registers.
* A flop is behind the gate that its clock passes through on the way from
  the port, through any buffers. The gate's enable rate is the duty of its
  ``ENA`` pin in the activity file, whose keys are the instance name
  without escapes, a dot and the pin (``u_stage.slot_gate.icg.ENA``). Every
  gate's ``ENA``, ``CLK`` and ``GCLK`` was found there.
* A cell belongs to the first stage database that holds its name, and a
  cell whose master differs between two databases was resized there. Hold
  buffers are told from setup buffers by the names that the repair gives
  them. A name of ``hold`` and a number is hold repair, and one of
  ``rebuffer``, ``split`` or ``clone`` and a number is timing repair, which
  at the tree stage is its setup repair alone.

2. Totals
=========

Each total of the breakdown agrees with the figure of sign-off's report
that covers the same cells, as the table below shows.

.. table:: Breakdown against run 33's report

   ================================== ========================== ========= =========
   Figure                             Report figure              Breakdown Report
   ================================== ========================== ========= =========
   Standard-cell power                power_mw - macro_power_mw  17.372 mW 17.372 mW
   Flops                              sequential_power_mw        10.165 mW 10.165 mW
   Logic, inverters, data buffers     combinational_power_mw     2.779 mW  2.779 mW
   Clock tree and clock gates         clock_power_mw             4.427 mW  4.427 mW
   Macros                             macro_power_mw             25.731 mW 60.731 mW
   Cells of the synthesis netlist     synth_cells                49,686    49,686
   Standard cells, no taps or fill    placed_cells               58,814    58,814
   Their area                         cell_area_um2              8,284.5   8,284.5
   ================================== ========================== ========= =========

The macro figure differs by exactly 35.000 mW. The report adds the
specification's macro power (4.0 mW for each of the eight 256 x 128 banks
and 3.0 mW for the face FIFO) to what the instances draw. Taps count
neither in ``placed_cells`` nor in ``cell_area_um2``.

3. Units and kinds
==================

The table below gives the standard cells by unit, largest power first. The
column Attributed counts the logic cells placed in the unit by connection.

.. table:: Standard cells by unit, run 32 layout, run 33 power

   =================== ======= ======== ======== ====== ====== ======== ==========
   Unit                Cells   Area um2 Power mW Share  Flops  Flops mW Attributed
   =================== ======= ======== ======== ====== ====== ======== ==========
   Clock tree          383     100.5    4.309    24.8%  0      0.000    0
   ``u_migrate``       12,635  1,804.5  3.315    19.1%  2,688  3.173    9,947
   ``u_counters``      8,521   1,129.5  1.887    10.9%  1,583  1.839    6,938
   ``u_quant0``        6,595   990.8    1.361    7.8%   1,163  1.020    5,403
   Repair buffers      8,865   586.7    1.358    7.8%   0      0.000    0
   ``u_quant1``        6,368   976.3    1.336    7.7%   1,163  0.982    5,175
   ``u_scatter``       3,936   655.6    0.782    4.5%   1,157  0.559    2,773
   ``u_drain``         4,333   691.7    0.781    4.5%   1,209  0.650    3,121
   ``u_stage``         1,208   327.7    0.746    4.3%   792    0.579    411
   ``u_cdc``           1,592   308.9    0.554    3.2%   595    0.553    997
   ``u_sorted``        1,079   223.2    0.276    1.6%   516    0.204    559
   Top-level glue      807     120.9    0.234    1.3%   263    0.189    543
   ``u_prefix``        697     103.8    0.191    1.1%   145    0.178    552
   ``u_regs``          1,521   219.7    0.159    0.9%   326    0.157    1,195
   ``u_seq``           271     43.9     0.082    0.5%   78     0.080    192
   ``u_reset_sync``    3       0.8      0.003    0.0%   2      0.003    1
   Standard cells      58,814  8,284.5  17.372   100.0% 11,680 10.165   37,807
   Taps, fill, decap   99,050  15,155.8 0.000
   Macros              9       12,791.9 25.731
   =================== ======= ======== ======== ====== ====== ======== ==========

In every unit but the clock tree and the repair buffers the flops draw
most of the power. The logic of ``u_migrate`` (9,947 cells) draws 0.14 mW
against 3.17 mW in its flops. The same cells by kind are given below.

.. table:: Cells by kind, run 32 layout, run 33 power

   ======================= ====== ======== ======== ======== ========= ======= =====
   Kind                    Cells  Area um2 Power mW Internal Switching Leakage Share
   ======================= ====== ======== ======== ======== ========= ======= =====
   Flop                    11,680 4,263.8  10.165   9.578    0.579     0.009   58.5%
   Clock gate              30     17.3     0.119    0.060    0.057     0.002   0.7%
   Clock buffer, inverter  383    100.5    4.309    1.394    2.913     0.002   24.8%
   Data buffer             6,886  464.0    1.192    0.220    0.966     0.006   6.9%
   Logic                   29,823 2,945.5  0.908    0.373    0.520     0.014   5.2%
   Inverter                10,012 493.3    0.680    0.066    0.610     0.003   3.9%
   Tap, fill, decap        99,050 15,155.8 0.000    0.000    0.000     0.000
   Macro                   9      12,791.9 25.731   24.266   0.305     1.160
   ======================= ====== ======== ======== ======== ========= ======= =====

The 7,269 buffers of the block (6,886 data and 383 clock) draw 5.50 mW.
Nearly all of the flops' power is internal (9.58 of 10.17 mW), and their
outputs toggle little (section 4).

4. Clock gates and ungated flops
================================

The 30 clock gates and the flops behind each are listed below. Each gate
is named by the wrapper that holds it (``u_stage.slot_gate`` holds
``u_stage.slot_gate.icg``), and a star stands for the banks or ports of
one kind. Enable is the duty of ``ENA`` over the workload, and the share
of clock edges that the gate passed (``GCLK`` over ``CLK`` toggles) equals
it for every gate. The last column adds the gate and the tree buffers
behind it to the flops.

.. table:: Clock gates, run 33 workload at TT

   ================================= ===== ====== ======== ============ ============
   Gate                              Flops Enable Flops mW uW/flop      With gate
                                                                        uW/flop
   ================================= ===== ====== ======== ============ ============
   ``u_quant0.stage2_gate``          399   0.562  0.399    1.00         1.33
   ``u_quant1.stage2_gate``          399   0.562  0.396    0.99         1.27
   ``u_stage.slot_gate``             274   0.562  0.351    1.28         1.57
   ``u_quant0.stage1_gate``          191   0.562  0.217    1.14         1.49
   ``u_scatter.pointer_gate``        276   0.280  0.217    0.78         0.93
   ``u_quant1.stage1_gate``          191   0.562  0.212    1.11         1.42
   ``u_quant0.stage4_gate``          140   0.562  0.198    1.42         1.83
   ``u_quant1.stage3_gate``          192   0.562  0.188    0.98         1.31
   ``u_quant0.stage3_gate``          192   0.562  0.186    0.97         1.41
   ``input_gate``                    258   0.317  0.183    0.71         0.92
   ``u_drain.entry0_gate``           277   0.283  0.167    0.60         0.80
   ``u_quant1.stage4_gate``          140   0.562  0.166    1.19         1.55
   ``u_scatter.skid_gate``           276   0.072  0.068    0.25         0.29
   ``u_stage.bank*.capture_gate``    512   0.140  0.220    0.40 to 0.46 0.50 to 0.55
   ``u_sorted.bank*.capture_gate``   512   0.140  0.198    0.36 to 0.41 0.48 to 0.52
   ``u_scatter.port[*].port_gate``   544   0.140  0.194    0.33 to 0.39 0.42 to 0.49
   ``u_drain.entry1_gate``, ``2``    554   0.001  0.031    0.06         0.06
   ``u_quant*.cfg_gate``             474   0.046  0.030    0.06         0.09
   ``u_seq.set_gate``                16    0.046  0.001    0.06         0.11
   ================================= ===== ====== ======== ============ ============

A flop behind a gate draws about 0.06 uW at an enable of 0.05 or less,
0.33 to 0.46 uW at 0.14, 0.6 to 0.8 uW at 0.28 to 0.32, and 1.0 to 1.4 uW at
0.56. No gate lies behind another gate. The flops behind gates and those
without one are compared below, where QN rate is the mean number of output
toggles per clock cycle.

.. table:: Flops behind a gate and without one

   ========================== ====== ======== ======== ======= =======
   Flops                      Count  Area um2 Power mW uW/flop QN rate
   ========================== ====== ======== ======== ======= =======
   Behind a clock gate        5,817  2,125.5  3.622    0.62    0.107
   Ungated, enable register   5,416  1,974.7  6.076    1.12    0.002
   Ungated, no enable         447    163.6    0.467    1.05    0.013
   All                        11,680 4,263.8  10.165   0.87
   ========================== ====== ======== ======== ======= =======

An enable register is one that synthesis built with a load enable (cell
type ``$_DFFE_PP_`` in its name). The enable is folded into the data path
in front of the flop, which is clocked every cycle. The largest ungated
registers, grouped by name with the bit indices removed, are listed below.

.. table:: Largest ungated registers, all with enable

   =========================================== ===== ======== ======= =======
   Register                                    Flops Power mW uW/flop QN rate
   =========================================== ===== ======== ======= =======
   ``u_counters.entry[].value[]``              1,232 1.410    1.14    0.002
   ``u_migrate.queue_data[][]``                1,024 1.205    1.18    0.000
   ``u_migrate.face_state[].pair_data[]``      768   0.904    1.18    0.000
   ``u_migrate.buffer_data[][]``               512   0.603    1.18    0.000
   ``u_cdc.pending_set[]``                     208   0.251    1.21    0.000
   ``u_migrate.eg_data_reg[]``                 128   0.153    1.19    0.001
   ``u_drain.lookup[]``                        112   0.140    1.25    0.001
   ``u_counters.select0[]``, ``select1[]``     224   0.278    1.24    0.010
   ``u_counters.entry[].filled``               112   0.132    1.18    0.001
   ``u_drain.remaining[]``                     112   0.124    1.10    0.001
   ``u_cdc.config_hold[]``                     208   0.100    0.48    0.000
   =========================================== ===== ======== ======= =======

``u_cdc.config_hold[]`` is clocked by ``fclk`` at 400 MHz, hence its lower
cost per flop.

5. Clock tree
=============

The tree has 383 buffers, all ``BUFx12f_ASAP7_75t_L``, since the tree
stage's buffer list names no other cell. Its cells are given by level below.
Level 1 is driven by the port, and the sinks of a level hang on the nets
that its cells drive.

.. table:: Clock tree by level, run 32 layout, run 33 power

   ===== ===== ======= ============ ===== ======== ======== ===== ====== ========
   Root  Level Buffers Behind gates Gates Area um2 Power mW Flops Macros Flops mW
   ===== ===== ======= ============ ===== ======== ======== ===== ====== ========
   clk   1     1       0            0     0.3      0.011    0     0      0.000
   clk   2     1       0            0     0.3      0.019    0     0      0.000
   clk   3     5       0            0     1.3      0.077    0     0      0.000
   clk   4     18      0            1     5.0      0.199    0     0      0.000
   clk   5     29      1            11    12.4     0.499    0     0      0.000
   clk   6     143     18           18    49.7     2.659    5,319 9      6.274
   clk   7     172     172          0     45.1     0.849    5,801 0      3.621
   fclk  1     1       0            0     0.3      0.006    0     0      0.000
   fclk  2     1       0            0     0.3      0.011    0     0      0.000
   fclk  3     12      0            0     3.1      0.098    560   0      0.271
   ===== ===== ======= ============ ===== ======== ======== ===== ====== ========

Two thirds of the tree's power is switching power in its wires and in the
clock pins that it drives (2.91 of 4.31 mW). The cells of level 6, 125
ungated leaf buffers, 18 buffers behind gates and 18 gates, drive every
ungated flop of ``clk`` (5,303), the 16 flops of ``u_seq.set_gate`` and the
nine SRAMs, and draw 2.66 mW. The 172 leaves of level 7, all behind gates,
draw 0.85 mW for 5,801 flops, since they toggle only when their gate opens.

6. Cells by stage
=================

The standard cells of each stage database (no taps, fill or macros) are
counted below. Databases whose standard cells equal those of the one
before (3_5_place_dp, 3_place, 4_cts, 5_2_detailed_route, 5_2_route and
6_final) are left out. 4_cts is a byte-identical copy of 4_1_cts, and the
ECO left 5_2_route byte-identical to 5_2_detailed_route, since run 32 had
no router marker or timing violation left to mend.

.. table:: Standard cells by stage, run 32

   ============================ ====== ======== ======
   Stage database               Cells  Area um2 Change
   ============================ ====== ======== ======
   Synthesis (1_synth)          49,686 6,728.2
   Floorplan (2_floorplan)      49,935 7,605.0  +876.8
   Global placement (3_3)       54,101 7,917.9  +312.9
   Placement repair (3_4)       54,157 7,920.6  +2.7
   Tree stage (4_1_cts)         58,504 8,266.3  +345.7
   Global-route repair (5_1)    58,814 8,284.5  +18.1
   ============================ ====== ======== ======

The cells added and removed between consecutive databases are listed below
by the names that the steps give them. Area is net of the removed cells.
The last two columns give how many of the added cells are left in the final
layout and what they draw there.

.. table:: Cells added by stage, run 32

   =================== ===================== ====== ======= ========= ======== ========
   Stage               Class                 Added  Removed Area um2  In final Final mW
   =================== ===================== ====== ======= ========= ======== ========
   Floorplan           Taps                  6,205  0       +180.9    6,205    0.000
   Floorplan           Hold buffers          248    0       +25.3     0        0.000
   Floorplan           Timing buffers        19     0       +1.7      6        0.000
   Floorplan           Synthesis cells       0      18      -1.0      0        0.000
   Global placement    Timing buffers        3,819  13      +280.6    3,382    0.827
   Global placement    Port buffers          768    0       +49.8     727      0.131
   Global placement    Hold buffers          0      248     -25.3     0        0.000
   Global placement    Synthesis cells       0      160     -17.8     0        0.000
   Placement repair    Tie cells             49     0       +2.1      49       0.000
   Placement repair    Slew and load buffers 7      0       +0.5      7        0.003
   Tree stage          Clock tree            383    0       +100.5    383      4.309
   Tree stage          Hold buffers          3,877  0       +232.9    3,877    0.332
   Tree stage          Timing buffers        551    437     +2.5      551      0.038
   Tree stage          Rebuilt logic         97     0       +9.0      97       0.004
   Tree stage          Port buffers          0      41      -2.4      0        0.000
   Tree stage          Synthesis cells       0      83      -7.2      0        0.000
   Global-route repair Hold buffers          303    0       +17.7     303      0.026
   Global-route repair Slew and load buffers 7      0       +0.6      7        0.000
   ECO                 None                  0      0       +0.0      0        0.000
   Fill                Fill and decap        92,845 0       +14,974.8 92,845   0.000
   =================== ===================== ====== ======= ========= ======== ========

The timing buffers of global placement come from the repair inside timing
driven placement, whose log gives ``repair_design delta area: 310.000 um^2
(+4.07%)``. The floorplan's hold buffers were all removed again when global
placement began, and the tree stage's setup repair removed 41 port buffers.
Cells that kept their names but changed master are listed below, split into
the scan swap, threshold swaps (same cell, other threshold) and other
changes of size or function.

.. table:: Cells resized by stage, run 32

   =================== =============== ====== ======== ======== ========
   Stage               Change          Cells  Area um2 In final Final mW
   =================== =============== ====== ======== ======== ========
   Floorplan           Scan swap       11,680 +851.5   11,680   10.165
   Floorplan           Size            1,275  -0.8     1,236    0.220
   Floorplan           Threshold       409    +0.0     402      0.009
   Global placement    Size            2,560  +25.7    2,534    0.585
   Global placement    Threshold       4,404  +0.0     4,371    0.729
   Placement repair    Size            5      +0.1     5        0.001
   Placement repair    Threshold       30     +0.0     29       0.011
   Tree stage          Size            2,275  +10.3    2,275    0.760
   Tree stage          Threshold       4,174  +0.0     4,174    0.787
   Global-route repair Size            10     -0.2     10       0.002
   Global-route repair Threshold       96     +0.0     96       0.074
   =================== =============== ====== ======== ======== ========

Of the final repair buffers, the 4,180 hold buffers take 250.6 um2 and draw
0.358 mW, and the 3,939 timing buffers take 287.4 um2 and draw 0.865 mW.
By what they feed, 2,226 hold buffers (130.0 um2, 0.061 mW) and 1,093
timing buffers (79.1 um2, 0.168 mW) lie on scan paths, and 1,069 hold
buffers (67.6 um2, 0.260 mW) feed ``u_stage`` and ``u_sorted``, the two
units that hold the SRAMs.

7. Largest items
================

The items below are ranked by what they draw. The savings are estimates made
from the tables above, not measured.

.. table:: Largest items, run 32 layout, run 33 power

   ==== ====================================== ======== ====== ==========================
   Rank Item                                   Power mW Share  Estimated saving
   ==== ====================================== ======== ====== ==========================
   1    Ungated enable registers, 5,416 flops  6.08     35.0%  3.4 to 4.5 mW with gates
   2    Clock tree, 383 buffers                4.31     24.8%  part of 1.39 mW internal
   3    Flops behind gates, 5,817              3.62     20.8%  none without an RTL change
   4    Timing buffers, 3,939                  0.87     5.0%   not estimated
   5    Hold buffers, 4,180                    0.36     2.1%   area, 250.6 um2 (3.0%)
   ==== ====================================== ======== ====== ==========================

Ungated enable registers cost 1.12 uW a flop, while their outputs toggle
on 0.2% of cycles on average. Behind a gate, flops with their gate and
tree cost 0.29 uW at an enable of 0.07 and about 0.50 uW at 0.14. Gated at
rates between those, the 5,416 flops would draw 1.6 to 2.7 mW instead of
6.1 mW, a saving of 3.4 to 4.5 mW, or 19 to 26% of the standard-cell
power. The four largest registers (``u_counters.entry[].value[]`` and the
queue, pair and buffer data of ``u_migrate``, 3,536 flops, 4.12 mW) carry
most of it. Their enable rates were not measured, because synthesis folds
the enable into the data path. Gating them also moves their leaves behind
gates, where a leaf draws about a quarter as much (0.85 mW for the 172
leaves of level 7, against 2.66 mW for the 143 leaves and 18 gates of
level 6).

The clock tree draws 4.31 mW with every buffer a ``BUFx12f``. Its switching
power follows the toggling leaf nets, so gating lowers it. A smaller leaf
buffer would lower part of the 1.39 mW of internal power, which was not
tried. The flops behind the pipeline gates of ``u_quant0``, ``u_quant1``
and ``u_stage.slot`` (enable 0.56) cost as much as ungated flops, so those
gates save little, and their flops' power follows the pipelines' duty.

Hold buffers matter for area more than for power. More than half of them
(2,226) lie on scan paths, between neighbouring flops of a chain, and
1,069 feed the two units with SRAMs. The timing buffers come mostly from
the repair inside timing-driven placement (3,382 of 3,939), and the 291
that feed ``u_stage`` draw 0.325 mW.

8. Not checked
==============

The power is that of one workload at TT, and the macros are left out of
every ranking. The logic cells' units rest on the connection rule of
section 1, so logic shared between units is counted with its nearest
loads. The stage tables compare databases, so a cell added and removed
within one stage is not seen, and a name freed by a removed cell and given
to a new cell in the same stage counts as kept or resized. The tree stage
writes one database after the tree, its setup repair and both hold repairs,
so the hold buffers of the repair on placement estimates and of the repair
on a global route are not told apart. Its log gives 48 hold buffers
inserted within the setup repair, 1,959 on placement estimates and 1,870 on
a global route, 3,877 in all, as the table counts. Its setup repair's log
also gives 16,292 resized cells, of which the databases show 6,449 with
another master. The port buffering log gives 784 inserted against 768 port
buffers in the database after global placement, and the other 16 were not
traced. The enable rates of the ungated registers, and hence the savings of
section 7, were not measured.
