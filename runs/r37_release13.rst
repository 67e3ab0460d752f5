R37: release 1.3 from a clean clone
===================================

A clone of main with ``build/`` linked to an empty folder under
``/var/cache``, every stage at the pinned thread count of 8. Revision A's
flow and revision B's two stages started at ``1acff69``. Revision C's stages
ran at ``abe886d``, and every sign-off command at ``9f0ba80``, the commit that
declares release 1.3 again. From ``1acff69`` to ``9f0ba80`` no stage input
of revisions A and B changed except ``flow/gds.py`` (below), and no stage
input of revision C changed: the new bench sits in ``eco/revc.patch``, whose
lane and model hunks are unchanged, and the bench is not an input of
revision C's synthesis, flag search or ECO stages. Make at ``9f0ba80`` ran
the three GDS stages again and kept every other database by content.

=====================================================  ===========  ============================================  =======
Command                                                Commit       Result                                        Time
=====================================================  ===========  ============================================  =======
``make gds THREADS=8``                                 ``1acff69``  revision A, every stage built                 71 min
``make eco-revb-final THREADS=8``                      ``1acff69``  both revision B stages built                  70 min
``make gds-revc THREADS=8``                            ``abe886d``  revision C's flag search, ECO, hold and       35 min
                                                                    final stages, GDS
``make gds-revc THREADS=8``                            ``9f0ba80``  the three GDS stages again (``flow/gds.py``)  1 min
``make signoff THREADS=8 SIGNOFF_JOBS=4``              ``9f0ba80``  SIGNOFF PASS ``ssm``, 31 checks, own checks   61 min
                                                                    13 of 13
``make signoff-revb THREADS=8 SIGNOFF_JOBS=4``         ``9f0ba80``  SIGNOFF PASS ``ssm_revb``, 32 checks, own     53 min
                                                                    checks 9 of 9
``make signoff-revc THREADS=8 SIGNOFF_JOBS=4``         ``9f0ba80``  SIGNOFF PASS ``ssm_revc``, 32 checks, own     75 min
                                                                    checks 14 of 14, release 1.2's sums OK
``signoff run signoff/ssm_revc.toml --release -j 4``   ``9f0ba80``  SIGNOFF PASS ``ssm_revc``, 32 checks          37 min
``signoff run signoff/ssm.toml --release -j 4``        ``9f0ba80``  SIGNOFF PASS ``ssm``, 31 checks               29 min
``signoff run signoff/ssm_revb.toml --release -j 4``   ``9f0ba80``  SIGNOFF PASS ``ssm_revb``, 32 checks          33 min
``make revc-record``, ``make picture-revc``            ``9f0ba80``  revision C's record and picture               1 min
=====================================================  ===========  ============================================  =======

The three sign-off commands ran side by side, with revision C's release run
beside them and the two other release runs after them, each in a folder of
its own (``--out``). The first release run of revision C was killed by the
kernel when the machine ran out of memory 33 minutes in (five sign-off runs
and a development bench compiled at once), and was started again. Stage
times: synthesis 63 s, placement 393 s, clock tree 250 s, route 1,856 s,
revision A's ECO 1,647 s, revision B's first stage 1,480 s and final stage
2,735 s, revision C's ECO 1,003 s, hold stage 874 s and final stage 204 s,
revision C's patched synthesis 45 s.

Databases
---------

Revisions A and B came out with release 1.2's sums (``make release-sums`` at
the end of ``make signoff-revc``), and revision C with release 1.3's::

   116ecce3781109fc131f07525214ae61  flow/synth.v
   66c6057985d15e75f94b79ed741ce499  flow/6_route.odb
   3b98994680f2d75279a1bb5f76ad31a8  flow/final.odb
   91a41414948e0ee0631f756083806fad  flow_revb/6_eco_revb.odb
   c482020448672d5bb8982c0125101c1d  flow_revb/final.odb
   41eb73f11baaef7d264436e63c44b2a8  flow_revb/final.def
   92d91e507d8a770e75ad16dd28bb8c99  flow_revc/synth/synth.v
   91bf4fcc3bcc9c309286fe2683e7393c  flow_revc/6_eco_revc.odb
   e36df55a3f7560873b3bbbcfcc65a5f5  flow_revc/6_eco_revc_hold.odb
   e36df55a3f7560873b3bbbcfcc65a5f5  flow_revc/final.odb

Revision C's ``final.gds`` did not. At ``abe886d`` it came out as
``5249daf9...`` against the development build's ``207e528a...``, from the
same ``final.def`` (``3dcd1b71...``). The two streams differed in 1,548 bytes,
all of them in the date fields of the library and cell headers, which
KLayout fills with the time of writing. ``flow/gds.py`` now writes no
timestamps (``b453338``), so a GDS depends only on its layout. Two writes a
minute apart gave the same bytes, and at ``9f0ba80`` the GDS stages of all
three revisions ran again::

   5daa589924639df5ddbdea4f1eb6b02b  flow/final.gds
   79a5b4de72cc8a235ce845832b04f50b  flow_revb/final.gds
   188771a5d454c44f3d15580b9e80dc25  flow_revc/final.gds

Release 1.2 gave no GDS sums, so none of its sums changes.

Sign-off
--------

::

   SIGNOFF PASS ssm: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ssm_revb: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ssm_revc: 32 passed; not applicable: levels, faults

===============================  ==============  ==============  ==============
Figure (sign-off)                Revision A      Revision B      Revision C
===============================  ==============  ==============  ==============
Setup slack, slow (ns)           +0.640          +0.743          +0.743
Hold slack, fast (ns)            +0.036          +0.020          +0.020
Clock pins, typical (ps)         54              55              55
Cell area (um2)                  872,637         876,542         878,393
Wire length (um)                 2,959,779       2,965,602       2,981,713
Power (mW)                       112.8           112.9           113.0
IR drop                          0.189%          0.190%          0.193%
Mutants, control mutants         30/30, 19/20    30/30, 19/20    30/30, 19/20
Cells added, resized, moved      n/a             233, 158, 85    77, 0, 0
===============================  ==============  ==============  ==============

The own checks counted hold buffers at 0.93% (A, 1,105), 0.93% (B, 1,108)
and 0.94% (C, 1,115) of the cell area, and the worst tree pin at 0.415 ns
at the slow corner in revision C. The views of all three revisions were
built and read back inside the own checks (``check-views``,
``check-views-revb``, ``check-views-revc`` and their fault targets).
Revision A's mutants are 30 of 30 since the errors run catches the former
survivor in lane 1's curvature port.

Revision C's record (``make revc-record``, the cells by kind, the figures
against revision B and the paths to the new registers) and its picture
(``make picture-revc``, the same bytes as ``runs/revc_layout.png``) come
from these databases and are in the revision C record, section Record.

CI
--

``.ci/run`` on a clean clone of ``7bbce6e`` with an empty HOME passed in
842 s (14 minutes), against 41 minutes at ``aab1076``. ``make ci`` now runs
five groups side by side: the function checks of revisions A, C and D1 (3
sign-off jobs each, 692, 828 and 828 s), the four-state, formal and z-unit
proofs one after another, and the flow through placement at 5 threads
(synthesis 81 s, placement 422 s) with the floorplan check, its fault
target and the early sign-off run. No check was dropped. Revisions A's and
B's release runs ran beside it, so a quiet machine gives less.

Not run
-------

``make bench-revc-found-fault`` and ``make bench-revc-flag-faults`` were run
at ``9f0ba80``'s patch in a development folder (about 50 minutes), not in
this clone. A build of every stage at ``9f0ba80`` itself was not run, as
above.
