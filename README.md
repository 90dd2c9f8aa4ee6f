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

*The routed base revision of the RTL with all five repairs on its outline
of 486 x 81 um (run r36, commit 02b4118), drawn with its signal wires from
the final DEF by `make layout-picture-routed` in KLayout's default layer
colours. It is the route stage's layout after four detailed-route
iterations, with 46,582 violations left, taken to sign-off without the
ECO stage. The placed picture is `runs/layout_placed.png` (r16), the
violation maps `runs/r36-route-violations.png`,
`runs/r35-route-violations.png` and `runs/r32-route-violations.png`
(after four iterations) and `runs/r26-route-violations.png` (after one),
and r36's global-route overflow `runs/r36-congestion.png`.*

**Status: not signed off.** The RTL is frozen (below), and five faults seen
at the ports have since been repaired in both revisions. The base netlist
with all five repairs (53.66% utilization) has been built from synthesis
to GDS and taken through the full `signoff run` in run r36 (commit
02b4118, `runs/r36-register-repair.rst`) by `make signoff`:
`SIGNOFF OPEN` (not signed off), open on routing, ir, drc, lvs, slack, clocks and electrical, every one of them listed in `signoff/pending`, with 21 groups passed and none failed. Sign-off's DRC reads sampled windows and leaves out some gaps at short
edges, so the project's own metal spacing check stands in over the whole die
(`make metal-spacing`, in `make own-checks`): on r36's layout built again
(run r37, commit 582339b's RTL and flow, `runs/r37-metal-spacing.rst`) it
finds 6,268 gaps under the layers' smallest spacings (M1 146, M2 1,290, M3
2,967, M4 1,374, M5 192, M6 287, M7 12), listed in `signoff/pending` under
`metal_spacing`, with a 'tool:' reason on `rotondo_hqs:drc`. The layout, timing, clock and sign-off figures below are r36's
unless a row names another run; the bench, coverage and mutant figures
are of the repaired RTL. Since commit 89e826c soft blockages keep global
placement out of the 18 um north of each descriptor SRAM's pin face. The
global-route stage stops each full route after ten congestion iterations
and leaves the overflow to the detailed router (limit 300 since commit
02b4118; 223 in r36), repairs once with the global router's parasitics
kept on the nets that the repair leaves alone, and routes the repaired
netlist again in full; in r36 it ran in 41 minutes, inserted 2,527 hold
buffers against the global router's clock detours, and ended at -149.9 ps
of setup at SS and -23.0 ps of hold at FF. The earlier sign-off runs r35
(four repairs), r31 and r32 (before the repairs) are recorded in `runs/`.

