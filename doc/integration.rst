Urson-SSM integration
=====================

Urson-SSM is a hardened flat block, ``ssm``, of 1,876.32 x 1,262.52 um, with
its supply pins on TopMetal1 and its signal pins on Metal2 and Metal3 at the
die edge. It takes one clock and one synchronous reset. This note gives what
the chip team needs to place, supply, clock and time it. Figures name the run
that measured them (``runs/``): R30 is revision A's signed-off run and R31
revision B's signed-off ECO on it, and R32 rebuilt both byte for byte from a
clean clone for release 1.2 (release notes, Release 1.2). Release 1.1's
figures, for its die of 1,954.56 x 1,315.44 um, are in this note at that
release's commit.

Pins
----

Every signal pin is 0.2 um wide, on the die edge. Positions run along the
edge from the die's south-west corner, so a west or east pin is given by its
height and a south or north pin by its distance from the west edge. The table
is written by ``scripts/pin_table.py`` from the routed DEF of R30.

===============  =====  ======  =========  =======  ======================
Port             Edge   Layer   From (um)  To (um)  Order                 
===============  =====  ======  =========  =======  ======================
seg_sl0[35:0]    west   Metal3  411.60     519.12   bit 0 at the south end
seg_sl1[35:0]    west   Metal3  522.06     614.88   bit 0 at the south end
seg_frame        west   Metal3  617.82     617.82
seg_tag[3:0]     west   Metal3  620.34     628.74   bit 0 at the south end
clk              west   Metal3  631.26     631.26
seg_sl2[35:0]    west   Metal3  647.64     740.46   bit 0 at the south end
seg_sl3[35:0]    west   Metal3  743.40     850.92   bit 0 at the south end
rst_n            south  Metal2  1748.16    1748.16
trk0_valid       south  Metal2  1749.60    1749.60
trk0_data[31:0]  south  Metal2  1751.04    1801.92  bit 0 at the west end
trk1_valid       south  Metal2  1803.36    1803.36
trk1_data[31:0]  south  Metal2  1804.80    1855.20  bit 0 at the west end
res0_valid       east   Metal3  151.20     151.20
res0_data[55:0]  east   Metal3  152.88     260.40   bit 0 at the south end
res1_valid       east   Metal3  1002.12    1002.12
res1_data[55:0]  east   Metal3  1004.22    1111.32  bit 0 at the south end
scan_en          north  Metal2  1750.56    1750.56
scan_in[7:0]     north  Metal2  1756.80    1801.92  bit 0 at the west end
scan_out[7:0]    north  Metal2  1808.16    1852.80  bit 0 at the west end
===============  =====  ======  =========  =======  ======================

The supply pins are the TopMetal1 straps (``VDD`` and ``VSS``), which run
north-south over the whole die.

Clock
-----

``clk`` enters on the west edge at 631.26 um, in the middle band. A
``sg13g2_buf_16`` beside the pin drives the tree, whose leaves are at most
eight registers on a ``sg13g2_buf_4`` or larger. The chip must drive ``clk``
with a sharp edge (see Timing models).

The clock arrival at the registers, counted from the edge at the ``clk``
pin, as sign-off measured it on R30 (mean of the register clock pins):

===========  ============  =====================================
Corner       Mean arrival  SRAM clock ahead of the mean (tree stage)
===========  ============  =====================================
slow         2.508 ns      0.59 to 0.88 ns
typical      1.620 ns
fast         1.125 ns      0.24 to 0.37 ns
===========  ============  =====================================

Registers on port paths lie within 0.315 ns of the mean at every corner, and
the slowest clock pin slew at the typical corner is 54 ps (sign-off, R30).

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
edge clears the whole control state at the next. Inputs sampled while
``rst_n`` is low, and in the first clock after it rises, are ignored. The
input of the second clock is accepted. No result leaves while the registered
reset is high.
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
0      801     ``scan_in[0]``    ``scan_out[0]``
1      801     ``scan_in[1]``    ``scan_out[1]``
2      801     ``scan_in[2]``    ``scan_out[2]``
3      802     ``scan_in[3]``    ``scan_out[3]``
4      801     ``scan_in[4]``    ``scan_out[4]``
5      801     ``scan_in[5]``    ``scan_out[5]``
6      801     ``scan_in[6]``    ``scan_out[6]``
7      802     ``scan_in[7]``    ``scan_out[7]``
=====  ======  ================  ==================

