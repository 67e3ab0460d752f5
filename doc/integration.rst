Urson-SSM integration
=====================

Urson-SSM is a hardened flat block, ``ssm``, of 1,954.56 x 1,315.44 um, with
its supply pins on TopMetal1 and its signal pins on Metal2 and Metal3 at the
die edge. It takes one clock and one synchronous reset. This note gives what
the chip team needs to place, supply, clock and time it. Figures name the run
that measured them (``runs/``): R20 is revision A's signed-off run, and R21
and R22 are the revision B ECO on it (README, Status).

Pins
----

Every signal pin is 0.2 um wide, on the die edge. Positions run along the
edge from the die's south-west corner, so a west or east pin is given by its
height and a south or north pin by its distance from the west edge. The table
is written by ``scripts/pin_table.py`` from the routed DEF of R20.

===============  =====  ======  =========  =======  ======================
Port             Edge   Layer   From (um)  To (um)  Order                 
===============  =====  ======  =========  =======  ======================
seg_sl0[35:0]    west   Metal3  412.02     532.14   bit 0 at the south end
seg_sl1[35:0]    west   Metal3  535.50     641.34   bit 0 at the south end
seg_frame        west   Metal3  644.28     644.28
seg_tag[3:0]     west   Metal3  646.80     655.20   bit 0 at the south end
clk              west   Metal3  657.72     657.72
seg_sl2[35:0]    west   Metal3  674.10     779.94   bit 0 at the south end
seg_sl3[35:0]    west   Metal3  783.30     903.42   bit 0 at the south end
rst_n            south  Metal2  1748.64    1748.64
trk0_valid       south  Metal2  1751.52    1751.52
trk0_data[31:0]  south  Metal2  1753.92    1840.80  bit 0 at the west end
trk1_valid       south  Metal2  1843.68    1843.68
trk1_data[31:0]  south  Metal2  1846.56    1932.96  bit 0 at the west end
res0_valid       east   Metal3  151.20     151.20
res0_data[55:0]  east   Metal3  152.88     260.40   bit 0 at the south end
res1_valid       east   Metal3  1055.04    1055.04
res1_data[55:0]  east   Metal3  1057.14    1164.24  bit 0 at the south end
scan_en          north  Metal2  1752.48    1752.48
scan_in[7:0]     north  Metal2  1763.52    1840.80  bit 0 at the west end
scan_out[7:0]    north  Metal2  1851.84    1929.12  bit 0 at the west end
===============  =====  ======  =========  =======  ======================

The supply pins are the TopMetal1 straps (``VDD`` and ``VSS``), which run
north-south over the whole die.

Clock
-----

``clk`` enters on the west edge at 657.72 um, in the middle band. A
``sg13g2_buf_16`` beside the pin drives the tree, whose leaves are at most
eight registers on a ``sg13g2_buf_4`` or larger. The chip must drive ``clk``
with a sharp edge (see Timing models).

The clock arrival at the registers, counted from the edge at the ``clk``
pin, as sign-off measured it on R20 (mean of the register clock pins):

===========  ============  =====================================
Corner       Mean arrival  SRAM clock ahead of the mean (tree stage)
===========  ============  =====================================
slow         2.724 ns      0.39 to 0.83 ns
typical      1.759 ns
fast         1.223 ns      0.23 to 0.37 ns
===========  ============  =====================================

Registers on port paths lie within 0.298 ns of the mean at every corner, and
the slowest clock pin slew at the typical corner is 108 ps (sign-off, R20).

