..
   --------------------------------------------------------------------------
   design_review.rst : review findings, fixes and covering tests
   --------------------------------------------------------------------------

=============================
Gadulka-CSE Design Review
=============================

The plan of the block was reviewed against the requirements by working concrete
cases through it step by step and recomputing its budgets. Findings DR-1 to DR-9
came from the plan, and SR-1 to SR-6 from a second review of the revised design.
PR-1 to PR-6 came from the power and area recovery of release 1.2. SG-1 to
SG-5 came from the plan review of the 1.25 GHz speed grade, GR-1 to GR-4
from the findings of release 1.2 that the grade takes up, and TP-1 to TP-10
from the classes of failing paths of the grade's placed trial. EC-1 to EC-4
came from the plan review of ECO 1, the access-error change of release 2.1,
RF-1 to RF-3 from the review of release 2.0's records, R-1 to R-6 from the
plan review of Gadulka-CSE-R, the rectangular derivative of release 3.0, and
RF-4 and RF-5 from the review of release 2.1's records. CG-1 to CG-6 came
from the review of the SRAM clock gating of release 4.0, and RF-6 from the
derivative's run record of release 3.0. PD-1 to PD-3 are port defects of
release 4.0 found by cases worked at the ports. Every finding
has been fixed in the design described in the Gadulka-CSE Specification,
except where its row says what stays open.

1. Findings
===========

