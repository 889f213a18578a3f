..
   --------------------------------------------------------------------------
   interface.rst : ports, registers and port-level behaviour
   --------------------------------------------------------------------------

=================================
Gadulka-CSE Interface Datasheet
=================================

Gadulka-CSE (``gadulka_cse``) sorts the resident atoms of one home box by cell
after each integration step, streams the sorted box to the force pipeline with
cell markers, and sends departing atoms to the six neighbour tiles. This
datasheet gives what is seen at the ports and registers, fully enough to verify
the block from. Internal structure is in the Gadulka-CSE Specification.

1. Parameters
=============

The block has one sizing parameter.

.. table:: Parameters

   ============= ======= ===========================================================
   Name          Default Meaning
   ============= ======= ===========================================================
   ``NUM_CELLS`` 112     Counter-file entries. Multiple of 16, 96 to 160. The cell
                         grid is 4 x 4 x (``NUM_CELLS``/16) in x, y and z.
   ============= ======= ===========================================================

2. Ports
========

Every port belongs to one interface, named by its prefix. Inputs are sampled and
outputs change on the rising edge of the interface clock.

.. table:: Clocks, reset and scan

   ================ === ===== ========================================================
   Port             Dir Width Description
   ================ === ===== ========================================================
   ``clk``          in  1     Core clock, 1.0 GHz.
   ``rst_n``        in  1     Core reset, active low, asynchronous to every clock.
   ``fclk``         in  1     Fabric clock, 400 MHz, asynchronous to ``clk``.
   ``scan_en``      in  1     Scan shift enable. Must be 0 in functional operation.
   ``scan_in``      in  16    Scan chain inputs. Chains 0 to 14 are on ``clk``,
                              chain 15 on ``fclk``.
   ``scan_out``     out 16    Scan chain outputs. Held at 0 in the RTL and driven
                              by the chains in the netlist.
   ================ === ===== ========================================================

The integrator input, force pipeline output and egress are valid/ready interfaces
on ``clk``. A transfer takes place on a rising edge at which both valid and ready
are 1. A source that asserts valid must hold valid and its data until the
transfer. The block never makes its own valid depend on the ready it receives.

.. table:: Integrator input (``clk``)

   =============== === ===== =========================================================
   Port            Dir Width Description
   =============== === ===== =========================================================
   ``in_valid``    in  1     A beat is offered.
   ``in_ready``    out 1     The block takes the beat.
   ``in_data``     in  256   Two records. Lane 0 is bits 127:0, lane 1 bits 255:128.
   ``in_keep``     in  2     Bit i is 1 when lane i carries a record.
   ``in_last``     in  1     The beat is the last of the step.
   =============== === ===== =========================================================

.. table:: Force pipeline output (``clk``)

   =============== === ===== =========================================================
   Port            Dir Width Description
   =============== === ===== =========================================================
   ``fp_valid``    out 1     A beat of the sorted box is offered.
   ``fp_ready``    in  1     The force pipeline takes the beat.
   ``fp_data``     out 256   Two sorted records, lane 0 in bits 127:0.
   ``fp_keep``     out 2     Bit i is 1 when lane i carries a record.
   ``fp_first``    out 2     Bit i is 1 when the record of lane i is the first of its
                             cell.
   ``fp_cell``     out 16    Cell key of each lane, lane 0 in bits 7:0.
   ``fp_last``     out 1     The beat is the last of the box.
   =============== === ===== =========================================================

.. table:: Migration egress (``clk``)

   =============== === ===== =========================================================
   Port            Dir Width Description
   =============== === ===== =========================================================
   ``eg_valid``    out 1     A departing record is offered.
   ``eg_ready``    in  1     The neighbour link takes the record.
   ``eg_data``     out 128   The record, rebased to the neighbour's frame.
   ``eg_face``     out 3     The face that the atom left through (table 4).
   =============== === ===== =========================================================

