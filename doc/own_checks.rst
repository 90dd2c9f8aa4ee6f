Own checks
==========

Sign-off measures most of the targets, but six of them fall to short scripts
of our own: a four-state reset simulation, the Vt mix, the utilization with the
outline it implies, the density of each floorplan region, the identity of
the pins between the two revisions, and the metal spacing of the whole die. Each prints what it checked with its
figures, ends on a line with PASS or FAIL, and exits non-zero on a miss. A
missing tool, file or database, a script error and a line that the script
cannot read all count as a miss.

``make own-checks`` runs the first four on the database in ``CHECK_DB``, which
defaults to the revision's final database (``build/$(REVISION)/final/final.odb``)
and falls back to nothing, and the metal spacing check on the GDS in
``CHECK_GDS`` (``build/$(REVISION)/final/final.gds``, no fallback either). Each check also has its own target. The pin identity
check reads one database of each revision, so it runs only from its own target,
``make pin-identity``. Reports are kept in ``build/$(REVISION)/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - target
     - script
     - reads
     - limit
   * - ``reset-x``
     - ``scripts/reset_x/``
     - the RTL, the macro and clock gate models
     - no control output unknown
   * - ``vt-mix``
     - ``scripts/vt_mix.tcl``
     - ``CHECK_DB``
     - SLVT at most 32% of cells
   * - ``utilization``
     - ``scripts/utilization.tcl``
     - ``CHECK_DB``, ``REVISION``
     - 50% (base) or 54% (final), within 2 points
   * - ``own-region-density``
     - ``flow/region_density.tcl``
     - ``CHECK_DB``
     - 70% per region with the final revision's 8%
   * - ``pin-identity``
     - ``scripts/pin_identity.tcl``
     - ``PIN_BASE_DB``, ``PIN_FINAL_DB`` (the floorplan databases by default)
     - the same ports, directions, layers and pin boxes
   * - ``metal-spacing``
     - ``scripts/metal_spacing/``
     - ``CHECK_GDS``
     - no gap under each metal layer's smallest spacing, over the whole die

Reset simulation
----------------

We simulate the RTL in Icarus Verilog with every flop starting unknown, the way
silicon powers up. All three resets start low. ``rst_n`` and ``axi_aresetn`` are
held for four ``clk`` cycles and ``ref_rst_n`` for four ``ref_clk`` cycles, the
minimum in *Rotondo-HQS interface*, Resets. The inputs stay idle throughout: every
valid low, every ready high, and every data input unknown, which the interface
allows while its valid is low.

The control outputs are judged at each falling edge from the second rising edge
after the edge at which ``rst_n`` is first sampled low, where the interface
defines them, for 603 cycles. They are ``db_ready``, ``cfg_req_ready``,
``cfg_rsp_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``,
``axi_rready``, ``axi_bready`` and ``disp_valid``. Any X or Z on one of them is
a miss. So is a data output that is unknown while its valid is high, and so is
``db_ready`` or ``cfg_req_ready`` rising outside 256 to 270 cycles after
``rst_n`` is sampled high, because a run in which they never rise shows nothing
of the block out of reset. Data outputs that are unknown while their valid is
low are counted and listed apart.

The RTL's own assertions fire on unknown operands in the first three cycles,
before the units' copies of the core reset are known. Those are listed and
allowed. Any assertion message from the fourth edge on is a miss.

Note that an RTL simulation is optimistic about unknowns, because an ``if`` on an
unknown condition takes its else branch. A register that feeds back on itself
without a reset still shows up, but logic that only a netlist simulation would
show unknown can pass here.

The reset epoch has no reset by design. It is unknown in every judged cycle,
since each ``rst_n`` pulse adds one to an unknown value, and it would appear in
bits 103:102 of every dispatch request. With the inputs idle no request is
issued, so it reaches no port in this run.

Vt mix
------

The script counts every standard cell of the database by the flavour in its
name (``_L``, ``_SL`` or ``_R``). Taps, fill, decaps and antenna diodes carry no
logic and are listed apart, as are the macros. A standard cell whose name has
no flavour is a miss. The specification's limit is SLVT at most 32% of the
cells. The share of cell area is printed next to it and not judged.

