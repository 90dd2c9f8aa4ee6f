r16: global routing across the descriptor SRAMs' columns
=========================================================

Trials on the clock tree's database of r14 (the placement of commit 43a0fb0,
the same as r15) and on its placed database, after the route stage of r15
stopped with 91 of overflow. The route stage's script itself was run with
changed settings from a copy; the main line's script is unchanged, since no
trial ended without overflow. Beside them, one finishing pass on the unrouted
tree database ran the full sign-off command once, to learn its items before a
routed run.

Where the overflow of r15 lies
------------------------------

The 87 markers of r15 at the west edge of ``desc_hi``'s band lie in two gcell
columns only, each 0.57 um wide and one track over from the top of the strip
to the bottom::

   bbox = (271.3200, 68.4000) - (271.8900, 68.9700)   capacity:24 usage:25
   bbox = (276.4500, 68.4000) - (277.0200, 68.9700)   capacity:27 usage:28

Both are the columns of a grid strap: the core grid's M5 straps stand at
1.38 + 5.4 k um (271.38 and 276.78), and the SRAM grid's first strap over
``desc_hi`` at 271.43. Their via stacks from M2 up to M8 take M2, M4 and M6
tracks, and a full-height column cannot be gone round, so every net between
the centre and the east half crosses it.

The router's log of the trials also shows which clock rules it gave up: the
trunk nets that cross a descriptor SRAM at y = 33 um, where only M6 runs
along the strip over the macro (``net5593`` from 178 to 308 um across both,
``net5612`` across ``desc_hi``, ``net5605`` across ``desc_lo``)::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net5593
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net5612
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net5605

Route stage trials
------------------

Each runs the route stage of commit cf494d1 with other layer adjustments, at
8 threads, four to seven of them side by side. A "column" value applies
across each descriptor SRAM and its 1.08 um halo by a region adjustment. The
router applies a region adjustment to what the layer adjustment left and
rounds each down to whole tracks, so a first version that set the column
value as the layer's and derated the rest had less M2 outside the columns
than r15 (682,188 derated M2 resources against 738,743) and was stopped;
the versions below give the layer no adjustment and each region its own.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 42

   * - trial
     - M2 / M4 adjustment (elsewhere; columns)
     - clock rules
     - result
   * - r15
     - 0.25 / 0.05
     - trunk
     - 91 after 60 iterations (M2 22, M4 37, M6 31)
   * - g1
     - 0.25 / 0.05; columns 0.10 / 0
     - trunk
     - stopped by hand at iteration 55, one trunk rule disabled; no figure
   * - g3
     - 0.25 / 0.05; columns 0.15 / 0
     - trunk
     - stopped by hand at iteration 55, one trunk rule disabled; no figure
   * - g2
     - 0.20 / 0.00 everywhere
     - trunk
     - stopped by hand at iteration 62, two trunk rules disabled; no figure
   * - g4
     - 0.20 / 0.00; columns 0.10 / 0
     - trunk
     - 1,245 after 120 iterations (M2 96, M4 264, M6 833), three trunk rules
       disabled, 13,380 s; all at the edges of the descriptor SRAMs
   * - g5
     - 0.20 / 0.00; columns 0.00 / 0
     - trunk
     - stopped by hand at iteration 103, three trunk rules disabled; no figure
   * - g7
     - 0.15 / 0.00; columns 0.00 / 0
     - trunk
     - stopped by hand at iteration 82, two trunk rules disabled; no figure
   * - g8
     - 0.15 / 0.00; columns 0.00 / 0
     - none
     - 765 after 30 iterations (M2 140, M4 141, M6 433), 3,937 s

With every clock rule removed and 13% more M2 than r15, thirty iterations
still left 765, all along the edges of both descriptor SRAMs: in the band
columns at their east and west edges and over the SRAMs within a few um of
their edges, where only M6 runs along the strip and the nets that cross on it
must drop to the rows::

   M2              836345        496789           59.40%             5 /  1 / 140
   M4             1076272        607648           56.46%             5 /  0 / 141
   M6             1020721        498907           48.88%             4 /  1 / 433
   Total          5673873       2455891           43.28%            17 / 10 / 765

.. image:: r16-congestion-norules-30.png

An iteration took about 2 minutes with four routes side by side and about
3.5 minutes past the sixtieth. Each time the router gives up a trunk rule it
starts another thirty iterations, and g4 ended worse after 120 than r15 after
60. More track capacity did not make the router converge, and the overflow
stays at the SRAM edges whatever the adjustment, so the limit is the number
of nets that cross a descriptor SRAM's column, not the adjustments.

Other global routers and placements
-----------------------------------

The router's ``-use_cugr`` option routed the tree's database in 85 to 91 s,
but by its own count left 114,575 to 133,681 of wire overflow and about
48,000 nets with overflow at each setting, with no adjustment at all too, and
the command raised no error for it (no GRT-0116), so it is not usable as the
stage's router::

   Nets with overflow: 57615.
   Total wire overflow:   114575
   Bottleneck:            (3, 484, 141)

