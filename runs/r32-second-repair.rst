r32: base rebuilt from an empty build folder with a second repair at global route, and the gate-level failure explained
=======================================================================================================================

The base revision was rebuilt from an empty build folder on a new build
machine, through every stage to GDS, with two changes against r31: the
bench's dispatcher ignores transfers before the first core reset has acted
(commit 70c8e70), and the global-route stage repairs a second time on the
global router's own parasitics, also in the shift view (commit 87aebef).
The ECO stage's repair is off by default since 70c8e70, so ``make signoff``
takes the route stage's layout to sign-off, as r31 did by hand.

Gate-level failure of r31
-------------------------

A diagnostic copy of the bench that prints every dispatch transfer, built
with the command's own gate-level build of the synthesised netlist, showed
the failing start of r31's record (the fifth, ``config`` test)::

   DIAG transfer cycle 2 pin_low 1 in_reset 1 slot 59 epoch 2
   BENCH FAIL: [drain] cycle 19206 time 21357000: 1 returns never sent

In the second cycle, with ``rst_n`` low and before the reset had passed the
two-flop synchronizer and the reset stages, the port registers still held
their random start and offered a valid request with slot field 59. The
bench's dispatcher queued a return for it in a slot queue that it never
serves (it serves the 48 slots that exist), so the drain found it owed. The
bench's reset table already allows the ports three edges into ``rst_n``
before it requires them low, and the sign-off rules say to judge no output
before reset has acted; the dispatcher now records a transfer only after
that point (``core_reset_acted``). With the change the same start passes::

   DIAG transfer cycle 670 pin_low 0 in_reset 0 slot 0 epoch 3
   BENCH PASS

and the synthesised netlist passed all 12 tests from random starts 1 to 10
(120 runs, the same diagnostic binary). On the RTL, lock, design, bench,
coverage and mutants pass as before (``make bench``), and the final
revision's 12 bench runs pass. Nothing in the design changed: the ports are
quiet from the fourth edge into ``rst_n``, as the reset table checks.

Clock tree
----------

The clock tree stage gave r26's figures to the unit, on the new machine
(831 s)::

   corner slow: setup WNS 4.8 ps, TNS 0.0 ps, hold WNS 16.8 ps
   corner fast: setup WNS 212.0 ps, TNS 0.0 ps, hold WNS 8.0 ps

Global route and the second repair
----------------------------------

Global routing ended without overflow (M2 61.7%, M4 55.7%, M6 54.2%,
438 s). The first repair, unchanged, reported hold met in its own view
(``Inserted 688 hold buffers``, final WNS +10.0 ps), but after its
legalisation and incremental route the global router's parasitics gave::

   global route after repair, corner slow: setup WNS -67.1 ps, TNS -2167.6 ps, hold WNS 3.9 ps
   global route after repair, corner fast: setup WNS 124.8 ps, TNS 0.0 ps, hold WNS -37.6 ps
   global route after repair, test_mode 1, corner slow: hold WNS -23.8 ps
   global route after repair, test_mode 1, corner fast: hold WNS -37.6 ps

The worst hold path, read on that database at FF, is r31's sign-off miss:
``u_engine/u_sequencer/load_quantum[3]`` to ``load_quantum[7]/SI``, launched
from ``clkbuf_3_4_0`` at 380.5 ps and captured from ``clkbuf_3_6_0`` at
515.4 ps, whose output shows 115.1 ps of delay into 9.4 fF where its
sibling shows 18.2 ps. That leaf buffer sits east of ``desc_lo``
(208.2, 41.0 um), fed from ``clkbuf_0`` 40 um away on the SRAM's west side,
so its input arrives over the SRAM. Both buffers were where the tree put
them. 36 endpoints missed hold at FF in the functional view, and the shift
view (``test_mode`` at 1, the reset bypass) missed at SS as well, as in
r31's sign-off run (-15.4 ps at SS in shift).

The second repair runs on those parasitics: slew, setup, hold in the
functional view and hold with ``test_mode`` at 1, then legalisation with
every other cell locked::

   [INFO RSZ-0038] Inserted 193 buffers in 101 nets.
   [INFO RSZ-0032] Inserted 319 hold buffers.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   second repair: cells locked for legalisation: 116534 of 121743
   global route after second repair, corner slow: setup WNS -22.1 ps, TNS -47.2 ps, hold WNS 25.3 ps
   global route after second repair, corner fast: setup WNS 133.6 ps, TNS 0.0 ps, hold WNS 9.6 ps
   global route after second repair, test_mode 1, corner slow: hold WNS 25.3 ps
   global route after second repair, test_mode 1, corner fast: hold WNS 9.6 ps
   elapsed 1897.41 s, peak 4119636 kB

At global route, setup at SS went from -67.1 to -22.1 ps (TNS from -2.17
to -0.05 ns), and hold is met in both views at both corners. A first
detailed route was begun on the first database and stopped at 80% of its
first iteration, when the hold path above was read; the numbers below are
from the route of the second.

Route stage
-----------

Four iterations at 12 threads, from the second repair's database::

   [INFO DRT-0199]   Number of violations = 106968.
   [INFO DRT-0199]   Number of violations = 55078.
   [INFO DRT-0199]   Number of violations = 56113.
   [INFO DRT-0199]   Number of violations = 29100.
   [INFO DRT-0267] cpu time = 15:53:01, elapsed time = 01:25:05, memory = 39354.73 (MB), peak = 44668.40 (MB)
   detailed route, extracted, corner slow: setup WNS -203.4 ps, TNS -19717.8 ps, hold WNS 13.6 ps
   detailed route, extracted, corner fast: setup WNS 2.3 ps, TNS 0.0 ps, hold WNS -2.4 ps

