Urson-SSM integration
=====================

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
84 ps, which the chip must cover with hold margin at the block's inputs.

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

Results on the ECO database (R12) were within the tolerance at every port.
Every figure is in ns, and each is the group's worst value, except the
largest difference at one port and the largest overstatement against the
derated block.

==========  ======  =====  ======  ======  ===========  =============
Ports       Corner  Check  Model   Flat    Port diff.   Against OCV
==========  ======  =====  ======  ======  ===========  =============
west in     slow    setup  2.531   2.506   +0.025       +0.198
west in     slow    hold   0.503   0.500   -0.003       +0.177
south in    slow    setup  2.950   2.903   +0.050       +0.227
south in    slow    hold   0.466   0.492   -0.029       +0.182
north in    slow    setup  3.010   2.961   +0.050       +0.236
north in    slow    hold   0.531   0.528   -0.028       +0.174
east out    slow    setup  2.720   2.691   +0.029       +0.228
east out    slow    hold   0.542   0.474   +0.070       +0.243
north out   slow    setup  2.203   2.174   +0.029       +0.254
north out   slow    hold   0.641   0.570   +0.076       +0.286
west in     fast    setup  3.094   3.090   +0.005       +0.081
west in     fast    hold   0.183   0.178   +0.005       +0.082
south in    fast    setup  3.738   3.724   +0.014       +0.093
south in    fast    hold   0.140   0.146   -0.006       +0.084
north in    fast    setup  3.728   3.713   +0.015       +0.097
north in    fast    hold   0.181   0.176   -0.007       +0.081
east out    fast    setup  3.409   3.398   +0.011       +0.098
east out    fast    hold   0.218   0.176   +0.043       +0.118
north out   fast    setup  3.146   3.141   +0.011       +0.111
north out   fast    hold   0.281   0.236   +0.050       +0.146
==========  ======  =====  ======  ======  ===========  =============