Routing is the block's open problem. Global routing of the repaired
netlist leaves 223 of overflow to the detailed router, in a column at x =
300 to 304 um north of `desc_hi` under the `axi_rdata` pins (r36; M2
63.1%, M4 60.4%, M6 54.9%; 35 in r35 with four repairs), and detailed
routing does not converge: 133,077 violations after its first iteration,
81,846, 82,498 and 46,582 after the next three (r36, 139 minutes at 12
threads and a peak of 48.7 GB with the swap file; r35 35,845; r32, on the
frozen RTL without the blockages, 29,100; in r20 seven iterations left
16,113). 46% of r36's markers lie in the 27 um column from x = 297 to 324
um, north of `desc_hi`, where only M2, M4 and M6 run along the strip
above the SRAMs and only M6 over them (design review P3). Capping the
cell density of those bands during global placement made global routing
five to ten times worse (trials in r36's record). Three kinds of
attempt before the band blockages have not cleared it: the floorplan (the staging pair
out of the centre r12 and r13, layer settings across the descriptor SRAMs'
columns r15 and r16, both descriptor SRAMs in the north row r23), the grid
(wider straps r21 and r22, single-cut via stacks r29) and placement
(routability-driven global placement and legalisation padding, r30, after
which global routing itself kept overflow). As the specification's
sign-off rules allow for a target missed after three attempts, the item
stays listed with its figure (r36), and hand-off views are built from the
current layout (`make handoff`). `DETAIL_ROUTE_END_ITER=3`, the router's
fourth iteration, is the flow's default. The ECO stage (`make eco ECO_REPAIR=1`) repairs
slew, setup and hold on extracted parasitics and keeps the routes of the
nets that it does not touch, but in r31 its router stopped in the third
iteration with DRT-1231 on a pin of an unchanged flop, and its fallback, a
reroute of every net from the guides, cost 276 ps of setup in r28; its
repair is therefore off by default (`ECO_REPAIR=0` writes the routed
database through unchanged).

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
| core clock | 1.111 ns, 33 ps setup uncertainty, 5% OCV; SS, TT, FF in `func` and `shift` | setup WNS on extracted parasitics of the route stage's layout: func -330.8 ps at SS (TNS -62.41 ns over 623 endpoints, missed), -123.3 ps at TT (18 endpoints) and -95.6 ps at FF (2), missed; shift met; -149.9 ps at SS at global route after the repair; r35 (four repairs) -278.3 ps at SS | r36 sign-off run, 02b4118; r35, 029c9a1 |
| hold | met at every corner, FF included, in both modes; 8 ps uncertainty | route stage's layout without the ECO: -23.1 ps at FF (15 endpoints), -19.8 ps at TT (2) and -10.9 ps at SS (1) in func and shift, all on the scan path from `region_load_rindex[12]` to `region_load_rindex[28]` (missed); -23.0 ps at FF at global route after the repair; r35 -15.4 ps at FF on 196 endpoints | r36 sign-off run, 02b4118; r35, 029c9a1 |
| grant loop slack | at least 80 ps (base) | not read separately in r31 and r32, whose worst path (-203.4 ps at SS in r32) runs from a bank SRAM's read data to a refresh clock gate; -180.2 ps at SS in r19, where the grant loop held the worst path (missed); +518.4 ps after placement in r06 | r19 sign-off run, 839ab82; r06, 7b5cd6a |
| doorbell rate, sustained | 100% | 100.00% over 2,402 cycles with swaps running | bench workload, 75ca427; sign-off runs r19, r28, r31, r32 and r35 (same figures, 24 saves and 24 fetches in the window) |
| dispatch rate, sustained | 100% | 100.00% over the same window; 100% for a lone queue in each of the 48 slots | bench workload and latency, 75ca427; sign-off runs r19, r28, r31, r32 and r35 |
| doorbell to first request | at most 9 cycles | 9 cycles | bench latency, 75ca427; sign-off runs r19, r28, r31, r32 and r35 |
| cells after scan | about 47,000 (estimate) | RTL with all five repairs: 108,935 by the sign-off size check (101,038 logic cells, bar 141,000), 15,588 scan flops; 127,397 placed cells in the final layout with the flow's buffers | r36 sign-off run, 02b4118; synthesis r33, d08908a |
| utilization, area | 50% on the base netlist | repaired RTL: 53.66%, 15,483 um2 of netlist cells after scan over 28,854 um2 (missed, listed; `make own-checks`, r36, 02b4118), 62.2% with the flow's cells; before the repairs: 50.26%: 14,503 um2 of netlist cells over 28,854 um2 of core outside the macros (58.6% with the flow's cells); die 486 x 81 um = 39,366 um2, core 38,146 um2, cell area 16,909 um2, macros 9,292 um2 | `make utilization` and sign-off figures, r32, 87aebef |
| region density | room for the final revision's 8% (at most 70% with it) | final layout: centre_south 72.7% (78.5% with 8%) and east_flank 66.3% (71.6% with 8%), missed; other regions 58.6% to 64.4%; the final revision's own placement: centre_north 70.4%, centre_south 69.9% | `make own-checks`, r36, 02b4118; r27 |
| Vt mix | SLVT at most 32% of cells | 24.64% of the final layout's cells (19.35% of cell area) | `make own-checks`, r36, 02b4118 |
| clock tree | trunk to the middle, balanced branches, leaf trees; clock slew at most 60 ps at TT; under 40 ps of skew and about 300 ps of insertion at SS | on extracted parasitics of the route stage's layout: clock slew 132.0 ps at TT (missed; r32 51.5 ps), skew 146.6 / 125.1 / 119.1 ps at SS / TT / FF (own bound 40 ps, missed), mean insertion 714.6 ps at SS (own bound 330 ps, missed), port registers within 45.9 ps of the mean at SS (own bound 30 ps, missed); 4,508 tree buffers | `make clock-report`, r36, 02b4118 |
| scan | 16 chains by location, chain 15 on `ref_clk` alone | 15 chains of `clk` flops and 10 `ref_clk` flops; the shift simulation passes 256 bits through every chain of the final netlist (274 s) | `make scan-shift`, r36, 02b4118 |
| port budgets, drivers, loads | as the specification's table | sdc, constrained and exceptions pass on the final layout and in CI (`signoff --early`); output setup misses on `scan_out[14]` by 44.1 ps at SS in func (4 outputs) | r36 sign-off run, 02b4118; CI |
| layers | signals M2 to M7, M8 and M9 power | flow settings and grid held by the floorplan check | r13, 8e21cfc |
| routing, DRC, LVS | no overflow, no DRC | global route: 223 of overflow left to the detailed router; detailed route: 133,077 violations after the first iteration and 46,582 after the fourth, 46% of them in the column from x = 297 to 324 um; sign-off routing check 46,175 violations, no open net of 128,884; DRC: 1,149 judged markers, 18 of 21 judged rules failing, on the deck's 89 windows; LVS 1,115 shorts, no open (missed); r35: 35,510, 1,280 markers and 1,169; own metal spacing check over the whole die: 6,268 markers (r37, the same RTL and flow built again: 46,969 detailed-route violations after four iterations) (missed) | r36 sign-off run, 02b4118; r35, 029c9a1; `make metal-spacing` (6ccdfb7) on r37 |
| static IR drop, power, antenna | at most 3% per rail | 4.38% on VDD (30.7 mV) and 3.81% on VSS (26.7 mV) at the staging SRAM `u_engine/u_stage_1` (missed; 7.87% and 7.26% in r19, before M8 and M9 were widened); power passes (figure in `runs/signoff.csv`); antenna: no violation, but the kit has no antenna rules; wider M5 straps reached 2.46% by OpenROAD's analysis but left global routing with overflow (r22) | r36 sign-off run, 02b4118; grid trials r21 and global route r22, afe5923 |
| coverage | 90% of lines and branches | 98.9% of lines (1,211 of 1,224), 97.6% of branches (439 of 450); CI runs it on every change | `signoff --only coverage,mutants` on a5ce14f, base revision |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (29 of 30 and 19 of 20) | `signoff --only coverage,mutants` on a5ce14f, base revision |
| four-state reset | no control output unknown after reset | no unknown on the 9 control outputs over 603 cycles (RTL) | `make own-checks`, r36, 02b4118 (RTL of e68d7b9); `make reset-x` in CI |
| final revision | same outline and pins, about 54% | RTL written, 12 of 12 bench runs pass (about 45 s together), in CI (`make bench-final`); coverage 99.0% of lines and 97.8% of branches, mutants 93.3% (28 of 30) and 85% (17 of 20) on 582339b, four survivors listed under Known weaknesses; 119,897 cells after scan, 58.84% in the base outline (missed); placed with +1.5 ps setup at SS and +7.1 ps hold at FF; pin identity check passes on the floorplan databases | final bench 503f9a9, placement r27, 093c323 |

