..
   --------------------------------------------------------------------------
   r19_grade_layout.rst : layout and sign-off at both speed grades, runs 58 to 69
   --------------------------------------------------------------------------

==========================================================
Runs 58 to 69: Layout at 0.8 ns and Sign-Off at Both Grades
==========================================================

The RTL of the placed trial (run record 18, commit 6ad5c93) was taken
through the whole flow at 0.8 ns. Runs 58 to 60 ran at 4 threads and runs
61 and 62 at 8, in ``build/flow``; run 67, the layout of release 2.0's RTL
with the clock-tree fix of run record 16, the spare cells of run record 20
and the kit calibration of run record 17, ran at 4 threads in a clean clone
of commit 08ba38d with an empty build folder. Runs 68 and 69 are the
sign-off runs of run 67's layout at the two grades, from ``make signoff
SIGNOFF_ARGS=--record THREADS=4`` in that clone.

1. Layouts
==========

The layouts are listed below with the change that each made. Slacks are
the flow's stage reports at 0.8 ns (setup at SS, hold at FF).

.. table:: Layouts at 0.8 ns

   === ======================================== ======= ======= ======= ======= ======= =======
   Run Change                                   Tree    Global  Routed  Final   Hold    Area
                                                ps      route   ps      ps      ps      um2
                                                        ps
   === ======================================== ======= ======= ======= ======= ======= =======
   58  RTL 6ad5c93                              -38.5   -13.7   -16.1   -       +8.5    -
   59  Port-steered gates in 32-bit slices      -28.3   -19.9   -16.2   -       +7.5    -
   60  Run 59, no ICGx*DC gates                 -40.4   -22.1   -14.5   -       +7.4    -
   61  Port-steered gates open from registers   -20.2   +2.8    +2.5    +0.1    +6.0    8,159.7
   62  Drain skid slots (RTL of release 2.0)    +2.8    +16.6   +19.5   +18.9   +6.8    8,030.4
   67  Run 62 with the tree fix, spares, kit    -3.9    +3.4    +11.9   +9.9    +6.2    8,163.5
   === ======================================== ======= ======= ======= ======= ======= =======

Runs 58 to 60 stopped at the power recovery, which refuses a layout that
the ECO leaves with a setup violation. Their routed figure is the ECO's.

**Clock gates that a port steers (runs 58 to 61).** Every violator of runs
58 to 60 was the enable of a clock gate behind ``fp_ready`` or
``eg_ready``. A gate checks its enable at its own clock pin, and the tree
reached the drain's entry gates 121 ps and the egress gate 67 ps before the
mean arrival at the registers, to which the port budgets count::

   Startpoint: eg_ready (input port clocked by clk)
   Endpoint: u_migrate.egress_slice[3].egress_gate.icg
                      231.3  231.3   clock network delay (propagated)
                      550.0  781.3 ^ input external delay
                      164.0  964.0   clock network delay (propagated)
                      -84.3  849.7   library setup time
                             -19.9   slack (VIOLATED)

Gates of 32 registers each (run 59) brought the gates nearer the leaves but
left them 67 to 87 ps early, and the repair had sized them ICGx8DC, whose
enable setup is 75 to 85 ps at SS against 40 to 46 ps for ICGx1 to ICGx5.
Banning the DC gates (run 60) gave back that setup time and no more. Run 61
opens each of those gates for either outcome of the handshake, from
registers, and holds the registers through their input multiplexers, where
the ready decides. Its setup closed in the flow (+0.1 ps), but sign-off read
-0.47 ps on ``fp_ready`` into the hold multiplexers of the drain's third
entry (``--only slack``), because the ready's select reached 831 registers.

**Skid slots (run 62).** The two entries behind the port register became
slots written in turn, which take a landed beat while fewer than two wait,
counted from registers. ``fp_ready`` now reaches only the port register, its
valid bit and the slot pointers, and the layout gained 18.8 ps. A full
sign-off of run 62 at the 1.25 GHz grade passed every check but
``rebuilt``, whose views had not been committed for it
(``build/signoff/trial62_g125``).