.. table:: AHB-Lite slave (``fclk``)

   =============== === ===== =========================================================
   Port            Dir Width Description
   =============== === ===== =========================================================
   ``hresetn``     in  1     Fabric reset, active low. Deasserted synchronously to
                             ``fclk``.
   ``hsel``        in  1     Slave select.
   ``haddr``       in  12    Byte address.
   ``htrans``      in  2     Transfer type. Only bit 1 is read, because SEQ and NONSEQ
                             are treated alike.
   ``hwrite``      in  1     Write when 1.
   ``hsize``       in  3     Transfer size. Only 3'b010 (word) is accepted.
   ``hwdata``      in  32    Write data, in the data phase.
   ``hready``      in  1     The previous transfer on the bus has ended.
   ``hreadyout``   out 1     This slave's data phase ends. Follows ``hresetn`` at once:
                             1 while ``hresetn`` is 0.
   ``hresp``       out 1     0 for OKAY, 1 for ERROR. Follows ``hresetn`` at once:
                             OKAY while ``hresetn`` is 0.
   ``hrdata``      out 32    Read data, in the data phase.
   =============== === ===== =========================================================

3. Record format
================

A record is 128 bits. Positions are two's complement fixed point in the tile
frame. The block never changes a field other than the one position that a
departure rebases.

.. table:: Record fields

   ========= ======= ===========================================
   Bits      Field   Format
   ========= ======= ===========================================
   19:0      ``px``  Position x, signed
   39:20     ``py``  Position y, signed
   59:40     ``pz``  Position z, signed
   75:60     ``vx``  Velocity x, signed
   91:76     ``vy``  Velocity y, signed
   107:92    ``vz``  Velocity z, signed
   123:108   ``id``  Atom ID
   127:124   ``typ`` Atom type
   ========= ======= ===========================================

4. Operation
============

4.1 Steps
---------

A step begins with the first input transfer after the block has become ready and
ends with the force pipeline's transfer of the beat that has ``fp_last`` = 1. A
step runs through four phases. INTAKE takes beats until the beat with
``in_last`` = 1. PREFIX, SCATTER and DRAIN follow without further input.
``in_ready`` is 0 from the transfer of the ``in_last`` beat until the first
``clk`` edge after the transfer of the ``fp_last`` beat, at which it returns to 1
unless a condition below holds it at 0. The next step can therefore take its
first beat at the second edge after the ``fp_last`` transfer. Departing records
leave on the egress at any time, also during later steps.

``in_ready`` is also 0 while the core is in reset, while the core holds no
configuration (section 6.2), and while records in flight could exceed the free
space of a face FIFO (section 4.4). A beat with ``in_keep`` = 2'b00 is legal and
carries no record, and so is a last beat with no record.

4.2 Classification and cell key
-------------------------------

Each record with its ``in_keep`` bit set is classified with the configuration
that the step uses (section 6.2). For each axis a in x, y and z the block forms
the offset d = p - ``ORIGIN_a`` as a 21-bit signed value.

The record is a resident when 0 <= d < ``LENGTH_a`` on all three axes. Its index
on each axis is i = (d x ``RECIP_a``) >> 24, with d taken as a 20-bit unsigned
value and the product exact. An index above the last cell of its axis is clamped
to the last cell, which is 3 for x and y and ``NUM_CELLS``/16 - 1 for z. The
cell key is 16 iz + 4 iy + ix.

Otherwise the record departs through the first axis, in the order x, y, z, whose
offset is out of range. Only that axis is rebased, by one box length and modulo
2^20, as the table of faces gives.

.. table:: Faces

   =========== ====================== ======================
   ``eg_face`` Condition              Rebased position
   =========== ====================== ======================
   0           d < 0 on x             px + ``LENGTH_X``
   1           d >= ``LENGTH_X`` on x px - ``LENGTH_X``
   2           d < 0 on y             py + ``LENGTH_Y``
   3           d >= ``LENGTH_Y`` on y py - ``LENGTH_Y``
   4           d < 0 on z             pz + ``LENGTH_Z``
   5           d >= ``LENGTH_Z`` on z pz - ``LENGTH_Z``
   =========== ====================== ======================

4.3 Sorted output
-----------------

The residents of a step are numbered in arrival order, lane 0 of a beat before
lane 1. The first 1,024 are kept. Each later resident is dropped, counted in
``DROPPED`` and sets ``ERRORS.OVERFLOW``.

