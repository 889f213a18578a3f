..
   --------------------------------------------------------------------------
   runs.rst : table of runs of gadulka_cse
   --------------------------------------------------------------------------

=====================
Gadulka-CSE Run Table
=====================

Every run that decided something is listed below, newest last. Setup slacks
are at the SS corner in ps, with the functional constraints, and hold at the
FF corner in ps; overflow is that of global route and DRC the router's own
violation count. From run 25 on, DRC counts the real markers that the ECO
stage finds, without the 526 zero-width markers of the notch ports, which
the earlier rows include. Area is standard-cell
area without the macros (12,792 um2). From run 52 on the layout is built at
the 1.25 GHz grade's 0.8 ns, and the slacks of those rows are at 0.8 ns;
rows 52 to 57 give the placed slack after the RVT and LVT repair and the
placed cell area before it. A dash marks a figure that the stage does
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
   6   Tree, SRAM joins, first route  route    +41.5     0          +9.4    0        549   8,325     r03_clock_tree.rst
   7   M7 straps, pins off straps     route    +64.4     0          +8.9    0        528   8,263     r04_power_grid.rst
   8   M7 5.4 um, M8 2.0 um           route    +57.6     0          +8.3    1        528   8,337     r04_power_grid.rst
   9   M9 straps between pads         route    +56.1     0          +9.1    0        528   8,343     r04_power_grid.rst
   10  Two 2.0 um M9 straps a pad     route    +56.3     0          +8.9    0        529   8,340     r04_power_grid.rst
   11  One 12 um M9 strap a pad       route    +56.5     0          +9.4    0        528   8,340     r04_power_grid.rst
   12  Measured targets, route 18:17  route    +62.4     0          -       -        -     -         r06_correlation.rst
   13  Global route, extracted RC     grt      +49.8     0          -       -        -     -         r06_correlation.rst
   14  M5 straps 0.216 um, not kept   route    +53.2     0          +3.1    0        528   8,388     r04_power_grid.rst
   15  Grid of run 11, final          final    +56.5     0          +9.4    0        528   8,340     r05_routing.rst
   16  Targets, SDC before SPEF       final    +60.0     0          -       -        -     -         r06_correlation.rst
   17  Targets, final layout          final    +65.0     0          -       -        -     -         r06_correlation.rst
   18  Global route, extracted RC     grt      +60.8     0          -       -        -     -         r06_correlation.rst
   19  Calibrated kit, slew repair    final    +42.2     0          +9.2    0        528   8,284     r05_routing.rst
   20  Slew margin at global route    final    +64.8     0          +9.6    0        528   8,290     r05_routing.rst
   21  Scan enable slew repaired      final    +64.9     0          +9.9    0        528   8,290     r05_routing.rst
   22  M9 five straps, banks apart    signoff  +78.5     0          -16.1   0        4     8,290     r07_signoff.rst
   23  Shift hold repaired at grt     signoff  +78.1     0          +8.0    0        1     8,293     r07_signoff.rst
   24  Layout of 19:27, signed off    signoff  +59.3     0          +7.0    0        2+8   8,290     r07_signoff.rst
   25  Strap bands, hold at the tree  final    +44.3     0          +10.2   0        0     8,237     r09_closure.rst
   26  Setup target 60 ps             final    +107.4    0          +10.0   0        0     8,251     r09_closure.rst
   27  Port buffers at pins (BUF)     final    +90.5     0          +9.9    0        0     8,272     r09_closure.rst
   28  Port buffers and delay cells   final    +83.3     0          +10.5   0        0     8,282     r09_closure.rst
   29  Sign-off of run 28, recorded   signoff  +87.5     0          +9.5    0        0     8,282     r09_closure.rst
   30  Release clone, make signoff    signoff  +87.5     0          +9.5    0        0     8,282     r10_release.rst
   31  Release clone, --release       signoff  +87.5     0          +9.5    0        0     8,282     r10_release.rst
   32  Estimates scaled at grt        final    +84.2     0          +10.3   0        0     8,285     r11_estimate.rst
   33  Sign-off of run 32, recorded   signoff  +86.3     0          +9.5    0        0     8,285     r11_estimate.rst
   34  Release clone, make signoff    signoff  +86.3     0          +9.5    0        0     8,285     r12_release.rst
   35  Release clone, --release       signoff  +86.3     0          +9.5    0        0     8,285     r12_release.rst
   36  Release 1.1 netlist, target 0  final    +45.0     0          +10.6   0        0     8,283     r14_recovery.rst
   37  Clock gates, outline again     final    +54.8     0          +8.9    0        0     8,016     r14_recovery.rst
   38  Run 37, small tree buffers     final    +50.7     0          +3.8    0        0     7,975     r14_recovery.rst
   39  Run 37, chains by clock gate   final    +51.7     0          +7.3    0        0     7,805     r14_recovery.rst
   40  Run 39, small tree buffers     final    +38.7     0          +6.2    0        0     7,749     r14_recovery.rst
   41  Kit from run 39                final    +58.1     0          +5.7    0        0     7,809     r14_recovery.rst
   42  Run 41, hold margins 10 ps     final    +58.2     0          +10.6   0        0     7,808     r14_recovery.rst
   43  Sign-off of run 41, failed     signoff  +62.0     0          +5.7    0        0     7,811     r14_recovery.rst
   44  Kit from run 41, margins rule  final    +50.2     0          +8.4    0        0     7,791     r14_recovery.rst
   45  Sign-off of run 44, failed     signoff  +55.6     0          +6.8    0        0     7,793     r14_recovery.rst
   46  Port buffers kept, not judged  final    +48.1     0          +8.1    0        0     7,786     r14_recovery.rst
   47  Inputs buffered, stopped       place    -         -          -       -        -     -         r14_recovery.rst
   48  Port inverters kept too        final    +53.1     0          +7.7    0        0     7,826     r14_recovery.rst
   49  Sign-off of run 48, recorded   signoff  +56.6     0          +7.0    0        0     7,828     r14_recovery.rst
   50  Release clone, make signoff    signoff  +56.6     0          +7.0    0        0     7,828     r15_release.rst
   51  Release clone, --release       signoff  +56.6     0          +7.0    0        0     7,828     r15_release.rst
   52  Trial, RTL of 1.2 at 0.8 ns    place    -56.0     -0.41      -       -        -     7,657     r18_grade_trial.rst
   53  Run 52, no full-adder cells    place    -20.1     -0.05      -       -        -     7,834     r18_grade_trial.rst
   54  RTL fixes 1 to 6 at 0.8 ns     place    +13.4     0          -       -        -     7,655     r18_grade_trial.rst
   55  Run 54, no full-adder cells    place    +31.2     0          -       -        -     7,849     r18_grade_trial.rst
   56  Fixes 7 to 9, stopped          place    -         -          -       -        -     -         r18_grade_trial.rst
   57  Run 56 mended, RTL 6ad5c93     place    +27.2     0          -       -        -     7,777     r18_grade_trial.rst
   58  RTL 6ad5c93, stopped at ECO    route    -8.6      -0.01      +8.5    -        0     -         r19_grade_layout.rst
   59  Port gates in 32-bit slices    route    -18.3     -0.06      +7.6    -        0     -         r19_grade_layout.rst
   60  Run 59, no ICGx*DC gates       route    -14.5     -0.10      +7.4    -        0     -         r19_grade_layout.rst
   61  Port gates open from registers final    +0.1      0          +6.0    1        0     8,160     r19_grade_layout.rst
   62  Drain skid slots, RTL of 2.0   final    +18.9     0          +6.8                   8,030     r19_grade_layout.rst (overflow and DRC not recorded)
   63  800 ps, spares, stopped        eco      -60.3     -0.29      +8.8    0        0     8,014     r20_spare_cells.rst
   64  800 ps, no spares, stopped     eco      -32.9     -0.09      +6.8    0        0     7,906     r20_spare_cells.rst
   65  1000 ps, spares, tie names     final    +80.6     0          +7.5    0        0     7,960     r20_spare_cells.rst
   66  Run 65, ties named by pin      final    +80.6     0          +7.5    0        0     7,960     r20_spare_cells.rst
   67  Release 2.0 layout, 08ba38d    final    +9.9      0          +6.2    -        0     8,164     r19_grade_layout.rst
   68  Sign-off of run 67, 1.25 GHz   signoff  +17.9     0          +6.1    -        0     8,164     r19_grade_layout.rst
   69  Sign-off of run 67, 1.0 GHz    signoff  +217.9    0          +6.1    -        0     8,164     r19_grade_layout.rst
   70  Release clone, make signoff    signoff  +17.9     0          +6.1    -        0     8,164     r21_release.rst
   71  Release clone, --release, 1.25 signoff  +17.9     0          +6.1    -        0     8,164     r21_release.rst
   72  Release clone, --release, 1.0  signoff  +217.9    0          +6.1    -        0     8,164     r21_release.rst
   73  ECO 1 layout, sign-off 1.25    signoff  +18.7     0          +6.1    -        0     8,164     r22_eco1.rst
   74  ECO 1 layout, sign-off 1.0     signoff  +218.7    0          +6.1    -        0     8,164     r22_eco1.rst
   75  Release 2.1 clone, signoff     signoff  +18.7     0          +6.1    -        0     8,164     r23_release21.rst
   76  Release 2.1, --release, 1.25   signoff  +18.7     0          +6.1    -        0     8,164     r23_release21.rst
   77  Release 2.1, --release, 1.0    signoff  +218.7    0          +6.1    -        0     8,164     r23_release21.rst
   78  R trial, plan as written       place    -6.9      -0.03      -       -        -     7,906     r24_derivative.rst
   79  R trial, handshakes centred    place    +13.9     0          -       -        -     7,899     r24_derivative.rst
   80  R layout of run 79, stopped    eco      +11.7     0          +6.9    0        3     -         r24_derivative.rst
   81  R run 80, recovery copy        final    +11.4     0          +6.9    0        3     8,236     r24_derivative.rst
   82  R staging west column turned   final    +20.2     0          +5.0    0        0     8,188     r24_derivative.rst
   83  R trial, staging by lane swap  place    +24.0     0          -       -        -     7,896     r24_derivative.rst
   84  R layout of run 83             final    +16.5     0          +7.1    0        0     8,200     r24_derivative.rst
   85  R layout, committed files      final    +16.5     0          +7.1    0        0     8,200     r24_derivative.rst
   86  R sign-off, 1.25 GHz           signoff  +29.5     0          +6.4    -        0     8,200     r24_derivative.rst
   87  R sign-off, 1.0 GHz            signoff  +229.5    0          +6.4    -        0     8,200     r24_derivative.rst
   88  Release 3.0 clone, L 1.25      signoff  +18.7     0          +6.1    -        0     8,164     r25_release30.rst
   89  Release 3.0 clone, L 1.0       signoff  +218.7    0          +6.1    -        0     8,164     r25_release30.rst
   90  Release 3.0 clone, R 1.25      signoff  +29.5     0          +6.4    -        0     8,200     r25_release30.rst
   91  Release 3.0 clone, R 1.0       signoff  +229.5    0          +6.4    -        0     8,200     r25_release30.rst
   92  SRAM duty, ungated RTL         sim      -         -          -       -        -     -         r26_sram_duty.rst
   93  L trial, derived outline       place    -55.3     -          -       -        -     -         r27_clock_gating.rst
   94  R trial, staging read regions  place    +1.9      -          -       -        -     -         r27_clock_gating.rst
   95  R trial, no regions            place    -2.5      -          -       -        -     -         r27_clock_gating.rst
   96  L layout, derived, BUFx2 port  eco      -9.1      -1.2       +6.7    -        0     -         r27_clock_gating.rst
   97  R layout, BUFx2 port           eco      +5.0      0          +6.1    -        0     -         r27_clock_gating.rst
   98  L layout, derived outline      final    +10.2     0          +6.0    -        0     8,162     r27_clock_gating.rst
   99  R layout, short at the ECO     route    -         -          -       -        1     -         r27_clock_gating.rst
   100 R layout, markers first        final    +0.5      0          +2.1    -        0     8,220     r27_clock_gating.rst
   101 L layout, released outline     final    +5.5      0          +6.9    -        0     8,148     r27_clock_gating.rst
   102 L layout, one tap a net        final    +6.3      0          +6.3    -        0     8,149     r27_clock_gating.rst
   103 R layout, one tap a net        final    -4.3      -0.004     +6.1    -        0     8,211     r27_clock_gating.rst
   104 L sign-off, 1.25 GHz           signoff  +14.8     0          +6.0    -        0     8,162     r27_clock_gating.rst
   105 L sign-off, 1.0 GHz            signoff  +214.8    0          +6.0    -        0     8,162     r27_clock_gating.rst
   106 R sign-off, 1.25 GHz           signoff  +4.9      0          +6.7    -        0     8,224     r27_clock_gating.rst
   107 R sign-off, 1.0 GHz            signoff  +204.9    0          +6.7    -        0     8,224     r27_clock_gating.rst
   108 Release 2.0 L rebuilt, a6a61f2 final    -         -          -       -        0     -         r27_clock_gating.rst
   109 Release 3.0 R rebuilt, a6a61f2 final    -         -          -       -        0     -         r27_clock_gating.rst
   110 Size check, four configs       synth    -         -          -       -        -     -         runs.rst
   111 Release 4.0 L, 1.25 GHz        signoff  +14.8     0          +6.0    -        0     8,162     r28_release40.rst
   112 Release 4.0 L, 1.0 GHz         signoff  +214.8    0          +6.0    -        0     8,162     r28_release40.rst
   113 Release 4.0 R, 1.25 GHz        signoff  +4.9      0          +6.7    -        0     8,224     r28_release40.rst
   114 Release 4.0 R, 1.0 GHz         signoff  +204.9    0          +6.7    -        0     8,224     r28_release40.rst
   115 L trial, mended RTL            place    -27.4     -          -       -        -     -         r29_port_mends.rst
   116 R trial, derived width         place    +2.6      -          -       -        -     -         r29_port_mends.rst
   117 L layout, one ECO round        eco      -1.6      -0.002     +7.0    -        0     -         r29_port_mends.rst
   118 L layout, two ECO rounds       final    +4.4      0          +6.4    -        0     8,279     r29_port_mends.rst
   119 R layout, derived width        final    +23.7     0          +6.1    -        0     -         r29_port_mends.rst
   120 R layout, released width       final    +7.7      0          +5.0    -        0     8,302     r29_port_mends.rst
   121 L sign-off, 1.25 GHz           signoff  +6.4      0          +6.3    -        0     8,279     r29_port_mends.rst
   122 L sign-off, 1.0 GHz            signoff  +146.9    0          +6.3    -        0     8,279     r29_port_mends.rst
   123 R sign-off, 1.25 GHz           signoff  +9.6      0          +4.8    -        0     8,302     r29_port_mends.rst
   124 R sign-off, 1.0 GHz            signoff  +145.9    0          +4.8    -        0     8,302     r29_port_mends.rst
   125 RTL at 96 to 160 cells         sim      -         -          -       -        -     -         r29_port_mends.rst
   126 Clean clone, L 1.25 GHz        signoff  +6.4      0          +6.3    -        0     8,279     r29_port_mends.rst
   127 Clean clone, L 1.0 GHz         signoff  +146.9    0          +6.3    -        0     8,279     r29_port_mends.rst
   128 Clean clone, R 1.25 GHz        signoff  +9.6      0          +4.8    -        0     8,302     r29_port_mends.rst
   129 Clean clone, R 1.0 GHz         signoff  +145.9    0          +4.8    -        0     8,302     r29_port_mends.rst
   === ============================== ======== ========= ========== ======= ======== ===== ========= ===================

