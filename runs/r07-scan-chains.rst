r07: scan chains stitched after global placement
================================================

Commit 785fec0, ``global_place.tcl`` and ``place.tcl`` run by hand at 4 threads
on the r05 floorplan database (same netlist, same outline). The stitch adds
about 2 s to global placement, which took 123 s (peak 1.28 GB); the place stage
took 1,145 s (peak 1.51 GB).

The 14,005 scan flops were still looped on their own QN after the floorplan.
``flow/scan_stitch.tcl`` now finds them and their clock by tracing each clock
pin back through clock gates and buffers to a port, sorts the 13,995 ``clk``
flops by x into 15 bands of 933 and snakes each band in rows of about 3 um, so
that every chain starts and ends near the west pins. The ten ``ref_clk`` flops
form chain 15. The four synchronizer first stages (the ``meta`` registers of
``u_rst_sync``, ``u_axi_rst_sync``, ``u_ref_rst_sync`` and ``u_timer/u_tick_sync``)
all fell inside their chains, so no swap was needed. From the log::

   scan stitch: chain 0 clk 933 2.8 3.6
   scan stitch: chain 7 clk 933 250.1 255.9
   scan stitch: chain 14 clk 933 460.8 460.7
   scan stitch: chain 15 ref_clk 10 1.9 2.0
   scan stitch: 14005 flops in 16 chains, 10 on ref_clk

The figures after each chain are the x of its first and last flop (um). The
order is in ``reports/scan_chains.txt``.

.. list-table:: Place stage before and after stitching (SS setup, FF hold, ideal clocks)
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold buffers
     - design area
   * - r05, chains open
     - -147.7
     - -32.7
     - 9.4
     - 427
     - 26,101 um2
   * - r07, chains stitched
     - -167.7
     - -42.2
     - 8.8
     - 421
     - 26,116 um2

Each QN now also drives the next flop's SI, and the placed database loses
20 ps of setup against r05. Hold repair added about as many buffers as in r05,
since with ideal clocks a link from QN to SI has little hold to fix.

Checks
------

``scripts/floorplan_check.tcl`` now walks the chains. On the placed database
it passed with 0 misses in 18 s (all 16 chains from ``scan_in`` to
``scan_out``, 933 to 933 flops on ``clk``, chain 15 on ``ref_clk`` alone, no
chain ending on a first stage, 14,005 of 14,005 flops held). The scan enable
check walks the enable tree once from the port. On the global placement
database, where the enable is still one net of 14,005 loads, the previous
check took 553 s and this one 15 s.

A copy of the placed database with two faults (flop 500 of chain 3 looped on
its own QN, and the chain that holds ``u_rst_sync/u_sync/meta`` rewired to end
on it) failed as it should::

   FAIL chain 0 ends on u_rst_sync/u_sync/meta$_DFF_P_, no synchronizer's first stage
   FAIL chain 3: 500 flops from scan_in[3], reaches scan_out[3]
   FAIL clk chains of 500 to 933 flops (balanced within one)
   FAIL chains hold 13572 of 14005 scan flops
   floorplan check: 4 misses

The scan shift simulation (``scripts/scan_shift``, Icarus, cell models written
by Yosys from the typical Liberty) shifted 256 bits through every chain of the
placed netlist, with each chain's inversion accounted, in 184 s::

   chain 0: 933 flops, 256 bits compared, 0 mismatches
   chain 15: 10 flops, 256 bits compared, 0 mismatches
   scan_shift: 16 passed, 0 failed

On the faulty netlist it failed on chain 3 (256 mismatches, the output
unknown) and passed the rewired chain, which is still a valid chain::

   scan_shift: 15 passed, 1 failed

Not checked here: the shift timing itself, which sign-off times in the shift
mode, and capture.
