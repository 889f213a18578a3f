..
   --------------------------------------------------------------------------
   specification.rst : block plan, floorplan and clocking
   --------------------------------------------------------------------------

===========================
Gadulka-CSE Specification
===========================

1. Design
=========

Gadulka-CSE (``gadulka_cse``) is the cell-sort and migration engine of one node
tile of the molecular-dynamics accelerator. After each integration step it takes
the updated atom records of its home box from the integrator, sorts the resident
atoms by cell into a dense sorted store, streams the sorted box to the force
pipeline with cell markers, and sends departing atoms to the six neighbour tiles
through per-face FIFOs. It is implemented flat as one level on ASAP7, with about
48,000 standard cells and nine SRAM macros. One layout is built for a core clock
of 1.25 GHz and signed off at two speed grades, 1.0 GHz and 1.25 GHz (SS, 0.63 V,
100 C). The grades share the function, the floorplan rules, the interfaces and
the port budgets in nanoseconds.

A step runs through four phases in order.

* INTAKE accepts two records per cycle, classifies them, counts the residents
  per cell and writes them to the staging store in arrival order. Departing
  records go to the migration unit.
* PREFIX turns the per-cell counts into start offsets in place.
* SCATTER reads the staged records, recomputes their cell keys, and writes each
  record into the sorted store at its cell's next offset.
* DRAIN streams the sorted store to the force pipeline in cell order.

The input stays closed from the last beat of a step until the drain has sent
its last beat. Departing records leave on the egress at any time. What is seen
at the ports and registers, including the record format, the cell key, the
faces, the ordering rules and the reset behaviour, is defined in the Gadulka-CSE
Interface Datasheet and is not repeated here.

2. Records
==========

A record is the 128-bit word of the Gadulka-CSE Interface Datasheet, section 3.
It is stored unchanged in the staging and sorted stores. A staging word holds
the record alone, with no room for its cell key, so SCATTER recomputes the key
through the two quantizer lanes, which are idle in that phase. The key is
therefore the same in INTAKE and SCATTER only if the configuration does not
change within a step, which the configuration transfer guarantees (section 3.7).

A departing record is rebased in the migration unit and paired with the next
record of the same face into a 256-bit FIFO word, lane 0 in the lower half. Each
half carries a valid bit, so that a word flushed with one record at the end of a
step is sent as one egress record.

3. Units and pipeline
=====================

3.1 Modules
-----------

The block is built from the modules below, one module per file.

.. table:: Modules

   ========================= ==================================================================
   Module                    Function
   ========================= ==================================================================
   ``gadulka_cse``           Top level. Instances and wiring only.
   ``cse_quantizer``         One classification lane, instantiated twice. Subtracts the box
                             origin, checks the bounds, multiplies by the reciprocal cell
                             width, clamps each axis index to its last cell and forms the
                             cell key. Four pipeline stages, with the product split
                             between the second and the third.
   ``cse_counter_file``      ``NUM_CELLS`` counters of 11 bits in flops, with two lane
                             updates per cycle and the merge of two lanes on one cell. Holds
                             the counts in INTAKE, the offsets after PREFIX and the write
                             pointers in SCATTER. Keeps a vector of non-empty cells.
   ``cse_prefix_sum``        Exclusive scan over the counter file, two entries per cycle, in
                             place. Reads, sums and writes a pair in three cycles.
   ``cse_scatter``           Reads two staged records per cycle, takes their sorted addresses
                             from the counter file, and writes them through a 2x4 crossbar
                             into the sorted banks. Stalls lane 1 for one cycle on a bank
                             conflict.
   ``cse_drain``             Reads two consecutive sorted records per cycle, finds the next
                             two non-empty cells, adds the cell markers and drives the
                             ``fp_`` port through a three-entry output buffer.
   ``cse_migrate``           Selects the face, rebases the crossed axis, pairs records per
                             face, queues completed words for the FIFO macro, keeps the
                             per-face credit and serves the egress.
   ``cse_stage_store``       Four 256x128 banks in arrival order.
   ``cse_sorted_store``      Four 256x128 banks in cell order.
   ``cse_sequencer``         Phase control, overflow detection and the step's status.
   ``cse_ahb_regs``          AHB-Lite slave, working, link and status registers.
   ``cse_cdc``               Configuration and status transfers and the set request level.
   ``cse_sram_256x128``      Wrapper of the 256x128 macro, with its clock gate and read
                             capture.
   ``cse_sram_64x256``       Wrapper of the 64x256 macro, with its clock gate.
   ``cse_clock_gate``        Wrapper of the integrated clock gate cell.
   ``cse_sync``              Wrapper of the two-flop synchronizer.
   ========================= ==================================================================

