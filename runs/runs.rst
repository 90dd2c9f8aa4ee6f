Runs
====

One line a run that decided something; each has a record beside this file.
Timing is at SS with 33 ps setup uncertainty and 5% OCV, ideal clocks and
placement parasitics, unless the record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 10 12 9 9 9 19

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - r01
     - 2be77e0
     - synthesis, 64 slots
     -
     -
     -
     -
     -
     - 175,170 cells
   * - r02
     - 2be77e0
     - setup repair (stopped), 64 slots
     - -1,048 before repair
     -
     -
     -
     -
     - 583.2 x 97.2 um die
   * - r03
     - c3d6ca2
     - synthesis, 48 slots
     -
     -
     -
     -
     -
     - 101,013 cells, 13,401 um2
   * - r04
     - c3d6ca2
     - detailed placement
     - -272.1
     - -170.9
     - 9.1 (FF)
     - not routed
     - not run
     - 486 x 81 um, 49.9% util.
   * - r05
     - 13db0a6
     - detailed placement
     - -147.7
     - -32.7
     - 9.4 (FF)
     - not routed
     - not run
     - 486 x 81 um, 50.6% util.
   * - r08
     - 5e96341
     - global route (overflow)
     - -147.7
     - -32.7
     - 9.4 (FF)
     - 481,871 (r05: 534,717)
     - not run
     - 486 x 81 um, 50.6% util.

Verification runs (``signoff run --only lock,design,bench,coverage,mutants``)
on commit 13db0a6: all twelve bench runs pass; doorbell and dispatch rates
100.00% over a 2,402-cycle window (2,669 ns) with 24 saves and 25 fetches; latency 8
cycles; coverage 98.8% of lines and 97.2% of branches; mutants 29 of 30 over
all modules and 19 of 20 in control logic. The two survivors change nothing
that the specification fixes at the ports (a work-vector slice clocked on the
other edge, and an ID assignment repeated in the cycle its wait ends).
