r07: first clock tree
=====================

``flow/cts.tcl`` as committed with this record, run by hand at 4 threads on
the placed database of ``r07-scan-chains`` (chains by nearest flop, commit
cac29ad). Figures are at placement parasitics, with clock wires estimated on
M5, and come from ``scripts/clock_report.tcl`` unless a log line is quoted.

Structure
---------

A trunk of five BUFx16f, 60 um apart, runs from the ``clk`` pin at the west
end to the middle of the strip (225 ps at the slow corner). There it splits
into halves, quarters and eighths, so that every one of the eight taps sits
the same wire length from the centre. Each tap is a pair of BUFx16f, one for
its clock gates and one for its free registers. The trunk and the branches
carry double width and spacing on M5 to M7. The eight branch ends read 412 to
453 ps at the slow corner; most of that spread comes from the buffers that the
long-wire repair below put on some branch spans, and the group balancing
absorbs it.

.. list-table:: Loads under each tap
   :header-rows: 1

   * - tap
     - clock gates
     - free registers
   * - ``clk_tap_w_w_w``
     - 63
     - 310
   * - ``clk_tap_w_w_e``
     - 66
     - 212
   * - ``clk_tap_w_e_w``
     - 20
     - 268
   * - ``clk_tap_w_e_e``
     - 32
     - 259
   * - ``clk_tap_e_w_w``
     - 68
     - 129
   * - ``clk_tap_e_w_e``
     - 62
     - 296
   * - ``clk_tap_e_e_w``
     - 105
     - 264
   * - ``clk_tap_e_e_e``
     - 100
     - 428

The tree builder then builds the leaf trees under the 16 tap nets and the 516
clock gates, and the ``ref_clk`` tree (3 buffers for 10 registers). The SRAM
clock pins, taken off ``clk`` before, each get a buffer driven from the parent
net of the nearest free register's leaf buffer.

What was found
--------------

The first trees missed badly, and each miss had its own cause.

- Clock gates were given to taps by their own position, but the tree builder
  moves every gate to the centre of its registers, up to 200 um away (325 of
  the 516 moved more than 10 um). The gate trees of the west tap then started
  at x = 176 um, and its gated registers arrived at 716 ps against 568 to
  635 ps at the other taps. A gate now counts at the centre of its registers.
- The tree builder pushes a buffer whose tree point falls on a macro out to the
  macro's edge. A leaf buffer of ``u_pick`` sat 40 um from its 15 registers,
  and with such leaves the clock slew at the typical corner reached 173 to
  185 ps. Every leaf-side buffer is now moved onto the centre of its loads,
  the deepest first, and legalized.
- About 150 registers of ``u_intake/g_result[6]`` and ``[7]`` are placed over
  up to 190 um of the strip, and their leaf wires alone gave slews over 60 ps.
  ``repair_clock_nets -max_wire_length 60`` buffers them (65 buffers in 30
  nets), and since it takes no net list, it buffers some trunk spans too.
- Free registers arrived a clock gate and its leaf tree early (500 to 526 ps
  against 568 to 662 ps for the gated registers of the same tap). Each group of registers behind a gate,
  and the free registers of each tap, now get BUFx4f stages in front of them
  until their mean arrival at the slow corner reaches a common target, the
  mean below which 90% of the registers lie (683.3 ps): 2,196 stages in 526
  groups.
- On the leaf net of a free register, the two clock pins of a staging SRAM
  gave 77 ps of clock slew at the typical corner; the SRAM buffers fixed it.

.. list-table:: Tree figures, slow corner unless marked
   :header-rows: 1

   * - tree
     - mean insertion
     - skew
     - middle 98%
     - port registers from mean
     - clock slew (TT)
     - tree buffers
   * - taps balanced on their means only
     - 594.2
     - 204.9
     -
     - 96.7
     - 185.0
     - 2,464
   * - leaf buffers moved, groups not balanced
     -
     - 319.2
     -
     - 82.9
     - 173.2
     - 2,428
   * - every group balanced, SRAMs on the leaf net
     - 692.4
     - 243.0
     - 99.5
     - 23.1
     - 77.1
     - 4,701
   * - SRAMs on buffers of their own (this run)
     - 692.4
     - 254.5
     - 100.7
     - 19.9
     - 43.6
     - 4,699

All in ps. The whole tree before repair, per corner::

   corner   clock      regs     min    mean     max   skew middle  ports port_off srams sram_off   slew buffers gates
   slow     clk       13995   636.4   692.4   890.9  254.5  100.7    683     19.9    12     29.6   64.7    4699   518
   typical  clk       13995   490.3   531.7   682.7  192.4   79.6    683     20.9    12     20.7   43.6    4699   518
   fast     clk       13995   407.2   440.9   566.9  159.7   70.2    683     23.3    12     16.8   35.5    4699   518
   slow     ref_clk      10    50.6    51.0    51.3    0.7    0.7      1      0.3     0      0.0   10.1       3     0