3.2 Pipeline registers
----------------------

The pipeline depths fixed by the design are listed below. Every SRAM read port is
registered before any logic, because the macro's clock-to-output leaves little
of the cycle (section 9.4).

.. table:: Pipeline registers

   ======================= ================================================================
   Place                   Registers
   ======================= ================================================================
   Quantizer               Four stages per lane. Stage 2 registers the product as three
                           carry-save rows, and stage 3 adds them.
   Lane swap               One registered 2x2 swap after the quantizers.
   Counter file            Lane selects and same-cell merge registered one stage ahead of
                           the entries.
   Prefix sum              The pair read from the counter file registered before it is
                           summed, and the sums registered before they are written.
   Scatter                 Sorted addresses registered before the bank-conflict decision.
                           One register stage in the crossbar, at the inner corner of the
                           floorplan.
   SRAM read data          One register on every read port.
   Drain output            Three-entry output buffer, with ``fp_ready`` registered. The
                           output entry is the ``fp_`` port register.
   Egress output           ``eg_valid``, ``eg_data`` and ``eg_face`` registered at the
                           port.
   Step end                The last transfer registered before it ends the step.
   ======================= ================================================================

3.3 Intake
----------

Both quantizer lanes classify one record each per cycle. After the quantizers, a
registered 2x2 lane swap sends the resident with the even staging index to
banks 0 and 2 and the odd one to banks 1 and 3. The swap is steered by the parity
of the resident count, so a departure or an ``in_keep`` gap never breaks the bank
order. The counter file counts the residents. Each entry increments itself by 0,
1 or 2 from registered one-hot selects, so the ``NUM_CELLS``-entry read multiplexer is not
in the increment loop and back-to-back records to one cell never stall.
Residents beyond 1,024 are dropped and counted by the sequencer.

3.4 Prefix and scatter
----------------------

PREFIX converts the counts into exclusive start offsets, two entries per cycle.
A pair is read in one cycle, summed in the next and written in the third, so
the counter file's read multiplexer, the sums and the write-back broadcast are
in different cycles.
The first staging reads of SCATTER are issued during the last cycles of PREFIX,
so that the first pointer read follows the last prefix write and the added
quantizer latency stays hidden.

SCATTER reads the staged records of indices 2j and 2j+1 in one cycle. Each lane
reads its cell's pointer through the counter file's read multiplexer and the
entry advances. Lane 0 carries the earlier record and gets the lower address, so
the sort is stable. When both registered addresses fall in one sorted bank,
lane 0 writes and lane 1 writes one cycle later.

3.5 Drain
---------

The drain reads two consecutive sorted records (2k and 2k+1) per cycle, which
always lie in different banks (section 4.2). A beat can end one cell and hold
the whole of the next, so the cell walk takes the two lowest non-empty cells of
the occupancy vector in each cycle, reads their ends on the counter file's two
read ports and queues them in a five-entry cell queue. A pair enters the queue
while it holds three cells or fewer, which keeps at least two cells ahead of
the beat issue whatever the occupancy. The output buffer registers
``fp_ready``, so the force pipeline's ready never reaches an SRAM enable in
the same cycle. With the ready registered, four beats can be in flight
between a read and the port, and the buffer's third entry keeps the drain at
one beat per cycle. The live ``fp_ready`` still decides the port's handshake.
The buffer's valid bits and clock-gate enables are formed from registers for
both of its values, and ``fp_ready`` selects between them last. The step ends
on the registered copy of the last transfer, one cycle after it, so the phases,
``in_ready`` and the step's clear never wait on ``fp_ready``.

