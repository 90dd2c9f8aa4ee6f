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

![placed layout](runs/layout_placed.png)

*Detailed placement of the frozen base revision on its outline of 486 x 81 um,
with 15 um channels and the centre of 78.7 um between the descriptor SRAMs
(run r16, commit 35fc3d3), drawn by `make layout-picture`.*

**Status: not signed off.** The RTL is frozen (below). The flow runs from
synthesis through scan stitching, placement, the clock tree and global
routing; detailed routing has not yet converged, so no GDS exists and the
full sign-off run has not been made on a routed layout. Global routing now
ends without overflow: with all of M4 and 80% of M2 for the router, the route
stage converged after 13 iterations (982 s, r17), where 95% of M4 and 75% of
M2 had left 16 in one column of grid straps over `desc_lo` after thirty.
Timing on global-route parasitics after the route stage's repair is -98.6
ps of setup at SS (in the grant loop) and -7.9 ps of hold at FF (r17). The
detailed router's first iteration on that database takes 51 to 56 minutes at
12 threads, peaks at 40 GB of the machine's 47 and leaves 100,775 violations,
mostly on M2 and M4; both runs of it were stopped in the second iteration
(r17). A scripted ECO stage for the routed database (`make eco`) is written
but has not run on a routed database.

The final revision (deadline class) is written: its RTL in `rtl/final/` over
the frozen base files, its design description, and bench scenarios written from
the interface by another engineer. All twelve of its bench runs pass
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
| core clock at SS (0.63 V, 100 C) | 1.111 ns, 33 ps setup uncertainty, 5% OCV | setup WNS +4.7 ps, TNS 0 after detailed placement; +4.8 ps, TNS 0 after the tree and its repair (placement parasitics); -98.6 ps, TNS -4.29 ns on global-route parasitics after the route stage's repair (missed) | r16, 35fc3d3; r17, e709d2a |
| hold | met at FF, 8 ps uncertainty | +6.2 ps at FF after placement; +8.0 ps at FF after the tree, with 3,894 hold buffers; -7.9 ps at FF at global route after 688 more (missed) | r16, 35fc3d3; r17, e709d2a |
| grant loop slack | at least 80 ps (base) | +518.4 ps after placement | r06, 7b5cd6a |
| doorbell rate, sustained | 100% | 100.00% over 2,402 cycles with swaps running | bench workload, 75ca427 |
| dispatch rate, sustained | 100% | 100.00% over the same window; 100% for a lone queue in each of the 48 slots | bench workload and latency, 75ca427 |
| doorbell to first request | at most 9 cycles | 9 cycles | bench latency, 75ca427 |
| cells after scan | about 47,000 (estimate) | 100,014 at synthesis, 15,588 scan flops (over the estimate, within the sign-off size bar) | r13, 8e21cfc |
| utilization | 50% on the base netlist | 50.3% at 486 x 81 um | r13, 8e21cfc |
| region density | room for the final revision's 8% | 51.5% to 58.4%, at most 63.1% with 8% | r13, 8e21cfc |
| Vt mix | SLVT at most 32% of cells | 26.4% of placed cells | r13, 8e21cfc |
| clock tree | trunk to the middle, balanced branches, leaf trees; clock slew at most 60 ps at TT; under 40 ps of skew and about 300 ps of insertion at SS | clock slew 45.9 ps at TT, skew 64.6 ps at SS (own bound 40 ps, missed), mean insertion 612.7 ps at SS (own bound 330 ps, missed), setup +4.8 ps at SS and hold +8.0 ps at FF after its repair | r16, script of cc8f44b on the floorplan of 35fc3d3 |
| scan | 16 chains by location, chain 15 on `ref_clk` alone | 15 chains of 1,038 to 1,039 `clk` flops and 10 `ref_clk` flops; shift simulation passes 256 bits through every chain of the tree's netlist | r13, `make scan-shift`, 8e21cfc |
| port budgets, drivers, loads | as the specification's table | `signoff --early`: sdc, constrained, exceptions pass | CI |
| layers | signals M2 to M7, M8 and M9 power | flow settings and grid held by the floorplan check | r13, 8e21cfc |
| routing | no overflow, no DRC | global route: no overflow after 13 iterations (16 after thirty with 95% of M4; 91 after sixty in r15 before the wider centre); detailed route: 100,775 violations after the first iteration, not converged, stopped | r17, e709d2a |
| static IR drop | at most 3% per rail | not run (no routed database) | |
| coverage | 90% of lines and branches | 98.9% of lines, 97.3% of branches | `make bench`, 75ca427 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | `make bench`, 75ca427 |
| four-state reset | no control output unknown after reset | no unknown on the 9 control outputs over 603 cycles (RTL) | `make reset-x`, 75ca427 |
| final revision | same outline and pins, about 54% | RTL written, 12 of 12 bench runs pass (about 35 s together); 119,910 cells at synthesis, 58.8% in the base outline (missed); pin identity check passes on the floorplan databases | final bench 503f9a9, synthesis 6be85ed |

