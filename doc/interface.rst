Rotondo-HQS interface
=====================

Rotondo-HQS schedules the user queues of one compute partition. Host doorbells
advance the write index of a queue, the block finds whether that queue sits in one
of its hardware slots, and it sends one dispatch request a cycle for the
highest-priority ready slot to the workgroup dispatcher. The command processor
maps and unmaps queues with configuration packets, and the block moves queue
descriptors between memory and its slots over an AXI4 master port.

Everything on this page is what can be seen at the ports. All interfaces except
the reference clock are synchronous to the rising edge of ``clk``. A transfer on
a valid/ready interface happens on a rising edge at which both ``valid`` and
``ready`` are high. A valid, once raised, is held with its data until the
transfer, as AXI4 requires of every valid/ready pair here.

Terms
-----

Queue
   One of 2,048 in-order rings of 64-byte dispatch packets, numbered 0 to 2047
   (11 bits). A ring holds a power of two of packets, from 2 to 2\ :sup:`24`.

Index
   A 32-bit packet count that is never reset by software and wraps at
   2\ :sup:`32`. Packet *i* of a queue lies at
   ``ring_base + ((i & (ring_size - 1)) << 6)``. Every comparison of two indices
   is made modulo 2\ :sup:`32`: index *a* is later than *b* when
   ``(a - b) mod 2^32`` lies between 1 and 2\ :sup:`31` - 1.

Write index
   The index one past the last packet that the host has written. A doorbell
   carries it.

Dispatch index
   The index of the next packet that the block will request.

Read index
   The index one past the last packet that the dispatcher has finished with. A
   return carries it.

Slot
   One of ``NUM_SLOTS`` hardware queue slots (64 in the planned size; the number
   is fixed per netlist and given in the specification). A mapped queue occupies
   one slot.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz (100 MHz in scan shift)
   * - ``ref_clk``
     - in
     - 1
     - reference timer clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ref_rst_n``
     - in
     - 1
     - reference timer reset, active low, asynchronous at the pin
   * - ``axi_aresetn``
     - in
     - 1
     - reset of the AXI4 port's own state, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode (reset synchronizers bypassed); 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs
   * - ``db_valid``, ``db_ready``
     - in, out
     - 1, 1
     - doorbell handshake
   * - ``db_data``
     - in
     - 64
     - doorbell word
   * - ``cfg_req_valid``, ``cfg_req_ready``
     - in, out
     - 1, 1
     - configuration request handshake
   * - ``cfg_req_data``, ``cfg_req_last``
     - in
     - 64, 1
     - configuration request beat and its end-of-packet flag
   * - ``cfg_rsp_valid``, ``cfg_rsp_ready``
     - out, in
     - 1, 1
     - configuration response handshake
   * - ``cfg_rsp_data``, ``cfg_rsp_last``
     - out
     - 64, 1
     - configuration response beat and its end-of-packet flag
   * - ``axi_aw*``
     - out/in
     -
     - write address: ``awvalid``, ``awready`` (in), ``awid`` (4), ``awaddr`` (48),
       ``awlen`` (8), ``awsize`` (3), ``awburst`` (2)
   * - ``axi_w*``
     - out/in
     -
     - write data: ``wvalid``, ``wready`` (in), ``wdata`` (128), ``wlast``
   * - ``axi_b*``
     - in/out
     -
     - write response: ``bvalid``, ``bready`` (out), ``bid`` (4), ``bresp`` (2)
   * - ``axi_ar*``
     - out/in
     -
     - read address: ``arvalid``, ``arready`` (in), ``arid`` (4), ``araddr`` (48),
       ``arlen`` (8), ``arsize`` (3), ``arburst`` (2)
   * - ``axi_r*``
     - in/out
     -
     - read data: ``rvalid``, ``rready`` (out), ``rid`` (4), ``rdata`` (128),
       ``rresp`` (2), ``rlast``
   * - ``disp_valid``, ``disp_ready``
     - out, in
     - 1, 1
     - dispatch request handshake
   * - ``disp_data``
     - out
     - 128
     - dispatch request
   * - ``rtn_valid``
     - in
     - 1
     - read-index return strobe; there is no ready, and a return is taken every cycle
   * - ``rtn_data``
     - in
     - 32
     - read-index return

