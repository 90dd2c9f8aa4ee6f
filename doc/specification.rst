Rotondo-HQS specification
=========================

Rotondo-HQS is the hardware queue scheduler of one compute partition of a GPU's
compute front end. Each of the GPU's eight partitions carries one copy. The
block is built flat in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C) as a
6:1 strip between the command processor to the north and the workgroup
dispatcher to the south. What is seen at the ports is in *Rotondo-HQS
interface*. This document is the plan: units, pipeline, internal interfaces,
memories, clocking, floorplan and the sizes and margins derived from them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - module
     - contents
   * - doorbell intake
     - ``hqs_doorbell_intake``
     - port register, bank hash, broadcast to the banks, ``db_ready``, the two
       update-bus registers and their oldest-first arbitration
   * - doorbell table
     - ``hqs_doorbell_bank`` x8
     - 256x64 SRAM (one word per queue), 4-entry FIFO with merging, SRAM
       sequencer, result register, 256-bit vector of unmapped queues with work,
       the engine's table port, the clear after reset
   * - slot state
     - ``hqs_slot`` x ``NUM_SLOTS``
     - queue, write, dispatch and read index, priority, quantum count, state
   * - slot regions
     - ``rotondo_hqs`` (``g_region``)
     - for each group of eight slots, a registered copy of the update buses
       and of the engine's load and free commands, with the slot numbers
       matched
   * - dispatch pick
     - ``hqs_dispatch_pick``
     - grant loop, grants in flight, stop acknowledge, descriptor SRAM read,
       request assembly, skid buffer, output register, return intake
   * - map engine
     - ``hqs_map_engine``
     - configuration decoder and responses, victim choice, save/restore
       sequencer, staging SRAMs, AXI4 master on ``axi_aresetn``
   * - reference timer
     - ``hqs_ref_timer``
     - ``ref_clk`` divider that raises a tick bit every 1 us
   * - wrappers
     - ``hqs_sram_256x64``, ``hqs_sram_64x256``, ``hqs_sram_2p_128x64``,
       ``hqs_clock_gate``, ``hqs_sync``, ``hqs_reset_sync``
     - macros, the clock gate cell and the synchronizers

``hqs_pkg`` holds ``NUM_SLOTS``, the field widths and the packed types below.
The descriptor SRAMs sit in ``rotondo_hqs`` and are shared by the pick and the
engine.

Reset and clock domains
-----------------------

Every functional flop has a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. Three reset domains exist inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - signal (active high)
     - source and use
   * - ``port_rst``
     - ``rst_n`` through a two-flop synchronizer on ``clk``. Held while either
       ``port_rst_early`` or ``core_rst`` is active, so it asserts one cycle
       before the core and releases with it. Used by the port ready and valid
       registers (``db_ready``, ``cfg_req_ready``, ``disp_valid``,
       ``cfg_rsp_valid``).
   * - ``core_rst``
     - ``port_rst_early`` delayed by one register. Used by all other core logic.
   * - ``axi_rst``
     - ``axi_aresetn`` through its own two-flop synchronizer on ``clk``. Used by
       the AXI4 port registers and their outstanding-transaction state only.
   * - ``ref_rst``
     - ``ref_rst_n`` through a synchronizer on ``ref_clk``. Used by the timer.

With ``test_mode`` high every synchronizer is bypassed and the pin drives the
reset directly, so scan capture controls the resets. The reset epoch
(2 bits, in ``rotondo_hqs``) has no reset. It advances once on the first cycle
of each ``core_rst`` pulse.

The timer's tick bit rises once a microsecond and falls half a microsecond
later. It crosses into ``clk`` through a two-flop synchronizer and a rising-edge
detector, which gives one ``tick`` pulse a microsecond. The first tick after
``core_rst`` is ignored. The bit holds each value for 50 ``ref_clk`` periods,
more than 450 core cycles, so no edge is missed. The timer's reset only lowers
the bit, so its assertion gives no tick.

Doorbell to dispatch
--------------------

A doorbell to a mapped queue costs its bank one SRAM read. A doorbell to an
unmapped queue costs a read and a write-back. Bank results go onto two update
buses, oldest first, so a bank that fell behind after a burst or an engine
access catches up.

