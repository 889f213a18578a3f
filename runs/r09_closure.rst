..
   --------------------------------------------------------------------------
   r09_closure.rst : router markers, tree margin and the closing run
   --------------------------------------------------------------------------

=============================================
Runs 25 to 29: Router Markers, Margins, Views
=============================================

Runs 25 to 28 are layouts of the frozen RTL (0b0cd79), each a full flow run
from the floorplan. Run 29 is the full sign-off of run 28's layout, with
``--record``, and ``make measure`` on the same saved layout. Setup slacks in
the table of runs are the flow's own extraction at SS; the sign-off figures
are in section 6.

1. Router markers
=================

Every router marker of runs 22 and 23 (four and one) was a pair of V6 cuts
of one port net, 64 nm apart, 0.27 or 0.46 um from the west edge, where the
net left its pin track for the next M6 track through M7::

    fp_data[236]  NEW M6 ( 16 196816 ) ( 272 * )  NEW M7 ( 272 196816 ) ( * 196880 )
                  NEW M6 ( 272 196880 ) ( 45852 * )   (two VIA67 at x = 0.272 um)

No power via stood within 0.8 um of any of them. The first M5 straps lay at
0.24 and 0.43 um and the first M7 strap at 1.08 um from the edge, so the
router could not drop to M5 next to the pin and had thirteen M7 tracks to
move in. The floorplan now cuts back every strap that runs along a pin edge
on the layers next to the pins' own, with its vias and stack patches, over
a band of 2 um (``flow/pins.tcl``). Port tracks also keep clear of via
arrays on the cut layers above and below their layer. The scripted ECO
stage (``flow/eco.tcl``) checks the routed database again, sets apart the
526 zero-width markers of the notch ports by their geometry, and reroutes
the nets of any real marker. On run 23's routed database it removed the
V6 marker in one round.

.. table:: Real router markers before the ECO stage (the ECO report)

   ==== ============================================== ======= ===============
   Run  Layout                                          Markers Notch artefacts
   ==== ============================================== ======= ===============
   25   Strap bands, hold at the tree on global route   0       526
   26   Setup target 60 ps above the stage margins      0       526
   27   Port buffers at their pins (BUF only)           0       526
   28   Port buffers and resized delay cells at pins    0       526
   ==== ============================================== ======= ===============

Sign-off ``routing`` passed on run 27's layout (``--only routing``) and on
run 28's in run 29, with no rule violation.

2. Clock-tree margin
====================

Of the 768 endpoints that lost more than the 40 ps tree margin on run 22's
layout, 736 lost more than 30 ps between the tree and global route, and 7
between global route and sign-off. By class they were 393 register data
inputs (``u_migrate.eg_data_reg`` the largest group), 326 write-data pins
of the FIFO SRAM, 34 scan inputs, 14 SRAM addresses and one SRAM enable.
None was a clock-gate enable or a port. The cause was hold repair: on the
tree of that layout, placement estimates left 58 endpoints within the 10 ps
hold margin at FF and a global route of the same database 253, and the
repair after global route added 1,890 delay cells on paths that the tree
stage had timed. The tree stage now routes globally after its repair and
repairs hold on those parasitics (``flow/cts.tcl``).

.. table:: Share of endpoints beyond each stage margin (``make measure-margins``)

   ============ ============ ============ ============
   Layout       Place 170 ps Tree 40 ps   Route 15 ps
   ============ ============ ============ ============
   Run 22       1.32%        3.05%        0.87%
   Run 25       0.60%        1.33%        0.45%
   Run 26       0.62%        1.02%        0.45%
   Run 28       0.66%        0.58%        0.43%
   ============ ============ ============ ============

On run 25 the flow's worst setup path fell to +44 ps, a port path from
``eg_ready`` whose capturing leaf came 38 ps early, because the repairs
stopped at the stage margins. Both setup repairs now aim 60 ps above the
stage margin (``SETUP_TARGET`` in ``flow/config.mk``). Run 26 read +107 ps
in the flow, and sign-off read +87.5 ps on run 28's layout (run 29).

3. Hand-off views
=================

The timing abstract of run 23's layout gave lane 1's inputs 2 to 5 ps more
hold slack than flat timing of the routed block, because port buffers stood
up to 40 um inside the block on wires of up to 14 fF, which the abstract
lumps on the buffer. Port buffers are now moved next to their pins before
legalization (``flow/port_buffers.tcl``). Run 27 missed the buffers that
repair had sized to delay cells, and the abstract still missed at 52 ports
at FF. Run 28 moved all 778, which left 3, 8 and 8 ports at SS, TT and FF
beyond 1 ps and 1% of flat timing, the worst 5.8 ps of setup at
``in_valid`` (SS) and 2.9 ps of hold at ``scan_in[13]`` (FF). That miss
stays open in ``signoff/pending``.

4. Global-route correlation
===========================

``make measure-grt`` read 84.5% of the worst 1,000 endpoints within 15 ps of
their global-route slack on run 28's layout (run 29), against 90.9% on
run 22's and a target of 90%. Sign-off reads them better than global
route, by a median of 8.1 ps. The 155 endpoints outside are listed below by
class.

.. table:: Endpoints outside 15 ps, run 29

   ============= ================= ================= =================
   Unit          Endpoint          Sign-off better   Sign-off worse
   ============= ================= ================= =================
   ``u_quant0``  register D        67                0
   Ports         output            36                3
   ``u_quant1``  register D        27                0
   ``u_prefix``  register D        5                 0
   ``u_scatter`` register D        4                 1
   ``u_migrate`` FIFO SRAM wd_in   1                 4
   ``u_drain``   register D        3                 2
   ``u_migrate`` register D        2                 0
   ============= ================= ================= =================

