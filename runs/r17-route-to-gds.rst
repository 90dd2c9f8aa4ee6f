r17: global route without overflow, first detailed routes
=========================================================

The clock tree's database of r16 (floorplan of commit 35fc3d3, tree script of
commit cc8f44b) taken through the route stage and into detailed routing, with
a trial stage of timing repair at global route. All stages at 8 threads,
detailed routing at 12. The detailed route did not end in this pass, so no
GDS and no full sign-off run on a routed layout were made.

Route stage of commit e70bd64: 16 left after thirty iterations
---------------------------------------------------------------

The route stage as it stood (M2 0.25, M3 0.30, M4 0.05, M5 0.15, M6 0, M7
0.15; only the trunk keeps its clock rule; thirty iterations) ran 3,508 s and
stopped::

   M2              738802        460507           62.33%             1 /  0 /  4
   M4              983550        586395           59.62%             1 /  0 /  8
   M6             1020504        575826           56.43%             1 /  0 /  4
   Total          5484027       2438372           44.46%             3 /  0 / 16
   [ERROR GRT-0116] Global routing finished with congestion.

Every marker lies in one gcell column, 184.68 to 185.25 um, from the top of
``desc_lo`` (47.9 um) to the top of the core, each one track over::

   bbox = (184.6800, 57.5700) - (185.2500, 58.1400)   capacity:25 usage:26 overflow:1

The column holds a pair of the core grid's M5 straps (VSS at 184.92 to 185.04,
VDD at 185.112 to 185.232 um, read from the database), with a via stack from
the M2 follow-pins up to M5 at each of the 58 rows of the band. That band is
the only way along the strip above ``desc_lo`` below M6, and the nets in the
overflowing gcells are the banks' table words, the staging data and the update
buses between the west half and the centre. As in r15 (two strap columns at
``desc_hi``), the router piles the last overflow into the narrowest column of
the narrowest band. The map is ``r17-congestion-tree-30.png``.

Route stage trials
------------------

Three copies of the stage ran side by side on the same database, each with
up to fifty iterations:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - trial
     - adjustments changed
     - result
   * - g50
     - none
     - stopped by hand at iteration 24, once the others had ended
   * - m50
     - M4 0
     - no overflow after 16 iterations (1,313 s); stopped by hand in its
       repair's incremental route, which had run over 30 minutes
   * - l50
     - M2 0.20, M4 0
     - no overflow after 13 iterations (982 s); adopted

By the track pitches, all of M4 and a twentieth more of M2 give the router
about one more track along the strip at each gcell edge of 0.57 um, the one
track a gcell that the column of the first run lacked.

Timing at global route
----------------------

On the global router's parasitics, l50 before its repair::

   global route, corner slow: setup WNS -211.6 ps, TNS -5491.6 ps, hold WNS -154.2 ps
   global route, corner fast: setup WNS 165.2 ps, TNS 0.0 ps, hold WNS -110.6 ps