3.6 Migration
-------------

A departing record has its face decided and its crossed axis rebased, and it
then waits in its face's pairing register for the next record of the same face.
A completed word enters a four-word write queue, which takes up to two words per
cycle. The queue writes one word per cycle into the 64x256 macro. The macro
performs one operation per cycle, and a write goes ahead of an egress read.
After the last beat of a step, every half-filled word is flushed into the queue
with one valid half. The egress serves the non-empty faces in turn. Each face
keeps a registered non-empty flag and looks up the upper-half flag of its head
word in parallel, so the round robin only selects among registered values.
``eg_ready`` reaches the egress buffer's count, read pointer, output valid and
clock gate as the last select between outcomes formed from registers, and the
egress outputs come straight from their registers.

Space is counted per face in words. A word is reserved by credit when the face
of a record is decided. The credit counts the words in the macro, the words in
the write queue, the pairing registers and the records still in the pipeline.
``in_ready`` falls from the registered credit counts while the records in flight
could exceed the free space of any face.

The queue depth follows from the worst burst. A pairing register holds at most
one record per face. With one unpaired record on each of the six faces, three
beats with departures on faces 0 and 1, 2 and 3, and 4 and 5 complete six words
in three cycles, while the macro writes three. The excess of three words is held
in the queue, and the queue's occupancy is part of the credit, so no accepted
record is lost.

3.7 Configuration and status
----------------------------

Software writes the working registers and then COMMIT, which copies them and the
commit count into a hold register and opens a four-phase transfer to the core.
The core keeps the received set as pending and loads it at the next step start.
The AHB response to a COMMIT is decided in the address phase. A COMMIT while a
transfer is open receives an ERROR response, and ``hreadyout`` is never held low
while waiting for the core.

At the end of every step the core adds the step to its status accumulators. The
overflow flag is ORed, and the dropped count and the step count are added. The
commit count and the resident and departing counts are replaced by those of the
latest step. The accumulators are sent to the fabric under a second four-phase
transfer and cleared in the core when the transfer takes them, so a step never
waits for the fabric. On the fabric side ``ERRORS`` is ORed and ``DROPPED`` and
``STEP_COUNT`` are added from each status bundle until software clears them,
while ``LAST_COMMIT`` and ``LAST_COUNTS`` are overwritten.

4. Memories
===========

4.1 Macros
----------

The nine macros are those of the ASAP7 platform, each used through a wrapper.

.. table:: SRAM macros

   ========================================= ===================== ============= =============
   Instances                                 Macro                 Size (um)     Use
   ========================================= ===================== ============= =============
   ``u_stage.bank0`` to ``u_stage.bank3``    ``fakeram_256x128``   16.72 x 84.0  Staging store
   ``u_sorted.bank0`` to ``u_sorted.bank3``  ``fakeram_256x128``   16.72 x 84.0  Sorted store
   ``u_migrate.fifo_ram``                    ``fakeram7_64x256``   33.25 x 46.8  Face FIFOs
   ========================================= ===================== ============= =============

Both macros have one port, with their signal pins on M4 along the west edge and
their supply pins as M4 stripes across the macro. They come with a typical
timing view only (0.7 V, 25 C) and with no GDS. Every timing, power and layout
figure that rests on them is therefore an estimate. The platform ships no
simulation model of the 64x256 macro, so the project writes one for the
testbench.

4.2 Address maps
----------------

Records are addressed by a 10-bit index n, which is the resident's arrival index
in the staging store and its sorted position in the sorted store. The FIFO macro
is addressed by face.

.. table:: Address maps

   ============ ============================================ =============
   Store        Bank                                         Word
   ============ ============================================ =============
   Staging      n[1:0]                                       n[9:2]
   Sorted       n[1:0] ^ n[3:2] ^ n[5:4] ^ n[7:6] ^ n[9:8]   n[9:2]
   Face FIFOs   single macro                                 10f to 10f+9
   ============ ============================================ =============

