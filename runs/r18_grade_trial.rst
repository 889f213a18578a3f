..
   --------------------------------------------------------------------------
   r18_grade_trial.rst : placed trial of the 1.25 GHz grade, runs 52 to 57
   --------------------------------------------------------------------------

=================================================
Runs 52 to 57: Placed Trial of the 1.25 GHz Grade
=================================================

The 1.25 GHz grade runs ``clk`` at 0.8 ns with the same 5% derates, 30 ps and
10 ps of uncertainty and the same port budgets in nanoseconds as the 1.0 GHz
grade. The release 1.2 RTL (fd00c6d) was synthesized and placed at 0.8 ns with
scan flops and clock gates, then repaired on the placement with RVT and LVT
cells only, aiming at the kit's placement margin of 145 ps
(``make flow-place-repair``, ``flow/place_repair.tcl``). The aim was a placed
slack within 40 ps of that margin, at least 105 ps, so that the later stages
need no more than at 1.0 GHz and SLVT cells stay for the last repairs.

Each run below synthesized the RTL at 0.8 ns (``CLK_PERIOD_PS`` 800), placed it
on the outline that the floorplan hook derives at 52%, and repaired it. The
endpoints were sorted into path classes by ``scripts/path_classes.py`` on the
repair's report of every constrained endpoint at SS. Runs were made at 4 or 8
threads on 2026-12-21, in build folders of their own.

1. Runs
=======

The runs are listed below, each against the one before it.

.. table:: Placed trial at 0.8 ns (SS, after the RVT and LVT repair)

   === ============================================== ======== ======== ======= ======= ==========
   Run Change                                         Synth    Flops    WNS     Below   Below
                                                      area um2          ps      0 ps    105 ps
   === ============================================== ======== ======== ======= ======= ==========
   52  Release 1.2 RTL at 0.8 ns                      19,001.4 11,680   -56.0   29      920
   53  Run 52, no full-adder cells in synthesis       19,196.6 11,680   -20.1   6       643
   54  RTL fixes of section 2, items 1 to 6           19,025.5 11,769   +13.4   0       815
   55  Run 54, no full-adder cells in synthesis       19,216.2 11,769   +31.2   0       647
   56  Run 54 with items 7 to 9, stopped in placement -        -        -       -       -
   57  Run 56 mended                                  19,088.8 12,039   +27.2   0       288
   === ============================================== ======== ======== ======= ======= ==========

Synthesis area includes the nine macros (12,791.9 um2). Run 56 stopped in the
detailed placement hook on ``ODB-0368``: the port buffer that it resized was
already kept from repairs, and the hook now lifts that mark around the swap.
Run 57's RTL is commit 6ad5c93.

2. Failing paths and their fixes
================================

Run 52's endpoints below 105 ps fell into the classes below. The table gives
the worst placed slack and the count of endpoints below 0 and below 105 ps, in
run 52 and in run 57.

.. table:: Path classes, runs 52 and 57 (ps)

   ============================================ ========= ===== ===== ========= =====
   Class                                        Run 52    < 0   < 105 Run 57    < 105
   ============================================ ========= ===== ===== ========= =====
   Migration and egress (``eg_ready``)          -56.0     4     28    +27.2     20
   Sequencer (``fp_ready`` to ``in_ready``)     -32.1     3     7     +53.1     4
   Quantizer multiply-accumulate                -31.4     19    428   +61.0     176
   Prefix sum                                   -25.8     2     13    +47.4     3
   Drain output buffer (``fp_ready``)           -0.7      1     26    +58.9     5
   Output ports (``eg_``, ``fp_``)              +14.3     0     389   +37.6     70
   Scatter conflict decision                    +36.6     0     12    +55.1     10
   SRAM pins                                    +86.4     0     3     +157.3    0
   Crossings and fabric registers               +90.8     0     14    +137.2    0
   Counter-file loop                            +171.6    0     0     +156.3    0
   Crossbar at the inner corner                 +280.6    0     0     +261.9    0
   ============================================ ========= ===== ===== ========= =====