The cause is systematic. The estimates overstate short nets: on run 26's
layout, nets under 1 fF (48,083 of 61,595) read 8.6% more capacitance at
global route than extracted, and nets over 10 fF 4 to 7% less. The global
routes are 24% longer than the detailed ones (605,125 um against
486,214 um), so the multiplier datapaths of the quantizers, made of short
nets, read a median 11 to 12 ps better at sign-off. Two attempts did not
close it. A layer reserve of 0.10 in place of 0.25 left the estimates
unchanged, and estimates from the extraction rules in place of the kit's
layer values read 79.1% on run 25's layout (87.3% with the kit's values).
The target stays open in ``signoff/pending``.

5. Calibration
==============

The kit set-up's layer RC and stage margin tables were taken from run 29's
``make measure`` (``kit/asap7/calibration``). Every layer lay within 1.7% of
extraction and every margin held, so the set-up generated from the new
tables is byte-identical to the one that built run 28's layout.

6. Run 29
=========

The worst setup paths in ``func`` at SS and the worst hold paths at FF, from
sign-off's reports (``scripts/worst_paths.py``). Launch and capture are the
clock arrivals at the start and end registers (a port path starts at its
budget, from the mean arrival), and the data delay runs from there to the
end's data pin.

.. table:: Worst setup paths, ``func``, SS (ps)

   ======= ====== ===== ====== ======= =========================================================== ===================
   Slack   Launch Data  Stages Capture Start to end                                                Largest cell delays
   ======= ====== ===== ====== ======= =========================================================== ===================
   +87.5   780.3  269.8 9      1198.4  ``eg_ready`` to ``u_migrate.buffer_count[1]``               FAx1 123, AO32x2 46
   +88.6   780.3  268.4 9      1198.3  ``eg_ready`` to ``u_migrate.buffer_count[2]``               FAx1 111, AO32x2 46
   +119.4  229.6  792.5 13     1192.9  ``u_quant0.digit_two[36]`` to ``u_quant0.product2[208]``    FAx1 476, SDFHx1 96
   +119.7  234.4  809.8 26     1196.0  ``u_migrate.face_state[1].stored[0]`` to                    OAI22xp5 137,
                                       ``u_migrate.read_upper``                                    OR2x2 89
   +119.8  236.6  781.8 13     1190.9  ``u_quant1.digit_one[15]`` to ``u_quant1.product2[102]``    FAx1 433, SDFHx1 104
   ======= ====== ===== ====== ======= =========================================================== ===================

The two port paths start at their 550 ps budget after the mean clock
arrival (230 ps), and their capturing leaf comes 32 ps before that mean. The fabric
clock's worst setup path has +473.9 ps and the path-delay group +343.5 ps.

.. table:: Worst hold paths at FF, ``func`` and ``shift`` alike, ``clk`` (ps)

   ======= ====== ===== ====== ======= ========================================================================
   Slack   Launch Data  Stages Capture Start to end
   ======= ====== ===== ====== ======= ========================================================================
   +9.5    117.4  33.0  1      130.5   ``in_data[101]`` to ``in_data_q[101]`` (one HB1xp67, 27 ps)
   +9.7    114.5  37.3  1      135.7   ``u_scatter.record0[86]`` to ``u_scatter.skid_record0[114]``
   +9.7    116.2  37.0  1      137.2   ``u_migrate.face_state[4].pair_data[6]`` to ``face_state[5].pair_data[26]``
   +9.8    116.3  38.0  1      137.5   ``u_quant1.out_record[108]`` to ``u_stage.bank3.read_done``
   +9.9    117.2  32.6  1      137.8   ``u_counters.select0[80]`` to ``u_counters.entry[82].value[0]``
   ======= ====== ===== ====== ======= ========================================================================

Each register-to-register hold path is a clock-to-output of 33 to 38 ps and
a wire, against a capture 13 to 21 ps later than the launch. The fabric
clock's worst hold path has +12.4 ps (``u_regs.last_departures[7]`` to
``u_cdc.config_hold[204]``) in both modes.

Excerpt of the run's log (``signoff run signoff/gadulka_cse.toml --record``
on the saved copy of run 28's layout, 24 min 54 s)::

    PASS  slack        36 of 36 items passed, 365 s
    PASS  routing      6 of 6 items passed, 969 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 1341 s
            note: 73409 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.087542 hold_slack_ns=0.00955 power_mw=78.096 ...
    SIGNOFF PASS gadulka_cse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals item now judges the bench's drain latency (``0 (at most 6)``) and
the die area (``45244 (at most 45300)``). The project's own checks ran on
the same layout: ``make measure`` (all but the global-route correlation
passed), ``make scan-shift`` (16 chains), ``make equiv`` (synthesized and
placed netlists), ``make reset-x``, ``make floorplan-check`` (55 of 55) and
``make handoff-check`` (LEF, link and SPEF passed, the Liberty comparison
missed as in section 3).

.. table:: Sign-off figures, runs 23 and 29

   ================================ ========== ==========
   Figure                           Run 23     Run 29
   ================================ ========== ==========
   Setup slack, func, SS            +78.1 ps   +87.5 ps
   Setup slack, shift, SS           +359.1 ps  +343.5 ps
   Hold slack, func and shift, FF   +8.0 ps    +9.5 ps
   Hold slack, func, SS             +31.6 ps   +22.0 ps
   Clock skew, clk                  31.3 ps    23.5 ps
   Clock insertion delay, SS        214.4 ps   211.7 ps
   Port skew                        21.1 ps    14.0 ps
   Static drop, worst rail          1.43%      1.44%
   Power (workload, TT)             78.0 mW    78.1 mW
   Router markers                   1          0
   Cell area                        8,293 um2  8,282 um2
   ================================ ========== ==========