The staging map places consecutive arrivals in consecutive banks, so each
SCATTER read of indices 2j and 2j+1 finds them in different banks.

The sorted map folds all five bit pairs of the index into the bank. In a
uniform box of 8 residents to a cell (a full box at ``NUM_CELLS`` = 128), every
start offset is a multiple of 8, and a bank taken from n[1:0] alone would repeat
with the rank inside the cell. The fold removes every conflict for arrival on
a lattice of 2 x 2 x 2 sites to a cell in any loop order, and for arrival in the
previous step's sorted order. The pair 2k and 2k+1 differs only in bit 0, so
the drain's two reads always fall in different banks. The conflict counts of
random orders are given in section 9.1.

Face f (``eg_face``) uses the ten words 10f to 10f+9 of the 64x256 macro as a
circular buffer. Words 60 to 63 are not used.

4.3 SRAM clock gates
--------------------

Each wrapper clocks its macro through a clock gate of its own, the instance
``macro_gate`` of ``cse_clock_gate``, whose gated clock drives the macro's
``clk`` pin. The gate opens on the wrapper's ``clock_enable`` input, which the
unit that drives the macro forms from its own registers through a few gates.
The enable is therefore settled early in the cycle, and it is high in every
cycle in which the macro's ``ce`` is high. ``ce``, ``we``, the address and the
write data are the same as without the gate. The read capture of the 256x128
wrapper keeps its own gate (``capture_gate``) on ``clk``. The 64x256 macro's
read data is registered in the egress buffer slots of ``cse_migrate`` (section
3.6).

The enable of each macro is the OR of the terms below. In the table,
``reads_left`` of the scatter is ``started & (issue_index != pair_total)`` and
``reads_left`` of the drain is ``counts_final & ~issue_done``.

.. table:: SRAM clock enables

   ============================ ====== ======================================= ==================================
   Macros                       Access Term                                    Registers
   ============================ ====== ======================================= ==================================
   ``u_stage.bank0``, ``bank2`` Write  ``intake_mode & slot_valid[0]``, with   ``intake_mode`` (sequencer),
                                       ``even_upper`` 0 for bank 0 and 1 for   ``slot_valid``, ``even_upper``
                                       bank 2                                  (``cse_stage_store``)
   ``u_stage.bank1``, ``bank3`` Write  ``intake_mode & slot_valid[1]``, with   ``intake_mode`` (sequencer),
                                       ``odd_upper`` 0 for bank 1 and 1 for    ``slot_valid``, ``odd_upper``
                                       bank 3                                  (``cse_stage_store``)
   ``u_stage.bank0``, ``bank1`` Read   Scatter ``reads_left``, with            ``started``, ``issue_index``,
                                       ``issue_index[0]`` 0                    ``pair_total`` (``cse_scatter``)
   ``u_stage.bank2``, ``bank3`` Read   Scatter ``reads_left``, with            ``started``, ``issue_index``,
                                       ``issue_index[0]`` 1                    ``pair_total`` (``cse_scatter``)
   ``u_sorted.bank0`` to        Write  ``write_enable[b]`` of bank b           Crossbar register
   ``bank3``                                                                   ``write_enable`` (``cse_scatter``)
   ``u_sorted.bank0`` to        Read   Drain ``reads_left``                    ``counts_final`` (``cse_scatter``),
   ``bank3``                                                                   ``issue_done`` (``cse_drain``)
   ``u_migrate.fifo_ram``       Write  ``write_go``, a word in the queue       ``queue_count`` (``cse_migrate``)
   ``u_migrate.fifo_ram``       Read   A face with ``has_words`` set, and      ``has_words`` of each face,
                                       ``buffer_room``                         ``read_pending``,
                                                                               ``buffer_count`` (``cse_migrate``)
   ============================ ====== ======================================= ==================================

