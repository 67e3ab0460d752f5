R38: revision D, spare cells on revision C
==========================================

Revision D adds 88 groups of spare cells to revision C's final database, so
that later changes can be made in metal alone (specification, Spare cells).
The stages ran at 4 threads in a development build folder that held copies
of R35's databases of revisions A to C, with the revision D files of
``f029314``. They are not a release build.

Grid and stages
---------------

``make spare-grid`` read revision C's floorplan and cells and tried pitches
from 100 to 200 um. A 140 um pitch with rows in both lanes' channels is the
widest that keeps every cell within 150 um of a group::

   pitch rows groups cells area um2 area % reach um  channel rows
     130   10    102  1836    22208   2.57    153.5  176.3 and 1086.3
     140    9     88  1584    19160   2.22    145.5  207.3 and 1047.3
     150    9     83  1494    18071   2.09    158.5  181.3 and 1081.3

The review expected a reach of about 141 um at 140 um; the grid gives 145.5
um and the built groups 146.7 um.

``make eco-revd`` (1,852 s) placed each group's 14 spares and 4 tie cells
at sites whose pins the kept wires leave reachable on Metal2, and routed the
352 tie nets alone. The legalizer's nearest free site had put 442 of the
2,640 spare inputs under kept Metal2 wires in a first attempt, and the tie
route then left 1,171 shorts, so the stage picks its own sites. The first
route had 30 violations, and two rounds of moving the spares that they
named brought them to 0::

   spare_groups        88
   spare_cells         1584
   tie_nets            352
   group_spread_um     118.17 (farthest spare from its grid point)
   tie_route_fix       round 1: 15 spares moved, 29 tie nets routed again
   tie_route_fix       round 2: 5 spares moved, 10 tie nets routed again
   rule_violations     0
   antenna_nets        0
   cells_added         1584
   cells_resized       0
   cells_moved         0
   setup_wns_slow_ns   0.742
   hold_wns_fast_ns    0.020

Revision B's final stage then found nothing to do (``round_1: 0 pins over
0.58 ns, 0 hold endpoints under 0``) and inserted, resized and moved
nothing. The own comparison with revision C's final DEF (``revd-kept``)
found all 50,340 nets, the pins and the supply wiring equal, 352 new tie
nets, 2,742 fillers of revision C taken out and 1,828 put in. The stage takes
fillers out over a square around each grid point while it searches for
sites (43,645 in all) and fills the rows again, so the net change is the
figure above.

Sign-off
--------

``make signoff-revd THREADS=4 SIGNOFF_JOBS=4`` ran every check::

   PASS  frozen       8 of 8 items passed
   PASS  drc          3 of 3 items passed, 2898 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ssm_revd: run once with --record, and commit it
   figures: ... cell_area_um2=8.9755e+05 wire_length_um=3.0006e+06 power_mw=113.03 period_ns=7.5
            setup_slack_ns=0.74182 hold_slack_ns=0.02045 ... revd_cells_added=1584
            revc_cells_moved_resized_or_removed=0
   SIGNOFF FAIL ssm_revd (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every check but the record passed. The record failed because no row of
revision D had been recorded yet. Its own checks passed, 16 of 16 with the
fault targets: scan shift, clock slew (the 88 spare registers counted apart
as tied), hold-buffer area 0.92%, TopMetal2 empty, views read back, frozen
straps, SRAMs and chains, the spare count (88 groups, 1,584 cells,
19,160 um2, 2.22%, largest reach 146.7 um) and ``revd-kept``.

===============================  ==============  ==============
Figure (sign-off)                Revision C      Revision D
===============================  ==============  ==============
Setup slack, slow (ns)           +0.743          +0.742
Hold slack, fast (ns)            +0.020          +0.020
Worst transition, slow (ns)      0.576           0.576
Cell area (um2)                  878,393         897,553
Wire length (um)                 2,981,713       3,000,557
Power (mW)                       113.0           113.0
IR drop                          0.193%          0.193%
Placed cells                     52,220          53,804
===============================  ==============  ==============

Not run or not closed
---------------------

* Revision D is signed off only in this development folder. ``signoff run
  signoff/ssm_revd.toml --record`` at ``9df149c``, on the same databases,
  ended in ``SIGNOFF PASS ssm_revd: 31 passed; not applicable: levels,
  faults, record`` with the figures above, and wrote revision D's rows of
  ``runs/signoff.csv``, which later runs compare.
* Revision D was not built from a clean clone, and its stages ran at 4
  threads, not at the release's 8.
* Revision D1's metal-only ECO is not part of this run.