Each chain takes one eighth of the flops, by height from the south, and
snakes through its band in strips of four rows. A chain is shifted in as
many clocks as it has flops, and the longest takes 802 clocks, 32.1 us at
25 MHz. The own check ``scan-shift`` shifts a pattern through all eight
chains on the routed netlist (R30).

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
Figure                            Value (sign-off, R30)
================================  =================================
Power at the sustained workload   112.8 mW (30.7 mW clock, 41.4 mW
                                  SRAMs, 0.013 mW leakage)
Static IR drop, worst rail        2.27 mV, 0.189% of 1.2 V
Share of the 3% left to the chip  2.811%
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

======================  ====================================================
File                    Use
======================  ====================================================
``ssm.gds``             layout, to be merged into the chip's GDS
``ssm.lef``             abstract for placement and routing (pins,
                        obstructions on Metal1 to TopMetal1)
``ssm_slow.lib``        late timing model at 1.08 V, 125 C
``ssm_slow_early.lib``  early timing model at 1.08 V, 125 C
``ssm_fast.lib``        late timing model at 1.32 V, -40 C
``ssm_fast_early.lib``  early timing model at 1.32 V, -40 C
``ssm.v``               gate-level netlist of the routed block
``ssm.spef``            nominal extracted parasitics of the routed block, to
                        be scaled by the chip's corners (1.12 for slow, 0.88
                        for fast capacitance) for flat timing
``ssm_func.sdc``        function mode constraints as read by OpenSTA on the
                        routed block, with every port budget referenced to
                        its register clock pin
``ssm_shift.sdc``       the same for scan shift mode
======================  ====================================================

For chip timing with the models, read the late and the early Liberty view of
the corner (see Timing models), not the netlist. For flat timing, read
``ssm.v`` with ``ssm.spef``. ``make check-views`` reads every view back and
times each corner's models against the flat block with its derates.

Revision A and revision B
-------------------------

Revision B is a timing ECO on revision A's signed-off routed database (R31).
For the chip, the two revisions are alike:

* the same outline, pins and pin order, supply straps, SRAM places, clock
  tree and scan chains, and the same function, which sign-off's equivalence
  and RTL checks prove against revision A's RTL;
* revision B's constraints add 60 ps of hold uncertainty (40 ps in revision
  A) and a 0.6 ns transition limit on core nets (1.0 ns in revision A);
* revision B has 233 more cells and 158 resized, and 85 cells moved in
  their legalization (0.91% of 52,137 placed cells in sign-off's count,
  against the 3% allowed), and the nets of changed cells were routed again,
  so its netlist, SPEF, timing models and GDS are its own. Sign-off counts
  3,333 nets rerouted. That count was not split further, and may include
  the nets whose zero-extension path ends were rewritten with the same
  metal.

The clock tree's cells and places are revision A's (sign-off's
``[frozen]`` check). Clock nets keep their wires, except where one passes
over a changed cell and is routed again with it, or where the router moved
it beside a changed net, so the clock arrivals differ by a few ps (mean register
arrival 2.503, 1.616 and 1.123 ns at the slow, typical and fast corners in
R31, against 2.508, 1.620 and 1.125 ns in revision A).

Revision C
----------

Revision C adds the corrected flag at bit 44 of a result word (interface
notes, Result word) as a functional ECO on revision B's routed database
(R35). The chip reads revision C as revision B, apart from that bit:

* the same outline, pins and pin order, supply straps, SRAM places and
  clock tree cells, with revision B's constraints (60 ps of hold
  uncertainty, 0.6 ns transition);
* 18 new scan registers, each in the chain of its table-error namesake, so
  the chains hold 801 to 806 flops (chain report
  ``build/flow_revc/reports/scan_chains.txt``);
* 77 new cells and no cell of revision B moved, resized or removed (0.16% of
  revision B's 49,653 cells, in the ECO's own count);
* its own netlist, SPEF, timing models and GDS, from ``make views-revc`` in
  ``build/views/revc``.

Timing models
-------------

The block comes with a late and an early timing model at the slow and at the
fast corner (``ssm_slow.lib``, ``ssm_slow_early.lib``, ``ssm_fast.lib``,
``ssm_fast_early.lib``). Each holds one cell ``ssm``, which describes function
mode only, with ``scan_en`` held low. The clock tree is folded into every arc,
so all of them count from the edge at the ``clk`` pin.

