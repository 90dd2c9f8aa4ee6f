r14: clock tree on the frozen netlist, balanced branches and input hold
=======================================================================

The placed database of the frozen netlist with the chain order by nearest
flop (the flow as merged after run r11) was copied into a build folder of its
own, and the clock tree stage was run on it directly at 4 threads, pinned to
four cores. Figures are at placement parasitics with clock wires estimated on
M5, and come from ``scripts/clock_report.tcl`` (one session a corner) and from
a session with both corners loaded, as the stage reports them.

Before changing anything, the stage as merged (commit 1f2a1e3) was run on
this database. It carries the SRAM clock buffers that came after r11, so its
figures differ from r11's. Its reports at the end did not run, because the
script was edited while the run was still reading it; the database had been
written, and its figures below were measured afterwards with the same
commands.

Causes
------

**Clock slew.** The 85.9 ps of r11 came from the SRAM clock pins, which r11
put straight onto the leaf net of the nearest free flop. Putting them back
onto those nets in the tree of this database gives 70 register and SRAM pins
over 60 ps at TT, the worst on the leaf buffers that pick up an SRAM::

   u_bank_0/u_sram/u_sram/clk         slew 199.9  net clknet_leaf_10_net5533 fanout 16 hpwl 60.2 driver BUFx8
   u_engine/u_stage_1/u_sram/rclk     slew 188.8  net clknet_leaf_21_net5545 fanout 11 hpwl 85.4 driver BUFx8
   u_engine/u_sequencer/quantum_reload[14]/CLK  slew 116.0  net clknet_leaf_18_net5540 fanout 19 hpwl 127.6

Each leaf buffer then drives a wire of 60 to 130 um and an SRAM clock pin.
With the SRAMs on buffers of their own, as merged after r11, the worst pin
reads 44.5 ps at TT (a staging SRAM's ``rclk``, whose two clock pins lie
32 to 40 um apart), so slew needed no further change.

**Skew.** The eight taps of the previous tree arrived over 42 ps at SS
(431.3 to 473.1 ps). ``repair_clock_nets -max_wire_length 60`` runs after the
tree builder and takes no net list, and the trunk and branch spans were 60 to
72 um once ``free_spot`` had moved their buffers up or down around the
SRAMs. It therefore put 12 SLVT repeaters into the trunk and branches, three
on the west half against two on the east::

   clk_trunk_4 -> max_length5562 (BUFx6f_SL) -> wire5559 (BUFx6f_SL) -> wire5558 (BUFx12f_SL) -> clk_tap_w
   clk_trunk_4 -> wire5561 (BUFx6f_SL) -> wire5560 (BUFx12f_SL) -> clk_tap_e
   clk_tap_w 334.9 ps, clk_tap_e 314.7 ps at SS

The group balancing then raised each group to the mean below which 90% of the
registers lay (648.2 ps), so the later 10% stayed where they were: the slots
at the west end behind the latest taps (``g_slot[10].u_slot`` write index,
690.5 ps) against the engine's free registers (630.3 ps).

**Hold.** Most of the 3,435 hold misses before repair were the SRAM inputs
and the input ports. The SRAMs need 50 ps of hold and were clocked up to
35 ps after the register mean, because each hung beside a leaf buffer and
its own BUFx8 drove 40 to 80 um of wire (``u_engine/u_stage_0`` inputs
-33.0 ps at FF). An input's hold counts from the mean arrival at a
reference register, and the timer gives no common path credit between that
register's clock and the port register's, so a port register needs about
60 ps of delay at FF (``rtn_data[1]`` -55.5 ps before repair). On
``axi_rid`` and ``axi_bid`` the same net also feeds an ID compare with a few
ps of setup slack, so the hold repair's buffer on the shared net pushed
``port_wen`` and ``b_known`` past setup, and the repair stopped::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   axi_rid[1] -> input139 (BUFx2) -> hold7510 (BUFx2) -> r_id[1]/D            hold -32.3 ps (FF)
                                     hold7510 -> _1247_ (BUFx3, fanout 7) -> port_wen/D  setup -7.4 ps (SS)