The AXI4 port has no ``wstrb`` (every byte is written, the AXI4 default) and no
cache, protection, lock, QoS, region or user signals (the AXI4 defaults apply).

Doorbells
---------

A doorbell sets the write index of one queue. The host writes absolute indices,
so a later doorbell to a queue replaces an earlier one, and doorbells can be
merged. The host must keep each queue's write index within 2\ :sup:`31` - 1
packets of its read index.

.. list-table:: Doorbell word (``db_data``)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - write index
   * - 42:32
     - queue
   * - 54:43
     - deadline in microseconds, zero for none (see Deadline class; ignored
       in the base revision)
   * - 63:55
     - reserved, ignored

The block accepts one doorbell a cycle, sustained, while doorbells are spread
over the banks and the table is not busy. ``db_ready`` falls when a bank's FIFO
could overflow. Queue *q* belongs to bank ``q[2:0] ^ q[5:3] ^ q[8:6]``.
Consecutive doorbells to one queue merge in its bank's FIFO, so a single queue
rung every cycle is also taken every cycle, even while the engine uses that
bank.

A doorbell to a mapped queue reaches the dispatcher: the first request for its
new packets has ``disp_valid`` high at most 9 cycles after the doorbell's
transfer edge, when ``disp_ready`` is high, no earlier doorbell or table access
is queued in that bank and no other slot of the same or higher priority has
packets pending. A doorbell to a registered queue that is not mapped is recorded in the doorbell
table, and the queue becomes a candidate for mapping. A doorbell to a queue
that is not registered is recorded (its write index is kept) but starts nothing.

Dispatch requests
-----------------

.. list-table:: Dispatch request (``disp_data``)
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - packet address, ``ring_base + ((index & (ring_size - 1)) << 6)``
   * - 58:48
     - queue
   * - 63:59
     - zero
   * - 95:64
     - dispatch index of the packet
   * - 101:96
     - slot
   * - 103:102
     - reset epoch
   * - 107:104
     - process
   * - 111:108
     - priority
   * - 112
     - deadline: granted while the slot was past the deadline threshold (zero
       in the base revision)
   * - 127:113
     - zero

One request is issued for every packet, in index order for each queue, and no
packet is requested twice, including across an unmap, a preemption and a remap.
Each cycle the block requests a packet of the highest-priority slot that has
packets between its dispatch index and its write index (priority 15 is the
highest). Slots of one priority are served round-robin, so that two busy slots
of one level alternate. After a slot joins or leaves a priority level, the
first grant at that level can skip ahead in slot order, and from then on the
order holds while the set of slots stays. In the final revision a slot past
its deadline threshold goes ahead of every priority (see Deadline class). Because the pick sees a slot's work two cycles late, a
slot that has just received its first doorbell can be passed over for up to
three cycles by slots of the same or lower priority.

``disp_valid`` and ``disp_data`` change only on the edge after a transfer, or
while ``disp_valid`` is low. ``disp_ready`` may toggle every cycle.

Returns
-------

A return says that the dispatcher has finished with every packet of a slot below
a read index. Returns carry the reset epoch of the request that they answer, and
only the low 24 bits of the read index.

.. list-table:: Return (``rtn_data``)
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - slot
   * - 7:6
     - reset epoch, as in the request
   * - 31:8
     - read index, bits 23:0

The block extends the 24 bits against the slot's dispatch index *d*: the read
index is the value *r* with ``r[23:0]`` as returned, ``r <= d`` and
``d - r < 2^24``. The dispatcher returns each slot's read indices in order, never
beyond the slot's dispatch index, and never more than 2\ :sup:`24` - 1 below it. A
return whose epoch differs from the block's current epoch is dropped. A return
to a slot that holds no queue is dropped.

