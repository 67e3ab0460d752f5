R25: revision B, held wiring and the router's markers
=====================================================

R24's revision B stage stopped in its first round on 9 router markers, after
two retries that routed the marked nets again. The next step on the list was
to hold the kept nets as special wiring, which the router takes as fixed.
These trials ran in scratch folders at 8 threads (the final-stage trial at
4), by running the stage scripts directly, on a byte-for-byte copy of R20's
``final.odb``, on R24's failed ``6_eco_revb.odb`` or on R26's. They found
that most of the markers were not real. The stages now judge each route by a
rule check of the whole block in a session of its own, and route the nets of
a real violation again in a session of their own.

Held wiring
-----------

``hold_nets`` turned every kept net into a special net for the route: one
special wire per net, with a box for each segment and via from the wire's
path iterator, and the RECT patches read from a DEF (the iterator does not
return them). The net's own wire was detached and attached again afterwards.
Two fixes were needed before the router would run:

* DRT-0218 (a guide not connected to the design) on every held net, until
  held nets lost their guides for the route.
* DRT-0300 (preferred access point not found), and with the pins marked
  special a crash in ``updateDbAccessPoints``, until the held nets' pins were
  also cleared of their access points. Disconnecting the pins instead gave
  the same routes.

On R24's database, routing the 8 marked nets with the other 63,368 nets held
(834,940 boxes, made in 26 s) gave 33, 7, 6, 2, 1 and 1 markers over five
iterations. A DEF written after the route and the release differed from one
written before only in 6 of the 8 routed nets, so every held net came back
unchanged.

=====  ==========================================  =============================================
Trial  Route                                       Router's markers
=====  ==========================================  =============================================
H1     R24's database, 8 marked nets, all others   33, 7, 6, 2, 1, 1
       held, fresh session
H2     round 1 on R20, 1,454 nets, all others      2,476, 1,060, 909, 293, 225, 204; the
       held                                        antenna round 543 to 396; stopped
H3     round 1 on R20, first route as R24, then    3 after the first route; 10 after a retry
       held retries of the marked nets with the    of 60 nets, on pairs that had none; stopped
       kept nets over their cells
H4     as H3, retries of the marked nets only      3, then 10 after each of three retries of 2,
       (``cfd1535``)                               8 and 8 nets, on the same four pairs as R24
=====  ==========================================  =============================================

Holding every other net from the first route (H2) is too tight: the changed
cells' 1,454 nets do not fit around fixed wires in five iterations. H4's
retries failed on the same four pairs as R24's (``_10960_`` with
``_10978_``, ``_17786_`` with ``net19516``, ``net4592`` with ``net29008``,
``net22943`` with ``net28997``), all on Metal2. Its first retry routed only
``_10960_`` and ``_10978_``, yet reported the other three pairs, whose nets
it had held.

Markers from a second route in one session
------------------------------------------

The same 8 nets routed from H4's last database in a fresh session gave 42,
19, 17, 5, 5 and 2 markers, with the four pairs gone. Clearing the routed
pins' access points first made no difference. A second held route in that
same session stopped with DRT-0218 on a net that the first route had held;
the same route in a fresh session ran and left 2 markers.

The router's own rule check (``check_drc``), run in a fresh session on the
whole block in 72 s, then read:

=====================================================  ==========
Database                                               Violations
=====================================================  ==========
R24's failed ``6_eco_revb.odb`` (router: 9 markers)    0
H4's last database (router: 10 markers)                0
the fresh-session route of the 8 nets (router: 2)      0
a copy with a Metal2 wire planted across ``net4592``   1, Short
a copy with a Metal2 wire planted 0.1 um beside it     1, Metal Spacing
=====================================================  ==========

So the check finds a planted short and a planted spacing error, and finds
none of the markers that routes after the first in a session reported. We
take it that the router keeps its own copy of the design between calls in a
session, which the wire rewrites, guide changes and held wiring between the
calls leave out of date. The stages therefore keep the router's markers as
its own report, and run ``flow/eco_revb_check.tcl`` on a copy of the routed
database in a session of its own (``6509434``). Sign-off's DRC remains the
judge of the layout.

Fix sessions
------------

At ``6509434`` the first round (R26) ended with 1 violation in the check, a
Metal2 short between ``_10960_`` and ``_10978_`` at (482.78, 599.30) um,
which the router had also reported after its first route. This one is real.
Routing the marked nets again in the stage's own session is not sound, for
the reasons above, and a stage cannot read a database back into its
session. A fix now runs in a session of its own (``flow/eco_revb_fix.tcl``):
it routes the nets that the check names, with every other net held, as the
first route of that session, and writes the database and a DEF. The stage
then reads that database beside its own and copies the named nets' wires
into its block, operation by operation, with the RECT patches from the DEF.
Clock nets are never routed again: where a violation names one, only the
other net moves. The check then runs again, and the stage fails after three
fixes that leave violations (``4786215``).

On R26's first-round database the fix routed the 2 nets among 63,340 held
nets in 217 s (router: 60, 22, 21, 13, 13 and 8 markers, against held
wires), and the check afterwards found 0 violations. A DEF of the result
differed from the stage's own only in ``_10960_`` and ``_10978_``, and in no
other section.

Final stage
-----------

``flow/eco_revb_final.tcl`` ran for the first time, at 4 threads, on H1's
database (R24's first round and one held route):

==================  ========================================================
Round               Result
==================  ========================================================
1                   66 pins over 0.58 ns (worst 0.850 ns), 1 hold endpoint
                    under 0; 1 cell resized, 15 ``sg13g2_buf_4`` (10 in
                    place of resizes that did not fit), 1 hold buffer;
                    75 nets routed, 0 router markers
2                   0 pins over 0.58 ns, 0 hold endpoints under 0
==================  ========================================================

Its summary from the stage's own extraction: setup +0.850 ns (slow), hold
+0.007 ns (fast, 60 ps uncertainty), no transition or capacitance violation,
212 cells added and 173 resized of 62,571 (0.62%). The largest move was
6.18 um (3.84 um along the row and 2.34 um across) for a cell of revision A,
and 32.64 um for a new buffer. That trial's first stage was not the one that
make runs, so its figures are a trial's only. R26 ran both stages under make.

What was not checked
--------------------

* The rule check is the router's, not sign-off's deck. Sign-off's DRC reads
  the GDS.
* Why a second route in one session reports markers that the check does not
  find was inferred from the runs above, not read in the router's source.