Routability-driven global placement, judged by five iterations of global
routing on the placed database with M2 at 0.30 and M4 at 0.05 (377 on the
main line's placement, measured again here at 4 threads):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - global placement
     - cells inflated
     - overflow after 5 iterations
   * - as the main line
     - none
     - 377
   * - ``-routability_driven`` (RUDY)
     - +0.00%
     - 491
   * - ``-routability_driven -routability_use_grt``
     - +0.56%
     - 581

The padded cells fill the free area to 74%, so the placer finds almost no
room to inflate cells, and both modes moved cells into the SRAMs' edge
columns rather than out of them.

Sign-off pass on the unrouted tree
----------------------------------

``flow/finish.tcl`` on the tree's database (no wires) and then the full
``signoff run`` at ``-j 6`` took 2,052 s. Items that judge wires or
parasitics could not run (``extraction found no routed net``). Passed or
failed only on stale pending rows: design, bench, coverage, size, goals,
placement, macros, grid, antenna (the kit has no antenna rules), equiv, rtl
(2 of 48,126 compare points rest on 20,000 random cycles), gatesim (24 of 25
items) and drc (on 89 of 441 windows). Structure failed on 69 tied outputs
and 23 unread inputs and crossings on the timer's tick synchronizer; commit
5928aa6 lists them with their reasons from the interface and specification,
and both checks then passed on the same netlist (``--only
structure,crossings``).

Floorplan trial
---------------

Moving the descriptor SRAMs out of the middle removes them from the path of
the traffic between the banks and the centre, but their own data then
crosses the bank columns. The trial put ``desc_lo`` at the west end and
``desc_hi`` at the east end, south, facing the middle, with the centre 100 um
wide between the staging pair and bank 4 (ends of 18.07 and 53.79 um). Its
placement met timing (setup +5.2 ps at SS, hold +3.1 ps at FF against +4.3
and +9.4 on the main line), and five iterations of global routing on it left
1,137 against 377, in the bank and staging columns that the descriptor data
now crosses (``desc_hi_rdata``, ``desc_req_wdata``, ``desc_lo_rdata`` and the
slots' indices among the markers' nets)::

   M2              685428        433547           63.25%             3 /  1 / 142
   M4              983670        620835           63.11%             3 /  0 / 410
   M6             1020847        677058           66.32%             4 /  0 / 572
   Total          5431091       2468918           45.46%            12 /  5 / 1137

It is not adopted.

Most of the markers of r15 and of the trials carry the grant loop's nets,
whose cells spill from the centre over the west edge of ``desc_hi``'s band.
The second trial kept the macro row and widened the centre from 54.72 to
78.72 um by narrowing the five channels from 19 to 15 um (ends 40.71 and
72.43 um). Its placement met timing (setup +4.7 ps at SS, hold +6.2 ps at FF)
and every region's density with the final revision's 8% stayed under the
70% limit (highest: the centre's north band, 60.5% and 65.4%). Five
iterations of global routing on it left 110 against 377::

   M2              685454        409190           59.70%             1 /  0 / 20
   M4              983550        569822           57.94%             1 /  0 / 25
   M6             1020504        599722           58.77%             2 /  0 / 60
   Total          5430679       2276454           41.92%             4 /  3 / 110

Half of the rest still lies at ``desc_hi``'s west edge (51 markers around
x = 280 um), with the grant loop's nets first among them. This floorplan is
adopted in ``flow/macros.tcl``, with the floorplan
check's bounds moved to a centre of 78 to 80 um and channels of 14 to
17 um. On the main line its placement gave the same timing (setup +4.7 ps at SS,
hold +6.2 ps at FF). The clock tree stage of ``flow/cts.tcl`` on it (2,465 s)
met setup at +4.8 ps at SS and hold at +8.0 ps at FF with 3,894 hold buffers
(r14: +6.0, +8.1 and 4,244), and ``scripts/clock_report.tcl`` measured skew
64.6, 47.5 and 43.2 ps at SS, TT and FF (own bound 40 ps, missed as in r14),
mean insertion 612.7 ps at SS and clock slew 45.9 ps at TT::

   slow     clk       15578   580.2   612.7   644.7   64.6   41.8    683     18.8    12    -29.9   52.4    4639   534
   fast     clk       15578   374.4   396.6   417.6   43.2   28.7    683     12.7    12    -16.2   43.5    4639   534

The route stage has not run on this tree yet. A short global route of both
trees with the route stage's settings (builder's rules removed, trunk rule
kept, M2 0.25 and M4 0.05; five iterations, and five more each time the
router gave up a trunk rule) left 98 on the new tree (M2 17, M4 22, M6 58;
two trunk rules given up, 768 s) against 307 on the tree of r14 (M2 44, M4
60, M6 196; three given up, 996 s). The rest lies at ``desc_lo``'s edges
(x = 170 to 190 um, 49 markers) and at ``desc_hi``'s west edge (27).

Not run: detailed routing, extraction, finishing and the full sign-off run
on a routed layout, since no global route has ended without overflow.

The floorplan check with its new bounds passes on the adopted placement and
fails on the placement of r13 to r15 (six misses: the five channels at 19.0
um and the centre at 54.70 um).
