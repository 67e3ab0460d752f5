R7: continuous integration on a clean clone
===========================================

``.ci/run`` on a fresh clone of commit ``0782ab7`` with a stripped environment
and an empty HOME, 8 threads. It took 22 minutes and exited 0.

=================================  ===============================================
Step                               Result
=================================  ===============================================
lock, design, bench, mutants       design 14/14, bench 12/12 (205 s), mutants
                                   pass (338 s), lock N/A outside the team folder
four-state reset check             pass, and fails without reset (11 clocks)
``make place``                     synthesis 77 s, placement 596 s, setup WNS
                                   +0.826 ns, TNS 0
floorplan check and its fault      pass, and fails on ``res0_valid`` moved north
early sign-off                     exceptions 3/3, constrained 19/19, sdc 22/22
=================================  ===============================================

The placed slack is lower than R3's +1.216 ns. R3 ran before the change that
holds the macros idle while ``scan_en`` is high and before the SEC-DED modules
were merged. We have not read the new worst paths to find which change moved
it. The clock is still met with 0.8 ns to spare.