The SRAM clocks are taken from the tree ahead of the registers' mean arrival,
so that a register wired straight to an SRAM input meets the input's hold
time. Port budgets in the constraints count from the mean clock arrival at the
registers (the SDC's ``-reference_pin``), so an input delay of 3.75 ns on the
west edge is 3.75 ns before the mean register clock, not before the edge at
the ``clk`` pin.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, registered once inside
the block. The minimum reset is one clock: a low level sampled at one rising
edge clears the whole control state at the next. No input is accepted while
the registered reset is high or in the clock after it, and no result leaves.
The specification (Urson-SSM specification, section Reset) gives the
outcome of a reset in mid-traffic.

Scan
----

The block has full scan in eight chains from ``scan_in[k]`` to
``scan_out[k]``, shifted with ``scan_en`` high at up to 25 MHz (the shift
mode's 40 ns period). The chains are stitched by location after placement.

=====  ======  ================  ==================
Chain  Flops   Scan input        Scan output
=====  ======  ================  ==================
0      880     ``scan_in[0]``    ``scan_out[0]``
1      881     ``scan_in[1]``    ``scan_out[1]``
2      881     ``scan_in[2]``    ``scan_out[2]``
3      881     ``scan_in[3]``    ``scan_out[3]``
4      880     ``scan_in[4]``    ``scan_out[4]``
5      881     ``scan_in[5]``    ``scan_out[5]``
6      881     ``scan_in[6]``    ``scan_out[6]``
7      881     ``scan_in[7]``    ``scan_out[7]``
=====  ======  ================  ==================

Each chain takes one eighth of the flops, by height from the south, and
snakes through its band in strips of four rows. A chain is shifted in as
many clocks as it has flops, and the longest takes 881 clocks, 35.2 us at
25 MHz. The own check ``scan-shift`` shifts a pattern through all eight
chains on the routed netlist (R20).

``scan_en`` must be low in function mode. Clock gates pass the clock while
``scan_en`` is high. The shift mode's constraints give every scan pin 10 ns
of the 40 ns period outside the block. There is no capture-at-speed mode.

Power
-----

The grid has Metal1 rails on every row, TopMetal1 straps 2.2 um wide at a
75.6 um pitch (VDD and VSS alternate, the first 13.6 um from the core's west
edge), and Metal5 straps 2 um wide over every SRAM, which join the SRAMs'
Metal4 supply pins to the TopMetal1 straps. The block's supply pins are the
TopMetal1 straps.

The chip's grid is expected on TopMetal2, crossing ours. Our static IR drop
was judged with the current fed only where we assume the chip's straps
cross: horizontal TopMetal2 straps with VDD and VSS each at a 150 um pitch,
VDD 37.5 um and VSS 112.5 um above the die's south edge
(``signoff/ssm.power.toml``, written by ``scripts/feed_points.tcl``).

================================  =================================
Figure                            Value (sign-off, R20)
================================  =================================
Power at the sustained workload   118.4 mW (33.7 mW clock, 41.2 mW
                                  SRAMs, 0.015 mW leakage)
Static IR drop, worst rail        1.86 mV, 0.155% of 1.2 V
Share of the 3% left to the chip  2.845%
================================  =================================

A chip grid at a wider pitch, or one that reaches fewer of our straps, raises
the block's drop, and the chip's own drop adds to it.

Keep-out
--------

TopMetal2 belongs to the chip. Nothing of the block is drawn on it (the own
check ``tm2-empty`` reads the GDS), so the kit's wide-line rule for TopMetal2
(TM2.bR: 5 um between lines wider than 5 um that run side by side for more
than 50 um) is for the chip's own straps to meet, among themselves. Routing
over the block on TopMetal2 is free. Metal1 to TopMetal1 are the block's,
and the abstract LEF marks them as obstructed over the whole die.

Views
-----

``make views`` writes revision A's views to ``build/views/reva``, and
``make views-revb`` revision B's to ``build/views/revb``.

=================  ==========================================================
File               Use
=================  ==========================================================
``ssm.gds``        layout, to be merged into the chip's GDS
``ssm.lef``        abstract for placement and routing (pins, obstructions
                   on Metal1 to TopMetal1)
``ssm_slow.lib``   timing model at 1.08 V, 125 C, for setup
``ssm_fast.lib``   timing model at 1.32 V, -40 C, for hold
``ssm.v``          gate-level netlist of the routed block
``ssm.spef``       nominal extracted parasitics of the routed block, to be
                   scaled by the chip's corners (1.12 for slow, 0.88 for
                   fast capacitance) for flat timing
``ssm_func.sdc``   function mode constraints as read by OpenSTA on the
                   routed block, with every port budget referenced to its
                   register clock pin
``ssm_shift.sdc``  the same for scan shift mode
=================  ==========================================================

For chip timing with the models, read the Liberty view of the corner, not
the netlist. For flat timing, read ``ssm.v`` with ``ssm.spef``.
``make check-views`` reads every view back and times each model against the
flat block.

Revision A and revision B
-------------------------

Revision B is a timing ECO on revision A's signed-off routed database (R21,
then the final stage of R22). For the chip, the two revisions are alike:

