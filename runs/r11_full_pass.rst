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