**Flow extraction (run 67).** The flow's own extraction left the cut
resistances at about 0.5 ohm, where sign-off sets 17.2 to 6.3 ohm, and read
setup up to 0.6 ps better than sign-off on run 61. The ECO, the recovery and
the stage reports now set sign-off's values (kit ``extract_rc.tcl``).

2. Sign-off at both grades
==========================

``make signoff SIGNOFF_ARGS=--record THREADS=4`` in the clone judged run 67's
layout with both configurations, both modes at SS, TT and FF::

   SIGNOFF PASS gadulka_cse_g125: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gadulka_cse: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a run that writes the record
(``runs/signoff.csv``, which now holds a row set for each configuration).
The project's own checks ran after them on the same layout: the four-state
reset check, the floorplan check (56 of 56 items, 832 of 832 spare cells),
equivalence of the synthesized and placed netlists, ``make measure``, the
scan shift through all 16 chains and ``make handoff-check``, which failed
on the abstract's accuracy target alone (section 4). The ``make signoff``
run took 67 minutes and exited with 2.

The table below sets release 1.2 (run 50, the layout of run 48) against
release 2.0's layout (run 67) at both grades. Power is at TT with the
workload's activity at each grade's period, split as sign-off gives it.

.. table:: Release 1.2 against release 2.0

   ======================================= ============== ============== ==============
   Figure                                  Release 1.2    2.0, 1.0 GHz   2.0, 1.25 GHz
                                           (run 50)       (run 69)       (run 68)
   ======================================= ============== ============== ==============
   Setup slack, SS, ``func`` (ps)          +56.6          +217.9         +17.9
   Setup slack, SS, ``shift`` (ps)         +90.7          +396.2         +396.2
   Hold slack, FF, both modes (ps)         +7.0           +6.1           +6.1
   Hold slack, SS (ps)                     +20.7          +22.8          +22.8
   Clock skew at the registers (ps)        33.2           23.5           23.5
   Port skew (ps)                          20.0           11.8           11.8
   Standard-cell power (mW)                10.62          11.42          14.09
   of which clock (mW)                     2.75           2.94           3.63
   Memory libraries (mW)                   25.72          25.64          31.76
   Assumed macro power (mW)                35.00          35.00          43.75
   Block power (mW)                        71.34          72.07          89.60
   Static drop, worst rail (%)             1.35           1.42           1.77
   Cell area (um2)                         7,827.7        8,163.5        8,163.5
   Die area (um2)                          44,398         45,083         45,083
   SLVT share (%)                          2.5            5.7            5.7
   Setup stage margins beyond (%)          1.73, 0.36,    0.30, 1.41, 0.82 at 0.8 ns
                                           1.22
   Global-route correlation (%)            93.4           98.4 at 0.8 ns
   ======================================= ============== ============== ==============

The stage margins of release 1.2 were 145, 35 and 20 ps, those of release
2.0 are 145, 55 and 25 ps (run record 17). The cells by kind, counted in the
final netlists by master and instance name, are below.

.. table:: Cells by kind in the final netlist

   ================= =========== ===========
   Kind              Release 1.2 Release 2.0
   ================= =========== ===========
   Flops             11,680      12,041
   Clock gates       169         169
   Clock buffers     395         399
   Delay cells       2,715       3,553
   Buffers           1,979       1,893
   Inverters         9,439       9,413
   Other logic       25,880      26,904
   Ties              50          164
   Spare cells       none        832
   SLVT cells        1,307       3,163
   ================= =========== ===========

Of the 335.8 um2 of cell area that release 2.0 adds, 76.5 um2 are the spare
cells and 259.3 um2 the grade, in 361 more flops (384 more in the
quantizers' offset copies and third carry-save row, 31 fewer in the prefix
sum), 838 more delay cells and the sizing of the 0.8 ns paths. The standard cells draw
0.80 mW more at 1.0 GHz.

3. Worst paths at 0.8 ns
========================

The five worst setup paths of the ``func`` mode at SS are the ``eg_ready``
input into the egress register's hold multiplexers. The five worst hold
paths at FF, in both modes, are scan-input paths between neighbours of a
chain, in the drain's port register and the egress register
(``build/signoff/gadulka_cse_g125/timing``).

