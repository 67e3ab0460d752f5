R30: release 1.2's design signed off
====================================

A clean clone of ``06a66f5``, which gives every SRAM input pin that the
extraction shows over 0.45 ns a buffer of its own in the ECO stage (R29), with
R29's databases up to the route copied into its empty build folder. Their
inputs had not changed, so ``make gds THREADS=8`` kept them and ran the ECO
stage and the GDS. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran
at the same commit and renewed the record (``runs/signoff.csv``) instead of
comparing it.

Revision A
----------

The ECO stage buffered 60 SRAM pins, and its extraction left no pin over its
limit::

   60 SRAM input pins over 0.45 ns buffered
   setup_wns_slow_ns   0.640 (before 0.429)
   hold_wns_fast_ns    0.036 (before 0.014)
   router_markers      0
   antenna_nets        0
   max_slew_violations 0 (before 3)

Sign-off::

   PASS  electrical   19 of 19 items passed, 459 s
   PASS  drc          3 of 3 items passed, 2868 s
   SIGNOFF PASS ssm: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed, and every fault target failed its check, except
``hold-area-fault``: its planted limit of 1% was above the design's 0.93%,
so the check passed it. ``5e9cd7d`` plants 0.1%, and ``make
hold-area-fault`` then failed the check, as it should. The other own
figures: 56.00% at the start, 0.93% hold buffers (8,020 um2), worst clock
tree pin 0.412 ns slow, eight chains of 801 or 802 flops that all shift,
nothing on TopMetal2, and the views read back and timed.

The worst setup path (+0.640 ns) is a geometry command from the
configuration engine's line (stage 6, middle band) to lane 1's bank 1 write
enable on the north edge, four wire buffers across the lane and the
curvature table::

   0.509    3.386 v u_config.g_line[6].command_register[13]_reg/Q (sg13g2_sdfrbpq_1)
   0.575    5.377 v _50463_/Y (sg13g2_nand3_1)
   0.321    5.698 v wire17497/X (sg13g2_buf_4)
   ...
   0.003    7.612 v u_lane1.u_geo_sl1.u_macro/A_WEN (RM_IHPSG13_1P_256x32_c2_bm_bist)
            0.640   slack (MET)

The reset, which limited release 1.1 (its registered reset reaching lane
1's bank write enables at +0.70 ns), is no longer among the worst paths, so
its distribution was left to the repair. The worst hold path (+0.036 ns at
the fast corner, 40 ps) is a scan link between neighbours whose clocks
differ by 0.2 ns::

   0.164    1.203 v u_status.count[3][13]_reg/Q (sg13g2_sdfrbpq_1)
   0.001    1.204 v dropped_hits_flag[0]_reg/SCD (sg13g2_sdfrbpq_1)
   1.238    1.238   clock network delay (propagated)
  -0.102    1.168   library hold time
            0.036   slack (MET)

Where the area went
-------------------

``make area-growth`` on the signed-off database, against release 1.1's::

   kind              release 1.1 (R27)      R30
   start                       757,715  698,994
   resized                       2,047    3,083
   clock_tree                  103,230   84,654
   hold_buffers                 25,844    8,020
   repair_buffers               53,801   54,554
   port_buffers                  2,564    2,587
   ties                         59,687    7,432
   diodes                       13,113   13,314
   total                     1,018,000  872,637

The smaller die shortened the clock tree (1,901 buffers against 2,403) and
its spread, so the tree stage needed 507 hold buffers instead of 1,832. The
placed cells fill the regions about as in release 1.1 (``make regions`` on
the final database): 0.429 and 0.432 of the lane regions' free area (0.445
and 0.428 in R27) and 0.592 of the middle band's (0.625). The free area is
still the east strip beside the last geometry bank of each lane, the west
ends of the lane channels and the band's east end, where the output
registers stand along the east edge.

Global routing at 0 overflow left Metal2 and Metal3 at 58% of what their
adjustments allow, and Metal4 and Metal5 at 21% and 27%
(``runs/congestion.png``). No layer is short, so the adjustments stay.

Before and after
----------------

================================  ==================  ==================
Figure                            Release 1.1 (R27)   R30 (revision A)
================================  ==================  ==================
Logic cells (synthesis)           41,424              38,490
Cell area at the start (um2)      818,287             706,484
Die (um2)                         2,571,106           2,368,892
Cell area at sign-off (um2)       1,018,000           872,637
Setup slack (ns)                  +0.702              +0.640
Hold slack (ns)                   +0.014              +0.036
Power at the workload (mW)        118.4               112.8
IR drop                           0.155% (1.86 mV)    0.189% (2.27 mV)
Wire (um)                         3,054,700           2,959,779
Global route overflow             0                   0
Hold buffers (own check)          2.57%               0.93%
================================  ==================  ==================

Revision B
----------

``make eco-revb-final THREADS=8`` in the same clone first stopped at the end
of the first stage's route::

   ERROR: net u_lane0.u_geo_sl2.read_data\[13\]: the segment at (1040550, 129990) is shorter than half its width

The router had ended lane 0's bank 2 output on its pin with a Metal2 stub no
longer than half a wire width, which the rewrite of zero-extension ends
could not move half a width inside. ``9206787`` moves such an end to one
unit short of the segment's other end, and the stages ran again. The first
stage left 0.71% of the instances changed, hold -0.006 ns at the fast corner
and 596 pins over 0.6 ns before its repair. The final stage's rounds then
read::

   round_1             84 pins over 0.58 ns (worst 0.840 ns), 1 hold endpoints under 0
   round_2             21 pins over 0.58 ns (worst 0.750 ns), 0 hold endpoints under 0
   round_3             16 pins over 0.58 ns (worst 0.910 ns), 0 hold endpoints under 0
   round_4             22 pins over 0.58 ns (worst 0.870 ns), 0 hold endpoints under 0
   ERROR: not converging: round 4 leaves 22 misses after 16, listed in build/flow_revb/reports/eco_revb_final_slew_4.txt

The pins left are on a few long nets of revision A's repair tree from the
middle band to the bit-mask gates (sg13g2_o21ai_1) at lane 0's bank pins,
for example ``net12297``: a sg13g2_buf_8 at y = 544 um drives gates at
y = 151 um spread over 560 um in x, past the curvature table. The final
stage gives a driver its next size or puts a sg13g2_buf_4 beside it, which
cannot shorten a wire: round 1 tried both on ``net12297`` and round 3 found
it worse (0.91 ns). Revision A, with its 1.0 ns limit, left these nets at
0.6 to 0.75 ns. Their loads are the bit-mask gates that the queue change
added at the bank pins; we did not compare them with release 1.1's nets.

Revision B therefore has no sign-off on main yet. The next run will build
revision A's repairs of signal nets to revision B's 0.6 ns, as its clock
tree already is, so that revision B's ECO keeps to hold and the last
transition misses, or give the final stage a repeater halfway along a
long wire.
