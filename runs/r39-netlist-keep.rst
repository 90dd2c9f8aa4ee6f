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

Detailed route and finishing
----------------------------

Four iterations at twelve threads (``DETAIL_ROUTE_END_ITER=3``), with
vias on M1 pins only where their M1 lies inside the pin (commit
c7f35e3): 5,705 s of routing, peak 46.5 GB with the swap file. On the
extracted parasitics of the route stage's layout::

   detailed route, extracted, corner slow: setup WNS -369.5 ps, TNS -42002.6 ps, hold WNS -23.8 ps
   detailed route, extracted, corner fast: setup WNS 29.0 ps, TNS 0.0 ps, hold WNS -27.0 ps

.. list-table::
   :header-rows: 1

   * - detailed router's violations after iteration
     - 1
     - 2
     - 3
     - 4
   * - r39b
     - 114,950
     - 63,243
     - 62,796
     - 36,642
   * - r36
     - 133,077
     - 81,846
     - 82,498
     - 46,582

The worst setup path at SS starts, as in r36, at the sequencer's
``drain_slot[3]``: its register's inverter (``INVx1``) takes 218 ps on a
long net to the repair's wire buffers, and the capture register's clock
arrives 92 ps before the launch's (700.4 against 608.1 ps). The router's
report lists 30,181 of its violations (``make drc-map``; a report holds
at most 10,000 of a type): 12,614 in the 27 um columns from x = 162 to
216 um and 10,618 from 270 to 297 um, north of ``desc_lo`` and
``desc_hi``, the bands that the blockages had kept free of cells
(``runs/r39b-route-violations.png``). M2 shorts (4,979) and M2 and M4
end-of-line keep-outs (3,641 and 3,588) lead. The ECO stage passed the
database through (``ECO_REPAIR=0``) and finishing wrote the GDS.

Own checks and sign-off
-----------------------

``make own-checks`` on the final database: reset-x, vt-mix (SLVT 24.05%
of cells) and utilization (51.10%) pass; region density misses
(``centre_north`` 70.0%, 75.6% with the final revision's 8%;
``centre_south`` 65.2%, 70.5%); the metal spacing check finds 4,541
markers (M1 0, M2 986, M3 2,091, M4 1,162, M5 129, M6 166, M7 7).
``make scan-shift`` passes all 16 chains. ``make clock-report`` misses 5
items: skew 205.3 / 160.5 / 137.6 ps at SS / TT / FF, mean insertion
693.0 ps at SS and clock slew 136.9 ps at TT; the port registers lie
within 27.4 ps of the mean at SS and pass.

The sign-off run (``signoff run ... --record`` at eight
jobs beside the own checks and a CI dry run, 37 minutes in all) ended::

   SIGNOFF OPEN rotondo_hqs-base (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``equiv`` passes on the netlist that the keep step wrote. Against the
figures of r32 (frozen RTL) and r36 (all five repairs, before these
mends):

.. list-table::
   :header-rows: 1

   * - figure
     - r32
     - r36
     - r39b
   * - setup in func at SS
     - -203.4 ps, 373 endpoints, TNS -19.63 ns
     - -330.8 ps, 623, -62.41 ns
     - -369.5 ps, 494, -41.86 ns
   * - setup in func at TT / FF
     - -68.3 ps / met
     - -123.3 / -95.6 ps
     - -20.6 ps (4 endpoints) / met
   * - hold at FF / TT / SS
     - -1.5 ps / met / met
     - -23.1 / -19.8 / -10.9 ps
     - -27.0 / -20.6 / -23.8 ps
   * - clock slew at TT (at most 60 ps)
     - 51.5 ps
     - 132.0 ps
     - 136.9 ps
   * - sign-off port skew (at most 55.55 ps)
     - passes
     - 72.0 ps
     - passes (50.0 ps)
   * - global route
     - no overflow
     - 223, limit 300
     - 49, limit 200
   * - sign-off routing check
     - 28,874
     - 46,175
     - 36,313
   * - DRC, judged markers on 89 windows
     -
     - 1,149
     - 1,633
   * - LVS shorts
     - 901
     - 1,115
     - 680
   * - slew pins at SS / TT; capacitance pins
     - 2,024 / 87; none
     - 2,913 / 423; 7 to 9
     - 2,540 / 320; 2
   * - logic cells by the size check
     - 92,890
     - 101,038
     - 95,018
   * - utilization of the base netlist
     - 50.26%
     - 53.66%
     - 51.10%
   * - region density with the final revision's 8%
     - ``centre_north`` 73.6%
     - ``centre_south`` 78.5%
     - ``centre_north`` 75.6%
   * - final revision's netlist in the base outline
     - 58.84%
     - 61.1%
     - 59.75%
   * - metal spacing markers (own check)
     -
     - 6,268 (r37)
     - 4,541, none on M1

The mends bring back most of the area, the routing and the timing at TT
and FF, and pass port skew again, but r39b is still worse than r32 in
setup at SS, hold, clock slew, global-route overflow, the routing check,
DRC, region density and area. The worst setup path and most hold misses
run through the bands north of the descriptor SRAMs, where the detailed
router's violations and detours now sit; the blockages had moved them
east, not removed them. The next step is the placement in those bands
(how many cells, and which, may sit north of a descriptor SRAM's pin
face), judged at global route and after four detailed iterations, and the
ECO stage's repair once the route converges further. Nothing was checked
on the final revision's layout.

After sign-off, the ECO stage with its repair (``make eco ECO_REPAIR=1``)
was tried on a copy of r39b's routed database. On the extracted parasitics
with a placement estimate on the nets it changed, the repair inserted 496
buffers for slew and setup and 428 hold buffers and ended at +0.9 ps of
setup at SS and +16.0 / +5.0 ps of hold at SS / FF. Its detailed route
then stopped after 527 s with DRT-1231 on ``g_slot[7]``'s
``windex_q[7]`` scan input, a pin of an unchanged flop, as in r31, and
the stage fell back to routing every net from the guides; that fallback
was stopped, since it takes as long as the route stage. The flow's
ECO_REPAIR therefore stays 0, and the routed database went to sign-off
unrepaired.

Sign-off's DRC was tried again on this GDS for its 'tool:' row: inside
86 of its 89 windows the own measurement on each window's GDS finds 427
M2 and 833 M3 gaps under 18 nm, and sign-off's violations list has no M2
spacing marker and no M3.S.1 to M3.S.5 marker; three windows hold no M7
shape, so the own measurement could not run on them.
