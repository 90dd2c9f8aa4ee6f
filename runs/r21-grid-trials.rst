r21: grid trials for the static drop at the staging register files
====================================================================

r19's sign-off run put the static drop at 7.87% on VDD (55.1 mV) and 7.26%
on VSS, against 3%, worst at ``u_engine/u_stage_1/u_sram`` and its twin, the
two staging register files at x 138.7 to 155.4 um, y 46.3 to 79.9 um. The
``ir`` item's lines::

   Total power      : 7.90e-02 W
   Worstcase voltage: 6.45e-01 V
   Worstcase IR drop: 5.51e-02 V
   Percentage drop  : 7.87 %

Diagnosis
---------

The run feeds each net at 20 points on the middle of the strip (y = 40.5 um),
one on each M9 strap, 24 um apart (``[power]`` in the sign-off
configuration). Each register file draws 6.19 mW in that run, 4.99 mW by its
Liberty and the specification's 1.2 mW on top, about 8.8 mA from 0.7 V on a
macro 8.4 um wide; the two of them hang on the M9 VDD straps at x = 129.08
and 153.08 um. In the current table of the run (``ir/VDD.current.csv``) the
strap at 153.08 um carries 9.2 mA just above its feed point and 6.7 mA
from y = 45 to 60 um. At 0.401 ohm a square, a 1.6 um strap has 0.25 ohm
per um, so that run alone accounts for about 35 of the 55 mV; the rest lies
in the M8 crossings, the via stacks down to M5 and the SRAM grid's M5 straps
(0.12 um wide, 3.9 ohm per um) between the stacks and the register files' M4
pins. The standard cells beside them stood at 0.665 V (4.9%).

The deck limits M8 and M9 to 2 um of width (M8.W.5, M9.W.5) and the SRAM
grid's M5 to 0.48 um (M5.W.2), so the grid can gain straps and width only
within those bounds.

Method
------

``scripts/grid_trial.tcl`` (a design aid, not a check) reads r19's final
database, removes the supply wires and pins, builds the grid again with a
variant of ``flow/pdn.tcl``, sets each instance's power from r19's sign-off
power table (``power/instances.tsv``) with the specification's SRAM powers
added as the sign-off run adds them, feeds the net at the same 20 points,
and runs OpenROAD's ``analyze_power_grid`` with the per-layer resistances of
the sign-off run's ``ir`` script. Each variant took about 6.5 minutes on one
thread, beside r20's detailed route. Its first run, on the unchanged grid,
gave 7.87% and 55.1 mV, the sign-off run's figures, so the trials compare
grids on the same footing. A variant whose M9 straps missed the feed points
(M9 at 6 um with 1 um spacing) stopped with ``no M9 strap of VDD at x =
9080``, as the script is written to.

The trials were made with a working copy of the script; the committed script,
run on v10's grid for VDD, gave the same 2.46% and 17.2 mV. Command, from the
project's root::

   GRID_DB=build/base/final/final.odb GRID_NET=VDD \
   GRID_POWER=build/signoff/base-rerun/power/instances.tsv GRID_OUT=VDD.voltage.csv \
   GRID_OHMS="M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401" \
   openroad -exit -no_init -threads 1 scripts/grid_trial.tcl

Results
-------

Worst static drop on VDD (on VSS where given), from each trial's report:

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - trial
     - grid against r19's
     - VDD
     - VSS
   * - v0
     - unchanged (M9 1.6 um at 24 um, M8 1.6 um at 12.8 um, SRAM M5 0.12 um at 2.7 um, core M5 0.12 um)
     - 7.87%
     - (7.26% in sign-off)
   * - v1
     - M9 at 8 um (three straps of each net where there was one)
     - 6.58%
     -
   * - v3
     - v1, SRAM M5 0.408 um, M8 2 um wide
     - 3.78%
     -
   * - v4
     - v3, M9 2 um wide, SRAM M5 at 1.35 um
     - 3.07%
     -
   * - v5
     - v4, M8 at 6.4 um
     - 2.25%
     -
   * - v6
     - v4, core M5 0.216 um
     - 3.02%
     -
   * - v8
     - v6, M8 at 9.6 um
     - 2.50%
     - 2.24%
   * - v9
     - v6, M8 at 6.4 um, no core M6 straps
     - 2.07%
     -
   * - v10
     - v8 with the SRAM straps' offset kept at 1.0 um (commit 016bdc6)
     - 2.46% (17.2 mV)
     - 2.24% (15.7 mV)
   * - v11
     - M8 and M9 only: M9 2 um wide at 8 um, M8 2 um wide at 12.8 um; no signal layer changed (commit after r22)
     - 4.60% (32.2 mV)
     - 3.84% (26.8 mV)

In v4 the worst point moved from the register files to a row of cells at
(154.0, 31.05) um, between the register files and ``desc_lo``, at 21.5 mV;
the wider core M5 of v6 removed it. In v10 the worst point is
``u_engine/u_stage_0/u_sram`` at 0.6828 V, and the cells beside it at the
north edge stand at 0.6830 V.

Choice
------

v10 went into the flow first (commit 016bdc6). M8 at 6.4 um (v5, v9) gains
another 0.4 to 0.7 points but doubles the M5-to-M8 via stacks, whose M6
landings take about five M6 tracks under each M8 strap: over an SRAM, M6 is
the only layer that runs along the strip, and r18 and r19 showed the
routing violations gathered there. v10 has a third more of those stacks than
r19 (M8 at 9.6 against 12.8 um); over the SRAMs its wider M5 straps take
about two thirds of the M5 tracks.

r22 then took v10 through global routing, which ended with 138 of overflow
after 50 iterations where r19's grid had none after 13, all of it at the
SRAMs' corners and pin faces (``r22-grid-global-route.rst``). The flow
therefore keeps v11, which changes only M8 and M9, the layers that carry no
signal: 4.60% on VDD and 3.84% on VSS on r19's database against 7.87% and
7.26%. The rest of the drop lies in
the SRAM grid's M5 and the via stacks, and its cure waits for a floorplan
that leaves the corners room.

These figures rest on r19's placement and power; the figure that counts is
the next full sign-off run's ``ir`` item. No run has yet routed with v11.