The staging read terms come from the scatter's issue registers and not from
the sequencer's phase, because the first staging reads are issued during the
last cycles of PREFIX (section 3.4). The sorted read term is taken from
registers ahead of the drain's issue decision, which arrives too late in the
cycle for a clock gate. The write terms and the FIFO macro's read term follow
the accesses cycle by cycle. The staging and sorted read terms stay high
through a step's reads of the store, so those banks are also clocked in the
cycles between reads. Each ``ce`` implies its enable for any values of the
registers, so the relation holds before reset as well.

The test enable of every SRAM clock gate is ``scan_en`` (section 5.2).

Each wrapper holds an assertion, checked at every rising edge of ``clk`` in
every testbench run, that fails a cycle with ``test_enable`` at 0, ``ce`` at 1
and ``clock_enable`` not at 1. Its message names the wrapper module, and the
simulator adds the instance.

5. Clocks, resets and modes
===========================

5.1 Clocks and modes
--------------------

The block has two clocks. ``clk`` runs the core and ``fclk`` the AHB-Lite slave
and its registers. Their functional frequencies are those of the Gadulka-CSE
Interface Datasheet, section 2. The two clocks have no phase relation.

.. table:: Clocks

   ======== ================ ================== =================
   Clock    Scan shift (ns)  Setup uncertainty  Hold uncertainty
   ======== ================ ================== =================
   ``clk``  10               30 ps              10 ps
   ``fclk`` 10               75 ps              10 ps
   ======== ================ ================== =================

The block has two modes. In ``func``, ``scan_en`` is held at 0 by case analysis.
In ``shift``, both clocks run from their own ports at the shift period and
``scan_en`` is left free, timed as an input, so that its buffer tree to every
scan multiplexer and clock-gate test enable is timed in one of the modes.

5.2 Scan
--------

Every register is a scan register (ASAP7 SDFH, with an inverting output only).
Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``fclk`` registers,
so no chain crosses a clock domain and no lockup latch is needed. The two stages
of every synchronizer are adjacent in their chain, and no chain ends on a first
stage. The flow writes the chain order.

The SRAM clock gates take ``scan_en`` as their test enable, as every other gate
does, so the macros are clocked in shift and are read or written wherever the
shifting registers drive ``ce`` and ``we``. No logic blocks these accesses,
because no macro is observed by scan, the block is reset after a scan test and
every step writes a macro's words before it reads them.

5.3 Resets
----------

No register has an asynchronous reset, because no ASAP7 scan flop has one.
Datapath registers carry no reset.

``rst_n`` is asynchronous to both clocks. It enters a two-flop synchronizer in
the core domain next to its pin and is then distributed through a registered
reset tree. The synchronizer and tree give the reset latency stated in the
Gadulka-CSE Interface Datasheet, section 7, which also gives the outputs held
during reset.

``hresetn`` can be asserted asynchronously and is deasserted synchronously to
``fclk``. It is used directly as the synchronous reset of the fabric registers,
so the slave serves an address phase in the first ``fclk`` cycle after reset.

5.4 Clock-domain crossings
--------------------------

Three groups of signals cross between the domains, as listed below.

.. table:: Crossings

   ================== =========== ==========================================================
   Crossing           Direction   Method
   ================== =========== ==========================================================
   Configuration set  fclk to clk Held bundle under a four-phase request and acknowledge.
   Status bundle      clk to fclk Held bundle under a four-phase request and acknowledge.
   Set request        clk to fclk Level through a two-flop synchronizer.
   ================== =========== ==========================================================

Each bundle is sent from a hold register without reset. The configuration hold
register loads on the same edge that raises the request, when COMMIT is accepted
with the request and the synchronized acknowledge both at 0. Its load enable has
no ``hresetn`` term. A request that escapes an asynchronous ``hresetn``
assertion therefore always carries a complete set, and a request that does not
escape leaves the core with its old set. Synchronizer flops have no reset. After
its own reset a sender raises a request only when its synchronized acknowledge
reads 0, so a transfer that a reset interrupts never delivers a mixed set.

After a core reset the core holds no set and ``in_ready`` stays 0. The core
raises the set request level while it holds no set. When the fabric side holds
a committed set (``HELD`` = 1) and no transfer is open, it sends the set from its
hold register again, without software action. Before the first COMMIT after both
resets there is no set to send, and ``in_ready`` stays 0.

