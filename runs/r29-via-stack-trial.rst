r29: single-cut via stacks from the follow-pins to the M5 straps
================================================================

In r28 about 16% of the detailed router's violations lay in the band around
the core's M5 strap pairs, on M3 and M4, with VDD or VSS among their
sources. The stack at each crossing of a follow-pin and a strap is a
three-cut V2 array with a 90 nm M3 pad across three M3 tracks and a
120 x 46 nm M4 pad between two M4 tracks. The trial gave the connection one
cut a level, with the M3 and M4 pads on the routing tracks::

   add_pdn_connect -grid core -layers {M2 M5} -max_columns 1 -ongrid {M3 M4}

The stack then has a 28 nm M3 pad on one M3 track and an 84 x 24 nm M4 pad
on one M4 track. The grid check passed, and the global router counted 0.37%
more resources (5,639,093 against 5,618,506).

Method
------

Both layouts come from r28's clock tree database (the trial changes only the
floorplan's grid, and placement and the tree gave r28's figures to the
tenth of a picosecond). Each was routed globally without the global-route
repair, then through the first detailed iteration at 12 threads, one after
the other, with a working copy of the stage scripts outside the repository.
A first attempt through ``make global_route`` in the trial's build folder ran
its repair's incremental route for over 90 minutes beside the ECO and
sign-off runs and was stopped, so neither side has the repair.

Results
-------

::

   baseline: [INFO DRT-0199]   Number of violations = 91389.
   trial:    [INFO DRT-0199]   Number of violations = 93320.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (r28's grid)
     - single-cut stacks
   * - global route overflow, extra iterations
     - 0, 13
     - 0, 18
   * - violations after the first iteration
     - 91,389
     - 93,320
   * - M3 spacing, shorts, end-of-line keep-out
     - 3,720, 2,152, 4,236
     - 5,061, 2,040, 4,813
   * - M4 spacing, shorts, end-of-line keep-out
     - 2,741, 5,467, 7,977
     - 795, 3,244, 10,009
   * - report boxes in the strap band above an even spread
     - 8,888 of 51,657
     - 9,138 of 52,535
   * - of them on M3, M4, V3
     - 2,903, 3,538, 306
     - 4,219, 1,239, 845
   * - setup at SS, hold at FF (route stage's extraction)
     - -312.6 ps, -65.7 ps
     - -307.4 ps, -129.2 ps
   * - detailed route
     - 1,355 s
     - 1,258 s

The single cut moves the trouble from M4 to M3 and V3 and does not lower
the total. An M3 pad on a track blocks that track outright at every rail,
where the wider pad sat across three tracks that the router could jog
round. The worst static drop on VDD by ``scripts/grid_trial.tcl`` on r28's
final database and power table is 4.60% for both grids (average 12.4 and
12.5 mV), so the change costs nothing there either. It is not adopted, and
the strap band stays in the list of causes. Hold at FF differs between the
two layouts by more than the grid can explain: without the repair, the
global routes of the two runs differ (13 against 18 extra iterations), so
hold here is not a figure of the grid.