Runs 78 to 87 are those of Gadulka-CSE-R (R), the rectangular derivative,
laid out from ECO 1's patched synthesis at 0.8 ns. Runs 88 to 91 are the
four sign-off runs, with the release bars, of release 3.0's ``make
signoff`` in a clean clone. Run 82's placed trial read
-32.0 ps; its row gives the layout built on it.

Runs 63 to 66 were made beside runs 52 to 62, on the netlist of commit
5f5f471, where the spare cells were brought in. The area of runs 63 and 64,
which stopped at the power recovery, is that of global route. The layouts
of the clock-tree record (A to D, "Clock Tree Skew at the 1.25 GHz Grade")
and of the correlation record (C1 and C2) were made on branches of their
own and are named in those records only.

Run 92 is a simulation of the workload bench run on the RTL before the
SRAM clock gates, at both grades' periods, and has no layout figures.
Runs 93 to 107 are release 4.0's placed trials, layouts and sign-off runs
of both products with the SRAM clock gates, at 0.8 ns. Runs 108 and 109
rebuilt release 2.0's L and release 3.0's derivative from commit a6a61f2
for the comparison of the clock joins; their final DEFs came out with the
released hashes.

Run 110 is the sign-off ``size`` check (with ``lock``) of the four
configurations on the release 4.0 synthesis, with the planned size of
48,000 cells, the specification's estimate: 46,982 cells with buffers and
ties aside, at most 72,000, and PASS in each
(``signoff run signoff/NAME.toml --only lock,size``).

Runs 111 to 114 are the sign-off runs, with the release bars, of release
4.0's ``make signoff`` in a clean clone of commit ec4277e. Runs 115 to 124
are the trials, layouts and sign-off runs of both products with the port
mends of design review rows PD-1 to PD-3, run 125 their RTL at the other
cell counts, and runs 126 to 129 the sign-off runs, with the release bars,
of ``make signoff`` in a clean clone of commit 6cbee7d. Run 120's trial row in its
record is the placed trial on that layout's placement.

The record "Runs 32 and 33: Power and Cell-Area Breakdown" breaks down the
power and cell area of run 32's layout as signed off in run 33, and adds no
run.
