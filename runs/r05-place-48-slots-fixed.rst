r05: placement after the first timing fixes
===========================================

Commit 13db0a6 (with the flow of commit 1ef4694), ``make place`` at 486 x 81
um, 6 threads. Synthesis gave 104,084 cells with 14,005 flops; the place stage
took 1,035 s.

::

   corner slow: setup WNS -147.7 ps, TNS -32680.2 ps, hold WNS 27.6 ps
   corner fast: setup WNS 109.0 ps, TNS 0.0 ps, hold WNS 9.4 ps
   Design area 26101 um^2 68% utilization.

Against r04, WNS went from -272 to -148 ps and TNS from -170.9 to -32.7 ns.
The reset, work-offer and work-vector classes are gone. What remains, by
startpoint (SS, ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoints
   * - -148
     - update-bus write index (``u_intake/upd_windex``)
     - slots' pending count, through the 32-bit distance
   * - -131
     - update-bus slot number
     - slots' pending count and write-index gate
   * - -121
     - engine load broadcast (``load_windex``)
     - slots' write index and gates
   * - -111
     - engine job slot (``drain_slot``)
     - pick's level registers and slot gates
   * - -69
     - intake work rotation
     - work candidate
   * - -66
     - bank SRAM word
     - update-bus registers

The grant loop itself (``grant_any`` to ``past_q[37]``) has +179.5 ps, above
the plan's 80 ps. SLVT cells are 29.2% of the placed cells. Region densities:
ends 56.7% and 58.4%, flanks 59.4% and 62.7%, centre north 62.2%, centre south
61.3%; 67.7% at most with the final revision's 8%.

All the remaining paths are broadcasts from the centre to slots up to 240 um
away, about 600 ps of buffered wire before any logic. The next changes are in
the RTL: a repeater register for the update buses and the engine's slot
commands in each region (the stage table keeps one spare cycle for this), the
distance of each bus computed in parallel with the slot match, and the SRAM
word registered before the bus arbitration.

A first global route of this placement (no overflow iterations) loaded the
horizontal layers well past capacity (M2 160%, M4 126%, M6 91%) against 32% on
M5 and 4% on M7, spread over x = 80 to 400 um: the single macro row blocks M1
to M4 across 217 um of the strip. This was not a routed result and decides
nothing yet, but the floorplan must be revisited before routing.