Utilization
-----------

Utilization is the standard-cell area of the netlist after scan over the core
area outside the macros. The script sorts every cell by its name. Synthesis
names its cells ``_N_`` or after a register (a ``$`` in the name), and the RTL
instantiates only the clock gate cells (``u_icg``). Cells that the flow adds
carry the prefix of the command that added them (``wire``, ``load_slew``,
``rebuffer``, ``hold``, ``input``, ``output``, ``scan_enable`` and others), or
the names that the clock tree script gives its buffers (``clk_trunk``,
``clk_tap``, ``clk_sram``, ``clk_gate_delay``, ``clk_register_delay``), and
are listed with their counts. A name's last level follows its last unescaped
``/``, since the tree builder names its buffers after the nets they drive,
with the hierarchy's ``/`` escaped. Taps, fill and decaps are listed apart. A
cell that fits none of these is a miss, so that no cell is counted on the
wrong side; on the routed database of r18 the check first stopped on 4,213
tree buffers that it did not know yet. On a placed database the netlist cells have the sizes that repair gave
them, which is why r05's figure is 0.2 points above its floorplan's.

The target is 50% for the base revision and 54% for the final one. The outline
is rounded to whole microns at 6:1, and a one-micron step of the die height
moves the utilization by about 1.6 points at this size, so the check allows 2.
The script also derives the outline that the netlist gives at the target: the
die height *h* solves (6\ *h* - 2\ *m*)(*h* - 2\ *m*) = *A*, where *m* is the core
margin of the database and *A* is the netlist area over the target plus the
macro area.

Region density
--------------

The core splits into six regions along the strip: the two ends outside the
macro row, the two flanks with the bank pairs and their channels, and the
centre from ``desc_lo`` to ``desc_hi``, cut into a north band above the
descriptor SRAMs and the rest below it. A region's density is the area of its
placed cells (taps aside) over the area of the rows inside it, with each cell
counted where its centre lies. A slot belongs to the region that holds most of
its cells.

The final revision adds about 8% to the cells of every region, since it fits at
54% where the base fits at 50% and its counters sit in the slots, which are
spread over all regions. Global placement spreads cells to a target density of
70%. A region above 70% with the 8% would hold more than the placer gives any
region, and the final revision's cells would spill out of it, away from the
pick. A region above the limit, an unplaced cell or a cell outside every region
is a miss.

Pin identity
------------

The final revision must keep the base revision's pin list and pin positions, so
that chip integration can swap one for the other. Both revisions place their
pins with the same script from the outline and the port names alone, and this
check confirms the result on the databases. It reads the base and the final
database (``PIN_BASE_DB`` and ``PIN_FINAL_DB``), lists every port of each with
its direction, signal type and every pin box with its layer, in database units,
and compares the two lists. The supply ports are included, since their M9
straps are the block's supply pins. A port found in one revision only, a port
without a pin box, and any difference in direction, type, layer or box is a
miss. The floorplan databases are enough, because only the floorplan stage
places pins, and the check can be run on any later pair as well.

.. list-table:: Pin identity on the floorplan databases
   :header-rows: 1

   * - databases
     - ports
     - result
   * - base (frozen RTL) against final (commit 6be85ed)
     - 814 (812 signal ports, ``VDD``, ``VSS``)
     - PASS, no port differs

Scan chains, scan shift and the clock tree
------------------------------------------

Three more checks cover scan and the clock. The floorplan check
(``scripts/floorplan_check.tcl``, run by ``make ci`` on the global placement)
follows every chain from ``scan_in[i]`` to ``scan_out[i]`` and fails unless
there are 16 chains, chains 0 to 14 hold only ``clk`` flops and are balanced
within one flop, chain 15 holds the ``ref_clk`` flops alone, no chain ends on a
synchronizer's first stage, and every scan flop is on a chain. A utilization
miss that ``signoff/pending`` lists under ``utilization`` is printed as
``LISTED`` and not counted, as sign-off treats its open items, so the check
still fails on every other miss and on an unlisted utilization.