=========  ==========================================================
Pin        Arcs
=========  ==========================================================
inputs     setup and hold against the rising edge of ``clk``, scalar,
           one value for each data edge, the same in both models
outputs    clock-to-output table over load (1 fF to 300 fF) for each
           edge, with the late delay in the late model and the early
           delay in the early model
``clk``    earliest and latest clock arrival at a register, nominal
=========  ==========================================================

The models carry the block's own 5% of on-chip variation, so that no port's
setup or hold slack is larger with them than on the flat block with its
derates (Check against the flat block).

How the models are made
~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA's ``write_timing_model`` writes a model of each corner from the
routed database with its extracted parasitics, in function mode, in a session
with only that corner's libraries loaded. That model holds nominal delays,
because OpenSTA leaves ``set_timing_derate`` out of it, and each of its
outputs has one table for the early and the late path, which holds the late
delay. ``scripts/write_models.py`` makes the two hand-off models from it:

* The flat block and the raw model are timed at the corner as the check
  below times them, at every port, for setup and hold and for a rising and
  a falling edge at the port, once with a sharp edge at every input and
  once with the constraints' driving cells on the data inputs.
* For each port, check and edge we take how much the raw model's slack
  exceeds the block's, in the drive where it exceeds it most. That amount,
  if positive, and a guard of 2 ps are added to the setup or hold constraint
  of an input, added to the late clock-to-output table of an output, or
  taken from its early table.
* The slope of the output tables over load is scaled by the derates (1.05
  late, 0.95 early) about the delay at the constraints' 30 fF, because the
  derate acts on the output stage at every load and the shortfall is measured
  at one.

``make views`` runs these steps for revision A and ``make views-revb`` for
revision B, from the routed database in the build folder. The raw models,
the slacks and each port's addition (``added_slow.txt``,
``added_fast.txt``) are kept in ``build/views/<revision>/model``.

Reading the models at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip reads both models of a corner, the late one for setup and the early
one for hold, and sets its own cell derate to 1 on the block's instance
(``u_ssm`` here), because the models already hold the block's variation:

.. code-block:: tcl

   read_liberty -max ssm_fast.lib
   read_liberty -min ssm_fast_early.lib
   set_timing_derate -early -cell_delay 1.0 [get_cells u_ssm]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_ssm]

OpenSTA then takes the setup checks and the late clock-to-output delays from
the late model, and the hold checks and the early delays from the early
model. A chip derate left on the instance makes the clock-to-output delays
more pessimistic and changes no check. The late model read alone for both
still holds every input check, but its output delays are the late ones. Hold
at the outputs is then optimistic by the gap between the late and the early
table, up to 0.52 ns at the slow corner and 0.23 ns at the fast corner (R30),
so the early model must never be left out.

The clock uncertainty is not part of the models. Revision B's 60 ps of hold
uncertainty is applied at the chip like revision A's 40 ps.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree arcs assume a sharp edge at ``clk``, and the block's clock tree
is slower behind a slow edge. With the constraints' driving cell on ``clk``
(a 0.41 ns transition at the slow corner) the registers see their clock 52 to
59 ps later than the driving cell's delay to the model's ``clk`` pin accounts
for at the slow corner, and 15 to 17 ps later at the fast corner (R30). The
chip should drive ``clk`` with a sharp edge, or cover this delay with hold
margin at the block's inputs. No other hold cover is needed at the block's
inputs.

The input checks are scalar. They hold for any data edge from a sharp one to
the constraints' driving cell, since both drives were measured. A data edge
slower than that makes setup at the inputs worse than the model gives.

