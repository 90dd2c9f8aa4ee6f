r26: the base revision rebuilt through routing with the current grid, and the ECO stage
======================================================================================

The build folder held synthesis, floorplan and placement of the current flow
(the grid of commit 7068bfa). ``make route`` then ran the clock tree, global
route and detailed route at commit fb58f16 (8 threads, detailed route at 12,
``DETAIL_ROUTE_END_ITER=0``), and ``make eco`` the ECO stage on that routed
database.

Clock tree and global route
---------------------------

From the logs (``elapsed``)::

   clock tree          1,875 s   3,895 hold buffers
     corner slow: setup WNS 4.8 ps, TNS 0.0 ps, hold WNS 16.8 ps
     corner fast: setup WNS 212.0 ps, TNS 0.0 ps, hold WNS 8.0 ps
   global route        4,078 s   routing 1,598 s, no overflow after 19 extra iterations (r19: 13)
     global route, corner slow: setup WNS -166.1 ps, TNS -8414.9 ps, hold WNS -226.1 ps
     global route, corner fast: setup WNS 64.6 ps, TNS 0.0 ps, hold WNS -155.2 ps
     [INFO RSZ-0038] Inserted 481 buffers in 248 nets.
     [WARNING RSZ-0062] Unable to repair all setup violations.
     [INFO RSZ-0032] Inserted 20 hold buffers.
     [WARNING RSZ-0064] Unable to repair all hold checks within margin.
     global route after repair, corner slow: setup WNS -47.9 ps, TNS -656.3 ps, hold WNS -1.9 ps
     global route after repair, corner fast: setup WNS 162.5 ps, TNS 0.0 ps, hold WNS -30.6 ps

The final congestion table::

   M2              779752        481497           61.75%             0 /  0 /  0
   M3              949928        489811           51.56%             0 /  0 /  0
   M4             1075863        601879           55.94%             0 /  0 /  0
   M5              962336        221518           23.02%             0 /  0 /  0
   M6             1021418        551156           53.96%             0 /  0 /  0
   M7              829209         35617            4.30%             0 /  0 /  0
   Total          5618506       2381478           42.39%             0 /  0 /  0

The horizontal resources (M2, M4, M6) are r19's to within 0.1%; the
vertical M3 and M5 have 5% and 15% more than with r22's wider M5 straps.
Against r19 the global route needed six more iterations, and after its
repair it left more hold (-30.6 against -7.9 ps at FF) and less setup
(-47.9 against -98.6 ps at SS). This build also carries the placement
stage's electrical repair with test_mode's case analysis lifted, which r19
did not; no run separates the two changes.

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 103056.
   Short                0  12242    471   2482     74   6445     85    445     56   1717     78    114
   eolKeepOut           0  23955      0   4972      0   9576      0    963      0    566      0    184
   detailed route took 3291 s
   [INFO ANT-0002] Found 0 net violations.
   detailed route, extracted, corner slow: setup WNS -173.4 ps, TNS -27594.0 ps, hold WNS -2.2 ps
   detailed route, extracted, corner fast: setup WNS -73.3 ps, TNS -101.8 ps, hold WNS -29.9 ps
   elapsed 3699.00 s, peak 41378812 kB

Wire 1,424,338 um and 1,736,375 vias. ``make drc-map`` on the violation
report (``r26-route-violations.png``) counts 3,661 to 6,855 a column of
27 um from x = 162 to 297 um against 941 to 2,734 elsewhere, r19's pattern.
The worst setup paths at SS start at bank SRAM outputs (``u_bank_6/u_sram``
to ``u_intake/upd_windex[8]``, -173.4 ps; ``u_bank_7/u_sram`` to a refresh
clock gate, -173.0 ps); the worst hold path at FF is a scan path inside
``u_bank_7`` (-29.9 ps).

ECO stage
---------

