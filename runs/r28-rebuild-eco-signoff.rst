r28: base revision rebuilt from an empty build folder, ECO and sign-off
======================================================================

The build machine was replaced, so every stage of the base revision ran
again from an empty build folder at commit 093c323: ``make route`` (8
threads, detailed route at 12, ``DETAIL_ROUTE_END_ITER=0``), ``make eco``,
``make finish``, then the own checks on the final database and the full
sign-off run::

   signoff run signoff/rotondo_hqs.toml -D revision=base -j 12 --out build/signoff/base --record

Stage times from the logs (``elapsed``); this machine ran about twice as
fast as r26's::

   synthesis             174 s
   floorplan              58 s
   global placement       51 s
   place                 131 s   setup +4.7 ps (SS), hold +6.2 ps (FF)
   clock tree            850 s   setup +4.8 ps (SS), hold +8.0 ps (FF), 3,895 hold buffers
   global route        1,650 s   routing 482 s, no overflow after 13 extra iterations
   detailed route      1,656 s   first iteration 1,421 s, peak 41.7 GB
   ECO                 2,363 s   its detailed route 1,448 s, peak 44.9 GB
   finish                 44 s
   sign-off run        2,269 s   peak 11.6 GB

Synthesis, placement and the clock tree gave r26's figures to the tenth of
a picosecond. Global routing did not: after its repair it left setup at
-67.1 ps at SS and hold at -37.6 ps at FF, against r26's -47.9 and -30.6.

Detailed route and ECO
----------------------

The route stage's first detailed iteration::

   [INFO DRT-0199]   Number of violations = 103741.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0  12367    458   2452     88   6351     93    486     54   1724     63    113
   eolKeepOut           0  23967      0   4989      0   9778      0   1081      0    615      0    149
   detailed route, extracted, corner slow: setup WNS -201.2 ps, TNS -30330.8 ps, hold WNS 1.1 ps
   detailed route, extracted, corner fast: setup WNS 13.9 ps, TNS 0.0 ps, hold WNS -39.8 ps

``make drc-map`` on its report counts 5,071 to 6,793 violations a 27 um
column from x = 162 to 297 um (the descriptor SRAMs and the centre between
them) and 926 to 2,744 elsewhere, r19's and r26's pattern.

The ECO stage repaired 535 slew buffers on 523 nets, resized 115 cells for
slew and 126 for setup, and added 161 hold buffers in the functional view
and 6 with test_mode at 1 (716 cells added, 1,869 nets changed). Its
bounded incremental global route ended with GRT-0115 (771 of overflow in
the region it routed), and its detailed route, which starts from the guides
with every signal wire removed, left 117,554 violations::

   after ECO, extracted, corner slow: setup WNS -477.5 ps, TNS -84449.9 ps, hold WNS 13.6 ps
   after ECO, extracted, corner fast: setup WNS -134.6 ps, TNS -9729.6 ps, hold WNS 2.3 ps
   after ECO, extracted, test_mode at 1, corner fast: hold WNS 2.3 ps
   timing misses (corner and check): 2, slew and capacitance violators: 629

As in r26, hold is met and setup lost (-201.2 to -477.5 ps at SS). The
worst path now runs from ``slot_upd_here[15]`` through an INVx2 that takes
538.6 ps, because its input net came back from the reroute with 1.28 ns of
slew, into the windex clock gate of ``g_slot[7]``, whose clock arrives
160 ps before the launch clock. The reroute moved the clock's leaf nets as
well: the own clock report gives 220.7 ps of skew at SS against 96.2 ps on
r19's layout.

Where the route stage's violations lie
--------------------------------------

