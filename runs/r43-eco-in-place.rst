r40 to r43: more global-route iterations, and the ECO stage on r39b's route
===========================================================================

r39b left three kinds of miss that no floorplan change was needed to see:
global routing passed 49 of overflow to the detailed router, six register
clock pins were over the clock slew limit, and setup, hold, slew and
capacitance were missed on the extracted parasitics of a route that no
repair had seen. r40 tried more congestion iterations in the final global
route; r41 took r39b's routed database through the ECO stage's full repair,
after two mends to that stage; r42 and r43 repaired setup on the same
database without changing a wire, and r43 is the layout that the sign-off
figures in the README come from.

r40: thirty iterations in the final global route
------------------------------------------------

On a copy of r39b's build, with the clock tree's database unchanged, the
global-route stage ran again with the final route allowed 30 congestion
iterations instead of 10 (the first route, before the repair, kept 10), at
eight threads:

.. list-table::
   :header-rows: 1

   * - final global route
     - r39b, 10 iterations
     - r40, 30 iterations
   * - time
     - 404 s
     - 1,211 s
   * - overflow (M2 / M4 / M5 / M6)
     - 49 (10 / 18 / 0 / 20, M3 1)
     - 23 (5 / 11 / 1 / 6)
   * - setup at SS
     - -101.7 ps
     - -133.4 ps
   * - hold at SS / FF
     - +4.0 / -11.8 ps
     - -78.4 / -91.9 ps

The extra iterations halve the overflow but do not clear it, and their
detours, clock leaf nets among them, cost 80 ps of hold at both corners after
the stage's hold repair, as in r34. The stage keeps ten iterations; r40 was
not routed in detail. Of the 47 overflow that r39b's congestion report
lists, 23 lie in one global-route cell column at x = 287.3 um, north of
``desc_hi`` (y = 60 to 80 um), 13 more north of ``desc_hi`` within 12 um
east of that column, 9 over ``desc_hi`` itself and 2 at ``desc_lo``'s west edge, all but one
on the horizontal layers; a third
of the nets through that column (225 of 654) are the pick arbiter's. A mend
there would change the floorplan or the grid, and none was tried.

Two mends to the ECO stage
--------------------------

*Clock leaves across ``desc_hi``* (``flow/clock_split.tcl``, commit eb14c01).
r39b's six register clock pins over the limit sat on leaf nets that cross
``desc_hi``: the leaf of ``g_region[0]``'s load gate, driven from x = 317 um
east of the SRAM, reached ``region_load_queue[6]`` and ``[8]`` at x = 275 um
west of it (136.9 ps at TT), and the ``clk_queue`` leaves of slots 0 to 6,
driven at x = 280 um, each reached ``queue_q[7]`` at x = 323 to 326 um
(51.5 to 94.7 ps at TT). The tree builder clusters a gated group's
registers into one leaf even where the placer has put them on both sides of
the SRAM. The ECO stage now marks every leaf net with a register clock pin
over 50 ps at the worst loaded corner, and gives that net's loads beyond
20 um of its driver a clock buffer (``BUFx6f``) of their own at their
centroid, before its repairs. On r39b's routed database it marked eleven
pins on nine nets (the SRAM clock net of ``u_stage_1`` at 56.2 ps has no
far load and was left) and inserted nine buffers; timed with a placement
estimate on the changed nets, no register clock pin was then over 45.5 ps.

