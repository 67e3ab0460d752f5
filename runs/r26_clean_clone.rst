R26: both revisions from one clean clone
========================================

A clone of ``dc88228`` with ``build/`` linked to an empty folder. ``make gds
THREADS=8`` built revision A from synthesis to GDS there. The checkout was
then moved forward to the revision B commits of this run, which change none
of revision A's stage inputs, so make kept every revision A stage by its
content hash.

=================================================  ===========  ==========================================
Command                                            Commit       Result
=================================================  ===========  ==========================================
``make gds THREADS=8``                             ``dc88228``  every stage built, 94 minutes
``make signoff SIGNOFF_FLAGS=--record``            ``6509434``  SIGNOFF PASS ssm, 30 passed
``make signoff-revb SIGNOFF_FLAGS=--record``       ``6509434``  stopped in ``eco-revb``: 1 rule violation
``make signoff-revb SIGNOFF_FLAGS=--record``       ``4786215``  SIGNOFF PASS ssm_revb, 31 passed
``signoff run signoff/ssm.toml --release``         ``4786215``  SIGNOFF PASS ssm, 31 passed
``signoff run signoff/ssm_revb.toml --release``    ``4786215``  SIGNOFF PASS ssm_revb, 32 passed
``make signoff`` (again, record compared)          ``4786215``  SIGNOFF PASS ssm, 31 passed
=================================================  ===========  ==========================================

Revision A
----------

The databases came out the same as R20's and R24's, byte for byte::

   642484d06f9a367a7391c9fc47719e00  synth.v
   e6f81fb5ecbb65fc421b94428810c13b  6_route.odb
   c2abb3a07376c333a41d2dc73ee3fac4  final.odb

Sign-off gave R20's figures to the last digit (setup +0.701691 ns, hold
+0.014009 ns, 118.42 mW), with DRC in 3,779 s, and every own check passed,
among them ``check-views``, and every fault target failed its check::

   PASS  slack        30 of 30 items passed, 154 s
   PASS  drc          3 of 3 items passed, 3779 s
   SIGNOFF PASS ssm: 30 passed; not applicable: frozen, levels, faults, record

Its worst paths are R20's, which ``r24_clean_clone.rst`` lists with what
limits them.

Revision B
----------

The first ``make signoff-revb`` (``6509434``) stopped after its first round:
the rule check found one Metal2 short between ``_10960_`` and ``_10978_``,
which the router had also reported after its first route. ``4786215`` adds
the fix sessions (``r25_revb_rule_check.rst``), and the second run went
through. The ECO's own summaries, from its own extraction:

=====================  ==========================================================
Step                   Result
=====================  ==========================================================
before repair          setup +0.702 ns slow, hold -0.018 ns fast (60 ps), 674
                       pins over 0.6 ns
first round            368 cells new, resized or moved, 49 resizes taken back;
                       1,454 nets routed (567 kept nets over changed cells), 3
                       router markers, 1 rule violation, fixed by routing 2 nets
                       again, then 0; largest move 7.62 um (dx plus dy) of a
                       revision A cell, 141.34 um of a new buffer
after the first round  42 pins over 0.6 ns, 1 hold endpoint under 0 (fast)
final stage, round 1   71 pins over 0.58 ns (worst 0.850 ns), 1 hold endpoint
                       under 0; 1 resized, 16 ``sg13g2_buf_4``, 1 hold buffer;
                       84 nets routed, 7 router markers, 7 rule violations
                       on three pairs (``_17786_`` with ``net19516``,
                       ``net22943`` with ``net28997``, ``net4592`` with
                       ``net29008``), fixed by routing their 6 nets again,
                       then 0
final stage, round 2   0 pins over 0.58 ns, 0 hold endpoints under 0
=====================  ==========================================================

The three pairs of the final stage are three of the four that R24's retries
reported, so those reports were not all false, though the check passed
R24's database as it stood. The final stage's route was the first of its
session. The stage's summary after the final stage: setup +0.850 ns (slow),
hold +0.007 ns (fast), no transition or capacitance violation, 213 cells
added and 173 resized of 62,571 (0.62%). Stage times at 8 threads: the first stage
1,951 s, the final stage 1,486 s.

