R31: revision B closed by splitting far loads
=============================================

R30's revision B stopped in its final stage as not converging: four long
nets of revision A's repair tree, from buffers in the middle band to the
bit-mask gates (``sg13g2_o21ai_1``) at lane 0's bank pins, stayed over the
0.58 ns target. In R30's fourth extraction their wires read 0.28 to 0.32 pF
and 1.7 to 2.2 kohm. The stage could only give a driver its next size or put
a ``sg13g2_buf_4`` beside it. Every resize was taken back for want of room
within 8 sites, and the buffer beside a ``sg13g2_buf_8`` driver was weaker
than the driver, so ``net12297`` rose from 0.84 to 0.91 ns.

``0805a61`` gives the final stage a split of far loads. For each net with a
pin over the target, the loads beyond 150 um of the driver are grouped by
place, no group wider than 150 um (half perimeter), and each group is driven
by a ``sg13g2_buf_4`` at its centre, or halfway along the wire for a lone
load. A buffer driver that has split its net keeps its size. A buffer beside
a driver is now at least the driver's size. Clock nets are left alone. The
first run stopped at once on a call that ``dbBox`` does not have
(``xCenter``), which ``4c9b042`` replaced.

The run used R30's clone and build folder, so revision A and the first
revision B stage were R30's, kept by their inputs. ``make eco-revb-final
THREADS=8`` ran at ``4c9b042``, and ``make signoff-revb THREADS=8
SIGNOFF_FLAGS=--record`` at ``cb0be9f``, which takes revision B's row out of
``signoff/pending``. The record's revision B rows (``runs/signoff.csv``)
come from this run.

Final stage
-----------

::

   round_1             84 pins over 0.58 ns (worst 0.840 ns), 1 hold endpoints under 0
   repair_1            0 resized, 11 slew buffers, 24 split buffers, 1 hold buffers, 128 nets routed, 34 router markers, 0 rule violations, 0 antenna nets
   round_2             5 pins over 0.58 ns (worst 0.650 ns), 0 hold endpoints under 0
   repair_2            0 resized, 0 slew buffers, 2 split buffers, 0 hold buffers, 21 nets routed, 66 router markers, 0 rule violations, 0 antenna nets
   round_3             0 pins over 0.58 ns (worst 0.000 ns), 0 hold endpoints under 0
   changed_share_pct   0.79
   setup_wns_slow_ns   0.743
   hold_wns_fast_ns    0.009

Round 1 split 17 nets, among them the four of R30 (``net12297``,
``net12279`` and ``net12292`` in three groups each, ``net18265`` in four).
Its ten resizes were all taken back for want of room, so their drivers got a
buffer beside them. Round 2 split two nets again, one of them to a split
buffer of round 1 that had been legalized 116 um from its group. The router's
markers are its own report after a second route in one session, which does
not decide (R25). The rule check of each route found no violation.

The stage's own hold figure (+0.009 ns at the fast corner) is 11 ps below
sign-off's (+0.020 ns). Both are over 0 with revision B's 60 ps.

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed, 283 s
   PASS  frozen       7 of 7 items passed, 581 s
   PASS  drc          3 of 3 items passed, 3891 s
   SIGNOFF PASS ssm_revb: 31 passed; not applicable: levels, faults, record

The worst transition is ``_49467_/A`` at 0.576 ns at the slow corner (0.6
allowed). Sign-off counts 233 cells added, 158 resized and 85 moved, 0.91%
of 52,137 placed cells against the 3% allowed, and 3,333 nets rerouted. A
comparison of the two databases by cell name finds that the 85 moved cells
are all resized ones. It also finds 38 more antenna diodes, which sign-off
does not count as added. Every own check passed, and every fault target
failed its check: scan shift through all eight chains, worst clock tree pin
0.415 ns slow, 0.93% hold buffers (8,041 um2), nothing on TopMetal2, the
views read back and timed, and the Metal5 straps, SRAM places and chain
order equal to revision A's.

The worst setup path (+0.743 ns) is revision A's, the configuration
engine's command line to lane 1's bank 1 write enable, which revision B's
first stage had sped up by 0.10 ns. The worst hold path (+0.020 ns at the
fast corner, 60 ps) is a scan link from a status count to the configuration
line, behind one hold buffer::

   0.1264    1.1574 v u_status.count[1][0]_reg/Q (sg13g2_sdfrbpq_1)
   0.0420    1.1994 v hold17879/X (sg13g2_buf_1)
   0.0003    1.1996 v u_config.g_line[1].g_first.status_register[0]_reg/SCD (sg13g2_sdfrbpq_1)
   0.0600    1.2952   clock uncertainty
  -0.0926    1.1792   library hold time
             0.0204   slack (MET)

Before and after
----------------

================================  ==================  ==================  ==================
Figure                            Release 1.1 (R27)   R30 (stopped)       R31
================================  ==================  ==================  ==================
Die (um2)                         2,571,106           2,368,892           2,368,892
Pins over 0.58 ns, final stage    0 (R26)             22 after round 4    0 after round 3
Setup slack (ns)                  +0.850              +0.725 (1st stage)  +0.743
Hold slack, fast, 60 ps (ns)      +0.016              -0.006 (1st stage)  +0.020
Worst transition (ns)             0.578               0.91 (round 3)      0.576
Instances changed                 0.72% (sign-off)    0.71% (own, 1st)    0.91% (sign-off)
Cell area at sign-off (um2)       1,021,710           not run             876,542
Power at the workload (mW)        118.5               not run             112.9
IR drop                           0.154%              not run             0.190% (2.28 mV)
Wire (um)                         3,058,400           not run             2,965,602
Hold buffers (own check)          2.56%               not run             0.93%
================================  ==================  ==================  ==================

Not checked here: the split's 150 um reach and group width were set from
R30's four nets and not varied. A split buffer that lands on an SRAM goes to
the nearest free site up to 130 um away, as in round 1, and the next round
then sees its input wire.
