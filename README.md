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

*Detailed placement of the frozen base revision on its outline of 486 x 81 um
(run r11, commit be4be28), drawn by `make layout-picture`.*

**Status: not signed off.** The RTL is frozen (below). The flow runs through
scan stitching, placement and the clock tree; global routing still overflows,
so detailed routing, GDS and the full sign-off run have not been made. The
open items are listed below and in `signoff/pending`.

The route stage (thirty overflow iterations of global routing) was started on
the clock tree's database of run r11 and stopped at iteration 22 after about
65 minutes, before it reported, to leave the session's end clear; it decided
nothing.

The chain order by nearest flop within clock-gate groups and the SRAMs' own
clock buffers were merged after run r11 and have run only on the earlier
netlist (run r07), not yet on the frozen one.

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
| core clock at SS (0.63 V, 100 C) | 1.111 ns, 33 ps setup uncertainty, 5% OCV | setup WNS +9.4 ps, TNS 0 after detailed placement; FF +193.6 ps | r11, be4be28 |
| hold | met at FF, 8 ps uncertainty | +5.7 ps at FF, +21.0 ps at SS after placement | r11, be4be28 |
| grant loop slack | at least 80 ps (base) | +518.4 ps after placement | r06, 7b5cd6a |
| doorbell rate, sustained | 100% | 100.00% over 2,402 cycles with swaps running | bench workload, 388811e |
| dispatch rate, sustained | 100% | 100.00% over the same window; 100% for a lone queue in each of the 48 slots | bench workload and latency, 388811e |
| doorbell to first request | at most 9 cycles | 9 cycles | bench latency, 388811e |
| cells after scan | about 47,000 (estimate) | 100,014 at synthesis, 15,588 scan flops (over the estimate, within the sign-off size bar) | r11, be4be28 |
| utilization | 50% on the base netlist | 50.2% at 486 x 81 um | r11, be4be28 |
| region density | room for the final revision's 8% | 53.4% to 57.5%, at most 62.1% with 8% | r11, be4be28 |
| Vt mix | SLVT at most 32% of cells | 26.5% of placed cells | r11, be4be28 |
| clock tree | trunk to the middle, balanced branches, leaf trees; clock slew at most 60 ps at TT | skew 66.6 ps at SS (own bound 40 ps), mean insertion 650.6 ps, clock slew 85.9 ps at TT (missed) | r11, 8b14d26 |
| setup and hold after the tree | as above | setup -15.7 ps at SS (TNS -22 ps), hold -26.6 ps at FF (missed) | r11, 8b14d26 |
| scan | 16 chains by location, chain 15 on `ref_clk` alone | 15 chains of 1,038 to 1,039 `clk` flops and 10 `ref_clk` flops; shift simulation passes 256 bits through every chain of the tree's netlist | r11, `make scan-shift`, 8b14d26 |
| port budgets, drivers, loads | as the specification's table | `signoff --early`: sdc, constrained, exceptions pass | CI |
| layers | signals M2 to M7, M8 and M9 power | flow settings and grid held by the floorplan check | r11, be4be28 |
| routing | no overflow, no DRC | global route of the placement (no tree, five overflow iterations): 40,922 overflow, down from 534,717 | r10, 8681874 |
| static IR drop | at most 3% per rail | not run (no routed database) | |
| coverage | 90% of lines and branches | 98.9% of lines, 97.3% of branches | CI dry run, bf60dca |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | CI dry run, bf60dca |
| four-state reset | no control output unknown after reset | no unknown on the 9 control outputs over 603 cycles (RTL) | `make reset-x`, bf60dca |

Timing figures are at placement with ideal clocks and placement parasitics,
and rest on the SRAMs' typical-only views (derated 10%), so they are
estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hqs_pkg.sv` holds `NUM_SLOTS` and the field layouts |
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
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `finish` | flow stages into `build/base/`, each rerun only when the content of its inputs changes |
| `make signoff` | every stage to GDS, the own checks on the final database, then the full `signoff run` |
| `make own-checks CHECK_DB=...` | utilization, region density, Vt mix and the four-state reset simulation |
| `make scan-shift`, `make clock-report` | scan shift through every chain and skew and insertion at each corner, on the clock tree's database by default |
| `make model` | the Murphi models (about 6 minutes, outside CI) |
| `make REVISION=final ...` | the final revision (not yet written) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.

## Open items

Signed-off items: none. The open items, with the run that measured them:

- **Routing congestion.** Global routing of the frozen placement still
  overflows (40,922 after five iterations, r10), so the route stage stops
  before detailed routing, and no GDS, extracted timing, IR drop, power or DRC
  exists yet. The cause is horizontal demand across the SRAM columns in the
  centre: about 2,800 nets cross the ``desc_hi`` column, which offers about
  2,500 tracks. The slot fields, once the largest share, now reach the centre
  through one multiplexer a region (r09). The grant loop's own logic, spread
  towards the slots, is now the largest group there (r10).
- **Clock tree.** Skew at the registers is 66.6 ps at SS against the own bound
  of 40 ps, clock slew 85.9 ps at TT against sign-off's 60 ps, and hold repair
  after the tree stopped at -26.6 ps at FF on AXI4 inputs (r11).
- **Setup after the tree** is -15.7 ps at SS (TNS -22 ps), from the slots'
  pending reports into the grant loop's level registers (r11).
- **Cell count** is about twice the specification's estimate: 100,014 cells
  at synthesis of the frozen RTL with 48 slots, the lowest count that the
  specification accepts. Every ASAP7 flop has only an inverted output, which
  costs most flops an inverter. The sign-off size bar (1.5 times the
  specification's ceiling of 94,000) is not exceeded. The outline is
  therefore 486 x 81 um instead of the plan's 384 x 64 um.
- **Not written yet**: the final revision (`designs/` has the base revision
  only) and the pin identity check between the revisions.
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
