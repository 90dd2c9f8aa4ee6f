r06: placement with the slot regions' stage
===========================================

Commit 7b5cd6a (with the flow of commit 1ef4694), ``make place NUM_CORES=4``
at 486 x 81 um. Synthesis gave 97,988 cells with 15,364 flops and 534 clock
gates, 13,270 um2 of standard cells; the place stage took 286 s.

::

   corner slow: setup WNS -9.7 ps, TNS -35.9 ps, hold WNS 27.9 ps
   corner fast: setup WNS 246.2 ps, TNS 0.0 ps, hold WNS 9.0 ps
   Design area 25676 um^2 67% utilization.
   PASS utilization after scan 49.9% (14390 um2 over 28854 um2) against 50.0% (within 2 points)

Every path that r05 listed started at a register in the centre and ended in
logic of a slot or of the pick up to 240 um away, after about 500 ps of
buffered wire. The doorbell path had one spare stage, so it now holds a
registered copy of the update buses and of the engine's load and free
commands in each region of eight neighbouring slots, with the slot numbers
already matched into one bit a slot (latency 8 to 9 cycles). The engine
sends the stop as one register a slot and works out the loaded slot's pending
count a cycle ahead, the bus arbitration orders the waiting results from
registers and takes only the arrivals' mapped bits late, a map answer keeps
bus 0 without waiting for the word's valid bit, and the work candidate and
``db_ready`` take their selects from registers. The drain query covers the
regions' copies.

.. list-table::
   :header-rows: 1

   * - figure (SS unless noted)
     - r05
     - r06
   * - setup WNS
     - -147.7 ps
     - -9.7 ps
   * - setup TNS
     - -32,680 ps
     - -35.9 ps
   * - hold WNS at FF, after repair
     - 9.4 ps
     - 9.0 ps
   * - grant loop (``grant_any`` to ``past_q``)
     - +179.5 ps
     - +518.4 ps
   * - worst path into the grant registers
     -
     - +257.4 ps (``grant[3]`` to ``grant[31]``)
   * - cells at synthesis, of which flops
     - 104,084, 14,005
     - 97,988, 15,364
   * - standard-cell area at synthesis
     - 13,589 um2
     - 13,270 um2
   * - doorbell to ``disp_valid``
     - 8 cycles
     - 9 cycles

The commits were placed one by one. The first, with the regions, the
registered stop and the new arbitration, gave +20.4 ps and no negative slack.
A one-hot lookup of each slot's level in the pick, tried next and not kept,
gave +2.2 ps. The intake changes gave -11.2 ps (TNS -91.2 ps), with the SRAM
word paths at +63 ps and more in that placement, and the slot's thermometer
report with the registered quiet and returned bits gave the figures above. The same class of path, from a slot's report to the pick's
level registers, read +32.3, +16.6, -11.2 and -9.7 ps over these four
placements, so about 40 ps of the differences come from where the placer puts
the slots and not from the RTL.

What remains, by endpoint class::

    -9.7 u_pick/u_arbiter/second_level_q[*]   from g_slot[*].u_slot/report[*]
    -7.5 g_slot[*].u_slot/report[*]           from g_slot[*].u_slot/windex_q[*]
    -0.1 u_intake/drain_local                 from u_engine/u_sequencer/drain_slot[*]
    13.4 u_intake/bank_res_count[*]           from u_bank_0/tbl_rd_valid
    18.3 u_intake/res_head[*]                 from u_bank_0/u_sram/u_sram/rd_out[*]
    19.9 u_pick/u_arbiter/first_level_q[*]    from g_slot[*].u_slot/report[*]

The pick's level stage has about 300 ps of wire from the farthest slots
followed by about 650 ps of logic (eligibility, the two highest levels and
each slot's membership). The slot's own update path gained a level for the
report code.

Region densities (``make region-density``): west end 55.0%, west flank 63.3%,
centre north 59.9%, centre south 61.7%, east flank 56.9%, east end 55.7%;
68.4% at most with the final revision's 8%. The placement with the one-hot
level lookup read 71.9% in the centre south, which this one does not repeat.

The bench passes every run with the rates at 100.00% and a latency of 9
cycles; coverage is 98.9% of lines and 97.3% of branches; mutants 28 of 30 over
all modules and 19 of 20 in control logic. The survivors are a stuck report
bit for three or more pending packets (the bench never keeps one slot alone at
that depth), a work-vector slice clocked on the other edge, and an ID
assignment repeated in the cycle its wait ends. ``make model`` passes with
5,347,252 states (messages), 562,236 (pipeline) and 557,226 (one bus), and
``make model-faults`` finds all eleven faults. Taking the regions' copies out
of the pipeline model's drain wait still gave no error, because the model's
save spends more than a cycle between the drain and the merge. Routing was not
run.