``make scan-shift`` writes the netlist of a database (the clock tree's by
default, ``SCAN_SHIFT_DB``), simulates it in Icarus Verilog with cell models
written by Yosys from the typical Liberty, and in shift mode pushes 256 bits
through every chain, comparing what comes out at ``scan_out`` after the chain's
length with the inversion of each chain accounted. The chain lengths come from
the stitching report, not from a list in the script.

``make clock-report`` measures the arrival of ``clk`` and ``ref_clk`` at every
register at the slow, typical and fast corners (``CLOCK_REPORT_DB``), and fails
on a clock with no tree, a skew at the registers above 40 ps, port registers
more than 30 ps from the mean arrival, a mean insertion above 330 ps at the
slow corner (the architecture's target of about 300 ps, with 10% for its
"about"), or a clock slew above 60 ps at the typical corner, which is the
specification's limit.

The chain checks and the scan shift were seen to fail on a netlist with one
chain link moved (run r07): the floorplan check reported four misses and the
shift simulation failed on chain 3. The clock report reports four misses on
the first tree (run r11). The insertion bound fails on the tree of run r16
(612.7 ps at SS).

Global-route overflow
---------------------

The global-route stage (``flow/global_route.tcl``) reads the total overflow
from the congestion table that the router prints after each full route, and
stops the stage when the total is over its limit of 300 or when no table can
be read. ``make route-overflow-test`` (``scripts/test_route_overflow.tcl``,
run by ``make ci``) takes that procedure from the stage script and feeds it a
table within the limit, one over it, a table with a garbled total and an
output with no table; it passes only if the first is returned and the other
three stop the stage. It failed on two altered copies of the stage script
(run r35): one that read a missing table as no overflow (the garbled and
missing cases passed) and one that allowed ten times the limit (the case over
the limit passed).

Metal spacing
-------------

Sign-off's DRC runs the flow's KLayout deck for ASAP7 on sampled windows of
the die (89 of 441 windows of 10 um on this outline), so most of the layout
is not read by it, and it leaves out gaps at short edges inside its windows:
on run r39b's GDS the same measurement on each of its windows finds 427 M2
and 833 M3 gaps under 18 nm, and sign-off's list holds no M2 spacing marker
and no M3.S.1 to M3.S.5 marker. The check here measures metal spacing over
the whole die, short edges included, and nothing more: it is no DRC deck.
On r39b's GDS it finds 4,541 markers, each a violation that the detailed
router reported and left (``runs/r39-netlist-keep.rst``).