Each finding is listed below with its failing case, its severity, the fix and
the testbench run or check that covers it, as it was run (section 2).
Testbench runs are named by their ``+test=`` argument, and the figures quoted
are those of the runs of section 2.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 7 34 30 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - With 8 residents per cell every start offset is a multiple of 8, so a
       sorted bank of n[1:0] repeats with the rank in the cell. About a third
       of the pairs of a random order conflict, and every pair of a lattice
       order.
     - The sorted bank is folded from the address bits, word n[9:2]. The fold
       was widened by SR-5.
     - ``orders``: random order 1,243 cycles, lattice orders with x, y and z
       innermost and the previous sorted order 964 cycles each, the sorted
       order of a random box 1,092, each checked under 1,300. ``workload``:
       1,230 cycles.
   * - DR-2
     - high
     - A beat with lane 0 departing and lane 1 resident gives the lane 1 record
       index 0, whose bank is wired to lane 0 only. Every later record lands in
       the wrong bank or word.
     - Registered 2x2 lane swap after the quantizers, steered by the parity of
       the resident count.
     - ``lanes`` with ``in_keep`` of 01, 10 and 00, an empty last beat,
       departures at odd and at even positions, and lane 0 departing with lane
       1 resident. ``backpressure``. Every beat is compared with the model.
   * - DR-3
     - high
     - A lone departing record waits in its pairing register forever. With
       ``eg_ready`` low a face fills while records for it are still in the
       pipeline, and they overrun it. One beat completes words on two faces,
       but the macro has one port.
     - Half-filled words are flushed after the last beat with a valid bit per
       half. FIFO words are reserved by credit when the face is decided, and
       ``in_ready`` falls from registered credit. Writes go ahead of egress
       reads, through the write queue of SR-3.
     - ``migrate`` with odd departures per face flushed after the last beat,
       each face filled while ``eg_ready`` is low (intake stopped with 22
       records waiting on each face), and two faces completed in one beat.
       ``backpressure``.
   * - DR-4
     - high
     - SCATTER needs each record's cell key, but the staging word holds only
       the record. Storing the keys would cost 7,168 flops.
     - The key is recomputed through the idle quantizer lanes, and the first
       staging reads overlap the end of PREFIX so the latency stays hidden.
     - ``workload``, sort cycles (1,230) against the limit of 1,300. Every run
       compares each sorted record, its position and ``fp_cell`` with the
       model, which a key recomputed wrongly in SCATTER would break. No
       assertion compares the two keys directly.
   * - DR-5
     - medium
     - Software writes the three origins in three cycles. A step that starts
       between the writes quantizes with a mixed origin and sends residents out
       as departing.
     - Working registers and COMMIT. The core loads the committed set at the
       next step start, and the status returns its commit count.
     - ``ahb`` with a COMMIT during a running step. ``LAST_COMMIT`` of that
       step gives the old commit count and that of the next step the new one.
   * - DR-6
     - high
     - ``scan_en`` held at one value in each mode fails the constrained check,
       and its buffer tree is then timed in no mode.
     - ``scan_en`` is 0 only in ``func`` and free in ``shift``. Synchronizer
       stages are adjacent in their chain, and no chain ends on a first stage.
     - Sign-off ``constrained`` (no reset or scan enable held at one value in
       every mode, every path between clocks timed or bounded in ``func`` and
       ``shift``), ``crossings`` (no unlisted crossing in either mode, with
       ``scan_en`` taken as 0) and ``slack`` (hold in ``shift`` +9.5 ps at FF),
       full run 34. Floorplan check of run 34's placed layout: 16 chains of one
       clock each, 6 synchronizers with adjacent stages, no chain ending on a
       first stage. Scan shift of run 34's final netlist: 16 of 16 chains.
   * - DR-7
     - medium
     - A fabric reset on the edge at which the core samples the configuration
       gives the core a mix of old and default fields. A core reset during a
       status transfer does the same in the other direction. A long fabric
       reset leaves a status request open across steps.
     - Hold registers without reset, loaded only while the request and the
       synchronized acknowledge are 0. Synchronizers without reset. After its
       own reset a sender requests only when its acknowledge reads 0. The
       core's status accumulates.
     - ``core_reset``: ``rst_n`` in intake, scatter, drain and egress, during a
       COMMIT and close after a step, and a beat offered in the cycle the reset
       ends. ``fabric_reset``: ``hresetn`` in mid-traffic, 0 to 7 ``fclk``
       cycles into a COMMIT, close after a step and across two steps, with an
       access in the first cycle after each. ``overflow`` holds a status back
       with a fabric reset.
   * - DR-8
     - medium
     - At ``NUM_CELLS`` = 96 with a reciprocal rounded up, a resident just below
       the z bound gets z index 6 and key 96, which has no counter, and its
       pointer overwrites another record. At 128 the index wraps into the wrong
       cell.
     - Each axis index is clamped to its last cell.
     - ``cells`` with rounded-up reciprocals and residents at the top of each
       axis, oversized reciprocals and reciprocals of every magnitude from 2^8
       to 2^23. Run at ``NUM_CELLS`` = 112 only, the frozen value. The failing
       cases at 96 and 128 are not run, because the bench builds the RTL with
       its default parameter.
   * - DR-9
     - medium
     - ``htrans[0]`` drives nothing, and with word-only registers ``hsize`` and
       ``haddr[1:0]`` are unread too, which the structure check fails.
     - Sub-word and misaligned transfers get an ERROR response. ``htrans[0]``
       is listed as an unread input with its reason.
     - ``ahb`` with sub-word, misaligned, IDLE, BUSY and SEQ transfers. Sign-
       off ``structure``, full run 34: 7 of 7 items, with ``htrans[0]`` among
       the 9 listed unread inputs.
   * - SR-1
     - high
     - A second COMMIT while the first transfer is open during a core reset
       waits with ``hreadyout`` low for an acknowledge that cannot come, and the
       AHB-Lite bus hangs.
     - The response is decided in the address phase. A COMMIT while a transfer
       is open gets an ERROR response, with ``BUSY`` readable in ``LINK``.
       ``hreadyout`` is never held low for the core.
     - ``core_reset`` with two COMMITs during a core reset, once with a
       transfer open (the second answers ERROR) and once with the link idle
       (the first is accepted, the second answers ERROR). ``ahb`` with COMMITs
       back to back and one cycle apart while ``BUSY``.
   * - SR-2
     - high
     - A core reset alone discards the committed set, and no step can use it
       again without software action. At power-up ``in_ready`` rises with no
       set at all.
     - The core signals that it needs a set through a synchronized level, and
       the fabric side resends its held set. ``in_ready`` stays 0 until a set
       is held, also before the first COMMIT after both resets.
     - ``core_reset`` with beats offered before any COMMIT and across a core
       reset, and four core resets each followed by a step on the resent set
       without a new COMMIT. ``fabric_reset`` with a core reset after a fabric
       reset, beats refused until COMMIT. ``ahb`` with ``in_ready`` held 0
       before the first COMMIT.
   * - SR-3
     - high
     - With one unpaired record on each of six faces, three beats with
       departures on faces 0 and 1, 2 and 3, and 4 and 5 complete six words in
       three cycles, while the macro writes one per cycle. Two accepted records
       are lost.
     - A four-word write queue takes up to two words per cycle, and its
       occupancy counts in the credit that drives ``in_ready``.
     - ``migrate`` with six unpaired records followed by pairs 0+1, 2+3 and
       4+5, once with ``eg_ready`` low and once high. ``backpressure``.
   * - SR-4
     - medium
     - The next step's status overwrites an overflow flag and dropped count
       before software reads them.
     - ``ERRORS`` is ORed and ``DROPPED`` and ``STEP_COUNT`` are added from each
       status bundle until software clears them. A bundle that arrives with the
       clearing write is kept.
     - ``overflow`` with two overflowing steps before a read (``DROPPED`` 9)
       and clears placed 0 to 9 ``clk`` cycles around the arrival of a status.
   * - SR-5
     - high
     - With a bank of n[1:0] ^ n[3:2], arrival in lattice order with z or y
       innermost makes all 512 scatter pairs conflict, and the step takes
       1,617 cycles, over the specification's limit.
     - The sorted bank is the XOR of all five bit pairs of the index. Lattice
       orders and the previous sorted order then give no conflict, and random
       orders stay within the step budget of the Gadulka-CSE Specification,
       section 9.1.
     - ``orders`` with lattice orders for each innermost axis, 964 cycles each.
       ``python3 model/bank_conflicts.py 1 112``: no conflict for the lattice
       and sorted orders, and over 2,000 random orders a mean of 128.1, a 99th
       percentile of 152 and a maximum of 167. The model script prints its
       table and gives no verdict.
   * - SR-6
     - medium
     - ``hresetn`` asserted asynchronously near the edge of an accepted COMMIT
       can let the request rise while the hold register, whose load enable
       carries the reset, loads only part of the set. The core then takes a
       mixed configuration.
     - The hold register's load enable has no ``hresetn`` term, and it loads
       on the same edge that raises the request, so an escaping request always
       carries a complete set.
     - ``fabric_reset`` with ``hresetn`` falling 0 to 7 ``fclk`` cycles into a
       COMMIT. The core used the old set at 0 cycles and the new set at 1 to 7,
       and never a mixed one. Sign-off ``crossings``, full run 34 (208
       qualified crossings from ``u_cdc.config_hold``). The race itself is not
       simulated, since the simulator cannot reproduce it. It rests on the hold
       register's load enable, which in ``cse_cdc`` is the accepted COMMIT
       alone, with no ``hresetn`` term, and no check covers that structure.

   * - PR-1
     - medium
     - The global-route estimate scale (0.9517) was fitted on the nets of run
       29's worst paths and judged on run 32, whose synthesis and placement
       equal run 28's, so release 1.1's 92.0% correlation and its stage
       margins were not held out.
     - The first full layouts of the gated netlist were measured with the
       committed set-up before any refit (runs 37 and 39), and only then was
       the calibration rule applied. The kit README, section 7, says how a
       new block gets its scale and margins before it has a routed layout.
     - ``make measure`` on runs 37 and 39: correlation 88.4% and 94.3%, the
       lowered setup margins beyond 2% on both (run record 14, section 2).
       The correlation target stays open (``signoff/pending``).
   * - PR-2
     - medium
     - Stage margins only ratcheted: a margin that held kept its value, so
       the placement margin stayed at 170 ps on a measured 98th percentile
       of 131.4 ps.
     - Margins follow the measured loss both ways, with a guard of a tenth
       (setup) or 2 ps (hold) and a band within which a margin that held is
       kept (kit README, section 5).
     - ``make measure-margins`` and ``make measure-hold`` on run 48, built
       with margins from run 41's table: all five under 2%, and run 48's own
       table gives the same margins back (run record 14).
       Run 41 showed the need for the hold guard: 3 ps margins left 3.51%
       and 3.27% beyond.
   * - PR-3
     - low
     - The tree and global-route repairs aimed 60 ps above their stage
       margins, slack that the specification's derate and uncertainty do
       not ask for.
     - ``SETUP_TARGET`` is 0, with the reason in the flow README, section 6.
     - Run 36 against run 32: +46.3 against +86.0 ps at SS for 0.056 mW
       and no area. Sign-off of run 48 (run 49): no negative setup slack.
   * - PR-4
     - medium
     - The README and the integration notes gave one power figure, which
       hid that 35.0 of its 78.1 mW are the specification's assumed macro
       power and 25.7 mW the memory libraries' clock-pin energy.
     - Both give the split into standard cells, memory libraries and
       assumed macro power, and the workload behind it.
     - Sign-off power of runs 33 and 49 (Gadulka-CSE Integration Notes,
       section 8.1).
   * - PR-5
     - high
     - 5,416 flops that load through a multiplexer were clocked every cycle
       and drew 6.08 mW of the 17.37 mW of standard-cell power (run 33).
     - 139 clock gates behind ``cse_clock_gate`` (Gadulka-CSE
       Specification, section 8), and scan chains that keep each gate's
       flops together.
     - The locked testbench (ten runs), mutants and coverage on the new RTL,
       equivalence of the synthesized and final netlists, the scan shift
       through all 16 chains, and sign-off power of run 49 (run record 14).
   * - PR-6
     - medium
     - The power recovery stage downsized the buffers of ``scan_en``, which
       have no timed path under the functional case analysis, and 93 scan
       enable pins broke the slew limit in shift (run 43).
     - Cells without a timed path keep their size, and the stage fails if
       the slew and capacitance violations counted in shift rise.
     - Sign-off ``electrical`` on run 49. The stage's previous version on
       run 41's ECO output failed with the count rising from 0 to 93.

   * - SG-1
     - high
     - The grade keeps the 1.0 GHz grade's port budgets in nanoseconds, so
       at 0.8 ns ``eg_ready`` has 220 ps inside the block, ``fp_ready`` 270 ps
       and the integrator inputs 370 ps, and the ``eg_`` and ``fp_``
       outputs 220 and 270 ps from their register's clock.
     - Outputs come from their own registers, placed beside a BUFx4f port
       buffer by the flow. Each register and pointer that a ready steers is
       formed for both of its values, and the ready selects last. No clock
       gate's enable depends on a ready.
     - Runs 57, 61 and 62 (run records 18 and 19) and the sign-off
       ``slack`` and ``clocks`` checks of both grades on the final layout
       (run record 19).
   * - SG-2
     - high
     - A placed slack near zero does not close, because release 1.2 lost up
       to 170 ps between placement and sign-off at the 98th percentile.
     - A trial stage repairs the placement in RVT and LVT towards the kit's
       placement margin and sorts the endpoints by class
       (``make flow-place-repair``); the RTL was changed at each class.
     - Runs 52 to 57 (run record 18): from -56.0 ps and 920 endpoints below
       105 ps to +27.2 ps and 288. Open: the aim of 105 ps is missed in the
       classes of TP-1, TP-3, TP-5, TP-7, TP-8 and TP-10, with their figures
       in the record.
   * - SG-3
     - high
     - The 1.0 GHz grade must keep every target of the specification on the
       layout that is built for 1.25 GHz.
     - One RTL, netlist and layout, judged by both configurations;
       ``make signoff`` runs both.
     - The two sign-off runs of the final layout (run record 19).
   * - SG-4
     - medium
     - The die-area goal of 45,300 um2 leaves about 390 um2 of cells beside
       release 1.2's for the grade's pipeline and sizing and the spare cells.
     - The trial's flops and the spare plan were sized against it (384
       flops in the quantizers, 76.5 um2 of spare cells), and the floorplan
       hook counts the spares in the outline.
     - Die area of the final layout through the sign-off ``goals`` check
       (run record 19).
   * - SG-5
     - medium
     - The testbench and the power check's workload run ``clk`` at the
       design file's period, and the power check holds it to the SDC's, so
       the grade cannot share the 1.0 GHz design file.
     - ``designs/gadulka_cse_g125.json``, with ``clk`` at 0.8 ns, named by
       the grade's configuration.
     - Sign-off ``bench``, ``design`` and ``power`` of the 1.25 GHz
       configuration (run record 19).
   * - GR-1
     - medium
     - Sign-off's clock skew at the registers rose to 33.2 ps at release 1.2,
       above the tree builder's 30 ps bound.
     - Each SRAM clock join is fed through a tap buffer on the tree net, so
       the net that the builder balanced takes no long wire.
     - Run record 16 (19.0 ps at SS after routing, 25.5 ps before) and the
       sign-off ``clocks`` figures of the final layout (run record 19).
   * - GR-2
     - medium
     - The global-route correlation scattered from 80.4% to 94.3% over five
       layouts of one netlist.
     - The measurement extracts with sign-off's cut resistances, and the
       kit's estimate is calibrated on them (run record 17); the flow's own
       extraction sets them too.
     - Layouts C1 and C2 (run record 17) and the final layout (run record
       19). Open: the short full-adder nets still read about 8% heavy in the
       estimate, which the record explains.
   * - GR-3
     - medium
     - The hold margins were measured in ``func`` only, though shift paths
       take most of the delay cells.
     - ``make measure-hold`` measures both modes, and the kit keeps the
       higher margin of the two.
     - Layouts C1 and C2 (run record 17) and the final layout (run record
       19); ``make measure-cases`` fails on the shifted and unjudged cases.
   * - GR-4
     - medium
     - The base layout of later ECOs had no spare cells.
     - 64 groups of 13 cells (832 cells, 76.5 um2), tied low, kept from
       repairs, spread over the L by the placed density (flow README,
       section 10).
     - Runs 63 to 66 (run record 20), the floorplan check and the sign-off
       ``lvs``, ``drc`` and ``equiv`` checks of the final layout.
   * - TP-1
     - high
     - Trial class: quantizer multiply-accumulate, -31.4 ps placed (run 52).
     - A second offset register for the upper digit rows, and stage 2 ends
       at three carry-save rows that stage 3 adds.
     - Run 57: +61.0 ps, 176 endpoints below 105 ps (run record 18).
   * - TP-2
     - medium
     - Trial class: counter-file loop, +171.6 ps placed (run 52).
     - None needed.
     - Run 57: +156.3 ps.
   * - TP-3
     - medium
     - Trial class: scatter conflict decision, +36.6 ps placed (run 52).
     - None in the RTL. The decision follows the counter file's read
       multiplexer.
     - Run 57: +55.1 ps, 10 endpoints below 105 ps.
   * - TP-4
     - medium
     - Trial class: crossbar at the inner corner, +280.6 ps placed (run 52).
     - None needed.
     - Run 57: +261.9 ps.
   * - TP-5
     - high
     - Trial class: drain output buffer and ``fp_ready``, -0.7 ps placed
       (run 52), and -0.47 ps at sign-off on run 61.
     - The port register and two skid slots written in turn, which take a
       landed beat while fewer than two wait. ``fp_ready`` reaches only the
       port register, its valid bit and the slot pointers.
     - Runs 57 (+58.9 ps placed) and 62 (+18.9 ps routed); the locked
       testbench's ``backpressure`` run and the mutants.
   * - TP-6
     - medium
     - Trial class: SRAM pins, +86.4 ps placed (run 52).
     - None needed.
     - Run 57: +157.3 ps.
   * - TP-7
     - high
     - Trial class: port paths, ``eg_ready`` to ``u_migrate.buffer_count``
       at -56.0 ps and ``fp_ready`` to the sequencer at -32.1 ps (run 52).
     - See SG-1; the step ends on the registered last transfer.
     - Run 57: +27.2 ps and +53.1 ps.
   * - TP-8
     - medium
     - Trial class: output ports, +14.3 ps placed (run 52).
     - See SG-1.
     - Run 57: +37.6 ps, 70 endpoints below 105 ps, limited by the scan
       flop's clock-to-output.
   * - TP-9
     - medium
     - Trial class: crossings and fabric registers, +90.8 ps placed
       (run 52).
     - None needed. The crossings' bound follows the core period.
     - Run 57: +137.2 ps; sign-off ``crossings`` and ``slack``.
   * - TP-10
     - medium
     - Trial classes outside the list: prefix sum (-25.8 ps) and sequencer
       (-32.1 ps), run 52.
     - The prefix sum reads, sums and writes a pair in three cycles; the
       step ends on the registered last transfer.
     - Run 57: +47.4 ps and +53.1 ps.
   * - EC-1
     - high
     - The router's incremental ECO mode on the final database moves
       neighbours and clock trunks on M4 to M7, so the held layers change,
       and the ``eg_`` pins beside the AHB-Lite pins carry the 1.25 GHz
       grade's worst path.
     - The patch nets are routed in a scratch session from the DEF with
       every other net held as special wiring, released nets keep their
       wiring and get branches, and the result is spliced into the patched
       DEF (flow README, section 12).
     - Runs 73 and 74 (run record 22): ``frozen`` 17 of 17 in both
       configurations; ``eg_ready`` setup +17.9 to +18.7 ps at 0.8 ns,
       hold at FF +6.1 ps before and after.
   * - EC-2
     - high
     - The patched synthesis has no port buffers, so spare inputs joined by
       name would hang before the AHB-Lite port buffers.
     - Only register and port names are matched, and a port joins at the
       output net of its port buffer, found by query. Hold-buffered ports
       that feed several gates get a spare buffer.
     - Runs 73 and 74: ``electrical`` 13 of 13 (layout E2 failed it on
       slew at two hold-buffered ports), ``rebuilt`` 4 of 4 on the ECO
       views, ``make eco-handoff-check``.
   * - EC-3
     - high
     - The synthesis script reads ``design.json`` from its working folder,
       so the patched RTL would not be synthesized, or the base would be
       laid out again.
     - The patched RTL is synthesized in ``build/eco1/synth`` with the
       ECO's own design file, and that netlist is ``files.synth`` of both
       ECO configurations.
     - Base DEF hash equal to run 67's in every ``make eco-base``;
       ``equiv``, ``rtl`` and ``gatesim`` passed in runs 73 and 74.
   * - EC-4
     - high
     - ECO views beside the base's would break the base configurations'
       ``rebuilt`` check, and copied configurations would judge release
       2.0's views.
     - The ECO views are built in ``build/eco1/handoff`` and committed in
       ``eco/eco1/views``, named by ``[[rebuilt]]`` in the ECO
       configurations only.
     - ``rebuilt`` 4 of 4 in runs 73 and 74, and in the base
       configurations on the rebuilt base (``make eco-base-checks``).
   * - RF-1
     - low
     - The run table had no row for run 62 (+18.9 ps routed), which the
       drain's skid-slot change and TP-5 name.
     - Row 62 added from run record 19. Its overflow and router markers
       were not recorded and are left empty.
     - Run table, row 62.
   * - RF-2
     - medium
     - The timing abstract was compared with flat timing under the 1.0 GHz
       grade's constraints only.
     - ``make handoff-check-grades`` and ``make eco-handoff-check`` compare
       it under both grades' constraints (``HANDOFF_GRADE=g125``).
     - Release 2.0's and the ECO's views: no port optimistic at either
       grade; 422, 43 and 1 ports beyond the accuracy target at 1.0 GHz
       and 114, 418 and 1 at 1.25 GHz (run record 22, section 4).
   * - RF-3
     - medium
     - The 6.41 ps of hold pessimism at ``fp_ready`` (TT) in the abstract
       was not traced.
     - Traced, not fixed. The view session times the two inputs of
       ``_084103_`` (OAI221xp5) that share net ``_045296_`` as switching
       together, which gives its output an early rise slew of 15.5 ps
       against 24.8 ps in the sign-off timer, so the AOI221xp5 behind it
       switches 6.8 ps sooner and the hold table of ``fp_ready`` rises by
       7.7 ps. Views built with that timing off came within 0.22 ps of
       flat timing at ``fp_ready`` in a scratch build. The setting is
       left as it is, so that release 2.0's and release 2.1's views come
       from one view script, and the pessimism stays on the safe side.
     - Trace on run 67's layout at TT and FF; the row handoff_liberty of
       ``signoff/pending``.
   * - R-1
     - high
     - Parameterizing the L's flow scripts for the rectangle changes inputs
       of release 2.1's floorplan, ECO and GDS steps, and a change that
       reaches only ECO 1's final DEF or GDS passes unseen, since only the
       base DEF is hashed.
     - Every input of release 2.1's layouts and views stays as at commit
       940dc7c, checked by ``make release21-inputs`` (163 files) in CI.
       ECO 1's final DEF and the content of its GDS, dates zeroed, are
       hashed from release run 75 and checked by ``make signoff`` beside the
       base DEF hash. The derivative has its own folder and copies the two
       files it changes (flow README, section 13).
     - CI; ``make release21-layout`` on release run 75's layout and in the
       release 3.0 run; ``make release21-cases``: a changed input file, a
       moved filler in the ECO DEF and a moved shape in the ECO GDS each
       fail the check, and a changed GDS date does not.
   * - R-2
     - high
     - The L's power table target writes ``signoff/gadulka_cse.power.toml``,
       which every L configuration includes; written for the rectangle it
       would put feeds where the L has none.
     - The derivative writes ``signoff/gadulka_cse_r.power.toml``
       (``make -f gadulka_cse_r/flow.mk r-power-table``), which only its two
       configurations include. Its copy of ``route.mk`` leaves the L's
       table target out.
     - Sign-off ``ir`` of the derivative at both grades (runs 86 and 87,
       and release runs 90 and 91); the L's table is among the inputs that
       ``make release21-inputs`` holds, and the L's ``ir`` passed in release
       runs 88 and 89.
   * - R-3
     - high
     - With the L's bump offsets, the rectangle's nearest VSS column lies
       47 um from the east edge, where the input registers and the
       quantizer lanes draw their current.
     - The tile plan sets the bump columns from the east edge: VDD at
       W - 24.5 - 50i and VSS at W - 9.5 - 50i, rows as on the L
       (Gadulka-CSE-R Plan, section 5; Integration Notes, section 14).
     - The floorplan check's ``bump_sites`` items (a feed of each rail
       within 25 um of the east edge); the placed drop estimate at 0.8 ns
       with the 1.25 GHz grade's macro power, VDD 2.13% and VSS 2.70%,
       against 3.67% and 4.46% for the L's placed layout by the same
       estimate (run 83); sign-off ``ir`` at both grades (runs 86 and 87).
   * - R-4
     - medium
     - Both products would hand off a cell named ``gadulka_cse``, so a chip
       that holds both tile plans could not load both views.
     - The derivative's views are renamed to ``gadulka_cse_r`` after they
       are built, and each renamed view is checked against its source with
       the name mapped back (``gadulka_cse_r/views.mk``).
     - Sign-off ``rebuilt`` 4 of 4 on ``gadulka_cse_r/views`` (runs 86 and
       87); ``make -f gadulka_cse_r/flow.mk r-handoff-check``.
   * - R-5
     - medium
     - An integrator of the notch's size beside a 212 um east edge leaves
       most ``in_`` pins beyond it, and tile wiring eats into its 400 ps.
     - The tile plan gives the integrator the whole east edge; the ``in_``
       pins spread over it with ``clk`` and ``rst_n`` at its middle.
     - Pin table of the Integration Notes, section 14; the floorplan
       check's ``pin_sides`` item.
   * - R-6
     - low
     - The plan promised the abstract's accuracy target, which the L misses
       with the same scripts, and a comparison on the same netlist, where
       the derivative synthesizes ECO 1 and the L carries it on spares.
     - The accuracy target is listed for the derivative as for the L; the
       run record's comparison names the difference of the netlists.
     - Run record 24; ``signoff/pending``.
   * - RF-4
     - low
     - The flow README, section 10.3, still said that the final layout is
       run 66, built at 1.0 ns, since no 800 ps layout passed the power
       recovery; release 2.0's final layout is run 67, built at 0.8 ns.
     - The section names runs 63 and 66 as the first layouts with spares,
       built at 1.0 ns, and run 67 as release 2.0's final layout.
     - Flow README, section 10.3.
   * - RF-5
     - low
     - The README's size row gave 46,943 synthesized cells for release 2.1,
       where its runs report ``synth_cells`` 47,146, the patched synthesis
       that is ``files.synth`` of the ECO configurations.
     - The row gives both counts, each with its release: 46,943 for
       release 2.0's synthesis and 47,146 for ECO 1's patched synthesis,
       which release 2.1 and Gadulka-CSE-R sign off.
     - README, targets table.
   * - CG-1
     - high
     - A staging bank gated by the sequencer's scatter phase misses the
       scatter's first pair reads, which it issues while the sequencer is
       still in the prefix sum: 84 staging reads a workload run (run 92),
       each returning the bank's last intake word as read data.
     - Every gate's enable comes from registers of the unit that drives the
       macro, never from a phase flag: staging reads from the scatter's
       ``started`` and ``issue_index`` short of ``pair_total``, writes from
       the intake registers. An assertion in each wrapper fails a
       functional cycle with ``ce`` high and the gate closed.
     - The locked testbench, 15 of 15 at both grades with the assertions
       in every run (sign-off ``bench``, runs 104 to 107); ``make
       gating-phase-mutant-case``, in which staging bank 0's gate keyed to
       the scatter phase fails the workload run on its assertion and the
       scoreboard, and the unchanged copy passes.
   * - CG-2
     - high
     - The plan turned the SRAM clocks off in shift, but every gate's test
       enable must be ``scan_en``, so the clocks run in shift while the
       shifting registers drive ``ce`` and ``we``.
     - All nine gates take ``scan_en`` as test enable and run in shift. No
       logic is added on the ``ce`` paths. The macro clocks cost 2.42 mW in
       shift (nine macros at the 10 ns shift clock, run 92).
     - Floorplan check, ``scan_enable`` item (0 SE pins off ``scan_en``,
       runs 102 and 103); sign-off ``slack`` in ``shift`` at both grades
       (runs 104 to 107); ``make scan-shift`` through all 16 chains.
   * - CG-3
     - high
     - An ICG in place of the tap buffer drives the long wire, one at the
       pin drives the macro's pin past its slew index, and one ahead of the
       tap adds about 40 ps that no balanced leaf absorbs.
     - The join runs tap buffer, long wire, the gate fixed beside the
       macro's clock pin, the pin buffer, the pin. The tap is chosen at SS
       and FF with the gate's delay, among the nearest leaf and trunk
       nets, one tap to a tree net.
     - Run record 27: macro clock arrival against the register mean, gate
       enable slack and SRAM input hold buffers against run record 16 and
       the rebuilt release layouts; sign-off ``clocks`` and ``slack`` at
       both grades (runs 104 to 107).
   * - CG-4
     - high
     - The sorted banks' read ``ce`` comes through the drain's late issue
       logic, which at the gate is timed earlier than at the macro pin.
     - The sorted banks' enable is the crossbar register's
       ``write_enable`` or the drain's ``counts_final`` and not
       ``issue_done``, all registers. ``ce`` is unchanged.
     - Enable setup at each gate at SS in the placed trials (runs 93 to 95)
       and in the final clock reports of runs 102 and 103 (run record 27);
       sign-off ``slack``.
   * - CG-5
     - medium
     - Phase enables would save about 7.7 mW at 1.0 GHz, close to the 7.21
       mW that the L's target needs.
     - Staging writes and the face FIFO are gated per cycle, the reads
       while the reading unit has reads left.
     - Run 92 (register enables 14.35 and 18.06 mW of macro clock energy
       at 1.0 and 1.25 GHz against 7.79 and 9.89 mW for phase enables);
       sign-off ``power`` of all four configurations (runs 104 to 107).
   * - CG-6
     - low
     - The 64x256 wrapper had no test-enable port, and no read capture of
       its own.
     - The wrapper gains the test-enable port for its gate. The face FIFO's
       read data stays captured in the migration unit's egress slots.
     - Equivalence of the synthesized, placed and final netlists to the RTL
       (``make equiv``, ``r-equiv``); sign-off ``equiv`` (runs 104 to 107).
   * - RF-6
     - medium
     - The derivative's staging-store nets were three to four times the L's
       (write nets 22,956 against 5,290 um, read nets 17,254 against 8,316
       um), which run record 24 put down to write registers placed west of
       the western staging column.
     - The read side was steered: each bank's capture registers are held
       in a region beside its read pins through global placement. The
       write registers were left, since their length is set by the
       floorplan: each drives both banks of one column, 85 um apart, and
       the scatter's select stage west of the columns (Gadulka-CSE-R Plan,
       section 3.1).
     - Net groups of run record 27: read nets 17,254 to 3,311 um, write
       nets 22,956 to 16,051 um on the routed layouts (run 85 rebuilt,
       run 103); placed trials 1 to 3 of the plan.
   * - PD-1
     - medium
     - A box of one resident in each cell drains at one beat every two
       cycles (56 beats in 111 cycles at 112 cells), because each beat
       ends two cells and the cell walk gave one a cycle.
     - The walk takes the two lowest non-empty cells a cycle, reads both
       ends on the counter file's two read ports and keeps a five-entry
       cell queue that a pair enters at three cells or fewer.
     - ``port_cases``, its ``drain_rate`` part (one resident a cell and a
       random box, no cycle lost at ``fp_ready`` = 1).
   * - PD-2
     - medium
     - ``hresetn`` falling in an ERROR response left ``hreadyout`` 0 or
       ``hresp`` 1 at the first ``fclk`` edge in reset, since the
       response registers are reset synchronously.
     - ``hreadyout`` and ``hresp`` are forced to 1 and OKAY while
       ``hresetn`` is 0. The port-to-port path is timed within the AHB-Lite
       budgets (225 ps).
     - ``port_cases``, its ``hresetn_error`` part (fall in the first and
       in the second ERROR cycle), and ``access_error``; sign-off ``slack``
       on the path.
   * - PD-3
     - high
     - A legal two-cycle ``rst_n`` pulse that resolves late at its first
       edge gives a synchronizer output of one cycle. The migration unit
       and ``fp_valid`` then left reset a cycle before the stages that feed
       them, which sent records of the aborted step on the egress and a
       stale beat on ``fp_``.
     - The migration unit, ``fp_valid``, ``in_ready`` and the step clear
       are reset by the synchronizer output or their unit's copy of the
       reset, so they fall as before and leave reset with the core.
     - ``port_cases``, its ``short_reset`` part (a pulse across one edge,
       after a departure and at several points of a drain); ``core_reset``.

