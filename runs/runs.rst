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
   * - r06
     - 7b5cd6a
     - detailed placement
     - -9.7
     - -0.036
     - 9.0 (FF)
     - not routed
     - not run
     - 486 x 81 um, 49.9% util.
   * - r07
     - 785fec0
     - scan stitching, detailed placement (r05 netlist)
     - see record
     -
     -
     - not routed
     - not run
     - 16 chains, 14,005 flops
   * - r07 (tree)
     - c778411
     - clock tree (r05 netlist)
     - -309.0 after the tree
     - -101.9
     - 0.3 (FF)
     - not routed
     - not run
     - skew 251.2 ps at SS
   * - r08
     - 5e96341
     - global route (overflow)
     - -147.7
     - -32.7
     - 9.4 (FF)
     - 481,871 (r05: 534,717)
     - not run
     - 486 x 81 um, 50.6% util.
   * - r09
     - ef42e73
     - global route (no tree)
     - +2.7 placed, -201.6 at global route
     - 0.0 placed, -2.9
     - 6.4 (FF)
     - 58,704 (r05: 534,717)
     - not run
     - 486 x 81 um, 65% after repair
   * - r10
     - 8681874
     - frozen RTL, global route (no tree)
     - +21.9 placed
     - 0.0 placed
     - 9.1 (FF)
     - 40,922 (5 iterations)
     - not run
     - 100,014 cells, 486 x 81 um
   * - r11
     - be4be28, 8b14d26
     - clock tree
     - +9.4 placed, -15.7 after the tree
     - 0.0 placed, -0.022
     - 5.7 placed, -26.6 after the tree (FF)
     - not routed
     - not run
     - 486 x 81 um, 69% after the tree
   * - r12
     - 1f2a1e3 (before), 11592fa (after)
     - global route (no tree), macro row trials
     - +11.3 placed (before), +4.3 placed (after)
     - 0.0 placed
     - 5.7 (before), 9.4 (after), placed (FF)
     - 50,749 before, 27,820 after (5 iterations)
     - not run
     - staging pair west of ``desc_lo``, centre free
   * - r13
     - 8e21cfc, 930bdb9
     - global route (stopped)
     - +4.3 placed, -21.0 after the tree
     - 0.0 placed, -0.026 after the tree
     - 9.4 placed, 3.8 after the tree (FF)
     - 5,558 after 30 iterations (placed, M2 at 0.40)
     - not run
     - 486 x 81 um, 68% after the tree
   * - r14
     - cc8f44b
     - clock tree (reworked script)
     - +6.0 after the tree
     - 0.0
     - 8.1 (FF)
     - not routed
     - not run
     - skew 63.9 ps at SS, 4,244 hold buffers
   * - r15
     - 1f989f0, cf494d1
     - global route of the tree (stopped with overflow)
     - +6.0 after the tree
     - 0.0
     - 8.1 (FF)
     - 6,389 to 377 (placed, 5 iterations); 91 after 60 iterations (tree)
     - not run
     - layer adjustments and clock rules; trial floorplan not adopted
   * - r16
     - 5928aa6, 35fc3d3
     - route stage trials on the tree (not ended); sign-off pass on an unrouted finish
     - +6.0 after the tree
     - 0.0
     - 8.1 (FF)
     - 765 after 30 iterations with no clock rule; 377 to 491, 581 and 1,137 (placed, 5 iterations); 110 with the wider centre, 98 on its tree (307 on r14's)
     - not run
     - crossing demand at the descriptor SRAMs' columns is the limit; structure and crossings listed
   * - r17
     - e709d2a, 8597d7f
     - global route without overflow; detailed route stopped in its second iteration
     - -98.6 at global route
     - -4.29
     - -7.9 (FF)
     - 16 after 30 iterations (95% of M4); 0 after 13 (all of M4, 80% of M2)
     - 100,775 after the first iteration
     - strap columns over the narrow bands hold the last overflow; detailed routing does not converge within a pass
   * - r18
     - 1183d22, ded40e1
     - detailed route (3 iterations), extraction, GDS, own checks; sign-off run cut off
     - -192.5 (extracted)
     - -29.97
     - -9.7 (FF)
     - 0 (r17's route stage)
     - 51,308 after the third iteration
     - 50.26% utilization; the second optimization iteration removed 913 violations in an hour: along-strip capacity over the descriptor SRAMs is the limit
   * - r19
     - 839ab82
     - rebuilt from an empty build folder to GDS (one detailed-route iteration); full sign-off run in both modes
     - -180.2 (extracted, func SS)
     - -26.16
     - -9.0 (FF, func and shift)
     - 0 after 13 iterations
     - 100,775 after the first iteration; LVS 4,109 shorts; DRC 4,687 markers
     - 16,841 um2 of cells, 79.0 mW, IR drop 7.87%; sign-off FAIL on stale pending rows, then OPEN with the list updated (routing, ir, drc, lvs, slack, clocks, electrical)
   * - r20
     - 74f5455 (r19's global route)
     - detailed route, iterations 0 to 6 (stopped in 7; no layout written)
     -
     -
     -
     - 0 (r19)
     - 100,775, 52,221, 51,308, 25,684, 20,259, 17,481, 16,113
     - 4 h 45 min at 14 threads, peak 43.2 GB; each iteration after the fourth removes less (8% in the last)
   * - r21
     - 016bdc6
     - grid trials on r19's final database (design aid, not sign-off)
     -
     -
     -
     -
     -
     - static drop on VDD 7.87% (r19's grid), 4.60% (M8 and M9 2 um wide, M9 at 8 um), 2.46% (with wider M5 straps and M8 at 9.6 um; VSS 2.24%)
   * - r22
     - afe5923
     - global route with r21's wider grid (stopped with overflow)
     - +4.8 after the tree
     - 0.0
     - 8.0 (FF)
     - 138 after 50 iterations (r19: 0 after 13)
     - not run
     - overflow at the SRAMs' corners and pin faces; the wider M5 straps left the flow
   * - r23
     - afe5923 (trial copies)
     - global route without the tree, 10 iterations: baseline and descriptor SRAMs in the north row
     - +4.7 / -2.4 placed
     - 0.0 / -0.003
     - 6.2 / 9.2 (FF)
     - 66 (baseline), 2,759 (north row)
     - not run
     - north row rejected
   * - r24
     - 47cd9e8 (r19's routed database)
     - ECO stage's repair (ended in its incremental route; no database)
     - -180.2 before (extracted)
     - -26.18 before
     - -9.0 before (FF); +5.0 after the hold repair, estimated
     -
     -
     - 535 buffers for slew on 524 nets, 49 hold buffers, 259 resized; changed nets had no parasitics (EST-0027), so the setup figure after repair is not valid

   * - r25
     - 21fd688 to 498b618 (r19's routed database)
     - ECO stage trials, repair and incremental global route
     - +0.4 after repair (estimate)
     -
     - +5.0 after repair, shift view met with 4 buffers
     -
     -
     - parasitics source for changed nets; two hold repairs; bounded incremental route
   * - r26
     - fb58f16 to b912848
     - route, ECO (full reroute), finish
     - -173.4 route; -387.2 after ECO (extracted)
     - -27.59; -105.43
     - -29.9 route; +2.7 after ECO (FF)
     - 0 after 19 iterations
     - 103,056; 113,740 after ECO
     - hold met by the ECO, setup lost in its reroute; no sign-off run
   * - r27
     - 093c323
     - final revision placed
     - +1.5 placed
     - 0.0
     - 7.1 (FF)
     -
     -
     - 58.84% utilization in the base outline; centre_north 70.4%
   * - r28
     - 093c323
     - full rebuild to GDS, ECO, sign-off
     - -201.2 route; -477.5 sign-off (extracted)
     - -30.33; -84.22
     - -39.8 route; +4.2 sign-off (FF, both modes)
     - 0 after 13 iterations
     - 103,741; 117,554 after ECO; 4,874 DRC markers
     - 117,416 cells placed; IR 4.40%; clock slew met
   * - r29
     - 3ab5393 (r28's clock tree)
     - global route without repair and first detailed iteration: baseline and single-cut via stacks
     - -312.6 / -307.4 (extracted)
     - -35.37 / -37.41
     - -65.7 / -129.2 (FF)
     - 0 / 0
     - 91,389 / 93,320
     - single-cut stacks rejected
   * - r30
     - 8c034c3 (r28's floorplan)
     - routability-driven placement, with and without padding (t1 to t3), to global route
     - -0.7 / +5.2 / -3.3 (after the tree)
     - 0 / 0 / 0
     - +8.3 / +4.2 / +8.3 (FF)
     - t1: 71 after 50 iterations; t2, t3: overflow, stopped
     -
     - not adopted
   * - r31
     - 5d37c77 (r28's global route)
     - four detailed-route iterations; ECO keeping the routes (stopped by DRT-1231); sign-off of the route stage's layout
     - -223.9 sign-off (extracted)
     - -41.48
     - -42.8 (FF, both modes)
     - 0 after 13 iterations
     - 27,185 after four iterations; 1,254 DRC markers; 883 LVS shorts
     - gate-level bench 12 of 24
   * - r32
     - 87aebef (rebuilt from an empty build folder)
     - second repair at global route on its own parasitics and in the shift view; four detailed-route iterations; sign-off of the route stage's layout
     - -203.4 sign-off (extracted); -22.1 at global route
     - -19.63
     - -1.5 (FF, both modes, 2 endpoints)
     - 0
     - 29,100 after four iterations; 1,266 DRC markers; 901 LVS shorts
     - gate-level bench 48 of 48 on each netlist
   * - r33
     - d08908a (repaired RTL, from an empty build folder)
     - global route with overflow after three rounds of 50 iterations (4,332, 2,661 of it on M6, in desc_hi's west column); not routed in detail
     - -13.3 after the tree
     - -0.07 after the tree
     - +8.2 (FF, after the tree)
     - 4,332
     -
     - 109,013 cells at synthesis; 53.6% after scan
   * - r34
     - 89e826c (band blockages north of the descriptor SRAMs' pin faces; r33's netlist)
     - global route without overflow after 38 iterations, two repairs; stopped in the incremental route after the second repair; not routed in detail
     - -229.9 at global route after the first repair; -50.6 in the second repair's own view
     - -3.31 at global route after the first repair
     - -50.2 (FF) after the first repair; -5.9 in the second repair's own view
     - 0 after 38 iterations (844 and 20 after five on the placed database without and with the blockages)
     -
     - 109,013 cells at synthesis; 53.6% after scan
   * - r35
     - 029c9a1 (r34's tree; global-route stage of ten iterations a route, one repair on kept parasitics, a final full route)
     - four detailed-route iterations; sign-off of the route stage's layout
     - -278.3 (extracted, SS); -71.7 at global route
     - -57.83 (extracted)
     - -15.4 (FF, extracted); -19.9 at global route
     - 35 left to the detailed router
     - 35,845 after four iterations
     - 53.68% by the utilization check on the final layout
   * - r36
     - 02b4118 (RTL of e68d7b9 with all five repairs, from synthesis; global-route limit 300)
     - four detailed-route iterations; sign-off of the route stage's layout
     - -330.8 (extracted, SS); -149.9 at global route
     - -62.49 (extracted)
     - -23.1 (FF, extracted); -23.0 at global route
     - 223 left to the detailed router
     - 46,582 after four iterations
     - 53.66% by the utilization check on the final layout
   * - r37
     - 582339b (r36's RTL and flow, built again); spacing check 6ccdfb7
     - GDS; own metal spacing check and sign-off DRC with ``--seed 1``, no sign-off run
     - -149.9 at global route
     - -10.77 at global route
     - -23.0 (FF) at global route
     - 223 left to the detailed router
     - 46,969 after four iterations; 6,268 metal spacing markers over the whole die
     -
   * - r38
     - 7dc2193 (cheaper later-index compare; band blockages)
     - global route, stopped by the stage's overflow limit
     - +2.7 after the clock tree
     - 0.0 after the clock tree
     - +7.6 (FF) after the clock tree
     - 3,660 after the first route (2,397 on M6 over ``desc_hi``)
     -
     - 52.62% after scan
   * - r39
     - a69f5dd (keep step; band blockages)
     - global route
     - -84.8 at global route
     - -2.11 at global route
     - -28.3 (FF) at global route
     - 94 left to the detailed router (72 after the first route)
     -
     - 51.04% after scan
   * - r39b
     - 7f4e808 with the band blockages skipped (databases rebuilt byte for byte by 1494f38's scripts)
     - four detailed-route iterations; full sign-off of the route stage's layout
     - -369.5 (extracted, SS); -101.7 at global route
     - -41.86 (sign-off, 494 endpoints)
     - -27.0 (FF, extracted, 238 endpoints); -11.8 at global route
     - 49 left to the detailed router (61 after the first route)
     - 36,642 after four iterations; 4,541 metal spacing markers over the whole die
     - 51.10% by the utilization check on the final layout
   * - r40
     - 34be29d's flow with 30 iterations in the final global route (r39b's tree)
     - global route; not routed in detail
     - -133.4 at global route
     - -3.16 at global route
     - -91.9 (FF) and -78.4 (SS) at global route
     - 23 left to the detailed router
     -
     - not adopted
   * - r41
     - eb14c01 (ECO stage with clock split and DRT-1231 restart, ECO_REPAIR=1, on r39b's routed database)
     - ECO repair and incremental route, four detailed iterations; full sign-off
     - -536.9 (sign-off, SS, 464 endpoints); +0.9 in the repair's own view
     - -100.1 (sign-off)
     - -48.0 (FF, sign-off, 286 endpoints)
     - 4,222 in the incremental global route of the changed nets
     - 29,642 after four iterations; sign-off routing check 29,694 and 2 open trunk nets
     - not adopted
   * - r42
     - 7196b15 (ECO stage, in-place mode, on r39b's routed database)
     - Vt swaps and pin-keeping size-ups, no wire changed; sign-off run stopped
     - -328.6 (route stage's extraction, SS)
     - -32.04
     - -27.0 (FF, unchanged)
     - 49 (r39b's global route)
     - r39b's route
     - not adopted
   * - r43
     - b77e02d (in-place mode with the SLVT flavour where a size-up does not fit)
     - 1,055 cells changed, no wire changed; full sign-off
     - -203.8 (sign-off, SS, 275 endpoints); met at TT and FF
     - -15.61 (sign-off)
     - -27.0 (FF, sign-off, 238 endpoints, unchanged)
     - 49 (r39b's global route)
     - r39b's route: 36,642 after four iterations; sign-off routing check 36,313; 1,633 DRC markers; 680 LVS shorts
     - 51.10% by the utilization check on the final layout

Verification runs (``signoff run --only lock,design,bench,coverage,mutants``)
on commit 13db0a6: all twelve bench runs pass; doorbell and dispatch rates
100.00% over a 2,402-cycle window (2,669 ns) with 24 saves and 25 fetches; latency 8
cycles; coverage 98.8% of lines and 97.2% of branches; mutants 29 of 30 over
all modules and 19 of 20 in control logic. The two survivors change nothing
that the specification fixes at the ports (a work-vector slice clocked on the
other edge, and an ID assignment repeated in the cycle its wait ends).

The same runs on commit 7b5cd6a: all twelve bench runs pass; doorbell and
dispatch rates 100.00% over a 2,402-cycle window with 24 saves and 25 fetches;
latency 9 cycles; coverage 98.9% of lines and 97.3% of branches; mutants 28 of
30 over all modules and 19 of 20 in control logic. The new survivor is the
report bit for three or more pending packets stuck at zero, which would halve
the grant rate of a slot that is busy alone, a case that no run measures.
