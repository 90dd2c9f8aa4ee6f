r20: detailed routing past its third iteration
===============================================

r18 stopped the detailed router after three iterations (0 to 2) and judged
from the last of them, which removed 913 of 52,221 violations in an hour,
that more iterations would not converge. The router's iterations are not
alike, though: from the fourth on (iteration 3) it raises the cost of the
markers and rips up around them, so the third one says little about the
rest. This run lets the router go on with the same input.

Set-up
------

r19's global-route database and guides (commit 839ab82, no overflow after
13 iterations), copied into their own build folder, and the route stage's
script of commit 74f5455 (``flow/detail_route.tcl`` is r19's; the settings
file adds only the electrical repair's procedure, which this stage does not
call) with ``DETAIL_ROUTE_END_ITER`` empty, so that the router runs
until it converges, at 14 threads::

   BUILD_DIR=/var/cache/rotondo/r20 DETAIL_ROUTE_END_ITER= \
   openroad -exit -no_init -no_splash -threads 14 flow/detail_route.tcl

From 23:12 the machine also ran r22's stages at 8 threads beside it, so the
iterations from the second on took longer than they would alone.

Iterations
----------

From the route log (``Number of violations`` after each iteration, and its
elapsed time)::

   iteration 0: 100,775   50.2 min   (r19: 100,775)
   iteration 1:  52,221   57 min     (r18: 52,221)
   iteration 2:  51,308   about 60 min (r18: 51,308)
   iteration 3:  25,684   42.9 min, peak 43.2 GB
   iteration 4:  20,259   29.7 min
   iteration 5:  17,481   24.5 min
   iteration 6:  16,113   21.4 min

The first three iterations gave r18's counts to the unit at 14 threads
against 12. Iteration 3 halved the count::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    783      0    453      0     53      0     19      0
   EOL                  0   1178      0    530      0    599      0    103      0     47      0      2
   Metal Spacing      105    832      0   1106      0    592      0     87      0    244      0      5
   Short                0   4176    208   1155     37   1925     19    108      5    216      3      3
   eolKeepOut           0   4563      0   1892      0   3521      0    490      0    241      0      7

Iteration 6's table::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    524      0    234      0     20      0     13      0
   EOL                  0    737      0    365      0    363      0     34      0     28      0      0
   Metal Spacing       31    561      0    634      0    282      0     26      0    105      0      1
   Short                0   3162    155    737     17   1097     15     59      3    105      1      1
   eolKeepOut           0   2886      0   1289      0   2102      0    189      0    130      0      0

The run's process was ended three minutes into iteration 7, about 4 h 45 min
after its start, so that the machine could run the floorplan trial of r23;
the router writes its database only at its end, so this run left no layout,
only its log.

Diagnosis
---------

Iteration 3 halved the count, as the router's costlier iterations do, but
each iteration after it removed less: 21%, 14% and then 8% (1,368
violations in 21 minutes). Shorts and end-of-line keep-outs on M2 and M4
and cut spacing on V3 make up most of what is left: the layers that run
along the strip and the vias that join them. At that rate the router would
not reach a clean layout in any run that fits a working day, so r18's
conclusion stands, now on the right iterations: the shortage lies in the
floorplan's capacity along the strip, not in the router's effort.

Global routing in r22 and r23 put the overflow at the corners where the
staging pair (north row) meets ``desc_lo`` (south row) and at ``desc_hi``'s
west face, and showed that the descriptor SRAMs in the north row are worse
(r23); the floorplan change that gives those columns room is still to be
found.