Timing figures are on the parasitics extracted from run r36's routed layout
unless a row says otherwise, and rest on the SRAMs' typical-only views
(derated 10%), so they are estimates; that layout still holds the detailed
router's violations. The figures that `signoff run --record` wrote in r36
are in `runs/signoff.csv`.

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
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants of the base revision and of the final one; the four-state reset simulation; the test of the global-route stage's overflow check (`make route-overflow-test`); the test of the own metal spacing check (`make metal-spacing-test`); the test of synthesis's keep step (`make netlist-keep-test`); synthesis, floorplan and global placement with scan stitching; `signoff --early` on the placed database; the floorplan check with the scan chains |
| `make bench` | `signoff run signoff/rotondo_hqs.toml --only lock,design,bench,coverage,mutants` |
| `make bench-final` | the same for the final revision (`-D revision=final`), whatever `REVISION` is |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `finish` | flow stages into `build/base/`, each rerun only when the content of its inputs changes; synthesis ends with the keep step, which lists proven and remapped modules in `reports/1_synth_keep.txt`; `DETAIL_ROUTE_END_ITER` sets the detailed router's last iteration (from 0; default 3, empty to run it until it converges) |
| `make eco` | the ECO stage on the routed database: electrical, setup and hold repair on extracted parasitics (hold also with `test_mode` at 1), an incremental global route of the changed nets, and a detailed route that keeps every other wire (its last iteration is `DETAIL_ROUTE_END_ITER`'s); should the router stop, it routes again from the guides with every signal wire removed; finishing reads its database |
| `make handoff` | the hand-off views in `build/base/handoff/`: GDS, netlist, DEF, SPEF, the SDC of each mode, an abstract LEF, the pin placement and a timing model (Liberty) at SS, TT and FF, each corner in a session of its own |
| `make drc-map` | the detailed router's violations drawn over the macro outlines and counted by layer and in 27 um columns along the strip (`DRC_RPT`, `DRC_DB`, `DRC_PNG`); fails on a report line it cannot parse or an empty report |
| `make congestion-map` | the global router's overflow drawn over the macro outlines (`CONGESTION_RPT`, `CONGESTION_DB`, `CONGESTION_PNG`) |
| `make signoff` | every stage to GDS, the own checks on the final database, then the full `signoff run` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make own-checks CHECK_DB=... CHECK_GDS=...` | utilization, region density, Vt mix, the four-state reset simulation, and the metal spacing of the whole die on the GDS (`make metal-spacing`) |
| `make scan-shift`, `make clock-report` | scan shift through every chain, and skew and insertion at each corner with the earliest and latest registers, on the clock tree's database by default (`CLOCK_REPORT_SPEF` for a routed one) |
| `make model` | the Murphi models (about 6 minutes, outside CI) |
| `make REVISION=final ...` | the final revision: RTL in `rtl/final/` over the base files, same floorplan and pin scripts; `make pin-identity` compares its pins with the base's |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.

## Open items

Signed-off items: none. The open items, with the run that measured them:

- **Routing.** On the frozen RTL's netlist global routing ends without
  overflow since r17 (M2 0.20 and M4 and M6 0 in the route stage); on the
  repaired netlist, 3.3 points fuller, it ended with 4,332 of overflow
  after three rounds of 50 iterations (r33, `runs/r33-congestion.png`),
  in the column through the west third of `desc_hi`, where the pick's
  arbiter had been placed. With soft blockages over the 18 um north of
  each descriptor SRAM's pin face (commit 89e826c) 38 iterations clear it
  (r34), but they detour the clock leaf nets (hold -334.3 ps at SS before
  repair); the global-route stage therefore stops each route after ten
  iterations and leaves up to 300 of overflow to the detailed router (223
  in r36, in a column north of `desc_hi` under the `axi_rdata` pins, after
  a repair of 2,527 hold buffers). Detailed routing does not converge:
  46,582 violations after four iterations (r36; r35 35,845; r32, on the
  frozen RTL without the blockages, 29,100; in r20 seven iterations left
  16,113, the last removing 8%). 46% of r36's markers lie in the 27 um
  column from x = 297 to 324 um, north of `desc_hi`, where only M2, M4 and
  M6 run along the strip above the SRAMs and only M6 over them, whose
  views obstruct M1 to M4 (design review P3); the strip's ends hold 4 to
  287 a 27 um column (`runs/r36-route-violations.png`). The sign-off routing check counts 46,175 violations and no open net (r36; r35 35,510). The
  deck finds 1,149 judged markers on its 89 windows, and LVS counts 1,115
  shorts (r36). Single-cut via stacks at the straps (r29),
  routability-driven placement and padding of the pin-dense cells (r30),
  both descriptor SRAMs in the north row (r23), the band blockages (r35)
  and capped density in the bands (trials of r36, five to ten times the
  overflow) did not clear it. The next pass has to look at the global
  route's hold repair, which answers the global router's clock detours,
  and at the read data's input nets and hold buffers in that column,
  judged at global route with the stage's own script and on the map after
  four detailed iterations (`make drc-map`).
- **Metal spacing** (r37, r36's RTL and flow built again; the detailed
  route differs from run to run, 46,969 violations after four iterations
  against r36's 46,582): the own check over the whole die finds 6,268
  markers under the layers' smallest spacings, M1 146, M2 1,290, M3 2,967,
  M4 1,374, M5 192, M6 287, M7 12, none on M8 and M9. The M1 ones lie
  between cell pin shapes and the M1 that the detailed router drew over a
  neighbouring pin, 17 nm or 9 nm apart, which the router's own report
  does not list; about half of the others lie at violations that the
  router left. Sign-off's DRC on a second draw of windows (`--seed 1`)
  listed none of the M1.S.1, M2.S.1, M3.S.1 and M5.S.1 kind, though two of
  its windows held such gaps at short edges; that is the 'tool:' reason on
  `rotondo_hqs:drc` in `signoff/pending`, and the own check stands in.
- **Timing on the routed layout** (r36, route stage without the ECO):
  setup -330.8 ps at SS (623 endpoints, TNS -62.41 ns), -123.3 ps at TT
  (18) and -95.6 ps at FF (2) in func, the worst at SS from the
  sequencer's `drain_slot` to a region's `chosen_q` and at TT and FF from
  a bank SRAM's read data into the intake; output setup on `scan_out[14]`
  44.1 ps short at SS; hold -23.1 ps at FF on 15 endpoints, -19.8 ps at TT
  and -10.9 ps at SS, in both modes, all on one scan path. The
  global-route stage ended at -149.9 ps and -23.0 ps; the rest comes with
  the detailed router's detours, which no repair on extracted parasitics
  has seen. The ECO stage keeps the routes of the nets that its repair
  leaves alone, but in r31 its router stopped in the third iteration with
  DRT-1231 on the scan enable pin of an unchanged flop; its fallback
  reroutes every net from the guides, so its repair is off by default.
- **Electrical** (r36): 2,913 pins over the slew limit at SS, 423 at TT and
  338 at FF, worst 0.835 ns, and 7 to 9 pins over their capacitance limit
  at each corner, on the route stage's layout (r35: 2,908 slew pins at
  SS).
- **IR drop** (r36, as r28, r31, r32 and r35): 4.38% on VDD (30.7 mV) and
  3.81% on VSS at the staging SRAM `u_engine/u_stage_1`, against 3%, with
  M8 and M9 at 2 um and M9 at 8 um (7.87% and 7.26% in r19 with the
  narrower grid); the SRAMs draw most of the workload's power, by their
  Liberty with the specification's 23.4 mW added. Wider M5 straps over the
  SRAMs and in the core and M8 at 9.6 um gave 2.46% on VDD by OpenROAD's
  analysis on r19's database (`scripts/grid_trial.tcl`, r21), but global
  routing with them ended with 138 of overflow at the SRAMs' corners
  (r22), so they wait for a floorplan that leaves the corners room.
- **Region density** (r36): with the band blockages the logic moves south
  and east: `centre_south` reaches 72.7% in the final layout (78.5% with
  the final revision's 8%) and `east_flank` 66.3% (71.6%) against 70%
  with the 8%; the tree's buffers and the repairs add 7 points or more
  after placement (r35). The final revision's own placement reaches
  70.4% in `centre_north` (r27).
- **Clock tree** (r36, extracted parasitics of the route stage's layout):
  clock slew 132.0 ps at TT against 60 ps (r32's layout met it at 51.5
  ps), skew 146.6 ps at SS, 125.1 at TT and 119.1 at FF against the own
  bound of 40 ps, mean insertion 714.6 ps at SS against the
  architecture's target of about 300 ps (design review C1), and port
  registers up to 45.9 ps from the mean at SS against the own 30 ps. The
  leaf nets run through the detailed router's unconverged band north of
  the descriptor SRAMs. The input ports' registers need about 60 ps of
  hold delay at FF, because their budgets count from the reference
  register's early arrival with no common-path credit.
- **Utilization after the repairs** (r33): the repaired base netlist is
  15,472 um2 after scan, 53.6% of the frozen outline against 50% (the
  frozen RTL gave 50.26%). The bank FIFOs' later-index compare adds 517
  um2, and the 48 unchanged slots map 442 um2 larger once the timer's RTL
  changes, as a synthesis of the frozen RTL with that repair alone shows.
  The final revision's netlist goes from 58.84% to 61.1% against 54%.
  Synthesizing only the changed modules and keeping the frozen netlist of
  the others, as an ECO would, would keep the slots' mapping. At this
  utilization, with the band blockages of commit 89e826c, global routing
  clears its overflow after 38 iterations (r34) and leaves 35 after ten
  (r35).
- **Cell count** is about twice the specification's estimate: 100,014 cells
  at synthesis of the frozen RTL with 48 slots, the lowest count that the
  specification accepts, and 109,013 with the repairs (r33). Every ASAP7 flop has only an inverted output, which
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
  69.9%; it has not been routed, and no gate-level run has been made on it.
  Its bench, coverage and mutants run in CI (`make bench-final`).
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
    about 90 minutes at 12 threads in the route stage, and again in the ECO
    stage when its repair is on), so `make signoff` gives a layout that still holds the router's
    violations; set empty, the router runs until it converges, which on this
    floorplan it does not approach. A stage's hash includes the value, so
    later targets on a build need the value it was routed with, or the route
    runs again.
  - The detailed router peaks at 40 to 45 GB of the machine's 47; a swap
    file was added on the build machine for it, and no other large run may
    go beside it.
  - The global-route stage stops each route after ten congestion
    iterations and passes up to 300 of overflow to the detailed router,
    and its repair times the nets it changes on placement estimates and
    meets hold on the clock leaf nets as the global router routed them,
    which the detailed router routes differently.
  - The route stage repairs setup at its worst endpoint only
    (`-repair_tns 0`), and its hold buffers and legalisation then cost setup
    again (-29.8 to -98.6 ps at SS in r17).

The open sign-off items are listed in `signoff/pending`.