Configuration packets
---------------------

The command processor sends packets of 64-bit beats on ``cfg_req``.
``cfg_req_last`` marks the last beat. Bit 63 is set in the first beat (the
header) and clear in every other beat, so that the tail of a packet cut by a
reset can be recognised and dropped. Every accepted packet gets exactly one
response packet, and responses come in the order of the requests. Packets are
executed one at a time, in order. A packet may wait while the engine finishes a
swap that it started on its own.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1 (header)
   * - 62:59
     - opcode
   * - 58:48
     - queue
   * - 47:40
     - tag, echoed in the response
   * - 39:36
     - priority (register)
   * - 35:32
     - process (register)
   * - 31:0
     - argument (set quantum: bits 15:0; set deadline threshold: bits 11:0)

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 22 8 62

   * - code
     - operation
     - beats
     - action
   * - 1
     - register queue
     - 1
     - Sets the queue's priority and process, marks it registered and unmapped,
       and forgets its recorded write index, which then reads as zero in read
       status. A queue waiting to be mapped (for example one preempted with
       packets left) stops waiting, and its packets then wait for its next
       doorbell or a map packet. Refused with status 5 if the queue is mapped.
   * - 2
     - set descriptor base
     - 2
     - The second beat's bits 47:0 become the descriptor base. Bits 5:0 are
       taken as zero.
   * - 3
     - map queue
     - 1
     - Maps the queue into a slot (see Map and unmap). The response's bits 5:0
       give the slot.
   * - 4
     - unmap queue
     - 1
     - Saves the queue's descriptor and frees its slot.
   * - 5
     - set quantum
     - 1
     - Bits 15:0 of the argument become the quantum reload value, in ticks of
       1 us. Zero turns preemption by quantum off. The value after reset is 100.
   * - 6
     - read status
     - 1
     - Returns the queue's state in two data beats.
   * - 7
     - set deadline threshold
     - 1
     - Bits 11:0 of the argument become the deadline threshold, in
       microseconds (see Deadline class). Zero turns the deadline class off.
       The value after reset is 0. The other argument bits and the queue,
       priority and process fields are ignored. Reserved in the base revision:
       status 1.
   * - other
     - (none)
     -
     - Status 1, no action.

A packet whose length differs from the table, or in which a beat after the
first has bit 63 set, is malformed. It gets status 2 and no action, also when
its opcode is unsupported. For an opcode outside the table only the length is
not checked, so such a packet gets status 1 whatever its length.

The response of a map comes after the descriptor's last read beat has arrived,
and the response of an unmap after the write response of its save, so that an
AXI4 error can be reported in it. A beat with
bit 63 clear where a header is expected is dropped with no response, up to and
including its ``cfg_req_last``.

.. list-table:: Response header
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1
   * - 62:59
     - opcode, as requested
   * - 58:48
     - queue, as requested
   * - 47:40
     - tag, as requested
   * - 39:36
     - status
   * - 35:6
     - zero
   * - 5:0
     - slot (map queue with status 0), else zero

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - done
   * - 1
     - unsupported opcode
   * - 2
     - malformed packet
   * - 3
     - queue not registered (map)
   * - 4
     - queue not mapped (unmap)
   * - 5
     - queue already mapped (map, register)
   * - 6
     - done, but an AXI4 response of the packet's own transactions, the save
       of a victim included, carried SLVERR or DECERR. An AXI4 error in a swap
       that the block starts on its own is not reported.

Read status answers with three beats: the header, then two data beats with bit
63 clear.

