R14: make signoff from a clean checkout, the base of closure
============================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` on a fresh
clone of ``59bf3e7`` with ``build/`` linked to an empty folder: every stage
from synthesis, then the own checks and the whole sign-off run. It is the
first run of this kind; R13 had kept synthesis to route from R11. Other runs
shared the machine, so the stage times are long.

=========  ======  ===================================================
Stage      Time    Result
=========  ======  ===================================================
synth      1 min   as R11
place      7 min   setup +1.227 ns (placement estimate)
cts        7 min   setup +0.213 ns, hold +0.020 ns fast, clock slew
                   0.521 ns slow (root buffer input)
route      48 min  overflow 0, 0 markers, 0 antenna nets; 7 slew
                   violations (flow's extraction)
eco        39 min  739 cells changed; 6 slew violations left
gds        1 min
sign-off   84 min  DRC the longest check (4,980 s)
=========  ======  ===================================================

Every stage gave R12's and R13's figures to the last digit, so the flow
repeats exactly from committed files at a fixed thread count.

Sign-off::

   SIGNOFF OPEN ssm (not signed off): 27 passed; open: clocks, electrical;
   not applicable: lock, frozen, levels, faults, record

Failing items, by class, all under the pending rows of R12:

* Electrical (slew, ``signoff help timing``): 13 pins over 1.0 ns at the
  slow corner in both modes, worst
  ``u_lane1.g_bank[1].u_port.read_address[0]_reg/SCD`` at 1.670 ns, and one
  SRAM address pin, ``u_lane0.u_geo_sl2.u_macro/A_ADDR[0]``, at 0.553 ns
  against its typical view's 0.476 ns.
* Clocks (clock pin slew at the typical corner): 8 of 7,046 register clock
  pins over 150 ps, worst ``u_lane0.g_bank[2].u_gate_capture.enable_reg/CLK``
  at 359.72 ps.

Everything else passed: slack in both modes at every corner (setup +0.389
ns, hold +0.011 ns), equiv, rtl, gatesim, bench, coverage, mutants, power,
IR, routing, antenna, LVS and DRC. The lock item was N/A, because the clone
had no locked folder beside it; ``signoff lock`` in the working checkout
passed.

R15 found the causes of both classes, and R16 is the run with the fixes.
