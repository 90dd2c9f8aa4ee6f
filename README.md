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

**Status: not signed off.** The RTL is frozen (below). The flow runs through
scan stitching, placement and the clock tree, and the route stage is split
into global routing and detailed routing. The macro row was changed after the
first global routes overflowed in the SRAM columns at the middle of the strip
(run r12): the staging pair now stands west of `desc_lo`, and the centre
between the descriptor SRAMs holds no macro. The global router now keeps all
of M6, 95% of M4 and 75% of M2, and only the clock trunk keeps a non-default
rule (run r15). On the placed database five iterations then leave 377 of
overflow instead of 6,389, and the route stage on the clock tree's database
left 91 after sixty iterations, all in one strip at the west edge of the band
above `desc_hi` (commit cf494d1). Trials of run r16 showed that this strip
is two full-height gcell columns under grid straps, and that more tracks for
the router in and around the descriptor SRAMs' columns did not end the route
within 55 to 120 iterations: with no clock rule and 13% more M2 than r15,
thirty iterations left 765 along the edges of both descriptor SRAMs. No
global route has yet ended without overflow, so detailed routing, GDS and
the full sign-off run have not been made. The channels beside the macros
are now 15 um instead of 19 um, which widens the centre from 54.7 to 78.7 um
so that the grant loop's logic stays clear of `desc_hi`'s column: five
iterations on the placed database leave 110 instead of 377, and a short
global route of its clock tree leaves 98 against 307 on the tree of r14
with the route stage's settings (r16). The route stage has not yet run on
this floorplan. A sign-off pass on an unrouted
finish of the tree's database (r16) ran every check once; the structure and
crossing items that it found are now listed with their reasons.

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
| core clock at SS (0.63 V, 100 C) | 1.111 ns, 33 ps setup uncertainty, 5% OCV | setup WNS +4.7 ps, TNS 0 after detailed placement; +4.8 ps, TNS 0 after the tree and its repair | r16, 35fc3d3 |
| hold | met at FF, 8 ps uncertainty | +6.2 ps at FF after placement; +8.0 ps at FF after the tree, with 3,894 hold buffers | r16, 35fc3d3 |
| grant loop slack | at least 80 ps (base) | +518.4 ps after placement | r06, 7b5cd6a |
| doorbell rate, sustained | 100% | 100.00% over 2,402 cycles with swaps running | bench workload, 75ca427 |
| dispatch rate, sustained | 100% | 100.00% over the same window; 100% for a lone queue in each of the 48 slots | bench workload and latency, 75ca427 |
| doorbell to first request | at most 9 cycles | 9 cycles | bench latency, 75ca427 |
| cells after scan | about 47,000 (estimate) | 100,014 at synthesis, 15,588 scan flops (over the estimate, within the sign-off size bar) | r13, 8e21cfc |
| utilization | 50% on the base netlist | 50.3% at 486 x 81 um | r13, 8e21cfc |
| region density | room for the final revision's 8% | 51.5% to 58.4%, at most 63.1% with 8% | r13, 8e21cfc |
| Vt mix | SLVT at most 32% of cells | 26.4% of placed cells | r13, 8e21cfc |
| clock tree | trunk to the middle, balanced branches, leaf trees; clock slew at most 60 ps at TT | clock slew 45.9 ps at TT, skew 64.6 ps at SS (own bound 40 ps, missed), mean insertion 612.7 ps at SS, setup +4.8 ps at SS and hold +8.0 ps at FF after its repair | r16, script of cc8f44b on the floorplan of 35fc3d3 |
| scan | 16 chains by location, chain 15 on `ref_clk` alone | 15 chains of 1,038 to 1,039 `clk` flops and 10 `ref_clk` flops; shift simulation passes 256 bits through every chain of the tree's netlist | r13, `make scan-shift`, 8e21cfc |
| port budgets, drivers, loads | as the specification's table | `signoff --early`: sdc, constrained, exceptions pass | CI |
| layers | signals M2 to M7, M8 and M9 power | flow settings and grid held by the floorplan check | r13, 8e21cfc |
| routing | no overflow, no DRC | route stage on the tree's database, sixty iterations: 91 overflow (5,558 after thirty iterations on the placement in r13, 50,749 after five before the macro row change); with more M2 and M4 and no clock rule, 765 after thirty; not detailed-routed | r15, cf494d1 on the tree of r14; r16 |
| static IR drop | at most 3% per rail | not run (no routed database) | |
| coverage | 90% of lines and branches | 98.9% of lines, 97.3% of branches | `make bench`, 75ca427 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | `make bench`, 75ca427 |
| four-state reset | no control output unknown after reset | no unknown on the 9 control outputs over 603 cycles (RTL) | `make reset-x`, 75ca427 |
| final revision | same outline and pins, about 54% | RTL written, 12 of 12 bench runs pass (about 35 s together); 119,910 cells at synthesis, 58.8% in the base outline (missed); pin identity check passes on the floorplan databases | final bench 503f9a9, synthesis 6be85ed |

