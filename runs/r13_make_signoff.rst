R13: make signoff with the ECO in the chain
===========================================

``make signoff`` on commit ``9609f1a`` in the working checkout, 8 threads.
Synthesis to route were kept from R11 (their inputs had not changed). The
ECO stage ran for 36 minutes and gave exactly R12's figures (setup +0.638 ns,
hold -0.031 / -0.017 ns in the flow's extraction, 739 cells changed, 0 router
markers, 0 antenna nets), so the stage repeats at 6 and 8 threads. Then the
own checks and the whole sign-off ran side by side.

The run took 100 minutes in all, DRC 63 of them, and ended::

   SIGNOFF OPEN ssm (not signed off): 29 passed; open: clocks, electrical;
   not applicable: frozen, levels, faults

Passed: lock, rebuilt, design, size, placement, structure, antenna, equiv,
grid, crossings, parasitics, slack, corners, bench, exceptions, constrained,
sdc, macros, coverage, routing, lvs, gatesim, power, rtl, mutants, ir, drc
(density not checked), goals and record. The record check read the slack
figures that ``signoff run --only slack --record`` had renewed on this
database while the run was going (setup +0.389 ns, hold +0.011 ns). Electrical
and clocks are open under their pending rows with R12's figures (13 slew pins,
worst 1.67 ns at the slow corner; 8 register clock pins, worst 360 ps at the
typical corner). All own checks passed, and each fault target failed as it
should.
