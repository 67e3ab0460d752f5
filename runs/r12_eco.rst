R12: ECO on the R11 route, routed again, and its sign-off
=========================================================

``flow/eco.tcl`` (as committed in ``d8300d2``, less a list of nets that it
no longer used) on R11's ``6_route.odb`` in a scratch copy, 6 threads, 48
minutes. The stage extracts the route, repairs slew (20% margin), setup and
hold with the placed cells locked, and then routes every signal net again from
a new global route, because the router cannot read back its own off-grid jogs
at SRAM pins and ports (R10).

============================  ==================  ==================
Figure (flow's extraction)    before              after
============================  ==================  ==================
Setup WNS slow                +0.109 ns           +0.638 ns
Hold WNS slow / fast          -0.144 / -0.055 ns  -0.031 / -0.017 ns
Slew violations (1.0 ns)      7                   6
============================  ==================  ==================

739 cells were added or changed. Detailed routing went 6,080, 2,156, 1,708,
9, 0 markers, and one antenna round 57, 12, 4, 0; the stage ends with 0
router markers and 0 antenna nets.

Sign-off on this database (``signoff run signoff/ssm.toml -D flow=COPY``)
----------------------------------------------------------------------------

The run took 61 minutes and ended::

   SIGNOFF FAIL ssm (not signed off): 27 passed; failed: slack, record;
   open: clocks, electrical; not applicable: frozen, levels, faults

Slack passes in both modes at every corner (setup +0.389 ns at the slow
corner); it failed only because its two pending rows from R11 were still
listed, and they were removed. Record failed because setup slack moved from
R11's recorded -0.023 ns. DRC (density not checked), LVS, gatesim, power and
IR passed again. Still open, with their rows renewed::

   fail slew/func/slow_1p08V_125C: 13 pins over; worst
        u_lane1.g_bank[1].u_port.read_address[0]_reg/SCD 1.67 ns (at most 1)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_lane0.u_geo_sl2.u_macro/A_ADDR[0]
        0.5531 ns (at most 0.476)
   fail slew/func/typ_1p20V_25C (clocks): 359.72 ps (at most 150),
        u_lane0.g_bank[2].u_gate_capture.enable_reg/CLK; 8 of 7046 pins over

The clock pin's slew rose from 199 ps (R11). The own clock slew check reads the
same pin as the worst at the fast corner (0.341 ns). A look at the database
afterwards showed why: the register ``u_lane0.g_bank[2].u_gate_capture.enable_reg``
at (1,189, 163) um hangs on a trunk net of the tree, ``clknet_5_17_0_clk_regs``,
whose buffer stands at (862, 499) um and which otherwise feeds five leaf
buffers and one register. The tree builder clustered it there, and the
second route gave that wire a longer path. A buffer beside such a far sink,
inserted after the tree is built, is the fix to try.

Own checks on this database: scan shift, clock slew (worst 0.434 ns slow,
0.341 ns fast), hold-buffer area (2.78%) and utilization pass, and each fault
target fails as it should. Revision B count: 19 hold endpoints and 171 slow
drivers, 190 of 62,453 instances (0.30%) against the 3% allowance.
