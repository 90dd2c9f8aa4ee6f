# Rotondo-HQS

Rotondo-HQS is the hardware queue scheduler of one compute partition of a GPU's
compute front end. Host doorbells advance the write index of 2,048 user queues,
a doorbell table in eight banks finds whether a queue sits in one of 48 hardware
slots, and a dispatch pick sends one 128-bit request a cycle for the
highest-priority ready slot to the workgroup dispatcher. A map engine moves
queue descriptors between memory and the slots over a 128-bit AXI4 master when
queues are mapped, unmapped or preempted. The block is built flat in ASAP7 at
900 MHz as a 6:1 strip with twelve SRAM macros, between the command processor
(north) and the workgroup dispatcher (south).

![routed layout](runs/layout_routed.png)

*The routed base revision with all five repairs on its outline of 486 x 81
um, drawn with its signal wires from the final DEF of run r39b (commit
7f4e808's flow with the band blockages skipped, whose databases the
committed scripts of commit 1494f38 rebuild byte for byte) by `make
layout-picture-routed` in KLayout's default layer colours. It is the route
stage's layout after four detailed-route iterations, with 36,642 violations
left. Run r43, the layout of record, keeps every one of its wires and
changes only cell masters. The map of those violations is
`runs/r39b-route-violations.png` and the global route's overflow
`runs/r39b-congestion.png`.*

**Status: not signed off.** The RTL is frozen (below), and five faults seen
at the ports have since been repaired in both revisions. The base revision
with all five repairs was built from synthesis to a routed database in run
r39b (`runs/r39-netlist-keep.rst`), and the ECO stage's in-place mode then
repaired setup on that database without changing a wire (run r43, 1,055
cells given a faster Vt or a larger size with the same pins;
`runs/r43-eco-in-place.rst`). The full `signoff run` on r43 ended `SIGNOFF OPEN` (not signed off): 20 groups passed and none failed, open on routing, ir, drc, lvs, slack, clocks and electrical, every one of them listed in `signoff/pending` (the lock was not compared in that run, which ran from a second checkout outside the project's folder). Its netlist fills 51.10% of the
outline (own check on the final layout), within the target of 50% and 0.84
points above the frozen RTL's, which is the merge's compare and tail read
in each bank. Against the frozen RTL's layout (r32) it is better in setup at TT, setup TNS and endpoints at SS (15.61 ns on 275 against 19.63 ns on 373) and LVS shorts, and again meets port skew and setup at FF; its setup WNS at SS is 0.4 ps worse (-203.8 against -203.4 ps), and it is worse in hold, clock slew, global-route overflow, the routing check, DRC, slew pins, region density and area (the comparison is in `runs/r43-eco-in-place.rst`). Figures below are r43's unless a row names another
run.

Routing is the block's open problem. The global-route stage stops each
route after ten congestion iterations and passes what overflow is left to
the detailed router, up to 200; r39b's final global route left 49 (M2 10,
M4 18, M6 20), 23 of them in one column at x = 287.3 um north of `desc_hi`,
after 911 hold buffers. Thirty iterations (r40) left 23 and cost about 80
ps of hold at SS and FF. Detailed routing does not converge: 114,950
violations after its first iteration, 63,243, 62,796 and 36,642 after the
next three (95 minutes at 12 threads, peak 46.5 GB with the swap file).
Most of them lie in the bands north of the two descriptor SRAMs (10,618 of
the 30,181 that the router's report lists in the 27 um column from x = 270
to 297 um, and 12,614 in the two from 162 to 216 um), where only M2, M4 and
M6 run along the strip above the SRAMs and only M6 over them (design review
P3). Soft blockages over those bands (r34 to r37) moved the congestion east
of them; capping the bands' density made global routing five to ten times
worse (r36); floorplan, grid and placement trials before them are recorded
in `runs/` (r12 to r30). `DETAIL_ROUTE_END_ITER=3`, the router's fourth
iteration, is the flow's default.

