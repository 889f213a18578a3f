..
   --------------------------------------------------------------------------
   r26_sram_duty.rst : SRAM access duty and clock-gating estimate
   --------------------------------------------------------------------------

==================================================
Run 92: SRAM Access Duty and Clock-Gating Estimate
==================================================

The kit's SRAM models charge their clock-pin energy on every clock edge,
whether or not the macro is enabled, so the nine macros draw most of the
memory libraries' share of the block power in every cycle. Run 92 measures
each macro's access duty on the workload bench run of the RTL before the
gating change (commit ffc4dfc's ``rtl/``) and the saving that each kind of
clock enable allows, as the Gadulka-CSE Architecture Plan asks in section
11 and the design review in CG-5. It ran as ``make sram-duty`` with
``SRAM_DUTY_RTL`` set to a copy of that folder, at 2 threads, with its
output in ``build/sram_duty``.

1. Method
=========

The probe ``scripts/power/sram_duty_probe.sv`` is bound into the testbench
and prints, at every rising edge of ``clk``, the sequencer's phase and each
macro's ``ce``, ``we`` and register-based enable, sampled before the edge's
own updates. The testbench, model and RTL are not changed. The run is the
workload run of ``design.json`` (``+test=workload +seed=1``) with
``+period_ns=1.0`` or ``+period_ns=0.8`` appended, as the sign-off appends
it. Neither sign-off configuration sets a power window, so the power check
takes the whole run, and the breakdown counts every edge from time 0 to the
end of the run. The simulator is four-state, and the four cycles before the
reset acts are unknown and counted as enabled.

The enable kinds compared are listed below.

.. table:: Enable kinds

   ======== ======================================================================
   Enable   Macro clock runs in a cycle when
   ======== ======================================================================
   none     always (release 2.1 and 3.0)
   phase    the sequencer is in a phase of the macro: intake or scatter for a
            staging bank, scatter or drain for a sorted bank, any phase for the
            face FIFO, whose egress beats follow no phase
   cycle    ``ce`` is high
   register ``intake_mode & slot_valid & upper flag`` or ``started &
            issue_index != pair_total`` for a staging bank; ``write_enable`` or
            ``counts_final & ~issue_done`` for a sorted bank; ``queue_count``
            non-zero or any face holding words for the face FIFO
   ======== ======================================================================

The register enable is the one that the plan chooses, and each term is a
register of the unit that drives the macro. For a staging bank its write
term equals the write part of ``ce``, so the staging writes are gated per
cycle. The clock-pin energy comes from the kit's macro Liberty, which has a
single typical corner (0.7 V, 25 C). Both cells give 1.345 pJ for a rising
and 1.345 pJ for a falling edge at every slew, or 2.69 pJ a cycle, the
figure that the released power split rests on. The saving of an enable is
that energy times the cycles in which the clock is stopped, over the
window.

2. Access duty
==============

The run at 1.0 ns lasted 10,917.5 ns (10,917 cycles): idle 500, intake
3,102, prefix 348, scatter 3,861 and drain 3,102 cycles. At 0.8 ns it lasted
8,817.2 ns (11,021 cycles), with 604 idle cycles and the other phases
unchanged. Each macro's accesses at 1.0 ns are given below, with duties as a
share of all cycles.

.. table:: Access duty of each macro, run 92 at 1.0 ns

   ================== ===== ====== ====== ========================== ====== ======= ======== ======
   Macro              Reads Writes Access Accesses by phase          Phase  Missed  Register Missed
                                   duty                              duty   (phase) duty     (reg.)
   ================== ===== ====== ====== ========================== ====== ======= ======== ======
   u_stage.bank0      1,530 1,530  28.03% intake 1,530, prefix 24,   63.82% 24      49.14%   0
                                          scatter 1,506
   u_stage.bank1      1,530 1,530  28.03% intake 1,530, prefix 24,   63.82% 24      49.14%   0
                                          scatter 1,506
   u_stage.bank2      1,530 1,530  28.03% intake 1,530, prefix 18,   63.82% 18      49.14%   0
                                          scatter 1,512
   u_stage.bank3      1,530 1,530  28.03% intake 1,530, prefix 18,   63.82% 18      49.14%   0
                                          scatter 1,512
   u_sorted.bank0     1,530 1,530  28.03% scatter 1,536, drain 1,524 63.82% 0       42.38%   0
   u_sorted.bank1     1,530 1,530  28.03% scatter 1,536, drain 1,524 63.82% 0       42.41%   0
   u_sorted.bank2     1,530 1,530  28.03% scatter 1,530, drain 1,530 63.82% 0       42.44%   0
   u_sorted.bank3     1,530 1,530  28.03% scatter 1,530, drain 1,530 63.82% 0       42.34%   0
   u_migrate.fifo_ram 14    14     0.26%  intake 20, prefix 8        100%   0       0.29%    0
   ================== ===== ====== ====== ========================== ====== ======= ======== ======

The counts at 0.8 ns are the same, and the duties are lower by the ratio of
the cycles (for example 27.77% access duty and 48.68% register duty for a
staging bank). The staging banks are read 24 times (banks 0 and 1) and 18
times (banks 2 and 3) in the prefix phase. These are the seven pair reads of
records 0 to 13 that the scatter issues in each of the six steps before the
scatter phase sets (design review, CG-1), and a phase enable would lose
every one of them. The register enable missed no access in either run. The
read term of a staging bank is open for 3,835 cycles and that of a sorted
bank for about 3,100, against 1,530 reads, because each term covers all
four banks of its store.

The report gives these lines for the staging bank 0 and the FIFO at 1.0 ns::

  u_stage.bank0         1530   1530  28.03%   6967  63.82%     24  49.14%      0   intake 1530 prefix 24 scatter 1506
  u_migrate.fifo_ram      14     14   0.26%  10917 100.00%      0   0.29%      0   intake 20 prefix 8

3. Savings
==========

Without gating the nine macro clocks draw 24.21 mW at 1.0 GHz and 30.26 mW
at 1.25 GHz. The memory libraries give 25.64 and 31.76 mW in the released
split, and the rest is the macros' leakage (9 x 128.9 uW) and the energy of
their data pins, which gating does not change. The saving of each enable is
given below.

.. table:: Macro clock power and saving of each enable (mW), run 92

   ========================= ======= ====== ====== ======== ======= ====== ====== ========
   Macros                    1.0 GHz                        1.25 GHz
   ------------------------- ------------------------------ ------------------------------
   \                         None    Phase  Cycle  Register None    Phase  Cycle  Register
   ========================= ======= ====== ====== ======== ======= ====== ====== ========
   Each staging bank         2.690   0.973  1.935  1.368    3.362   1.237  2.428  1.726
   Each sorted bank          2.690   0.973  1.935  1.548 to 3.362   1.237  2.428  1.949 to
                                                   1.551                          1.952
   Face FIFO                 2.690   0.000  2.682  2.682    3.362   0.000  3.353  3.353
   All nine                  24.209  7.786  18.162 14.352   30.261  9.895  22.774 18.056
   ========================= ======= ====== ====== ======== ======= ====== ====== ========

The savings against the power targets of both products are given below,
taking the whole saving off the released block power. The needed saving is
the released figure less the target.

.. table:: Saving against the targets (mW), run 92

   ============= ======== ======== ====== ====== ============== =================
   Product       Grade    Released Target Needed Phase (margin) Register (margin)
   ============= ======== ======== ====== ====== ============== =================
   the L         1.0 GHz  72.07    64.86  7.21   7.79 (+0.58)   14.35 (+7.14)
   the L         1.25 GHz 89.60    80.64  8.96   9.89 (+0.93)   18.06 (+9.10)
   Gadulka-CSE-R 1.0 GHz  72.77    65.49  7.28   7.79 (+0.51)   14.35 (+7.07)
   Gadulka-CSE-R 1.25 GHz 90.47    81.42  9.05   9.89 (+0.84)   18.06 (+9.01)
   ============= ======== ======== ====== ====== ============== =================

4. Enables the design needs
===========================

Phase enables on the eight banks would save 7.79 mW at 1.0 GHz, close to
the design review's estimate of about 7.7 mW (CG-5). That leaves a margin of 0.51 mW
on Gadulka-CSE-R, and the staging banks would lose 42 pair reads on this
workload, so that enable is not usable. The register enables of the plan save
14.35 mW at 1.0 GHz and 18.06 mW at 1.25 GHz. The worst margin is then 7.07
mW, on Gadulka-CSE-R at 1.0 GHz, so the saving is about twice the one
needed, and no access is missed. This is more than the review's estimate of about 10
mW, which kept phase enables on the staging reads and the sorted banks.

The figures support the plan's choices. Gating the staging writes per cycle
takes a staging bank from 63.8% to 49.1% duty, 1.37 mW saved for each bank
against 0.97 mW with a phase enable. The face FIFO is accessed in 0.26% of
the cycles, and only a per-cycle enable recovers its 2.68 mW. The sorted
banks' register terms save 1.55 mW for each bank against 0.97 mW with a
phase enable, and they keep the drain's late issue logic off the gates
(CG-4). An enable of ``ce`` itself would save 3.81 mW more at 1.0 GHz, but
no target needs that, and the plan rules it out.

5. Shift mode
=============

With every gate's test enable on ``scan_en`` the nine macro clocks run in
scan shift. At the shift clock's 10 ns period (``gadulka_cse.shift.sdc``)
they draw 9 x 2.69 pJ / 10 ns = 2.42 mW, the figure that the integration
notes are to state.

6. Checks of the breakdown
==========================

``make sram-duty-case`` runs ``tests/cases/sram_duty_bad_input.sh`` on
damaged copies of the 1.0 ns log and of the 256x128 Liberty. The intact
log passed, and each of the 11 damaged inputs failed with its own message:
a missing log, an empty log, a missing macro, a cut line, a skipped cycle,
a run that printed ``BENCH FAIL``, one without ``BENCH PASS``, a wrapper
``ERROR`` line, a missing end line, a wrong period and a clock-pin energy
raised by 10%. For example::

   case missing_macro: sram_duty: FAIL build/sram_duty/cases/missing_macro.log:5: macro u_sorted.bank2 not in the probe
   case unparsed_line: sram_duty: FAIL build/sram_duty/cases/unparsed_line.log:109: unparsed line: sram_duty 100 100.500 10000 000000000 111100000
   sram_duty_bad_input: PASS, every bad input failed

7. Not run or not checked
=========================

- No gated netlist has been signed off, so the sign-off ``power`` of the
  four configurations against the targets is still open. The savings here
  are the macros' clock-pin energy alone. The nine clock gates' own power
  and the saved power of the gated pin buffers and wires were not
  estimated.
- The probe ran on the RTL in the four-state simulator, not on the final
  netlist that the sign-off's power check simulates. Its run lasted 10,917
  cycles at 1.0 ns, against the 10,909 cycles of the integration notes,
  which were measured before ECO 1 changed the testbench. No sign-off report
  of release 2.1 was at hand to compare the length.
- Only the workload run was probed. The other bench runs do not enter the
  power figure.