.. list-table:: Read status data beats
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 1
     - 31:0
     - write index (the slot's if mapped, else the table's)
   * - 1
     - 37:32
     - slot (if mapped, else zero)
   * - 1
     - 38
     - mapped
   * - 1
     - 39
     - registered
   * - 1
     - 43:40
     - priority
   * - 1
     - 47:44
     - process
   * - 1
     - 59:48
     - microseconds left to the recorded due time, zero if it has passed or
       none is recorded
   * - 1
     - 60
     - due time recorded
   * - 1
     - 63:61
     - zero
   * - 2
     - 31:0
     - read index (if mapped, else zero)
   * - 2
     - 47:32
     - quantum remaining (if mapped, else zero)
   * - 2
     - 59:48
     - deadline countdown (if mapped and armed, else zero)
   * - 2
     - 60
     - countdown armed (if mapped, else zero)
   * - 2
     - 61
     - past the deadline threshold (if mapped, else zero)
   * - 2
     - 63:62
     - zero

The deadline fields (beat 1 bits 60:48, beat 2 bits 61:48) read zero in the
base revision. A countdown or a time left can move by one between the packet
and its response.

Every other response is the header alone, with ``cfg_rsp_last`` set.

Queue descriptors
-----------------

Each queue has a 64-byte descriptor at ``descriptor_base + queue * 64``, moved as
one AXI4 INCR burst of four 128-bit beats (``axlen`` 3, ``axsize`` 4,
``axburst`` 1). The block reads it on a map and writes it back on an unmap or a
preemption.

.. list-table:: Descriptor layout (bit 0 is the least significant bit of beat 0)
   :header-rows: 1

   * - bits
     - field
     - use
   * - 47:0
     - ring base (bits 5:0 zero)
     - request address
   * - 52:48
     - log2 of the ring size, 1 to 24
     - request address
   * - 55:53
     - reserved, kept
     -
   * - 59:56
     - process
     - request
   * - 63:60
     - priority
     - pick
   * - 95:64
     - write index
     - written back
   * - 127:96
     - read index
     - written back
   * - 143:128
     - quantum remaining, in ticks
     - written back
   * - 447:144
     - context owned by software, kept
     -
   * - 511:448
     - reserved: the block writes a copy of bits 63:0 here
     -

On a map the block takes the later of the descriptor's write index and the
write index recorded in the table since the queue was registered, and sets the
dispatch index to the descriptor's read index. A quantum remaining of zero is
loaded as the quantum reload value. The priority and process of the descriptor
are used while the queue is mapped (the register operation's values stay in the
table for read status). On a save, bits 95:64, 127:96 and 143:128 hold the slot's write index, read
index and quantum remaining (doorbells that reached the table after the mapped
bit was cleared stay in the table, and the next map takes the later of the
two), and every other bit is
written back as it was read, except bits 511:448.

AXI4 transactions use IDs 0 to 3 for reads and 0 to 3 for writes, at most four
reads and four writes outstanding. The present engine has one read and one
write outstanding at a time. A queue's descriptor is never read before the
write response of its previous save has arrived, since AXI4 does not order a
read after a write of another ID. Responses of different IDs may come in any
order. ``axi_rready`` and ``axi_bready`` come from registers and may be low
while the block has no room.

Map and unmap
-------------

A queue is mapped by a map packet, or by the block itself when the queue is
registered, unmapped and has work (a doorbell beyond its read index), and a
victim can be found. The victim is a free slot if there is one, else a mapped
slot with no packets pending and none outstanding, else the lowest-priority slot
whose quantum has expired. In the final revision a slot past the deadline
threshold counts as above priority 15 here, so it is preempted only when every
expired slot is past the threshold. Among equal candidates the lowest slot number is
taken. The choice is made again every cycle, so a queue that waits takes the
first slot that becomes free, idle or expired, with no other event needed. A map
packet waits in the same way, and the packets behind it wait with it, so the
command processor should not map a queue while every slot is busy and
preemption is off. The block looks for waiting queues in a rotating order over
the banks.

A mapped slot's quantum counts down one tick (1 us of the reference clock) at a
time while the slot has packets pending or outstanding and the quantum reload
value is not zero. At zero the slot has expired. It keeps dispatching until it is chosen as a victim.

