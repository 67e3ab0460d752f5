R20: revision A signed off from a clean checkout
=================================================

A fresh clone of ``b6418fa`` with ``build/`` linked to an empty folder, at 8
threads: ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8``.
Synthesis to route were built at ``b6418fa``. The ECO stage was stopped when
R19 found the overlap of a resized cell, and the clone was moved to
``4330d3e`` (resized cells freed for legalization, placement checked) before
the ECO, the GDS and the sign-off ran. The commits in between changed no
input of an earlier stage: ``b3d3c26`` took revision A's rows out of
``signoff/pending``, and ``4330d3e`` changed only the ECO scripts. Other runs
shared the machine (the revision B ECO, later the release run).

Synthesis, floorplan, placement, tree and route gave R16's databases bit for
bit (``synth.v`` and ``6_route.odb`` have the same md5 sums), so the run
repeats exactly at 8 threads.

Stage times: placement 465 s, tree 346 s, route 2,927 s, ECO 1,942 s (its
detailed route 1,087 s and one antenna round 457 s), GDS 15 s. The sign-off
run took 2,989 s, most of it DRC.

Result
------

::

   PASS  electrical   19 of 19 items passed, 212 s
   PASS  slack        30 of 30 items passed, 214 s
   PASS  clocks       10 of 10 items passed, 466 s
   PASS  drc          3 of 3 items passed, 2989 s
   SIGNOFF PASS ssm: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed and every fault target failed its check as it
should (``build/own/own_checks.txt``): scan-shift, clock-slew, hold-area,
utilization, revb-count, tm2-empty and check-views, with their faults.
``runs/signoff.csv`` is this run's record, and ``runs/layout.png`` and
``runs/congestion.png`` are its pictures.

======================  ===================  ===================
Sign-off figure         R16                  R20
======================  ===================  ===================
Setup slack             +0.737 ns            +0.702 ns
Hold slack              -0.0017 ns (1)       +0.014 ns
Slew misses (1.0 ns)    2 (1.099 ns)         0
Clock pin slew (typ)    109.3 ps             108.0 ps
Port skew               0.332 ns             0.298 ns
Power                   118.4 mW             118.4 mW
IR drop                 0.15%                0.155% (1.86 mV)
Cell area               1,017,325 um2        1,018,000 um2
DRC, LVS                pass                 pass
Verdict                 SIGNOFF OPEN         SIGNOFF PASS
======================  ===================  ===================

The ECO stage's own figures were setup +0.702 ns, hold +0.002 ns at the fast
corner (the input ``trk0_data[25]`` through ``input23673`` to
``u_config.word[25]_reg/D``), no slew or capacitance violation and 0 router
markers. Sign-off read that path 12 ps better. The ECO changed 190 cells, as
in R16 and R19, and ``input23673``, which the repair had resized in place,
was moved by the legalization and no longer overlaps.

Hold slack histogram of the signed-off database (ECO stage, flow's figures):

======  ========  ===========  ===========
Corner  Under 0   Under 20 ps  Under 60 ps
======  ========  ===========  ===========
slow    0         0            0
fast    0         1            104
======  ========  ===========  ===========

Revision B's 20 ps more of hold uncertainty reaches about 104 endpoints at
the fast corner. The own count on this database (``revb-count``) finds one
endpoint short with 60 ps and 158 drivers over 0.6 ns, so that revision B
needs about 159 instances (0.25% of the 3% allowed) before legalization.

Hold buffers are 3,561 ``sg13g2_buf_1``, 2.57% of the cell area. The clock
tree's worst pin slew is 0.218 ns at the slow corner in both modes.
``check-views`` passed at both corners, within 61 ps (slow) and 21 ps (fast).
