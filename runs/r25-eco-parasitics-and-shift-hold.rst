r25: the ECO stage's repair with estimates for changed nets, and shift-mode hold
================================================================================

Six trials of the ECO stage on r19's routed database and SPEF (commit
839ab82, the detailed router's first iteration), in build folders of their
own at 4 to 7 threads: (1) the repair with the parasitics source set, (2) a
timing view of (1)'s repaired database with test_mode free, (3) the whole
stage with one hold repair with test_mode free, ended in its incremental
global route, (4) two hold repairs, the second with test_mode free, (5) two hold
repairs, the second with test_mode at 1, and (6) trial (5) run on through
the incremental global route. Trials (1), (4), (5) and (6) are the stage's
own ``flow/eco.tcl`` of the time cut before its incremental
route (before its detailed route for (6)), with reports added. They decided the changes to the stage in this
commit; none of them reached detailed routing, so no figure here is a
routed result.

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
functional mode's, with test_mode at 0. In trial (2), on trial (1)'s
repaired database read with r19's SPEF (so the changed nets carry stale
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

The setup view with test_mode free times the bypass at the functional
period, which no mode does, and also times paths from the test_mode port
itself, which is static in both modes.

Trial (3), with test_mode free in a single hold repair after the
functional setup repair (7 threads), found 66 endpoints and stopped short::

           0 |       0 |       0 |            0 |    +0.0% | -18.314 | -163.341 | g_slot_rst[27].u_rst/rst_q$_DFF_P_/D
       final |       0 |      56 |            0 |    +0.0% |  -3.555 |  -5.755 | u_engine/u_sequencer/write_state[1]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

In trial (4), repaired twice, first in the functional view and then with
test_mode free, the second repair still ended at -3.6 ps, with three endpoints left, and the
setup path to the first of them in that view starts at the test_mode port::

   u_engine/u_sequencer/write_state[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  413.0  409.4   -3.6 (VIOLATED)
   u_engine/u_axi_master/wr_done$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  412.5  410.5   -2.0 (VIOLATED)
   u_engine/u_sequencer/write_state[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  412.5  412.2   -0.3 (VIOLATED)
   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_engine/u_sequencer/write_state[1]$_DFF_P_
          -391.2   slack (VIOLATED)

So the second repair holds test_mode at 1, the shift mode's value, which
times the bypass without paths from the test_mode port, and does not weigh
setup (``-allow_setup_violations``), since that view's setup check uses the
functional period for paths that only the shift mode at 10 ns opens.
Trial (5) (4 threads, the stage's repair as committed here)::

   [INFO RSZ-0046] Found 47 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -9.015 | -56.612 | u_bank_7/g_work[7].idle_bits[14]$_DFF_P_/SI
       final |       0 |      53 |            0 |    +0.0% |   5.013 |   0.000 | u_pick/u_arbiter/elig_q[27]$_SDFF_PP0_/SI
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -15.156 | -36.282 | g_slot_rst[27].u_rst/rst_q$_DFF_P_/D
       final |       0 |       4 |            0 |    +0.0% |   5.013 |   0.000 | u_pick/u_arbiter/elig_q[27]$_SDFF_PP0_/SI
   after repair, functional view, placement estimate on changed nets, corner slow: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 18.0 ps
   after repair, functional view, placement estimate on changed nets, corner fast: setup WNS 158.3 ps, TNS 0.0 ps, hold WNS 5.0 ps
   ECO: 618 cells added, 224 resized, 1704 nets changed, wires of 1086 destroyed
   timing misses (corner and check): 0, slew and capacitance violators: 57

Four buffers met the eight endpoints of the test_mode-at-1 view, and the
functional setup after them is the same +0.4 ps as before them.

Incremental global route
------------------------

Trial (3) ran on into the stage's incremental global route. Twenty-five
minutes after the repair it had written nothing more; a stack of the process
showed it in the global router's maze routing
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``),
on about one core, with the default of 50 congestion iterations. The
process was ended there, before its detailed route. The stage now bounds the
incremental route to ten congestion iterations and allows the overflow left
(``-allow_congestion``). Trial (6), the stage cut before its detailed
route (4 threads, beside the base revision's global route stage), measured
it: the repair as in trial (5), then::

   ECO: 618 cells added, 224 resized, 1704 nets changed, wires of 1086 destroyed
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   incremental global route done
   elapsed 1189.64 s, peak 5138964 kB

The bounded incremental route took about 9 minutes of the 20 and left
overflow, how much it does not say: in incremental mode the router wrote no
congestion report and no congestion table. The stage now asks for its
verbose output.

Changes
-------

``flow/eco.tcl``: the parasitics source for changed nets; a second hold
repair with test_mode at 1 that does not weigh setup; hold misses counted
with test_mode at 1 as well before the stage decides that nothing needs
repair; ten congestion iterations for the incremental global route, with
overflow allowed; the stage writes ``5_3_eco_hold_test_mode_1.rpt`` and
prints hold at both corners that way after its extraction.
