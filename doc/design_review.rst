Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. Each finding below has its failing case, its
severity, the fix now in the plan, and the test or run that covers it. A run
named ``bench: x`` is the testbench run ``+test=x``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The indices lived only in slot flops and a save copied the SRAM rows, so
       memory kept the indices from map time. A queue dispatched packets 0 to 99,
       was preempted, was remapped at read index 0 and dispatched 0 to 99 again.
     - serious
     - A save merges the slot's write index, read index and quantum remaining
       into the staged beats through the staging write mask; a restore loads them.
     - bench: preempt (preempt mid-ring, remap, no packet repeated or skipped,
       descriptor indices checked in memory)
   * - O2
     - The request address was ring base plus index times 64 with absolute
       indices, so packet 1,024 of a 1,024-packet ring lay past the ring's end.
     - serious
     - Power-of-two rings, address ``base + ((index & (size - 1)) << 6)``, index
       comparisons modulo 2\ :sup:`32`.
     - bench: wrap (ring wrap and 32-bit index wrap)
   * - O3
     - One update bus carried exactly the input rate, so after a five-doorbell
       burst to one bank every later doorbell of that bank took 23 cycles, and a
       late doorbell reached a victim slot after a fixed drain had freed it.
     - serious
     - Two update buses, oldest first; the drain waits until no FIFO entry, SRAM
       stage, result or bus register holds the victim's queue.
     - bench: latency (burst to one bank, then spread traffic) and protocol
       (the model's counterexamples replayed at the ports); the Murphi
       pipeline model with two banks
   * - O4
     - Every grant read ``desc_lo`` and each swap used that port twice, so
       dispatch fell to 86% with swaps running.
     - serious
     - Dispatch fields held in both descriptor SRAMs; the engine uses one a cycle
       and the pick reads the other.
     - bench: workload (dispatch rate 100% with swaps running)
   * - O5
     - The SRAM read was drawn as one edge. It takes two, so one spare stage
       remained, not two.
     - minor
     - Stage table redrawn with the two-edge read (8 cycles).
     - bench: latency
   * - L1
     - Registering ``axi_wready`` at the pin while advancing the burst on the
       registered copy sent beat 0 twice or skipped it.
     - serious
     - Each incoming ready drives only the hold of its output register; the
       stages behind see a registered copy and a skid buffer.
     - bench: toggle (every ready toggled each cycle)
   * - L2
     - A fixed four-cycle drain lost a doorbell that sat behind a bank backlog of
       four.
     - serious
     - As O3: the drain is tracked.
     - as O3
   * - L3
     - The table SRAMs keep their words through ``rst_n``, so a doorbell in the
       first cycle after reset read a stale mapped word for a slot that the reset
       had cleared, and the queue was never mapped again.
     - serious
     - The table is cleared after ``rst_n`` before ``db_ready`` rises.
     - bench: reset_core (doorbell in the first cycle after release)
   * - L4
     - Synchronous-reset ready registers cleared on the same edge as the logic
       behind them, so ``db_ready`` stayed high one cycle into reset and a
       doorbell was lost.
     - serious
     - Port registers take a reset that asserts one cycle before the core's and
       releases with it.
     - bench: reset_core (transfers on each edge around ``rst_n``)
   * - L5
     - A core reset alone left AXI4 transactions open: a stale read response with
       a reused ID became another queue's descriptor, a cut write burst took the
       next burst's beats, and a cut configuration packet's tail was read as a
       header.
     - serious
     - ``axi_aresetn`` for the port's own state; owed write beats finished and
       pre-reset responses dropped; a header bit in configuration beats; a reset
       epoch in requests and returns.
     - bench: reset_core and reset_axi, each mid-traffic with a transfer in the
       first cycle after
   * - B1
     - The request needs the slot's dispatch index from up to 180 um away and a
       two-edge SRAM read, so seven cycles were really nine.
     - serious
     - Arbitration folded into the bank result stage; the slot returns its index
       while the SRAM reads; 8 cycles.
     - bench: latency; placed timing of these stages
   * - B2
     - The final revision's logic goes into the slots, which all sat in the
       flanks at 59%, rising over 70% after repair.
     - serious
     - Slots spread over flanks, ends and centre; every region keeps room for the
       deadline counters; density checked for both revisions.
     - placement run with the region density report, base and final
   * - B3
     - The centre could not hold both descriptor SRAMs and the staging pair with
       18 um channels.
     - serious
     - Macros re-cut into one row along the strip with channels of about 19 um;
       since run r16 the channels are 15 um and the centre 78.7 um, for the
       nets that cross the descriptor SRAMs' columns.
     - floorplan check script (keep-outs and channel widths)
   * - B4
     - With ``scan_en`` held at 1 in the flow, the clock gates pass no edge in
       OpenSTA, so shift hold on the gated flops was never repaired.
     - serious
     - The flow's SDC leaves ``scan_en`` free; only the sign-off modes hold it.
     - ``signoff run`` timing in ``shift`` at FF
   * - B5
     - The staging pair has one write and one read port, so an overlapping save
       and fetch run the AXI4 port at 50% at most.
     - minor
     - The plan states 8 staging cycles per swap; no swap rate is required.
     - none needed

The reviewers also worked through, and found sound, the bank hash (a
bijection), the grants-in-flight count with saturated pending reports, the tick
crossing, the port budgets, the macro sizes against the 50% and 54% figures,
the SLVT cap, the IR estimate and the scan chain lengths.

Second reading of the plan
--------------------------

A second reading of the plan worked six more cases through it, again without
running anything. All six hold for the plan as written. The design already
answered each of them, and the bench now replays every one at the ports.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Only a doorbell to an unmapped queue set its work bit. A queue preempted
       at write index 100 and dispatch index 60 kept its bit clear, so packets
       60 to 99 waited for a doorbell that might never come.
     - serious
     - The save sets the work bit of a preempted queue whose write index
       differs from its read index, in the table write that ends the save.
     - bench: preempt (``preempt_pending_remap`` in both orders, and
       ``preempt_idle_victim_rung``, a doorbell reaching an idle victim just
       before its save)
   * - R2
     - A fetch could overtake the save of the same queue on AXI4 and read the
       old descriptor, repeating packets 60 to 99.
     - serious
     - A queue's descriptor is never read before the write response of its
       last save.
     - bench: protocol (``protocol_fetch_behind_save``, with the memory applying
       a write only at its B response and the response held 1,500 cycles)
   * - R3
     - The table's write index stayed at its map-time value, so after 2\
       :sup:`31` packets in one mapping the stale value won the save's
       later-of compare and a remap saw two billion phantom packets.
     - serious
     - The map clears the table's write index and its valid bit, so the table
       holds only doorbells recorded since the queue was unmapped.
     - bench: protocol (``protocol_half_range``, indices starting at
       ``0x7fffffc0``, ``0x80000100`` and ``0xffffffc0``)
   * - R4
     - A doorbell's read-modify-write of the table could straddle the engine's
       map write, leaving the queue marked unmapped while a slot held it, or
       losing the doorbell.
     - serious
     - Every bank access is one read and, if needed, one write on the next
       cycle with nothing between, for doorbells and the engine alike. The map
       sets the mapped bit and forwards the table's write index to the slot in
       one such access.
     - bench: protocol (``protocol_doorbell_meets_map``, a second doorbell swept
       over 72 cycles after the first under three bank loads, 216 trials)
   * - R5
     - The save waited until no FIFO entry or result held the victim's queue,
       so a host ringing that queue every cycle held the save, the swap and
       every configuration packet behind it forever.
     - serious
     - The save waits only for results read with the mapped bit set. Later
       doorbells read the cleared bit and are recorded in the table.
     - bench: preempt (``preempt_rung_victim``, 500 doorbells on consecutive
       cycles during the save; save, fetch and read status within 400 cycles)
   * - R6
     - A swap started only on listed events, so a waiting queue did not take a
       slot that went idle, and waited for the next expiry or forever with
       ``ref_rst_n`` held.
     - serious
     - The victim choice is evaluated every cycle, and a swap starts whenever a
       queue waits with work and a free, idle or expired slot exists.
     - bench: preempt (``preempt_idle_slot``, with and without ``ref_rst_n``
       held; mapped within 300 cycles of the first idle slot)

Floorplan after the first global routes
---------------------------------------

The first global routes of the frozen netlist showed a fault in the macro row
of the plan. It was worked through with the crossing counts of the placement
and the router's own capacity, and the row was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The staging pair stood at the core's middle between the descriptor
       SRAMs, so all three SRAM columns lay where the buses of the intake,
       engine and pick to both flanks cross the strip. About 2,560 nets crossed
       the staging column and 2,350 to 2,750 the ``desc_hi`` column, against
       about 2,470 and 1,860 tracks, and global routing overflowed by 50,749
       after five iterations.
     - serious
     - The staging pair moves west of ``desc_lo``, and the 54.7 um between the
       descriptor SRAMs, on the core's middle, holds no macro. The pin rows
       are centred on it.
     - run r12 (global route of the new row), floorplan check in CI
   * - P2
     - In the 54.7 um centre the grant loop's logic spilled over the west edge
       of ``desc_hi``'s band, where the nets between the centre and the east
       half cross that column. The route stage stopped there with 91 after
       sixty iterations (r15), and no setting of the router's layer and
       region adjustments ended it (r16).
     - serious
     - The five channels go from 19 to 15 um, which widens the centre to
       78.7 um on the same outline, pins and macro row.
     - run r16 (five iterations on the placed database: 110 against 377),
       floorplan check in CI; run r17 (the route stage on its tree: 16
       after thirty iterations in a strap column over ``desc_lo``, none
       after 13 with all of M4 and 80% of M2)
   * - P3
     - With all of M4 and 80% of M2 given to the global router, global
       routing ends without overflow, but detailed routing does not converge:
       after three iterations 51,308 violations remain, and the third
       iteration removed 913 of them in an hour. They crowd into the bands
       above the descriptor SRAMs and the centre between them, where only M2,
       M4 and M6 run along the strip, and only M6 over the SRAMs, whose views
       obstruct M1 to M4.
       Run r20 let the router go on from the same global route: the fourth
       iteration halved the count to 25,684, and the next three removed 21%,
       14% and 8% (16,113 after iteration 6, 4 h 45 min in all), so more
       iterations do not close it either.
     - serious
     - Open. Soft blockages over the 18 um north of each descriptor SRAM's
       pin face (r34 to r37) kept global placement out of those bands, and
       the crowding moved about 15 um east of them: with all five repairs
       46,582 violations remained after four iterations, 46% of the markers
       in the column from x = 297 to 324 um under the ``axi_rdata`` pins
       (r36). Capping the density of the bands during global placement
       raised the first global route's overflow five to ten times (trials
       of r36). With the netlist back at 51.1%, the same route without the
       blockages needed less of every layer and fewer hold buffers (49
       against 94 of overflow, r39 and r39b), so they were taken out; four
       detailed iterations then left 36,642 violations, most of them in the
       bands north of both descriptor SRAMs (r39b; 29,100 for the frozen
       RTL in r32). Global routes without the tree put the overflow at the
       corner between the staging pair (north) and ``desc_lo`` (south) and
       on ``desc_hi``'s west face (r22, r23); both descriptor SRAMs in the
       north row made it worse (2,759 against 66 after ten iterations, r23),
       so that change is rejected.
     - run r18 (``make drc-map``: 4,435 to 7,531 violations in each 27 um
       column over and beside the descriptor SRAMs against 293 to 2,084
       elsewhere), run r19 (after the first iteration 4,019 to 6,329 a
       column from x = 162 to 297 um against 908 to 2,561 elsewhere), run
       r20 (iterations 3 to 6), runs r34 to r37 (the blockages) and r39b (without
       them), listed under
       ``rotondo_hqs:routing`` in the sign-off pending list

