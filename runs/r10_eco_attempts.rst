R10: ECO on the R9 route, three attempts
========================================

``flow/eco.tcl`` on R9's ``6_route.odb``, 7 to 8 threads. The stage extracts
the routed database, repairs slew, setup and hold with ``scan_en`` free and
the placed cells locked, and routes again what changed. Its repair step was
the same in all three attempts and took about a minute::

   [INFO RSZ-0034] Found 66 slew violations.
   [INFO RSZ-0038] Inserted 39 buffers in 52 nets.
   [INFO RSZ-0046] Found 389 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 581 hold buffers.

(The first attempt, without the 20% slew margin, found 13 slew violations.)
The routing step failed each time:

=======  ============================================  ==========================================
Attempt  Wires taken out before detailed routing        Result
=======  ============================================  ==========================================
1        nets of the 597 new, resized or moved cells   stopped in the first iteration, 45 times
         (1,181 nets)                                  ``DRT-1010 Unsupported non-orthogonal
                                                       wire``, all on untouched nets at SRAM pins
                                                       (y = 129.99, 400.05, 911.53, 1,181.59 um)
                                                       and east-edge result ports
2        as 1, and every net on an SRAM pin or a       397,997 markers after the first iteration;
         port (3,677 nets)                             stopped by hand
3        every signal net, keeping the guides of the   6,645, 2,126, 1,723, 19, then 14 markers
         first route (62,901 nets)                     (shorts and spacing on Metal1, Via1 and
                                                       Metal2) through 16 stubborn-tile
                                                       iterations; stopped by hand
=======  ============================================  ==========================================

The jogs that DRT-1010 rejects are the router's own, from the off-grid SRAM
pins and port pins to the track grid, written into the database by the first
route and not readable by a later one. Attempt 2's markers have not been
looked at, and neither have the 14 of attempt 3, because both runs were
stopped before the marker file was written.

Not done: reading the database back from DEF, which the router then cannot
use without new guides (``DRT-0626 Guide loading failed`` in a trial), and
routing the changed nets in a scratch database with the others held as
special wires. The ECO stays out of the chain to GDS until one of these is
made to work.