**Run time.** Of 2,163 s, the tree took about 11 minutes, setup repair 8 and
hold repair 16.

Fix
---

The trunk now runs at one height, 5 um below the north row of SRAMs, and a
tree buffer that falls on a macro moves east or west instead of up or down.
Trunk spans are at most 65 um, and the half branches (121.5 um) get one
repeater each, placed alike on both sides. The long-wire repair keeps its
job on the leaf trees, with a limit of 80 um above every trunk span. The
eighth-level buffers are gone: each quarter buffer drives its two tap pairs
directly. In the first tree built this way the taps arrived within 11 ps
(372.7 to 384.1 ps at SS).

Every register group is now raised to the latest group's mean before
balancing. The first balance pass guesses 20 ps a stage and rounds down,
since a stage too many cannot be removed.

Each SRAM gets a BUFx12f beside its clock pin, fed from the clock gate net
of the nearest tap, and joins the balancing with a target 20 ps ahead of the
registers at SS.

Before the hold repair, every register input reached from an input port gets
BUFx2 stages at its own pin, one a pass for up to eight passes, while its
hold slack is under 10 ps and its setup slack over 40 ps. The shared nets
then keep their setup slack.

Figures
-------

The "before" column is the stage as merged (commit 1f2a1e3) on this database.
The "after" column is commit 18a50c6: its tree is the one that the full run
of commit 057949e wrote to ``4_1_tree.odb`` (the tree part of the script is
unchanged since), and its repair is the stage's repair section run again
from that database. r11 is given for reference, on the placement of run r11.

.. list-table:: Clock tree stage, placement parasitics
   :header-rows: 1

   * - figure
     - r11
     - before
     - after
   * - skew at SS, TT, FF (ps)
     - 66.6, 49.5, 40.6
     - 55.5, 40.0, 36.8
     - 39.3, 32.5, 29.2
   * - mean insertion at SS, TT, FF (ps)
     - 650.6, 500.6, 416.1
     - 651.0, 501.0, 416.4
     - 633.4, 490.9, 408.9
   * - clock slew at TT (ps)
     - 85.9
     - 44.5
     - 38.1
   * - port registers from the mean at SS (ps)
     -
     - 20.4
     - 22.5
   * - SRAM clock from the mean at SS (ps)
     -
     - +36.6
     - -27.4
   * - setup WNS, TNS at SS (ps)
     - -15.7, -22
     - -17.3, -36.1
     - +0.6, 0
   * - setup WNS at FF (ps)
     - +150.6
     - +181.1
     - +182.9
   * - hold WNS at SS, FF (ps)
     - -25.0, -26.6
     - -24.2, -32.3
     - +18.2, +3.8
   * - clock tree buffers and delay stages
     - 3,772
     - 3,787 (1,219 delay stages)
     - 5,134 (2,586 delay stages)
   * - hold buffers
     - 863
     - 332 (repair stopped)
     - 1,874 at port registers, 4,417 by the repair
   * - design area (um2)
     - 26,488
     - 26,084
     - 26,267
   * - run time (s)
     - 2,278 at 8 threads
     - 2,163
     - 972 for the tree, 2,178 for the repair

The clock report on the database after repair::

   corner   clock      regs     min    mean     max   skew middle  ports port_off srams sram_off   slew buffers gates
   slow     clk       15578   616.6   633.4   655.9   39.3   29.1    683     22.5    12    -27.4   51.7    5134   534
   typical  clk       15578   476.9   490.9   509.4   32.5   21.8    683     18.6    12    -18.9   38.1    5134   534
   fast     clk       15578   396.4   408.9   425.6   29.2   20.0    683     16.7    12    -15.4   31.2    5134   534
   clock report: 0 misses

