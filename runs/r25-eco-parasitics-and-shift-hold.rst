r25: the ECO stage's repair with estimates for changed nets, and shift-mode hold
================================================================================

Two trials of the ECO stage's repair on r19's routed database and SPEF
(commit 839ab82, the detailed router's first iteration), in a build folder
of their own at 6 and 4 threads. Each trial script is the stage's own
``flow/eco.tcl`` cut before its incremental route, with a report and a
``write_db`` of the repaired, unrouted database added. They decided the two
changes to the stage in this commit; neither trial routes, so no figure
here is a routed result.

Parasitics for the nets the repair changes
------------------------------------------

In r24 the resizer warned ``EST-0027 no estimated parasitics. Using wire
load models`` before each repair. The stage now sets the parasitics source
to placement (``est::set_parasitics_src placement``) without calling
``estimate_parasitics``, which would replace the SPEF on every net: each net
that the repair changes is estimated from placement, every other net keeps
its extracted parasitics. The same repair then ran without the warning::

   detailed route, extracted, corner slow: setup WNS -180.2 ps, TNS -26184.8 ps, hold WNS 10.0 ps
   detailed route, extracted, corner fast: setup WNS 119.1 ps, TNS 0.0 ps, hold WNS -9.0 ps
   timing misses (corner and check): 2, slew and capacitance violators: 2614
   [INFO RSZ-0034] Found 524 slew violations.
   [INFO RSZ-0038] Inserted 559 buffers in 524 nets.
   [INFO RSZ-0094] Found 162 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -162.595 |   -27925.9 |    -7203.9 |    162 | g_slot\[4\].u_slot/u_gate_windex/u_icg/ENA
       final |       0 |      98 |        2 |      0 |     2 |    +0.0% |    0.390 |   -24600.6 |        0.0 |      0 | g_slot\[28\].u_slot/report\[0\]$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 47 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -9.015 | -56.612 | u_bank_7/g_work[7].idle_bits[14]$_DFF_P_/SI
       final |       0 |      53 |            0 |    +0.0% |   5.013 |   0.000 | u_pick/u_arbiter/elig_q[27]$_SDFF_PP0_/SI
   ECO: 614 cells added, 224 resized, 1697 nets changed, wires of 1083 destroyed
   after repair, SPEF and placement estimate on changed nets, corner slow: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 18.0 ps
   after repair, SPEF and placement estimate on changed nets, corner fast: setup WNS 158.3 ps, TNS 0.0 ps, hold WNS 5.0 ps
   timing misses (corner and check): 0, slew and capacitance violators: 57
   elapsed 574.36 s, peak 5078208 kB

The electrical repair's first move starts the setup table at -162.6 ps
rather than -180.2 ps. The setup repair met every endpoint by resizing 98
cells and two buffers; the nets of resized cells are then timed on the
placement estimate, which has none of the detours of the routed wire, so
the +0.4 ps is the repair's view, and the routed figure comes only from the
stage's route and extraction. 57 slew and capacitance violators remain in
that view.

Hold in the shift mode
----------------------

r19's sign-off run missed hold at FF in the shift mode on paths that the
functional view does not show: its shift report lists ``rst_n`` into
``g_slot_rst[27].u_rst/rst_q`` at -7.5 ps and ``[30]`` at -7.1 ps, where
test_mode at 1 opens the reset bypass. The flow's constraints are the
functional mode's, with test_mode at 0. On the repaired database of the
first trial (read with r19's SPEF, so the changed nets carry stale
parasitics; the trial judged only which paths appear), lifting test_mode's
case analysis showed them::

   func scene fast: setup 122.72882759147089 hold 5.114630961431459
   test_mode free scene fast: setup -1230.3565993001257 hold -14.318490894653278
   ... rst_n ... g_slot_rst[27].u_rst/rst_q$_DFF_P_ ... -14.3   slack (VIOLATED)
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -15.691 | -39.303 | g_slot_rst[27].u_rst/rst_q$_DFF_P_/D
       final |       0 |       3 |            0 |    +0.0% |   5.115 |   0.000 | u_bank_0/g_work[15].idle_bits[15]$_DFF_P_/SI
   func after scene slow: setup -146.3300597655608 hold 17.95003042271308
   func after scene fast: setup 122.72882759147089 hold 5.114630961431459

Three hold buffers met them, and the functional figures did not move (the
-146.3 ps is the stale SPEF on the changed nets, the same before and after).
The setup view with test_mode free (-1,530 ps) times the bypass at the
functional period, which no mode does, so the stage lifts the case analysis
for the hold repair only, as the electrical repair already does, and counts
hold misses both ways before it decides that the database needs no repair.

A second way was tried first: the shift constraints read as a second mode
(``read_sdc -mode shift``) beside the functional one, for a hold repair over
both. The sign-off SDC helper stopped it at the first port budget
(``db_valid already has an input delay with a reference pin, which OpenSTA
can't replace or unset``), so one mode is loaded at a time.

Changes
-------

``flow/eco.tcl``: the parasitics source for changed nets; hold repair with
test_mode free; misses counted with test_mode free as well; the stage
writes ``5_3_eco_hold_test_mode_free.rpt`` and prints hold at both corners
that way after its extraction.