Timing figures are at placement or global route as each row says, and rest
on the SRAMs' typical-only views (derated 10%), so they are estimates.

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
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `finish` | flow stages into `build/base/`, each rerun only when the content of its inputs changes; `DETAIL_ROUTE_END_ITER` sets the detailed router's last iteration (from 0) for a first look |
| `make eco` | the ECO stage on the routed database: timing repair on extracted parasitics and an incremental route of the changed nets; not in the chain to GDS, not yet run on a routed database |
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
  M4 0 in the route stage; 13 iterations, 982 s). Before that, the route
  stage's last overflow always sat in the gcell columns of the core grid's
  M5 strap pairs, whose via stacks take M2 and M4 tracks at every row, in the
  narrowest band that the nets along the strip must use: at `desc_hi`'s west
  edge in r15 (91 after sixty iterations), over `desc_lo` in r17 (16 after
  thirty). Earlier trials (r16) with region adjustments, no clock rule,
  `-use_cugr`, routability-driven placement or SRAMs at the strip's ends did
  not converge. Detailed routing is the open part: the router's first
  iteration on the route stage's database takes 51 to 56 minutes at 12
  threads, peaks at 40 GB of the machine's 47 and leaves 100,775 violations
  (M2 end-of-line keep-out and shorts above all, then M4), and both runs were
  stopped in the second iteration, so no routed database, GDS, extraction, IR
  drop, power or DRC exists yet (r17). A repair stage at global route (every setup endpoint,
  then hold, then setup, with a new global route) was tried and withdrawn
  when its global route had not converged after thirty iterations (r17).
- **Clock tree.** The reworked script (r14, now in `flow/cts.tcl`) met setup
  (+4.8 ps at SS), hold (+8.0 ps at FF) and clock slew (45.9 ps at TT) on the
  floorplan of r16 with 3,894 hold buffers, but its skew at SS is 64.6 ps
  against the own bound of 40 ps (63.9 ps in r14, 39.3 ps on the placement of
  r11); the earliest register (`u_bank_6/work_addr[2]`, 580.2 ps) and the
  latest (`u_bank_3`'s idle bits behind a work-word gate, 644.7 ps) lie 32
  ps either side of the mean, and the middle 98% spread over 41.8 ps. Its
  mean insertion at SS is 612.7 ps against the architecture's target of
  about 300 ps (design review C1): on one path the trunk from the west-end
  pin reaches the middle at 206 ps and the tap at 380 ps. Its stage takes
  about 52 minutes. The input ports' registers need about 60 ps of hold delay
  at FF, because their budgets count from the reference register's early
  arrival with no common-path credit. The script of r11, used in r13, gave
  110.6 ps of skew, -21.0 ps of setup and 5,537 hold buffers.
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
  - The route stage repairs setup at its worst endpoint only
    (`-repair_tns 0`), and its hold buffers and legalisation then cost setup
    again (-29.8 to -98.6 ps at SS in r17).

The open sign-off items are listed in `signoff/pending`.
