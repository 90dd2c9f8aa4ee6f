r24: the ECO stage's repair on r19's routed database (first run)
=================================================================

The ECO stage (``flow/eco.tcl`` of commit 47cd9e8) had never run on a routed
database. r19's routed database and SPEF (commit 839ab82, first detailed
iteration, 100,775 violations) were copied into a build folder of their own
and the stage run at 12 threads with ``DETAIL_ROUTE_END_ITER=0``::

   BUILD_DIR=/var/cache/rotondo/r24eco DETAIL_ROUTE_END_ITER=0 \
   openroad -exit -no_init -no_splash -threads 12 flow/eco.tcl

What it measured
----------------

On the SPEF that the route stage extracted, the stage's own figures equal
the sign-off run's::

   detailed route, extracted, corner slow: setup WNS -180.2 ps, TNS -26184.8 ps, hold WNS 10.0 ps
   detailed route, extracted, corner fast: setup WNS 119.1 ps, TNS 0.0 ps, hold WNS -9.0 ps
   timing misses (corner and check): 2, slew and capacitance violators: 2614

The repair, from the log:

- electrical (with ``test_mode``'s case analysis lifted): 524 slew and 3
  capacitance violations found, 535 buffers inserted on 524 nets, 133
  instances resized;
- setup: 258 violating endpoints, all taken; the resizer's table starts at
  -20.9 ps and ends at +0.2 ps with 259 resized instances (126 up, 133 Vt
  swaps), 13 pin swaps and one clone; 52 ``RSZ-0075`` warnings
  (``makeBufferedNet failed``) on slot drivers and repeater wires;
- hold: 43 endpoints, worst -9.0 ps (``u_bank_7`` scan path), 49 hold
  buffers, +5.0 ps after (margin 5 ps);
- legalization moved 882 cells (the other 116,349 locked), at most 19.7 um;
  585 cells added, 297 resized, 1,857 nets changed, the wires of 1,272 of
  them destroyed for the incremental route.

Diagnosis
---------

The resizer warned ``EST-0027 no estimated parasitics. Using wire load
models`` before each repair. Once the electrical repair has changed a net,
that net has no SPEF parasitics and no estimate, so the setup repair saw the
worst path at -20.9 ps where the SPEF had -180.2 ps, and its +0.2 ps is not
a figure for the routed result. The stage needs parasitics for the nets it
changes (an estimate from placement or global route for those nets) before
its setup and hold repair; that is the next change to ``flow/eco.tcl``.

The run's process was ended during the stage's incremental global route,
about 12 minutes after its start, since its detailed route (a first
iteration on a database that still carries r19's violations) could not end
in the time left; it left no ECO database, and nothing after the repair was
measured.