The route stage's repair fixed 221 slew violations (426 buffers), repaired
setup at its worst endpoint only (``-repair_tns 0``: -179.6 to -29.8 ps at
``u_bank_5`` SRAM's ``wd_in[22]``), inserted 688 hold buffers, legalised and
routed the changed nets incrementally::

   global route after repair, corner slow: setup WNS -98.6 ps, TNS -4285.2 ps, hold WNS 13.0 ps
   global route after repair, corner fast: setup WNS 182.4 ps, TNS 0.0 ps, hold WNS -7.9 ps

The worst path is now in the grant loop, ``u_pick/u_arbiter/grant[8]`` to
``past_q[44]``: the flop's QN drives 28.5 fF (152 ps), and the inverter after
it, an INVx2, drives 19.3 fF of global-route wire with a slew of 213 ps and a
delay of 221 ps. Launch and capture hang on two leaf trees under the same
quarter tap (``clk_tap_e_w``), and the launch clock arrives 37 ps later than
the capture clock, of which about 25 ps is the 5% OCV on the 250 ps below
the tap.

A fresh OpenROAD run that reads the route stage's database and runs
``global_route -start_incremental`` and ``-end_incremental`` with nothing
changed loads the stage's routes in 4 s and gives the same slack (-98.59 ps),
so later stages can time and repair on global-route parasitics.

Repair at global route (new stage)
----------------------------------

``flow/global_route_repair.tcl`` repairs setup at every violating endpoint,
then hold, then setup again. Its first version, which routed the changed nets
incrementally, repaired setup at all 17 endpoints left after its slew repair
(-71.3 to +1.2 ps) and hold at 106 endpoints (126 buffers) with no setup
miss after, and then stopped in the incremental route::

   [ERROR GRT-0183] Net net174: heap underflow during 3D maze routing.

``net174`` is a two-pin signal net from ``input174`` to the new ``hold5251``
at the top row (y = 79.65 um), without a clock rule. A second version
legalised and routed every net again with the route stage's settings; after
the same repair (17 setup endpoints, 126 hold buffers, no setup miss left on
the estimate before the new route) its global route had not converged after
thirty iterations of about 2.5 minutes each and was stopped, since it could
not end in time for detailed routing in this pass. The stage was withdrawn
from the flow (its script is in commit e709d2a); the timing repair it was
meant to do is left to the ECO stage on the routed database, which has not
run yet.

Detailed routing
----------------

The detailed route of the adopted route stage's database (l50, with the
stage's own repair), at 12 threads, ended its first iteration after 51
minutes with 100,775 violations, at a peak of 39.6 GB::

   [INFO DRT-0199]   Number of violations = 100775.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1594      0   1031      0    338      0    234      0
   EOL                  0   5393      0   1374      0   1797      0    174      0    102      0     26
   Metal Spacing      593   2680      0   4079      0   2966      0    185      0   1099      0     63
   Recheck             21   7058      0   4256      0   1418      0    674      0    329      0     76
   Short                0  12047    444   2374    101   6325     77    458     52   1829     74    124
   eolKeepOut           0  23538      0   4625      0   9338      0    929      0    634      0    170

Its second iteration was at 10% after 4.5 minutes with the machine at 41 of
47 GB. With iterations of this length the route could not converge before this
pass had to end, so it was stopped, and the route was started again with
``DETAIL_ROUTE_END_ITER=1`` so that the full sign-off run could judge a routed
layout, however dirty. The router read the value as its last iteration
counted from 0: after the 0th (56 minutes this time, the same 100,775
violations, peak 40.0 GB) it went on into the first optimization iteration::

   detailed route stops after 1 iterations
   [INFO DRT-0199]   Number of violations = 100775.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 100775 violations.

That iteration could not end, with extraction, finishing and the sign-off run
after it, before this pass had to end, so it was stopped too. No routed
database, GDS or full sign-off run on a routed layout exists from this pass;
the items that need one stay in ``signoff/pending``. The flow's comment now
gives the variable's meaning as the router reads it.

The violations are M2 end-of-line keep-out and shorts above all, then M4:
the layers that carry pin access and the traffic along the strip, on
global-route usage of 62% (M2) and 60% (M4) at the route stage of r17.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - where
   * - global route overflow (route stage, 95% of M4, 75% of M2)
     - 16 after 30 iterations
     - commit e70bd64 script, 3,508 s
   * - global route overflow (adopted, all of M4, 80% of M2)
     - 0 after 13 iterations
     - commit e709d2a script, 982 s
   * - setup / hold at global route, before repair
     - -211.6 ps (SS) / -110.6 ps (FF)
     - route stage log
   * - setup / hold at global route, after the stage's repair
     - -98.6 ps (SS, TNS -4.29 ns) / -7.9 ps (FF)
     - route stage log
   * - detailed route, first iteration
     - 100,775 violations, 51 to 56 min at 12 threads, peak 40.0 GB
     - two runs
