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

Record
------

``make revc-record`` wrote this record from the clean build of release 1.3
(run R37, commit ``9f0ba80``), whose revision B and revision C databases have
the sums of R32 and R35. It compares the two final databases cell by cell,
reads both sign-off runs' figures and reports, and times the new registers'
inputs in OpenSTA, one corner a session. ``make revc-record-fault`` plants an
added cell of no kind, a hold buffer left out of the listing and a missing
figure, and the record fails on each. ``make picture-revc`` drew
``runs/revc_layout.png`` from the same databases: revision B's cells grey and
the added cells coloured by kind.

.. image:: revc_layout.png
   :width: 600

The wire length grows by about 16,100 um. Most of it is the ten flag wires
from the decoders, which stand at their banks up to 1.3 mm apart, to the P9
gates and registers beside the lane's pipeline.

Revision C's final database holds 77 cells that revision B's does not, besides 6 antenna diodes. Sign-off counts 77 cells added without the diodes, and its placed cells rise from 52,137 to 52,220 with them. Fillers (LEF class CORE SPACER) are not compared, because each route of an ECO stage takes them out and fills the rows again (74,555 in revision B, 74,446 in revision C). A cell's kind is read from the name that its ECO stage gives it, its master and its connections.

==========================  =====  ==========  ====================================================
Kind                        Cells  Area (um2)  Masters
==========================  =====  ==========  ====================================================
Registers                   18     1,143.1     sdfrbpq_1 x18
Reset ties                  18     130.6       tiehi x18
Flag logic                  16     166.9       a21o_1 x2, and2_2 x2, nor2b_1 x8, or2_1 x2, or4_1 x2
Flag buffers and inverters  18     326.6       buf_4 x8, buf_8 x8, inv_4 x2
Clock leaf buffers          0      0.0         none
Split buffers               0      0.0         none
Slew buffers                0      0.0         none
Hold buffers                7      50.8        buf_1 x7
Total                       77     1,818.0
Antenna diodes              6      32.7        antennanp x6
==========================  =====  ==========  ====================================================

The diodes are on ``u_lane0.corrected_crv`` (ANTENNA_315), ``u_lane0.corrected_geo0`` (ANTENNA_316), ``u_lane0.corrected_geo1_found`` (ANTENNA_317), ``u_lane1.corrected_geo0`` (ANTENNA_318), ``u_lane1.corrected_geo1_found`` (ANTENNA_319), ``u_lane1.corrected_geo1`` (ANTENNA_320).

No cell of revision B is moved, resized or removed in revision C, compared over all 52,147 of its instances (macros included, fillers aside).
Sign-off counts 0 moved, 0 resized and 0 removed.

Figures
~~~~~~~

===========================  =====================  =====================
Figure (sign-off)            Revision B             Revision C
===========================  =====================  =====================
Setup slack (ns)             +0.743                 +0.743
Hold slack (ns)              +0.020                 +0.020
Worst transition, slow (ns)  0.576 (``_49467_/A``)  0.576 (``_49467_/A``)
Power at the workload (mW)   112.9                  113.0
Wire length (um)             2,965,602              2,981,713
Cell area (um2)              876,542                878,393
===========================  =====================  =====================

Worst paths of revision C (sign-off)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   setup, slow corner
   startpoint  u_config.g_line[6].command_register[13]_reg
   endpoint    u_lane1.u_geo_sl1.u_macro
      7.268 ^ place10507/X (sg13g2_buf_1)
      7.497 v _58278_/Y (sg13g2_inv_1)
      7.500 v u_lane1.u_geo_sl1.u_macro/A_WEN (RM_IHPSG13_1P_256x32_c2_bm_bist)
   arrival 7.500  required 8.243  slack +0.743 (MET)

   hold, fast corner
   startpoint  u_status.count[1][0]_reg
   endpoint    u_config.g_line[1].g_first.status_register[0]_reg
      1.157 v u_status.count[1][0]_reg/Q (sg13g2_sdfrbpq_1)
      1.199 v hold17879/X (sg13g2_buf_1)
      1.200 v u_config.g_line[1].g_first.status_register[0]_reg/SCD (sg13g2_sdfrbpq_1)
   arrival 1.200  required 1.179  slack +0.020 (MET)