The port registers now stay within 20 to 23 ps of the mean at every corner
(sign-off's ASAP7 window is 30 ps), and the clock slew at the typical corner
is 43.6 ps against the specification's 60 ps. The skew is not met: the latest
registers are the spread ``u_intake/g_result[6]`` and ``[7]`` registers (up to
891 ps), whose gate groups are balanced on their mean but spread widely
inside.

Repair with the tree
--------------------

The stage reads the SDC again with ``::clock_tree_built`` set, so the port
budgets count from the tree's mean arrival, then repairs and legalizes. From
the log::

   [INFO RSZ-0094] Found 1704 endpoints with setup violations.
   [INFO RSZ-0046] Found 4373 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8122 hold buffers.
   corner slow: setup WNS -309.0 ps, TNS -101904.7 ps, hold WNS 12.8 ps
   corner fast: setup WNS 4.7 ps, TNS 0.0 ps, hold WNS 0.3 ps
   Design area 27616 um^2 72% utilization.

.. list-table:: Before and after the tree (placement parasitics)
   :header-rows: 1

   * - database
     - setup WNS (SS)
     - setup TNS (SS)
     - hold WNS (FF)
     - hold buffers added
     - design area
   * - placed, ideal clocks
     - -149.7 ps
     - -32.9 ns
     - 9.6 ps
     - 422
     - 26,122 um2
   * - with the tree, chains by location
     - -336.0 ps (setup repair's last line)
     -
     - -169.6 ps (hold repair's last line)
     - 13,114
     - +3.5% in hold repair
   * - with the tree, chains by nearest flop
     - -309.0 ps
     - -101.9 ns
     - 0.3 ps
     - 8,122
     - 27,616 um2

The run with chains by location also had a hold margin of 15 ps and the SRAMs
on their leaf nets, so its hold buffers compare only roughly. It stopped at a
report command after legalization, so only the repair's own lines exist.

This stage took 1,638 s at 4 threads, with a peak of 2.69 GB, and setup repair
is cut at 50 passes. A run before it, with the same figures, gave a netlist
that the scan shift simulation could not compile (below), and was repeated
with the net names fixed.

The worst setup paths now end at clock gate enables, the first at
``g_slot[30].u_slot/u_gate_windex/u_icg/ENA`` from ``u_intake/upd_windex[7]``:
the update-bus broadcast of r05 (about 500 ps of buffered wire) into a gate
whose clock arrives at 464.7 ps, 221 ps before the launching register's
(685.5 ps), since the gate sits above its own leaf tree.

Checks on the database with the tree: the floorplan check passed with
0 misses in 19 s (the chains walk through the hold buffers), and the clock
report gave::

   corner   clock      regs     min    mean     max   skew middle  ports port_off srams sram_off   slew buffers gates
   slow     clk       13995   636.9   690.2   888.1  251.2  113.5    683     18.7    12     36.1   65.8    4699   518
   typical  clk       13995   490.5   530.5   680.5  190.0   86.5    683     19.4    12     26.7   44.7    4699   518
   fast     clk       13995   407.2   440.3   565.1  157.9   72.1    683     21.6    12     20.9   35.5    4699   518
   FAIL slow clk: skew 251.2 ps (at most 40.0)
   FAIL typical clk: skew 190.0 ps (at most 40.0)
   FAIL fast clk: skew 157.9 ps (at most 40.0)
   clock report: 3 misses

The scan shift simulation first failed to compile on this netlist, because
each SRAM clock buffer and its net had the same name (``clk_sram_1``), which
Verilog does not allow; the nets are now named ``clk_sram_net_N``. With that
name, ``make scan-shift`` on this run's database passed through the tree and
the hold buffers in 197 s::

   chain 14: 933 flops, 256 bits compared, 0 mismatches
   chain 15: 10 flops, 256 bits compared, 0 mismatches
   scan_shift: 16 passed, 0 failed

The clock report fails on a database without a tree, as it should (the placed
database of ``r07-scan-chains``)::

   FAIL slow clk: 0 tree buffers (a built tree)
   FAIL slow clk: skew 17482.1 ps (at most 40.0)
   FAIL typical clk: clock slew 48670.5 ps at the registers (at most 60.0)
   clock report: 13 misses

Open
----

- Skew: 251 ps at the slow corner against the clock report's 40 ps, from the spread
  ``u_intake/g_result[6]`` and ``[7]`` registers. The middle 98% of the
  registers span 114 ps. Closing it needs those registers kept together in
  placement, or their gate groups split by region before the tree.
- Insertion: 690 ps at the slow corner, of which
  225 ps is the trunk to the centre of a 486 um strip, about 200 ps the
  branches and taps, and the rest the leaf trees, gates and balancing stages.
  The derates charge a tenth of the unshared part to every path.
- Setup: -309 ps at the slow corner, on clock gate enables behind the update
  bus, which lose 221 ps to the gate's early clock. Hold repair added 8,122
  buffers (+2.2% area) for 4,373 endpoints.
- The long-wire repair also buffers some branch spans, so the branch ends
  differ by 41 ps before the group balancing.
- Only placement parasitics were used; nothing is routed yet.
