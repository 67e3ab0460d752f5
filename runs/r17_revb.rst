R17: revision B ECO on R16, and its sign-off
============================================

``make gds-revb`` and then ``make signoff-revb SIGNOFF_FLAGS=--record`` in
R16's clone at ``c75bae9``, 8 threads, on R16's revision A database. The ECO
(``flow/eco_revb.tcl``) repairs transition to 0.6 ns with a 10% margin, hold
with 60 ps of uncertainty and a 20 ps margin, and setup, with the placed
cells locked and the clock and scan enable nets held, then routes every
signal net again. Routing only the changed nets failed on R16's database
(``runs/r16_closure.rst``), and a trial on R13's database stopped on the
same off-grid jogs (40 DRT-1010 errors).

=========================  ==================  ==================
Flow figure                Before the ECO      After
=========================  ==================  ==================
Setup WNS slow             +0.737 ns           +0.927 ns
Hold WNS fast (60 ps)      -0.022 ns           -0.020 ns (4 endpoints)
Slew pins over 0.6 ns      628                 62
Cells added / resized      n/a                 211 / 237
Cells moved                n/a                 556
=========================  ==================  ==================

1.60% of 62,571 instances changed, against the 3% allowed. Sign-off agreed
with the flow::

   OPEN  slack: hold/func/fast_1p32V_m40C: -0.005042 ns, trk0_data[0] to
         u_config.word[0]_reg/D; 1 of 14659 endpoints miss
   OPEN  electrical: slew/func/slow_1p08V_125C: 62 pins over; worst
         u_lane1.g_phi[1].u_phi.shift[11]_reg/D 0.7453 ns (at most 0.6)
   FAIL  frozen: clock_tree: 9 changes: clkbuf_2_1_0_u_config.g_line[5].clk_stage
         (was sg13g2_buf_16 ... at 1413.6 737.1 R0, is ... at 1414.08 740.88 MX), ...

Clocks, equiv, rtl, routing, antenna, LVS, gatesim, power and the other
frozen items (ports, pins, pin order, outline, logic, TopMetal1) passed.

The clock buffers moved because the ECO unlocked the placed cells before its
second route, and the global router's antenna repair legalized its diodes
by moving neighbours. The cells now stay locked until the route is done
(``ade4b75``), which R18 runs. The hold and transition misses come from the
second route itself, which moves timing after the repair, as in revision A.

DRC, IR and the own revision B checks were still running when this record
was written, and the verdict line was not yet printed.