6. Floorplan
============

6.1 Outline
-----------

The outline is an L around the integrator, which occupies a notch in the
northeast corner of the bounding box, one third of the width and 40% of the
height. The L area is therefore 0.8667 W H for a W x H bounding box. The outline
is sized for a starting utilization of 52% over the L area, counting both cells
and macros. The cell area is an estimate for 48,000 cells and is replaced by
the figure of the first placed netlist.

.. table:: First outline

   ============================================== ===================
   Quantity                                       Value
   ============================================== ===================
   Macro area, 8 x 16.72 x 84.0 + 33.25 x 46.8    12,792 um2
   Cell area, estimate                            6,300 um2
   L area, (cell area + macro area) / 0.52        36,715 um2
   Bounding box, W = H                            about 206 x 206 um
   Notch, W/3 x 0.4 H                             about 69 x 82 um
   ============================================== ===================

The outline is set again from the first placed netlist and frozen at RTL freeze.
The die is drawn as the L polygon where the tools accept it, and otherwise as the
bounding box with hard placement and routing blockages over the notch on every
layer.

6.2 Regions
-----------

The macros and logic are placed where the data flow leads, as listed below. The
inner corner is the southwest corner of the notch.

.. table:: Regions

   ===================================== ===============================================================
   Region                                Contents
   ===================================== ===============================================================
   Inner corner, next to both notch      Input registers, both quantizer lanes, lane swap, counter
   edges                                 file, prefix sum, sequencer, crossbar register stage, reset
                                         synchronizer.
   Northwest leg, under the north edge   Staging banks 0 and 2, written by lane 0.
   Southeast leg, against the east edge  Staging banks 1 and 3, written by lane 1.
   West edge, two columns of two         Sorted banks 0 to 3, with the drain east of them.
   South edge, middle                    FIFO macro, migration logic, AHB-Lite slave, configuration
                                         and status crossings.
   ===================================== ===============================================================

Every macro faces its pin edge to the logic that drives it, with a channel of at
least 10 um along that edge. The scatter crossbar crosses the inner corner once,
through its register stage, and the drain stays inside the west leg.

6.3 Pin sides
-------------

Each interface sits on the edge next to its logic. The sides are listed below.

.. table:: Pin sides

   ================================================ ================================
   Ports                                            Edge
   ================================================ ================================
   ``in_data[127:0]`` (lane 0)                      Notch west edge
   ``in_data[255:128]`` (lane 1)                    Notch south edge
   ``in_valid``, ``in_ready``, ``in_keep``,         Notch edges, at the inner corner
   ``in_last``
   ``clk``, ``rst_n``                               Notch edges, at the inner corner
   ``fp_`` ports                                    West edge
   ``eg_`` ports, AHB-Lite ports, ``fclk``          South edge
   ``scan_en``, ``scan_in``, ``scan_out``           South edge
   ================================================ ================================

Signals are routed on M1 to M7. M8 and M9 carry power only.

7. Power grid
=============

The grid is built from the layers below.

.. table:: Power grid layers

   ========== ===================================================================
   Layers     Use
   ========== ===================================================================
   M1, M2     Standard cell rails.
   M5, M6     Straps over the whole L, also over the macros, where they reach
              the macros' M4 supply stripes.
   M8, M9     Mesh, power only. The block is fed on its M9 straps.
   ========== ===================================================================

The static drop limit is 2% of the supply on each rail. The analysis assumes
4 mW for each 256x128 macro and 3 mW for the 64x256 macro at 1 GHz, and the
standard cells' power from the activity of the sustained workload run. The block
is fed on its M9 straps at the tile's bump sites, which are assumed to be 50 um
apart for each rail. In a hierarchy the drops of the levels add, so the 2% of
this block is its share of the tile's limit. The Gadulka-CSE Integration Notes
state both assumptions for the tile.

8. Clock structure
==================

``clk`` and ``fclk`` each have a buffered tree built for their registers. The
nine SRAM clock pins are joined to the ``clk`` tree after it is built, so that
they are balanced against the registers that read the macros. The ``fclk`` tree
stays in the south region with the slave.

