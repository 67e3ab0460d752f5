R29: release 1.2's netlist from RTL to sign-off, revision A failed on three SRAM pins
=====================================================================================

A clean clone of ``cd67e5c`` (shared ties, bit-mask write-back queue, Booth z
multiplier, and the folded revision B route code) with ``build/`` linked to an
empty folder ran ``make gds THREADS=8``. The clock tree stage stopped on its
own check:

   FINDING a clock net drives 16 pins

The tree builder hung 16 branch buffers on the root buffer of the status
counters' gated clock, over Liberty's fanout limit of 8, which the stage
checks on every tree net. ``3be4db9`` splits such a net west to east behind
buffers of the driver's size, and the clone went on from the placed database
(the earlier stages kept their inputs). The stage then ended with a fanout of
at most 8.

Stages
------

=============  ========  ==========================================================
Stage          Time      Result
=============  ========  ==========================================================
synthesis      47 s      38,490 logic cells, 6,410 registers
floorplan      3 s       die 1,876.32 x 1,262.52 um, 56.00%, 1,032 tie cells
placement      361 s     setup +0.899 ns, hold -0.038 ns before the tree
clock tree     291 s     setup +0.534 ns, hold +0.038 ns fast, 507 hold buffers
route          1,922 s   overflow 0, 0 markers, 0 antenna nets, setup +0.429 ns
ECO            1,965 s   setup +0.463 ns, hold +0.026 ns fast, 3 slew violations
=============  ========  ==========================================================

Global routing needed six extra iterations to reach 0 overflow. Metal2 and
Metal3 carried 53% and 57% of their resources after the adjustments, Metal4
and Metal5 15% and 22%, close to R20's shares, so the adjustments stay.

Sign-off
--------

``make signoff THREADS=8`` (at ``aa7262a``, with the build folder of the
run) ended in::

   FAIL  electrical   13 of 19 items passed, 176 s
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_lane1.u_crv_table.u_macro/A_MEN 0.7313 ns (at most 0.5952), u_lane1.u_geo_sl2.u_macro/A_BM[14] 0.672 ns (at most 0.5952)
         fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_lane1.u_crv_table.u_macro/A_MEN 0.5423 ns (at most 0.38)
   PASS  drc          3 of 3 items passed, 3153 s
   SIGNOFF FAIL ssm (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

Every other check passed, DRC and LVS among them: setup +0.463 ns, hold
+0.036 ns, 112.8 mW at the sustained workload (release 1.1: 118.4 mW), IR
drop 0.188% (2.26 mV), 2,960,108 um of wire. The own check ``hold-area``
passed at 0.93%, but its fault target did not fail: it planted a limit of
1%, and the design's share is now under it. ``5e9cd7d`` plants 0.1%.

The three pins are SRAM inputs, whose Liberty limits (0.38 to 0.60 ns by
corner) are well below the core's 1.0 ns. Lane 1's curvature table takes
``A_MEN`` from a sg13g2_buf_16 in the channel north of the table that also
drives the enables of two geometry banks, and the table's pins face south,
so the wire runs around the 784 um wide macro. The ECO stage's repair had
found these pins (58 slew violations with its 20% margin) and buffered their
nets, but it estimates a changed net as a straight Steiner tree from
placement, which misses the detour, and after routing the same three pins
were over. The two bit-mask pins are driven by sg13g2_o21ai_1 gates about
40 um from the macro's pin edge.

Fix: ``06a66f5`` gives every SRAM input pin that the extraction shows over
0.45 ns (75% of the slow corner's limit) a buffer of its own at the pin
before the ECO stage's repair, so that the long wire ends at a buffer input
with the core's limit (run R30).

Revision B was started beside revision A's sign-off on this database. Its
first stage left 69 pins over 0.6 ns and 0.74% of the instances changed, and
its final stage's first round found 83 pins over 0.58 ns (worst 0.800 ns). It
was stopped in the second round, since R30 replaces revision A's database.

Before and after
----------------

==============================  ==================  ==================
Figure                          Release 1.1 (R27)   R29 (revision A)
==============================  ==================  ==================
Logic cells (synthesis)         41,424              38,490
Cell area at the start (um2)    818,287             706,484
Die (um2)                       2,571,106           2,368,892
Cell area at sign-off (um2)     1,018,000           872,552
Setup slack (ns)                +0.702              +0.463
Hold slack (ns)                 +0.014              +0.036
Power (mW)                      118.4               112.8
Wire (um)                       3,054,700           2,960,108
Global route overflow           0                   0
Hold buffers (own check)        2.57%               0.93%
==============================  ==================  ==================