``scripts/metal_spacing/spacing.drc`` measures, in KLayout, flat and in tiles
of 40 um over the whole die, every gap in the drawn metal (datatype 0 of the
flow's layer map) under the smallest spacing that the kit's rules allow on
that layer, whatever the lengths of the facing edges: 18 nm on M1 to M3, in
all directions (Euclidean, as the kit's rules for those layers), 24 nm on
M4 and M5, 32 nm on M6 and M7 and 40 nm on M8 and M9, between facing edges
(projection, as the kit's rules for those layers; the across-track rule S.1
is the smallest of each). A gap under that floor breaks one of the kit's
rules whichever edges face it, so every marker is a violation. A gap that
only a rule for shorter edges forbids, such as 20 nm between two line ends
on M1, is not looked for.

``scripts/metal_spacing/run.py`` counts the drawn shapes on each layer, runs
the deck, and reads its report database: for each layer the number of
markers (a pair found from two tiles counts once) and the first eight places
in um, then ``PASS`` or ``FAIL``. It exits 1 on any marker, and 2 when it
cannot judge: a missing GDS or KLayout, a KLayout error, a missing report, a
category or marker it cannot read, a layout with more than one top cell or
with no drawn shape on one of the nine layers.

``make metal-spacing-test`` (``scripts/metal_spacing/test.py``, run by
``make ci``) draws small layouts with a shape on each of the nine layers:
one with, on every layer, a long wire and a square stub at the floor, two long
wires at the floor and two line ends at the floor, which must pass; one per
layer with the stub 3 nm nearer than the floor, and on M1 to M3 also the two
long wires and the two line ends 3 nm nearer, each of which must give
exactly one marker on that layer within 10 nm of the gap's middle; and a
missing GDS and a layout without M9, which must give status 2. The M1 stub
case runs a second time with paths relative to the folder above the
layout's, as the make targets give them: KLayout takes a relative report
path from the layout's folder, so the check makes both paths absolute, and
without that the case fails with status 2 (no report where the check looks). A copy of the
deck with the M1 floor at 15 nm made the three M1 cases pass unseen, and the
test failed on them.

``make metal-spacing-match`` (``scripts/metal_spacing/router_match.py``)
reads the check's markers and the last detailed route's violation report
(the ECO stage's when its full repair routes, the route stage's otherwise,
``SPACING_ROUTER_RPT`` for another) and counts, layer by
layer, the markers that lie within 2 nm of a Metal Spacing violation on the
same layer, those that lie only on another type, and those at none; any of
the last fails it, and a missing file, an unreadable line or an empty report
stops it with status 2. The router writes at most 10,000 violations of a type
to its report, which the script names when a type reaches that count. On run
r39b's GDS and route report all 4,541 markers lie on Metal Spacing
violations. Its test (``scripts/metal_spacing/router_match_test.py``, part
of ``make metal-spacing-test``) feeds a marker on a violation, one beside
none, one whose violation lies on another layer, one on another type, and
the three inputs that stop it; a copy that ignored the layer failed it.

Synthesis keep step
-------------------

Synthesis ends with ``scripts/netlist_keep.py``, which gives each module
that yosys proves equivalent to the same module of the revision's reference
netlist (``netlist/``) the reference mapping, so that one module's change
does not remap the others. It is a flow step, not a target, but its proof
decides what goes into the netlist, so ``make netlist-keep-test`` (in CI)
feeds it two small modules, one mapped another way (AND2 against NAND2 and
an inverter), which it must keep, and one with another function (AND2
against OR2), which it must not. The test failed on a copy of the step that
keeps every module whose proof prints a status, whatever the status
(``OR not kept: FAIL``, exit 1). A proof run that fails, or a module whose
status cannot be read, stops synthesis. Sign-off's ``equiv`` then compares
the kept netlist with the RTL (it passed in r39b).

How each was seen to fail
-------------------------

Every check but the pin identity and the metal spacing passes on run r05's
placed database. Each bad input below was made from a copy of it, or of the
RTL, except the pin identity check's, which was made from the base revision's
floorplan database of the frozen RTL, and the metal spacing check's, which are
the test's drawn layouts and a routed GDS. The metal spacing check passes on
the test's layout with every gap at the floor; it has not passed on a routed
GDS of this block.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - check
     - bad input
     - what it printed
   * - ``reset-x``
     - the RTL (``RESET_X_RTL``) with the ``port_rst`` branch removed
       from ``disp_valid`` in ``hqs_dispatch_pick``
     - ``disp_valid`` unknown in 2 cycles from edge 3
   * - ``vt-mix``
     - r05 with the LVT cells of slots 0 to 4 swapped to their SLVT
       twins (4,543 cells)
     - SLVT 33.16% of cells
   * - ``utilization``
     - r05 with 6,540 netlist inverters swapped from ``INVx1`` to
       ``INVx6``
     - 52.45% against 50% within 2 points
   * - ``own-region-density``
     - r05 with the 7,441 cells of slots 0 to 5 moved into the west end
     - west end 67.3%, 72.6% with the 8%
   * - all but ``reset-x``
     - ``make own-checks`` with no final database yet
     - no database at ``build/base/final/final.odb``
   * - ``pin-identity``
     - a copy of the base revision's floorplan database (frozen RTL) with the
       pin of ``db_data[5]`` moved one M5 track (0.048 um) east, against the
       base revision's own
     - ``db_data[5]`` differs, M5 at (171.456 80.808) against
       (171.504 80.808), 1 miss
   * - ``metal-spacing``
     - the layouts of ``make metal-spacing-test`` with a gap 3 nm under
       the floor (above), and run r37's GDS
     - one marker on the layer within 10 nm of the gap in each test
       layout; 6,268 markers on r37's GDS
