r27: first placement of the final revision
==========================================

``make REVISION=final place`` at commit 093c323 (8 threads) took the final
revision through synthesis, the base revision's floorplan and pin scripts,
global placement with scan stitching and the place stage, in 579 s. The
own checks then ran on its placed database (``make REVISION=final
utilization own-region-density vt-mix
CHECK_DB=build/final/place/3_place.odb``), and ``make pin-identity`` on the
two floorplan databases.

The place stage's own figures, against the base revision's from the same
commit::

   final: corner slow: setup WNS 1.5 ps, TNS 0.0 ps, hold WNS 23.6 ps
   final: corner fast: setup WNS 201.8 ps, TNS 0.0 ps, hold WNS 7.1 ps
   final: Design area 27584 um^2 72% utilization.
   base:  corner slow: setup WNS 4.7 ps, TNS 0.0 ps, hold WNS 29.4 ps
   base:  corner fast: setup WNS 219.0 ps, TNS 0.0 ps, hold WNS 6.2 ps
   base:  Design area 24853 um^2 65% utilization.

The utilization check::

   netlist after scan             119897    16978.2   58.8%
   added by the flow                6660     1182.2    4.1%
   utilization with the flow's cells: 62.9%
   outline at 54% and 6:1: die 501.96 x 83.66 um (41993 um2), core 499.80 x 81.50 um with a 1.08 um margin
   utilization: netlist 16978 um2 over 28854 um2 is 58.84%, target 54% within 2 points: FAIL

The region density check, whose limit counts the base revision's 8%
reserve on top; for the final revision the plain density is the figure
that matters::

   region         free_um2 cells_um2  density  with_8%  slots result
   west_end           3164      1935    61.2%    66.0%      6 PASS
   west_flank         6394      3964    62.0%    67.0%     18 PASS
   centre_north       4565      3216    70.4%    76.1%      5 FAIL
   centre_south       3585      2508    69.9%    75.5%      2 FAIL
   east_flank         4557      2953    64.8%    70.0%      9 PASS
   east_end           5659      3585    63.4%    68.4%      8 PASS

Vt mix: SLVT 26.08% of 126,557 cells (19.82% of cell area), which passes.
Pin identity: 0 misses.

The final revision places and meets timing at placement in the base
outline, but at 58.8% utilization instead of about 54%, and its two centre
regions reach 70.4% and 69.9% at placement, where the base revision's
centre north band was 60.5%. The base layout's detailed routing does not
converge at 58.4% with the flow's cells, so this placement was not taken
further. Its extra area is the synthesis figure of commit 6be85ed (119,910
cells there, 119,897 in this netlist after scan), mostly the banks'
due-time arithmetic and the slots' countdowns.
