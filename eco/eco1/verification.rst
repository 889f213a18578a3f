..
   --------------------------------------------------------------------------
   verification.rst : function verification of ECO 1
   --------------------------------------------------------------------------

==================================
Gadulka-CSE ECO 1 Verification
==================================

ECO 1 makes release 2.1 of Gadulka-CSE from release 2.0's layout. Its one
functional change is in the AHB-Lite slave (``u_regs``). A transfer that the
register map cannot serve gets the two-cycle ERROR response and has no effect,
where release 2.0 answered it with OKAY. The behaviour is defined in the
Gadulka-CSE Interface Datasheet, sections 5, 5.1 and 8. Release 2.0's RTL,
model and testbench stay unchanged. The patches of ECO 1 are applied to copies
of them in ``build/eco1/src`` by ``make eco-sources``, and every result below
was taken on those copies unless a row says otherwise.

1. Sources
==========

The ECO is held in three patches, listed below.

.. table:: Patches

   ========================== ============================ =====================================
   Patch                      Files                        Change
   ========================== ============================ =====================================
   ``eco/eco1/rtl.patch``     ``cse_ahb_regs.v``           Refusal of unmapped words, writes to
                                                           RO registers and reads of ``COMMIT``
   ``eco/eco1/model.patch``   ``cse_model.sv``             Register map and the response of each
                                                           decoded access (``register_access``,
                                                           ``access_refused``)
   ``eco/eco1/tb.patch``      ``gadulka_cse_tb.sv``,       Wait states counted for each
                              ``gadulka_cse_tests.svh``,   transfer, responses taken from the
                              ``README.rst``               model, the new run ``access_error``
   ========================== ============================ =====================================

The model decides the response from the address, direction and size alone,
written from the datasheet's register map. The bench's master now records,
for every transfer, the number of data-phase cycles with ``hready`` low and
the ``hresp`` of the first of them. A refused transfer must show exactly one
such cycle with ``hresp`` = 1 followed by ``hresp`` = 1 with ``hready`` high,
and every other transfer none. The protocol monitor of release 2.0 still
checks the two-cycle shape on every ERROR in every run.

2. Tests
========

2.1 Existing runs
-----------------

The existing runs keep their stimulus. Their expectations change in two
places, so that they follow release 2.1. The full register check, which reads
every register after a test group, expects ERROR for the read of ``COMMIT``
and no longer compares its data. The predicted bursts of the ``ahb`` run take
each response from the model and check the wait states of each transfer. The
model refuses the writes to RO registers and the accesses to unmapped words
that release 2.0 answered with OKAY.

2.2 The access_error run
------------------------

The run ``access_error`` (seed 11) is written from the datasheet. It first
checks that the model's map agrees with the datasheet's list of unmapped words
for all 1,024 words. An overflow step (1,029 residents) and random working
registers follow, so that ``ERRORS``, ``DROPPED``, the status registers and
the working registers all hold values that a stray write would change. The
groups of the run are listed below. After each group every register is read
and compared with the expected value.

.. table:: Groups of the access_error run

   ================================== =========================================================
   Group                              Checks
   ================================== =========================================================
   Holes and upper words              The 8 holes and all 998 words from 0x068 to 0xFFC, each
                                      written (bit 0 set) and read, back to back: one ERROR
                                      of two cycles each, 2,012 in a row
   Read-only registers                A write to each of ``ID``, ``PARAMS``, ``LINK``,
                                      ``STEP_COUNT``, ``LAST_COMMIT`` and ``LAST_COUNTS``,
                                      each read back in the transfer behind its ERROR
   ``COMMIT``                         A read with the link idle (ERROR), an accepted COMMIT
                                      right behind it, a second COMMIT while busy (ERROR), a
                                      read while ``BUSY`` (ERROR), ``COMMIT_COUNT`` up by one
   Mixed bursts                       Six bursts of 40 random refused, accepted, IDLE, BUSY
                                      and deselected transfers back to back, with the read
                                      data of each accepted read predicted in bus order
   IDLE, BUSY and deselected          Transfers to holes, upper words, 0xFFC, RO registers
                                      (writes) and ``COMMIT`` (reads): OKAY, no wait state
   Sub-word and misaligned            Byte, halfword, doubleword and misaligned accesses to
                                      unmapped words and a byte read of ``COMMIT``: one
                                      ERROR each
   SEQ burst                          Reads of ``ERRORS`` and ``DROPPED``, then SEQ reads of
                                      0x068 and 0x06C (ERROR), then accepted writes
   ``hready`` from another slave      A selected refused NONSEQ held while ``hready`` is low,
                                      then dropped: OKAY in all 6 cycles
   Cancelled transfer                 A working register write that the master turns into
                                      IDLE in the first ERROR cycle: no effect (3 times)
   ``hresetn`` in a refused write     ``hresetn`` falling in the address phase (no ERROR), in
                                      the first ERROR cycle (the second is replaced by OKAY)
                                      and in the second, refused words answered OKAY while it
                                      is 0, a refused access in the first cycle after it,
                                      registers at their reset values
   ================================== =========================================================

