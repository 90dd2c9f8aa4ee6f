r36: the RTL with all five repairs, laid out and signed off
==========================================================

r36 takes the base revision from synthesis to sign-off with every
repair made after the RTL freeze: the four of commits fc46a88 and
93ea29d and the register packet's settle delay of commit e68d7b9. It
ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` three times. The
first stopped in the global-route stage on its overflow limit, the
second (commit e7ea98c) was stopped by hand in the same stage, and the
third (commit 02b4118) restarted from that stage. The earlier stages ran
once, since their inputs did not change after the first.

Synthesis to clock tree
-----------------------

These stages ran once, at eight threads, with the flow of r35:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS
     - hold WNS, SS / FF
     - run time
   * - placement (detailed, after repair)
     - -11.8 ps (TNS -26.4 ps)
     - +28.4 / +8.7 ps
     - 132 s
   * - clock tree (after repair)
     - +7.6 ps
     - +15.8 / +8.3 ps
     - 1,264 s

The clock-tree stage inserted 3,744 hold buffers after the input ports'
own hold passes, and ``report_design_area`` gave 27,090 um2 (71% utilization).

Global route at eight threads
-----------------------------

The stage of r35 (ten congestion iterations a route, at the flow's eight
threads) stopped on its own overflow check::

   global route: overflow 118 after at most 10 iterations
   global route, corner slow: setup WNS -308.6 ps, TNS -22035.1 ps, hold WNS -62.4 ps
   global route, corner fast: setup WNS 119.0 ps, TNS 0.0 ps, hold WNS -91.9 ps
   global route, repair's own view, corner slow: setup WNS -41.6 ps, TNS -174.7 ps, hold WNS 15.2 ps
   global route, repair's own view, corner fast: setup WNS 119.0 ps, TNS 0.0 ps, hold WNS 10.0 ps
   final global route: overflow 223 after at most 10 iterations
   Error: global_route.tcl, 187 final global route left 223 of overflow, over the limit of 200

The repair inserted 600 buffers on 449 nets and 2,527 hold buffers in
the functional view (7 in the shift view), four times r35's 608. The
final route's overflow lies in a column at x = 300 to 304 um from the top
of ``desc_hi`` to the north edge, just east of its band blockage, and at
the SRAM's north-west corner. The north edge carries ``axi_rdata`` from
x = 280 to 316 um (42 pins in each 10 um), so that column is also where
the read data's input nets come down.

Trials of the first route alone on the same database, with the stage's
settings at four threads, gave 109 of overflow with ten iterations and
155 with twenty, with hold at +40.5 ps at SS and +14.8 ps at FF. Read as
an effect of the thread count, as r35's trials had been, they led to
commit e7ea98c, which ran the stage at four threads. That stage's first
route gave exactly the eight-thread figures (118 of overflow, -308.6 ps,
-62.4 and -91.9 ps) and was stopped. The trials had timed ideal clocks
(see the last section), so the thread count was not the cause, and
commit 02b4118 put the stage back at eight threads. The same commit
raises the stage's overflow limit to 300, because the limit is meant to
stop a route that has gone wrong by an order of magnitude (4,332 in r33,
1,127 in the trial below), and the detailed router's first iteration
starts from about a thousand times the overflow either way.

The hold that the repair meets is that of the clock leaf nets as the
global router routed them. At the clock-tree stage, on placement
estimates, hold was +15.8 ps at SS and +8.3 ps at FF; on r35's extracted
layout the repair of the same kind left -15.4 ps at FF. How much of the
2,527 buffers answers real hold misses was not measured.

Global route with the limit at 300
----------------------------------

The third attempt ran the same stage in 2,453 s (41 minutes, peak 4.6
GB) with the same first route and repair, and passed its final route::

   final global route: overflow 223 after at most 10 iterations
   final global route, corner slow: setup WNS -149.9 ps, TNS -10769.0 ps, hold WNS -10.2 ps
   final global route, corner fast: setup WNS 68.8 ps, TNS 0.0 ps, hold WNS -23.0 ps
   final global route, test_mode 1, corner slow: hold WNS -10.2 ps
   final global route, test_mode 1, corner fast: hold WNS -23.0 ps

Besides the buffers above, the repair resized 73 cells for slew and swapped
228 to a faster Vt (8 upsized) for setup; legalisation moved the new and
resized cells by up to 20.3 um, with 123,930 of 131,921 cells locked.
Usage: M2 63.1%, M3 55.4%, M4 60.4%, M5 29.4%, M6 54.9%, M7 4.1%; the
overflow by layer is 54 on M2, 63 on M4 and 77 on M6. The router dropped
the trunk's non-default rule on two trunk nets (GRT-0273). Against r35's
stage the route ends 78 ps worse in setup at SS and 3 ps worse in hold at
FF, with 188 more of overflow.

Detailed route
--------------

Four iterations at twelve threads (``DETAIL_ROUTE_END_ITER=3``), 8,315 s
of routing and 8,688 s for the stage, peak 48.7 GB with the swap file:
133,077 violations after the first iteration, 81,846, 82,498 and 46,582
after the next three (r35: 123,920, 70,896, 71,088 and 35,845). On the
extracted parasitics of the route stage's layout::

   detailed route, extracted, corner slow: setup WNS -330.8 ps, TNS -62485.8 ps, hold WNS -10.9 ps
   detailed route, extracted, corner fast: setup WNS -95.6 ps, TNS -156.2 ps, hold WNS -23.1 ps

The map of the router's report (``make drc-map``, 33,437 markers listed;
``runs/r36-route-violations.png``) puts 15,358 (46%) in the 27 um column
from x = 297 to 324 um and 7,569 in the one west of it, most of them
north of ``desc_hi`` and under the ``axi_rdata`` pins; the strip's ends
hold 4 to 287 a column. The global router's overflow
(``runs/r36-congestion.png``) sat in the same column. M2 shorts (4,747)
and M4 and M2 end-of-line keep-outs (3,458 and 3,037) lead.

Finishing, own checks and sign-off
----------------------------------

The ECO stage passed the routed database through (``ECO_REPAIR=0``) and
finishing wrote the GDS. ``make own-checks`` on the final database:
reset-x and vt-mix pass (SLVT 24.64% of cells), and utilization (53.66%,
listed) and region density (``centre_south`` 72.7%, 78.5% with the final
revision's 8%; ``east_flank`` 66.3%, 71.6%) miss. ``make scan-shift``
passes all 16 chains (274 s). ``make clock-report`` misses 8 items: skew
146.6 / 125.1 / 119.1 ps at SS / TT / FF, port registers 45.9 / 44.2 /
42.6 ps from the mean, mean insertion 714.6 ps at SS, and clock slew
132.0 ps at TT.

The sign-off run (``make signoff SIGNOFF_FLAGS=--record``) ended::

   SIGNOFF OPEN rotondo_hqs-base (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup -330.8 ps at SS (623 of 32,910 endpoints, 62.41 ns in
  all; worst ``u_sequencer/drain_slot[3]`` to ``g_region[1]``'s
  ``chosen_q[6]``), -123.3 ps at TT (18) and -95.6 ps at FF (2, a bank
  SRAM's read data to ``u_intake/upd_windex[22]``); output setup on
  ``scan_out[14]`` -44.1 ps at SS; hold -23.1 ps at FF (15 endpoints),
  -19.8 ps at TT (2) and -10.9 ps at SS (1) in both modes, all on the
  scan path from ``region_load_rindex[12]`` to ``region_load_rindex[28]``.
- clocks (listed): clock slew 132.0 ps at TT on 11 of 15,588 register
  clock pins; port-register skew 72.0 / 68.8 / 66.8 ps at SS / TT / FF
  against 55.55 ps on 1 of 713 (``g_slot[6]``'s ``quantum_q[7]``).
- electrical: 2,913 slew pins at SS, 423 at TT and 338 at FF (worst
  0.835 ns); 7 to 9 capacitance pins at each corner.
- ir: 4.38% on VDD (30.7 mV) and 3.81% on VSS at the staging SRAM
  ``u_engine/u_stage_1``, as in r35.
- drc: 18 of 21 judged rules fail on the deck's 89 windows, most markers
  on M4 at x = 268 to 287 um (63,038 more in 20 rules that stock blocks
  break too, not judged); lvs: 1,115 shorts, VDD to VSS among them.
- routing: 46,175 violations, no open net of 128,884 (r35: 35,510);
  the deck's judged DRC markers 1,149 (r35: 1,280). Power 79.3 mW at TT.
- passed: lock, size, structure, bench (16 of 16), design, placement,
  equiv, coverage, crossings, rtl, gatesim (24 of 24), grid, mutants,
  parasitics, corners, power, exceptions, constrained, sdc, macros.

Against r35 the layout is worse in setup (-330.8 against -278.3 ps at
SS, and now missed at FF) and in routing. Hold at FF is worse (-23.1
against -15.4 ps) but misses on 15 endpoints instead of 196.

A trial: capped density over the descriptor SRAMs' north bands
--------------------------------------------------------------

Beside the run, two placements tried to keep cells out of the bands
north of the descriptor SRAMs without emptying them: a partial blockage
(maximum density 60%) over each band during global placement only,
removed before legalisation so that the detailed placer does not treat
it as hard. Both ran place and clock tree at four threads from r36's
floorplan database and were then routed by a trial script (ten
congestion iterations, the stage's layer settings and clock rules).
Cell area in the 16 um of ``desc_hi``'s band east of its band blockage
(x = 300 to 316 um, y = 49 to 80 um), where r35's detailed router left
32% of its markers, and the first global route:

.. list-table::
   :header-rows: 1

   * - placement
     - after global placement
     - after the clock tree
     - first global route
   * - r36 (18 um band blockages)
     - 61.2%
     - 74.5%
     - 118 of overflow (the stage); 109 by the trial script
   * - whole band capped, band blockages removed
     - 36.5%
     - 41.6%
     - 1,127 (the stage's script, which stopped), at ``desc_hi``'s pin
       face and in columns north of it
   * - band blockages kept, the rest of the band capped
     - 40.3%
     - 57.1%
     - 574 by the trial script, over the east edge of ``desc_hi``

Both caps made global routing worse by five to ten times: the nets
between the centre and the east flank then cross over the SRAM itself,
where only M6 runs along the strip, or crowd its pin face. The cells in
the band belong there. The global placer raised its target density to
0.81 and 0.84 with the caps (0.82 without), because the padded cells
fill 82% of the free area, and the clock tree and repairs added 13 to 17
points in the box in every case (r35's final layout: 63.6% after
placement, 78.8% at the end). The trial scripts are not part of the flow.

The trial script differs from the stage in one respect that matters:
it never set the flag that makes the constraints propagate the clocks,
so its timing (hold +40.5 ps at SS and +14.8 ps at FF on r36's
database, setup -88.8 ps) is with ideal clocks and is not comparable
with the stage's. The same flaw was in r35's four-thread trials, whose
better hold had been read as an effect of the thread count (commit
e7ea98c); the stage itself gave the same figures at four and eight
threads (commit 02b4118).

What follows
------------

With every repair in, the flow gives a worse layout than r35's on the
same floorplan: the hold repair at global route takes four times the
buffers, its final route leaves 223 of overflow in the column under the
``axi_rdata`` pins north of ``desc_hi``, and the detailed router leaves
46,582 violations, nearly half of them in that column. Two things are
left to try there, each judged at global route with the stage's own
script and on the map after four detailed iterations: hold repair at
global route that does not answer the global router's clock detours
(for example clock nets timed on placement estimates, as the clock-tree
stage does), and the read data's input nets and their hold buffers,
which land on that column because of where the pins are; the pin
positions are fixed, so the second is a matter of where those buffers
and the engine's read-data logic are placed. Capping the density in the
bands made global routing worse (the trial above). Not run on r36: the
ECO stage's repair (off by default), ``make handoff``.
