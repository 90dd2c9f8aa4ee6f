r23: the descriptor SRAMs in the north row (rejected)
=====================================================

r22's overflow gathered at the corner between the staging pair (north row)
and ``desc_lo`` (south row), whose heights overlap by 1.6 um, so that no M2
or M4 track passes both and the nets along the strip must change bands in
the 15 um channel between them; the same holds between ``desc_hi`` and bank
4. This trial put both descriptor SRAMs in the north row, like every other
macro, so that the south band runs unbroken from end to end.

Set-up
------

Two global routes of a placed database without the clock tree, each with the
route stage's script of commit afe5923 (r21's grid, v10) and its congestion
iterations cut from 50 to 10, at 8 threads beside r20's detailed route and a
CI run:

- baseline: r22's placed database (this floorplan);
- north row: commit afe5923 with ``north`` for ``desc_lo`` and ``desc_hi`` in
  the row plan of ``flow/macros.tcl``, built from r22's synthesis through
  floorplan, global placement and placement in a build folder of its own.
  Placement: setup -2.4 ps at SS (TNS -2.6 ps), hold +9.2 ps at FF, against
  +4.7 and +6.2 ps for the baseline.

Neither change is in the flow; the trial's copies of the scripts were not
committed.

Results
-------

Final congestion reports after 10 extra iterations::

   baseline (550 s)
   M2              779772        462232           59.28%             2 /  0 /  4
   M4             1075795        607957           56.51%             1 /  0 /  8
   M6             1016336        516238           50.79%             2 /  0 / 22
   Total          5435008       2309042           42.48%             6 /  7 / 66

   north row (834 s)
   M2              779632        476372           61.10%             4 /  1 / 488
   M4             1076496        625473           58.10%             3 /  0 / 665
   M6             1016575        522758           51.42%             4 /  0 / 1560
   Total          5437471       2325475           42.77%            14 /  2 / 2759

The baseline's 41 markers lie at the staging pair and ``desc_lo`` corner
(25), on ``desc_hi``'s west face (9), in the channel from ``desc_hi`` to bank
4 (4) and over the descriptor SRAMs (3). The north row's markers fill
``desc_lo``'s column from the south edge to the north (1,657 of them in x 189
to 216 um, every 10 um band of height alike), where the band under the SRAM
(32 um) has to carry the traffic that the baseline split between the band
under the staging pair (45 um) and the band above ``desc_lo``.

Result
------

Rejected: 2,759 of overflow against 66. Changing bands in the channels costs
less than a single band under a column of macros, so the corner is not the
cause of the shortage by itself; the descriptor SRAMs' columns lack room
along the strip in either row. Not run: the tree, the 50 iterations of the
route stage, and detailed routing of either.