The run takes 16 us of simulated time and about 0.4 s, and makes 4,238 checks.

3. Release 2.0's RTL under the ECO 1 bench
==========================================

The patched bench and model were run on release 2.0's RTL to see the new
checks fail. The sign-off configuration of ECO 1 at 1.0 GHz was copied
outside the repository, with a design file that names ``rtl/`` in place of
``build/eco1/src/rtl/`` and keeps the bench and model of ``build/eco1/src``.
The command was as follows.

.. code-block:: sh

   signoff run release20_eco1_bench.toml -j 4 --only design,bench \
       --out build/signoff/eco1_release20_bench

The bench check failed (``SIGNOFF FAIL``, bench 10 of 15 items). The failing
runs are listed below. The other six runs passed, since they read no refused
word.

.. table:: Failing runs on release 2.0's RTL

   =============== ============= =================================================
   Run             Errors        First error
   =============== ============= =================================================
   access_error    2,157 / 4,238 Read of 0x040 answered OKAY, expected ERROR, then
                                 every hole and upper word answered OKAY
   ahb             110 / 1,774   Read of 0x040 answered OKAY, expected ERROR
   overflow        2 / 12,164    Read of 0x040 answered OKAY, expected ERROR
   core_reset      7 / 3,088     Read of 0x040 answered OKAY, expected ERROR
   fabric_reset    10 / 1,969    Read of 0x040 answered OKAY, expected ERROR
   =============== ============= =================================================

4. Runs
=======

Every sign-off run used 4 cores. The runs are listed below.

.. table:: Runs

   ==================================== ========================================== ================== ==============
   Run                                  Folder                                     Result             Check time
   ==================================== ========================================== ================== ==============
   ECO 1, 1.0 GHz, bench                ``build/signoff/eco1_bench``               11 of 11 runs pass 88 s
   ECO 1, 1.25 GHz, bench               ``build/signoff/eco1_g125_bench``          11 of 11 runs pass 93 s
   ECO 1, 1.0 GHz, function             ``build/signoff/eco1_function``            Pass               Bench 123 s,
                                                                                                      mutants 494 s,
                                                                                                      coverage 131 s
   Release 2.0, locked bench on its RTL ``build/signoff/base_bench``               10 of 10 runs pass 58 s
   Release 2.0 RTL, ECO 1 bench         ``build/signoff/eco1_release20_bench``     5 of 11 runs fail  92 s
   ECO 1, mutant review draw (seed 2)   ``build/signoff/eco1_mutants_seed2``       Pass               Mutants 620 s
   Four-state reset check               ``build/eco1/tb/reset_x``                  ``RESET_X PASS``,  3 s
                                                                                   966 samples
   ==================================== ========================================== ================== ==============

The check times include the build of the bench. The runs themselves are
listed below, with the simulator's wall time from the run logs of
``build/signoff/eco1_bench`` and ``build/signoff/eco1_g125_bench``.

.. table:: Bench runs of ECO 1

   ============= ===== ============ ============
   Run           Seed  1.0 GHz (s)  1.25 GHz (s)
   ============= ===== ============ ============
   workload      1     0.36         0.43
   orders        2     0.44         0.39
   lanes         3     0.09         0.06
   migrate       4     0.22         0.23
   cells         5     0.82         0.67
   overflow      6     2.20         1.79
   backpressure  7     0.36         0.21
   ahb           8     0.19         0.23
   core_reset    9     0.47         0.37
   fabric_reset  10    0.27         0.43
   access_error  11    0.38         0.47
   Total               5.81         5.26
   ============= ===== ============ ============

