r10: frozen RTL placed with scan chains, and its global route
=============================================================

Commit 8681874: the frozen RTL (slot regions and their multiplexers), scan
stitching after global placement and the power grid that keeps M6 free over the
SRAMs. ``make place`` (8 threads) at 486 x 81 um from synthesis, then a global
route of the placed database with the layer adjustments of ``flow/route.tcl``
(0.50 on M2, 0.30 on M3, 0.15 on M4 to M7) but five overflow iterations
instead of thirty, four threads, no clock tree.

Synthesis gave 100,014 cells with 15,588 flops. Global placement stitched them
into 16 chains: chains 0 to 14 hold 1,038 or 1,039 ``clk`` flops each, and
chain 15 the 10 ``ref_clk`` flops.

::

   corner slow: setup WNS 21.9 ps, TNS 0.0 ps, hold WNS 27.7 ps
   corner fast: setup WNS 196.4 ps, TNS 0.0 ps, hold WNS 9.1 ps
   Design area 24837 um^2 65% utilization.

Global route, final congestion report::

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        489113   351703     71.91%    11174
   M3        949335   525086     55.31%       42
   M4        889530   618598     69.54%    17897
   M5        961380   316701     32.94%       87
   M6        790933   555061     70.18%    11685
   M7        828891    36142      4.36%       37
   Total    4909182  2403291     48.96%    40922

Against r09 (58,704, old grid) the freed M6 gave 11% more M6 resources and
cut the overflow by 30%. Counting the nets that cross vertical lines again,
2,816 still cross x = 285 um, the ``desc_hi`` column with about 2,500 tracks.
The largest groups there are the grant loop's own logic (450 nets, driven from
``u_pick/u_arbiter`` cells spread towards the slots), ``desc_hi``'s read data
(320), the pick (199), the descriptor mover (192) and the banks (189). The slot
fields themselves are down to about 230 nets at that line.

Not run here: the thirty overflow iterations of the route stage, the clock tree
and detailed routing.