Paths to the new registers (own STA)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the worst setup path at the slow corner and the worst hold path at the fast corner to each new register's D and, where it is a chain link, its scan data pin SCD. They were timed on revision C's final database with its extraction and ``constraints/ssm_revb_func.sdc`` (60 ps hold uncertainty), in one OpenSTA session per corner.

=================================  ========================================  ==========  =================================  =========
Endpoint                           Setup startpoint                          Setup (ns)  Hold startpoint                    Hold (ns)
=================================  ========================================  ==========  =================================  =========
``u_lane0.p3_corrected_reg/D``     ``u_lane0.crv_word[63]_reg/Q``            +3.352      ``u_lane0.crv_word[2]_reg/Q``      +0.581
``u_lane0.p3_corrected_reg/SCD``   ``u_lane0.p3_table_error_reg/Q``          +6.577      ``u_lane0.p3_table_error_reg/Q``   +0.165
``u_lane0.p4_corrected_reg/D``     ``u_lane0.p3_corrected_reg/Q``            +6.227      ``u_lane0.p3_corrected_reg/Q``     +0.139
``u_lane0.p4_corrected_reg/SCD``   ``u_lane0.p4_table_error_reg/Q``          +6.583      ``u_lane0.p4_table_error_reg/Q``   +0.163
``u_lane0.p5_corrected_reg/D``     ``u_lane0.p4_corrected_reg/Q``            +6.421      ``u_lane0.p4_corrected_reg/Q``     +0.043
``u_lane0.p5_corrected_reg/SCD``   ``u_lane0.p5_table_error_reg/Q``          +6.545      ``u_lane0.p5_table_error_reg/Q``   +0.174
``u_lane0.p6_corrected_reg/D``     ``u_lane0.p5_corrected_reg/Q``            +6.518      ``u_lane0.p5_corrected_reg/Q``     +0.152
``u_lane0.p6_corrected_reg/SCD``   ``u_lane0.p6_table_error_reg/Q``          +6.478      ``u_lane0.p6_table_error_reg/Q``   +0.198
``u_lane0.p7_corrected_reg/D``     ``u_lane0.p6_corrected_reg/Q``            +6.254      ``u_lane0.p6_corrected_reg/Q``     +0.124
``u_lane0.p7_corrected_reg/SCD``   ``u_lane0.p7_table_error_reg/Q``          +6.557      ``u_lane0.p7_table_error_reg/Q``   +0.171
``u_lane0.p8_corrected_reg/D``     ``u_lane0.p7_corrected_reg/Q``            +6.144      ``u_lane0.p7_corrected_reg/Q``     +0.224
``u_lane0.p8_corrected_reg/SCD``   ``u_lane0.p8_table_error_reg/Q``          +6.554      ``u_lane0.p8_table_error_reg/Q``   +0.171
``u_lane0.p9_corrected_reg/D``     ``u_lane0.g_bank[0].captured[21]_reg/Q``  +2.308      ``u_lane0.p8_corrected_reg/Q``     +0.117
``u_lane0.p9_corrected_reg/SCD``   ``u_lane0.p9_table_error_reg/Q``          +6.559      ``u_lane0.p9_table_error_reg/Q``   +0.170
``u_lane0.p10_corrected_reg/D``    ``u_lane0.p9_corrected_reg/Q``            +6.266      ``u_lane0.p9_corrected_reg/Q``     +0.128
``u_lane0.p10_corrected_reg/SCD``  ``u_lane0.p10_table_error_reg/Q``         +6.541      ``u_lane0.p10_table_error_reg/Q``  +0.175
``u_lane0.p11_corrected_reg/D``    ``u_lane0.p10_corrected_reg/Q``           +6.510      ``u_lane0.p10_corrected_reg/Q``    +0.086
``u_lane0.p11_corrected_reg/SCD``  ``u_lane0.p11_table_error_reg/Q``         +6.538      ``u_lane0.p11_table_error_reg/Q``  +0.176
``u_lane1.p3_corrected_reg/D``     ``u_lane1.crv_word[63]_reg/Q``            +3.246      ``u_lane1.crv_word[3]_reg/Q``      +0.659
``u_lane1.p3_corrected_reg/SCD``   ``u_lane1.p3_table_error_reg/Q``          +6.546      ``u_lane1.p3_table_error_reg/Q``   +0.174
``u_lane1.p4_corrected_reg/D``     ``u_lane1.p3_corrected_reg/Q``            +6.636      ``u_lane1.p3_corrected_reg/Q``     +0.076
``u_lane1.p4_corrected_reg/SCD``   ``u_lane1.p4_table_error_reg/Q``          +6.559      ``u_lane1.p4_table_error_reg/Q``   +0.170
``u_lane1.p5_corrected_reg/D``     ``u_lane1.p4_corrected_reg/Q``            +6.254      ``u_lane1.p4_corrected_reg/Q``     +0.086
``u_lane1.p5_corrected_reg/SCD``   ``u_lane1.p5_table_error_reg/Q``          +6.539      ``u_lane1.p5_table_error_reg/Q``   +0.176
``u_lane1.p6_corrected_reg/D``     ``u_lane1.p5_corrected_reg/Q``            +6.226      ``u_lane1.p5_corrected_reg/Q``     +0.231
``u_lane1.p6_corrected_reg/SCD``   ``u_lane1.p6_table_error_reg/Q``          +6.469      ``u_lane1.p6_table_error_reg/Q``   +0.200
``u_lane1.p7_corrected_reg/D``     ``u_lane1.p6_corrected_reg/Q``            +6.084      ``u_lane1.p6_corrected_reg/Q``     +0.193
``u_lane1.p7_corrected_reg/SCD``   ``u_lane1.p7_table_error_reg/Q``          +6.580      ``u_lane1.p7_table_error_reg/Q``   +0.164
``u_lane1.p8_corrected_reg/D``     ``u_lane1.p7_corrected_reg/Q``            +6.446      ``u_lane1.p7_corrected_reg/Q``     +0.044
``u_lane1.p8_corrected_reg/SCD``   ``u_lane1.p8_table_error_reg/Q``          +6.503      ``u_lane1.p8_table_error_reg/Q``   +0.185
``u_lane1.p9_corrected_reg/D``     ``u_lane1.g_bank[0].captured[31]_reg/Q``  +2.903      ``u_lane1.p8_corrected_reg/Q``     +0.213
``u_lane1.p9_corrected_reg/SCD``   ``u_lane1.p9_table_error_reg/Q``          +6.547      ``u_lane1.p9_table_error_reg/Q``   +0.173
``u_lane1.p10_corrected_reg/D``    ``u_lane1.p9_corrected_reg/Q``            +6.499      ``u_lane1.p9_corrected_reg/Q``     +0.098
``u_lane1.p10_corrected_reg/SCD``  ``u_lane1.p10_table_error_reg/Q``         +6.566      ``u_lane1.p10_table_error_reg/Q``  +0.159
``u_lane1.p11_corrected_reg/D``    ``u_lane1.p10_corrected_reg/Q``           +6.408      ``u_lane1.p10_corrected_reg/Q``    +0.141
``u_lane1.p11_corrected_reg/SCD``  ``u_lane1.p11_table_error_reg/Q``         +6.558      ``u_lane1.p11_table_error_reg/Q``  +0.171
=================================  ========================================  ==========  =================================  =========

The worst of them::

   setup, slow corner
   startpoint  u_lane0.g_bank[0].captured[21]_reg/Q
   endpoint    u_lane0.p9_corrected_reg/D
      3.081 u_lane0.g_bank[0].captured[21]_reg/Q
      3.547 place13821/X
   ...
      6.892 u_lane0.corrected_geo_or/X
      7.078 u_lane0.corrected_p9_or/X
      7.079 u_lane0.p9_corrected_reg/D
   arrival 7.079  required 9.387  slack +2.308

   hold, fast corner
   startpoint  u_lane0.p4_corrected_reg/Q
   endpoint    u_lane0.p5_corrected_reg/D
      1.208 u_lane0.p4_corrected_reg/Q
      1.209 u_lane0.p5_corrected_reg/D
   arrival 1.209  required 1.166  slack +0.043
