R22: revision B's final transition stage
========================================

``flow/eco_revb_final.tcl`` of ``10b2a01`` on a copy of R21's
``6_eco_revb.odb`` (byte for byte the same file), in a scratch clone at 6
threads, while R21's sign-off ran. Its outputs were then copied into R21's
build folder, with the stage's input hash written as make writes it, and
``make signoff-revb SIGNOFF_FLAGS=--record`` ran there at ``767bc01``. A
rerun by make would use 8 threads and need not give the same route.

Three earlier trials of the stage stopped before routing, each on a fault
of the script: ``insert_buffer`` crashes without ``-buffer_name``, and the
database keeps the escapes of bus brackets in instance names
(``u_lane1.crv_word\[8\]_reg``), which OpenSTA's names drop.

What the stage does
-------------------

It reads only the extraction of R21's route, lists every driver of a net
with a pin over 0.54 ns (0.6 ns less 10%) at any corner, and gives each
the next larger size of its cell, or, where the cell has none
(``sg13g2_o21ai_1``, ``sg13g2_xnor2_1``), a ``sg13g2_buf_4`` beside it. It
found 21 drivers: 15 were resized and 6 buffered. The resized cells were
freed for legalization and the rest stayed locked; one of them moved
197 um. It then routes along the kept guides as the ECOs do (32 nets with
new guides, then every net in detail; 13,323, 2,296, 1,844, 19 and 0
violations, 1,389 s, and one antenna round of 617 s).

Figures
-------

========================  ===================  ===================
Flow figure               R21 (two rounds)     R22 (final stage)
========================  ===================  ===================
Setup WNS, slow           +0.825 ns            +0.867 ns
Hold WNS, fast (60 ps)    +0.015 ns            +0.017 ns
Fast endpoints < 20 ps    2                    2
Slew violations (0.6 ns)  12, worst 0.70 ns    9, worst 0.61 ns
Router markers            0                    0
Clock pin slew, typ       0.103 ns             0.102 ns
========================  ===================  ===================

All 12 pins of R21 were mended. Nine others came over the limit, by at
most 10 ps::

   _52147_/B                               0.60    0.61   -0.01 (VIOLATED)
   u_lane1.crv_word[7]_reg/Q               0.60    0.61   -0.01 (VIOLATED)
   _57341_/A1                              0.60    0.61   -0.01 (VIOLATED)
   _45453_/Y                               0.60    0.60   -0.00 (VIOLATED)

``u_lane1.crv_word[8]_reg`` was resized to ``sg13g2_sdfrbpq_2`` and moved
by the legalization, which lengthened the scan net from
``u_lane1.crv_word[7]_reg``. The other nets were under 0.54 ns on R21's
route. They lie beside the repaired ones, and the new route of every net
along its guides, with the moved and added cells, raised them by more than
60 ps.

Sign-off
--------

``make signoff-revb SIGNOFF_FLAGS=--record`` on this database::

   OPEN  electrical   17 of 19 items passed, 151 s
         fail slew/func/slow_1p08V_125C: 9 pins over; worst _52147_/B
         0.6128 ns (at most 0.6)
   PASS  drc          3 of 3 items passed, 3204 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN ssm_revb (not signed off): 30 passed; open: electrical;
   not applicable: levels, faults, record

Setup is +0.867 ns and hold +0.018 ns with 60 ps of uncertainty. The
``[frozen]`` check passed, with 233 cells added, 275 resized and 169 moved
(1.04% of 65,244 placed cells, against the 3% goal). Power is 118.6 mW and
the IR drop 0.153%. Every own check of revision B passed and each fault
target failed its check: scan shift through all eight chains on revision
B's netlist, clock slew (0.222 ns at the slow corner), hold buffers (2.57%),
TopMetal2, the views (within 60 ps slow and 21 ps fast of the flat block)
and the frozen straps, SRAM places and chains. ``runs/signoff.csv`` holds
this run's figures under ``ssm_revb``.

What limits it
--------------

This is revision B's third attempt at the transition class (R17: 62 pins
after a new global route; R21: 12 pins up to 0.70 ns; R22: 9 pins up to
0.61 ns). Each ECO must route every net in detail again, because the router
cannot read back kept wires, and that moves nets that sat just under the
limit. Resizing in place also moves cells where the rows are full. A repair
that inserts buffers only, with more margin, might converge in another pass,
at about 40 minutes a pass; it was not tried.