Clock gates are ASAP7 integrated clock gate cells behind the ``cse_clock_gate``
wrapper. Their test enable is driven by ``scan_en``, so every gated register
shifts in ``shift`` mode. A gated register is written on every edge of its
gated clock, so the gate takes the place of its load multiplexer.

Registers that hold their value in most cycles are gated. In the release 1.1
power report (TT, activity of the sustained workload run, run 33) an ungated
flop that rarely loads drew 1.15 to 1.2 uW, almost all of it at its clock pin,
against 0.23 to 0.4 uW behind a gate. The block has 178 gates. Nine of them
clock the SRAM macros (section 4.3). The input register, the quantizer stages
and configuration copies, the staging and scatter registers, the SRAM read
captures, the drain output buffer and the active set use 30, and the register
groups below use the other 139.

.. table:: Gated register groups

   ===================== ================================== ======= ==========================================
   Unit                  Registers                          Gates   Enable
   ===================== ================================== ======= ==========================================
   ``cse_counter_file``  ``value`` and ``filled`` of each   112     Step clear, prefix write of the entry, or
                         entry                                      a count of the entry while ``hold`` is 0
   ``cse_migrate``       Write queue slot: word, face and   4       A word written into the slot
                         upper flag
   ``cse_migrate``       Pairing register of each face      6       A record of lane 0 or 1 taken to wait
                                                                    for its partner
   ``cse_migrate``       Egress buffer slot: record, face   4       Macro read data written into the slot
   ``cse_migrate``       ``eg_data`` register               1       ``take_record``
   ``cse_migrate``       Upper-half table                   1       ``write_go``
   ``cse_migrate``       Tail pointer of each face          6       Core reset or a write to the face
   ``cse_migrate``       Head pointers of all faces         1       Core reset or ``read_go``
   ``cse_drain``         Remaining-cell vector              1       Reset, clear, ``load`` or ``walk``
   ``cse_drain``         Cell lookups and their valid bits  1       Reset, clear, ``walk`` or ``cell_read``
   ``cse_cdc``           Pending set                        1       ``config_take``
   ``cse_cdc``           Status hold register               1       ``status_send``
   ===================== ================================== ======= ==========================================

Each enable is formed from registers through a few gates, because a gate's
clock arrives earlier than that of its registers. The enable of the ``eg_data``
register is the exception, since ``take_record`` carries ``eg_ready`` from its
port within the egress port budget. The head pointers share one gate on
``read_go``, because the face that is read comes from the round robin too late
for a gate of each face, and each head keeps a multiplexer on its face. The
pending set's gate is opened by the synchronized request, as the qualified
crossing of section 5.4 allows.

The lane selects of the counter file load in every cycle but a scatter stall
and are not gated.

9. Sizes, margins and cycle budget
==================================

9.1 Step budget
---------------

The specification's limit on ``sort_cycles`` is defined in the Gadulka-CSE
Interface Datasheet, section 4.5, for a full box of 1,024 residents in uniform
occupancy, which at ``NUM_CELLS`` = 112 is 9 or 10 residents to a cell. The
budget below uses the bank conflicts of the sorted map over 2,000 random orders
of such a box (``python3 model/bank_conflicts.py 1 112``). It gives a mean of
128.1 conflicts in 512 pairs, a 99th percentile of 152 and a maximum of 167. A
bank of n[1:0] ^ n[3:2] alone gives about the same in random order (127.0, 151,
163), but it conflicts on every pair of a lattice order with y or z innermost
(448 of 448 pairs at 8 residents to a cell), where the five-pair fold gives none.

.. table:: Step budget, full box in random order

   =================================================== ============ =================
   Phase                                               Cycles, mean Cycles, 99th pct.
   =================================================== ============ =================
   INTAKE, 512 beats and the pipeline                  520          520
   PREFIX, 112 entries at two per cycle, and the sums  57           57
   SCATTER, 512 pairs, conflicts and 3                 643          667
   Drain start to first ``fp_valid``                   4            4
   Total                                               1,224        1,248
   =================================================== ============ =================

