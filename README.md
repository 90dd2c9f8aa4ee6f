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

*The routed base revision on its outline of 486 x 81 um (run r19, commit
839ab82), drawn with its signal wires from the final DEF by `make
layout-picture-routed` in KLayout's default layer colours. Detailed routing
stopped after its first iteration, with 100,775 violations. The placed
picture is `runs/layout_placed.png` (r16), the violation map
`runs/r19-route-violations.png`.*

**Status: not signed off.** The RTL is frozen (below). Every stage has run to
GDS on the full-size base revision, and the full `signoff run` has been made
on that routed layout in both modes at SS, TT and FF with extracted
parasitics (run r19, commit 839ab82, figures below and in
`runs/r19-routed-signoff.rst`). Its verdict with the current pending list
is SIGNOFF OPEN: 22 groups pass, and routing, ir, drc, lvs, slack, clocks
and electrical are open, each with its row in `signoff/pending`. The layout is far from clean: global routing
ends without overflow (13 iterations, all of M4 and 80% of M2 for the
router), but detailed routing does not converge. Its first iteration takes
about 50 minutes at 12 threads and 40 GB and leaves 100,775 violations; in
r18 two more iterations left 51,308, the last removing 913 in an hour. The
violations crowd over and between the descriptor SRAMs, where only M2, M4
and M6 run along the strip (design review P3). They are the source of the
4,109 LVS shorts and the DRC markers, and timing lost ground on the routed
wire: setup -180.2 ps at SS and hold -9.0 ps at FF, against +4.8 and +8.0
ps after the tree on placement parasitics. The layout of r19 was routed
with `DETAIL_ROUTE_END_ITER=0`, the router's first iteration only, which is
now the flow's default, so that `make signoff` ends; set empty, the router
runs until it converges, which on this floorplan it does not: in r20, from
r19's global route, seven iterations in 4 h 45 min left 16,113 violations,
the last removing 8%. The scripted ECO stage (`make eco`) is now in the chain
to GDS; its repair has run once on r19's routed database (r24), not its
incremental route. In r26 (commits fb58f16 to b912848) the base revision
was rebuilt through routing with the current grid (103,056 violations after
the first detailed iteration; flow STA -173.4 ps setup at SS, -29.9 ps hold
at FF) and the ECO stage ran to its end: hold met at SS and FF in both the
functional view and with test_mode at 1 (+2.7 ps at FF, flow STA on its own
extraction), but its detailed route reroutes every net and setup fell to
-387.2 ps at SS (113,740 violations); no sign-off run was made on it
(`runs/r26-base-rebuild-route-and-eco.rst`). Since r19 the grid's M8 and M9
have been widened and M9 tripled for the static drop (r21); no routed layout
has that grid yet.

