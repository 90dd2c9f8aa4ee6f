r18: detailed route with three iterations, finishing and own checks
===================================================================

The route stage's database of r17 (l50: all of M4 and 80% of M2 for the
global router, no overflow after 13 iterations), with the flow of commit
1183d22, taken through detailed routing with ``DETAIL_ROUTE_END_ITER=2`` (iterations 0, 1
and 2) at 12 threads, extraction, finishing at 8 threads, the project's own
checks on the final database and a full sign-off run. The machine was shut
down during the sign-off run, so that run has no end and no record row; the
items it had printed by then are listed below. Its build folder was lost with
the machine, and the layout was routed again in r19.

Detailed route
--------------

Violations after each iteration, from the route log::

   iteration 0: 100,775 (56.8 min)
   iteration 1:  52,221 (56.3 min)
   iteration 2:  51,308 (60.0 min)
   detailed route took 11138 s
   elapsed 11883 s, peak 45.36 GB (of 47 GB; a 24 GB swap file was added for the run)

The last iteration's table, largest entries::

   Viol/Layer        M2     M3     M4
   eolKeepOut      9373   3120   8765
   Short           5559   1544   4163
   EOL             2424      -   1710
   Metal Spacing   1254   2777   1739

with 1,515 cut-spacing violations on V3 and 1,020 on V4. The report file
holds 36,471 entries. The router left 1,415,649 um of wire (M2 238k, M3 309k,
M4 382k, M5 133k, M6 330k, M7 24k um) and 1,756,180 vias. The antenna check
found no net and no pin in violation; the kit carries no antenna rules, so
the stage's repair had nothing to act on.

``make drc-map`` on the report draws every violation's box over the macros
(``r18-route-violations.png``) and counts them in columns of 27 um along the
strip::

   x 162-189 um   6,850
   x 189-216 um   5,412
   x 243-270 um   4,435
   x 270-297 um   7,531
   elsewhere      293 to 2,084 a column

Diagnosis
---------

The second optimization iteration removed 913 of 52,221 violations in an
hour, so more iterations would not converge. The violations crowd into the
33 um band above ``desc_lo`` (x 170.4 to 203.6 um, y 1.1 to 47.9 um) and
above ``desc_hi`` (x 282.4 to 315.6 um), and into the centre between them.
In those bands the only layers that run along the strip are M2, M4 and M6
(M7 runs across it and carries 1% of the wire); over the SRAMs themselves
only M6 does, since the kit's SRAM views obstruct M1 to M4. These layers
carry the banks' table words, the staging data and the update buses between
the halves and the centre. The global router reached no overflow there only
with all of M4 and 80% of M2 given to it (r17), which left no room for the
detailed router to resolve the pin access and end-of-line rules on those
layers: the shortage of global routing moved into detailed routing instead of
going away. The next floorplan change has to give the traffic along the strip
more room at the descriptor SRAMs' columns, or send less of it through them,
rather than run more router iterations. This was reasoned from the map and
the layer counts; no trial of such a change has run.

Timing after detailed routing
-----------------------------

On extracted parasitics, from the route stage's reports::

   slow corner: setup WNS -192.5 ps, TNS -29968.8 ps, hold WNS +10.7 ps
   fast corner: setup WNS +121.7 ps, hold WNS -9.7 ps

The worst setup path runs from ``u_pick/u_arbiter/grant[8]`` to
``past_q[44]``: launch clock 618.0 ps, capture clock 538.4 ps (41.3 ps of
CRPR back), the flop's QN 164.9 ps, an INVx2 (``_4567_``) 246.7 ps, then the
OR chain. The worst hold path at FF is inside ``u_bank_7``, from
``g_work[15].idle_bits[13]`` to ``g_work[7].idle_bits[13]``. No ECO stage ran.

Finishing and own checks
------------------------

Finishing took 94 s and placed 393,694 fill cells. On the final database:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - check
     - result
     - figures
   * - reset-x
     - pass
     - no control output unknown after reset
   * - vt-mix
     - pass
     - SLVT 24.16% of 116,675 cells (88,487 LVT, 28,188 SLVT), 18.43% of area
   * - utilization
     - fail, then pass
     - first stopped on 4,213 cells it could not classify (the tree script's
       buffers and the tree builder's buffers named after nets with escaped
       '/'); with those counted as flow cells (commit ded40e1): 14,502 um2 of
       netlist cells over 28,854 um2, 50.26%; flow cells 16,675 (2,339 um2),
       58.4% with them
   * - region density
     - fail
     - centre_north 67.6% (73.0% with 8%, limit 70%); west_end 55.0/59.4,
       west_flank 58.1/62.8, centre_south 63.1/68.2, east_flank 60.9/65.8,
       east_end 57.6/62.2
   * - scan shift
     - pass
     - 16 chains on the final netlist (chains 0 to 14 of 1,038 to 1,039
       flops, chain 15 of 10), 256 bits each, 534 s
   * - clock report
     - fail
     - clk skew 93.9 ps SS, 75.7 TT, 66.5 FF (bound 40); mean insertion
       621.6 ps at SS (bound 330); clock slew 72.8 ps at TT (limit 60);
       port registers within 27.0 / 23.2 / 20.2 ps; ref_clk skew 2.0 ps,
       insertion 63.2 ps; 4,639 tree buffers

The clock skew grew from 64.6 ps at SS after the tree (placement
parasitics, r16) to 93.9 ps on extracted wire: the earliest register
(``u_bank_6/work_addr[2]``, 581.5 ps) and the latest (``u_bank_7``
``g_work[7].idle_bits[2]``, 675.4 ps) hang on leaf trees whose routed wire
went round the congested bands.

Sign-off run (cut off)
----------------------

``signoff run signoff/rotondo_hqs.toml -D revision=base -j 8 --record``
printed these items before the machine was shut down:

- pass: lock, size, design, structure (69 constant outputs and 23 unread
  inputs listed), bench (16 of 16), coverage, crossings;
- fail only because a pending row stood under an item that no longer
  missed: antenna, placement, grid, equiv, gatesim (24 of 25), rtl, power,
  macros, parasitics;
- open: lvs (1,778 shorts, VDD to VSS among them), electrical (slew over the
  limit on 2,752 pins at SS in func and shift, worst at
  ``g_slot_rst[32].u_rst/_3_/A2``, 11.35 ns against 0.32 ns; 480 at TT, 396
  at FF; capacitance over on 2 pins, worst ``g_region[1].u_mux/_1927_/Y``
  53.29 fF against 46.08 fF).

Slack per mode and corner, IR drop, DRC, clocks, corners, sdc, constrained,
exceptions and record had not been printed. The run was made again on r19.