.. list-table:: Stage table (edge n is the n-th rising edge after the doorbell's transfer)
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - register
     - where
   * - 0
     - doorbell in the intake port register
     - north centre
   * - 1
     - the bank's SRAM takes the address (FIFO bypassed when empty)
     - each bank
   * - 2
     - SRAM word decoded, arbitrated, in an update-bus register
     - centre
   * - 3
     - the bus copied into the slot region's register, slot number matched
     - each slot region
   * - 4
     - the slot writes its write index and updates its pending report
     - each slot
   * - 5
     - pending report in the pick's input register
     - centre
   * - 6
     - grant register
     - centre
   * - 7
     - slot advances its dispatch index and drives the old one back;
       descriptor SRAM takes the slot address
     - slot, centre
   * - 8
     - dispatch index and descriptor word in the request register
     - centre
   * - 9
     - packet address added, request in the output register (``disp_valid``)
     - south centre

``disp_valid`` rises 9 cycles after the doorbell, which is the required
limit. The first plan had 8 and kept the ninth stage spare for timing
closure. The first placement showed the bus broadcast to 48 slots up to
240 um away as the slowest path, so that stage became the slot regions'
copy of the buses (edge 3).

Internal interfaces
-------------------

All signals are registered at their source unless marked *comb*. Slot numbers
are 6 bits (``SLOT_W``), queues 11 bits, indices 32 bits.

Update buses (intake to slots)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two buses, ``upd[0]`` and ``upd[1]``, each with ``valid``, ``slot``, ``queue``
and ``windex``. Bus 0 carries the older result when both are valid. A result's
age is the number of cycles since it came out of its bank's SRAM, and results
of one age leave in bank order. The oldest result always leaves, so no result
waits more than 15 cycles. A result waiting in a bank's result register is
always older than one arriving from an SRAM, so the arbitration orders the
waiting results from registers alone and only counts the arrivals of lower
banks from the late mapped bits.

The slots are grouped into regions of ``REGION_SLOTS`` (8) neighbouring slot
numbers, six for 48 slots, and the placer keeps each group together. Each
region registers its own copy of both buses' write indices and, for each of
its slots, one bit a bus that says the bus names that slot. A mapped slot whose
bit is set takes the later of its write index and the bus value on the next
edge, two edges after the bus register. The queue is not compared: the table
points a queue at a slot only while it is mapped, and the save drains every
result of the victim's queue before the slot is freed, so a matching result
always carries the slot's own queue (an assertion at the top level checks
this on the buses in simulation). Both buses never match one slot in a cycle,
because a queue lives in one bank and a bank puts out one result a cycle.

