r35: a bounded global-route stage takes the repaired RTL to detailed routing
==========================================================================

r34 (commit 89e826c) took the repaired RTL to a global route without
overflow, but its global-route stage ran for about four and a half hours
and was stopped. r35 finds where that time went, changes the stage
(commits fa60b5d, 8511db1 and 029c9a1, ``flow/global_route.tcl``) and
runs ``make signoff`` on the base revision from the stage on, with the
stage script of commit 029c9a1 (commit f16d9d2 changed only its comments). The
floorplan, placement and clock-tree stages were not rerun: the comment
change of commit 4c0b8d0 in ``flow/macros.tcl`` rewrote the floorplan
database with the same content, so the later stages' input hashes did
not change and r34's placed and clock-tree databases stand (same
figures as in ``runs/r34-band-blockages.rst``).

Cause
-----

Global routing on r34's clock-tree database, with the stage's layer
adjustments and every clock net but the trunk without its non-default
rule, then ``estimate_parasitics -global_routing``:

.. list-table::
   :header-rows: 1

   * - congestion iterations, threads
     - overflow
     - setup WNS, SS
     - hold WNS, SS / FF
     - run time
   * - 2, four threads
     - 345
     - +30.2 ps
     - +32.0 / +6.6 ps
     - a few minutes
   * - 10, four threads
     - 34 (18 gcells, one or two tracks over in each)
     - -148.6 ps
     - +32.0 / +7.2 ps
     - 421 s
   * - 20, four threads
     - 0
     - -188.3 ps
     - +32.0 / +8.0 ps
     - 1,991 s (beside other runs)
   * - 10, eight threads (this run's stage)
     - 36
     - -288.2 ps (TNS -21.38 ns)
     - -48.4 / -70.7 ps
     - 750 s
   * - 38, eight threads (r34's stage)
     - 0
     - -196.3 ps
     - -334.3 / -317.2 ps
     - 2,353 s

Each congestion iteration reroutes nets round the overflow, clock leaf
nets among them, and the results also differ with the thread count.
Setup and hold both get worse as iterations are added; the worst hold
paths of r34 ended on the leaf net of ``g_region[0].u_load_gate``, at
159 ps of slew.

The stage then spent its time in the repairs. With the global router as
the source of parasitics, the resizer has each net that it changes
rerouted at once (``updateDirtyRoutes``), and with overflow on the grid
each such reroute ran the maze router: the first ``repair_design`` of
commit 8511db1's stage had printed no pass after about 19 minutes, and
backtraces of the running process found it in ``updateDirtyRoutes`` and
``mazeRouteMSMD``. With one congestion iteration for those reroutes
(commit f7f904d) a backtrace after seven minutes of its
``repair_design`` found it in the same code, and that run was stopped
too. r34's last incremental route was read in ``mazeRouteMSMD`` as well;
whether its hold repairs (20 to 45 minutes each) spent their time there
was not read.

Change
------

- Each full global route stops after ten congestion iterations and
  leaves what overflow is left to the detailed router, up to 200; above
  that, or if the router's congestion table is missing from its output,
  the stage stops (``make route-overflow-test``, run by ``make ci``, feeds
  that check a table within the limit, one over it, a garbled total and
  no table; it failed on two altered copies of the stage script, one
  reading a missing table as 0 and one with ten times the limit).
- One repair: every net keeps the global router's parasitics, a net that
  the resizer changes is timed on a placement estimate (as in the ECO
  stage), hold is repaired in the functional view and then in the shift
  view, and only new and resized cells move in legalisation.
- The repaired netlist is then routed once more in full, with the same
  ten iterations, and that route is the stage's result.

Global route
------------

The stage ran in 1,938 s (32 minutes, peak 4.5 GB)::

   global route: overflow 36 after at most 10 iterations
   global route, corner slow: setup WNS -288.2 ps, TNS -21381.6 ps, hold WNS -48.4 ps
   global route, corner fast: setup WNS 141.5 ps, TNS 0.0 ps, hold WNS -70.7 ps
   global route, repair's own view, corner slow: setup WNS -36.1 ps, TNS -370.7 ps, hold WNS 21.0 ps
   global route, repair's own view, corner fast: setup WNS 141.5 ps, TNS 0.0 ps, hold WNS 10.0 ps
   final global route: overflow 35 after at most 10 iterations
   final global route, corner slow: setup WNS -71.7 ps, TNS -8312.2 ps, hold WNS 2.5 ps
   final global route, corner fast: setup WNS 120.3 ps, TNS 0.0 ps, hold WNS -19.9 ps
   final global route, test_mode 1, corner slow: hold WNS 2.5 ps
   final global route, test_mode 1, corner fast: hold WNS -19.9 ps

The repair inserted 530 buffers on 381 nets for slew and capacitance (52
cells resized), swapped 381 cells to a faster Vt in the setup repair, and
inserted 608 hold buffers in the functional view and 6 in the shift view;
1,795 new or resized cells were legalised, by up to 20 um, with 124,789
of 131,137 cells locked. The final route's 35 of overflow lie in single
gcells, one or two tracks over, at the descriptor SRAMs' corners (x about
154 to 171 um and 282 to 314 um); usage M2 62.3%, M3 54.8%, M4 60.6%, M5
28.4%, M6 55.6%, M7 4.5%. The router dropped the trunk's non-default rule
on two trunk nets to reduce congestion (GRT-0273, ``net5507`` and
``net5526``).

Detailed route
--------------

Four iterations at twelve threads (``DETAIL_ROUTE_END_ITER=3``), 6,554 s
and a peak of 48.0 GB (with the swap file): 123,920 violations after the
first iteration, 70,896, 71,088 and 35,845 after the next three (r32,
frozen RTL without the blockages: 106,968, 55,078, 56,113 and 29,100).
On the extracted parasitics of the route stage's layout::

   detailed route, extracted, corner slow: setup WNS -278.3 ps, TNS -57831.1 ps, hold WNS 9.6 ps
   detailed route, extracted, corner fast: setup WNS 25.0 ps, TNS 0.0 ps, hold WNS -15.4 ps

The map of the router's report (``make drc-map``, 30,396 markers listed;
``runs/r35-route-violations.png``) puts 9,899 in the 27 um column from
x = 297 to 324 um and 5,863 and 4,567 in the two west of it. 9,679 of
them (32%) lie north of ``desc_hi`` between the east edge of its band
blockage (x = 300.4 um) and the SRAM's east edge (315.6 um), and only 175
inside the blockage; north of both descriptor SRAMs over their whole
width lie 12,234 (40%). The blockages moved the crowding of r32's band
about 15 um east, onto the part of ``desc_hi``'s north band that they
leave open, rather than removing it. The strip's ends hold 1 to 92 a
column.

