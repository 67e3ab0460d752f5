R9: first detailed route and first whole sign-off
=================================================

``make gds`` on the floorplan of R8 (commit ``d658e6d`` with the repair at
global route and the route stage's argument fix, committed with this record),
8 threads. Synthesis, floorplan, placement and the tree ran again because the
floorplan settings changed.

Stage figures
-------------

==============================  ==================  ==================
Figure                          slow                fast
==============================  ==================  ==================
Placement setup WNS             +0.871 ns
Tree: setup / hold WNS          +0.492 / +0.051 ns  +2.720 / +0.021 ns
Global route, before repair     -0.120 / -0.167 ns  +3.021 / -0.184 ns
Global route, after repair      +0.084 / +0.061 ns  +2.979 / -0.069 ns
Detailed route, extracted       +0.240 / -0.150 ns  +2.991 / -0.118 ns
==============================  ==================  ==================

Global routing ended with no overflow (usage 29%). Repair at global route
added 1,128 cells (190 hold buffers) and stopped with RSZ-0064 on the scan
path into ``u_lane0.g_rc[0].residual[9]_reg/SCD``. Detailed routing converged
in four iterations (6,625, 1,934, 1,582, 25, 0 violations) in 25 minutes; one
antenna round added diodes and routed again in 11 minutes, and the route
ends with 0 router markers and 0 antenna nets. The SRAM pins got 2,170 diodes
before global routing.

The hold misses are scan paths between registers under different clock gates.
At the fast corner the bank slot gate's branch reaches
``u_lane0.g_bank[0].u_port.g_slot[0].data[7]_reg`` at 1.146 ns and the
``clk_p8`` branch reaches ``u_lane0.g_rc[0].residual[9]_reg`` at 1.586 ns, so
0.44 ns of skew sits on a path with no logic. The tree builder balances gated
branches only coarsely.

Whole sign-off on this database
-------------------------------

A copy of the routed results was signed off with
``signoff run signoff/ssm.toml -D flow=COPY`` while the ECO stage ran:

::

   FAIL  structure    unread_input: trk1_data[14]
   FAIL  electrical   slew/func/slow_1p08V_125C: 52 pins over; worst
                      u_lane0.g_bank[1].u_port.g_slot[0].u_gate.u_cell/GATE 2.052 ns (at most 1)
   FAIL  slack        setup/func/slow: -0.0068 ns, 1 endpoint (the same gate enable)
                      hold/func/slow: -0.117 ns, 10 endpoints; hold/func/fast: -0.042 ns, 15 endpoints
                      hold/shift: the same paths
   PASS  placement, antenna, grid, equiv, crossings, parasitics, corners, bench, routing

Causes and fixes:

* ``trk1_data[14]`` is the reserved bit of a track word, and lane 1 carries
  no configuration words, so nothing reads it. It is now listed under
  ``[[allow]]`` with that reason.
* The slew misses are long nets with weak drivers. Sign-off's slow corner has
  12% more capacitance than the flow's nominal extraction, so the ECO stage
  repairs with a 20% slew margin.
* The hold misses go to the ECO stage, which repairs hold on the extracted
  routed database.
