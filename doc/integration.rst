Integration notes
=================

Rotondo-HQS is delivered as a hard block of 486 x 81 um. It sits between the
command processor (north) and the workgroup dispatcher (south) and takes the
clock at its west end. This note lists the views that ``make handoff`` writes
and what the level above must know to use them. The status of the block, and
which of its checks are still open, is in the README.

Views
-----

``make handoff`` builds the layout to GDS if needed and writes these files
into ``build/base/handoff/`` (``build/final/handoff/`` with
``REVISION=final``):

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rotondo_hqs.gds``
     - layout, without the SRAM cells, whose kit views have no layout
   * - ``rotondo_hqs.lef``
     - abstract: outline, signal pins, supply pins on M9, and obstructions on
       every layer that the block uses
   * - ``rotondo_hqs_pins.tcl``
     - pin placement as ``place_pin`` commands
   * - ``rotondo_hqs.v``
     - netlist without fill cells
   * - ``rotondo_hqs.def``, ``rotondo_hqs.spef``
     - placed and routed design, and its extracted parasitics
   * - ``rotondo_hqs_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS, TT and FF, in ps and fF
   * - ``rotondo_hqs_func.sdc``, ``rotondo_hqs_shift.sdc``
     - the block's constraints in each mode, with the port and crossing files
       that they source; their port budgets use the procedures of the
       ``signoff`` command's ``sdc.tcl``, which they source from its
       installation

Pins and supplies
-----------------

Doorbell, configuration and AXI4 pins lie on the north edge and dispatch and
return pins on the south edge, all on M5. Clocks, resets and test pins lie on
the west edge on M4. The supplies are the M9 straps, VDD and VSS alternating
at 4 um, 2 um wide, over the whole height of the core. The block uses every
layer up to M9 (signals on M2 to M7, its grid on M1, M2, M5, M6, M8 and M9),
so the level above does not route over it.

Timing models
-------------

Each model is written in a session that loads only its own corner's Liberty,
because a model written with several corners loaded took the slow corner's
clock-to-output at the fast one. The models are taken in the functional mode
(``test_mode`` and ``scan_en`` at 0) with propagated clocks, the block's 5%
derate (10% on the SRAMs) and a 5 fF load on every output. The ports get no
driving cell in the model, since it would be counted into every arc, and no
budget, since the level above applies its own. Clock-to-output times
therefore include the block's clock insertion (639.5 ps mean at SS in run
r32), which the level above balances against its own tree.

The SRAM views are typical only, so every model is an estimate. The scan
ports are in the models but shift timing is not: the shift mode is timed with
the block's own constraints at 100 MHz.