Arrival on a lattice of 2 x 2 x 2 sites to a cell, or in the previous step's
sorted order, gives no conflict. Other lattices can conflict, as random orders
do. The workload run of the testbench measures the whole step, and the
README gives that figure with its run.

9.2 Storage sizes
-----------------

A home box holds at most 1,024 kept residents. Each store therefore has four
banks of 256 words of 128 bits, and each counter has 11 bits so that it can hold
a count or an offset of 1,024. The six face FIFOs take 20 records each, which
is 60 words of two records in the 64x256 macro. The write queue has four words
(section 3.6), and the drain's output buffer three entries, so that
``fp_ready`` can be registered without a lost beat or a lost cycle. The
drain's cell queue has five entries (section 3.5).

9.3 Counter file and cell count
-------------------------------

The counter file is the block's largest flop array and the loop that sets its
pace. Each entry reads its own value, adds 0, 1 or 2 from the registered selects
and the registered same-cell merge, and writes the sum back in one cycle. The
``NUM_CELLS``-entry read multiplexer only supplies the SCATTER pointers and is outside
the loop. The loop's hand estimate is in the Gadulka-CSE Design Review,
section 2.

``NUM_CELLS`` sets the number of counter-file entries and the z extent of the
cell grid, and it moves the cell count more than any other choice. It is
planned at 128 and may take any value in the range of the Gadulka-CSE Interface
Datasheet, section 1. After the first synthesis it is set once, to the value
whose cell count lies nearest 48,000.

The first synthesis of the full RTL (runs 1 to 4 of the run table) gave
46,705 cells at 96, 48,248 at 112, 49,728 at 128 and 51,767 at 144 entries.
``NUM_CELLS`` is therefore 112, and the cell grid is 4 x 4 x 7.

9.4 Timing risks and margins
----------------------------

The paths that set the clock, and the design's answer to each, are listed below.

.. table:: Timing risks

   ======================================== ================================================
   Path                                     Design
   ======================================== ================================================
   Counter read-increment-write             Local increment per entry, selects and merge
                                            registered one stage earlier.
   Scatter bank-conflict decision           Taken from registered addresses. Lane 1 held
                                            one cycle.
   Crossbar across the inner corner         One register stage at the corner, placed by
                                            region.
   SRAM clock-to-output                     218 ps in the macro's typical view, derated by
                                            10% in the constraints. Read data registered
                                            before any logic.
   ``fp_ready`` to the sorted bank enables  ``fp_ready`` registered in the output buffer.
   Slow corner with the SLVT cap            RVT and LVT cells in synthesis, SLVT cells only
                                            in repair.
   Quantizer product at 0.8 ns              Radix-4 digits of the reciprocal formed once a
                                            step. Stage 2 ends at three carry-save rows and
                                            stage 3 adds them. A second offset register
                                            drives the upper digit rows.
   Prefix sum at 0.8 ns                     Read, sum and write of a pair in three cycles.
   Port inputs at 0.8 ns                    ``eg_ready`` has 220 ps inside the block,
                                            ``fp_ready`` 270 ps and the integrator inputs
                                            370 ps. Each selects last between outcomes
                                            formed from registers. The step ends on the
                                            registered last transfer.
   Port outputs at 0.8 ns                   ``eg_`` outputs have 220 ps from the clock and
                                            ``fp_`` outputs 270 ps. Each comes from its own
                                            register, placed beside a BUFx4f port buffer by
                                            the flow.
   ======================================== ================================================

SLVT cells are limited to 25% of the cell count, which leaves little to buy back
slack at the slow corner. Synthesis therefore maps to RVT and LVT cells, repair
may use SLVT cells, and a script of the flow measures the share.

The setup margins for placement, clock tree and global route are derived from
correlation runs of the routed block against sign-off extraction, with each
margin chosen so that fewer than 2% of endpoints lose more slack between that
stage and sign-off. They are entered in the kit set-up's margin table when those
runs have been made, and no margin value is set before then.
