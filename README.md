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

*The routed base revision on its outline of 486 x 81 um (run r31, commit
5d37c77), drawn with its signal wires from the final DEF by `make
layout-picture-routed` in KLayout's default layer colours. It is the route
stage's layout after four detailed-route iterations, with 27,185
violations left, taken to sign-off without the ECO stage. The placed
picture is `runs/layout_placed.png` (r16), the violation maps
`runs/r31-route-violations.png` (after four iterations) and
`runs/r26-route-violations.png` (after one).*

**Status: not signed off.** The RTL is frozen (below). Every stage runs to
GDS on the full-size base revision, and the full `signoff run` has been
made on routed layouts in both modes at SS, TT and FF with extracted
parasitics: last in run r31 (commit 5d37c77,
`runs/r31-four-route-iterations.rst`) on the route stage's layout after
four detailed-route iterations, and before it in r28 (commit 093c323) on
the ECO stage's layout after one. r31's verdict fails on gatesim and is
open on routing, ir, drc, lvs, slack and electrical, each with its row in
`signoff/pending`, and every other group passes. Against r28 it halved the
setup miss (-223.9 against -477.5 ps at SS) and cut the LVS shorts from
4,222 to 883 and the judged DRC markers from 4,874 to 1,254, but without
the ECO's repair hold misses by 42.8 ps at FF in both modes, 2,423 pins
are over the slew limit at SS, and the bench on the final netlist failed
from one of its three random starts (12 of 24 runs), which r28's ECO
netlist passed. The synthesised netlist fails the same way from another
random start, so the failure is not the layout's; its cause is not yet
found. The static drop is 4.39%
on VDD against 3%.

Routing is the block's open problem. Global routing ends without overflow
(13 iterations, all of M4 and M6 and 80% of M2 for the router), but
detailed routing does not converge: 103,741 violations after its first
iteration, 52,594, 52,036 and 27,185 after the next three (r31, about 90
minutes at 12 threads and 44 GB on the current build machine), and in r20
seven iterations left 16,113. After four iterations the strip's ends and
flanks are nearly clean and 79% of what is left lies in the band north of
the two descriptor SRAMs, where only M2, M4 and M6 run along the strip
above the SRAMs and only M6 over them (design review P3). Three kinds of
attempt have not cleared it: the floorplan (the staging pair out of the
centre r12 and r13, layer settings across the descriptor SRAMs' columns
r15 and r16, both descriptor SRAMs in the north row r23), the grid (wider
straps r21 and r22, single-cut via stacks r29) and
placement (routability-driven global placement and legalisation padding,
r30, after which global routing itself kept overflow). As the
specification's sign-off rules allow for a target missed after three
attempts, the item stays listed with its best figure (r31), and hand-off
views are built from the current layout (`make handoff`); the next
floorplan change has to give the descriptor SRAMs' band capacity along the
strip. `DETAIL_ROUTE_END_ITER=3`, the router's fourth iteration, is the
flow's default. The ECO stage (`make eco`) repairs slew, setup and hold on
extracted parasitics and now keeps the routes of the nets that it does not
touch, but in r31 its router stopped in the third iteration with DRT-1231
on a pin of an unchanged flop, and its fallback, a reroute of every net
from the guides, cost 276 ps of setup in r28.

The final revision (deadline class) is written: its RTL in `rtl/final/` over
the frozen base files, its design description, and bench scenarios written from
the interface, apart from its RTL. All twelve of its bench runs pass
(`signoff --only design,bench` with `revision=final`, about 35 s together at a
machine load of 8), and `make pin-identity` finds its floorplan's pins equal to
the base's. Its first placement (r27) meets timing at placement (+1.5 ps
setup at SS, +7.1 ps hold at FF) at 58.8% utilization in the base outline,
with `centre_north` at 70.4% and `centre_south` at 69.9%; it has not been
routed.

## RTL freeze

The base revision's RTL is frozen at commit 55eb383. From its netlist after
scan (100,014 cells, 14,486 um2 of standard cells) the outline at 50%
utilization and 6:1 is a die of **486 x 81 um (39,366 um2)**, core 1.08 um
inside it, at 50.2% (`make utilization`, run r11). After freeze an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

## Targets and measured results

