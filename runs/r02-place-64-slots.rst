r02: placement of the 64-slot netlist
=====================================

The r01 netlist on a trial outline of 583.2 x 97.2 um (core 55,222 um2), flow
development run with the floorplan, pin, grid and scan-swap stages as
committed later.

Global placement took 171 s. ``repair_design`` added 11,091 buffers and 9.3%
of area. Setup repair started from a WNS of -1,048 ps at SS:

::

   Iter | ... |    WNS    |   StTNS    |   EnTNS     | Viol | Worst
      0 | ... | -1048.291 | -112917.5  | -1598641.6  | 6391 | g_slot[0].u_slot/pending[1]$_SDFF_PP0_/D

It had not finished one pass after 25 minutes and was stopped. The worst paths
ran from the update-bus registers at the centre to the pending reports of the
slots at the ends, through a 32-bit later-of compare and a second 32-bit
subtraction in series.

Decision: the slot keeps a saturating pending count instead of the second
subtraction (r03), and setup repair in the place stage works on the worst
endpoint only until the RTL paths are short.