The repair's own lines::

   [INFO RSZ-0094] Found 48 endpoints with setup violations.
   input hold: pass 0, 305 buffers
   input hold: pass 7, 72 buffers
   [INFO RSZ-0046] Found 3422 endpoints with hold violations.
       final |       0 |    4417 |            0 |    +1.2% |  10.001 |   0.000 | u_bank_0/scan[3]$_SDFF_PP0_/SI
   corner slow: setup WNS 0.6 ps, TNS 0.0 ps, hold WNS 18.2 ps
   corner fast: setup WNS 182.9 ps, TNS 0.0 ps, hold WNS 3.8 ps

The worst hold left at FF is a scan path (``u_bank_3/g_work[15].idle_bits[9]``
SI, +3.9 ps). Setup, hold, skew and clock slew are all met, but skew at SS
is within 0.7 ps of its bound.

Left open
---------

- The stage takes longer than before (3,150 s against 2,163 s), because the
  hold repair now runs to its end. The eight passes at the port registers
  take about 8 minutes and the tool's hold repair about 20, mostly on scan
  paths within the 10 ps margin.
- The latest registers (``u_engine/u_axi_master`` behind ``u_r_gate``,
  655.9 ps at SS) end about 20 ps above the balance target of 631.1 ps. The
  group was on target when the balancing stopped, and moved with the last
  legalization; why it moved that far was not traced.
- Raising every group to the latest one takes 2,586 BUFx4f stages, twice as
  many as before. The latest groups are the few spread over the strip
  (``u_intake/g_result[7]``, ``g_slot[45]`` quantum), whose leaf trees are
  deepest.
- An input's hold needs about 60 ps of delay at FF, because the port budgets
  count from a reference register's early arrival and the port register's
  late arrival, with no common path credit between them. This cost 1,874
  buffers at the port registers.

Not checked
-----------

Nothing was routed or extracted, so every figure rests on placement
parasitics and on the SRAMs' typical-only views, and is an estimate. The
scan shift simulation and the floorplan check were not run on the new tree,
and the shift mode was not timed. The stage's run time was measured on a
machine shared with other runs.

On the new macro row
--------------------

The reworked script (commit cc8f44b) was then run once, end to end at eight
threads, on the placed database of run r13 (the staging pair west of
``desc_lo``), in a build folder of its own::

   clock tree: 2784 delay stages in 554 groups
   [INFO RSZ-0032] Inserted 4244 hold buffers.
   corner slow: setup WNS 6.0 ps, TNS 0.0 ps, hold WNS 21.8 ps
   corner fast: setup WNS 186.0 ps, TNS 0.0 ps, hold WNS 8.1 ps
   Design area 26289 um^2 69% utilization.
   elapsed 3110.84 s, peak 2689804 kB

``make clock-report`` on it::

   corner   clock      regs     min    mean     max   skew middle  ports port_off srams sram_off   slew buffers gates
   slow     clk       15578   595.3   639.8   659.1   63.9   28.3    683     16.5    12    -28.5   52.2    5344   534
   typical  clk       15578   462.6   495.2   509.8   47.2   21.8    683     12.0    12    -18.7   46.3    5344   534
   fast     clk       15578   385.6   412.1   425.2   39.6   19.0    683     10.1    12    -14.7   44.5    5344   534
   FAIL slow clk: skew 63.9 ps (at most 40.0)
   FAIL typical clk: skew 47.2 ps (at most 40.0)

Against the script of r11 on the same placement (r13: skew 110.6 ps, setup
-21.0 ps, 5,537 hold buffers) setup and hold are now met with fewer hold
buffers, and clock slew stays within 60 ps, but the skew at SS is 63.9 ps, not
the 39.3 ps of the earlier placement. The earliest registers (595.3 ps, 44.5
ps under the mean) have not been traced on this placement.

``make cts`` in the project's build folder (commit 8158e65, same script, eight
threads) then repeated the stage in 2,990 s with the same figures (setup +6.0
ps and hold +21.8 ps at SS, setup +186.0 ps and hold +8.1 ps at FF, 26,289 um2).
