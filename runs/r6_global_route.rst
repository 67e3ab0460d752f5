R6: first global route, overflow
================================

``make route`` on the R5 database. The stage put an ``sg13g2_antennanp`` beside
every SRAM input and every gate that an SRAM drives (2,170 diodes), set the
layer adjustments to 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and ran
global routing. It stopped, as it must, before detailed routing::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          176383         95019           53.87%             0 /  2 / 1025
   Metal3          306373        191788           62.60%             2 /  0 / 520
   Metal4          435226        101449           23.31%             1 /  2 / 1946
   Metal5          519188        192274           37.03%             4 /  0 / 590
   Total          1437170        580530           40.39%             7 /  4 / 4081
   ERROR: global route overflow 4081, congestion in build/flow/reports/route_congestion.rpt

The run took 26 minutes, nearly all of it in 50 extra rip-up iterations. The
database is kept as ``build/flow/6_1_global_route_failed.odb``.

Most of the 3,661 markers read "capacity 0, usage 1" at y of about 300 to 400
um and 900 to 1,000 um, which are the two inner SRAM rows. Metal4 overflows
most although only 23% of it is used. The macros block Metal1 to Metal4, and
Metal4 is the only vertical layer between them and Metal5, so no vertical wire
can cross an inner row except through the 20 um gap between its geometry bank
and its curvature table, or through the open west part. We take this as the
likely cause, which has not been checked on the congestion map yet.

Fixes to try at global route in the next run, all judged there before any
detailed routing:

* close the 20 um gap in each inner row, or widen it into a real channel,
* keep the cells that connect a lane channel to the middle band at the west
  mouth of the channel (a region or soft blockages over the rest),
* place the SRAM antenna diodes only where a net's wire is long.