The drain sends the kept residents as a stable sort by cell key. Records of one
cell leave in arrival order and only non-empty cells appear. Sorted record k
(from 0) travels in beat k/2, in lane 0 for even k and lane 1 for odd k. Every
beat but the last has ``fp_keep`` = 2'b11. The last beat has ``fp_last`` = 1 and
``fp_keep`` = 2'b01 when the count is odd. ``fp_first`` marks each record whose
cell differs from that of the record before it (record 0 is always marked).
``fp_cell`` carries the cell key of each lane that holds a record. A box with no
residents is sent as one beat with ``fp_keep`` = 2'b00 and ``fp_last`` = 1. In
lanes without a record, ``fp_first`` and ``fp_cell`` are 0 and ``fp_data`` is
not defined.

4.4 Egress
----------

Departing records are kept in six per-face FIFOs of 20 records each. Records of
one face leave in arrival order. The order between faces is free. The block
serves the faces with a word in their FIFO in a round robin, one word per turn
(two records, or one in a flushed word). A record may wait in the block until
its pair on the same face arrives or until the last beat of its step has been
taken, after which every waiting record is released. No accepted record is ever
lost or sent twice, whatever ``eg_ready`` does.

Space is counted per face in words of two records. A word counts from its first
record until it leaves the FIFO for the egress, so a record that waits for its
pair takes a word. A record is in flight in the 5 cycles after its transfer. Two
cycles after any cycle in which every face's words plus half the records in
flight, rounded up, come to at most 7 of its 10 words, ``in_ready`` is 1 unless
another condition of section 4.1 holds it at 0. Otherwise it may be 0, and the
step waits for the egress. The other 3 words take the beats that arrive
meanwhile.

4.5 Timing figures
------------------

The specification bounds two figures, which are defined from port events as
follows. Cycles are counted in ``clk`` edges.

.. table:: Timing figures

   ======================== ============================================================= =========
   Figure                   Definition                                                    Limit
   ======================== ============================================================= =========
   ``sort_cycles``          From the edge of a step's first input transfer to the first   under
                            edge at which ``fp_valid`` is 1 in that step. Measured at     1,300
                            every ``NUM_CELLS`` of section 1 on a full box of 1,024
                            residents in uniform occupancy (1,024/``NUM_CELLS``
                            rounded down or up to a cell, 9 or 10 at 112), in random
                            order, with ``in_valid`` held 1 and ``eg_ready`` held 1.
   ``drain_latency_cycles`` From the first edge at which ``fp_ready`` is 1, at or after   at most 6
                            the edge at which ``fp_valid`` first became 1 in a step, to
                            the edge of the step's first output transfer.
   ======================== ============================================================= =========

Every input transfer of a step leads to ``fp_valid`` within a bounded time. The
block offers the first beat at most 4 cycles after the sort has finished.

5. Registers
============

The registers are 32-bit words at word-aligned byte addresses. Bits not listed
read 0 and ignore writes. The words that the map below does not list are
unmapped: 0x008, 0x00C, 0x01C, 0x02C, 0x03C, 0x048, 0x04C, 0x05C and every word
from 0x068 to 0xFFC. An access to an unmapped word, a write to an RO register and
a read of the WO register ``COMMIT`` are refused with an ERROR response
(section 5.1).

.. table:: Register map

   ======= ================ ====== ============ ==========================================
   Address Name             Access Reset        Fields
   ======= ================ ====== ============ ==========================================
   0x000   ``ID``           RO     0x4353_4531  Block identifier
   0x004   ``PARAMS``       RO     fixed        [7:0] ``NUM_CELLS``, [11:8] z cells - 1
   0x010   ``ORIGIN_X``     RW     0            [19:0] box origin x, signed
   0x014   ``ORIGIN_Y``     RW     0            [19:0] box origin y, signed
   0x018   ``ORIGIN_Z``     RW     0            [19:0] box origin z, signed
   0x020   ``LENGTH_X``     RW     0            [19:0] box length x, unsigned
   0x024   ``LENGTH_Y``     RW     0            [19:0] box length y, unsigned
   0x028   ``LENGTH_Z``     RW     0            [19:0] box length z, unsigned
   0x030   ``RECIP_X``      RW     0            [23:0] cells per length x, times 2^24
   0x034   ``RECIP_Y``      RW     0            [23:0] cells per length y, times 2^24
   0x038   ``RECIP_Z``      RW     0            [23:0] cells per length z, times 2^24
   0x040   ``COMMIT``       WO     -            [0] write 1 to send the working set
   0x044   ``LINK``         RO     0            [0] BUSY, [1] HELD, [31:16] COMMIT_COUNT
   0x050   ``STEP_COUNT``   RO     0            [31:0] steps completed
   0x054   ``LAST_COMMIT``  RO     0            [15:0] commit count of the set used by
                                                the last completed step
   0x058   ``LAST_COUNTS``  RO     0            [10:0] residents kept, [27:16] departing
                                                records, of the last completed step
   0x060   ``ERRORS``       W1C    0            [0] OVERFLOW
   0x064   ``DROPPED``      WC     0            [15:0] dropped residents, saturating
   ======= ================ ====== ============ ==========================================