* the same outline, pins and pin order, supply straps, SRAM places, clock
  tree and scan chains, and the same function, which sign-off's equivalence
  and RTL checks prove against revision A's RTL;
* revision B's constraints add 60 ps of hold uncertainty (40 ps in revision
  A) and a 0.6 ns transition limit on core nets (1.0 ns in revision A);
* revision B has 233 more cells and 275 resized, and 169
  cells moved by the legalization of resized ones (1.04% of 65,244 of the
  instances, against the 3% allowed), and every signal net was routed again
  along its guides, so its netlist, SPEF, timing models and GDS are its own.

Revision B is not signed off: 9 pins of its core nets are 0 to 13 ps over 0.6 ns at the slow corner (R22) (README, Open items).

The clock tree's cells and places are revision A's (sign-off's
``[frozen]`` check). Its nets were routed again along their guides, so the
clock arrivals differ by the wire delay of that route (mean register arrival 2.731, 1.765 and 1.228 ns at the slow, typical and fast corners in R22, against 2.724, 1.759 and 1.223 ns in revision A).

Timing models
-------------

The block comes with a timing model at the slow and at the fast corner. Each
holds one cell ``ssm`` written by OpenSTA's ``write_timing_model`` from the
routed database with its extracted parasitics, in function mode, in a session
with only that corner's libraries loaded. The cell has these arcs:

=========  ==========================================================
Pin        Arcs
=========  ==========================================================
inputs     setup and hold against the rising edge of ``clk``, scalar
outputs    one clock-to-output table over load (1 fF to 300 fF)
``clk``    earliest and latest clock arrival at a register
=========  ==========================================================

The clock tree is folded into every arc, so all of them count from the edge
at the ``clk`` pin. The models describe function mode only, with ``scan_en``
held low.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model is written with an ideal edge at every port, because a driving
cell in the constraints would be counted into every arc (about 25 ps). The
block's clock tree is slower behind a slow edge at ``clk``. With the
constraints' driving cell on ``clk`` (a 0.41 ns transition at the slow
corner) the flat block's registers see their clock 90 to 96 ps later than
the model's clock arcs and the driving cell's own delay add up to at the
slow corner, and 2 to 5 ps later at the fast corner. The chip should drive ``clk`` with a sharp edge, or add this
delay.

The model holds nominal delays. OpenSTA leaves ``set_timing_derate`` out of
the model (a model written with and without the derates is the same file),
so the block's own 5% of on-chip variation is missing. At the chip, a cell
derate reaches the clock-to-output arcs but not the setup and hold arcs of
the inputs, which are checks. The last column of the table below gives how
much the model overstates a port's slack against the flat block with its
derates. At the fast corner the input hold slack is overstated by up to
73 ps (R20), which the chip must cover with hold margin at the block's inputs.

Each output has one delay table for both the early and the late path, and it
holds the late delay. Hold at an output is therefore optimistic by up to the
largest gap between a register's late and early clock, 71 ps at the slow
corner and 47 ps at the fast corner.