The final revision (deadline class) is written: its RTL in `rtl/final/` over
the frozen base files, its design description, and bench scenarios written from
the interface, apart from its RTL. All twelve of its bench runs pass
(`signoff --only design,bench` with `revision=final`, about 35 s together at a
machine load of 8), and `make pin-identity` finds its floorplan's pins equal to
the base's. It has not been placed: its synthesis measured 119,910 cells, 20%
over the base instead of the 8% estimate.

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
| core clock | 1.111 ns, 33 ps setup uncertainty, 5% OCV; SS, TT, FF in `func` and `shift` | setup WNS on extracted parasitics: func -180.2 ps at SS (TNS -26.16 ns over 436 endpoints, missed), +77.7 ps at TT, +126.8 ps at FF; shift +953.8, +1,005.5 and +1,033.0 ps (TNS 0); earlier +4.8 ps after the tree on placement parasitics (r16) and -98.6 ps at global route (r17) | r19 sign-off run, 839ab82 |
| hold | met at every corner, FF included, in both modes; 8 ps uncertainty | func +10.0 ps at SS, -3.2 ps at TT (2 endpoints), -9.0 ps at FF (12 endpoints, -45.9 ps in all); shift +1.5 ps at SS, -3.8 ps at TT (5 endpoints), -9.0 ps at FF (18 endpoints, -75.1 ps in all) (missed); +8.0 ps at FF after the tree (r16) | r19 sign-off run, 839ab82 |
| grant loop slack | at least 80 ps (base) | -180.2 ps at SS on extracted parasitics, the worst path of the block (missed); +518.4 ps after placement in r06 | r19 sign-off run, 839ab82; r06, 7b5cd6a |
| doorbell rate, sustained | 100% | 100.00% over 2,402 cycles with swaps running | bench workload, 75ca427; r19 sign-off run, 839ab82 (same figures, 24 saves and 24 fetches in the window) |
| dispatch rate, sustained | 100% | 100.00% over the same window; 100% for a lone queue in each of the 48 slots | bench workload and latency, 75ca427; r19 sign-off run, 839ab82 |
| doorbell to first request | at most 9 cycles | 9 cycles | bench latency, 75ca427; r19 sign-off run, 839ab82 |
| cells after scan | about 47,000 (estimate) | 100,002 at synthesis (92,890 logic cells by the size check, bar 141,000), 15,588 scan flops; 116,675 placed cells in the final layout with the flow's buffers, plus 4,512 taps and 393,694 fill cells | r19 sign-off run, 839ab82 |
| utilization, area | 50% on the base netlist | 50.26%: 14,502 um2 of netlist cells over 28,854 um2 of core outside the macros (58.4% with the flow's cells); die 486 x 81 um = 39,366 um2, core 38,146 um2, cell area 16,841 um2, macros 9,292 um2 | `make utilization` and sign-off figures, r19, 839ab82 |
| region density | room for the final revision's 8% (at most 70% with it) | final layout: centre_north 67.6%, 73.0% with 8% (missed; 60.5% after placement, 66.8% after the tree), other regions 55.0% to 63.1% | `make own-checks`, r19, 839ab82 |
| Vt mix | SLVT at most 32% of cells | 24.16% of 116,675 cells (18.43% of cell area) in the final layout | `make own-checks`, r19, 839ab82 |
| clock tree | trunk to the middle, balanced branches, leaf trees; clock slew at most 60 ps at TT; under 40 ps of skew and about 300 ps of insertion at SS | on extracted parasitics: clock slew 74.0 ps at TT (missed, 2 of 15,588 clock pins), skew 96.2 / 77.7 / 68.5 ps at SS / TT / FF (own bound 40 ps, missed), mean insertion 620.1 ps at SS (own bound 330 ps, missed); 4,639 tree buffers; on placement parasitics after the tree slew 45.9 ps and skew 64.6 ps (r16) | `make clock-report`, sign-off clocks, r19, 839ab82 |
| scan | 16 chains by location, chain 15 on `ref_clk` alone | 15 chains of 1,038 to 1,039 `clk` flops and 10 `ref_clk` flops; the shift simulation passes 256 bits through every chain of the final netlist (324 s) | `make scan-shift`, r19, 839ab82 |
| port budgets, drivers, loads | as the specification's table | sdc, constrained and exceptions pass on the final layout (each failed only on its stale pending row) and in CI (`signoff --early`) | r19 sign-off run, 839ab82; CI |
| layers | signals M2 to M7, M8 and M9 power | flow settings and grid held by the floorplan check | r13, 8e21cfc |
| routing, DRC, LVS | no overflow, no DRC | global route: no overflow after 13 iterations; detailed route stopped after its first iteration with 100,775 violations (51,308 after three in r18, 16,113 after seven in r20, no layout written); sign-off routing check 84,321 violations and 19,959 shorts, no open; DRC 4,687 markers in 25 rules on 89 of 441 windows; LVS 4,109 shorts, no open (missed) | r19 sign-off run, 839ab82; r18; r20, 74f5455 |
| static IR drop, power, antenna | at most 3% per rail | 7.87% on VDD (55.1 mV) and 7.26% on VSS at the staging SRAM `u_engine/u_stage_1` (missed); power 79.01 mW for the workload at TT, 58.97 mW of it in the SRAMs; antenna: no violation, but the kit has no antenna rules. The grid's M8 and M9 have since been widened and M9 tripled: rebuilt on r19's database with the same feed points and powers, that gives 4.60% on VDD and 3.84% on VSS by OpenROAD's analysis (a design aid, not the sign-off item); wider M5 straps reached 2.46% but left global routing with overflow (r22); no routed layout has the new grid yet | r19 sign-off run, 839ab82; grid trials r21 and global route r22, afe5923 |
| coverage | 90% of lines and branches | 98.9% of lines, 97.3% of branches | r19 sign-off run, 839ab82 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | r19 sign-off run, 839ab82 |
| four-state reset | no control output unknown after reset | no unknown on the 9 control outputs over 603 cycles (RTL) | `make own-checks`, r19, 839ab82 |
| final revision | same outline and pins, about 54% | RTL written, 12 of 12 bench runs pass (about 35 s together); 119,910 cells at synthesis, 58.8% in the base outline (missed); pin identity check passes on the floorplan databases | final bench 503f9a9, synthesis 6be85ed |

Timing figures are on the parasitics extracted from run r19's routed layout
unless a row says otherwise, and rest on the SRAMs' typical-only views
(derated 10%), so they are estimates; that layout still holds the detailed
router's violations. The figures that `signoff run --record` wrote are in
`runs/signoff.csv`.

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
| `doc/` | specification (the plan), interface, design review |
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
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `finish` | flow stages into `build/base/`, each rerun only when the content of its inputs changes; `DETAIL_ROUTE_END_ITER` sets the detailed router's last iteration (from 0; default 0, empty to run it until it converges) |
| `make eco` | the ECO stage on the routed database: electrical, setup and hold repair on extracted parasitics and an incremental route of the changed nets (its last detailed-route iteration is `DETAIL_ROUTE_END_ITER`'s); finishing reads its database; its repair ran once on r19's routed database (r24), its route not yet |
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
  M4 0 in the route stage; 13 iterations). Detailed routing does not
  converge: its first iteration (about 50 minutes at 12 threads, 40 GB)
  leaves 100,775 violations, and in r18 two more iterations of an hour each
  left 51,308; in r20 the costlier iterations from the fourth on took that
  to 25,684, 20,259, 17,481 and 16,113, each removing less (8% in the last,
  21 minutes). They crowd over and between the descriptor SRAMs, where only
  M2, M4 and M6 run along the strip, and only M6 over the SRAMs, whose views
  obstruct M1 to M4 (design review P3). The routed layout of r19, from the
  first iteration only, carries 4,109 LVS shorts, 4,687 DRC markers on the
  deck's 89 windows and the sign-off routing check's 84,321 violations. The
  next pass has to change the floorplan for capacity along the strip at
  those columns, judged at global route and on the first detailed
  iteration's map (`make drc-map`). Global routes without the tree put the
  overflow at the corner between the staging pair (north) and `desc_lo`
  (south) and on `desc_hi`'s west face; the one floorplan change tried, both
  descriptor SRAMs in the north row, made it worse (2,759 against 66 after
  ten iterations, r23) and is not in the flow.
- **Timing on the routed layout** (r19): setup -180.2 ps at SS in the grant
  loop (436 endpoints), hold -9.0 ps at FF in both modes (a scan path in
  `u_bank_7`) and -3.2 to -3.8 ps at TT. The scripted ECO stage (`make
  eco`) is in the chain to GDS since r19. Its repair ran once on r19's
  routed database (r24): 535 buffers for slew on 524 nets and 49 hold
  buffers for the 43 hold misses; but the nets it
  changes have no parasitics in the stage (`EST-0027`), so its setup
  repair judged the worst path at -20.9 ps where the SPEF had -180.2 ps.
  The stage needs an estimate for those nets before its timing repair; its
  incremental route has not run to the end.
- **Electrical** (r19): 2,610 pins over the slew limit at SS, 173 of them
  by more than 1 ns, on `test_mode`'s net and the reset stages behind it:
  the flow's electrical repair skipped that net because case analysis fixes
  its value. The flow now lifts the case analysis for the repair (commit
  after r19; none of those pins over on the placed database), not yet taken
  to a routed layout. Two region-mux outputs are over the capacitance limit.
- **IR drop** (r19): 7.87% on VDD and 7.26% on VSS at the staging SRAM
  `u_engine/u_stage_1`, against 3%; the SRAMs draw 59.0 of the workload's
  79.0 mW, by their Liberty with the specification's 23.4 mW added, and
  most of the drop lay along the M9 straps from the feed points. M8 and M9,
  which carry no signal, are now 2 um wide and M9 stands at 8 um: rebuilt
  on r19's database with the same feed points and powers, that gives 4.60%
  on VDD and 3.84% on VSS by OpenROAD's analysis (`scripts/grid_trial.tcl`, run record r21).
  Wider M5 straps over the SRAMs and in the core and M8 at 9.6 um gave 2.46%
  on VDD and 2.24% on VSS, but global routing with them ended with 138 of
  overflow at the SRAMs' corners (r22), so they wait for a floorplan that
  leaves the corners room. The sign-off item stays open.
- **Region density** (r19): `centre_north` reaches 67.6% in the final
  layout, 73.0% with the final revision's 8% against 70%; the tree's clock,
  balancing and hold buffers add 6.3 points there after placement.
- **Clock tree.** On extracted parasitics (r19) the skew is 96.2 ps at SS,
  77.7 at TT and 68.5 at FF against the own bound of 40 ps (64.6 ps at SS on
  placement parasitics in r16), the mean insertion 620.1 ps at SS against
  the architecture's target of about 300 ps (design review C1; the trunk from
  the west-end pin reaches the middle at 206 ps and the tap at 380 ps), and
  the clock slew 74.0 ps at TT on 2 of 15,588 clock pins against 60 ps. Its
  stage takes about 40 minutes. The input ports' registers need about 60 ps
  of hold delay at FF, because their budgets count from the reference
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
  stand-alone, outside the twelve runs. The revision has not been placed, and
  coverage, mutants and gate-level runs have not been made on it.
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
  - `DETAIL_ROUTE_END_ITER` defaults to 0 (the router's first iteration),
    so `make signoff` gives a layout that still holds the router's
    violations; set empty, the router runs until it converges, which on this
    floorplan it does not approach. A stage's hash includes the value, so
    later targets on a build need the value it was routed with, or the route
    runs again.
  - The detailed router peaks at 40 to 45 GB of the machine's 47; a swap
    file was added on the build machine for it.
  - The route stage repairs setup at its worst endpoint only
    (`-repair_tns 0`), and its hold buffers and legalisation then cost setup
    again (-29.8 to -98.6 ps at SS in r17).

The open sign-off items are listed in `signoff/pending`.
