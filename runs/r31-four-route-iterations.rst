r31: four detailed-route iterations, an ECO that keeps the routes, and sign-off of the route stage's layout
=========================================================================================================

r28's layout came from one detailed-route iteration, and the ECO stage then
rerouted every net from the guides, which cost 276 ps of setup at SS. This
run gave the route stage four iterations (``DETAIL_ROUTE_END_ITER=3``, now
the default) on r28's global-route database, and tried an ECO that keeps
every wire except those of the changed nets and of the nets over their pins.
The flow is that of commit 5d37c77, whose route stage equals that of
82541b2, on the build folder of r28.

Route stage
-----------

The same input and thread count gave r28's first iteration to the unit, and
the fourth iteration's costlier rip-up halved the count again::

   iteration 0: 103,741   21.0 min
   iteration 1:  52,594   24.5 min, peak 44.4 GB
   iteration 2:  52,036   21.8 min
   iteration 3:  27,185   20.3 min
   detailed route took 5503 s
   detailed route, extracted, corner slow: setup WNS -223.9 ps, TNS -41754.1 ps, hold WNS -2.7 ps
   detailed route, extracted, corner fast: setup WNS -17.5 ps, TNS -61.6 ps, hold WNS -42.8 ps

After the fourth iteration the violations have left the strip's ends and
flanks and gather over the descriptor SRAMs (``make drc-map``,
``runs/r31-route-violations.png``). Of the report's 25,926 boxes, 20,390
(79%) lie in the 27 um columns from x = 162 to 216 um and from 270 to
297 um, the band north of ``desc_lo`` and ``desc_hi``; the four columns at
each end hold 7 to 186 a column.

.. image:: r31-route-violations.png

ECO keeping the routes
----------------------

The repair on the extracted parasitics added 757 cells and resized 268
(2,063 nets changed, hold met in its own view at +5.0 ps at FF). The wires
of 1,306 changed nets and of 7,577 unchanged nets with an M1, V1 or M2 shape
over a changed net's pin were destroyed, and the other 109,124 wires kept.
The detailed router's first iteration worked on every guide against the
kept wires and raised the count to 142,395, the second took it to 40,636,
and in the third the router stopped::

   [ERROR DRT-1231] Pin g_slot\[26\].u_slot/windex_q\[21\]$_DFF_P_/SE does not have access point
   ECO detailed route stopped after 2589 s: DRT-1231
   signal wires destroyed before a second detailed route: 109124

The pin is a scan enable on an unchanged flop, and pin access before the
route had found a point for every pin (``#stdCellPinNoAp = 0``), so the
point was lost within the route, after two iterations that had accepted
it. The stage then began its fallback, a full reroute from the guides as in
r28. It was stopped halfway through that reroute's first iteration, because
four iterations of it and the sign-off run after them would not end within
the working window, and the
route stage's layout went to sign-off instead: ``make finish ECO_REPAIR=0``
writes it through the ECO stage unchanged.

Sign-off of the route stage's layout
------------------------------------

The steps of ``make signoff`` ran on it side by side: ``signoff run
signoff/rotondo_hqs.toml -j 12 --record`` (2,006 s, 11.5 GB) beside the own
checks, the scan shift and the clock report::

   SIGNOFF FAIL rotondo_hqs-base (not signed off): 21 passed; failed: gatesim; open: routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r28 (ECO layout, one iteration, full reroute)
     - r31 (route stage, four iterations, no ECO)
   * - setup, func, SS / TT / FF (ps)
     - -477.5 / -220.8 / -134.6
     - -223.9 / -88.3 / -17.5
   * - endpoints missing setup at SS, TNS
     - 599, -84.22 ns
     - 445, -41.48 ns
   * - hold at FF, func and shift (ps)
     - +4.2
     - -42.8 (39 and 45 endpoints)
   * - routing check violations, shorts
     - 86,340, 22,942
     - 26,976, 8,313
   * - DRC markers judged (89 windows)
     - 4,874 in 26 rules
     - 1,254 in 17 rules
   * - LVS shorts
     - 4,222
     - 883
   * - slew pins over at SS, capacitance pins
     - 612, 15
     - 2,423, 6
   * - static drop VDD / VSS
     - 4.40% / 3.82%
     - 4.39% / 3.82%
   * - clock skew / mean insertion at SS (own check)
     - 220.7 / 642.8 ps
     - 213.4 / 639.0 ps
   * - gate-level bench
     - 24 of 24
     - 12 of 24

Four iterations halved the setup miss against r28, whose ECO rerouted every
net in one iteration, and cut the LVS shorts by four fifths. Without the
ECO, hold misses at FF by 42.8 ps in both modes, on the sequencer's scan
path whose capture clock arrives 137 ps after its launch, and the slew
repair on extracted parasitics is missing. The own checks gave the same
verdicts as in r28: utilization 50.26% and Vt mix 24.08% SLVT pass,
``centre_north`` misses at 67.7% (73.1% with the final revision's 8%), the
four-state reset simulation passes, and the scan shift passes 16 of 16
chains.

The bench on the final netlist failed in all twelve tests from the third
random start, each with one return that the bench still owed at its drain::

   BENCH FAIL: [drain] cycle 2654 time 2951000: 1 returns never sent

The synthesised netlist passes all twelve from that start, equivalence
passes on the final netlist, and r28's ECO netlist passed all 24 runs. Run
by hand with the command's own bench binaries on the ``config`` test, the
synthesised netlist failed the same way from the fifth random start (and
passed from starts 4 and 6 to 11), and the RTL passed from starts 3 to 8::

   BENCH FAIL: [drain] cycle 2652 time 2948000: 1 returns never sent

So the failure follows the random start of the netlist's flops, not the
layout. Its cause was not found in this run: a state that the resets do not
clear in the netlist would fit, and so would the bench counting a transfer
that the port registers show before the reset reaches them. It is listed as
a miss until it is found.

What this decided
-----------------

Four iterations take the route stage to a layout whose violations lie
almost only over the descriptor SRAMs, so the floorplan change that the
routing needs is local to those two columns. The flow's default is now four
iterations. The ECO cannot keep the routes until the cause of DRT-1231 is
found; its fallback stays, and with it the setup cost of r28. The gate-level
failure has to be explained before the next sign-off run.