Finishing, own checks and sign-off
----------------------------------

The ECO stage passed the routed database through (``ECO_REPAIR=0``), and
finishing wrote the GDS (356,230 fill cells). ``make own-checks`` on the
final database: reset-x and vt-mix pass (SLVT 24.99% of cells), and
utilization (53.68%, listed) and region density (``centre_south`` 71.3%,
77.0% with the final revision's 8%; ``east_flank`` 65.7%, 70.9%) miss.
``make scan-shift`` passes all 16 chains (256 bits each, 162 s).
``make clock-report`` on the extracted parasitics misses 8 items: skew
155.6 / 136.3 / 130.3 ps at SS / TT / FF, port registers 37.3 / 33.4 /
30.5 ps from the mean, mean insertion 704.1 ps at SS, and clock slew
133.8 ps at TT against 60 ps (r32's layout: 51.5 ps).

The sign-off run (``make signoff SIGNOFF_FLAGS=--record``, verdict
``SIGNOFF FAIL``) ended::

   SIGNOFF FAIL rotondo_hqs-base (not signed off): 21 passed; failed: clocks; open: routing, ir, drc, lvs, slack, electrical

- clocks (failed, not listed when the run was made): clock slew 133.8 ps
  at TT against 60 ps on 27 of 15,588 register clock pins, and the port
  registers' skew 85.5 / 71.0 / 65.9 ps at SS / TT / FF against 55.55 ps
  on 2 of 712 registers. Both passed on r32's layout. The row
  ``rotondo_hqs:clocks`` of ``signoff/pending`` now lists them; the run
  was not repeated with it.
- slack: setup -278.3 ps at SS (688 endpoints, 57.69 ns), -13.5 ps at TT
  (2), met at FF; output setup on ``scan_out[11]`` -54.0 ps at SS; hold
  -15.4 ps at FF (196 endpoints) and -5.8 ps at TT (4) in both modes, met
  at SS.
- routing: 35,510 violations, 9,617 shorts, no open net of 128,100; DRC
  1,280 markers in 19 rules on 89 windows; LVS 1,169 shorts, no open.
- electrical: 2,908 slew pins at SS, 258 at TT, 187 at FF; 2 capacitance
  pins at each corner. IR drop 4.40% on VDD and 3.82% on VSS.
- passed: lock, size, structure, bench (16 of 16), design, placement,
  equiv, grid, crossings, coverage (98.9% of lines, 97.3% of branches),
  mutants (96.7% and 95.0%), rtl, gatesim (24 of 24), power (81.0 mW at
  TT), macros, exceptions, constrained, sdc, parasitics, corners, goals.

Against r32 (frozen RTL, no blockages) the layout is worse on every
routed figure: setup -278.3 against -203.4 ps at SS, hold -15.4 against
-1.5 ps at FF, 35,510 against 28,874 routing violations. The timing at
the end of the global-route stage (-71.7 ps setup at SS, -19.9 ps hold at
FF) is lost mostly in detailed routing.

What follows
------------

The band north of both descriptor SRAMs needs capacity along the strip
across their whole width, judged at global route and on the map after
four detailed iterations; the blockages of commit 89e826c only moved the
crowding east. Timing and the clock's slew follow the routing. Not run
on r35: the ECO stage's repair (off by default), ``make handoff``.
