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

*Detailed placement of the base revision on the trial outline of 486 x 81 um
(run r05, commit 13db0a6), drawn by `make layout-picture`.*

**Status: not signed off.** The RTL, testbench and protocol models are
complete; the flow runs through placement. Clock tree, routing, GDS and the
full sign-off run are not done yet, and the items that are open are listed
below and in `signoff/pending`.

## Targets and measured results

Each figure names the commit and the run that produced it. Run records are in
`runs/`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.111 ns, 33 ps setup uncertainty, 5% OCV | setup WNS -147.7 ps, TNS -32.7 ns after detailed placement (not met); FF +109.0 ps | r05, 13db0a6 |
| hold | met at FF, 8 ps uncertainty | +9.4 ps at FF, +27.6 ps at SS after placement | r05, 13db0a6 |
| grant loop slack | at least 80 ps (base) | +179.5 ps after placement | r05, 13db0a6 |
| doorbell rate, sustained | 100% | 100.00% over 2,402 cycles with swaps running | bench workload, 13db0a6 |
| dispatch rate, sustained | 100% | 100.00% over the same window | bench workload, 13db0a6 |
| doorbell to first request | at most 9 cycles | 8 cycles | bench latency, 13db0a6 |
| cells after scan | about 47,000 (estimate) | 104,084 at synthesis with 48 slots, 14,005 scan flops (over) | r05, 13db0a6 |
| utilization | 50% on the base netlist | 50.6% at 486 x 81 um (trial outline, not yet frozen) | r05, 13db0a6 |
| Vt mix | SLVT at most 32% of cells | 29.2% of placed cells | r05, 13db0a6 |
| port budgets, drivers, loads | as the specification's table | `signoff --early`: sdc, constrained, exceptions pass | CI, 1ef4694 |
| layers | signals M1 to M7, M8 and M9 power | flow settings and grid held by the floorplan check | r05, 13db0a6 |
| static IR drop | at most 3% per rail | not run (no routed database) | |
| coverage | 90% of lines and branches | 98.8% of lines, 97.2% of branches | signoff, 13db0a6 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | signoff, 13db0a6 |

Timing figures are at placement with ideal clocks and placement parasitics,
and rest on the SRAMs' typical-only views (derated 10%), so they are
estimates. The region densities after placement are 56.7% to 62.7%, and at
most 67.7% with the 8% that the final revision needs (r05).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hqs_pkg.sv` holds `NUM_SLOTS` and the field layouts |
| `models/` | simulation models of the three SRAM macros and the clock-gate cell |
| `model/`, `tb/` | reference model and the self-checking testbench (top `hqs_tb`) |
| `murphi/` | Murphi models of the doorbell, map, unmap and return protocol |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own copy |
| `flow/`, `flow.mk` | synthesis set-up (ORFS) and the Tcl stages: floorplan, macros, pins, taps, grid, scan swap, placement |
| `scripts/` | the floorplan check and other own checks |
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
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants; synthesis, floorplan and global placement; `signoff --early` on the placed database; the floorplan check |
| `make bench` | `signoff run signoff/rotondo_hqs.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make global_place`, `make place` | flow stages into `build/base/`, each rerun only when the content of its inputs changes |
| `make model` | the Murphi models (about 10 minutes, outside CI) |
| `make REVISION=final ...` | the final revision (not yet written) |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.

## Open items

Signed-off items: none. The open items, with the run that measured them:

- **Setup at SS** misses by 147.7 ps after placement (r05). The remaining
  paths are broadcasts from the centre to slots up to 240 um away (update
  buses, the engine's slot commands). The planned fix is a repeater register in
  each region, which uses the spare stage of the 9-cycle latency.
- **Cell count** is about twice the specification's estimate (r01, r03, r05),
  with 48 slots, the lowest count that the specification accepts. Every ASAP7
  flop has only an inverted output, which costs most flops an inverter. The
  signoff size bar (1.5 times the specification's ceiling of 94,000) is not
  exceeded. The outline therefore grew from the plan's 384 x 64 um to
  486 x 81 um at 50% utilization.
- **Routing congestion**: a first global route without overflow iterations
  loaded M2 to 160% and M4 to 126% along the macro row (r05). The floorplan must
  be revisited before routing.
- **Not written yet**: scan stitching, clock tree, routing, finishing and GDS,
  the final revision (`designs/` has the base revision only), the scan shift
  simulation, the four-state reset simulation, `make signoff` to GDS, RTL
  freeze.
- **Known weaknesses**: the reset epoch has no reset by design, so a four-state simulation carries
it as unknown, and the planned four-state reset check must allow for the epoch
bits of requests and the returns compared against them; a map packet that finds no victim waits, and the packets behind
  it wait too; two mutants survive with no port-visible change (r05 notes);
  the bench does not check that a return to a free slot is dropped or that the
  first tick after a reset is ignored.

The open sign-off items are listed in `signoff/pending`.
