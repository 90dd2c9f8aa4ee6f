r01: first synthesis at 64 slots
================================

Commit 2be77e0 (first full RTL), ``make synth``, ORFS synthesis with
``CORNER = WC``, LVT and SLVT, an empty adder map, ``SYNTH_ARGS = -noabc`` and
hierarchical synthesis.

The netlist came out at 175,170 cells against the specification's estimate of
about 47,000, with 16,796 flops. The flop count is close to the plan (about
14,000 at 64 slots); the combinational logic is about five times the plan's.
Each slot alone was about 1,000 to 1,280 cells (the plan's 480), the pick about
12,500, the eight banks 33,000 and the intake 10,400.

::

     18945 AO21     18282 INV     16796 DFFHQN     12367 BUF
     10267 AND2     10075 NAND2    9652 XNOR2       8400 AND3

Every ASAP7 flop has only an inverted output, so most flops also cost an
inverter: about 18,000 of the cells.

Decision: an area pass on every unit (r03), and ``NUM_SLOTS`` set to 48, the
lowest value the specification accepts, since even the trimmed design stays
above the estimate.