The ECO stage's full repair (`ECO_REPAIR=1`) now routes to the end: its
clock split across `desc_hi` brought clock slew to 43.5 ps at TT, and four
more detailed iterations cut the sign-off routing check to 29,694, but the
incremental global route gave the 1,769 changed nets routes at least 2.5
times their pin spans, and setup at SS fell to -536.9 ps, with two clock
trunk nets left open (r41). The flow's default is therefore the in-place
mode, which cannot add a cell: hold and clock slew stay as the route left
them.

The final revision (deadline class) is written: its RTL in `rtl/final/` over
the frozen base files, its design description, and bench scenarios written
from the interface, apart from its RTL. All twelve of its bench runs pass,
and `make pin-identity` finds its floorplan's pins equal to the base's. Its
netlist with the five repairs fills 59.75% of the base outline (58.84%
before them, against about 54%); it has been placed once (r27) and
never routed.

## RTL freeze

The base revision's RTL is frozen at commit 55eb383. From its netlist after
scan (100,014 cells, 14,486 um2 of standard cells) the outline at 50%
utilization and 6:1 is a die of **486 x 81 um (39,366 um2)**, core 1.08 um
inside it, at 50.2% (`make utilization`, run r11). After freeze an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

Four faults seen at the ports were repaired after freeze, in both revisions
(commits fc46a88 and 93ea29d), each with a bench check that fails on the RTL
before it (af49a11): a bank FIFO merge now keeps the later write index, a
read error in a swap is no longer lost when the victim's write response
completes on the same edge, asserting `ref_rst_n` no longer gives a tick, and
the final revision's read status takes its past-threshold bit from the armed
bit and count that it reports. A fifth was repaired later, in both revisions
(commit e68d7b9, bench check a5ce14f, which fails on the RTL before it): a
register packet's table write now waits the engine's settle delay, so that a
work candidate still in the banks' and the intake's registers cannot map the
queue whose wait the register has just ended.

Synthesis maps a module differently when other modules change, even with its
own RTL unchanged, so `make synth` gives every module that yosys proves
equivalent to the same module of the revision's reference netlist
(`netlist/`, the synthesis of its RTL before the repairs) the reference
mapping (`scripts/netlist_keep.py`; 57 of 69 differing base modules are
proven, the 48 slots among them). With that and the banks' cheaper
later-index compare, the repaired base netlist is 102,379 cells at
synthesis and 14,728 um2 after scan, 51.04% of the frozen outline (50.26%
before the repairs); the rest is the merge's compare and the tail entry's
read in each bank. The final revision's netlist is 59.75% of the same
outline (58.84% before the repairs).

## Targets and measured results