The stage (``make eco``, 12 threads, ``DETAIL_ROUTE_END_ITER=0``) started
from the route stage's SPEF with the route stage's own figures::

   detailed route, extracted, corner slow: setup WNS -173.4 ps, TNS -27594.0 ps, hold WNS -2.2 ps
   detailed route, extracted, corner fast: setup WNS -73.3 ps, TNS -101.8 ps, hold WNS -29.9 ps
   timing misses (corner and check): 6, slew and capacitance violators: 2205

*First run (commit 498b618).* Its setup repair stopped at its first
moves; the lines as the console showed them (the log was overwritten by the
next run)::

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -173.409 |   -31049.8 |   -19072.9 |    364 | u_intake/upd_windex\[8\]$_DFF_P_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 102 GRT-0703
   elapsed 414.27 s, peak 4906496 kB

The move sequence began with ``UnbufferMove``. Removing a buffer merges
two nets, and in incremental mode the global router holds each net's route
as the detailed router left it, so the merge looked for a segment at the
removed buffer's pin. Commit 008a3bf repairs setup without buffer removal.

*Second run (commit 008a3bf).* The repair ran to its end: 548 buffers on
525 slew nets; 364 setup endpoints met by 109 resized cells, 19 buffers and
18 pin swaps (-173.4 to +0.2 ps in the repair's view); hold at 48 endpoints
in the functional view (52 buffers, -29.9 to +5.1 ps) and 13 more with
test_mode at 1 (5 buffers, worst -21.6 ps at ``g_slot_rst[27].u_rst``);
624 cells added, 199 resized, 1,662 nets changed, the wires of 1,038
destroyed. The incremental global route, bounded to ten iterations, rerouted
1,180 nets and ended with GRT-0115 and a total overflow of 1,458 in its own
table (its resources count only the region it routed). The detailed router
then recomputed pin access and ran track assignment on all guides, and
stopped in its first iteration::

   [ERROR DRT-1231] Pin u_intake/g_result\[3\].g_entry\[1\].windex_r\[10\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin g_slot\[2\].u_slot/report\[1\]$_SDFF_PP0_/SI does not have access point
   Error: eco.tcl, 179 DRT-1231
   elapsed 2054.74 s, peak 45438612 kB

Both pins are scan inputs whose nets the hold repair changed. In the routed
database every instance's pin access is marked done (index 0) and each pin
holds the access point that the router chose (one for
``g_slot[2].u_slot/report[1]/SI``); in the global route's database the
index is -1 and no pin holds one. The likely cause is that a pin which the
hold repair connects to a new net loses its point while its instance stays
marked done; the repaired database was not written, so this was not read
on it. Commit 585905a clears every
instance's index and every pin's chosen point before the ECO's detailed
route, which puts the database in the state that the route stage's router
starts from.

*Fourth run (commit b912848).* Every signal wire removed (117,563) and pin
access cleared before the detailed route, which then ran its first
iteration without DRT-1231 and ended with 113,740 violations (3,159 s).
The stage's own extraction afterwards::

   after ECO, extracted, corner slow: setup WNS -387.2 ps, TNS -105430.0 ps, hold WNS 18.7 ps
   after ECO, extracted, corner fast: setup WNS -169.8 ps, TNS -10628.4 ps, hold WNS 2.7 ps
   timing misses (corner and check): 2, slew and capacitance violators: 496
   after ECO, extracted, test_mode at 1, corner fast: hold WNS 2.7 ps
   elapsed 4806.86 s, peak 44746816 kB

Hold is met at both corners in the functional view and with test_mode at 1
(+2.7 ps at FF), and slew and capacitance violators fell from 2,205 to 496.
Setup is far worse (-387.2 ps at SS against -173.4 ps before): the ECO's
repair was judged on the route stage's wires, and the full reroute from the
guides gave new detours on a layout that still holds its router's
violations. So an ECO that reroutes everything does not converge setup on
this floorplan. Finishing ran on this database (``make finish``); no
sign-off run was made on it, so the sign-off figures stay r19's.
