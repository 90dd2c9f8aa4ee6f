r08: global route across the macro row
======================================

The r05 placement was routed globally (``global_route``, four threads, layer
adjustments of 0.50 on M2, 0.30 on M3 and 0.15 on M4 to M7, five overflow
iterations), then the floorplan stage was rerun with a changed power grid and
placed again with ``make place NUM_CORES=4`` (1,164 s for the place stage;
synthesis reused from r05). The netlist and the placement are unchanged, so
the placed timing is r05's to the picosecond::

   corner slow: setup WNS -147.7 ps, TNS -32680.2 ps, hold WNS 27.6 ps
   corner fast: setup WNS 109.0 ps, TNS 0.0 ps, hold WNS 9.4 ps

Cause
-----

The overflow is horizontal and sits over the SRAM footprints, worst over the
two descriptor SRAMs and the staging pair in the centre (x = 180 to 300 um).
Over an SRAM only M6 runs east-west, because the SRAMs block M1 to M4 and M8 is
kept for the grid, and beside it M2 and M4 have only the band of 31 to 45 um
that the SRAM leaves. Every net with pins on both sides of a vertical line
needs at least one horizontal track at that line, which gives a lower bound on
the demand that no layer setting can move. Counted on the r05 placement:

.. list-table::
   :header-rows: 1

   * - x (um)
     - column
     - nets crossing
     - horizontal tracks, no adjustment
   * - 125
     - bank pair 2-3 (42.0 um high)
     - 2,670
     - about 2,600 (M2 795, M4 745, M6 1,060)
   * - 175
     - ``desc_lo`` (46.8 um high)
     - 3,289
     - about 2,400 (M2 690, M4 645, M6 1,060)
   * - 235
     - staging pair (33.6 um high)
     - 3,977
     - about 2,950
   * - 270
     - ``desc_hi`` (46.8 um high)
     - 3,748
     - about 2,400
   * - 243
     - no macro
     - about 4,000
     - about 4,450

Of the 3,748 nets at x = 270 um, about 2,300 are the slots' fields on their
way to the central selects: each of the 48 slots sends its queue, write, read
and dispatch indices and quantum (about 120 bits) to ``hqs_slot_select`` and
the pick, and the select's AND-OR tree is spread along the strip. The
descriptor SRAMs' own read data (322 nets) and the engine's mover (190) make
most of the rest. An ordering of the slots by index along the strip (tried by
seeding global placement) cut the wire length by 5.5% but left the crossing
counts within 10%, because the select's tree does not follow the slot order.

Fix
---

The floorplan changes give M6 back to signals where it is the only
horizontal layer:

- The SRAMs have their own M5 straps (2.7 um pitch), joined straight to the M8
  mesh, so the core's M6 straps stop at the SRAMs' halos.
- The core's M6 straps stand at 10.8 um instead of 5.4 um.
- The M5 to M8 via stacks have four rows of cuts, which shrinks their M6
  landing from about 25 tracks to five.

M6 resources in the global router rose from 926,436 to 1,022,911 (+10.4%).
Placement density, cell padding, pins and channel-mouth blockages were left
as they were, because the map shows no hot spot at the channel mouths or in
the cell rows: the overflow follows the SRAM columns.

.. list-table:: Global route, five overflow iterations
   :header-rows: 1

   * - layer
     - r05 usage
     - r05 overflow
     - r08 usage
     - r08 overflow
   * - M2
     - 120.6%
     - 177,614
     - 114.8%
     - 154,779
   * - M3
     - 64.3%
     - 612
     - 63.3%
     - 571
   * - M4
     - 110.0%
     - 242,566
     - 107.6%
     - 226,256
   * - M5
     - 45.8%
     - 824
     - 45.0%
     - 664
   * - M6
     - 95.2%
     - 112,583
     - 92.6%
     - 99,137
   * - M7
     - 12.5%
     - 518
     - 11.4%
     - 464
   * - total
     - 70.5%
     - 534,717
     - 68.8%
     - 481,871

Each run took 12 to 13 minutes (3.5 GB). The global-route parasitics, with the
detours of an overflowing route, read -604 ps of setup at SS (r05: -633 ps).

Power grid
----------