``PARAMS`` is fixed by the ``NUM_CELLS`` parameter (0x0000_0670 for 112).
The origin, length and reciprocal registers are working registers. They have no
effect until COMMIT sends them. A reciprocal is normally the number of cells on
its axis divided by the box length, times 2^24, rounded to nearest. The
departing count of ``LAST_COUNTS`` saturates at 4,095.

``COMMIT_COUNT`` counts accepted COMMIT writes since the fabric reset, and the
set that a COMMIT sends carries that count. ``BUSY`` is 1 while a configuration
transfer is open. ``HELD`` is 1 once a set has been committed since the fabric
reset.

``STEP_COUNT``, ``LAST_COMMIT`` and ``LAST_COUNTS`` are updated when the status of
a completed step arrives from the core. ``ERRORS`` and ``DROPPED`` accumulate:
each status update ORs its flags into ``ERRORS`` and adds its count to
``DROPPED``, until software clears them. Writing 1 to an ``ERRORS`` bit clears it,
and any write to ``DROPPED`` clears it (access WC). A status update that arrives on the same
edge as the clearing write is kept, so that no error is lost. A read returns the
value that the register takes at the ``fclk`` edge that ends the read's address
phase, including a write or a status update on that edge. ``BUSY`` is the
exception: it reads 1 when it is 1 before that edge or when an accepted COMMIT
ends its data phase on that edge. A step's status reaches the registers within
40 ``fclk`` cycles of the step's ``fp_last`` transfer, unless a core or fabric
reset intervenes.

5.1 AHB-Lite transfers
----------------------

The slave decodes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are 1
and ``hresetn`` is 1. IDLE and BUSY transfers get a zero-wait OKAY and have no
effect, whatever their address. A decoded transfer that the register map cannot
serve is refused. It gets an ERROR response and has no effect on any register or
on the core. The response is decided in the address phase, so the data of a
refused write is never used. The responses to decoded transfers are listed below.

.. table:: Responses to decoded transfers

   ============================================= =========== =============================
   Transfer                                      Release 2.1 Release 2.0
   ============================================= =========== =============================
   Word access that the register's access allows OKAY        OKAY
   ``hsize`` not word, or ``haddr[1:0]`` not 0   ERROR       ERROR
   Read or write of an unmapped word             ERROR       OKAY, reads 0, writes ignored
   Write to an RO register                       ERROR       OKAY, write ignored
   Read of ``COMMIT``                            ERROR       OKAY, reads 0
   Write to ``COMMIT`` while ``BUSY`` is 1       ERROR       ERROR
   ============================================= =========== =============================

Release 2.1 replaces the OKAY responses of release 2.0 to unmapped words, to
writes to RO registers and to reads of ``COMMIT``. Tile software that relies on
them must change with release 2.1.

The ERROR response takes two cycles: ``hreadyout`` = 0 with ``hresp`` = 1, then
``hreadyout`` = 1 with ``hresp`` = 1, and ``hrdata`` is 0 in both cycles. A
transfer refused for more than one reason gets one ERROR response. The address phase of the next transfer ends with the
second cycle, and that transfer is served normally. Every other transfer
completes with zero wait states and OKAY. ``hreadyout`` is never held low for the
core.

A write to ``COMMIT`` while ``BUSY`` is 1 is refused whatever its data. Software
reads ``BUSY`` or retries. A write to ``COMMIT`` with bit 0 clear has no effect.
Writes to the working registers are accepted at any time.

6. Configuration and status transfer
====================================

6.1 Configuration
-----------------

COMMIT copies the working registers and ``COMMIT_COUNT`` into a hold register and
opens a four-phase transfer to the core. ``BUSY`` is 1 until the transfer has
closed. The core keeps the received set as pending.

6.2 Use of a set by a step
--------------------------

