r15: global routing of the tree's database
==========================================

The route stage on the clock tree's database of r14 (commit 43a0fb0's
placement and tree), with trials on the placed database beside it. Global
routes with five overflow iterations judge each idea, and the route stage
itself runs thirty.

Cause
-----

The overflow of r13 lay one or two tracks over capacity in each cell of the
congestion report, in the columns of the descriptor SRAMs, where only M6 runs
along the strip over the macro::

   violation type: Horizontal congestion
        comment: capacity:25 usage:26 overflow:1
        bbox = (278.1600, 70.6800) - (278.7300, 71.2500) on Layer -
        comment: capacity:8 usage:10 overflow:2
        bbox = (270.1800, 46.1700) - (270.7500, 46.7400) on Layer -

M4 and M6 hold no cell pins, and the grid's straps and via stacks on them are
blockages to the router already, so the adjustments of 0.10 and 0.05 took
tracks that detailed routing can use. On the tree's database a second cause
appeared: the tree builder gives the root net of each of its trees double
spacing, 1,296 nets across the strip beside the nine trunk nets of our own
rule, and the router began disabling those rules once its iterations ran out::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_net5613

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - database and setting
     - M2 / M4 / M6 adjustment
     - iterations
     - overflow
   * - placed, as r13
     - 0.40 / 0.10 / 0.05
     - 5
     - 6,389
   * - placed
     - 0.30 / 0.05 / 0.00
     - 5
     - 377
   * - placed, AXI4 pins west of the host pins with the data over the staging
       pair, no M6 straps in the core grid (trial)
     - 0.30 / 0.05 / 0.00
     - 5
     - 342
   * - placed, soft blockage 16 um wide over the west edge of the band above
       ``desc_hi`` in global placement (trial)
     - 0.30 / 0.05 / 0.00
     - 5
     - 692
   * - AXI4 trial floorplan, grant loop moved into the centre after global placement
     - 0.30 / 0.05 / 0.00
     - 5
     - 506
   * - tree, every clock rule kept (route stage, commit 1f989f0)
     - 0.30 / 0.05 / 0.00
     - 55, stopped
     - not reported
   * - tree, builder's rules removed, trunk rule kept (route stage, commit cf494d1)
     - 0.25 / 0.05 / 0.00
     - 30 + 30
     - 91
   * - tree, every clock rule removed
     - 0.30 / 0.05 / 0.00
     - 5
     - 702
   * - tree, trunk rule kept (the router then disabled it on one trunk net)
     - 0.30 / 0.05 / 0.00
     - 5 + 5
     - 546
   * - tree, every clock rule removed
     - 0.25 / 0.05 / 0.00
     - 5
     - 460

Moving the grant loop into the centre made the centre itself overflow, as in
r12, so it was dropped. Keeping global placement out of the west edge of the
band above ``desc_hi``, where the last overflow of the route stage lies,
raised the overflow to 692, so it was dropped too. Where the grant loop's
cells went instead was not measured. The stage with every clock rule kept took about 2.5
minutes an iteration and was stopped at the 55th, after the router had begun
disabling the rules itself.

The route stage of commit cf494d1 (builder's rules removed at the start of
global routing, trunk rule kept, M2 at 0.25) ran thirty iterations, disabled
the rule of one trunk net (``net5612``), ran thirty more and stopped with 91
of overflow after 7,531 s::

   M2              738743        458716           62.09%             1 /  0 / 22
   M4              983954        580335           58.98%             2 /  0 / 37
   M6             1020721        558790           54.74%             2 /  0 / 31
   Total          5483953       2427742           44.27%             6 /  0 / 91
   [ERROR GRT-0116] Global routing finished with congestion.

All of it lies in a strip about 6 um wide over the west edge of ``desc_hi``'s
band, where the grant loop's logic meets the column, and the nets in those
cells are mostly the grant loop's (603 of the markers' net entries), the AXI4
read data (178) and the banks' table words (155):

.. image:: r15-congestion-tree-60.png

Trial not adopted
-----------------

The trial floorplan of the third row above (AXI4 pins over the staging pair,
no M6 straps in the core grid, 4.8% more M6 for the router) was taken through
the clock tree with the builder's rules left off (``-apply_ndr none``): setup
+4.2 ps at SS and hold +5.3 ps at FF with 4,192 hold buffers, but skew 78.0 ps
at SS from ``scripts/clock_report.tcl`` (63.9 ps in r14). Its route stage disabled the
rules of two trunk nets (``net5579``, ``net5586``) and was still iterating
after sixty iterations, about 2 minutes each, and was stopped by hand at its 75th.
It gave no overflow figure, so it decides nothing, and the
main line keeps the floorplan of r13. The trial's scripts are kept on the
branch ``trial-axi-west``.

Not run: detailed routing, extraction, finishing and the full sign-off run,
since no global route of the tree's database has ended without overflow.
