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
Every finding has been fixed in the design described in the Gadulka-CSE
Specification.

1. Findings
===========

Each finding is listed below with its failing case, its severity, the fix and
the testbench run or sign-off check that covers it. Testbench runs are named by
their ``+test=`` argument.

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
     - ``+test=orders`` with random, lattice and previous-sorted order, each
       printing its sort cycles. ``+test=workload``.
   * - DR-2
     - high
     - A beat with lane 0 departing and lane 1 resident gives the lane 1 record
       index 0, whose bank is wired to lane 0 only. Every later record lands in
       the wrong bank or word.
     - Registered 2x2 lane swap after the quantizers, steered by the parity of
       the resident count.
     - ``+test=lanes`` with ``in_keep`` of 01 and 10 and departures at odd and
       even positions.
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
     - ``+test=migrate`` with odd departures per face and two faces completed
       in one beat. ``+test=backpressure`` with each face filled while
       ``eg_ready`` is low.
   * - DR-4
     - high
     - SCATTER needs each record's cell key, but the staging word holds only
       the record. Storing the keys would cost 7,168 flops.
     - The key is recomputed through the idle quantizer lanes, and the first
       staging reads overlap the end of PREFIX so the latency stays hidden.
     - ``+test=workload``, sort cycles against the specification's limit.
       Every run checks each sorted record's cell key against the model, which
       a key recomputed wrongly in SCATTER would break. No RTL assertion
       compares the two keys directly.
   * - DR-5
     - medium
     - Software writes the three origins in three cycles. A step that starts
       between the writes quantizes with a mixed origin and sends residents out
       as departing.
     - Working registers and COMMIT. The core loads the committed set at the
       next step start, and the status returns its commit count.
     - ``+test=ahb`` with a COMMIT during a running step, checking that the step
       keeps its set and the next step uses the new one.
   * - DR-6
     - high
     - ``scan_en`` held at one value in each mode fails the constrained check,
       and its buffer tree is then timed in no mode.
     - ``scan_en`` is 0 only in ``func`` and free in ``shift``. Synchronizer
       stages are adjacent in their chain, and no chain ends on a first stage.
     - Sign-off ``constrained`` and ``crossings`` in both modes. Scan shift
       simulation through every chain.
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
     - ``+test=core_reset`` and ``+test=fabric_reset``, each with the reset in
       mid-handshake and in mid-traffic and an access in the first cycle after
       the reset ends.
   * - DR-8
     - medium
     - At ``NUM_CELLS`` = 96 with a reciprocal rounded up, a resident just below
       the z bound gets z index 6 and key 96, which has no counter, and its
       pointer overwrites another record. At 128 the index wraps into the wrong
       cell.
     - Each axis index is clamped to its last cell.
     - ``+test=cells`` with residents at the upper bound of each axis and a
       rounded-up reciprocal, at the chosen ``NUM_CELLS``.
   * - DR-9
     - medium
     - ``htrans[0]`` drives nothing, and with word-only registers ``hsize`` and
       ``haddr[1:0]`` are unread too, which the structure check fails.
     - Sub-word and misaligned transfers get an ERROR response. ``htrans[0]``
       is listed as an unread input with its reason.
     - ``+test=ahb`` with sub-word, misaligned, BUSY and SEQ transfers. Sign-off
       ``structure``.
   * - SR-1
     - high
     - A second COMMIT while the first transfer is open during a core reset
       waits with ``hreadyout`` low for an acknowledge that cannot come, and the
       AHB-Lite bus hangs.
     - The response is decided in the address phase. A COMMIT while a transfer
       is open gets an ERROR response, with ``BUSY`` readable in ``LINK``.
       ``hreadyout`` is never held low for the core.
     - ``+test=core_reset`` with two COMMITs during a core reset.
       ``+test=ahb`` with a COMMIT while ``BUSY``.
   * - SR-2
     - high
     - A core reset alone discards the committed set, and no step can use it
       again without software action. At power-up ``in_ready`` rises with no
       set at all.
     - The core signals that it needs a set through a synchronized level, and
       the fabric side resends its held set. ``in_ready`` stays 0 until a set
       is held, also before the first COMMIT after both resets.
     - ``+test=core_reset`` with a core reset alone and a following step
       without a new COMMIT. ``+test=fabric_reset`` with input offered before
       the first COMMIT after both resets.
   * - SR-3
     - high
     - With one unpaired record on each of six faces, three beats with
       departures on faces 0 and 1, 2 and 3, and 4 and 5 complete six words in
       three cycles, while the macro writes one per cycle. Two accepted records
       are lost.
     - A four-word write queue takes up to two words per cycle, and its
       occupancy counts in the credit that drives ``in_ready``.
     - ``+test=migrate`` with this burst. ``+test=backpressure``.
   * - SR-4
     - medium
     - The next step's status overwrites an overflow flag and dropped count
       before software reads them.
     - ``ERRORS`` is ORed and ``DROPPED`` and ``STEP_COUNT`` are added from each
       status bundle until software clears them. A bundle that arrives with the
       clearing write is kept.
     - ``+test=overflow`` with two overflowing steps before a read and a clear
       on the edge of a status update.
   * - SR-5
     - high
     - With a bank of n[1:0] ^ n[3:2], arrival in lattice order with z or y
       innermost makes all 512 scatter pairs conflict, and the step takes
       1,617 cycles, over the specification's limit.
     - The sorted bank is the XOR of all five bit pairs of the index. Lattice
       orders and the previous sorted order then give no conflict, and random
       orders stay within the step budget of the Gadulka-CSE Specification,
       section 9.1.
     - ``+test=orders`` with lattice orders for each innermost axis.
       ``python3 model/bank_conflicts.py 1``.
   * - SR-6
     - medium
     - ``hresetn`` asserted asynchronously near the edge of an accepted COMMIT
       can let the request rise while the hold register, whose load enable
       carries the reset, loads only part of the set. The core then takes a
       mixed configuration.
     - The hold register's load enable has no ``hresetn`` term, and it loads
       on the same edge that raises the request, so an escaping request always
       carries a complete set.
     - ``+test=fabric_reset`` with ``hresetn`` falling in the data phase of a
       COMMIT. Sign-off ``crossings``. The simulator cannot reproduce the race
       itself, so this row also rests on the structure of the load enable.

2. Budgets found to close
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
the assumed feed is stated in the Gadulka-CSE Integration Notes, section 5.