A step uses the pending set received before its first input transfer. A set that
arrives while a step runs is used by the next step, so a COMMIT during a step
never changes that step. ``LAST_COMMIT`` tells software which set a step used.

After a core reset the core holds no set and ``in_ready`` stays 0. When the
fabric side holds a committed set (``HELD`` = 1), it sends that set again in a
configuration transfer, without software action. Before the first COMMIT after
both resets, ``in_ready`` stays 0.

6.3 Status
----------

At the end of each step (the ``fp_last`` transfer) the core updates its own status
accumulators. It adds one to the steps completed, ORs in the overflow flag and
adds the dropped count, and replaces the commit count, residents and departing
records with those of the step. The accumulators are
sent to the fabric side under a four-phase transfer and cleared in the core when
the transfer takes them, so a step never waits for the fabric and nothing is
counted twice.

7. Resets
=========

The two resets act independently.

.. table:: Reset behaviour

   ============= ==================================================================
   Reset         Effect
   ============= ==================================================================
   ``rst_n``     Asynchronous assertion. The core enters reset 2 to 3 ``clk``
                 cycles after ``rst_n`` falls and leaves it 3 cycles after it
                 rises. While in reset, ``in_ready``, ``fp_valid`` and
                 ``eg_valid`` are 0. The reset ends the step, empties the face
                 FIFOs, clears the core's configuration and status accumulators,
                 and keeps every AHB register.
   ``hresetn``   May assert at any time, deasserts synchronously to ``fclk``.
                 While it is 0, ``hreadyout`` is 1,
                 ``hresp`` is OKAY and no register is written. The registers
                 return to their reset values. A running step is not disturbed and
                 keeps its set. The first ``fclk`` cycle after ``hresetn`` rises
                 can carry an address phase, which is served normally.
   ============= ==================================================================

After a core reset the integrator must start a new step. Records taken before the
reset and not yet sent are lost, which includes records waiting in the face
FIFOs. A configuration or status transfer that a reset interrupts completes or
restarts without a mixed set: the core uses either the complete old set or the
complete new one.

8. Concurrent requests
======================

Where two requests meet on one address or resource, the outcome is as follows.

.. table:: Concurrent requests

   ====================================================== =====================================================
   Case                                                   Outcome
   ====================================================== =====================================================
   Both lanes of a beat in one cell                       Lane 0 is sorted ahead of lane 1. No stall.
   Back-to-back beats to one cell                         No stall.
   Both scatter lanes on one sorted bank                  Lane 0 first, lane 1 one cycle later. Seen only in
                                                          ``sort_cycles``.
   One beat completes words on two faces                  Both words are kept. Order between faces is free.
   FIFO write and egress read in one cycle                The write goes first. The egress may wait a cycle.
   COMMIT during a step                                   Accepted. The step keeps its set, the next step uses
                                                          the new one.
   COMMIT while ``BUSY``                                  ERROR response, no effect.
   COMMIT while the core is in reset                      Accepted if not ``BUSY``, and the transfer completes
                                                          after the core reset ends. With ``HELD`` = 1, ``BUSY``
                                                          is 1 from at most 7 ``fclk`` cycles after ``rst_n``
                                                          falls until the transfer of the held set (section 6.2)
                                                          has closed after the core reset.
   Status update and software clear on one edge           The update is kept.
   AHB access during ``hresetn`` = 0                      Ignored, OKAY, zero wait, also where it would be
                                                          refused.
   ``hresetn`` falls during an ERROR response             The response ends at the first ``fclk`` edge at which
                                                          ``hresetn`` is 0, with ``hreadyout`` = 1 and OKAY from
                                                          then on. The refused transfer has no effect.
   Transfer behind a refused transfer                     Its address phase ends with the second ERROR cycle.
                                                          Served normally.
   AHB access in the first cycle after ``hresetn`` rises  Served normally.
   Input beat in the first cycle after core reset ends    Refused until a set is held (``in_ready`` = 0).
   ``hresetn`` falls in the data phase of a COMMIT         The core receives the complete new set or none.
   ====================================================== =====================================================

9. Scan
=======

Every register is a scan register. Sixteen chains run from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the ``clk`` registers and chain 15 the
``fclk`` registers, so no chain crosses a clock domain. The scan cell has only an
inverted output, so each chain inverts the data between scan cells. The chain
order is written by the flow. In shift mode both clocks run at 100 MHz with
``scan_en`` = 1.