Each figure names the commit and the run that produced it. Run records are in
`runs/`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 1.111 ns, 33 ps setup uncertainty, 5% OCV; SS, TT, FF in `func` and `shift` | setup WNS on the extracted parasitics of r39b's route with the in-place ECO: func -203.8 ps at SS (TNS -15.61 ns over 275 endpoints, missed), met at TT and FF; output setup on `scan_out[14]` -59.1 ps at SS and -3.0 ps at TT; shift met; r39b before the ECO -369.5 ps at SS (494 endpoints, -41.86 ns) and -20.6 ps at TT; before the repairs (r32) -203.4 ps at SS (373 endpoints, -19.63 ns), -68.3 ps at TT | r43 sign-off run; r39b; r32, 87aebef |
| hold | met at every corner, FF included, in both modes; 8 ps uncertainty | unchanged by the in-place ECO: -27.0 ps at FF (238 endpoints), -20.6 ps at TT (59) and -23.8 ps at SS (16) in func and shift, on the configuration decoder's `record_beat` registers (missed); -11.8 ps at FF at global route after the repair; r32 -1.5 ps at FF | r43 sign-off run; r32, 87aebef |
| grant loop slack | at least 80 ps (base) | not read separately in r31 and r32, whose worst path (-203.4 ps at SS in r32) runs from a bank SRAM's read data to a refresh clock gate; -180.2 ps at SS in r19, where the grant loop held the worst path (missed); +518.4 ps after placement in r06 | r19 sign-off run, 839ab82; r06, 7b5cd6a |
| doorbell rate, sustained | 100% | 100.00% over 2,402 cycles with swaps running | bench workload, 75ca427; sign-off runs r19, r28, r31, r32, r35, r39b and r43 (the same rates; 25 saves and 26 fetches in r39b's window) |
| dispatch rate, sustained | 100% | 100.00% over the same window; 100% for a lone queue in each of the 48 slots | bench workload and latency, 75ca427; sign-off runs r19, r28, r31, r32, r35, r39b and r43 |
| doorbell to first request | at most 9 cycles | 9 cycles | bench latency, 75ca427; sign-off runs r19, r28, r31, r32, r35, r39b and r43 |
| cells after scan | about 47,000 (estimate) | RTL with all five repairs: 102,379 cells at synthesis with the keep step (100,014 for the frozen RTL), 15,588 scan flops; within the sign-off size bar of 141,000 | r39b |
| utilization, area | 50% on the base netlist | 51.10%: 14,744 um2 of netlist cells after scan over 28,854 um2 of core outside the macros (`make own-checks` on the final layout), 59.4% with the flow's cells; before the repairs 50.26% (r32); die 486 x 81 um = 39,366 um2, core 38,146 um2, macros 9,292 um2 | r43 (r39b's before the ECO) |
| region density | room for the final revision's 8% (at most 70% with it) | final layout: centre_north 70.0% (75.6% with 8%) and centre_south 65.2% (70.5%), missed; other regions 57.5% to 59.5%; r32 had centre_north at 73.6% with 8% | `make own-checks`, r43 (as in r39b) |
| Vt mix | SLVT at most 32% of cells | 24.91% of the final layout's cells (19.26% of cell area); 24.05% before the in-place ECO (r39b) | `make own-checks`, r43 |
| clock tree | trunk to the middle, balanced branches, leaf trees; clock slew at most 60 ps at TT; under 40 ps of skew and about 300 ps of insertion at SS | on extracted parasitics of the route stage's layout, which the in-place ECO does not change: clock slew 136.9 ps at TT on 6 register pins (missed; r32 51.5 ps), skew 205.3 / 160.5 / 137.6 ps at SS / TT / FF (own bound 40 ps, missed), mean insertion 693.0 ps at SS (own bound 330 ps, missed), port registers within 27.4 ps of the mean at SS (own bound 30 ps, met), sign-off's port skew met; 4,895 tree buffers ; the ECO's clock split brought clock slew to 43.5 ps at TT in r41, whose other figures were not adopted | `make clock-report` and sign-off, r43; r41 |
| scan | 16 chains by location, chain 15 on `ref_clk` alone | 15 chains of `clk` flops and 10 `ref_clk` flops; the shift simulation passes 256 bits through every chain of the final netlist | `make scan-shift`, r43 |
| port budgets, drivers, loads | as the specification's table | sdc, constrained and exceptions pass on the final layout and in CI (`signoff --early`); output setup misses on `scan_out[14]` by 59.1 ps at SS and 3.0 ps at TT in func (3 outputs at SS) | r43 sign-off run; CI |
| layers | signals M2 to M7, M8 and M9 power | flow settings and grid held by the floorplan check | r13, 8e21cfc |
| routing, DRC, LVS | no overflow, no DRC | global route: 49 of overflow left to the detailed router (r32: none); detailed route: 114,950 violations after the first iteration and 36,642 after the fourth; sign-off routing check 36,313 violations (r32 28,874, r36 46,175; the ECO's full repair of r41 gave 29,694 and two open nets); DRC: 1,633 judged markers, 20 of 23 judged rules failing, on the deck's 89 windows (r36 1,149); LVS 680 shorts, no open (r32 901); own metal spacing check over the whole die: 4,541 markers, none on M1 (missed) | r43 sign-off run (r39b's wires); `make metal-spacing` on r43 |
| static IR drop, power, antenna | at most 3% per rail | 4.39% on VDD (30.7 mV) and 3.82% on VSS (26.8 mV), r43 at the staging SRAM `u_engine/u_stage_1` (missed, as in r28 to r36); power passes (figure in `runs/signoff.csv`); antenna: no violation, but the kit has no antenna rules; wider M5 straps reached 2.46% by OpenROAD's analysis but left global routing with overflow (r22) | r43 sign-off run; grid trials r21 and r22 |
| coverage | 90% of lines and branches | 98.9% of lines, 97.6% of branches; CI runs it on every change | r43 sign-off run (the same in r39b) |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (29 of 30 and 19 of 20) | r43 sign-off run (the same in r39b) |
| four-state reset | no control output unknown after reset | no unknown on the 9 control outputs over 603 cycles (RTL) | `make own-checks`, r39b; `make reset-x` in CI |
| final revision | same outline and pins, about 54% | RTL written, 12 of 12 bench runs pass (about 45 s together), in CI (`make bench-final`); coverage 99.0% of lines and 97.8% of branches, mutants 93.3% (28 of 30) and 85% (17 of 20) on 582339b, four survivors listed under Known weaknesses; 59.75% in the base outline with the repairs (missed; 58.84% before them); placed with +1.5 ps setup at SS and +7.1 ps hold at FF; pin identity check passes on the floorplan databases | final bench 503f9a9, placement r27, 093c323; utilization on the global placement of a69f5dd's flow (r39) |

Timing figures are on the parasitics extracted from run r43's layout (r39b's
routed layout, whose wires the in-place ECO keeps) unless a row says
otherwise, and rest on the SRAMs' typical-only views (derated 10%), so they
are estimates; that layout still holds the detailed router's violations. The
figures that `signoff run --record` wrote in r43 are in `runs/signoff.csv`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hqs_pkg.sv` holds `NUM_SLOTS` and the field layouts; `rtl/final/` holds the final revision's versions of the modules it changes |
| `models/` | simulation models of the three SRAM macros and the clock-gate cell |
| `model/`, `tb/` | reference model and the self-checking testbench (top `hqs_tb`) |
| `murphi/` | Murphi models of the doorbell, map, unmap and return protocol |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own copy |
| `netlist/` | reference netlists: each revision's synthesis before the repairs, whose proven modules synthesis keeps |
| `flow/`, `flow.mk` | synthesis set-up (ORFS) and the Tcl stages: floorplan, macros, pins, taps, grid, scan swap, global placement with scan stitching, placement, clock tree, routing, finishing |
| `scripts/`, `checks.mk`, `checks_scan.mk` | the project's own checks: floorplan, utilization, region density, Vt mix, four-state reset, scan shift, clock skew and insertion, metal spacing (see `doc/own_checks.rst`) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `designs/` | the design description for each revision |
| `doc/` | specification (the plan), interface, design review, integration notes (the hand-off views) |
| `runs/` | table of runs, run records and the layout picture |

## Building and testing

The machine needs the EDA tools of the ASAP7 flow image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module and the `signoff` command, which is the project's sign-off and
must be installed. `rumur` (Debian package) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants of the base revision and of the final one; the four-state reset simulation; the test of the global-route stage's overflow check (`make route-overflow-test`); the tests of the own metal spacing check and of its match against the router's report (`make metal-spacing-test`); the test of synthesis's keep step (`make netlist-keep-test`); synthesis, floorplan and global placement with scan stitching; `signoff --early` on the placed database; the floorplan check with the scan chains |
| `make bench` | `signoff run signoff/rotondo_hqs.toml --only lock,design,bench,coverage,mutants` |
| `make bench-final` | the same for the final revision (`-D revision=final`), whatever `REVISION` is |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `finish` | flow stages into `build/base/`, each rerun only when the content of its inputs changes; synthesis ends with the keep step, which lists proven and remapped modules in `reports/1_synth_keep.txt`; `DETAIL_ROUTE_END_ITER` sets the detailed router's last iteration (from 0; default 3, empty to run it until it converges) |
| `make eco` | the ECO stage on the routed database, in the mode that `ECO_REPAIR` names: `inplace` (the default) lets the resizer repair setup by Vt swaps and sizes within a cell's footprint, keeps only changes that leave every signal pin in place and overlap no other cell, and makes them on the routed database with plain master swaps, so that no wire changes (`flow/eco_apply.tcl`); `1` splits clock leaves whose registers see over 50 ps of clock slew, repairs slew, setup and hold (hold also with `test_mode` at 1) on extracted parasitics, routes the changed nets incrementally and restarts the detailed route after DRT-1231; `0` passes the routed database on; finishing reads its database |
| `make handoff` | the hand-off views in `build/base/handoff/`: GDS, netlist, DEF, SPEF, the SDC of each mode, an abstract LEF, the pin placement and a timing model (Liberty) at SS, TT and FF, each corner in a session of its own |
| `make drc-map` | the detailed router's violations drawn over the macro outlines and counted by layer and in 27 um columns along the strip (`DRC_RPT`, `DRC_DB`, `DRC_PNG`); fails on a report line it cannot parse or an empty report |
| `make congestion-map` | the global router's overflow drawn over the macro outlines (`CONGESTION_RPT`, `CONGESTION_DB`, `CONGESTION_PNG`) |
| `make signoff` | every stage to GDS, the own checks on the final database, then the full `signoff run` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make own-checks CHECK_DB=... CHECK_GDS=...` | utilization, region density, Vt mix, the four-state reset simulation, and the metal spacing of the whole die on the GDS (`make metal-spacing`) |
| `make metal-spacing-match` | each marker of the own metal spacing check against the last detailed route's report, the ECO stage's with `ECO_REPAIR=1` and the route stage's otherwise (`SPACING_ROUTER_RPT` for another): fails on a marker at no violation of the router's |
| `make scan-shift`, `make clock-report` | scan shift through every chain, and skew and insertion at each corner with the earliest and latest registers, on the clock tree's database by default (`CLOCK_REPORT_SPEF` for a routed one) |
| `make model` | the Murphi models (about 6 minutes, outside CI) |
| `make REVISION=final ...` | the final revision: RTL in `rtl/final/` over the base files, same floorplan and pin scripts; `make pin-identity` compares its pins with the base's |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.

## Open items

Signed-off items: none. The open items, with the run that measured them:

- **Routing** (r43, r39b's wires). Global routing passes 49 of overflow to the detailed
  router, which leaves 36,642 violations after four iterations, most of
  them in the bands north of the two descriptor SRAMs (see the status
  above and `runs/r39b-route-violations.png`). The sign-off routing check
  counts 36,313 violations; LVS counts 680 shorts, no open; the deck finds
  1,633 judged markers on its 89 windows, in 20 of its 23 judged rules. Keeping cells out of those
  bands (soft blockages, r34 to r37) or capping their density (r36)
  moved the congestion or made global routing worse.
- **Metal spacing** (r43, as r39b): the own check over the whole die finds 4,541
  gaps under the layers' smallest spacings (M2 986, M3 2,091, M4 1,162,
  M5 129, M6 166, M7 7, none on M1, M8 and M9). Each is a violation that
  the detailed router reported and did not repair (`make
  metal-spacing-match`: all 4,541 lie on Metal Spacing violations of its
  report). Sign-off's DRC reads 89 of the die's 441 windows
  and, inside the 86 of them that the own measurement could read, lists
  no M2 or M3 spacing marker where that measurement finds 427 and 833
  gaps under 18 nm; that is the 'tool:' reason on `rotondo_hqs:drc`, and
  the own check stands in.
- **Timing on the routed layout** (r43, r39b's route with the in-place
  ECO): setup -203.8 ps at SS on 275 endpoints (TNS -15.61 ns), met at TT
  and FF, with output setup on `scan_out[14]` -59.1 ps at SS and -3.0 ps
  at TT; hold -27.0 ps at FF on 238 endpoints, -20.6 ps at TT and -23.8 ps
  at SS. The worst setup path starts at the sequencer's `drain_slot[3]`,
  whose inverter drives a long net and had no room to grow, with the
  capture clock 92 ps early. Hold needs new cells, and the ECO's full
  repair, which adds them, costs setup through its rerouted nets (r41).
- **Electrical** (r43): 2,269 pins over the slew limit at SS, 315 at TT
  and 218 at FF, worst 0.610 ns, and 2 pins over their capacitance limit
  at each corner.
- **IR drop** (r43, as in every routed run since r28): 4.39% on VDD and
  3.82% on VSS at the staging SRAM `u_engine/u_stage_1`, against 3%. The
  SRAMs draw most of the workload's power. Wider M5 straps over the SRAMs
  gave 2.46% by OpenROAD's analysis (r21) but left global routing with
  overflow at the SRAMs' corners (r22).
- **Region density** (r43, as r39b): `centre_north` 70.0% (75.6% with the final
  revision's 8%) and `centre_south` 65.2% (70.5%) against 70% with the
  8%; the tree's buffers and the repairs add 7 points or more after
  placement.
- **Clock tree** (r43, r39b's tree and wires, extracted parasitics):
  clock slew 136.9 ps at TT against 60 ps, on leaf nets that cross
  `desc_hi` (the ECO's clock split gave 43.5 ps in r41, not adopted), skew 205.3 ps at SS against the
  own bound of 40 ps, mean insertion 693.0 ps at SS against the
  architecture's target of about 300 ps (design review C1). The leaf nets
  run through the detailed router's unconverged bands. The input ports'
  registers need about 60 ps of hold delay at FF, because their budgets
  count from the reference register's early arrival with no common-path
  credit.
- **Cell count** is about twice the specification's estimate: 100,014 cells
  at synthesis of the frozen RTL with 48 slots, the lowest count that the
  specification accepts, and 102,379 with the repairs. Every ASAP7 flop has
  only an inverted output, which costs most flops an inverter. The
  sign-off size bar (1.5 times the specification's ceiling of 94,000) is
  not exceeded. The outline is therefore 486 x 81 um instead of the plan's
  384 x 64 um.
- **Final revision.** Its netlist with the repairs fills 59.75% of the base
  outline against the requirement's "about 54%" (58.84% before the
  repairs); the extra logic sits mostly in the banks' due-time arithmetic
  and the slots' countdowns. D8's scenario (`+test=deadline_wrap`, about
  100 s) runs only stand-alone, outside the twelve runs. Its first
  placement (r27) met timing at placement but put `centre_north` at 70.4%
  and `centre_south` at 69.9%; it has not been routed, and no gate-level
  run has been made on it. Its bench, coverage and mutants run in CI
  (`make bench-final`).
- **Known weaknesses**:
  - The reset epoch has no reset by design. The four-state reset simulation of
    the RTL shows no unknown control output, but the same bench on the placed
    netlist with the kit's cell models showed `disp_valid` unknown from cycle 12,
    because synthesis folds a slot register's reset into logic that also reads
    registers without a reset. This is a simulation artefact of four-state
    gates, not run in CI.
  - A map packet that finds no victim waits, and the packets behind it wait
    too.
  - Two mutants survive with no port-visible change: a work-vector slice clock
    gate clocked on the other edge, and an AXI4 ID assignment repeated in the
    cycle its wait ends.
  - The own metal spacing check looks only for gaps under each layer's
    smallest spacing (18, 24, 32 and 40 nm); a gap that only a rule for
    shorter edges forbids (25 to 31 nm on M1 to M3) or a tip-to-tip rule
    (40 nm on M4 to M7) is not looked for, nor is any rule but spacing. It
    reads drawn metal (datatype 0) only.
  - Synthesis's keep step proves a module only with its registers matched
    by name and only if it holds no other module, so the banks, timer,
    engine, pick and top always keep their new mapping, and a module whose
    proof fails by induction alone is remapped though it may be
    equivalent. The reference netlists stay as they are until the RTL is
    frozen anew.
  - The detailed router's result is not repeatable at a fixed thread count
    here: r37 built r36's commit again and ended with 46,969 violations
    against 46,582, so a spacing fault seen in one build's GDS may sit
    elsewhere in another's.
  - Four of the final revision's mutants survive its bench (sign-off's draw on
    582339b): the same two kinds as in the base (a bank's work-slice clock
    gate clocked on the other edge; the AXI4 ID wait's condition stuck at 1 in
    `hqs_swap_sequencer`), and two of its own that no test has been written
    for yet: bit 3 of the victim search's sweep level inverted in
    `hqs_victim_select` (line 75), and `countdown_q != '0` inverted in one
    slot's countdown step (`hqs_slot`, line 155, slot 29). Whether they can
    be seen at the ports has not been worked out.
  - The trials that catch a configuration response taken for the wrong job
    depend on the design's internal timing: an RTL change could move the
    window and leave them passing without testing the case.
  - The checks of a map whose last read beat meets the victim's write
    response on one edge, and of the past-threshold bit while a countdown is
    armed or disarmed, reach their case by cycle timing. Each also checks
    that its case occurred, so an RTL change that moves the timing fails
    them instead of leaving them untested. In the map check the victim is
    slot 0, so only the status field tells a lost read error apart.
  - The check that a register packet ends a queue's wait assumes that the
    block runs the waiting register before it maps the queue into the freed
    slot by itself. The interface leaves that order open, and a block that
    mapped first would answer the register with status 5, which the check
    reports as a failed scenario. It watches 2,000 cycles after the
    register's response, frees four fixed slots (2, 17, 32 and 47), and runs
    only inside the config run. The model's matching check does not apply to
    a queue rung within 200 cycles before its register, since that doorbell
    may still be in its bank's FIFO.
  - The pipeline model keeps at most two packets outstanding for its second
    queue, to fit its time limit, and the model cannot show that the drain
    must wait on the regions' bus copies.
  - The bench does not check that a return to a free slot is dropped or that
    the first tick after a reset is ignored.
  - The bench's dispatcher records no transfer before the first core reset
    has had three edges to act, because a netlist's random start can offer
    a request there; a design that offered a real request in those edges
    of the first reset would not be counted by it, though the bench's reset
    table requires the ports quiet from the fourth edge.
  - Two `make` commands started at once in one build folder race on the stage
    hash files; start them one after another.
  - The ECO stage's full repair routes the changed nets with the global
    router's incremental mode, which stopped once with GRT-0183 (heap
    underflow in 3D maze routing) on a new two-pin net in a trial at global
    route (r17), and on r39b's database gave them routes at least 2.5 times
    their pin spans (r41). Its restart after DRT-1231 destroys the wires of
    every net near the named cell, clock trunk nets among them, and in r41
    two trunk nets were left open. One M5 gap of r41's GDS lies at no
    violation of that route's report.
  - The in-place mode takes only changes that keep a cell's pins where they
    were and fit beside its neighbours; it cannot repair hold, slew or clock
    slew, and it relies on the route stage's extraction, which is exact only
    while no wire changes. The resizer destroys the wires of the nets on a
    cell that it changes, so the mode's own database is never written;
    `flow/eco_apply.tcl` makes the changes on the routed database and
    counts the nets with wires before and after.
  - The utilization check first stopped on the routed database of r18, on
    4,213 tree buffers whose names it did not know (the tree script's
    prefixes and the tree builder's names with escaped '/'); fixed in
    commit ded40e1. The region density check counts every cell in a region,
    the flow's buffers included, so it passes after placement and fails on
    the final layout.
  - `DETAIL_ROUTE_END_ITER` defaults to 3 (the router's fourth iteration,
    about 90 minutes at 12 threads in the route stage, and again in the ECO
    stage when its full repair is on), so `make signoff` gives a layout that still holds the router's
    violations; set empty, the router runs until it converges, which on this
    floorplan it does not approach. A stage's hash includes the value, so
    later targets on a build need the value it was routed with, or the route
    runs again.
  - The detailed router peaks at 40 to 45 GB of the machine's 47; a swap
    file was added on the build machine for it, and no other large run may
    go beside it.
  - The global-route stage stops each route after ten congestion
    iterations and passes up to 200 of overflow to the detailed router,
    and its repair times the nets it changes on placement estimates and
    meets hold on the clock leaf nets as the global router routed them,
    which the detailed router routes differently.
  - The route stage repairs setup at its worst endpoint only
    (`-repair_tns 0`), and its hold buffers and legalisation then cost setup
    again (-29.8 to -98.6 ps at SS in r17).

The open sign-off items are listed in `signoff/pending`.