The eleven runs also passed in the project's four-state simulator, with the
library's clock gate model. Those logs are not kept in the build tree. The
figures of the workload and orders runs are those of release 2.0
(``bench_sort_cycles`` 1,231 and ``bench_drain_latency_cycles`` 0).

5. Mutants and coverage
=======================

The figures of the sign-off draw are given below, from
``build/signoff/eco1_function``, with the review draw of seed 2 from
``build/signoff/eco1_mutants_seed2``. Mutant counts that come in pairs are for
all modules and for control logic.

.. table:: Mutant and coverage figures

   =========================== ===================== ======================= ======
   Figure                      Sign-off draw         Review draw (seed 2)    Bar
   =========================== ===================== ======================= ======
   Mutants, all modules        30 of 30 caught       29 of 30 caught         26
   Mutants, control logic      20 of 20 caught       17 of 20 caught         14
   Proved equal, redrawn       0 and 0               1 and 2                 -
   Set aside by rule, redrawn  1 (mutant 12)         2 (mutants 15 and 28)   -
   Line coverage               736 of 736 (100%)     not run                 90%
   Branch coverage             399 of 400 (99.75%)   not run                 90%
   =========================== ===================== ======================= ======

Only one mutant of the sign-off draw lies in ``u_regs`` (the clear of
``ERRORS.OVERFLOW``), and ``access_error`` catches it. The new decode was
therefore also tried with 19 mutants made by hand in ``cse_ahb_regs.v``, each
run against all eleven runs. Their outcome is listed below.

.. table:: Hand-made mutants of the refusal decode

   ============= ==================================================================
   Outcome       Mutants
   ============= ==================================================================
   Caught (14)   Each of the three refusal terms removed, RO reads refused, ``LINK``
                 made RW, ``LAST_COUNTS`` and ``RECIP_Z`` unmapped, unmapped words
                 mapped, ``LINK`` taken as the WO register, the word index cut to 9
                 and to 6 bits, ``hready`` dropped from the decode, ``hresp`` held
                 for one cycle only
   Equal (5)     ``LINK`` listed twice, the busy term on reads of ``COMMIT``,
                 ``hresetn`` dropped from the decode (the registers reset anyway),
                 and write enables on unmapped words or RO registers, whose write
                 decode is zero
   Caught later  Read data loaded on a refused read, which survived the first
                 testbench and is caught since read data is checked in both
                 ERROR cycles (section 6)
   ============= ==================================================================

6. Misses and weaknesses
========================

No run fails on the patched RTL, and the sign-off draw left no survivor. The
points below are open or were found by the hand-made mutants:

* The hand-made mutant that loads read data on a refused read survived the
  first testbench, because it shows only in the first ERROR cycle of a
  sub-word read of a mapped register. The datasheet now states that
  ``hrdata`` is 0 in both ERROR cycles, the bus master records the read data
  of the first cycle, every predicted ERROR read is checked in both cycles,
  and ``access_error`` reads ``ID`` and ``PARAMS`` by halfword, byte and
  misaligned word. The mutant then fails ``access_error`` and ``ahb``. The
  sign-off bench passed with these checks (``build/signoff/eco1_bench3``).
* The review draw of seed 2 left four survivors, all in core logic that ECO 1
  does not touch: ``u_counters.entry[28].filled`` inverted, ``u_migrate.last_face[1]``
  inverted, ``prefix_done`` stuck at 0 in the hold term of ``u_seq.prefix`` and
  ``scatter`` inverted in the start term of ``u_seq.drain``. With each, the
  workload and orders runs print the same figures as without it. The round-robin
  pointer ``last_face`` only sets the order between faces, which the datasheet
  leaves free (section 4.4). The other three were not analysed to the end. The
  draw still meets both bars.
* The branch ``cse_cdc.v`` line 201 (saturation of the core's step count) is
  not reached, as in release 2.0. It needs 131,072 steps without a status
  transfer.
* The bench's master continues after every ERROR. A transfer cancelled after an
  ERROR is tried only in the cancelled-transfer group.
* The runs use ``NUM_CELLS`` = 112 only.
* The failing run on release 2.0's RTL used a configuration outside the
  repository (section 3), so it is not repeated by any make target.
* Gate-level simulation, equivalence and the layout checks of ECO 1 are not
  covered by this document and were not run for it.
