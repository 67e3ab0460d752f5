R23: revision B with kept wires, measurements and trials
========================================================

R21 and R22 left revision B's transition open, and the cause was the same in
all three attempts: each round repaired to a fixed margin and then routed
every net in detail again, which raised untouched nets by more than that
margin. This record measures that disturbance, derives what a margin would
need, and follows the trials that led to the ECO stages of ``27df2d6`` and
later, which keep the wires of untouched nets. Every trial ran on a byte-for-
byte copy of R20's ``final.odb`` (md5 ``c2abb3a0...``) in a scratch folder
at 8 threads, by running the stage script directly.

Disturbance of a full route
---------------------------

``scripts/net_slew.tcl`` dumps the worst slow-corner pin transition of every
net with its pins, cells and places, from a database and its extraction, and
``scripts/slew_disturbance.py`` compares two dumps over the nets whose pins,
masters and places are the same in both. On R20 to R21 (two ECO rounds) and
R21 to R22 (the final stage), with the extractions that the stages wrote::

   R20 to R21: untouched nets 62188 of 63408
   change, ps  median 0.0, 99th 28.5, 99.9th 79.1, largest rise 257.7, largest fall -222.9
   R21 to R22: untouched nets 63356 of 63414
   change, ps  median 0.0, 99th 21.3, 99.9th 60.7, largest rise 166.3, largest fall -176.9

The largest rise is ``net18730``, 0.273 to 0.531 ns, whose extracted
capacitance went from 35 to 72 fF: its new route along the same guides took
a detour. A margin that absorbs this is 0.6 ns less 258 ps, 0.34 ns rounded
down. 3,331 nets of R20 (3,046 of R22) have a pin above 0.34 ns, and each
needs at least one cell changed, against 1,957 instances in the 3% goal. The
margin cannot absorb the disturbance, so the next cause was taken on: the
route must leave untouched nets alone.

Trials of kept wires
--------------------

=====  ==========================================  =============================================
Trial  What was kept and how                       Result
=====  ==========================================  =============================================
K1     kept nets made special, wires left          the router read no kept wire as an obstacle,
       (R22, 4 drivers resized)                    and crashed writing access points
K2     kept nets' guides taken off, wires left     no DRT-1010; 123 markers in the first
       (R22, 4 drivers resized, 13 nets routed)    iteration, 12 left after 64 (525 s); 593 kept
                                                   nets written again near the change, most with
                                                   the same shapes
T1     as K2, after the resizer round on R20       DRT-1010 on port nets ``res0_data[0]``,
       (887 nets routed)                           ``res0_data[33]``, ``res1_data[28]``
K3     as K2, with zero extensions rewritten       8 markers left
T3     as T1, with zero extensions rewritten       409,714 markers in the first iteration
T4     as T3, extraction in a session of its own   3,640 markers in the first iteration, 198
                                                   after the 11th, all on Metal2
=====  ==========================================  =============================================

DRT-1010 comes from 2,527 path ends in 2,526 nets (SRAM pins, ports and
``clk``) that the router wrote with a zero extension, such as
``( 961920 400050 0 ) ( * 424620 )``. The router cannot read such a wire
back when it works next to it. Each is now written as an ordinary end half a
wire width inside, ``( 961920 400150 ) ( * 424620 )``, which draws the same
metal. A DEF of R20 written before and after the rewrite differed in exactly
those 2,527 points and in nothing else.

T3's markers came from the extraction that the stage ran before its repair:
the extractor puts every wire in the database into its own order, which the
router then reads with shapes on the wrong layers (Metal2 fell from 746 to
549 mm of wire). A DEF written after the repair differed from one written
before it in 63,376 nets, 62,489 of them untouched. The stages now extract
in a session of their own (``flow/eco_revb_extract.tcl``) and read its SPEF.

Displacement
------------

With revision A's cells held within 8 sites and one row, the first
legalization of T3 failed on 109 of 368 cells. 49 were resized cells of
revision A, which kept their size; 71 were new cells, of which 36 still did
not fit within 20 sites and 2 rows, because the resizer had put them on an
SRAM or in a full row. Those went to the nearest free site, up to 141 um
from where the resizer put them. No cell of revision A moved more than
3.84 um along its row or 3.78 um across.

Markers on kept wires
---------------------

T4 routed 887 nets, and the router's markers fell from 3,640 to 522, 395,
249 and 224 in the first five iterations and then stayed near 200 (198 after
the 11th, 1.5 to 2 minutes an iteration), all shorts and spacing on Metal2.
The same stage then ran under make in R24's clone, with the router limited
to six iterations and the nets that its markers name routed again along
their guides::

   detailed route          224 markers
   antenna round           6 antenna nets repaired, 419 markers
   marker nets again       178 nets routed, 424 markers
   marker nets again       182 nets routed, stopped by hand

Routing the named nets again did not move the markers. One pair reads::

   violation type: Short
     srcs: net:_04930_ net:_05090_
     bbox = (195.2600, 878.9150) - (195.4000, 879.2050) on Layer Metal2

``_04930_`` is a kept net whose Metal2 wire runs up x = 195.36 um from
877.38 to 889.98 um, and ``_05090_`` had no Metal2 there before the ECO. The
router takes a kept wire without guides as a shape that it checks but does
not route around, so a changed cell whose pin sits under a kept Metal2 wire
gets a route that shorts to it. R24's revision B stage was stopped here.

Kept wires over changed cells
-----------------------------

The fix routes again, with the changed cells' nets, every kept net whose
Metal1 or Metal2 wire, or Via1 or Via2, passes within 0.3 um of a changed
cell (``nets_over_cells``, read from a DEF of the block). Trial T5 at
``22c8c5f``, the same round on R20:

==================================  ==========================
Step                                Markers
==================================  ==========================
routed                              1,454 nets (567 kept nets over changed cells)
iterations 0 to 3                   4,927, 221, 4, 2
6 iterations, 6 diodes, 6 more      3 (one pair, ``_10960_`` and ``_10978_``)
both nets routed again              84, 11, 12, 12
==================================  ==========================

Routing only the two named nets again made it worse, because their
neighbours were now kept wires too. A retry now routes the named nets with
the kept nets over all their cells (``0e7bcc2``). The trial was stopped
there, and the stage ran again under make in R24's clone at that commit.

More router iterations
----------------------

Trial T6 at ``3a756b4`` ran the same round with the router's limit raised
from 5 to 20 iterations. The markers went 4,941, 365, 239, 4, 2, 2, then 1
from the 6th to the 12th iteration, and the router's wider rip-up from the
17th raised them to 9, where the 20th left them. More iterations therefore
do not clear the markers, and the trial was stopped in its antenna round.

What would be tried next
------------------------

Write the kept nets as special nets with their shapes as special wires, in a
session read from DEF, so that the router takes them as fixed shapes (K1
kept their ordinary wires, which it did not read), route the changed nets
there, and splice their wires back into the database. The final stage's
extraction rounds have not run yet, so their convergence is not known.