The fixes below were made in that order, each from the path that run 52 or
run 54 reported.

1. ``eg_ready`` to ``u_migrate.buffer_count`` (-56.0 ps). The egress input has
   220 ps inside the block (0.8 - 0.55 - 0.03 ns), and ``eg_ready`` went
   through the take decision and an adder. The count, read pointer, output
   valid and clock-gate enable are now formed from registers for both values
   of ``eg_ready``, which selects last.
2. ``fp_ready`` to ``u_seq.in_ready``, ``busy``, ``drain`` and ``clear``
   (-32.1 ps). The last transfer came straight from the port into the
   phases. The step now ends on its registered copy, one cycle later, which
   no sort or drain figure counts.
3. ``fp_ready`` to ``u_drain.valid2`` (-0.7 ps). The output buffer's valid bits
   and gate enables are formed for both outcomes of the handshake.
4. ``u_drain.lookup`` to ``u_prefix.total`` (-25.8 ps). The prefix sum added the
   counter file's read port, which the drain's lookup shares, in the same
   cycle. The pair is now registered before it is summed, which adds one
   cycle to PREFIX (bench workload 1,231 cycles, random order 1,244).
5. ``in_keep`` to ``u_migrate.flight`` (-10.5 ps in run 52). The accepted keeps
   select among three counts formed from registers.
6. ``u_quant*.offset1`` to ``product2`` (-31.4 ps). Each offset bit fed 26
   partial-product gates through an inverter tree (233 ps before the first
   adder). A second copy of the offset register drives the upper digit rows.
7. ``u_migrate.face_state.stored`` to ``read_upper`` (+15.4 ps in run 54). Each
   face keeps a registered non-empty flag and looks up its head word's upper
   flag in parallel with the round robin.
8. Output ports (+18.1 ps in run 54). A register that alone drives an ``eg_`` or
   ``fp_`` output is placed beside the port buffer, which is sized BUFx4f,
   by the detailed placement hook (``flow/port_buffers.tcl``), since the
   placer left them tens of um inside.
9. Quantizer stage 2 (+13.4 ps in run 54). Five levels of full adders
   (105 ps a level) followed 200 ps of partial-product logic. Stage 2 now ends
   one level earlier, at three rows, and stage 3 adds the three rows, whose
   adder synthesis now builds for the time it has. This added 264 flops.

Full-adder-free synthesis was tried twice (runs 53 and 55). It gained 73 ps on
the quantizer in run 53 but only 24 ps over run 54's RTL, for 191 um2 more
area, and was not kept.

3. What stays below the aim
===========================

Run 57 has no negative placed slack, but 288 endpoints below 105 ps.

* Output ports, 70 endpoints from +37.6 ps. The path is the scan flop's
  clock-to-output (60 to 95 ps for SDFH), an inverter and the port buffer into
  10 fF, in 220 ps. RTL cannot shorten it further.
* Port inputs (``eg_ready``, ``fp_ready``, ``in_valid``), 28 endpoints from
  +27.2 ps. Four to six gates and the port buffer stand between the pin and
  each register, in 220 to 370 ps.
* Quantizer stage 2, 176 endpoints from +61.0 ps. The digit registers drive a
  whole row each (21 gates), and four full-adder levels remain. The next step
  would register a fourth row (another 132 flops a lane, about 96 um2), which
  the area budget does not leave room for beside the spare cells.
* Prefix sum (+47.4 ps), scatter bank decision (+55.1 ps) and drain
  (+58.9 ps): synthesis builds the 11-bit three-input sum as a ripple of
  full adders, and the scatter decision follows the counter file's 112-entry
  read multiplexer.

The locked testbench (ten runs), coverage (100% lines, 99.74% branches) and
mutants (100% and 100%) passed on run 57's RTL through the sign-off command
(``--only lock,design,bench,mutants,coverage`` of the 1.25 GHz configuration),
as did the four-state reset check (``make reset-x``). Equivalence and the scan
shift are judged on the full layout (run record 19).
