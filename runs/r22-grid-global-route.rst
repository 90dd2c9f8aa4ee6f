r22: the base revision through global routing with r21's grid
===============================================================

``make global_route`` from commit afe5923 (r21's grid in ``flow/pdn.tcl``,
every other stage as r19's plus the electrical repair that lifts
``test_mode``'s case analysis), on r19's build folder, so that synthesis was
reused and every stage from the floorplan ran again, at 8 threads beside
r20's detailed route.

Stages
------

From the logs::

   floorplan          149 s   grid built, every supply shape connected
   global placement   236 s
   placement          420 s   setup +4.7 ps at SS, hold +6.2 ps at FF
   clock tree       2,445 s   3,895 hold buffers; setup +4.8 ps at SS, hold +8.0 ps at FF
   global route     6,434 s   stopped with overflow after 50 extra iterations

The floorplan check and ``signoff run --early`` on this run's global
placement passed (outline, utilization 50.2%, macros, scan chains; placement,
sdc, constrained, exceptions). The place stage's repair with the case
analysis lifted left the slack of r19's placement (+4.8 against +4.7 ps).

Global route
------------

The router's resources against r19's (``Derated Resources``)::

   layer   r19          r22
   M2      779,761      779,752
   M4      1,075,863    1,075,795
   M6      1,020,504    1,016,336

and its final report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              779752        473031           60.66%             2 /  0 /  8
   M3              905221        496570           54.86%             0 /  3 / 13
   M4             1075795        628487           58.42%             3 /  0 / 21
   M5              835794        247309           29.59%             0 /  3 / 10
   M6             1016336        528582           52.01%             4 /  1 / 60
   M7              822090         51181            6.23%             2 /  3 / 26
   Total          5434988       2425160           44.62%            11 / 10 / 138
   [ERROR GRT-0116] Global routing finished with congestion.

r19's route stage, on the same settings with r19's grid, ended without
overflow after 13 extra iterations. The congestion report holds 74 markers
(52 horizontal, 22 vertical), all at or over SRAMs: 43 between the staging pair
and ``desc_lo`` (x 151 to 172 um, y 39 to 53 um, the corner where the pair's
south edge at 46.3 um and ``desc_lo``'s north edge at 47.9 um overlap), 11
on ``desc_hi``'s west face (x 282 to 285 um), 6 on bank 4's west face at
the channel from ``desc_hi`` (x 330 to 332 um), 7 above ``desc_lo`` at the
north edge (x 184 to 195 um), and 3 over ``desc_lo`` and 4 over ``desc_hi``
(M6, the only layer there along the strip).

Diagnosis
---------

Every marker lies where a north macro and a south one meet or at an SRAM's
pin face. r21's grid adds via stacks (M8 at 9.6 against 12.8 um), wider core
M5 straps, and SRAM M5 straps that cover two thirds of M5 over and beside
each SRAM within its halo, which is where the nets that jog between the
bands climb from M4 to M5. The router's M6 lost 0.4% of its resources, but
the vertical layers at those corners lost more, and the jogs had nowhere
else to go. r22 also differs from r19 in the place stage's repair of
``test_mode``'s net (its placement and tree came out within 0.1 ps of r19's
slack, with one more hold buffer); no trial separated the two changes, and
which part of the grid costs the most was not measured. The markers' places,
at the SRAM edges where the grid changed most, point to the grid.

Result
------

r21's grid as committed cannot be taken to detailed routing on this
floorplan, so the flow goes back to a grid that changes no signal layer
(r21's record, v11) until the floorplan gives the corners room. This run's
database with overflow (``5_1_global_route_overflow.odb``) and congestion
report stay in the build folder.
