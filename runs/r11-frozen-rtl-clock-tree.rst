r11: frozen RTL, placement on track-aligned SRAMs and the clock tree
====================================================================

The frozen RTL placed again after the SRAMs were moved onto the routing tracks
(commit be4be28, ``make place``, 8 threads), then the clock tree stage
(commit 8b14d26, ``make cts``, 8 threads, 2,278 s, peak 2.8 GB). The first
attempt of the tree stage (commit 2f2f615) ran its 37 minutes and then stopped
in its reports, because ``report_clock_skew -clocks`` stops on an unset
variable inside the tool. The reports now leave out ``-clocks``.

Placement::

   corner slow: setup WNS 9.4 ps, TNS 0.0 ps, hold WNS 21.0 ps
   corner fast: setup WNS 193.6 ps, TNS 0.0 ps, hold WNS 5.7 ps
   Design area 24842 um^2 65% utilization.

Own checks on the placed database: utilization 50.2% (14,486 um2 over
28,854 um2), region densities 53.4% to 57.5% (62.1% at most with 8%), SLVT
26.5% of cells.

Clock tree
----------

A trunk of BUFx16f from the ``clk`` pin to the middle of the strip, branches
to eight taps, leaf trees under the taps and the 534 clock gates, and the 12
SRAMs hung on the register tree afterwards: 35 trunk, branch and tap
buffers, then 1,218 BUFx4f delay stages in front of 542 register groups to
bring each group to a target mean arrival of 648 ps. After the tree, repair
resized 146 cells for setup and inserted 863 hold buffers::

   corner slow: setup WNS -15.7 ps, TNS -22.0 ps, hold WNS -25.0 ps
   corner fast: setup WNS 150.6 ps, TNS 0.0 ps, hold WNS -26.6 ps
   Design area 26488 um^2 69% utilization.

Hold repair started from 7,792 failing endpoints (WNS -92.6 ps at FF) and
stopped at -25.1 ps. The worst hold path left is an AXI4 input
(``axi_rid[1]`` to ``u_engine/u_axi_master/r_id[1]``), whose register sees
about 416 ps of clock insertion at FF.

``make clock-report`` on the tree's database (arrival at the registers, ps)::

   corner   clock   regs    min    mean    max   skew  slew  buffers  gates
   slow     clk    15578  619.7  650.6  686.3   66.6 121.4     3772    534
   typical  clk    15578  479.0  500.6  528.6   49.5  85.9     3772    534
   fast     clk    15578  399.4  416.1  440.0   40.6  75.5     3772    534
   clock report: 4 misses

The misses are the skew bound of 40 ps at each corner and the clock slew of
85.9 ps at the typical corner against sign-off's 60 ps. OpenSTA's own skew
report, which includes the SRAM clock pins and CRPR, reads 156.9 ps at SS
between an SRAM's read clock (696.8 ps) and the earliest flop (539.9 ps).

Not checked here: timing with extracted parasitics, and the hold misses and
slew that the route stage's repair may still mend.

The route stage was then started on this database (commit 7f61550, eight
threads). Its global route with thirty overflow iterations had reached
iteration 22 after about 65 minutes when it was stopped by hand, so it gave no
congestion report and no timing.
