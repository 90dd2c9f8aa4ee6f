r19: the base layout rebuilt to GDS and the full sign-off run
=============================================================

The machine that held r18's build folder was replaced, so the base revision
was built again from commit 839ab82 on an empty build folder, every stage at
8 threads and detailed routing at 12, with ``DETAIL_ROUTE_END_ITER=0`` (the
router's first iteration only), so that the full sign-off run could be made
on a routed layout within the time left. Then the project's own checks and
``signoff run signoff/rotondo_hqs.toml -D revision=base -j 8 --record``.

Stages
------

Stage times from the logs (``elapsed``)::

   synthesis             486 s
   floorplan             144 s
   global placement      169 s
   placement             393 s
   clock tree          2,423 s   3,894 hold buffers
   global route        2,951 s   routing 1,134 s, no overflow after 13 extra iterations
   detailed route      4,025 s   routing 3,601 s, peak 40.6 GB
   finishing              91 s   393,694 fill cells

Each stage up to global routing repeated r16 and r17 to the figure: after
the tree setup +4.8 ps at SS and hold +8.0 ps at FF; at global route, before
its repair, -211.6 ps and -110.6 ps; after it -98.6 ps (TNS -4,285.2 ps)
and -7.9 ps. The global route's final report::

   M2              779761        479176           61.45%             0 /  0 /  0
   M4             1075863        600750           55.84%             0 /  0 /  0
   M6             1020504        553928           54.28%             0 /  0 /  0
   Total          5617299       2366298           42.13%             0 /  0 /  0

The detailed router's first iteration ended as in r17 and r18::

   [INFO DRT-0199]   Number of violations = 100775.
   Short                0  12047    444   2374    101   6325     77    458     52   1829     74    124
   eolKeepOut           0  23538      0   4625      0   9338      0    929      0    634      0    170
   detailed route took 3601 s
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   detailed route, extracted, corner slow: setup WNS -180.2 ps, TNS -26184.8 ps, hold WNS 10.0 ps
   detailed route, extracted, corner fast: setup WNS 119.1 ps, TNS 0.0 ps, hold WNS -9.0 ps

Wire 1,416,321 um (M2 245k, M3 311k, M4 381k, M5 130k, M6 326k, M7 24k um)
and 1,721,022 vias. The violation report holds 52,887 entries; ``make
drc-map`` counts 4,019 to 6,329 a column of 27 um from x = 162 to 297 um
(over and between the descriptor SRAMs) against 908 to 2,561 elsewhere
(``r19-route-violations.png``), the same pattern as r18 after three
iterations.

Own checks on the final database
--------------------------------

The same figures as on r18's final database:

- vt-mix pass: SLVT 24.16% of 116,675 cells, 18.43% of cell area;
- utilization pass: 14,502 um2 of netlist cells over 28,854 um2, 50.26%
  (58.4% with the flow's 16,675 cells);
- reset-x pass: no control output unknown after reset (603 cycles);
- region density fail: centre_north 67.6% (73.0% with the final
  revision's 8%, limit 70%); on this run's placed database 60.5% (65.4%)
  and on its tree's database 66.8% (72.1%), so the tree's clock, balancing
  and hold buffers add 6.3 points there; the other regions 55.0% to 63.1%;
- scan shift pass: 16 chains of the final netlist (chains 0 to 14 of 1,038
  to 1,039 flops, chain 15 of 10), 256 bits each, no mismatch, 324 s;
- clock report on the final database and ``5_route.spef``, 5 misses::

     corner   clock      regs     min    mean     max   skew middle  ports port_off srams sram_off   slew buffers gates
     slow     clk       15578   579.7   620.1   675.9   96.2   47.2    683     24.2    12    -42.5   79.0    4639   534
     typical  clk       15578   448.2   475.9   525.9   77.7   37.8    683     21.0    12    -29.3   74.0    4639   534
     fast     clk       15578   372.2   393.5   440.7   68.5   34.0    683     18.3    12    -24.4   71.8    4639   534

  skew over 40 ps at all three corners, mean insertion 620.1 ps at SS over
  330 ps, clock slew 74.0 ps at TT over 60 ps; ``ref_clk`` passes (skew
  1.6 ps, insertion 63.6 ps at SS). On placement parasitics after the tree
  (r16) skew was 64.6 ps at SS and slew 45.9 ps at TT: the routed clock
  wire adds about 30 ps of skew.

Slew on test_mode's net
-----------------------

r18's sign-off run put the worst slew at ``g_slot_rst[32].u_rst/_3_/A2``
(11.35 ns against 0.32 ns). On the placed database of this run that pin is
on ``test_mode``'s net: a BUFx2 at the west-end pin drives 127 pins, the
reset stage of every unit along 420 um, at 5.9 ns. The place stage's
``repair_design`` had left it: 249 pins stand over the limit after the
stage, most of them on that net and on the reset stages' gates behind it. A
further ``repair_design`` on the placed database left 196; the same with
``test_mode``'s case analysis lifted for the repair left none, so the repair
skips a net whose value case analysis fixes, and the flow's constraints fix
``test_mode`` at 0. The place stage with the case analysis lifted for its
repair, on the same global placement at 4 threads, ended with 53 pins over
the limit (at most 7 ps over, on slot inputs) and the same slack at both
corners. That change is in the flow after this run (every stage's electrical
repair lifts the case analysis) and has not yet been taken to a routed
layout; this run's layout does not have it.

Sign-off run
------------

``signoff run signoff/rotondo_hqs.toml -D revision=base -j 8 --out
build/signoff/base --record`` on the final database, GDS and netlist: 4,688 s
(78 minutes) from start to verdict. Its last lines::

   figures: ... die_area_um2=39366 core_area_um2=38146 cell_area_um2=16841 wire_length_um=1.4163e+06 power_mw=79.008 period_ns=1.111 setup_slack_ns=-0.18022 hold_slack_ns=-0.009015 timed_endpoints=66636 exceptions=6 excepted_endpoints=4 max_delays_ns=1.111
   SIGNOFF FAIL rotondo_hqs-base (not signed off): 9 passed; failed: gatesim, equiv, rtl, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions, record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every failed group failed only on its pending row, written before a routed
layout existed: nothing else failed under it, and the tool asks for the row
to go. Those rows are removed from ``signoff/pending``, and the full run was
made again on the same layout with the new list (``--out
build/signoff/base-rerun``, without ``--record``, 80 minutes)::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN rotondo_hqs-base (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every miss of the layout is now on the pending list, with the same figures.
``runs/signoff.csv`` holds the 22 figures that ``--record`` wrote.

Passed: lock, design (14 items), size (92,890 logic cells, bar 141,000),
structure, bench (16 of 16), coverage (98.9% of lines, 97.3% of branches),
mutants (96.7%, 95% in control), crossings, goals; and, apart from the stale
row, gatesim (24 items), equiv, rtl, placement (taps within 12.42 um, legal),
macros, grid, antenna (the kit has no antenna rules), power, corners,
parasitics (no net without parasitics at any corner), sdc, constrained and
exceptions.

Slack per mode and corner (ns; setup is the worse of register and output
setup)::

   mode   corner   setup                       hold
   func   SS       -0.180 (436 endpoints, TNS -26.16)   +0.010
   func   TT       +0.078                       -0.003 (2 endpoints)
   func   FF       +0.127                       -0.009 (12 endpoints, -0.046 in all)
   shift  SS       +0.954                       +0.001
   shift  TT       +1.006                       -0.004 (5 endpoints, -0.012 in all)
   shift  FF       +1.033                       -0.009 (18 endpoints, -0.075 in all)

The worst setup path is the grant loop (``u_pick/u_arbiter/grant[8]`` to
``past_q[44]``); ``scan_out[13]`` misses output setup by 3.1 ps at SS. The
worst hold path at FF in both modes is ``u_bank_7``'s scan path from
``g_work[2].idle_bits[14]`` to ``g_work[7].idle_bits[14]``; at TT in shift
it is ``rst_n`` to ``g_slot_rst[27]``.

Other open groups:

- routing: 84,321 violations in 41 rule and layer items (M2 end-of-line
  keep-out 22,705, M2 shorts 12,005, M4 keep-out 8,562, M4 shorts 6,310) and
  19,959 shorts; no net open, none outside the die or above M7;
- lvs: 4,109 shorts (VDD to VSS among them), no open of 118,164 nets, no
  port without its label;
- drc on 89 of 441 windows: 4,687 markers in 25 rules, 49,611 more in rules
  that stock blocks break too (not judged); M4 bends 1,522, M4 vertical
  spacing 1,230, horizontal 1,022;
- ir: static drop 7.87% on VDD (55.1 mV) and 7.26% on VSS (50.8 mV), worst
  at ``u_engine/u_stage_1``'s SRAM (151.2, 63.3 um); average 12.7 mV;
- power: 79.01 mW for the workload at TT in func, of which the SRAMs draw
  58.97 mW (by their Liberty), clock 9.75 mW, leakage 2.04 mW;
- electrical: slew over 0.32 ns on 2,610 pins at SS, 443 at TT and 378 at
  FF in both modes, worst on ``test_mode``'s net (11.07 ns at SS, see above);
  capacitance over on 2 pins (53.8 and 51.9 fF against 46.08 fF);
- clocks: clock slew 74.0 ps at TT on 2 of 15,588 clock pins against 60 ps.

Diagnosis and next steps
------------------------

The misses come from three causes. The detailed route that does not
converge (design review P3) gives the shorts and the DRC markers, and its
detours go with the tree's 30 ps of extra skew and the grant loop's setup
miss. Of the 2,610 slew misses at SS in func, 173 are over 1 ns (the
reset stages on ``test_mode``'s net and the gates behind them), 411 between
0.4 and 1 ns, and 2,027 between 0.32 and 0.4 ns, spread over the slots,
banks and intake; that these small ones come from routed detours is
reasoned, not read net by net. The electrical repair that skipped ``test_mode``'s
net gives the worst slews; its fix is in the flow now. The static drop at
the staging SRAM needs the grid sized for the SRAMs' current. The next pass
changes the floorplan for capacity along the strip at the descriptor SRAMs,
judged at global route and by the first detailed iteration's map, then runs
the ECO stage on the routed database.