The violation report holds 53,356 boxes (the router counts 103,741). Their
x position was taken modulo the 5.4 um pitch of the core's M5 strap pairs,
which lie 0.3 um into each pitch, and counted in the 0.81 um band around
each pair (15% of the strip's width)::

   layer  boxes   in the band   even spread   excess   with VDD or VSS among the sources
   M2     25,478    5,075         3,822        1,253       0
   M3     10,127    4,216         1,519        2,697   2,837
   M4      9,873    4,831         1,481        3,350   3,540
   V3      1,643      600           246          354     240
   all    53,356                               8,603

M3 and M4 boxes also cluster at the rails' y positions, so they are the
stacks from the M2 follow-pins up to the straps: each is a three-cut V2
array, a 90 nm M3 pad across three M3 tracks and a 120 x 46 nm M4 pad
between two M4 tracks. About 16% of the report lies there. The M2 boxes,
the largest group, are net to net and lie between the rails, in the cells'
pin rows, all along the strip. This was read with a short script outside
the repository, and it led to the via trial of r29.

Sign-off run
------------

::

   figures: ... cell_area_um2=16953 wire_length_um=1.4794e+06 power_mw=79.246 period_ns=1.111 setup_slack_ns=-0.47745 hold_slack_ns=0.004241 timed_endpoints=66636 ...
   SIGNOFF FAIL rotondo_hqs-base (not signed off): 21 passed; failed: clocks; open: routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   elapsed 2269.33 s, peak 11630848 kB

``clocks`` failed only on its pending row (``nothing fails under the
pending row rotondo_hqs:clocks: remove the row``): the clock slew is
53.8 ps at TT against 60 ps, where r19 had 74.0 ps. The row was removed. The
group alone, run again on the same layout with the new list (``--only
clocks --out build/signoff/base-clocks``, 1,083 s at ``-j 4``), gave::

   PASS  clocks       16 of 16 items passed, 1083 s

Slack per mode and corner (ns; setup is the worse of register and output
setup):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - -0.4775 (599 endpoints, -84.22 in all)
     - +0.0174
   * - func
     - TT
     - -0.2208 (142, -20.29)
     - +0.0107
   * - func
     - FF
     - -0.1346 (122, -9.73)
     - +0.0042
   * - shift
     - SS
     - +0.9527
     - +0.0174
   * - shift
     - TT
     - +1.0048
     - +0.0107
   * - shift
     - FF
     - +1.0325
     - +0.0042

Hold is met at every corner in both modes, so design review finding B4
(shift hold at FF) passes at sign-off for the first time. Output setup
misses on ``scan_out[11]`` by 97.1 ps at SS and on ``scan_out[13]`` by
11.9 ps at TT in func.

Other open groups, against r19:

.. list-table::
   :header-rows: 1

   * - item
     - r19 (839ab82)
     - r28 (093c323)
   * - routing check
     - 84,321 violations, 19,959 shorts
     - 86,340 violations, 22,942 shorts
   * - DRC, 89 of 441 windows
     - 4,687 markers in 25 rules
     - 4,874 in 26 rules
   * - LVS shorts
     - 4,109
     - 4,222
   * - static drop VDD / VSS
     - 7.87% / 7.26%
     - 4.40% / 3.82% (30.8 mV at ``u_engine/u_stage_1``)
   * - slew over, SS
     - 2,610 pins, worst 11.07 ns
     - 612 pins, worst 1.28 ns
   * - capacitance over
     - 2 pins
     - 15 at SS, 16 at TT and FF (worst 72.1 fF)
   * - clock slew at TT
     - 74.0 ps
     - 53.8 ps (passes)
   * - power at TT
     - 79.01 mW
     - 79.25 mW

The wider M8 and M9 of the current grid took the drop from 7.87% to 4.40%,
close to the 4.60% that r21's trial predicted. The test_mode net no longer
appears among the slew misses.

Own checks on the final database
--------------------------------

``make own-checks CHECK_DB=build/base/final/final.odb``: reset-x, Vt mix
(SLVT 23.98% of cells) and utilization (50.27%, 58.8% with the flow's
cells) pass, and region density fails on ``centre_north`` at 68.1% (73.6%
with 8%). ``make clock-report`` with the ECO's SPEF: 6 misses, skew
220.7 / 174.0 / 150.1 ps at SS / TT / FF, mean insertion 642.8 ps at SS,
and the port registers 36.8 ps (SS) and 32.7 ps (TT) from the mean against
the own 30 ps. ``make scan-shift`` on the final netlist passes: 256 bits through each of
the 16 chains with no mismatch (279 s).

So the ECO as it stands closes hold and the clock slew but gives up setup
and clock skew, because it reroutes every net on a floorplan whose detailed
route does not converge.