Check against the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` times each corner's pair of models as the one instance
of a wrapper netlist, read with ``-max`` and ``-min`` and with a derate of 1
on the instance, as the chip reads them. The flat block is timed at the same
corner from its database and SPEF. Both sides take the function mode's
constraints with their clock, uncertainty, port budgets, loads and derates,
as sign-off times the block, and differ from sign-off in two points:

* The constraints are read before the clock is propagated, so every port
  budget counts from the edge at ``clk`` rather than from the reference
  register. The two sides' slacks then compare with no shift between them.
* ``clk`` has a sharp edge, as the model assumes. The data inputs are timed
  once with a sharp edge and once with the constraints' driving cells.

Every port is compared by check and by edge in both drives, 2,760 slacks a
corner. The check fails where the model's slack is larger than the block's
by more than the allowance, or smaller by more than the bound. It also fails
when an early model differs from its late model in anything but the
clock-to-output delays, so that the late model read alone still holds the
input hold checks.

The generator sets each port's slack on the model to the block's less the
guard, in the drive where the raw model was kindest, so the allowance on the
kind side is rounding alone. Slacks are written to 0.1 ps and model values
to 0.01 ps, and the changed tables interpolate exactly, because the input
constraints are scalar and the output tables are shifted and scaled about
the delay at the check's load. In the other drive an input can be more
pessimistic by what the drive does inside the block and not at the model's
pin:

* The driving cell's transition at the first cells after an input (at most
  97 ps slow and 42 ps fast, R30) slows them by the buffers' delay slope
  against input transition, taken from the first step of the kit's
  ``sg13g2_buf_16`` table: 0.57 ps per ps slow, 0.37 ps per ps fast.
* The driving cell sees the model's pin capacitance as one lumped load rather
  than the routed net, for which we allow 5 ps.

The outputs do not depend on the input drive, so their bound is the guard
and the rounding.

==============================  ======  ======
Term                            Slow    Fast
==============================  ======  ======
Rounding (kind side allowance)  1 ps    1 ps
Guard of the generator          2 ps    2 ps
Data input edge                 55 ps   16 ps
Port driver                     5 ps    5 ps
Bound at the outputs            3 ps    3 ps
Bound at the inputs             63 ps   24 ps
==============================  ======  ======

The figures are R30's. The check computes the data input edge from each run,
so the bound at the inputs follows the database. R31's revision B has the
same port edges, 97 ps slow and 42 ps fast, and the same bounds.

Results
~~~~~~~

Every port passed the check at both corners on R30's routed block (revision
A, ``make check-views``) and on R31's routed block (revision B,
``make check-views-revb``). The table gives each port group's figures in ps.
The raw column is the most that ``write_timing_model``'s model overstated a
slack against the derated block, at any port, edge and drive of the group.
The largest and the smallest column are the hand-off models' slack less the
block's, over both drives, which must lie between the 1 ps allowance and the
bound.

=========  ======  =====  =====  =========  ==========  =====  =========  ==========
Ports      Corner  Check  A raw  A largest  A smallest  B raw  B largest  B smallest
=========  ======  =====  =====  =========  ==========  =====  =========  ==========
west in    slow    setup  +205   -1.9       -50.7       +205   -1.9       -50.7
west in    slow    hold   +162   -1.9       -46.1       +162   -1.9       -46.1
south in   slow    setup  +193   -1.9       -49.3       +191   -2.0       -49.8
south in   slow    hold   +158   -1.9       -44.9       +158   -1.9       -45.5
north in   slow    setup  +210   -2.0       -47.8       +210   -2.0       -47.8
north in   slow    hold   +167   -2.0       -43.4       +167   -1.9       -43.5
east out   slow    setup  +174   -1.9       -2.1        +174   -1.9       -2.1
east out   slow    hold   +172   -1.9       -2.1        +172   -1.9       -2.1
north out  slow    setup  +202   -2.0       -2.0        +201   -2.0       -2.0
north out  slow    hold   +201   -2.0       -2.0        +200   -2.0       -2.1
west in    fast    setup  +82    -2.0       -14.7       +81    -2.0       -14.8
west in    fast    hold   +70    -1.9       -13.7       +70    -1.9       -13.7
south in   fast    setup  +76    -2.0       -15.3       +76    -1.9       -15.4
south in   fast    hold   +67    -2.0       -14.1       +67    -1.9       -14.1
north in   fast    setup  +84    -2.0       -15.1       +84    -2.0       -15.1
north in   fast    hold   +74    -2.0       -13.9       +74    -1.9       -13.9
east out   fast    setup  +76    -1.9       -2.1        +76    -1.9       -2.1
east out   fast    hold   +74    -1.9       -2.1        +74    -1.9       -2.1
north out  fast    setup  +88    -2.0       -2.0        +88    -2.0       -2.0
north out  fast    hold   +87    -1.9       -2.0        +87    -1.9       -2.0
=========  ======  =====  =====  =========  ==========  =====  =========  ==========