2. Runs behind the table
========================

The rows rest on the runs below. The rows PD-1 to PD-3 rest on runs 115 to
124 of the main line after release 4.0, the rows CG-1 to CG-6 and RF-6 on
release 4.0's runs 92 to 109, EC-1 to EC-4 on the ECO's runs, R-1 to R-6
and RF-4 and RF-5 on those of Gadulka-CSE-R and release 3.0, and the others
on release 2.0's. The make targets that rows EC-1 to EC-4, R-1 to R-6 and RF-4 and
RF-5 name for ECO 1 and release 2.1's hashes (``eco-bench``,
``release21-inputs`` and the like) stay in commit a6a61f2. The testbench ran on the RTL of release
2.0, through the sign-off bench check, with the testbench and the model
locked at their release 1.1 content. The floorplan check, the scan shift and
the sign-off command at both grades ran in ``make signoff`` on run 67's
layout, in a clean clone with an empty build folder (runs 68 and 69).

.. table:: Runs

   ================================================ ================================= ===================================
   Run                                              Inputs                            Result
   ================================================ ================================= ===================================
   Testbench, ten runs (sign-off ``bench`` in runs  RTL of release 2.0, bench locked  10 of 10 ``BENCH PASS`` at each
   68 and 69)                                       at release 1.1                    grade
   Full sign-off, 1.25 GHz grade (run 68)           Layout of run 67                  29 checks passed,
                                                                                      ``SIGNOFF PASS``
   Full sign-off, 1.0 GHz grade (run 69)            Layout of run 67                  29 checks passed,
                                                                                      ``SIGNOFF PASS``
   Floorplan check (``checks/floorplan_check.tcl``, Placed layout of run 67           56 of 56 items passed
   the check of ``make floorplan-check``)
   Scan shift (``scripts/scan_shift.sh``, the       Final netlist and chain file of   16 of 16 chains passed
   check of ``make scan-shift``)                    run 67
   Placed trial (``make flow-place-repair``)        Runs 52 to 57                     Run record 18
   ``python3 model/bank_conflicts.py 1 112``        Model of the sorted map only      Table printed, no verdict
   Full sign-off of ECO 1, both grades (runs 73     ECO 1 layout on run 67's, patched 30 checks passed each,
   and 74)                                          RTL, bench and model              ``SIGNOFF PASS``
   Patched testbench, eleven runs                   Patched RTL, both grades          11 of 11 ``BENCH PASS``
   (``make eco-bench``)
   Sign-off of Gadulka-CSE-R, both grades (runs 86  Layout of run 85, patched RTL,    29 checks passed each,
   and 87)                                          bench and model                   ``SIGNOFF PASS``
   Release 3.0, ``make signoff`` with the           Commit a6a61f2 in a clean clone   ``SIGNOFF PASS`` in all four; the
   release bars (runs 88 to 91)                                                       L's three hashes matched
   Gadulka-CSE-R's own checks (``r-own-checks``     Layout of run 85 and its views    every check but the layer RC and
   in release 3.0)                                                                    the abstract's accuracy
   SRAM access duty (``make sram-duty``, run 92)    RTL before the SRAM gates, both   Duty and savings by enable kind
                                                    periods                           (run record 26)
   Locked testbench with the gate assertions        Gated RTL, release 2.1's bench,   15 of 15 at each grade, worst box
   (sign-off ``bench``)                             both grades                       1,244, drain latency 0
   Mutants and coverage (sign-off, on the gated     Gated RTL                         30 of 30 and 20 of 20; 100% of
   RTL)                                                                               lines, 99.75% of branches
   ``make gating-phase-mutant-case``                Gated RTL with staging bank 0's   mutant run fails, unchanged copy
                                                    gate keyed to the scatter phase   passes
   Sign-off of the L, both grades (runs 104, 105)   Layout of run 102                 29 checks passed each,
                                                                                      ``SIGNOFF PASS``
   Sign-off of Gadulka-CSE-R, both grades (runs     Layout of run 103                 29 checks passed each,
   106, 107)                                                                          ``SIGNOFF PASS``
   Own checks of both products                      Layouts of runs 102 and 103 and   every check but those listed open
                                                    their views                       (run record 27, section 6)
   Testbench, twelve runs with ``port_cases``       Mended RTL, both grades           12 of 12 ``BENCH PASS`` at each
   (sign-off ``bench``)                                                               grade; 56 beats in 56 cycles
   ``port_cases`` on release 4.0's RTL              RTL of commit ec4277e             fails on each of its three cases
   Mutants and coverage (sign-off, on the mended    Mended RTL                        30 of 30 and 20 of 20; 100% of
   RTL)                                                                               lines, 99.75% of branches
   Sign-off of both products, both grades (runs     Layouts of runs 118 and 120       28 checks passed each and
   121 to 124)                                                                        ``record`` written, ``SIGNOFF PASS``
   ================================================ ================================= ===================================

