r07: scan chains stitched after global placement
================================================

Commits 785fec0 (chains snaked by location) and cac29ad (nearest flop with a
cost for changing clock gate group), ``global_place.tcl`` and ``place.tcl`` run
by hand on the r05 floorplan database (same netlist, same outline), at 4 threads
for the first order and 3 for the second. The stitch itself takes 2 s with the
first order and 10 s with the second. Global placement took 123 s and 130 s
(peak 1.28 GB), the place stage 1,145 s and 1,367 s (peak 1.51 GB).

The 14,005 scan flops were still looped on their own QN after the floorplan.
``flow/scan_stitch.tcl`` finds them and their clock by tracing each clock pin
back through clock gates and buffers to a port, and sorts the 13,995 ``clk``
flops by x into 15 bands of 933. The ten ``ref_clk`` flops form chain 15. The
four synchronizer first stages (the ``meta`` registers of ``u_rst_sync``,
``u_axi_rst_sync``, ``u_ref_rst_sync`` and ``u_timer/u_tick_sync``) fell inside
their chains in both orders, so no swap was needed. The order goes to
``reports/scan_chains.txt``, and the log gives each chain's length and the x of
its first and last flop (um)::

   scan stitch: chain 0 clk 933 1.9 1.8
   scan stitch: chain 14 clk 933 460.7 478.5
   scan stitch: chain 15 ref_clk 10 1.9 4.3
   scan stitch: 14005 flops in 16 chains, 10 on ref_clk

Chain order
-----------

The first order snaked each band in rows of about 3 um. At the first clock
tree (``r07-clock-tree``) hold repair found 8,097 endpoints short at the fast
corner and added 13,114 hold buffers. A typical one was a link from QN to SI
between two slots' registers behind different clock gates, whose clock paths
part at a tap about 300 ps into the tree, so the 5% derates on the parted
paths outweigh a direct link (-7.6 ps in the example). Of the 13,989 links,
8,781 joined flops of different gate groups.

The chains now run from each band's westmost flop always to the nearest flop
left, a flop of another gate group counting 3 um farther. Measured on the same
global placement:

.. list-table:: Chain orders
   :header-rows: 1

   * - order
     - links across gate groups
     - flop-to-flop wire
     - place stage setup WNS (SS)
     - hold WNS (FF)
     - hold buffers at placement
   * - r05, chains open
     -
     -
     - -147.7 ps
     - 9.4 ps
     - 427
   * - snake by location
     - 8,781
     - 23.6 mm
     - -167.7 ps
     - 8.8 ps
     - 421
   * - nearest flop, 3 um per group change
     - 3,853
     - 25.2 mm
     - -149.7 ps
     - 9.6 ps
     - 422

A penalty of 6 um gave 2,270 links across groups for 31.5 mm, and grouping
the flops fully gave 993 for 61.2 mm. The trial global route of r05 already
loaded M2 and M4 past their capacity, so the 3 um order was kept. Setup at the place stage has ideal clocks;
the shift links cost hold only once the tree exists.

Checks
------

``scripts/floorplan_check.tcl`` now walks the chains. On the placed database
of each order it passed with 0 misses in 18 s (all 16 chains from ``scan_in``
to ``scan_out``, 933 to 933 flops on ``clk``, chain 15 on ``ref_clk`` alone,
no chain ending on a first stage, 14,005 of 14,005 flops held). The scan
enable check walks the enable tree once from the port. On the global placement
database, where the enable is still one net of 14,005 loads, the previous
check took 553 s and this one 15 s.

A copy of the first placed database with two faults (flop 500 of chain 3
looped on its own QN, and the chain that holds ``u_rst_sync/u_sync/meta``
rewired to end on it) failed as it should::

   FAIL chain 0 ends on u_rst_sync/u_sync/meta$_DFF_P_, no synchronizer's first stage
   FAIL chain 3: 500 flops from scan_in[3], reaches scan_out[3]
   FAIL clk chains of 500 to 933 flops (balanced within one)
   FAIL chains hold 13572 of 14005 scan flops
   floorplan check: 4 misses

The scan shift simulation (``scripts/scan_shift``, Icarus, cell models written
by Yosys from the typical Liberty) shifted 256 bits through every chain of the
first placed netlist, with each chain's inversion accounted, in 184 s::

   chain 0: 933 flops, 256 bits compared, 0 mismatches
   chain 15: 10 flops, 256 bits compared, 0 mismatches
   scan_shift: 16 passed, 0 failed

On the faulty netlist it failed on chain 3 (256 mismatches, the output
unknown) and passed the rewired chain, which is still a valid chain::

   scan_shift: 15 passed, 1 failed

Not checked here: the shift timing itself, which sign-off times in the shift
mode, and capture.
