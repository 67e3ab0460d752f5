R33 to R35: revision C by functional ECO
========================================

Revision C adds the corrected flag (result bit 44) to revision B's signed-off
routed database. All three runs used the development build folder, in which
revision A and revision B were R32's databases, kept by their inputs
(``make release-sums`` compares them at the end of ``make signoff-revc``).
Every stage ran at 8 threads.

The patched synthesis (``make synth-revc``) gave 38,573 logic cells and
6,428 registers against revision A's 38,490 and 6,410, with
``u_lane0.p3_corrected_reg`` to ``u_lane1.p11_corrected_reg``. The search for
the decoders' single-error nets (``make flags-revc``) proved one net for each
of the ten decoders in about 0.3 s each, all of them the flag inverted (the
curvature decoders' at ``sg13g2_xnor2_1`` outputs, the geometry decoders' at
``sg13g2_nor2`` outputs).

R33
---

The ECO stage added 62 cells (0.12%) with setup +0.666 ns and one hold
endpoint at -0.041 ns. The final stage's first extraction found 33 pins over
0.58 ns, the worst 1.52 ns:

::

   u_lane0.corrected_geo0_and/B_N          0.58    1.52   -0.94 (VIOLATED)
   u_lane0.p8_found[0]_reg/Q               0.58    1.50   -0.92 (VIOLATED)
   u_lane1.p8_found[1]_reg/Q               0.58    1.34   -0.76 (VIOLATED)
   rst_reg/Q                               0.58    0.62   -0.04 (VIOLATED)

The found registers' outputs (scan flops) had to reach gates beside decoders
several hundred microns away, and the result select hung on the reset tree
280 and 515 um from the output registers. Two new gates also had the names
of their nets, which broke the written netlist (Yosys refused the second
name) and the SPEF. The run was stopped. The found bits now reach the gates
through buffers beside their registers, sized for the wire, and the
curvature flag through a sized inverter.

R34
---

The ECO stage added 70 cells with setup +0.743 ns and 6 pins over 0.6 ns.
Sign-off run on its database alone passed ``equiv`` (6 of 6, against the
patched synthesis), ``frozen`` (8 of 8, with the clock tree held and the 18
new registers allowed as new sinks) and ``structure``. In its first round
the final stage resized two drivers of revision B (``_58286_`` and
``_61036_``, the data nets of ``res_valid``, which the result select now
loaded from 300 to 400 um away) and legalization moved one of them by
1.44 um, which revision C does not allow. The run was stopped. The select
is now formed beside ``res_valid`` and sized for its wire, and the ECO stage
fails if a cell of revision B drives a net over 0.58 ns when it ends.

R35
---

::

   new_cells           70 (0 clock leaf buffers)
   round_1             277 nets routed, largest move of a new cell 30.06 um (u_lane0.p6_corrected_reg)
   rule_violations     0
   setup_wns_slow_ns   0.743
   hold_wns_fast_ns    -0.041
   max_slew_violations 0

No pin was over 0.58 ns, but the final stage stopped in its second round as
not converging: lane 1's ``p4_corrected`` to ``p5_corrected`` link, between
leaves 250 ps apart at the fast corner, still missed hold after the one
buffer that a round adds. The hold stage ``make eco-revc-hold`` now gives
each endpoint under 20 ps its whole chain of ``sg13g2_buf_1`` (one for each
25 ps), before the final stage:

::

   hold_endpoint       u_lane1.p5_corrected_reg/D -0.041 ns, 3 buffers
   hold_endpoint       u_config.word[10]_reg/D 0.009 ns, 1 buffers
   hold_endpoint       u_lane1.p0_word[11]_reg/D 0.013 ns, 1 buffers
   hold_endpoint       u_lane1.g_rc[2].residual[8]_reg/D 0.019 ns, 1 buffers
   hold_endpoint       u_lane1.p0_word[27]_reg/D 0.020 ns, 1 buffers
   round_hold          22 nets routed, 9.35 um largest move of a new cell
   cells_added         77
   changed_share_pct   0.16
   setup_wns_slow_ns   0.743
   hold_wns_fast_ns    0.020

Four endpoints of revision B between 9 and 20 ps took a buffer too, since
the stage reads every endpoint under the margin. Revision B's final stage
then ended in its first round with nothing left:

::

   round_1             0 pins over 0.58 ns (worst 0.000 ns), 0 hold endpoints under 0

Sign-off
--------

``make signoff-revc SIGNOFF_FLAGS=--record`` ran on R35's databases and
renewed revision C's rows of ``runs/signoff.csv``:

::

   SIGNOFF PASS ssm_revc: 31 passed; not applicable: levels, faults, record

============================  ==============  ==============
Figure (sign-off)             Revision B      Revision C
============================  ==============  ==============
Setup slack, slow (ns)        +0.743          +0.743
Hold slack, fast (ns)         +0.020          +0.020
Logic cells (synthesis)       38,490          38,573
Cell area (um2)               876,542         878,393
Power (mW)                    112.9           113.0
IR drop                       0.190%          0.193%
Cells added since B           n/a             77 (0.15%)
Nets rerouted since B         n/a             284
============================  ==============  ==============

Its own checks passed but one: ``revc-frozen-fault`` could not plant its
fourth fault, because the 30th flop of chain 1 drives its successor through
a hold buffer in R35. The plant now takes the first flop from the 30th on
with a plain link (``c019b9e``), and the target then failed the check on all
four planted databases, as it should. The hold-buffer area counted
1,108 buffers, revision B's, because it did not know the hold stage's names
(``hold_buffer_revc_N``). With the names added it counts 1,115 buffers,
8,092 um2, 0.94% of the cell area. At the end ``make release-sums`` found
revision A's and B's databases as release 1.2 built them.

R36: release runs
-----------------

At ``c019b9e``, with the databases of R32 (revisions A and B) and R35
(revision C) in the development build folder, each run at 4 threads beside
the others:

=================================================  ============================================
Command                                            Result
=================================================  ============================================
``signoff run signoff/ssm.toml --release``         SIGNOFF PASS ``ssm``, 31 checks
``signoff run signoff/ssm_revb.toml --release``    SIGNOFF PASS ``ssm_revb``, 32 checks
``signoff run signoff/ssm_revc.toml --release``    SIGNOFF PASS ``ssm_revc``, 32 checks
``make own-checks-revc``                           14 of 14 pass
=================================================  ============================================

The bench of revisions A and B now holds the queued write-back test, and
their release runs passed with it (setup +0.640 and +0.743 ns, hold +0.036
and +0.020 ns, as in R32). Revision C's release run read its feed points
from its own folder (``make power-sources-revc``), whose file equals the
committed one. The own checks counted 1,115 hold buffers (8,092 um2, 0.94%).
