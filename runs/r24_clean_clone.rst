R24: both revisions from one clean clone
========================================

A clone of ``dac5264`` in ``/var/cache/urson-ssm/r24`` with ``build/`` linked
to an empty folder. ``make gds THREADS=8`` built revision A from synthesis to
GDS there. The checkout was then moved forward to later commits, whose
changes to revision A's stage inputs are none, so make kept every stage by
its content hash, and ran the rest:

==========================================  ===========  ==================================
Command                                     Commit       Result
==========================================  ===========  ==================================
``make gds THREADS=8``                      ``dac5264``  every stage built, 85 minutes
``make signoff SIGNOFF_FLAGS=--record``     ``fe0014d``  SIGNOFF PASS ssm, 30 passed
``signoff run signoff/ssm.toml --release``  ``f024c00``  SIGNOFF PASS ssm, 31 passed
``make signoff-revb``                       ``f478640``  stopped in the ECO's first route
                                                         (424 router markers), R23
``make signoff-revb``                       ``22c8c5f``  stopped by hand for ``0e7bcc2``
``make signoff-revb``                       ``0e7bcc2``  see below
==========================================  ===========  ==================================

Revision A
----------

The databases came out the same as R20's, byte for byte::

   642484d06f9a367a7391c9fc47719e00  synth.v
   e6f81fb5ecbb65fc421b94428810c13b  6_route.odb
   c2abb3a07376c333a41d2dc73ee3fac4  final.odb

Stage times at 8 threads: synthesis 44 s, placement 330 s, clock tree
275 s, route 2,416 s and ECO 1,967 s. Sign-off gave R20's figures to the
last digit (setup +0.701691 ns, hold +0.014009 ns, 118.425 mW), with DRC
in 3,845 s, and every own check passed, among them ``check-views`` with the
derated timing models, and every fault target failed its check::

   PASS  slack        30 of 30 items passed, 440 s
   PASS  drc          3 of 3 items passed, 3845 s
   SIGNOFF PASS ssm: 30 passed; not applicable: frozen, levels, faults, record

The release run of ``signoff/ssm.toml`` on the same database, with its own
output folder, compared the record with ``runs/signoff.csv`` as well::

   SIGNOFF PASS ssm: 31 passed; not applicable: frozen, levels, faults

Worst setup path, slow corner (+0.7017 ns)::

   rst_reg/Q (sg13g2_sdfrbpq_1)          0.3823    3.2393
   place23467/X (sg13g2_buf_4)           0.2082    3.4476
   _36737_/Y (sg13g2_inv_8)   296 fF     0.2075    3.6551
   _53227_/Y (sg13g2_nand3_1)            0.7862    4.4413
   ...
   _61158_/Y (sg13g2_inv_1)              0.3328    7.7722
   u_lane1.u_geo_sl1.u_macro/A_WEN       0.0052    7.7773   data arrival time
   library setup time                   -0.6749    8.4790   data required time

The registered reset reaches the write enable of lane 1's second geometry
bank through an inverter that drives 296 fF and a ``sg13g2_nand3_1`` of
0.79 ns, across the die to the north row, against the SRAM's 0.67 ns setup
time. It is 0.70 ns inside the period, so nothing is planned for it. If a
later change needs the margin, the first step is a larger size of that NAND
gate, then a copy of the reset register near each lane's SRAM row.

Worst hold path, fast corner (+0.0140 ns)::

   trk0_data[25] (in)                    0.0172    1.1794
   input23673/X (sg13g2_buf_2)           0.0965    1.2759
   u_config.word[25]_reg/D               0.0139    1.2898   data arrival time
   u_config.word[25]_reg/CLK                       1.3456
   clock uncertainty                     0.0400    1.3856
   library hold time                    -0.1098    1.2757   data required time

A south-edge input with its 0 ns minimum budget, counted from a register at
the mean clock arrival (1.16 ns), reaches the configuration word register
through one input buffer. That register is clocked behind lane 0's first
clock gate, 0.18 ns after the reference register, which the input path just
covers. The path is met with the required 40 ps of uncertainty, and the
derated models give the chip the same figure at ``trk0_data``. More margin
would come from a delay cell after the input buffer, which the ECO does
where a path misses.

Revision B
----------

``make signoff-revb SIGNOFF_FLAGS=--record`` at ``0e7bcc2`` ran the
kept-wire ECO of R23 on the database above. Its first round gave the same
repair as the trials: 368 cells new, resized or moved, 49 resizes taken
back, no revision A cell moved further than 3.84 um along its row or 3.78 um
across, and 887 nets of changed cells plus 567 kept nets over those cells
routed again, 61,757 wires kept. The router's markers::

   detailed route, 6 iterations     4,941, ..., 4, 2, 2
   antenna round (6 diodes)         3
   retry, 59 nets                   18, 22, 11, 11, 9
   retry, 130 nets                  304, 24, 10, 9, 9, 9

The stage allows no marker at its end, so it stopped there
(``ERROR: 9 router markers``), and ``make signoff-revb`` with it. Revision B therefore has no database from this
commit, and the one handed over is still R22's (release 1.0). The markers
are shorts and spacing on Metal2 between a routed net and a kept wire
without guides, which the router checks but does not route around. The
record of R23 lists what would be tried next.

``make views-revb check-views-revb`` ran in this clone on R22's database,
read where R22 built it (``REVB_FLOW`` pointed at that folder), and passed
at both corners.