The 518 cells of the second repair cost the router 1,915 violations after
four iterations against r31 (29,100 against 27,185, in the same places:
``runs/r32-route-violations.png``); of the map's 26,862 boxes, 21,927
(81.6%) lie in the 27 um columns from x = 162 to 216 and 270 to 297 um,
north of ``desc_lo`` and ``desc_hi``. On the extracted parasitics the
route stage's own view went from -223.9 to -203.4 ps of setup at SS, from
-41.75 to -19.72 ns of TNS, and from -42.8 to -2.4 ps of hold at FF.

Own checks on the final database (``make signoff``): utilization 50.26%
and Vt mix 24.09% SLVT pass, ``centre_north`` misses at 68.2% (73.6% with
the final revision's 8%; r31 67.7%), the four-state reset simulation
passes, and the scan shift passes 16 of 16 chains (161 s). The clock report
on the extracted parasitics::

   corner   clock      regs     min    mean     max   skew middle  ports port_off srams sram_off   slew buffers gates
   slow     clk       15578   594.0   639.5   814.1  220.0   60.4    683     36.0    12    -44.6   57.4    4640   534
   typical  clk       15578   461.1   493.7   636.7  175.6   51.7    683     32.4    12    -30.1   51.5    4640   534
   fast     clk       15578   384.1   410.0   537.0  152.9   45.9    683     29.1    12    -23.2   49.0    4640   534
   clk      latest     814.1 u_engine/u_sequencer/load_priority[0]$_DFF_P_

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran every stage from the empty
build folder and then the full run (``signoff run signoff/rotondo_hqs.toml
-j 8 --record``, 2,047 s for its longest check, routing)::

   SIGNOFF FAIL rotondo_hqs-base (not signed off): 21 passed; failed: gatesim; open: routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  gatesim      24 of 25 items passed, 683 s
           fail pending/*: nothing fails under the pending row rotondo_hqs:gatesim: remove the row

The gate-level runs themselves passed: 48 of 48 on the synthesised netlist
and 48 of 48 on the final netlist (12 tests from three random starts and
from all ones, each ending in ``BENCH PASS``); gatesim failed only on the
pending row that r31 had left, which is now removed.

.. list-table::
   :header-rows: 1

   * - figure
     - r31 (route stage, one repair at global route)
     - r32 (route stage, second repair at global route)
   * - setup, func, SS / TT / FF (ps)
     - -223.9 / -88.3 / -17.5
     - -203.4 / -68.3 / met
   * - endpoints missing setup at SS, TNS
     - 445, -41.48 ns
     - 373, -19.63 ns
   * - output setup, scan_out[11] at SS
     - -104.6 ps
     - -95.2 ps
   * - hold at FF, func and shift (ps)
     - -42.8 (39 and 45 endpoints)
     - -1.5 (2 endpoints each)
   * - hold at SS in shift (ps)
     - -15.4
     - met
   * - routing check violations, shorts, open nets
     - 26,976, 8,313, 0
     - 28,874, 8,729, 0
   * - DRC markers judged (89 windows)
     - 1,254 in 17 rules
     - 1,266 in 18 rules
   * - LVS shorts
     - 883
     - 901
   * - slew pins over at SS / TT / FF, capacitance pins
     - 2,423 / 239 / 192, 6
     - 2,024 / 87 / 79, 0
   * - static drop VDD / VSS
     - 4.39% / 3.82%
     - 4.39% / 3.82%
   * - power, workload at TT
     - 79.07 mW
     - 79.10 mW
   * - clock skew / mean insertion at SS (own check)
     - 213.4 / 639.0 ps
     - 220.0 / 639.5 ps
   * - gate-level bench
     - 12 of 24 on the final netlist
     - 48 of 48 on each netlist

The two endpoints that miss hold at FF, in both modes, are
``u_intake/region_valid[1]``, by 1.5 ps from ``upd_valid[1]`` through the
hold buffer ``u_intake/hold10372`` and a NOR2 (all LVT), and
``u_intake/upd_queue[2]``, by 0.1 ps: the detailed route took more than
the global route's 9.6 ps of margin there. The
worst setup path is r31's, from ``u_bank_7``'s SRAM read data to the
enable of ``u_bank_7/g_entry[1].u_refresh_gate``, on the band north of
the descriptor SRAMs. Coverage (98.9% of lines, 97.3% of branches),
mutants (29 of 30 and 19 of 20), equivalence, crossings, structure,
placement, grid, macros, power, parasitics, corners, clocks, sdc,
constrained and exceptions pass.

What this decided
-----------------

The hold misses of r31 came from the global-route stage, whose repair
was judged before its own legalisation and incremental route: a second
repair on the rerouted parasitics, in both views, leaves 1.5 ps at FF on
two endpoints after detailed routing, without the ECO stage, and takes
setup at SS from -223.9 to -203.4 ps. It stays in the flow. The gate-level
failure was the bench's, and is fixed there. Routing, and with it setup,
DRC and LVS, still waits for the floorplan change over the descriptor
SRAMs.
