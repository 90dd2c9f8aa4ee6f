r04: first placement of the 48-slot netlist
===========================================

The r03 netlist, outline 486 x 81 um (6:1), which gives 49.9% utilization for
the netlist after scan (14,407 um2 of cells over 28,854 um2 of core outside
the macros, measured by ``scripts/floorplan_check.tcl``). ``make place``,
8 threads, 627 s for the place stage.

``repair_design`` added 7,424 buffers (+7.5%); the scan-enable net was first
given a 1,024/64/4 buffer tree by script, since repair_design on the bare
13,794-load net did not finish in 25 minutes. Setup repair on the worst
endpoint took WNS from -822 ps to -272 ps; hold repair added 403 buffers.

::

   corner slow: setup WNS -272.1 ps, TNS -170869.7 ps, hold WNS 27.5 ps
   corner fast: setup WNS 36.3 ps, TNS 0.0 ps, hold WNS 9.1 ps

Worst endpoint classes at SS (ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
   * - -272
     - engine load broadcast into each slot's pending count
   * - -241
     - bank work offers into the intake's rotating candidate
   * - -208
     - bank SRAM word into the work-vector slices
   * - -205
     - the single core-reset register into about 14,000 flops
   * - -170
     - bank SRAM word into the next SRAM address (write-back decision)
   * - -61
     - pick: per-slot eligibility registers
   * - -25
     - pick: round-robin mask registers ``past_q``, from outside the loop

The grant loop's own path, from the grant register back to the round-robin
mask (``grant_any`` to ``past_q[26]``), had +66.7 ps, short of the 80 ps that
the plan asks for the base revision.

Region densities after placement (``flow/region_density.tcl``): west end
55.1%, west flank 59.1%, centre north 61.2%, centre south 61.4%, east flank
63.4%, east end 56.4%; with the 8% the final revision needs, 59.5% to 68.5%.

Decision: the four worst classes are fixed in the RTL (commit 13db0a6): the
slot's distance takes the bus value only, each unit gets its own copy of the
core reset register, and the work offers and work-vector updates are
registered. The SRAM write-back decision and the pick remain (r05).
