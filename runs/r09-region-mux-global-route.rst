r09: slot fields through regional multiplexers
==============================================

Commit ef42e73 (the slot regions of commit 49e1bee plus a multiplexer for each
region), ``make place NUM_CORES=4`` at 486 x 81 um with the flow and power grid
of commit 1ef4694, then a global route of the placed database with layer
adjustments of 0.50 on M2, 0.30 on M3 and 0.15 on M4 to M7, five overflow
iterations and four threads. The same global route of r05's placement is the
reference (run r08).

Cause
-----

In r05 every slot sent its queue, write, read and dispatch index and quantum
(123 bits) to the central field select and to the pick's request and return
selects. Counting the nets whose pins lie on both sides of a vertical line
showed 2,300 to 4,100 of them at every line between x = 60 and 420 um, most
of them slot fields, against about 2,400 horizontal tracks in a column through
a descriptor SRAM. No layer setting can route that.

Fix
---

Each region of eight slots now has ``hqs_region_mux``. It registers the
engine's slot select and its own copy of the region's grant bits beside the
slots, ORs its eight slots' fields, and passes one copy of each field to the
centre, where six values are ORed. The granted index and the engine's fields
keep their timing. The returned slot's index is registered in the region, so
a return reaches its slot one edge later than before. The module boundary
keeps synthesis from merging the eight-slot and six-region OR trees into one.

Nets crossing a vertical line (r05 after detailed placement, r09 after global
placement):

.. list-table::
   :header-rows: 1

   * - x (um)
     - r05
     - r09
   * - 60
     - 2,317
     - 1,679
   * - 140
     - 2,662
     - 1,830
   * - 180
     - 3,278
     - 1,871
   * - 220
     - 3,787
     - 2,365
   * - 243
     - 3,897
     - 2,510
   * - 260
     - 4,077
     - 2,589
   * - 300
     - 3,003
     - 2,038
   * - 380
     - 3,303
     - 1,810
   * - 420
     - 2,275
     - 1,462

Global route, final congestion report::

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        489554   365610     74.68%    14692
   M3        949335   530116     55.84%      135
   M4        889530   650163     73.09%    23454
   M5        973252   327563     33.66%      124
   M6        715478   507165     70.88%    20219
   M7        828272    37797      4.56%       80
   Total    4845421  2418414     49.91%    58704

r05's placement gave 534,717 with the same settings, with M2 at 120.6% and M4
at 110.0%.

Timing::

   after detailed placement
   corner slow: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS 28.6 ps
   corner fast: setup WNS 332.0 ps, TNS 0.0 ps, hold WNS 6.4 ps
   after global route, global-route parasitics, no repair
   corner slow: setup WNS -201.6 ps, TNS -2893.5 ps, hold WNS 30.7 ps
   corner fast: setup WNS 152.0 ps, TNS 0.0 ps, hold WNS 8.1 ps

Not checked here: the power grid that frees M6 over the SRAMs (run r08) was not
in this run, the route still overflows, and no clock tree existed. On the
merged RTL (commit 55eb383, with commit 7b5cd6a's slot report) the bench and
coverage pass, with a latency of 9 cycles and both rates at 100%; mutants were
not run on it here.