*DRT-1231.* Pin access before the ECO's detailed route finds a point for
every pin (``#stdCellPinNoAp = 0``), yet the router stopped in its first
iteration with ``Pin g_slot[7].u_slot/windex_q[7]$_DFF_P_/SI does not have
access point``, as in the earlier trial on r39b and in r31. A pin access
run alone (``pin_access`` with the stage's via-in-pin layers) on the
repaired database found a preferred access point on that pin. The stage now
catches the error, reads the named pins from the router's output, destroys
the wires of every net on those cells and of every net with an M1, V1 or M2
shape within a micron of them, computes their pin access again and routes
again, four attempts at most, before the old fallback (every wire from the
guides).

r41: the ECO stage's repair on r39b's routed database
-----------------------------------------------------

``make eco ECO_REPAIR=1`` on a copy of r39b's build, commit eb14c01's
scripts, twelve threads:

- clock split: 9 buffers; electrical repair: 485 buffers and 115 resized
  cells; setup: 11 buffers and 150 resized; hold: 425 buffers; in the
  repair's own view (placement estimate on the changed nets) setup +0.9 ps
  at SS, hold +16.0 ps at SS and +5.0 ps at FF;
- 930 cells added and 250 resized, 2,284 nets changed; the wires of 1,354
  changed nets and of 7,962 unchanged nets over their pins destroyed;
- incremental global route of 1,769 nets: 153,418 um of route, overflow
  4,222 (M2 434, M4 1,243, M6 2,393): the router counts the other nets'
  routes against the capacity, and there is little room left;
- detailed route: the first attempt stopped with DRT-1231 at the same
  scan input after 520 s; 100 nets lost their wires and the second
  attempt routed to the end, 153,089 violations after its first iteration,
  48,897, 41,007 and 29,642 after the next three (5,017 s for both
  attempts, peak 47.4 GB with the swap file), total wire 1,480,597 um
  against r39b's 1,429,466 um.

On the stage's own extraction of the result::

   after ECO, extracted, corner slow: setup WNS -536.9 ps, TNS -100272.5 ps, hold WNS -27.5 ps
   after ECO, extracted, corner fast: setup WNS -204.2 ps, TNS -250.4 ps, hold WNS -48.0 ps
   timing misses (corner and check): 6, slew and capacitance violators: 711, register clock pins over 50.0 ps: 1

The split left one register clock pin of the eleven over 50 ps, and the
slew and capacitance violators fell from 2,548 to 711, but setup at SS
fell from -369.5 ps to -536.9 ps and setup at FF failed. The worst path
(``u_bank_7/tbl_rd_valid`` to ``u_intake/answer_q[42]``) runs through three
of the repair's wire buffers, whose nets the route made 2.4 to 3.6 times
as long as their pin spans: 223.7 um for 85.3 um, 339.1 um for 90.5 um and
288.5 um for 94.5 um (in r39b the same path's unsplit nets were 1.1 to 1.3
times their spans). The incremental global route of the changed nets is
already 153,418 um for nets whose pin boxes add up to at most 61,031 um
(all 2,464 nets without a wire after the repair); with no congestion
iterations and no unchanged net unrouted it gave the same 153,418 um and
the same overflow. ECO_REPAIR therefore stays 0.

The full sign-off run on r41's GDS (``make signoff ECO_REPAIR=1`` on the copy,
eight jobs, not recorded) ended ``SIGNOFF FAIL`` (19 passed; failed:
parasitics, record; open: routing, ir, drc, lvs, slack, clocks,
electrical). Against r39b:

.. list-table::
   :header-rows: 1

   * - figure
     - r39b
     - r41
   * - setup at SS / TT / FF (func)
     - -369.5 / -20.6 ps / met
     - -536.9 ps (464 endpoints, 100.1 ns) / -327.5 ps (192) / -204.2 ps (2)
   * - hold at SS / TT / FF
     - -23.8 / -20.6 / -27.0 ps
     - -27.5 / -40.9 / -48.0 ps (286 endpoints at FF)
   * - clock slew at TT (``make clock-report``; sign-off's clock slew item)
     - 136.9 ps, missed
     - 43.5 ps, passes
   * - sign-off port skew (at most 55.55 ps)
     - passes (50.0 ps)
     - 82.6 ps at SS, 62.2 ps at TT
   * - sign-off routing check
     - 36,313 violations
     - 29,694 violations, and 2 open nets
   * - DRC, judged markers
     - 1,633 in 20 rules
     - 1,343 in 20 rules
   * - LVS
     - 680 shorts
     - 646 shorts, 2 opens
   * - slew pins at SS / TT / FF; capacitance pins
     - 2,540 / 320 / 218; 2
     - 701 / 379 / 361; 6

The two open nets are clock trunk nets, ``net5554`` (from
``clk_tap_e_repeater`` to ``clk_tap_w_repeater``) and ``net5573`` (into a
tap's gate branch), which the parasitics check also finds without
parasitics: their wires were destroyed with the other nets over the
changed pins and the route left them unconnected on M1. The ECO's route
thus cuts the detailed router's violations by a fifth and passes clock slew,
but its detours cost setup at every corner, its hold buffers did not hold on
the extracted result, and it can leave a rerouted trunk open. r41 is not
adopted.

The own metal spacing check on r41's GDS finds 3,734 markers (M2 762, M3
1,683, M4 992, M5 105, M6 179, M7 13), and ``scripts/metal_spacing/router_match.py``
finds all but one on Metal Spacing violations of the ECO route's report: an
M5 gap at (312.384, 63.827) um lies at no violation that the router
reported.

r42: setup repaired in place
----------------------------

Most of r39b's worst setup paths are weak drivers on long nets (the worst,
from ``drain_slot[3]``, an ``INVx1`` at 218 ps). Vt swaps keep a cell's
outline and pins, and in ASAP7 some sizes share their pins and only grow
to the right (``INVx1`` and ``INVx2``: the same A and Y shapes, 162 and
216 nm wide), so some of that repair needs no new wire. The ECO stage's
in-place mode (``ECO_REPAIR=inplace``, commits 0dc1773 and 7196b15) lets the
resizer swap Vt and size up within the footprint only, keeps a change only
where the new master has the old one's height and signal pin shapes, every
signal pin of the cell stays where it was and the grown cell overlaps no
other, undoes the rest, holds the undone cells, and repeats up to four
rounds, each timed on the route stage's extraction again.

A first run wrote the resizer's own database, in which 3,291 signal nets
had lost their wires: the resizer destroys the wires of the nets on a cell
that it changes, which the timing, read on the old extraction, did not show,
and a sign-off run begun on it was stopped. The mode therefore writes the
kept changes to a list, and ``flow/eco_apply.tcl`` makes them on the routed
database with odb's master swap, which keeps every wire (checked on three
cells in a separate OpenROAD run), and stops if a master's height or pins differ,
a pin moves, the placement is illegal or any signal net has fewer wires than
before (it stopped on a list that put an ``INVx1`` to ``BUFx2``).