A victim with a queue in it is saved in a fixed order, because a grant, a
doorbell and a return can meet on it in one cycle:

1. The slot stops. No new request is issued for it once every request already
   granted has been issued. A grant in the same cycle as the stop completes.
2. The queue's mapped bit is cleared in the table. Doorbells behind that write
   are recorded in the table. The block waits until every doorbell ahead of the
   write has reached the slot.
3. The block waits until the read index equals the dispatch index, so every
   return has come back.
4. The table keeps the later of its own and the slot's write index, the
   descriptor is written back, and the slot is freed. A preempted queue that
   still has work stays a candidate for mapping. An unmapped queue is mapped
   again on its own only after a doorbell that arrives once the save has
   started.

Deadline class
--------------

The final revision adds a deadline class for real-time work. A doorbell can
carry a deadline, and a slot whose deadline is near is served ahead of every
priority. The base revision ignores the doorbell's deadline field and answers
the set deadline threshold packet with status 1. The rest of this section
describes the final revision.

Countdown
~~~~~~~~~

Each slot has a deadline countdown of 12 bits, in microseconds, and an armed
flag. When a doorbell with a nonzero deadline field reaches the slot that holds
its queue, on the edge at which the slot takes its write index, the countdown
is armed with the field. If it is armed already, it keeps the smaller of the
field and its count. A field of zero carries no deadline and leaves the
countdown as it is. An armed count decreases by one on every tick of the
reference timer (the 1 us tick that the quanta use, whether or not preemption
by quantum is on) and stays at zero once there. The countdown stays armed while
the slot has packets that have not been requested. It is disarmed on the
second edge after the grant of the last of them, before that packet's request
is presented. A deadline is therefore met by the
request, not by the return.

One countdown a slot holds the earliest deadline among the slot's pending
packets. It is not tied to the packets of the doorbell that set it, so a met
deadline still counts for packets announced after it until the slot has no
pending packet. Tracking each doorbell's packets would need a write-index mark
and a second countdown in every slot, about twice the logic of the class.

Threshold
~~~~~~~~~

A slot is past the threshold while its countdown is armed and its count is
below the threshold that the set deadline threshold packet wrote. One threshold
serves every slot. For example, with a threshold of 100, a doorbell whose field
is 500 puts its slot past the threshold on the 401st tick after it reached the
slot, 400 to 401 us later, and a doorbell whose field is 60 puts it past the
threshold at once. A countdown at zero is past every threshold except zero.

A threshold of zero, the value after reset, turns the class off. No slot is past
it, the deadline fields of doorbells are ignored, every countdown is disarmed,
and no new due time is recorded (see Unmapped queues). A due time recorded
earlier stays in the table, and a map made while the class is off clears it
without arming the countdown. With the threshold at zero the final revision
behaves as the base revision, apart from the status that opcode 7 returns.

Pick and victim choice
~~~~~~~~~~~~~~~~~~~~~~

Each cycle a slot past the threshold that has packets pending is granted ahead
of every slot that is not, whatever the priorities. Slots past the threshold
share the grants round-robin in slot order, as the slots of one priority do,
and their priorities do not order them. A slot that joins or leaves the
deadline level keeps its round-robin position, so the first grant at a level
after such a change can skip ahead in slot order, and from then on the order
holds while the set of slots stays. A request granted this way has bit 112
set. We chose round-robin over earliest deadline first because finding the
smallest of 48 counts would sit on the pick's level stage, the block's slowest
path, while round-robin uses the grant loop as it is. A slot past the threshold
that is stopped for a save is not granted.

In the victim choice a slot past the threshold counts as above priority 15 (see
Map and unmap). Preempting such a slot would put its queue behind every
waiting queue while its deadline runs out.

Unmapped queues
~~~~~~~~~~~~~~~