Sign-off of revision B (``make signoff-revb``), with DRC in 3,759 s, and
every own check of revision B passed (among them ``check-views-revb``,
``revb-frozen`` and the scan shift on its netlist), and every fault target
failed its check::

   PASS  electrical   19 of 19 items passed, 226 s
   PASS  slack        30 of 30 items passed, 229 s
   PASS  frozen       7 of 7 items passed, 438 s
   PASS  drc          3 of 3 items passed, 3759 s
   SIGNOFF PASS ssm_revb: 31 passed; not applicable: levels, faults, record

=============================  ===========  ======================
Figure                         R22          R26
=============================  ===========  ======================
setup slack, slow              +0.867 ns    +0.850 ns
hold slack, fast, 60 ps        +0.018 ns    +0.016 ns
worst transition, slow         0.613 ns     0.578 ns (``_35701_/A2``)
pins over 0.6 ns               9            0
cells added, resized, moved    233, 275,    213, 173, 82 (0.72%)
                               169 (1.04%)
nets rerouted (sign-off)       every net    4,001
power, typical                 118.6 mW     118.5 mW
static IR drop                 0.153%       0.154% (1.85 mV)
=============================  ===========  ======================

Sign-off's 82 moved cells were all resized as well: a comparison of the
two DEFs' components finds 82 cells of revision A with a new master and a
new place, and none that moved with its own master. The ECO's summary counts
them as resized only, and sign-off counts them in both, so its 0.72% is the
larger figure.

Worst setup path, slow corner (sign-off, +0.850 ns, the same path and
figures as in the stage's own extraction)::

   u_lane1.g_bank[1].captured[31]_reg/Q (sg13g2_sdfrbpq_1)   0.4903   3.5264
   _35236_/Y (sg13g2_xnor2_1)                                0.3236   3.8500
   _35237_/Y (sg13g2_xnor2_1)        38 fF                   0.5529   4.4029
   ...
   u_lane1.g_z[1].u_z.p9_rc[11]_reg/D                                 8.415   data arrival time
   library setup time                                       -0.383    9.265   data required time

The P9 stage of lane 1's z unit: the geometry word's SEC-DED syndrome (four
levels of ``sg13g2_xnor2_1``) and the residual subtraction behind it, all in
single-drive cells. The ECO did not touch it and it has 0.85 ns to spare, so
nothing is planned. If it were needed, the syndrome's XOR tree would be the
place to start.

Worst hold path, fast corner (sign-off, +0.0157 ns, function mode)::

   u_lane1.g_bank[1]... clock, gated branch of P8      1.0898
   u_lane1.g_rc[0].residual[9]_reg/Q (sg13g2_sdfrbpq_1)   0.1490   1.2388
   u_lane1.g_bank[1].u_port.check_address[1]_reg/SCD     0.0009   1.2398   data arrival time
   capture clock (clk_regs leaf)                                 1.2718
   clock uncertainty                                    0.0600   1.3318
   library hold time                                   -0.0992   1.2240   data required time

A scan connection, Q straight to the next flop's scan data input, between
two registers whose clocks differ by 0.18 ns: the launching one hangs
behind lane 1's P8 clock gate, the capturing one on the ungated register
tree. It is timed in function mode too, since only the scan enable is held
by case analysis. No buffer sits on that connection, and the 60 ps
uncertainty leaves 16 ps. If the chip needed more, a ``sg13g2_buf_1`` on
that scan net would add about 30 ps at the fast corner, against the shift
mode's 40 ns period.

What was not run
----------------

* Revision A's stages were built at ``dc88228``, and every sign-off command
  ran at ``4786215`` (revision A's first ``make signoff`` also at
  ``6509434``). The commits between them change none of revision A's stage
  inputs, and make kept its stages by their content hashes. No run went
  from an empty folder to both release runs on one commit.