In runs 68 and 69 the sign-off ``gatesim`` check also ran the ten testbench
runs on the synthesized and the final netlists, and all 20 passed at each
grade. The unit testbenches in ``tests/units`` have no make target and were
not run for this table, so no row rests on them.

3. Budgets found to close
=========================

The review recomputed the budgets below by hand and found that they close with
the design's structure. These are hand estimates, not results of a run, and the
placed and routed timing replaces them.

.. table:: Budgets recomputed

   ============================================== =================================
   Budget                                         Hand estimate
   ============================================== =================================
   Counter-file increment loop                    about 475 ps, 600 ps with the
                                                  stall gating
   Scatter stall fan-out                          about 775 ps
   Crossbar register to the farthest sorted bank  about 415 ps
   SRAM clock-to-output into a register           240 ps with the 10% derate
   ``fp_`` output                                 about 690 ps
   ``fp_ready`` to the SRAM enables, unregistered about 930 ps, so ``fp_ready`` is
                                                  registered
   First record after drain start                 3 to 4 cycles
   ============================================== =================================

The integrator input, the AHB-Lite ports, 52% utilization over the L, the macro
arrangement with 10 um channels and the pin count per side were also found to
close. The static drop could not be checked without the tile's bump sites, so
the assumed feed is stated in the Gadulka-CSE Integration Notes, section 8.