Timing figures are at placement with ideal clocks and placement parasitics,
and rest on the SRAMs' typical-only views (derated 10%), so they are
estimates.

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
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `finish` | flow stages into `build/base/`, each rerun only when the content of its inputs changes |
| `make congestion-map` | the global router's overflow drawn over the macro outlines (`CONGESTION_RPT`, `CONGESTION_DB`, `CONGESTION_PNG`) |
| `make signoff` | every stage to GDS, the own checks on the final database, then the full `signoff run` |
| `make own-checks CHECK_DB=...` | utilization, region density, Vt mix and the four-state reset simulation |
| `make scan-shift`, `make clock-report` | scan shift through every chain and skew and insertion at each corner, on the clock tree's database by default |
| `make model` | the Murphi models (about 6 minutes, outside CI) |
| `make REVISION=final ...` | the final revision: RTL in `rtl/final/` over the base files, same floorplan and pin scripts; `make pin-identity` compares its pins with the base's |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.

## Open items

Signed-off items: none. The open items, with the run that measured them:

- **Routing.** No global route has ended without overflow, so the route stage
  stops before detailed routing, and no GDS, extracted timing, IR drop, power
  or DRC exists yet. The route stage of commit cf494d1 on the tree's database
  (r15) ran thirty iterations, disabled the trunk rule of one net, ran thirty
  more and stopped with 91 (M2 22, M4 37, M6 31) in two gcell columns at the
  west edge of `desc_hi`, each under a grid strap whose via stacks take M2,
  M4 and M6 tracks (r16). The nets there are mostly the grant loop's, the
  AXI4 read data and the banks' table words. In r16 the route stage with M2
  and M4 given more tracks everywhere or across the descriptor SRAMs' columns
  did not converge: one trial ended with 1,245 after 120 iterations (about 2
  to 3.5 minutes each), five were stopped by hand after 55 to 103, and the
  router gave up the trunk rule of the trunk nets that cross a descriptor
  SRAM on M6 (`net5593`, `net5612`, `net5605`). With no clock rule
  and M2 at 0.15, thirty iterations left 765 along the edges of both
  descriptor SRAMs. The router's `-use_cugr` option is not usable: it
  reported about 48,000 nets with overflow on this database at every setting
  and raised no error. Routability-driven global placement raised the
  placed database's overflow after five iterations from 377 to 491 (RUDY) and
  581 (router-based), and a floorplan with the descriptor SRAMs at the strip's
  ends raised it to 1,137. The limit is the number of nets that cross a
  descriptor SRAM's column: about 2,000 by their pins' boxes on the placed
  database, against about 2,500 horizontal tracks counted by pitch (before
  the grid's blockages and the router's adjustments) in the band above the
  SRAM and on M6 over it. A trial
  that moved the AXI4 pins over the staging pair and removed the core grid's
  M6 straps gave 342 against 377 (r15, branch `trial-axi-west`).
- **Clock tree.** The reworked script (r14, now in `flow/cts.tcl`) met setup
  (+4.8 ps at SS), hold (+8.0 ps at FF) and clock slew (45.9 ps at TT) on the
  floorplan of r16 with 3,894 hold buffers, but its skew at SS is 64.6 ps
  against the own bound of 40 ps (63.9 ps in r14, 39.3 ps on the placement of
  r11). Its stage takes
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

The open sign-off items are listed in `signoff/pending`.