The drop was compared with OpenROAD's own analysis (``analyze_power_grid`` at
SS, 0.2 input activity, fed over every M9 pin), which is not the sign-off
figure. The old grid dropped 4.15% on VDD and 2.47% on VSS, worst at the
staging register files, which hung on one pair of core straps each. With the
first form of the change (SRAM straps at 5.4 um) VDD dropped 6.79%, worst at
the same place. The SRAM straps at 2.7 um then gave 3.30% on VDD and 3.00% on
VSS, still worst at the staging register files (608.8 mV of 630 mV). Sign-off's
figure at TT with the workload's power is still to be measured. The global
route above was run with the SRAM straps at 5.4 um; the closer straps add M6
landings only under the M8 straps, which are already taken.

Detailed routing trial
----------------------

To try the routing and finishing stages before the netlist routes, a copy of
the placed database kept only the 63,315 nets shorter than 30 um that cross no
SRAM column (52,198 removed, the ports kept without loads) and went through
``make route`` with four threads. Global route had no overflow (M2 28%, M4 8%,
17 s). Pin access for the 104,000 cells took 15 minutes, and the first pass of
detailed routing stopped at 90% after 11 minutes, at 12.7 GB::

   [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 267330 43890 ) ( 271320 47880 ).

The access point is ``desc_hi``'s clock pin at (270.324, 47.700). The SRAM
pins lie on a 48 nm grid counted from the macro's origin, and the two
descriptor SRAMs sat flush at the core's bottom edge, y = 1.08 um, which is
half an M4 pitch off the tracks, so none of their M4 pins had a track through
it. ``flow/macros.tcl`` now puts every SRAM's origin on a multiple of the M4
pitch (the south ones at y = 1.104 um) and moves each group east by less than
one M5 pitch until each member's pin face holds an M5 track.

The floorplan and placement were run again with this (``make place
NUM_CORES=4``, 838 s for the place stage). The SRAMs moved by less than 0.1 um,
and the floorplan check passes with no miss::

   corner slow: setup WNS -161.8 ps, TNS -17344.2 ps, hold WNS 29.0 ps
   corner fast: setup WNS 86.3 ps, TNS 0.0 ps, hold WNS 9.8 ps

Region densities are 56.8% (west end), 58.9% (west flank), 62.6% (centre
north), 61.3% (centre south), 62.6% (east flank) and 58.4% (east end), and
67.6% at most with the final revision's 8%.

The same trial on the new placement (63,024 nets) routed clean. Global route
took 21 s with no overflow, pin access 15 minutes, and detailed routing 41
minutes on four threads (3,378 s for the step, 3,933 s for the stage, 13.9 GB
at peak). The violations per pass were:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 13,503
     - 1,874
     - 1,023
     - 23
     - 2
     - 2
     - 0

Of the first pass's 13,503, 5,037 were M2 end-of-line keep-outs and 3,288 M2
rechecks, so M2 is where pin access crowds. The trial's 201,000 um of wire lie
73,400 um on M2, 81,900 um on M3 and 43,900 um on M4. ``check_antennas`` found
nothing, as ASAP7's technology LEF has no antenna rules. The finishing stage
placed 400,257 fillers (it first stopped with DPL-0050 until the SLVT fillers
were listed) and wrote the GDS in 46 s.

``signoff run --only layout,decks`` on the trial's final database gave:

.. list-table::
   :header-rows: 1

   * - check
     - result on the trial
   * - placement
     - pass (4 of 4)
   * - macros
     - pass (15 of 15)
   * - grid
     - pass (7 of 7)
   * - antenna
     - N/A, the kit has no antenna rules
   * - routing
     - every item of its own passes (0 router violations, no open or short);
       it fails only because the pending row for routing covers nothing on
       the trial
   * - drc
     - pass on 89 of 441 windows, with 26,841 markers in 17 rules that stock
       blocks break too
   * - lvs
     - pass (7 of 7)
   * - power, ir
     - error, because the workload fails on the trial's netlist, whose nets
       were cut

These say that the grid, the fill, the SRAM positions and the GDS stream are
sound. They say nothing about the full netlist's routing, power or drop.

Open
----

Global route of the full netlist still overflows by about 480,000 gcell
edges, so its detailed routing was not run. ``make route`` on the full placed
database was stopped by hand after 21 of its 30 overflow iterations (96
minutes, 3.4 GB), which had grown from 2.5 to 7.5 minutes each. At the descriptor columns the demand is about 1.5 times
the raw horizontal tracks, and even a column with no macro would run at about
90%, so no floorplan inside the specification's outline (6:1 at about 50%)
routes this netlist. The slot fields have to be gathered along the strip, for
example a partial select per group of slots registered near them, so that only
one group's result crosses each column. The cut count above is the figure to
hold such a change to, at most about 2,000 nets at any SRAM column.
