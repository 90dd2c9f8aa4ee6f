r12: the staging pair moved out of the centre
=============================================

The first global routes of the frozen netlist (r10, and the same placement
rebuilt at commit 1f2a1e3) overflowed in the SRAM columns at the middle of the
strip. This run decided the new macro row. Each trial was a global placement
of the frozen netlist (commit 1f2a1e3's global placement settings, four
threads) followed by a global route with the layer adjustments of the route
stage (0.50 on M2, 0.30 on M3, 0.15 on M4 to M7) and five overflow iterations
instead of thirty, without a clock tree.

Cause
-----

``make congestion-map`` draws the router's congestion report. Before the
change, overflow filled the staging pair's column and the ``desc_hi`` column,
over the SRAMs (where only M6 runs along the strip) and in the bands beside
them:

.. image:: r12-congestion-before.png

The router's report gives 7 tracks per 0.57 um cell over an SRAM and about 23
in the band beside it, so a column through a descriptor SRAM holds about 1,860
nets, and a column without SRAM about 3,450. Counting the nets with pins on
both sides of vertical lines in the global placement gave about 2,560 at the
staging column (x = 243 um) and 2,350 to 2,750 across ``desc_hi``. The intake,
engine and pick sit in the middle and have buses to both flanks, so the
crossings peak there, right where the plan put three SRAM columns. At
``desc_hi`` the largest group (about 400 nets) was the grant loop's own logic,
which global placement spread over the band above that SRAM.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - macro row
     - crossings at ``desc_lo``
     - crossings at ``desc_hi``
     - overflow, 5 iterations
     - note
   * - plan: staging pair at the middle (placed database)
     - 1,700 to 1,830
     - 2,350 to 2,760
     - 50,749
     - staging column 2,560
   * - staging pair west of ``desc_lo``, 54.7 um centre on the core's middle
     - 1,990
     - 1,890 to 2,190
     - 27,820
     - chosen
   * - the same, bands above both descriptor SRAMs kept empty in placement
     - 2,050 to 2,190
     - 1,850 to 1,910
     - 31,135
     - logic pushed into the bank 4-5 column (2,420)
   * - 92 um centre, equal ends of 40 um
     - 1,900 to 2,070
     - 2,010 to 2,060
     - 41,266
     - the centre itself overflowed (3,440 crossings)

Moving the grant loop's cells by script into the centre after global placement
took the ``desc_hi`` column down to about 1,600 crossings, but the centre then
carried up to 4,180, more than a column without SRAM holds, and two of those
global routes stopped with ``GRT-0229`` (an edge usage past the router's
limit). Routability-driven global placement moved no crossing by more than 2%.

Result
------

The staging pair now stands west of ``desc_lo`` and the centre between the
descriptor SRAMs (54.7 um, on the core's middle) holds no macro. The chosen row
overflowed by 27,820, all of it in the descriptor columns and the band above
``desc_lo``:

.. image:: r12-congestion-after.png

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              502162        349181           69.54%             5 /  0 / 5961
   M3              949876        482466           50.79%             1 /  4 / 13
   M4              891815        610092           68.41%             6 /  0 / 9139
   M5              961768        280192           29.13%             1 /  5 / 19
   M6              790414        552942           69.96%             6 /  0 / 12670
   M7              828891         33105            3.99%             1 /  2 / 18
   Total          4924926       2307978           46.86%            20 / 11 / 27820

The route stage then lowered the layer adjustments of M4 to 0.10 and of M6 to
0.05, since neither carries cell pins and the grid's straps on them are
blockages to the router. The same global placement then overflowed by 13,511
after five iterations (M2 2,819, M4 3,214, M6 7,450)::

   M2              502162        331198           65.95%             4 /  0 / 2819
   M4              900097        598005           66.44%             5 /  0 / 3214
   M6              900394        589924           65.52%             5 /  0 / 7450

A region adjustment of 0.05 for M6 over the SRAMs, tried first, lowers the
capacity instead of raising it (M6 fell from 790,414 to 755,924 derated
resources), so it was dropped. What remains is the descriptor columns' own
demand, led by the grant loop spread over the ``desc_hi`` band.

Not run here: thirty overflow iterations on these placements, and detailed
routing.
