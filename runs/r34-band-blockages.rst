r34: band blockages north of the descriptor SRAMs let the repaired RTL route globally
======================================================================================

The repaired RTL of r33 (commit d08908a, the four port faults mended in
both revisions) left global routing with 4,332 of overflow in r33, nearly
all in the column at x = 282 to 300 um, from the north edge down through
the west third of ``desc_hi``. r34 finds the cause at placement, changes the
floorplan there (commit 89e826c) and runs ``make signoff`` on the base
revision from the floorplan on; the run was stopped in the global-route
stage. Synthesis was not rerun: its inputs are r33's, and its netlist
(109,013 cells) is r33's.

Cause
-----

Five iterations of global routing on a placed database (about two minutes
for the five; no clock tree, the stage's layer adjustments, every clock net
without its non-default rule but the trunk) compare floorplans long before
the clock tree. On r33's placed database they left 844 of overflow, 603 of
its 651 markers at x = 280 to 300 um (379 of them north of ``desc_hi``'s
top edge, 224 over it). The congestion report names the nets in those cells: most
are internal nets of ``u_pick/u_arbiter``, with the banks' table words,
``axi_rdata`` and the region buses. The median of ``u_pick``'s 8,473 cells
lay at x = 281.7 um, right at ``desc_hi``'s pin face, with regions 0, 1
and 4 east of it and regions 2 and 3 west, so the arbiter sat in the band
north of ``desc_hi``, where only M2, M4 and M6 run along the strip and every
net between the centre and the east flank crosses. On the placed database
1,525 nets had pins both west of x = 280 um and east of x = 300 um, 157 of
them inside ``u_pick`` alone.

Trials
------

The first row is r33's own placed database. Each other trial ran the
floorplan, global placement and placement stages at four threads in a
scratch copy of the tree, then the same five iterations:

.. list-table::
   :header-rows: 1

   * - floorplan
     - netlist
     - overflow after 5 iterations
     - setup WNS after placement, SS
   * - as r33
     - repaired RTL (r33)
     - 844 (603 of 651 markers at x = 280 to 300 um)
     - -8.5 ps
   * - as r33
     - frozen RTL of 8c119e3 (100,014 cells)
     - 16
     - +4.7 ps
   * - soft blockage over the whole band north of ``desc_hi``
     - repaired RTL
     - 1,015 (spread over x = 140 to 340 um)
     - +4.3 ps
   * - soft blockages over the 18 um north of each descriptor SRAM's pin face
     - repaired RTL
     - 20
     - -2.0 ps

The last is the change (commit 89e826c, ``flow/macros.tcl``): global
placement leaves x = 185.6 to 203.6 um north of ``desc_lo`` and x = 282.4
to 300.4 um north of ``desc_hi`` empty, so those tracks serve the crossing
nets and the SRAMs' own pins. Blocking the whole band north of ``desc_hi``
pushed the same logic to both sides of it and spread the overflow along
the strip. With the change, region density after placement is at most
64.8% (centre_south) and 69.9% with the final revision's 8%, and the
floorplan check has no miss; utilization stays 53.6%, listed. The run's
own placement at eight threads gave the same slack and region densities
as the trial at four.

Clock tree and global route
---------------------------

``make signoff`` from r33's synthesis, at eight threads (twelve in
detailed routing), as in every run since r28::

   placement, corner slow: setup WNS -2.0 ps, TNS -2.0 ps, hold WNS 29.3 ps
   clock tree, corner slow: setup WNS 2.3 ps, TNS 0.0 ps, hold WNS 20.2 ps
   clock tree, corner fast: setup WNS 164.7 ps, TNS 0.0 ps, hold WNS 7.0 ps

Global routing ended without overflow after 38 of its 50 iterations
(2,353 s; M2 64.1%, M4 59.3%, M6 56.4%; r32 61.7%, 55.7% and 54.2%). On
the global router's parasitics, before repair, setup was -196.3 ps at SS
and hold -334.3 ps at SS and -317.2 ps at FF, the worst hold on the scan
input of a top-level region load register, whose clock leaf net from
``g_region[0].u_load_gate`` reaches ten flops with 159 ps of slew (read on
a ten-iteration global route of the same database, where that path missed
hold by 48.4 ps at SS). The first
repair inserted 740 buffers on 388 nets for slew and capacitance and 230
hold buffers, and its own view ended at -0.8 ps of setup and -257.5 ps of hold
(RSZ-0064, scan inputs of the region load registers). After its
legalisation (cells moved by up to 21.5 um) and the incremental route::

   global route after repair, corner slow: setup WNS -229.9 ps, TNS -3310.4 ps, hold WNS -20.4 ps
   global route after repair, corner fast: setup WNS 76.3 ps, TNS 0.0 ps, hold WNS -50.2 ps
   global route after repair, test_mode 1, corner slow: hold WNS -20.4 ps
   global route after repair, test_mode 1, corner fast: hold WNS -50.2 ps

against -67.1 ps of setup at SS and -37.6 ps of hold at FF at the same
point of r32. The second repair inserted 233 buffers on 124 nets for slew
and capacitance; its own view ended setup at -50.6 ps (8 endpoints) and
hold at -5.9 ps (RSZ-0064, a scan input in ``g_slot[40]``). The
incremental route after that repair had not ended when the run was
stopped, so the stage wrote no database and nothing was routed in detail
or signed off.

Run time
--------

Each hold repair at this stage took 20 to 45 minutes at one thread
(1,304 and 1,650 endpoints), and the incremental route after the second
repair was still routing after about two hours, in the maze router's
rip-up and reroute (read by backtraces of the running process at one and
at two hours), against 32 minutes for the whole stage in r32. The whole
stage had run for about four and a half hours when the run was stopped. The one hold path read above ends
on a leaf net of the tree with 159 ps of slew on the global router's
parasitics; whether the 38 congestion iterations lengthened the tree's
leaf nets, and whether that is where most hold endpoints come from, was
not checked.

What follows
------------

The placed and clock-tree databases of r34 are in the build folder, and
the global-route stage starts from the tree's database. Next: the
global-route stage to its end, then detailed routing, judged on the map
of its violations after four iterations (``make drc-map``) against r32's
82% in the band north of the descriptor SRAMs, and the sign-off run. If
the stage's repairs stay this slow, the leaf nets' global routes come
first.

Not run on r34: detailed routing, the ECO and finishing stages, the own
checks on a final database, scan shift, the clock report and the sign-off
run. Run on r34: the floorplan check and region density on the placed
database (no miss; utilization 53.6% listed) and region density on the
clock tree's database (``centre_south`` 70.0%, 75.5% with the final
revision's 8%, a miss).

