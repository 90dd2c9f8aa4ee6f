r13: the new macro row through placement, the clock tree and global routing
===========================================================================

The flow from synthesis with the macro row of r12 (staging pair west of
``desc_lo``, centre free of macros): placement and the clock tree at commit
8e21cfc (clock tree script of r11, before the rework of r14), global routing at
commit 930bdb9 (layer adjustments 0.50 on M2, 0.30 on M3, 0.10 on M4, 0.15 on
M5 and M7, 0.05 on M6, thirty overflow iterations). Eight threads, one make
stage at a time.

Placement
---------

::

   corner slow: setup WNS 4.3 ps, TNS 0.0 ps, hold WNS 28.1 ps
   corner fast: setup WNS 198.5 ps, TNS 0.0 ps, hold WNS 9.4 ps
   Design area 24887 um^2 65% utilization.

The own checks on the placed database all pass: utilization of the netlist
after scan 50.26% (14,502 um2 over 28,854 um2), SLVT 26.44% of cells, and
region density from 51.5% (west end) to 58.4% (centre north), at most 63.1%
with the final revision's 8% against the 70% limit. The floorplan check
passes on the global placement.

Clock tree (script of r11)
--------------------------

::

   corner slow: setup WNS -21.0 ps, TNS -26.3 ps, hold WNS 18.2 ps
   corner fast: setup WNS 183.3 ps, TNS 0.0 ps, hold WNS 3.8 ps
   Design area 26122 um^2 68% utilization.
   [INFO RSZ-0032] Inserted 5537 hold buffers.
   elapsed 2082.57 s

``make clock-report`` (placement parasitics)::

   corner   clock      regs     min    mean     max   skew middle  ports port_off srams sram_off   slew buffers gates
   slow     clk       15578   646.0   683.4   756.6  110.6   59.2    683     14.9    12     34.6   65.6    4004   534
   typical  clk       15578   496.1   522.4   572.1   75.9   38.5    683     13.3    12     25.2   45.6    4004   534
   FAIL slow clk: skew 110.6 ps (at most 40.0)
   PASS typical clk: clock slew 45.6 ps at the registers (at most 60.0)

The SRAMs' own clock buffers (merged after r11) took the clock slew at TT from
85.9 ps to 45.6 ps. Skew at SS rose to 110.6 ps: the long-wire repair after the
tree put repeaters into the trunk unevenly, and the balancing left the latest
10% of registers late; r14 has the cause and the reworked script. Hold at FF
is met, but with 5,537 hold buffers, most of them on scan paths between
neighbours of the new chain order and on input ports. ``make scan-shift`` on
this database: 16 chains passed.

Global route
------------

The route stage's global route on the tree's database ran its thirty overflow
iterations in about 115 minutes (four iterations an hour at the end, with other
runs beside it), then disabled the non-default rules of the clock nets
(``GRT-0273``) and started thirty more. It was stopped by hand at the third of
those, before the session's end; it reported no overflow figure and decided
nothing.

A global route of the placed database (no tree, run by hand with the
adjustments that the route stage has from commit 8158e65: M2 at 0.40 instead
of 0.50) with thirty iterations took 6,805 s and left 5,558 of overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              574854        395359           68.78%             3 /  0 / 542
   M3              949876        562762           59.25%             1 /  0 / 11
   M4              900097        608878           67.65%             4 /  1 / 1179
   M5              961768        354418           36.85%             1 /  1 / 30
   M6              900394        536948           59.63%             6 /  0 / 3754
   M7              828891         58107            7.01%             1 /  1 / 42

What is left lies in front of the descriptor SRAMs' pin faces, over the full
height of the strip: a stripe about 12 um wide along the west edge of
``desc_hi`` and the east half of ``desc_lo``, where each SRAM's 521 signal pins
escape on M4 and M6 into the centre beside the through traffic:

.. image:: r13-congestion-placed-30.png

On the global placement with five iterations, M2 at 0.40 left 9,749 and 0.50
left 13,511 (M2 1,898 against 2,819, M4 2,164 against 3,214, M6 5,668 against
7,450), so the route stage now uses 0.40. Keeping the band above ``desc_hi``
free of cells in global placement split the grant loop into two groups on both
sides of that column (2,888 cells west, 1,719 east) and did not lower its
crossings (2,175 to 2,215).

Not run here: detailed routing, extraction, the finishing stage and the full
sign-off run, since no global route has ended without overflow.