On r39b's routed database (``make eco``, commit 7196b15's scripts, the same
counts in two runs)::

   in-place ECO, round 1: 142 changes kept, 156 undone
   in-place ECO, round 2: 628 changes kept, 202 undone
   in-place ECO, round 3: 263 changes kept, 38 undone
   in-place ECO, round 4: 92 changes kept, 14 undone
   in-place ECO: 1111 changes made; signal nets with wires: 121071 before, 121071 after
   in-place ECO, route stage's extraction, corner slow: setup WNS -328.6 ps, TNS -32044.6 ps, hold WNS -23.8 ps
   in-place ECO, route stage's extraction, corner fast: setup WNS 46.0 ps, TNS 0.0 ps, hold WNS -27.0 ps

The worst path after r42 was r39b's: ``drain_slot[3]``'s ``INVx1``
(``_1923_``, 218.1 ps) and an ``OR3x1`` (241.1 ps) on it kept their LVT
masters, since their size-ups had been undone for want of room and the
cells then held. Hold is untouched: no in-place move slows a path. The own
checks on r42's GDS give the same figures as on r39b's (utilization 51.10%,
region density ``centre_north`` 75.6% with the final revision's 8%, 4,541
metal spacing markers, every one on a Metal Spacing violation of the route
stage's report), except the Vt mix: SLVT 24.95% of cells against 24.05%.
r42's sign-off run was stopped once r43 had shown more.

r43: the SLVT flavour where a size-up does not fit
--------------------------------------------------

A cell whose size-up is undone now takes its old size's SLVT flavour where
that keeps the outline and pins, before it is held (commit b77e02d). On
r39b's routed database::

   in-place ECO, round 1: 142 changes kept, 156 undone
   in-place ECO, round 2: 455 changes kept, 155 undone
   in-place ECO, round 3: 324 changes kept, 44 undone
   in-place ECO, round 4: 73 changes kept, 13 undone
   in-place ECO: 1035 Vt swaps and 38 size-ups kept, 368 changes undone
   in-place ECO: 1055 changes made; signal nets with wires: 121071 before, 121071 after
   in-place ECO, route stage's extraction, corner slow: setup WNS -203.8 ps, TNS -15654.7 ps, hold WNS -23.8 ps
   in-place ECO, route stage's extraction, corner fast: setup WNS 49.9 ps, TNS 0.0 ps, hold WNS -27.0 ps
   slew and capacitance violators: 2277

The SLVT flavours that replace undone size-ups count among the Vt swaps, not
among a round's kept changes. The rounds end at the limit of four, still
keeping changes.

Own checks and sign-off of r43
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on the copy of r39b's build (the
in-place ECO, finishing, own checks, scan shift, clock report, then the
sign-off run at eight jobs; 55 minutes in all). The own checks give r39b's
figures (utilization 51.10%; ``centre_north`` 70.0%, 75.6% with the final
revision's 8%, and ``centre_south`` 65.2%, 70.5%, missed; reset-x passes;
4,541 metal spacing markers, all on Metal Spacing violations of the route
stage's report by ``make metal-spacing-match``) but the Vt mix, SLVT 24.91%
of cells (19.26% of cell area). ``make scan-shift`` passes all 16 chains;
``make clock-report`` gives r39b's clock figures, since the tree and its
wires did not change (clock slew 136.9 ps at TT, skew 205.3 ps at SS, mean
insertion 693.0 ps, port registers within 27.4 ps). The sign-off run ended::

   SIGNOFF OPEN rotondo_hqs-base (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group did not apply because the run was made from a second
checkout outside the project's folder, where the lock that it compares is
not found. Against r32 (frozen RTL) and r39b:

.. list-table::
   :header-rows: 1

   * - figure
     - r32
     - r39b
     - r43
   * - setup in func at SS
     - -203.4 ps, 373 endpoints, TNS -19.63 ns
     - -369.5 ps, 494, -41.86 ns
     - -203.8 ps, 275, -15.61 ns
   * - setup in func at TT / FF
     - -68.3 ps / met
     - -20.6 ps / met
     - met / met (output setup on ``scan_out[14]`` -3.0 ps at TT)
   * - output setup at SS
     -
     - -114.3 ps
     - -59.1 ps
   * - hold at FF / TT / SS
     - -1.5 ps / met / met
     - -27.0 / -20.6 / -23.8 ps
     - -27.0 / -20.6 / -23.8 ps
   * - clock slew at TT
     - 51.5 ps
     - 136.9 ps
     - 136.9 ps
   * - sign-off port skew
     - passes
     - passes
     - passes
   * - sign-off routing check
     - 28,874
     - 36,313
     - 36,313
   * - DRC, judged markers
     -
     - 1,633
     - 1,633
   * - LVS shorts
     - 901
     - 680
     - 680
   * - slew pins at SS / TT / FF; capacitance pins
     - 2,024 / 87 / -; none
     - 2,540 / 320 / 218; 2
     - 2,269 / 315 / 218; 2
   * - power
     -
     - 79.56 mW
     - 79.60 mW
   * - static drop on VDD / VSS
     -
     - 4.39% / 3.82%
     - 4.39% / 3.82%

r43 meets r32's setup at SS in endpoints and TNS and misses its WNS by
0.4 ps; it passes setup at TT, which r32 missed. Hold, clock slew, the
routing figures and area are r39b's, since no cell could be added and no
wire changed. What each of them needs is in the README's open items.