Clock tree after the first tree on the full netlist
---------------------------------------------------

The clock report on the tree of run r16 measured the insertion that the
architecture's clock section targets, and one path was read stage by stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The architecture asks for about 300 ps of insertion at SS with ``clk``
       entering at the west end. On the path read, the trunk from the pin to
       the strip's middle (about 243 um, five BUFx16f) arrives at 206 ps at
       SS, the balanced branches reach the tap at 380 ps, and the delay
       buffers that match the gated branches to the free registers add the
       rest: the mean over 15,578 registers is 612.7 ps.
     - moderate
     - None yet. The trunk alone takes two thirds of the target, so the target
       is out of reach while the pin stays at the west end; a pin at the
       strip's middle would change the pins that both revisions share. The
       gated branches' balancing buffers are the part the tree can still lose.
     - ``make clock-report`` (mean insertion at SS at most 330 ps; it fails
       with 612.7 ps), listed as ``clock_insertion`` in the sign-off pending
       list

Deadline class of the final revision
------------------------------------

Working cases through the deadline class as first specified, without running
anything, showed the faults below. The fixes are in the interface's *Deadline
class* and the specification's *Final revision*. Every test named is a bench run
still to be written, and none of them has run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The base bench drives random values into the reserved deadline field.
       With the class on from reset, those values would arm countdowns, and
       the final revision would fail base runs on read status and on the order
       of requests.
     - serious
     - The threshold resets to zero, and a zero threshold turns the class off:
       fields ignored, countdowns disarmed, nothing recorded.
     - every run of the final revision's bench (``HQS_FINAL``): the base
       scenarios drive random deadline fields with the threshold at zero and
       expect opcode 7 to return status 0, and bench: config
       (``deadline_config``) checks that fields are ignored while the
       threshold is zero
   * - D2
     - Two doorbells to one queue behind a bank backlog, the first with a
       deadline of 40 and the second with none, merged into one entry with the
       newer fields, as the write index merges, and the 40 us deadline was
       lost.
     - serious
     - A merge keeps the smaller nonzero field.
     - bench: protocol (``deadline_merge``: consecutive doorbells behind a
       backlog of four, fields 40 and 0, 0 and 40, 60 and 40, to a mapped
       queue and to queues not registered)
   * - D3
     - A slot of priority 2 past its threshold with 20 us left had an expired
       quantum and was the lowest-priority expired slot, so a waiting queue
       preempted it. Its queue then waited unmapped for the next expiry, up to
       a whole quantum, and missed its deadline.
     - serious
     - A slot past the threshold counts as above priority 15 in the victim
       choice.
     - bench: slots (``deadline_victim_unmapped``: every quantum expired,
       the priority 2 slot past the threshold, and the priority 3 slot is the
       first victim)
   * - D4
     - With the countdown only in slot flops, a preempted slot lost its
       deadline and its remap started disarmed. Saving the count in the
       descriptor instead stopped it while the queue waited, so the queue came
       back with its old count, late by the time it had waited.
     - serious
     - A due time in the table word's spare bits, recorded by the save and by
       deadline doorbells to unmapped queues and turned back into a count by
       the map, so the time unmapped counts.
     - bench: preempt (``deadline_preempt``: armed slot unmapped, held
       unmapped for 50 us and mapped again, read status within two of the
       count less the time unmapped) and bench: protocol
       (``deadline_meets_unmap_map``: a deadline doorbell swept across the
       unmap's table write and across the map's)
   * - D5
     - The slot's field registers load only on a map, so a slot freed with an
       armed countdown at 3 started the next queue mapped there past the
       threshold.
     - serious
     - A free and a load disarm the countdown, and only a due time arms it on
       a map.
     - bench: slots (``deadline_slot_reuse``: armed slot unmapped, another
       queue mapped into it, no request with bit 112 and read status
       disarmed)
   * - D6
     - The plan kept its slack for the deadline level on the grant loop. The
       loop works on the masks of two levels and gains nothing, while the
       level stage in front of it gains about 30 ps and already holds the
       worst path after the clock tree.
     - serious
     - Deadline flags are registered in the pick and kept off the report
       path. The base revision's level stage must close with about 30 ps to
       spare.
     - placement and clock tree timing of both revisions
       (``make REVISION=final``), not run yet
   * - D7
     - A queue rung with a deadline of 200 for 10 packets and then without a
       deadline for 10,000 packets keeps the countdown after its 10 packets are
       requested. The best-effort packets then run at the deadline level,
       ahead of every priority, until the slot drains.
     - minor
     - None. Tracking each doorbell's packets needs a write-index mark and a
       second countdown in every slot, about twice the class's logic. The
       escalation ends when the slot drains, and a slot alone at the deadline
       level takes every grant, so it drains unless its host rings faster than
       the dispatcher takes packets.
     - bench: latency (``deadline_pick``, its drain step: escalation ends
       when the slot drains, and a priority 15 slot is granted again)
   * - D8
     - A queue preempted with 100 us left and held unmapped for 13 ms reads
       3,484 us left on its remap, so it is not past the threshold although it
       is 12.9 ms late.
     - minor
     - None. The table word's 15 spare bits hold the 14-bit due time and its
       valid bit, and a queue that late has missed its deadline by far.
       Real-time queues are expected to stay mapped.
     - ``+test=deadline_wrap`` only, run stand-alone and outside the twelve
       runs of the bench, because it takes about 100 s even with ``ref_clk``
       at 0.05 ns to shorten the 12.5 ms unmapped
   * - D9
     - A deadline doorbell to a registered queue that is not mapped waits for
       a free, idle or expired slot in the usual rotating order, so with every
       slot busy its deadline of 50 us can pass before it is mapped.
     - minor
     - None in the block. A second work vector for queues with due times would
       cost 2,048 flops, more than the whole class. The map starts the
       countdown from the due time, so the queue is past the threshold as soon
       as it is mapped.
     - bench: slots (``deadline_victim_unmapped``: not mapped while every
       slot is busy, then mapped with its count at zero and past the
       threshold) and bench: slots (``deadline_slot_reuse``: bit 112 from
       the 8th edge after the map's response)
