R21: revision B ECO on R20, two rounds
======================================

``make gds-revb`` and then ``make signoff-revb SIGNOFF_FLAGS=--record`` in
R20's clone, at 8 threads, on revision A's signed-off database. The ECO of
``4330d3e`` (one round) ran first; the clone was then moved to ``8c1d58d``
(a second round) and the ECO ran again, and to ``7975da1`` (pending rows)
for the sign-off. Revision A's release run and a trial of the final stage
(R22) shared the machine.

One round
---------

With the ECO routed along the kept guides and the resized cells freed for
legalization, the detailed route converged as in revision A (13,388, 2,382,
1,772, 15, then 0 violations), and the frozen clock tree stayed in place.
The flow's figures after one round::

   cells_added 196, cells_resized 221, cells_moved 0 (0.67% of 62,571)
   setup_wns_slow_ns 0.917, hold_wns_fast_ns -0.018 (3 endpoints)
   max_slew_violations 29

The hold misses are the inputs ``trk0_data[25]`` and ``trk0_data[26]``
through their input buffers to ``u_config.word[*]_reg/D``. The repair had
judged them at +0.022 ns, because every net that it changed, and with a
placement source every other net too, is estimated rather than read from
the extraction.

Two rounds
----------

The second round extracts the first route and repairs again (62 slew
violations found with the margin, 40 cells resized, 23 buffers, 1 hold
buffer), then routes along the guides again. The stage took 3,638 s.

==========================  ==============  ==============
Flow figure                 One round       Two rounds
==========================  ==============  ==============
Cells added, resized        196, 221        227, 260
Changed share               0.67%           0.78%
Setup WNS, slow             +0.917 ns       +0.825 ns
Hold WNS, fast (60 ps)      -0.018 ns       +0.015 ns
Fast endpoints < 20 ps      10              2
Slew violations (0.6 ns)    29              12
Router markers              0               0
==========================  ==============  ==============

Sign-off of two rounds
----------------------

Every check passed except ``electrical``, which the pending row held open,
with the flow's 12 pins exactly::

   OPEN  electrical   17 of 19 items passed, 110 s
         fail slew/func/slow_1p08V_125C: 12 pins over; worst _42180_/A1
         0.6976 ns (at most 0.6)
   PASS  slack        30 of 30 items passed, 114 s
   PASS  frozen

``[frozen]`` passed, so locking the cells through the route fixed R17's
moved clock buffers. Every own check passed and every fault target failed
its check (scan shift on revision B's netlist, clock slew, hold area,
TopMetal2, the views of revision B, and the frozen straps, SRAM places and
chains).

Why 12 pins were left
---------------------

A probe on the final database with its extraction read showed that neither
estimate sees the 12 pins. With placement estimates the design has many
more pins over 0.6 ns (the worst at 0.90 ns), but ``_42179_/Y``, the worst
extracted pin at 0.70 ns, is not among those over 0.68 ns, and with
estimates from the global route it is not over 0.61 ns. The resizer
estimates every net once its parasitic source is set, so the second round
repaired what the estimates showed, not what the extraction showed. A
repair with the extraction as the source (``detailed_routing``) stopped on
guides that no longer reach moved pins (RSZ-0074).

R22 repairs the last nets from the extraction alone, by a final stage.
