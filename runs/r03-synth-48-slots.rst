r03: synthesis after the area pass, 48 slots
============================================

Commit c3d6ca2 with ``NUM_SLOTS = 48``, ``make synth`` (4 cores, 425 s).

The area pass cut the slot to about 980 cells (from 1,400), the pick to 11,800
(from 13,200), each bank to 2,360 (from 4,140), the intake to 5,950 (from
10,400) and the engine to 6,840 (from 9,270), without changing what the ports
see. With 48 slots:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 101,013 (8,101 of them buffers)
   * - flops
     - 13,794
   * - standard-cell area
     - 13,401 um2 (22,490 um2 with the macros' Liberty area)
   * - SLVT cells
     - 31,450 (31.1%, against the limit of 32%)

This is still about twice the estimate of 47,000. The signoff size check
compares the synthesized logic cells (buffers and ties aside, about 92,900)
with 1.5 times the specification's ceiling of 94,000.