.. table:: Worst paths of run 68

   ===== ======== ========================================= =========================================
   Check Slack ps Startpoint                                Endpoint
   ===== ======== ========================================= =========================================
   Setup +17.9    ``eg_ready``                              ``u_migrate.eg_data_reg[22]``
   Setup +18.1    ``eg_ready``                              ``u_migrate.eg_data_reg[16]``
   Setup +18.2    ``eg_ready``                              ``u_migrate.eg_data_reg[18]``
   Setup +18.3    ``eg_ready``                              ``u_migrate.eg_data_reg[14]``
   Setup +18.6    ``eg_ready``                              ``u_migrate.eg_data_reg[19]``
   Hold  +6.1     ``u_drain.data0[226]``                    ``u_drain.data0[227]``
   Hold  +6.7     ``u_drain.data0[214]``                    ``u_drain.data0[222]``
   Hold  +6.8     ``u_migrate.eg_data_reg[30]``             ``u_migrate.eg_data_reg[33]``
   Hold  +6.9     ``u_drain.data0[30]``                     ``u_drain.data0[27]``
   Hold  +6.9     ``u_migrate.eg_data_reg[120]``            ``u_migrate.eg_data_reg[83]``
   ===== ======== ========================================= =========================================

The setup path runs from the port through its buffer and four gates to the
select of 128 multiplexers::

   0.5500    0.7899 ^ input external delay
   0.0060    0.7958 ^ eg_ready (in)
   0.0221    0.8180 ^ input60/Y (BUFx6f_ASAP7_75t_SL)
   0.0137    0.8316 v rebuffer6225/Y (INVx3_ASAP7_75t_SL)
   0.0185    0.8501 ^ remap6030/Y (AOI21x1_ASAP7_75t_SL)
   0.0264    0.8766 ^ rebuffer5412/Y (BUFx6f_ASAP7_75t_SL)

The routed picture of run 67 is ``doc/images/gadulka_cse_routed.png``.

4. Measurement and views
========================

``make measure`` on run 67, at 0.8 ns, with the set-up that built it
(calibration from layout C1 of run record 17)::

   layer_rc: PASS every judged layer within 5% of extraction
   PASS global route: 98.4% of the worst 1000 endpoints within 15 ps of sign-off, target at least 90%
   PASS margin place: 79 of 25916 endpoints (0.30%) lose more than 145 ps to sign-off, target under 2%
   PASS margin cts: 366 of 25916 endpoints (1.41%) lose more than 55 ps to sign-off, target under 2%
   PASS margin grt: 213 of 25916 endpoints (0.82%) lose more than 25 ps to sign-off, target under 2%
   PASS hold margin cts (shift): 2 of 3800 endpoints (0.05%) below 20 ps lose more than 7 ps to sign-off
   PASS hold margin grt (shift): 0 of 3789 endpoints (0.00%) below 20 ps lose more than 7 ps to sign-off
   slvt_cap: 3163 of 55368 cells are SLVT (5.7%, limit 25%)
   PASS utilization: 52.07 % of the L (39076.7 um2) at the start of placement, target 52 +- 0.5

The global-route correlation of every full layout of the grade: layouts C1
and C2 of run record 17 read 91.4% and 95.4% on sign-off's parasitics, and
run 67 98.4%. Runs 58 to 62 were not measured.

The kit's calibration stays that of layout C1. A calibration from run 67
would move M7's capacitance by 3.7% and the global-route estimate scale by
3.1%, beyond the kit's 2.5% band for keeping a value, and so change the
layout that it measured. It is left for the next layout work.

The hand-off views were built from run 67 and committed. ``make
handoff-check`` passed the LEF, netlist, SPEF and never-optimistic Liberty
checks and missed the accuracy target::

   check_liberty: MISS SS: 422 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 1.73 ps
   check_liberty: MISS TT: 43 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 6.41 ps
   check_liberty: MISS FF: 1 port slacks pessimistic by more than 1.0 ps and 1.0%, worst 6.36 ps

Not run on this layout: the Liberty views against flat timing under the
1.25 GHz grade's constraints, and a whole ECO with a spare cell.