Table port (engine to banks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tbl_req_valid``, ``tbl_req_ready`` (comb from the target bank's state is not
allowed: it is registered), ``tbl_req_queue``, and the update fields. The engine
decodes the queue and the fields from the state that waits for the response
(*comb*), so they hold from ``tbl_req_valid`` until ``tbl_rsp_valid``, and the
banks use them without a copy in the intake.

.. list-table::
   :header-rows: 1

   * - field
     - values
   * - ``windex_op``
     - 0 keep, 1 take the later of the table's (when valid) and ``windex`` and
       set valid, 2 clear the write index and its valid bit
   * - ``map_op``
     - 0 keep, 1 set mapped and slot to ``mapped``, ``slot``
   * - ``attr_op``
     - 0 keep, 1 set the registered bit and take priority and process
   * - ``vec_op``
     - 0 keep, 1 set the queue's work bit, 2 clear it
   * - ``windex``, ``mapped``, ``slot``, ``priority``, ``process``
     - operands

The bank executes a request as one SRAM read and, unless every op is keep, one
write on the next cycle, with no doorbell between them. A request that sets
``mapped`` also sends the old word's write index, when valid, to the update
buses for the new slot, as if a doorbell had read the new word. That result
takes bus 0 in the cycle of the write, and the bank results of that cycle move
down one bus, because only doorbells older than the mapping can have recorded
the index. Bus 0 is kept in that cycle even when the word holds no valid
index, so that the arbitration waits for no SRAM bit but the arriving
results' mapped bits. The engine loads the slot before this request and clears
the table's write index with it, so a doorbell recorded in the table between the engine's
first read and the update still reaches the slot, and a write index left in the
table from before the mapping can never look later than the slot's. It answers
with ``tbl_rsp_valid`` and ``tbl_rsp_word`` (the word before the update), one
response per request, in order. ``tbl_rsp_word`` holds until the next response,
so the engine reads the fields of a check there. An engine request takes the
bank's SRAM ahead of the bank's FIFO.

Table word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - write index recorded while unmapped
   * - 32
     - write index valid
   * - 38:33
     - slot
   * - 39
     - mapped
   * - 40
     - registered
   * - 44:41
     - priority
   * - 48:45
     - process
   * - 63:49
     - zero

A doorbell that reads a word with ``mapped`` clear writes back the later write
index with valid set and, when ``registered`` is set, sets the queue's work
bit. A doorbell that reads ``mapped`` set is sent to the update buses with the
word's slot.

Drain query (engine to intake and banks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine drives ``drain_slot``, the slot it is saving. ``drain_busy`` is
high while a bank's SRAM read stage holds a doorbell whose word maps its queue
to that slot, or a bank result register, an update-bus register or a region's
copy of the buses holds a result for that slot. The intake keeps the buses'
valid bits and slot numbers for one more cycle, which is what the regions
hold, and compares those too. The table maps a queue to at most one slot and a slot to
at most one queue, and no result for a slot outlives its save, so a result for
the slot is a result for the victim's queue. A read that finds the mapped bit
already cleared writes to the table and is not waited for. ``drain_busy`` is
valid on the second edge after ``drain_slot`` changes, and the engine samples
it from the fourth cycle after the response to the table write that cleared the
mapped bit.
The architecture's drain also waited on the bank FIFOs and the intake port
register. Here the engine's table access goes ahead of the FIFO, so those
doorbells read the cleared bit and are recorded in the table. Waiting on them
would let a queue that is rung every cycle hold a save forever.

Work candidates (banks to engine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank looks at one 16-bit slice of its work vector a cycle. While the
slice has a bit set, the bank offers the lowest queue in it and stays on the
slice, and otherwise it moves on to the next slice. A queue that cannot be
mapped for want of a victim keeps its place, and the next queue is offered once
its bit clears. A rotating selector in the intake presents one of the banks'
offers as ``work_valid`` and ``work_queue``, moving to the next bank with work
when ``work_take`` is pulsed or every cycle that the current bank has none.
The offer presented is that of the bank chosen on the previous edge, so the
rotation and the address select sit in different cycles. A candidate that is
a cycle old is as good, because the engine checks the table word first.
The vector has no reset of its own. The table clear after reset writes every
bit to zero along with the SRAM words, and no offer is made until it is done.

Slot control (engine to slots and pick)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``stop[s]``
     - level from the engine, one register a slot, set and cleared on the
       edge after the engine's own stop flag; the pick grants slot *s* no
       more
   * - ``quiet[s]``
     - from the pick: ``stop[s]`` is seen and no grant of slot *s* is in flight
       (every grant has reached the slot's dispatch index)
   * - ``load_valid``, ``load_slot``, ``load_queue``, ``load_windex``,
       ``load_rindex``, ``load_priority``, ``load_quantum``, ``load_ahead``
     - one cycle: the pick takes the priority on the next edge, and the slot
       becomes mapped with dispatch and read index ``load_rindex`` on the
       second edge, through its region's copy. ``load_ahead`` is
       min(``load_windex`` - ``load_rindex``, 4), registered in the engine a
       cycle after the fields, which are ready at least three cycles before
       ``load_valid``
   * - ``free_valid``, ``free_slot``
     - one cycle: the slot becomes free on the second edge, through its
       region's copy
   * - ``sel_slot``
     - the slot whose fields the engine reads
   * - ``sel_queue``, ``sel_windex``, ``sel_dindex``, ``sel_rindex``,
       ``sel_quantum``, ``sel_priority``
     - that slot's fields, valid on the third edge after ``sel_slot`` changes
   * - ``slot_mapped[s]``, ``slot_idle[s]``, ``slot_expired[s]``,
       ``slot_priority[s]``, ``slot_returned[s]``
     - per-slot state: mapped; mapped with write, dispatch and read index
       equal; mapped with the quantum at zero while the reload value is not
       zero; priority; read index equal to dispatch index. The engine
       registers the job slot's ``quiet`` and ``slot_returned`` bits before
       it acts on them, since both stay set once set while the slot is
       stopped

Descriptor port (engine to descriptor SRAMs)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``desc_req_valid``, ``desc_req_hi`` (0 ``desc_lo``, 1 ``desc_hi``),
``desc_req_write``, ``desc_req_slot``, ``desc_req_wdata`` (256 bits). A read's
data is ``desc_rdata`` on the second edge after the request. The engine uses at
most one of the two SRAMs in a cycle and has priority on it. The pick reads the
other one in that cycle, so a swap never costs a dispatch cycle.

Descriptor SRAM rows
~~~~~~~~~~~~~~~~~~~~

``desc_lo`` row *s* holds descriptor bits 255:0 of the queue in slot *s*, and
``desc_hi`` row *s* holds bits 511:256, except that ``desc_hi`` bits 255:192
(descriptor bits 511:448) hold a copy of descriptor bits 63:0. The dispatch
fields (ring base, ring size, process, priority) are therefore bits 63:0 of a
``desc_lo`` row and bits 255:192 of a ``desc_hi`` row, in the same layout. The
index and quantum fields of the rows are stale while mapped, because they live
in the slot flops.

Slot
----

A slot holds its queue (11 bits), write, dispatch and read index (32 bits
each), quantum count (16), mapped bit, a pending count and a flag that the read
index equals the dispatch index. The slot's priority is held in the pick, which
needs it every cycle. The pending count is ``windex - dindex`` saturated at 4
and kept up to date as doorbells and grants arrive, so that the slot needs no
32-bit subtraction on the update path. The slot reports ``min(count, 3)`` as a
three-bit thermometer code (bit *k* set while more than *k* packets are
pending), registered at edge 4, so that the pick's eligibility after the long
wire is one select by the slot's grant in flight. The pick registers that
eligibility and the two highest levels at edge 5. A grant at edge 6
advances the dispatch index at edge 7, and the slot drives the old dispatch
index to the pick's request register.

Every bus and engine input of a slot comes from its region's registers, so the
slot's own logic starts from a register a few tens of micrometres away. Grants
and returns come straight from the pick's registers, one grant bit a slot.

The slot's fields travel the other way through its region's multiplexer
(``hqs_region_mux``), so the centre receives one copy of each field a region
rather than one a slot. The multiplexer registers the engine's ``sel_slot``
beside the slots, so the ``sel_*`` fields keep their timing. It keeps its own
copy of the region's grant bits, taken on the edge that advances the dispatch
index, and passes the granted slot's advanced index and queue on to the
request register. For a return it registers the dispatch index of the slot
that the return names, one edge after the return reaches the pick. The pick
extends the 24 returned bits against that index on the next edge and sends
the slot the full read index and whether it equals the dispatch index, and
the slot takes them on the edge after. A grant of that slot in any of those
cycles means the two are not equal.
On a tick the quantum count decreases by one while it is not zero, the
reload value is not zero, and the slot has packets pending or outstanding.

Dispatch pick
-------------

The pick keeps, for each slot, the number of grants in flight (0 to 2): grants
made whose effect has not yet reached the pending report in its input register.
A slot is eligible while its report exceeds its grants in flight, it is not
stopped, and the request path has room. A single busy slot is then granted every
cycle and never past its write index.

Each cycle the loop finds the highest priority level with an eligible slot,
then the next eligible slot after that level's round-robin pointer, and
updates the pointer and the count, in one cycle. It must close with at least
80 ps of setup slack in the base revision, because the deadline class adds a
level above priority 15 in the final revision.

Each incoming ready drives only the hold of its output register. The pick's
grant stage sees a registered ``disp_ready``. A skid buffer after the request
register holds the requests that are already in the pipe when the output
stalls, and the pick stops granting while the skid buffer cannot take every
request that could still arrive.

Map engine
----------

The engine takes one configuration packet at a time, and between packets
starts swaps of its own when a queue waits with work and a victim exists. A
swap is the save of the victim (if it holds a queue), in the order given in the
interface's *Map and unmap*, and the fetch and restore of the new queue. The
read of the new descriptor can be issued before the victim's save, and the
restore follows the save's write response. The two staging SRAMs are used side
by side as 128 entries of 128 bits,
32 four-beat descriptor buffers. A save reads both descriptor rows and the
slot's fields, and writes the staged beats with the slot's write index, read
index and quantum remaining merged in through the staging write mask. A fetch
writes the four AXI4 read beats into staging, and a restore reads them into the
two descriptor rows and the slot. A swap takes 8 cycles on each staging port.

AXI4 port
~~~~~~~~~

The port's registers run on ``axi_rst``. Each incoming ready
(``axi_awready``, ``axi_wready``, ``axi_arready``) drives only the hold of its
output register, and the stages behind see a registered copy and a skid
buffer. ``axi_rready`` and ``axi_bready`` come from registers, with room for
the beats already in flight. Each outstanding transaction has an ID (0 to 3 per
direction) and an epoch flag, so that responses to transactions issued before
``core_rst`` are dropped. A write burst whose address was issued is finished
from staging even while the core is in reset.

Protocol model
--------------

The doorbell, map, unmap and return protocol was model-checked in Murphi
before the map engine's RTL was written (``murphi/``, ``make model``). The
message model covers the host, the table, the slots, the pick, the dispatcher's
returns and the engine, and treats any message that a state does not expect as
an error. The pipeline model steps the port register, two banks with their
FIFOs and single-port SRAMs, the result registers, the update buses, the slot
regions' copies of the buses, the slots, the pick with its grants in flight and
the engine's save order, cycle by cycle, with two queues and two slots. Both
check that no doorbell is lost, that each queue's dispatched indices are
consecutive and never reach the write index, that every update and return
finds its slot, and that all work drains once the host stops.

.. list-table:: Counterexamples found and where the design answers them
   :header-rows: 1
   :widths: 45 55

   * - failing case in the plan as first written
     - answer in this design
   * - The table's write index stays at its value from map time while the
       queue is mapped, so after half the index range the save's later-of
       compare keeps the stale value and doorbells are lost.
     - The map clears the table's write index and its valid bit, and only
       doorbells recorded after the mapped bit is cleared set them again.
   * - A queue preempted before any dispatch, with doorbells recorded while
       it was unmapped, is never mapped again once the host stops ringing,
       because only doorbells set the work bit.
     - The save sets the work bit of a preempted queue whose write index
       differs from its read index.
   * - The fetch of a remapped queue overtakes the AXI4 write of its previous
       save and reads the old read index, so a packet is dispatched twice.
     - A queue's descriptor is never read before the write response of its
       last save.
   * - A third doorbell merges into the FIFO entry that is being read in the
       same cycle, and its write index is lost.
     - A doorbell merges only into a FIFO entry that is not being read.

The models run with 3-bit indices and three-packet rings, storing each state
with a queue's read index moved to zero, which is exact because every step is
unchanged by shifting all of a queue's indices. They leave out priority levels,
quanta, the deadline class, the 24-bit read-index extension, ``axi_aresetn``,
configuration packets, the request and output registers, dispatcher
back-pressure and the descriptor SRAMs. The message model gives each queue its
own bank. In the pipeline model the second queue keeps at most two packets
outstanding, while the first keeps the full ring. With the slot regions' stage
and full rings for both queues, the two-bus run grew from 840,330 to 1,386,098
states and took 318 s, past the five-minute limit. With the shorter second
ring it has 562,236 states and takes about 105 s. ``make model-faults`` puts each of eleven faults back
into a copy of a model and expects its error.

Sizes, floorplan and margins
----------------------------

.. list-table:: Main sizes (base revision, 48 slots)
   :header-rows: 1

   * - item
     - figure
     - source
   * - cells at synthesis
     - 100,014, of which 15,588 flops
     - synthesis of the frozen RTL (commit 55eb383)
   * - standard-cell area after scan
     - 14,486 um2
     - utilization check on the floorplan, same build
   * - macro area (LEF)
     - 9,292 um2: 8 x 16.72 x 42.00, 2 x 33.25 x 46.80, 2 x 8.36 x 33.60
     - kit LEFs
   * - core outside the macros at 50%
     - 28,971 um2 (28,854 um2 in the outline below, 50.2%)
     - derived
   * - outline at RTL freeze
     - 486 x 81 um die (39,366 um2), core 1.08 um inside it, 6:1
     - utilization check, ``flow.mk``
   * - pins
     - north 611 (doorbells 66, configuration 134, AXI4 411), south 163,
       west 38
     - floorplan check

The plan's outline of 384 x 64 um assumed 7,500 um2 of cells. The netlist has
about twice that. At RTL freeze the outline was derived from the frozen base
netlist after scan: 14,486 um2 at 50% needs 28,971 um2 outside the 9,292 um2
of macros, which at 6:1 and with the 1.08 um core margin gives a die of
486.7 x 81.1 um, rounded to 486 x 81 um (50.2%).

The macros lie in one row along the strip, west to east: bank pairs 0-1 and
2-3 flush north, the staging pair flush north, ``desc_lo`` flush south, the
centre, ``desc_hi`` flush south, bank pairs 4-5 and 6-7 flush north. Each pair
is back to back with its pins outward, the descriptor SRAMs face each other
across the centre, and macros are only flipped (R0, MY). The centre is 78.7 um
wide, free of macros and on the core's middle; the other channels are 15 um
wide, which leaves ends of 40.7 um (west) and 72.4 um (east). With a centre
of 54.7 um and 19 um channels the grant loop's logic spilled over the edge
of ``desc_hi`` into the column where the most nets cross, and five iterations
of global routing on the placed database left 377 of overflow against 110
with these widths (run r16). The
doorbell, configuration and AXI4 pins sit on the north edge and the dispatch
and return pins on the south edge, both rows centred on the centre, and the
clocks, resets and test pins on the west edge with ``clk`` first.

The SRAMs block M1 to M4, so over them only M6 carries signals along the strip,
and beside them M2 and M4 have only the band that the SRAM leaves (31 um beside
a descriptor SRAM). The grid therefore keeps M6 free over the SRAMs. They have
their own M5 straps at 2.7 um, joined straight to the M8 mesh, and the core's
M6 straps stand at 10.8 um. The M8 and M9 straps, which carry no signal, are
2 um wide, the deck's widest, M8 at 12.8 um and M9 at 8 um. M4 and M6 carry no cell pins, so the global router
keeps all of their tracks, and 80% of M2's. With the earlier settings
(90% of M4, 95% of M6 and half of M2) a column through a descriptor SRAM
offered about 2,100 horizontal tracks (8 per 0.57 um cell of the router's grid
over the SRAM, about 26 in the band), and a column with no SRAM about 3,600.
Only the clock trunk has a non-default rule, since the tree builder's own rule
on the root net of each of its trees took tracks from the same columns. Every net with pins on both sides of a column
needs one of them. The intake, engine and pick have buses to both flanks, so
the crossings peak at about 2,900 in the middle of the strip, which only a
column without SRAM can carry. That is why the centre is kept free of macros:
the first plan put the staging pair at the core's middle, where about 2,560
nets crossed its column, and a global route overflowed by 50,749 against
27,820 with the pair moved west (run r12 of the run records).

Port budgets count from the mean clock arrival. For a doorbell input, 1,111 ps
less the outside's 400 ps, 33 ps of uncertainty, about 25 ps of setup and the
5% derate leaves about 600 ps from the pin to its register, which crosses at
most half the strip's height and a port buffer. The grant loop must keep
80 ps of setup slack in the base revision for the deadline level of the final
revision. The static drop budget is 3% of 0.7 V, 21 mV per rail at TT, with
the twelve SRAMs at 23.4 mW together (8 x 2.0, 2 x 2.5 and 2 x 1.2 mW).

Final revision
--------------

The final revision adds the deadline class of *Rotondo-HQS interface*, section
*Deadline class*. It is built with ``make REVISION=final`` in the base
revision's outline, with the same pin list and pin positions, the same clocks
and constraints, and every target of the base revision. The class is not added
to the protocol model. Its due times ride on table accesses and update results
that the model covers, and every merge or record keeps the earlier deadline.

Additions by unit
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - addition
   * - doorbell intake
     - The deadline field in the port register, forced to zero while the
       engine's threshold is zero. A 14-bit microsecond time
       (``deadline_time``), advanced by each ``tick`` and cleared by
       ``core_rst``, for the banks and the engine. Each update bus carries the
       12-bit field and an arm bit.
   * - doorbell table
     - The field in each FIFO entry, the SRAM read stage and the result
       registers. A merge keeps the smaller nonzero field. The due time in the
       table word (below). A doorbell that reads a word with ``mapped`` clear
       and carries a nonzero field records a due time as ``due_op`` 1 does. A
       map forwards the time left to the due time as the result's field, with
       the arm bit set when a due time was recorded.
   * - slot regions
     - A copy of the new bus bits and of the threshold, taken on the same edge
       in every region.
   * - slot state
     - Countdown (12 bits), armed flag and deadline flag (past the
       threshold). The deadline flag is registered from the countdown's
       registered values, one edge behind them. The countdown is disarmed on a load, on a free and while the
       threshold is zero, and on any edge at which the registered pending count
       is zero and no armed result arrives. The engine reads it as
       ``sel_countdown``, ``sel_armed`` and ``sel_deadline``.
   * - dispatch pick
     - One register a slot for the deadline flags. The deadline level in the
       level stage, above level 15, whose members are the slots with the flag
       set, while the flag takes a slot out of its priority level. A request-queue
       bit for a grant made at the deadline level (request bit 112). The flags
       go to the victim choice, whose sweep runs over 17 levels with the
       deadline level last.
   * - map engine
     - The threshold register (12 bits) for opcode 7, sent to the regions and,
       as a nonzero bit, to the intake. The response of opcode 7 is pushed four
       cycles after the write, so ``cfg_rsp_valid`` rises on the edge of the
       first grant that uses it. Read status fields. The table access that
       ends a save records the slot's count with ``due_op`` 1 when the slot is
       armed, and the map's and register's accesses clear the due time with
       ``due_op`` 2.

The table port gains ``due_op`` (0 keep, 1 keep the earlier of the table's due
time, when valid, and ``due_count`` microseconds from ``deadline_time``, and
set valid, 2 clear) and its operand ``due_count`` (12 bits). A due time whose
time left, ``due_time - deadline_time`` in 14 bits, is 4,096 or more has
passed, and counts as zero time left in every comparison.

.. list-table:: Table word, final revision (bits 48:0 as in the base revision)
   :header-rows: 1

   * - bits
     - field
   * - 62:49
     - due time, as a value of ``deadline_time``
   * - 63
     - due time valid

Size
~~~~

The class adds about 1,750 flops and 8,400 cells, 8.4% of the cells of the
frozen base netlist (see *Main sizes*). Both figures are estimates from the
additions above, counted at the base netlist's own proportions (an inverter for
each flop, 0.36 um2 a scan flop and about 0.1 um2 for each other cell).

.. list-table:: Estimate by unit
   :header-rows: 1

   * - unit
     - flops
     - cells
   * - doorbell intake and table
     - 714
     - 2,000
   * - update buses and slot regions
     - 260
     - 350
   * - slots (48 x 14 flops, decrement, smaller-of, threshold compare)
     - 672
     - 5,300
   * - dispatch pick and victim choice
     - 54
     - 450
   * - map engine
     - 40
     - 300

About 1,300 um2 of cells are added to the base's standard-cell area, which
gives about 55% utilization in the base outline. Most of it sits in the slots,
spread over every region, which is why each region keeps room for it (62.1% at
most with 8%, run r11). The new wires towards the centre are the 48 deadline
flags and the bus and threshold copies, about 80 more nets (estimate) across
the ``desc_hi`` column, where routing is already short of tracks in the base
revision.

The first synthesis of the final revision measured more than this estimate:
119,910 cells against the base's 100,014 (+20%), and 16,956 um2 after scan, which
is 58.8% in the base outline. The flops match the estimate (+1,710); the extra
logic sits in the banks' due-time arithmetic and FIFO deadline fields (7,143
cells) and in the slots' countdowns and compares (9,960 cells).

Timing budget
~~~~~~~~~~~~~

The logic lands on the pick's critical paths. The grant loop itself works on the
masks of the two highest levels with eligible slots, whatever the number of
levels, so the deadline level adds nothing to it. It lands on the level stage in
front of the loop instead, which already holds the worst path of the design.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - path (SS)
     - base revision
     - final revision (estimate)
   * - grant loop, ``grant_any`` to ``past_q``
     - +518.4 ps after placement (run r06)
     - unchanged
   * - slot report to the level registers
     - -15.7 ps after the clock tree (run r11)
     - about 30 ps more: a 17th input to the highest-level find and a select
       on each slot's membership
   * - deadline flag, slot to the pick's register
     - none
     - a register-to-register wire of up to about 240 um
   * - slot update, bus copy to report
     - within the design's +9.4 ps after placement (run r11)
     - unchanged, because the countdown runs beside the report from the same
       registers

The pick's deadline-flag register keeps the flag off the report path, and the
membership masks take it from registers only, so the report path gains only
those two gate levels. The slack that the base revision keeps on the grant loop
for this level is therefore needed on the level stage. The final revision
closes only if the base revision's level stage closes with about 30 ps to spare.
