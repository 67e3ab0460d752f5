R19: ECO routed along the kept guides, trials on R16's route
=============================================================

Both ECOs used to route every signal net again from a new global route after
their repair, and that route moved the timing that the repair had just set
(R16: one hold endpoint at -0.0017 ns and two pins at 1.099 ns; R17: 62 pins
over 0.6 ns). This run tried a different way of routing the ECO, on a scratch
copy of R16's build folder at 8 threads, by running ``flow/eco.tcl`` of
``b6418fa`` directly on R16's ``6_route.odb``.

Cause
-----

The router cannot read back the wires that it wrote itself. Decoding one of
the nets that it names (``net7597``) shows a path that starts on an SRAM pin
edge with a zero extension::

   PATH Metal2
   POINT_EXT 19965 129990 0
   POINT 19965 130620

and the router reads it as a diagonal wire to a point of the next path::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(19.965, 129.99)
   end=(20.16, 130.62), layer Metal2 on net net7597

With such nets taken out, the router still routed every net again from its
guides and left the kept wires where they were, so they shorted (401,788
violations, R16). The route stage's own antenna rounds do the same in one
session: the second detailed route assigns tracks to every net again (about
151,000 vertical wires) and converges in a few iterations, because the
guides are unchanged.

Fix
---

The global route is opened with ``global_route -start_incremental`` before
the repair, so that it follows every cell that the repair adds, resizes or
moves, and closed after legalization. Only the nets that were touched get new
guides (339 nets in this trial). Every signal net's wire is then taken out and
the detailed router routes along the guides, which for the other nets are the
first route's. No wire is read back, so DRT-1010 cannot occur, and the routes
of untouched nets come out close to the ones that were extracted for the
repair.

Figures
-------

Flow figures, extracted and scaled by corner as sign-off does:

========================  ===========================  ==========================
Figure                    R16 ECO (new global route)   R19 ECO (kept guides)
========================  ===========================  ==========================
Cells changed             190                          190
Setup WNS, slow           +0.737 ns                    +0.703 ns
Hold WNS, fast            -0.002 ns (1 endpoint)       +0.032 ns
Hold WNS, slow            +0.049 ns                    +0.133 ns
Fast endpoints < 60 ps    173                          116
Slew violations (1.0 ns)  2                            0
Router markers            0                            0
Route time, 8 threads     1,497 s + 682 s antennas     1,017 s + 495 s antennas
Clock pin slew, typ       0.109 ns                     0.108 ns
========================  ===========================  ==========================

The detailed route converged in four iterations (13,232, 2,229, 1,763, 11,
then 0 violations).

What failed
-----------

* ``check_placement`` on the trial's routed database failed::

     [WARNING DPL-0005] Overlap check failed (1).
      input23674 (sg13g2_buf_1) overlaps input23673 (sg13g2_buf_2)

  The repair resized ``input23673`` while it was locked, and the
  legalization could not move it. The detailed router did not report it.
  Since ``4330d3e`` a resized cell is freed before legalization (its
  neighbours stay locked), and both ECOs run ``check_placement`` after the
  legalization and again after the route.
* The revision B ECO on the trial's database resized 227 cells in place and
  inserted 203 buffers. Its detailed route stalled: 13,614, 2,660, 2,042,
  474, 411, 337, 307, 306 and 299 violations, all shorts and spacing on
  Metal1, Via1 and Metal2, and it was stopped in the ninth iteration. The
  resized cells that overlapped their neighbours are the likely cause; the
  markers were not written, since the run was stopped.
