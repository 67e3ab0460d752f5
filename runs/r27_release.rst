R27: release 1.1 on one commit
==============================

A clone of ``4aa8e54`` with ``build/`` linked to an empty folder, at the
pinned thread count of 8. Every command below ran at that commit, in this
order. The revision B stages (``make eco-revb-final``) were built beside
revision A's sign-off, once revision A's GDS was done, and ``make
signoff-revb`` then found them built and went on to its GDS, own checks and
sign-off run. The two release runs had folders of their own (``--out``), so
that neither emptied the other's or ``make``'s.

=================================================  ========================================  ======
Command                                            Result                                    Time
=================================================  ========================================  ======
``make gds THREADS=8``                             revision A, every stage built             91 min
``make signoff THREADS=8``                         SIGNOFF PASS ``ssm``, 31 checks           58 min
``make eco-revb-final THREADS=8`` (beside it)      both revision B stages built              57 min
``make signoff-revb THREADS=8``                    SIGNOFF PASS ``ssm_revb``, 32 checks      59 min
``signoff run signoff/ssm.toml --release``         SIGNOFF PASS ``ssm``, 31 checks           27 min
``signoff run signoff/ssm_revb.toml --release``    SIGNOFF PASS ``ssm_revb``, 32 checks      27 min
=================================================  ========================================  ======

Stage times: synthesis 51 s, placement 422 s, clock tree 338 s, route
2,724 s, revision A's ECO 1,903 s, revision B's first stage 2,033 s and its
final stage 1,363 s.

Databases
---------

Every database came out byte for byte as in R26, revision A's also as in
R20::

   642484d06f9a367a7391c9fc47719e00  flow/synth.v
   e6f81fb5ecbb65fc421b94428810c13b  flow/6_route.odb
   c2abb3a07376c333a41d2dc73ee3fac4  flow/final.odb
   0c30f980b9b6f63d8cd2019411191cad  flow_revb/6_eco_revb.odb
   ba63e9aa4e194ddefe77788861a0113b  flow_revb/final.odb
   ba6472f701f3d39bae5e657721b1835a  flow_revb/final.def

The GDS files of both revisions differ from R26's only in the dates that
the library and structure headers carry. A record by record comparison with
those dates left out found them equal (6,661,406 records for revision A,
6,687,365 for revision B).

Sign-off
--------

Revision A's run gave R20's figures to the last digit, with the record
compared (19 of 19 items), DRC in 3,422 s, and every own check passing and
every fault target failing its check::

   PASS  slack        30 of 30 items passed, 235 s
   PASS  drc          3 of 3 items passed, 3422 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=118.42 period_ns=7.5 setup_slack_ns=0.70169 hold_slack_ns=0.014009 ...
   SIGNOFF PASS ssm: 31 passed; not applicable: frozen, levels, faults

Revision B's run gave R26's figures, now with the record compared (20 of 20
items), DRC in 3,488 s, and every own check of revision B passing and every
fault target failing its check::

   PASS  electrical   19 of 19 items passed, 367 s
   PASS  slack        30 of 30 items passed, 379 s
   PASS  frozen       7 of 7 items passed, 485 s
   PASS  drc          3 of 3 items passed, 3488 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=118.54 period_ns=7.5 setup_slack_ns=0.85027 hold_slack_ns=0.015729 ... revb_changed_pct=0.71775
   SIGNOFF PASS ssm_revb: 32 passed; not applicable: levels, faults

Its electrical check found no pin over 0.6 ns, the worst at ``_35701_/A2``
(0.5784 ns at the slow corner), and its frozen check counted 4,001 nets
routed again and 82 cells moved, all of them also resized (R26 showed
that by comparing the DEFs, and the DEF is the same).

The ECO's summaries and timing reports are the same files as R26's: 674 pins over 0.6 ns before repair, 42
after the first round, 71 over 0.58 ns in the final stage's first round and
none in its second; 213 cells added and 173 resized of 62,571.

The two release runs, side by side, ended in SIGNOFF PASS with the same
figures and the record compared, DRC in 1,624 s (revision A) and 1,462 s
(revision B). The clone's checkout had no changed file after the last run.

The worst setup and hold paths of both revisions, with what limits each,
are those of R24 (revision A) and R26 (revision B), since the databases are
the same.

What was not run
----------------

* The timing of the hand-off views was checked by ``check-views`` and
  ``check-views-revb`` inside the two ``make`` runs, not again after the
  release runs.
* DRC of metal density is not part of sign-off's deck run, as before.
