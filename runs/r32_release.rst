R32: release 1.2
================

A clone of main with ``build/`` linked to an empty folder, at the pinned
thread count of 8. ``make gds`` started at ``f752a47``, while R31 was still
closing revision B in R30's clone. The clone then moved to ``cb0be9f`` for
revision B's stages, and to ``9b062b0``, whose record holds R31's figures
for revision B, for every sign-off command. From ``f752a47`` to ``cb0be9f``
only revision B's final stage script and ``signoff/pending`` changed, and
from ``cb0be9f`` to ``9b062b0`` only the specification and the record, so
make at ``9b062b0`` found every stage's inputs unchanged by content and
kept its database. The two release runs had folders of their own
(``--out``), so that neither emptied the other's or ``make``'s.

=================================================  ==============  ========================================  =======
Command                                            Commit          Result                                    Time
=================================================  ==============  ========================================  =======
``make gds THREADS=8``                             ``f752a47``     revision A, every stage built             98 min
``make eco-revb-final THREADS=8``                  ``cb0be9f``     both revision B stages built              121 min
``make signoff THREADS=8`` (beside it)             ``9b062b0``     SIGNOFF PASS ``ssm``, 31 checks           70 min
``make signoff-revb THREADS=8``                    ``9b062b0``     SIGNOFF PASS ``ssm_revb``, 32 checks      78 min
``signoff run signoff/ssm.toml --release``         ``9b062b0``     SIGNOFF PASS ``ssm``, 31 checks           34 min
``signoff run signoff/ssm_revb.toml --release``    ``9b062b0``     SIGNOFF PASS ``ssm_revb``, 32 checks      36 min
=================================================  ==============  ========================================  =======

Stage times: synthesis 64 s, placement 484 s, clock tree 306 s, route
2,523 s, revision A's ECO 2,499 s, revision B's first stage 2,381 s and its
final stage 4,865 s (three rounds). R31 ran beside the first two and a half
hours of this run, and a CI check beside the next, so these times are longer
than a quiet machine gives.

Databases
---------

Every database came out byte for byte as in R30 (revision A) and R31
(revision B)::

   116ecce3781109fc131f07525214ae61  flow/synth.v
   66c6057985d15e75f94b79ed741ce499  flow/6_route.odb
   3b98994680f2d75279a1bb5f76ad31a8  flow/final.odb
   91a41414948e0ee0631f756083806fad  flow_revb/6_eco_revb.odb
   c482020448672d5bb8982c0125101c1d  flow_revb/final.odb
   41eb73f11baaef7d264436e63c44b2a8  flow_revb/final.def

The final stage's rounds read as in R31: 84 pins over 0.58 ns, then 5,
then none.

Sign-off
--------

Revision A's run gave R30's figures, now with the record compared (19 of 19
items), and every own check passed and every fault target failed its
check::

   PASS  electrical   19 of 19 items passed, 256 s
   PASS  slack        30 of 30 items passed, 261 s
   PASS  drc          3 of 3 items passed, 4152 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=8.7264e+05 ... power_mw=112.84 period_ns=7.5 setup_slack_ns=0.63996 hold_slack_ns=0.036182 ...
   SIGNOFF PASS ssm: 31 passed; not applicable: frozen, levels, faults

Revision B's run gave R31's figures, now with the record compared (20 of 20
items), and every own check of revision B passed and every fault target
failed its check::

   PASS  frozen       7 of 7 items passed, 486 s
   PASS  electrical   19 of 19 items passed, 487 s
   PASS  slack        30 of 30 items passed, 496 s
   PASS  drc          3 of 3 items passed, 4577 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=8.7654e+05 ... power_mw=112.92 period_ns=7.5 setup_slack_ns=0.74312 hold_slack_ns=0.020399 ... revb_changed_pct=0.91298
   SIGNOFF PASS ssm_revb: 32 passed; not applicable: levels, faults

Its electrical check found no pin over 0.6 ns, the worst at ``_49467_/A``
(0.576 ns at the slow corner), and its frozen check counted 233 cells
added, 158 resized and 85 moved, and 3,333 nets routed again.

The two release runs, side by side at ``9b062b0``, ended in SIGNOFF PASS
with the same figures and the record compared: ``ssm`` with 31 checks in 34
minutes and ``ssm_revb`` with 32 checks in 36 minutes. After them, the
databases in the build folder still had the sums above.

Not run: a build of every stage at ``9b062b0`` itself. The stages were
built at the two earlier commits above, with the same inputs.