The clock uncertainty is not part of the model. Revision B's 60 ps of hold
uncertainty is applied at the chip like revision A's 40 ps, and both
revisions' models differ only where their databases differ.

Check against the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` times the model of each corner as the one instance of a
wrapper netlist, with the function mode's constraints: the same clock,
uncertainty, port budgets, loads and driving cells. The flat block is timed
at the same corner from its database and SPEF with the same constraints.
Both sides drop the derates for the comparison, because the model has none.
At every port we compare the worst setup and the worst hold slack.

The constraints count the port budgets from the clock at one register near
the mean arrival. The flat run has that register, and the model run counts
from the edge at ``clk`` instead. The model's slacks are therefore moved by
the model's own latency to that register, which is the flat latency less the
clock edge shift above. We measure the shift on each corner as the flat
block's earliest and latest register clock arrival less the arrival at the
model's ``clk`` pin and the model's clock tree arcs.

What remains between the two sides sets the tolerance:

* The data inputs carry the ideal-edge assumption too. The driving cell's
  transition at the first cells after an input (at most 90 ps slow, 38 ps
  fast) slows them by the buffers' delay slope against input transition,
  taken from the first step of the kit's ``sg13g2_buf_16`` table: 0.57 ps
  per ps slow, 0.37 ps per ps fast.
* The clock edge shift differs between the earliest and the latest register
  (6 ps slow, 3 ps fast), and only its value at the extremes is known.
* The port driver sees the model's pin capacitance as one lumped load
  rather than the routed net, for which we allow 5 ps. Interpolating the
  output tables at the 30 fF port load is below 0.1 ps.

==============================  ======  ======
Term                            Slow    Fast
==============================  ======  ======
Data input edge                 51 ps   14 ps
Spread of the clock edge shift  6 ps    3 ps
Port driver and interpolation   5 ps    5 ps
Tolerance                       62 ps   22 ps
Output hold, one table          71 ps   47 ps
==============================  ======  ======

The check computes the first two terms and the output hold allowance from
each run, so they follow the database. The output hold allowance is added
only on the optimistic side.

Results on R20's routed block were within the tolerance at every port
(``make check-views``). Every figure is in ns, and each is the group's worst
value, except the largest difference at one port and the largest
overstatement against the derated block.

==========  ======  =====  ======  ======  ===========  =============
Ports       Corner  Check  Model   Flat    Port diff.   Against OCV
==========  ======  =====  ======  ======  ===========  =============
west in     slow    setup  2.685   2.642   +0.045       +0.207
west in     slow    hold   0.464   0.495   -0.036       +0.125
south in    slow    setup  3.168   3.128   +0.047       +0.238
south in    slow    hold   0.432   0.469   -0.039       +0.156
north in    slow    setup  3.233   3.194   +0.041       +0.224
north in    slow    hold   0.508   0.540   -0.032       +0.150
east out    slow    setup  2.631   2.631   +0.002       +0.198
east out    slow    hold   0.611   0.612   -0.002       +0.194
north out   slow    setup  2.199   2.197   +0.002       +0.221
north out   slow    hold   0.561   0.561   -0.001       +0.215
west in     fast    setup  3.196   3.186   +0.011       +0.081
west in     fast    hold   0.174   0.182   -0.009       +0.061
south in    fast    setup  3.846   3.836   +0.013       +0.094
south in    fast    hold   0.122   0.133   -0.011       +0.073
north in    fast    setup  3.905   3.894   +0.011       +0.090
north in    fast    hold   0.181   0.190   -0.009       +0.070
east out    fast    setup  3.399   3.399   +0.001       +0.085
east out    fast    hold   0.226   0.226   -0.001       +0.083
north out   fast    setup  3.182   3.181   +0.001       +0.096
north out   fast    hold   0.215   0.215   -0.001       +0.094
==========  ======  =====  ======  ======  ===========  =============