Each figure names the commit and the run that produced it. Run records are in
`runs/`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 1.111 ns, 33 ps setup uncertainty, 5% OCV; SS, TT, FF in `func` and `shift` | setup WNS on extracted parasitics of the route stage's layout: func -223.9 ps at SS (TNS -41.48 ns over 445 endpoints, missed), -88.3 ps at TT (68 endpoints), -17.5 ps at FF (8); shift met at every corner (+953 ps at SS); r28's ECO layout, rerouted from the guides in one iteration: -477.5 ps at SS; +4.8 ps after the tree on placement parasitics | r31 sign-off run, 5d37c77; r28, 093c323 |
| hold | met at every corner, FF included, in both modes; 8 ps uncertainty | route stage's layout without the ECO: -42.8 ps at FF in func and shift (39 and 45 endpoints), -29.8 ps at TT, -2.7 ps at SS in func and -15.4 ps at SS in shift (missed); r28's ECO layout met it everywhere, +4.2 ps at FF in both modes (design review B4) | r31 sign-off run, 5d37c77; r28, 093c323 |
| grant loop slack | at least 80 ps (base) | not read separately in r31, whose worst path (-223.9 ps at SS) runs from a bank SRAM's read data to a refresh clock gate; -180.2 ps at SS in r19, where the grant loop held the worst path (missed); +518.4 ps after placement in r06 | r19 sign-off run, 839ab82; r06, 7b5cd6a |
| doorbell rate, sustained | 100% | 100.00% over 2,402 cycles with swaps running | bench workload, 75ca427; sign-off runs r19, r28 and r31 (same figures, 24 saves and 24 fetches in the window) |
| dispatch rate, sustained | 100% | 100.00% over the same window; 100% for a lone queue in each of the 48 slots | bench workload and latency, 75ca427; sign-off runs r19, r28 and r31 |
| doorbell to first request | at most 9 cycles | 9 cycles | bench latency, 75ca427; sign-off runs r19, r28 and r31 |
| cells after scan | about 47,000 (estimate) | 100,002 at synthesis (92,890 logic cells by the size check, bar 141,000), 15,588 scan flops; 116,700 placed cells in the final layout with the flow's buffers (99,999 netlist, 16,701 added), plus 4,512 taps and 393,402 fill cells | r31 sign-off run and `make utilization`, 5d37c77 |
| utilization, area | 50% on the base netlist | 50.26%: 14,503 um2 of netlist cells over 28,854 um2 of core outside the macros (58.4% with the flow's cells); die 486 x 81 um = 39,366 um2, core 38,146 um2, cell area 16,850 um2, macros 9,292 um2 | `make utilization` and sign-off figures, r31, 5d37c77 |
| region density | room for the final revision's 8% (at most 70% with it) | final layout: centre_north 67.7%, 73.1% with 8% (missed), other regions 55.1% to 63.1%; the final revision's own placement: centre_north 70.4%, centre_south 69.9% | `make own-checks`, r31, 5d37c77; r27 |
| Vt mix | SLVT at most 32% of cells | 24.08% of the final layout's cells (18.37% of cell area) | `make own-checks`, r31, 5d37c77 |
| clock tree | trunk to the middle, balanced branches, leaf trees; clock slew at most 60 ps at TT; under 40 ps of skew and about 300 ps of insertion at SS | on extracted parasitics of the route stage's layout: clock slew 51.3 ps at TT (met), skew 213.4 / 169.0 / 146.1 ps at SS / TT / FF (own bound 40 ps, missed; middle 98% within 61.5 ps at SS), mean insertion 639.0 ps at SS (own bound 330 ps, missed), port registers within 36.7 ps of the mean at SS (own bound 30 ps, missed; sign-off port skew passes at 36.1 ps against 55.55); 4,640 tree buffers; r19's first-iteration layout had 96.2 ps of skew | `make clock-report`, sign-off clocks, r31, 5d37c77 |
| scan | 16 chains by location, chain 15 on `ref_clk` alone | 15 chains of 1,038 to 1,039 `clk` flops and 10 `ref_clk` flops; the shift simulation passes 256 bits through every chain of the final netlist (163 s) | `make scan-shift`, r31, 5d37c77 |
| port budgets, drivers, loads | as the specification's table | sdc, constrained and exceptions pass on the final layout and in CI (`signoff --early`); output setup misses on `scan_out[11]` by 104.6 ps at SS in func | r31 sign-off run, 5d37c77; CI |
| layers | signals M2 to M7, M8 and M9 power | flow settings and grid held by the floorplan check | r13, 8e21cfc |
| routing, DRC, LVS | no overflow, no DRC | global route: no overflow after 13 iterations; detailed route: 103,741 violations after the first iteration and 27,185 after the fourth, 79% of them north of the descriptor SRAMs; sign-off routing check 26,976 violations and 8,313 shorts, no open; DRC 1,254 markers in 17 rules on 89 of 441 windows; LVS 883 shorts, no open (missed); r28's ECO layout: 86,340, 4,874 and 4,222 | r31 sign-off run, 5d37c77; r28, 093c323 |
| static IR drop, power, antenna | at most 3% per rail | 4.39% on VDD (30.8 mV) and 3.82% on VSS (26.8 mV) at the staging SRAM `u_engine/u_stage_1` (missed; 7.87% and 7.26% in r19, before M8 and M9 were widened); power 79.07 mW for the workload at TT, most of it in the SRAMs; antenna: no violation, but the kit has no antenna rules; wider M5 straps reached 2.46% by OpenROAD's analysis but left global routing with overflow (r22) | r31 sign-off run, 5d37c77; grid trials r21 and global route r22, afe5923 |
| coverage | 90% of lines and branches | 98.9% of lines, 97.3% of branches (CI runs it on every change) | r31 sign-off run, 5d37c77 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | r31 sign-off run, 5d37c77 |
| four-state reset | no control output unknown after reset | no unknown on the 9 control outputs over 603 cycles (RTL) | `make own-checks`, r31, 5d37c77 |
| final revision | same outline and pins, about 54% | RTL written, 12 of 12 bench runs pass (about 35 s together); 119,897 cells after scan, 58.84% in the base outline (missed); placed with +1.5 ps setup at SS and +7.1 ps hold at FF; pin identity check passes on the floorplan databases | final bench 503f9a9, placement r27, 093c323 |

Timing figures are on the parasitics extracted from run r31's routed layout
unless a row says otherwise, and rest on the SRAMs' typical-only views
(derated 10%), so they are estimates; that layout still holds the detailed
router's violations. The figures that `signoff run --record` wrote in r31
are in `runs/signoff.csv`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hqs_pkg.sv` holds `NUM_SLOTS` and the field layouts; `rtl/final/` holds the final revision's versions of the modules it changes |
| `models/` | simulation models of the three SRAM macros and the clock-gate cell |
| `model/`, `tb/` | reference model and the self-checking testbench (top `hqs_tb`) |
| `murphi/` | Murphi models of the doorbell, map, unmap and return protocol |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own copy |
| `flow/`, `flow.mk` | synthesis set-up (ORFS) and the Tcl stages: floorplan, macros, pins, taps, grid, scan swap, global placement with scan stitching, placement, clock tree, routing, finishing |
| `scripts/`, `checks.mk`, `checks_scan.mk` | the project's own checks: floorplan, utilization, region density, Vt mix, four-state reset, scan shift, clock skew and insertion (see `doc/own_checks.rst`) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `designs/` | the design description for each revision |
| `doc/` | specification (the plan), interface, design review, integration notes (the hand-off views) |
| `runs/` | table of runs, run records and the layout picture |

## Building and testing

The machine needs the EDA tools of the ASAP7 flow image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and the `signoff` command, which is the project's sign-off and
must be installed. `rumur` (Debian package) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants; the four-state reset simulation; synthesis, floorplan and global placement with scan stitching; `signoff --early` on the placed database; the floorplan check with the scan chains |
| `make bench` | `signoff run signoff/rotondo_hqs.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `finish` | flow stages into `build/base/`, each rerun only when the content of its inputs changes; `DETAIL_ROUTE_END_ITER` sets the detailed router's last iteration (from 0; default 3, empty to run it until it converges) |
| `make eco` | the ECO stage on the routed database: electrical, setup and hold repair on extracted parasitics (hold also with `test_mode` at 1), an incremental global route of the changed nets, and a detailed route that keeps every other wire (its last iteration is `DETAIL_ROUTE_END_ITER`'s); should the router stop, it routes again from the guides with every signal wire removed; finishing reads its database |
| `make handoff` | the hand-off views in `build/base/handoff/`: GDS, netlist, DEF, SPEF, the SDC of each mode, an abstract LEF, the pin placement and a timing model (Liberty) at SS, TT and FF, each corner in a session of its own |
| `make drc-map` | the detailed router's violations drawn over the macro outlines and counted by layer and in 27 um columns along the strip (`DRC_RPT`, `DRC_DB`, `DRC_PNG`); fails on a report line it cannot parse or an empty report |
| `make congestion-map` | the global router's overflow drawn over the macro outlines (`CONGESTION_RPT`, `CONGESTION_DB`, `CONGESTION_PNG`) |
| `make signoff` | every stage to GDS, the own checks on the final database, then the full `signoff run` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make own-checks CHECK_DB=...` | utilization, region density, Vt mix and the four-state reset simulation |
| `make scan-shift`, `make clock-report` | scan shift through every chain, and skew and insertion at each corner with the earliest and latest registers, on the clock tree's database by default (`CLOCK_REPORT_SPEF` for a routed one) |
| `make model` | the Murphi models (about 6 minutes, outside CI) |
| `make REVISION=final ...` | the final revision: RTL in `rtl/final/` over the base files, same floorplan and pin scripts; `make pin-identity` compares its pins with the base's |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.

## Open items

Signed-off items: none. The open items, with the run that measured them:

- **Routing.** Global routing ends without overflow since r17 (M2 0.20 and
  M4 and M6 0 in the route stage; 13 iterations in r28 and r31). Detailed
  routing does not converge: 103,741 violations after the first iteration,
  52,594, 52,036 and 27,185 after the next three (r31), and in r20 seven
  iterations left 16,113, the last removing 8%. After four iterations 79%
  of them lie in the band north of the descriptor SRAMs (x = 162 to 216 and
  270 to 297 um), where only M2, M4 and M6 run along the strip above the
  SRAMs and only M6 over them, whose views obstruct M1 to M4 (design review
  P3); the strip's ends hold 7 to 186 a 27 um column. The sign-off routing
  check counts 26,976 violations (8,313 shorts), the deck 1,254 judged DRC
  markers on its 89 windows, and LVS 883 shorts (r31). Single-cut via
  stacks at the straps (r29), routability-driven placement and padding of
  the pin-dense cells (r30, after which global routing kept overflow) and
  both descriptor SRAMs in the north row (r23, 2,759 against 66 of overflow
  after ten iterations) did not help. The next pass has to give that band
  capacity along the strip, judged at global route and on the map after
  four detailed iterations (`make drc-map`).
- **Timing on the routed layout** (r31, route stage without the ECO): setup
  -223.9 ps at SS, -88.3 ps at TT and -17.5 ps at FF in func (445 endpoints
  at SS), output setup on `scan_out[11]` 104.6 ps short at SS, and hold
  -42.8 ps at FF in both modes, on the sequencer's scan path whose capture
  clock arrives 137 ps after its launch. r28's ECO layout met hold
  everywhere (+4.2 ps at FF) but, routed again from the guides in one
  iteration, missed setup by 477.5 ps at SS. The ECO stage now keeps the
  routes of the nets that its repair leaves alone (the changed nets and the
  nets over their pins lose theirs, 8,883 in r31), but its router stopped
  in the third iteration with DRT-1231 on the scan enable pin of an
  unchanged flop, after pin access had found a point for every pin; its
  fallback reroutes every net from the guides. An ECO that keeps the routes
  needs that cause found first.
- **Gate-level bench** (r31): the bench fails on the final netlist of the
  route stage's layout in all 12 tests from the third random start (one
  return still owed at the drain) and passes from the other two starts and
  from all ones. The synthesised netlist, which passes from the command's
  three starts, fails the same way from a fifth (run by hand), while the
  RTL passes from starts 3 to 8, so the failure follows the random start
  and not the layout; equivalence passes, and r28's ECO netlist passed all
  24 runs. The cause has not been found; the known weakness below, a slot
  register's reset that synthesis folds into logic reading registers that
  have none, would fit but has not been shown to be it.
- **Electrical** (r31): 2,423 pins over the slew limit at SS, 239 at TT and
  192 at FF, worst 0.85 ns, and 6 pins over the capacitance limit, worst a
  region-mux output at 57.3 fF against 46.08 fF, on the route stage's
  layout, which the ECO's repair on extracted parasitics has not seen
  (r28's ECO layout had 612 slew pins at SS).
- **IR drop** (r31, as r28): 4.39% on VDD (30.8 mV) and 3.82% on VSS at the
  staging SRAM `u_engine/u_stage_1`, against 3%, with M8 and M9 at 2 um and
  M9 at 8 um (7.87% and 7.26% in r19 with the narrower grid); the SRAMs draw
  most of the workload's 79.1 mW, by their Liberty with the specification's
  23.4 mW added. Wider M5 straps over the SRAMs and in the core and M8 at
  9.6 um gave 2.46% on VDD by OpenROAD's analysis on r19's database
  (`scripts/grid_trial.tcl`, r21), but global routing with them ended with
  138 of overflow at the SRAMs' corners (r22), so they wait for a floorplan
  that leaves the corners room.
- **Region density** (r31): `centre_north` reaches 67.7% in the final
  layout, 73.1% with the final revision's 8% against 70%; the tree's
  buffers and the repairs add about 7 points there after placement. The
  final revision's own placement reaches 70.4% there (r27).
- **Clock tree.** On the extracted parasitics of r31's layout the skew is
  213.4 ps at SS, 169.0 at TT and 146.1 at FF against the own bound of
  40 ps (96.2 ps at SS on r19's first-iteration layout, 64.6 ps on
  placement parasitics in r16), though the middle 98% of the registers lie
  within 61.5 ps at SS; the latest registers, the sequencer's, hang on a
  leaf net that the detailed router lengthened. The mean insertion is
  639.0 ps at SS against the architecture's target of about 300 ps (design
  review C1; the trunk from the west-end pin reaches the middle at 206 ps
  and the tap at 380 ps), and the port registers lie up to 36.7 ps from
  the mean at SS against the own 30 ps. The clock slew, 51.3 ps at TT,
  meets the 60 ps limit. The input ports' registers need about 60 ps of
  hold delay at FF, because their budgets count from the reference
  register's early arrival with no common-path credit.
- **Cell count** is about twice the specification's estimate: 100,014 cells
  at synthesis of the frozen RTL with 48 slots, the lowest count that the
  specification accepts. Every ASAP7 flop has only an inverted output, which
  costs most flops an inverter. The sign-off size bar (1.5 times the
  specification's ceiling of 94,000) is not exceeded. The outline is
  therefore 486 x 81 um instead of the plan's 384 x 64 um.
- **Final revision.** Its synthesis measured 119,910 cells (+20% over the
  base, against the specification's estimate of about 8%), which is 58.8%
  utilization in the base outline against the requirement's "about 54%"; the
  extra logic sits mostly in the banks' due-time arithmetic and the slots'
  countdowns. D8's scenario (`+test=deadline_wrap`, about 100 s) runs only
  stand-alone, outside the twelve runs. Its first placement (r27) meets
  timing at placement but puts `centre_north` at 70.4% and `centre_south` at
  69.9%; it has not been routed, and coverage, mutants and gate-level runs
  have not been made on it.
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
  - The trials that catch a configuration response taken for the wrong job
    depend on the design's internal timing: an RTL change could move the
    window and leave them passing without testing the case.
  - The pipeline model keeps at most two packets outstanding for its second
    queue, to fit its time limit, and the model cannot show that the drain
    must wait on the regions' bus copies.
  - The bench does not check that a return to a free slot is dropped or that
    the first tick after a reset is ignored.
  - Two `make` commands started at once in one build folder race on the stage
    hash files; start them one after another.
  - The ECO stage routes the changed nets with the global router's
    incremental mode, which stopped once with GRT-0183 (heap underflow in 3D
    maze routing) on a new two-pin net in a trial at global route (r17); the
    ECO stage may meet the same error.
  - The utilization check first stopped on the routed database of r18, on
    4,213 tree buffers whose names it did not know (the tree script's
    prefixes and the tree builder's names with escaped '/'); fixed in
    commit ded40e1. The region density check counts every cell in a region,
    the flow's buffers included, so it passes after placement and fails on
    the final layout.
  - `DETAIL_ROUTE_END_ITER` defaults to 3 (the router's fourth iteration,
    about 90 minutes at 12 threads in the route stage and again in the ECO
    stage), so `make signoff` gives a layout that still holds the router's
    violations; set empty, the router runs until it converges, which on this
    floorplan it does not approach. A stage's hash includes the value, so
    later targets on a build need the value it was routed with, or the route
    runs again.
  - The detailed router peaks at 40 to 45 GB of the machine's 47; a swap
    file was added on the build machine for it, and no other large run may
    go beside it.
  - The route stage repairs setup at its worst endpoint only
    (`-repair_tns 0`), and its hold buffers and legalisation then cost setup
    again (-29.8 to -98.6 ps at SS in r17).

The open sign-off items are listed in `signoff/pending`.
