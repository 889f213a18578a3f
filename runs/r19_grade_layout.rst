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
