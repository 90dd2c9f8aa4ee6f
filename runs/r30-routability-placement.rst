r30: routability-driven placement and legalisation padding
=========================================================

r28's first detailed iteration left about 100,000 violations, and over half
of them lie on M2 in the cells' pin rows. Counted against the cells that lie
under them, the M2 violations of r28's route stage fall on the multi-input
cells far more than on the rest::

   cell        M2 violations   share   share of cell area   ratio
   AO221x1          1,312       5.1%          1.0%            5.3
   AO222x2            277       1.1%          0.2%            4.9
   AO32x1           1,866       7.3%          1.6%            4.6
   OR4x1            1,208       4.7%          1.7%            2.7
   AO21x1           2,011       7.9%          3.6%            2.2
   SDFHx1           3,115      12.2%         33.1%            0.4

These cells carry four or more signal pins at 0.6 or more a placement site,
and their M1 pins abut those of the next cell. The violations per 2.7 um bin
also rise with the local cell density, from 11.6 at 40 to 50% to 22.6 at 90
to 100%, though less steeply than with the pin count. Three placements were
tried, each with the stage scripts of commit 8c034c3 in a working copy
outside the repository, from r28's floorplan:

* t1: ``global_placement -routability_driven`` (the placer's congestion
  estimate and cell inflation), with the padding of one site on each side
  kept.
* t2: routability-driven as t1, without the global placer's padding, and
  one free site east of every cell in legalisation
  (``set_placement_padding -global -right 1``).
* t3: t1, and one free site on either side of every cell with four or more
  signal pins at 0.6 or more a site in legalisation.

Results
-------

The routability mode found its estimate above capacity in the top tiles and
could inflate almost nothing, because the placement already sat at its
minimum feasible density (0.74 with the padding)::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0783
   [INFO GPL-0051] Inflated area:                   6.281 um^2 (+0.03%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Placement and the clock tree met timing as before, but global routing,
which ended without overflow after 13 iterations on r28's placement, did
not on these::

   t1: [ERROR GRT-0116] Global routing finished with congestion.
       global route failed after 3030 s: GRT-0116

.. list-table::
   :header-rows: 1

   * - figure
     - r28
     - t1
     - t2
     - t3
   * - legalised HPWL (m)
     - 1.122
     - 1.117
     - 1.050
     - 1.119
   * - setup after the tree, SS (ps)
     - +4.8
     - -0.7
     - +5.2
     - -3.3
   * - global route
     - 0 overflow after 13 iterations
     - 71 after 50 (M2 18, M4 31, M6 20)
     - overflow after 50; the router then released the trunk's rule (GRT-0273) and began again
     - still routing at iteration 26

t2 was stopped at the 13th iteration of its second round, and t3 at its
26th, to free the machine for the route run of r31; by then t1, whose
placement t3 shares before legalisation, had failed. None of the three
reached detailed routing.

Diagnosis
---------

The routing demand along the strip, not the local packing, sets the limit.
The global router fills 62% of M2, 56% of M4 and 54% of M6 on average, and
its estimate of the hot tiles is above 1 in every variant, while the
placer has no free area left to move cells out of them. Lower wirelength
(t2, 6% less) did not help, and the padding of pin-dense cells did not
reach the global router's figures, which count tracks and not pin access.
The flow keeps r28's placement.