The countdown is not saved in the descriptor, whose layout does not change.
The block keeps the pending deadline of a queue that is not mapped as a due time
in the queue's doorbell table entry, counted in the same ticks, so the time that
a queue spends unmapped counts against its deadline.

- The save that ends an unmap or a preemption records a due time of the count
  from the save, when the slot's countdown is armed.
- A doorbell with a nonzero field to a queue that is not mapped records a due
  time of the field from its arrival at the table, whether or not the queue is
  registered.
- When a due time is recorded already, the earlier of the two is kept.
- A map, by packet or by the block, arms the new slot's countdown with the
  microseconds left to the due time, or with zero if it has passed, when the
  queue has packets pending once mapped. The map clears the due time.
- A register queue packet clears the due time.
- A freed slot's countdown is disarmed and reads zero, and a map without a due
  time starts it disarmed.

Due times are kept modulo 16,384 us. A due time that has been past for more than
12,288 us while its queue waits unmapped is therefore read as one still to come,
at most 4,095 us ahead. A queue waiting for a slot is not mapped sooner for its
deadline, since the block looks for waiting queues in its usual rotating order.
The command processor is expected to keep real-time queues mapped.

Timing
~~~~~~

The ticks are not visible at the ports, so a tick can fall anywhere in the
first microsecond after a countdown is loaded. The figures below hold when
nothing is queued ahead in the doorbell's bank. As with the 9 cycles of a
doorbell to its first request, a request is counted from the edge after which
``disp_valid`` and ``disp_data`` present it, so with ``disp_ready`` high it is
transferred on the next edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - effect at the ports
   * - doorbell with a field below the threshold to a mapped queue, with
       ``disp_ready`` held high
     - Every request presented from the 11th edge after the doorbell's
       transfer, while the slot has packets pending, is of this slot or of
       another slot past the threshold, and has bit 112 set.
   * - doorbell with field *D*, at least the threshold *T*, to a mapped queue
       whose countdown is disarmed
     - No request of the slot has bit 112 set earlier than *D* - *T*
       microseconds after the doorbell's transfer. With ``disp_ready`` high,
       every request of the slot from *D* - *T* + 1 microseconds and 20 cycles
       after it has bit 112 set while the slot has packets pending.
   * - map queue packet for a queue whose time left to its due time is below
       the threshold, with ``disp_ready`` held high
     - Every request of the slot presented from the 8th edge after the edge
       at which ``cfg_rsp_valid`` rises with the response has bit 112 set,
       while the slot has packets pending. The slot is loaded, and can
       dispatch at its own priority, a few cycles before the table write that
       arms its countdown, so its first requests can go without bit 112.
   * - set deadline threshold
     - Grants from the edge at which ``cfg_rsp_valid`` rises with the response
       use the new threshold. Up to five requests granted earlier can still
       be in the request queue and the output register.
   * - request for the slot's last pending packet presented
     - The countdown is disarmed, and read status shows it disarmed from
       then on unless another deadline doorbell arrives.

Register ordering
-----------------

