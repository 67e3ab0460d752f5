R23: revision B with kept wires, measurements and trials
=======================================================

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
T4     as T3, extraction in a session of its own   see below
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
