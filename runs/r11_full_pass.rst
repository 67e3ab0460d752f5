R11: full pass with the RTL fix, and the whole sign-off
=======================================================

``make gds`` and then ``make signoff SIGNOFF_FLAGS=--record`` on commit
``7909982`` (RTL of ``323b89b``), 8 threads. Every stage ran from synthesis,
because the RTL changed (geometry access blocked by the registered reset).
The flow differs from R9 by the repair margins at global route and by the
gated branch roots moved beside their clock gates (83 of them). The stages
took 55 minutes, detailed routing 22 of them and one antenna round 9.

Stage figures
-------------

==============================  ==================  ==================
Figure                          slow                fast
==============================  ==================  ==================
Placement setup WNS             +1.227 ns
Tree: setup / hold WNS          +0.213 / +0.055 ns  +2.723 / +0.020 ns
Global route, after repair      +0.295 / +0.092 ns  +2.961 / -0.041 ns
Detailed route, extracted       +0.109 / -0.144 ns  +3.009 / -0.055 ns
==============================  ==================  ==================

Die 1,954.56 x 1,315.44 um, core 1,934.40 x 1,292.76 um, 56.01% at the
start. Global route overflow 0; repair at global route added 987 cells
(57 buffers on 103 slew-bound nets, 53 hold buffers, RSZ-0064 on one
endpoint). Detailed routing went 6,513, 2,289, 1,642, 9, 2, 2, 0 markers; the
route ends with 0 router markers, 0 antenna nets and 7 slew violations in the
flow's own extraction.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran the own checks beside the
sign-off run, which took 56 minutes (DRC alone 55, from the start of the
run). The pending list was written while the run was going, so its verdict
reads FAIL rather than OPEN::

   SIGNOFF FAIL ssm (not signed off): 27 passed; failed: slack, clocks, electrical;
   not applicable: frozen, levels, faults, record

Passed: lock, rebuilt, design, size, placement, structure, antenna, grid,
equiv, parasitics, crossings, corners, coverage, routing, macros, exceptions,
constrained, sdc, bench, gatesim, power (117.57 mW at the sustained
workload), rtl, mutants, lvs, ir (0.13% on VDD, 0.20% on VSS), drc (density
not checked, the macros are black boxes) and goals (latency 12, frame clear
8). The failures::

   fail slew/func/slow_1p08V_125C: 24 pins over; worst table_event[17]_reg/SCD 1.728 ns (at most 1)
   fail setup/func/slow_1p08V_125C: -0.022655 ns, u_lane0.crv_word[62]_reg/Q to
        u_lane0.u_crv_port.g_slot[1].u_gate.u_cell/GATE; 1 of 14659 endpoints
   fail hold/func/fast_1p32V_m40C: -0.0375 ns, u_hitmaps.u_slice0.g_lane[0].u_selector.p6_position[3]_reg/Q
        to u_lane0.u_geo_sl0.u_macro/A_ADDR[3]; 7 of 14659 endpoints
   fail hold/func/slow_1p08V_125C: -0.0322 ns, the same path; 1 endpoint
   fail slew/func/typ_1p20V_25C (clocks): 199.16 ps (at most 150), u_lane1.g_rc[2].residual[10]_reg/CLK; 8 of 7046 pins

Shift-mode hold is met, unlike R9: moving the gated branch roots beside their
gates brought the scan paths between gated branches within reach of the
repair. The hold misses left are SRAM address inputs of one bank, whose clock
branch has the smallest advance (0.215 ns at the fast corner against the
planned 0.35 ns).

Own checks: scan shift through all eight chains, hold-buffer area 2.28% and
start utilization 56.01% passed, each fault target failed as it should. The
clock slew check failed in this run on an antenna diode that repair had put
on a tree net, which the script did not expect. After the script was fixed
(commit ``8878488``) it passed on the same database: worst 0.456 ns slow and
0.232 ns fast over 11,635 tree pins in both modes. The revision B count on
this route is 200 hold endpoints to buffer and 195 drivers to resize, 395 of
61,729 instances (0.64%) against the 3% allowance, before any legalizer
moves.