Requests can meet on one queue, slot or bank. The outcome is fixed in each case,
or the order is said to be free. The deadline rows apply to the final revision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - a doorbell and an unmap of one queue
     - The doorbell either reaches the slot before the save, and is in the saved
       write index, or is recorded in the table, whose write index is then later.
       The next map takes the later of the two. No doorbell is lost.
   * - a grant and a stop of one slot in one cycle
     - The grant completes and its request is issued. The stop holds from the
       next cycle.
   * - a return during a save
     - The save waits for it (step 3). The saved read index includes it.
   * - two doorbells to one queue in a bank FIFO
     - When they are next to each other they are merged into one entry with the
       later write index. Otherwise both are kept. Slots and the table always
       keep the later index, so the order of delivery changes nothing.
   * - an engine table access and a doorbell on one bank
     - The engine's access goes first, and the doorbell waits in the bank's FIFO.
       Both results are as if the doorbell had come after.
   * - a configuration packet during a swap
     - The packet is accepted and waits. It runs once the swap has finished.
   * - a doorbell in the first cycle after a reset
     - Accepted only once ``db_ready`` is high, and then handled in full.
   * - a deadline doorbell and an unmap of one queue
     - The doorbell either reaches the slot before the save, arms its
       countdown and is recorded by the save as a due time, or is recorded in
       the table as a due time itself. The earlier due time is kept, and the
       next map takes it. If the slot requests all its packets before it
       stops, the deadline is met and nothing is recorded.
   * - a deadline doorbell and a map of one queue
     - The doorbell either is recorded as a due time that the map takes, or
       reaches the new slot. Either way the countdown is armed with the
       earlier deadline.
   * - two doorbells with deadlines merged in a bank FIFO
     - The merged entry carries the smaller nonzero field, so the earlier
       deadline wins. A zero field counts as none.
   * - a threshold change while slots are past the threshold
     - Every slot compares with the new threshold from the same edge. Slots
       whose count is not below it leave the deadline level, and their
       countdowns run on unchanged. A change to zero disarms every countdown,
       and setting a threshold again does not bring them back.
   * - a set deadline threshold packet and a doorbell
     - A doorbell transferred after ``cfg_rsp_valid`` rises with the response
       sees the new threshold. For one transferred between the packet's header
       and its response the order is free.
   * - a countdown reaching zero
     - It stays at zero and armed, and the slot stays past every nonzero
       threshold until it has no packet pending. Nothing else happens.
   * - a deadline doorbell and a tick at one slot
     - The countdown takes the smaller of the field and the count after the
       tick.
   * - a tick during a save or a map
     - The order is free. A recorded or restored countdown can be one
       microsecond early or late.

Resets
------

Each reset pin is asynchronous at the pin and synchronized inside. Each reset
must be held low for at least four cycles of its clock.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - what it does
   * - ``rst_n``
     - Clears the slots, banks, pick and engine, then clears the doorbell table
       (256 cycles). ``db_ready``, ``cfg_req_ready``, ``disp_valid`` and
       ``cfg_rsp_valid`` are low from the second rising edge after the edge at
       which ``rst_n`` is first sampled low until the table is clear;
       ``db_ready`` and ``cfg_req_ready`` rise between 256 and 270 cycles after
       ``rst_n`` is sampled high. Transfers before the outputs fall may be
       discarded, and no transfer is accepted while the logic behind a port is
       in reset. The AXI4 port finishes any write burst that it owes, and drops
       the responses of transactions issued before the reset. The reset epoch,
       which no reset clears, advances by one, and returns of an older epoch
       are dropped. The descriptor base and the quantum reload value return to
       their reset values (zero and 100). The first tick after the reset is
       ignored. In the final revision the deadline threshold returns to zero,
       which turns the deadline class off, and every countdown and recorded due
       time is cleared.
   * - ``ref_rst_n``
     - Stops the ticks, so quanta and deadline countdowns hold and recorded due
       times come no nearer. Nothing else changes.
   * - ``axi_aresetn``
     - Drops the port's outstanding transactions, as the fabric does. The AXI4
       valids, ``axi_bready`` and ``axi_rready`` are low from the second rising
       edge after the edge at which ``axi_aresetn`` is first sampled low until
       the second rising edge after the edge at which it is first sampled high,
       from which the two readies are high again. The swap in progress is not
       lost: its transactions are issued again once the port is out of reset.
       Countdowns, due times and the threshold are not affected.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``ref_clk``
   * - functional (``func``)
     - 0
     - 0
     - 900 MHz
     - 100 MHz
   * - scan shift (``shift``)
     - 1
     - 1
     - 100 MHz
     - 100 MHz

In scan shift, 16 chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to
14 hold the ``clk`` registers and chain 15 the ``ref_clk`` registers alone. The
chains are stitched after placement, so their order and length come with the
netlist.
