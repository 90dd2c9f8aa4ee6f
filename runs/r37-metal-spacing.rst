r37: r36's layout built again, and the metal spacing of the whole die
======================================================================

r37 rebuilds the base revision from synthesis to GDS with the RTL and flow
of commit 582339b (those of r36) on another machine of the same kind, with
``make finish NUM_CORES=8``, and measures the metal spacing of its GDS
with the project's own check (``make metal-spacing``, commit 6ccdfb7)
beside sign-off's DRC on another draw of windows
(``signoff run --only drc --seed 1 -j 6``). No sign-off run was made on
it, and no figure of the README's table comes from it except those of the
metal spacing.

The stages
----------

Synthesis to global route gave r36's figures: 3,744 hold buffers and
+7.6 ps of setup at SS after the clock tree, 223 of overflow and -149.9 ps
of setup at SS (TNS -10.77 ns) and -23.0 ps of hold at FF after the final
global route. Detailed routing (four iterations at twelve threads) did not
repeat r36's: 133,025, 81,908, 83,560 and 46,969 violations after the
four iterations, against 133,077, 81,846, 82,498 and 46,582. So the router's
result is not repeatable at a fixed thread count here, and a GDS built from
the same commit differs in detail from run to run.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - peak memory
   * - synthesis
     - 205 s
     - 0.5 GB
   * - floorplan, global placement, placement
     - 62 s, 61 s, 114 s
     - 1.8 GB
   * - clock tree
     - 873 s
     - 2.9 GB
   * - global route
     - 2,015 s
     - 4.6 GB
   * - detailed route (12 threads)
     - 6,443 s
     - 48.0 GB (with a 24 GB swap file)
   * - ECO pass-through and finishing
     - 172 s and 39 s
     - 4.3 GB

Metal spacing over the whole die
--------------------------------

``make metal-spacing`` on ``build/base/final/final.gds`` (52 s at eight
threads)::

  metal spacing: drawn shapes M1 2309617, M2 2265173, M3 2126533, M4 830632, M5 440746, M6 220558, M7 47979, M8 1897, M9 900
  metal spacing: M1 146 markers under the floor, first at (43.803, 23.860); (43.838, 23.860); (50.144, 7.363); ...
  metal spacing: M2 1290 markers under the floor, first at (9.076, 51.687); (13.995, 52.839); (25.322, 57.087); ...
  metal spacing: M3 2967 markers under the floor, first at (7.018, 35.910); (7.018, 35.910); (17.819, 24.030); ...
  metal spacing: M4 1374 markers under the floor, first at (66.180, 28.062); (66.180, 28.062); (66.424, 34.311); ...
  metal spacing: M5 192 markers under the floor, first at (95.580, 11.892); (99.036, 12.420); (155.004, 44.964); ...
  metal spacing: M6 287 markers under the floor, first at (104.436, 24.464); (109.572, 9.322); (109.572, 9.322); ...
  metal spacing: M7 12 markers under the floor, first at (265.552, 16.624); (266.448, 13.936); (283.387, 41.355); ...
  metal spacing: M8 0 markers under the floor
  metal spacing: M9 0 markers under the floor
  metal spacing: 6268 markers in all, whole die read
  metal spacing: FAIL

The floors are 18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7
and 40 nm on M8 and M9 (*Own checks*, Metal spacing). On the stock gcd
block of the flow the same deck finds no marker on M1 to M6.

Where they are:

- M1: each of the 146 lies between a cell's M1 pin or obstruction and an
  M1 patch of the detailed router's, 17 nm apart (138 of them) or 9 nm
  (8). The router put VIA12 on the M2 track at the long edge of a pin bar
  (``OAI22x1`` Y, A2 and B2, ``AOI22x1`` Y and A2, ``NAND3x1`` Y), with
  11 nm of the via's M1 past the bar, and extended that M1 to 1 nm past
  the neighbouring pin's edge. The router's report lists all 146 as M1
  Metal Spacing. The cells' GDS M1 equals their LEF pin and obstruction
  M1 for every L and SL cell.
- M2 to M7: every marker lies within 2 nm of a Metal Spacing violation on
  the same layer in the detailed router's report (all 6,268 matched by
  gap box, and a second sample of 60 markers by their centres within
  5 nm), so these are violations that the router reported and left after
  its fourth iteration. 2,016 of the M3 markers and 912 of the M4 ones
  face the grid's via arrays and stacks, the rest mostly signal wires
  and via enclosures of other nets. No marker involves an SRAM's metal,
  which the SRAMs' empty GDS cells do not hold.

Of ten places at which a GDS of the same commit was reported to break
M1.S.1, M2.S.1, M3.S.1, M5.S.1 and M7.S.1, five hold a marker of this
check in r37's GDS, within 6 nm: M1 (43.803, 23.860), M2 (9.076, 51.687),
M3 (7.019, 35.910) and (260.632, 31.860), M5 (311.472, 52.656). At the
other five (M1 (250.299, 44.109), M3 (87.777, 17.844), (66.285, 34.403)
and (260.632, 77.204), M7 (438.944, 9.334)) r37's GDS has no gap under
the floor in the drawn metal within 0.3 um, which fits a detailed route
that differs from run to run.

Sign-off's DRC on a second draw of windows
------------------------------------------

``signoff run --only drc --seed 1`` on the same GDS (661 s)::

  OPEN  drc          3 of 21 items passed, 659 s
        note: the deck ran on 89 of the die's 441 windows; --seed draws others
        note: 71278 markers lie in 20 rules that stock blocks break too, and are not judged

Its violations list (``drc/violations.txt``, 73,626 lines) has no
M1.S.1, M2.S.1, M3.S.1 or M5.S.1 marker. Two of its windows hold a gap of
the own check: window 37 holds the M1 gap at (43.803, 23.860), 17 nm
between two edges of 7 nm, and window 6 the M3 gap at (260.632, 31.860),
15 nm between edges of 48 and 28 nm (both found by the same measurement
on the window's own GDS file). So sign-off's DRC leaves out gaps at
short edges even inside its windows, besides the windows that it does
not read. This is listed as a 'tool:' row under ``rotondo_hqs:drc`` in
``signoff/pending``, and the own check stands in for it.

What follows
------------

The spacing faults are the detailed router's: routing is the block's
open problem (r36). The check now runs in ``make own-checks`` and so in
``make signoff``, and its test in ``make ci``.
