r38 and r39: the repaired netlist brought back to the frozen one's size
=======================================================================

After the five repairs the base netlist filled the frozen outline to
53.66% against 50.26% before them, and its layout (r36) was worse than
r32's in every figure. Two causes were found in synthesis and one in the
floorplan, and r39b took the mended flow from synthesis to sign-off.

Where the area went
-------------------

Synthesis of the frozen RTL (commit 87aebef, whose base RTL is the
freeze commit's) against the repaired RTL, module totals from ORFS's
report:

.. list-table::
   :header-rows: 1

   * - module
     - frozen RTL
     - repaired RTL
     - repaired, cheaper compare
   * - ``hqs_doorbell_bank`` (8)
     - 2,547.1 um2
     - 3,072.7 um2
     - 2,792.7 um2
   * - ``hqs_slot`` (48, RTL unchanged)
     - 6,538.4 um2
     - 6,955.1 um2
     - 6,955.1 um2
   * - ``hqs_pick_arbiter`` (RTL unchanged)
     - 573.5 um2
     - 617.1 um2
     - 617.1 um2

The banks' later-index compare built a full 32-bit subtractor whose sum
bits fed a zero detect. Its top bit is ``a[31] ^ b[31]`` and the borrow
of the lower bits, and it is nonzero exactly when ``a != b``, so
``later()`` now builds one compare and one equality (a SAT proof over all
operand pairs found the two forms equal and failed on a copy without the
borrow). That saved 280 um2 (commit 7dc2193). The bench's check of the
merge (``protocol_fifo_reordered``) passes on the new form in both
revisions, and fails in both with the merge's compare taken out of
commit 1494f38 (``merge_later = merge``): packets 1000 to 1007
requested where 1000 to 1019 were expected.

The slots' growth is ABC's. Synthesized with the frozen timer file and
everything else repaired, the slots come back to exactly 6,538.4 um2;
with the repaired timer written with its branches in another order, an
equivalent text, they map to 6,658.4 um2; renaming a signal inside the
timer changes nothing. A module's mapping therefore follows the rest of
the design, not only its own RTL. Synthesis now ends with
``scripts/netlist_keep.py`` (commit a69f5dd): every module that yosys
proves equivalent to the same module of the revision's reference netlist
(``netlist/``, the synthesis of the RTL before the repairs), with each
register matched by name, takes the reference mapping. Of 69 modules
that differ from the reference with the same ports, 57 are proven: the
48 slots, the six region multiplexers, the arbiter and the victim
select among them. The sequencer is not (4 of 2,303 points differ; its
RTL changed), and the banks, timer, engine and pick hold other modules,
so they keep their new mapping. The proofs take about 90 s at eight
processes. In the final revision 50 of 61 are proven.

Utilization after scan (``scripts/utilization.tcl`` on the global
placement, 28,854 um2 of core outside the macros):

.. list-table::
   :header-rows: 1

   * - netlist
     - base
     - final
   * - frozen RTL (r32, r27)
     - 50.26%
     - 58.84%
   * - all five repairs (r36)
     - 53.66%
     - 61.1%
   * - cheaper compare only (r38)
     - 52.62%
     -
   * - cheaper compare and kept modules (r39)
     - 51.04%
     - 59.75%

What remains above the frozen netlist is the merge's compare and the
tail entry's read in each bank (245 um2 in the base, 277 um2 in the
final revision, whose banks also give the write index a clock gate of
its own).

Global route
------------

r38 (compare only, band blockages of commit 89e826c) stopped in its
global-route stage: the first route left 3,660 of overflow, 2,397 of it
on M6 over the east half of ``desc_hi``, where M6 is the only layer
along the strip, and in the column under the ``axi_rdata`` pins
(``runs/r38-congestion.png``).

r39 took the same netlist with the keep step through the same stage, and
r39b did the same without the band blockages. Both ran from one
synthesis, at eight threads, side by side:

.. list-table::
   :header-rows: 1

   * - figure
     - r39, band blockages
     - r39b, none
     - r36
   * - clock-tree stage: setup at SS / hold at FF
     - -11.2 / +6.4 ps
     - +7.9 / +8.5 ps
     - +7.6 / +8.3 ps
   * - hold buffers, clock-tree stage
     - 4,239
     - 4,009
     - 3,744
   * - first route: overflow
     - 72
     - 61
     - 118
   * - hold buffers, global-route stage
     - 1,479
     - 911
     - 2,527
   * - final route: overflow
     - 94
     - 49
     - 223
   * - final route: setup at SS / hold at FF
     - -84.8 / -28.3 ps
     - -101.7 / -11.8 ps
     - -149.9 / -23.0 ps
   * - usage of M2 / M4 / M6
     - 62.0 / 60.2 / 54.4%
     - 60.5 / 58.6 / 53.6%
     - 63.1 / 60.4 / 54.9%

Without the blockages every layer carries less, hold needs 568 fewer
buffers and the overflow halves, so they were taken out (commit
8f1c9ee), and r39b went on to detailed routing. What overflow is left
lies in the column at ``desc_hi``'s pin face and north of it
(``runs/r39b-congestion.png``). The stage's overflow limit went back
from 300 to 200 (commit 1494f38). Since r39b ran from a worktree in
which the blockage loop was skipped instead of removed, the floorplan
stage was run again with the committed script (``make global_route`` at
commit 1494f38 on a copy of r39b's build): it wrote a floorplan database
byte for byte equal to r39b's, skipped the unchanged placement and tree,
and ran the global-route stage again with the limit at 200, which wrote a
database and guides byte for byte equal to r39b's (61 and 49 of overflow,
911 hold buffers). r39b's detailed route therefore stands for the
committed flow, and its build carries the committed scripts' stage hashes.
